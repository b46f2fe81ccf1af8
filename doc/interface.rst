Narrows-AME interface
=====================

Narrows-AME is programmed over an AHB-Lite slave port on ``fabric_clk`` and
exchanges audio with the audio hub over three valid/ready streams on
``core_clk``. This document gives everything that is seen at the ports and
in the registers. The processing itself is specified in the plan (Narrows-AME
plan, sections Signal processing and Processing order).

Ports
-----

Every output is driven from a register. Every input is sampled on the rising
edge of the clock given in the table.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 82 MHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - AHB-Lite clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode, bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_in``
     - in
     - 6
     - both
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - both
     - Scan chain outputs (low until scan is inserted)
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - 
     - 90
     - fabric
     - AHB-Lite slave (section AHB-Lite slave)
   * - ``fetch_req_valid``
     - out
     - 1
     - core
     - Fetch request valid
   * - ``fetch_req_ready``
     - in
     - 1
     - core
     - Fetch request ready
   * - ``fetch_req_addr``
     - out
     - 24
     - core
     - Voice in [23:18], sample-pair index in [17:0]
   * - ``fetch_rsp_valid``
     - in
     - 1
     - core
     - Fetch response valid
   * - ``fetch_rsp_ready``
     - out
     - 1
     - core
     - Fetch response ready
   * - ``fetch_rsp_data``
     - in
     - 32
     - core
     - Sample 2p in [15:0], sample 2p+1 in [31:16], 16-bit signed PCM
   * - ``fetch_rsp_voice``
     - in
     - 6
     - core
     - Voice tag of the response
   * - ``mix_out_valid``
     - out
     - 1
     - core
     - Mix output valid
   * - ``mix_out_ready``
     - in
     - 1
     - core
     - Mix output ready
   * - ``mix_out_data``
     - out
     - 96
     - core
     - Channel 4k+i in bits [24i+23:24i], 24-bit signed
   * - ``frame_strobe``
     - in
     - 1
     - core
     - Frame start, rising edge
   * - ``irq``
     - out
     - 1
     - core
     - Interrupt, active high level

Either clock may run at any frequency up to its rated one, at any ratio to
the other.

A transfer on a valid/ready stream takes place in a cycle in which both valid
and ready are high. Once valid is high it stays high, with its data unchanged,
until the transfer. Ready may change at any time.

The AHB-Lite port list is ``ahb_hsel``, ``ahb_haddr[15:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
``ahb_hready`` (inputs) and ``ahb_hrdata[31:0]``, ``ahb_hreadyout``,
``ahb_hresp`` (outputs).

Frames and the command list
---------------------------

Firmware writes voice contexts, coefficients and a command list, sets
``CTRL.ENABLE`` and lets the hub pulse ``frame_strobe`` once per frame of 128
samples. A rising edge of ``frame_strobe`` (low in one core cycle, high in the
next) starts a frame when ``CTRL.ENABLE`` is 1 and no frame is in progress.
The engine then walks the command list from entry 0.

.. list-table:: Command list entry
   :header-rows: 1

   * - Bits [31:30]
     - Command
     - Action
   * - 0
     - VOICE
     - Process voices v to v+n-1 (modulo 64) for 128 output samples each,
       with v in bits [5:0] and n-1 in bits [13:8]
   * - 1
     - DRAIN
     - Wait for every earlier voice, then send the four mix banks out
   * - 2
     - END
     - The frame ends once every earlier command is complete
   * - 3
     - reserved
     - Treated as END, and ``IRQ_STATUS.COMMAND_ERROR`` is set

Other bits are ignored. A VOICE entry with bits [13:8] at zero processes one
voice, so a five-pass frame of 64 voices each takes eleven entries. If entry
255 is reached and is not END, it is
executed and the frame then ends as if END followed it. The frame ends when
the END has been reached, every voice before it has been stored back and every
drain before it has had its last transfer accepted. ``STATUS.BUSY`` then falls,
and ``IRQ_STATUS.FRAME_DONE`` is set and ``FRAME_COUNT`` is incremented at
the next rising edge of ``core_clk``. When the frame's last drain transfer is
accepted at edge D, ``STATUS.BUSY`` falls at edge D+2. When the END follows
voices with no DRAIN after them, ``STATUS.BUSY`` falls at most 860 core
cycles after the last fetch response at W = 6, 730 at W = 5 and 580 at
W = 4. A rising edge of ``frame_strobe`` that is first sampled high at the
edge after the one at which ``STATUS.BUSY`` falls, or later, starts a frame
(at D+3 or later after a drain); one sampled high at that edge or earlier
sets ``IRQ_STATUS.OVERRUN``.

A run of VOICE commands followed by a DRAIN is a pass. A pass without voices
is allowed. Its drain sends zeros if the mix banks hold no mix (see below).

Frame strobe against a frame in progress
   A rising edge of ``frame_strobe`` while ``STATUS.BUSY`` is 1 sets
   ``IRQ_STATUS.OVERRUN`` and is otherwise ignored. The frame in progress
   continues, and no frame is queued.

Frame strobe while disabled
   While ``CTRL.ENABLE`` is 0 a rising edge of ``frame_strobe`` is ignored and
   sets no flag. Clearing ``CTRL.ENABLE`` during a frame lets that frame
   complete. For a ``CTRL.ENABLE`` write that meets a strobe edge the order
   is free, and the frame starts whole or not at all.

Sample fetch
------------

For each voice that it processes, the engine requests exactly the source
samples that the voice consumes in 128 output samples, as sample pairs in
ascending order (section Resampler of the plan gives the range). Pair index p
of voice v is requested with ``fetch_req_addr = {v, p}``. The pair index is 18
bits and wraps. The requests of one run all come before those of the next.

The hub must return one response for each accepted request, in the order of
the requests, with ``fetch_rsp_voice`` equal to the voice of the request. The
hub's maximum response latency is 64 core cycles from the acceptance of a
request to the acceptance of its response. ``fetch_rsp_ready`` is high
whenever the core is out of reset, because the engine never has more requests
outstanding than free places in its 16-pair response buffer.

Wrong voice tag
   A response whose tag differs from the voice of the oldest outstanding
   request is taken as that request's response with both samples replaced by
   zero, and sets ``IRQ_STATUS.TAG_ERROR``.

Stray response
   A response that arrives while no request is outstanding is accepted and
   discarded, and sets ``IRQ_STATUS.STRAY_RESPONSE``, except during the
   discard window after a core reset. A response accepted in the same cycle
   as a request is not that request's response.

Discard window
   After a core reset the engine accepts and silently discards every
   response for 64 core cycles, counted from the first cycle in which
   ``fetch_rsp_ready`` is high. It issues no request before the window ends.

Requests for the first voice of a pass are not issued until the previous
drain's last transfer has been accepted, so that a voice that the hub builds
from the previous pass's mix (a submix return) reads only completed samples.
The context of that voice may be loaded earlier.

The engine takes one output sample of a voice every W core cycles, with W = 4
at 7 multipliers, 5 at 6 and 6 at 5 (Narrows-AME plan, section Multiplier
budget and schedule), so a voice at pitch ratio 4 consumes two pairs every W
cycles. The 16-pair buffer sustains that rate for a response latency of up to
23 cycles at W = 4, 30 at W = 5 and 37 at W = 6. When the sample index n of
every voice's source position is odd, so that each first pair keeps both
samples, the figures are 27, 35 and 43 cycles. Longer latencies only slow the
pass. The output is the same.

Mix output
----------

A DRAIN command sends the 16 channels of 128 samples as 512 transfers.
Transfer t carries sample s = t div 4 of channels 4k to 4k+3, with k = t mod 4,
channel 4k+i in ``mix_out_data[24i+23:24i]``. Each channel value is the mix
bank's 32-bit sum saturated to 24 bits.

Drain against backpressure
   ``mix_out_ready`` may stay low for any time. The drain waits, and so do the
   source requests of the next pass. Voices of the next pass whose context is
   already loaded wait as well.

Empty banks
   A core reset and every completed drain mark the banks as holding no mix
   (``STATUS.CLEAR`` = 1). The first voice that starts while the mark is set
   writes its products into the banks instead of adding them, and clears the
   mark. A voice starts once its context load is complete and no drain is
   pending. ``STATUS.CLEAR`` falls from 0 to 18 core cycles after the first
   cycle in which ``fetch_req_valid`` is high with that voice's first request.
   After a core reset that request waits for the end of the discard window,
   and the mark may then fall before it. Because every voice sends to all 16
   channels (a zero gain sends a zero), that voice sets every word. A drain
   that starts while the mark is set sends 512 transfers of zeros.

AHB-Lite slave
--------------

The slave accepts 32-bit transfers (``ahb_hsize`` = 2) to word-aligned
addresses. Every accepted transfer crosses into the core domain through the
register bridge, so it completes after a number of wait states that depends on
the clock ratio and on the engine's use of the memory port. ``ahb_hreadyout``
is high while no transfer is in its data phase, and during reset.

The time that an access spends in the core domain is bounded, as the table
gives in core cycles from the cycle in which the access reaches the engine to
the cycle in which the engine reports it done. Beyond that time, the bridge's
synchronizers add at most 4 core cycles and 4 fabric cycles from the end of a
transfer's address phase to the end of its data phase, one fabric cycle more
for a write, when the previous transfer to this slave ended at least 3 core
cycles and 2 fabric cycles before that address phase ends (3 core cycles and 1
fabric cycle for a write). A transfer that follows sooner, such as one whose
address phase falls in the last cycle of the previous data phase, takes at
most 7 core cycles and 6 fabric cycles beyond its time in the core, read or
write. An ERROR response from the core takes one fabric cycle more. No
transfer takes longer than its time in the core plus 7 core cycles and 6
fabric cycles, or 7 fabric cycles when it ends with ERROR. Context words 0 to
7 (the send gains) are reached over a narrow link to the gain loader, which
holds port 0 of ``u_context0`` beside the send units, so these accesses take
longer than the others.

.. list-table::
   :header-rows: 1

   * - Access
     - Wait for the engine
     - After the grant
     - Longest in the core
   * - Context words 0 to 7
     - up to 16 (a context load)
     - 25 for a write, 27 for a read
     - 43
   * - Other context words, presets, command list, resampler table reads
     - up to 16 (a context load or store, or a preset load)
     - 3
     - 19
   * - Resampler table writes
     - up to 17 (a preset load, then the hold of section Resampler table)
     - 3
     - 20
   * - Registers and unmapped addresses
     - none
     - none
     - 0

An ERROR response takes two cycles (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) and has no effect. A wrong size or
alignment and a core that is not ready are answered at once. An address that
maps to nothing is decoded in the core domain and answered after the bridge's
wait states. ERROR is given for:

- an address that maps to no register or memory word (table below),
- ``ahb_hsize`` other than 2, or ``ahb_haddr[1:0]`` other than 0,
- any transfer while the core is not ready (see Resets), including a transfer
  that was waiting for the core when the core entered reset.

IDLE and BUSY transfers get a zero-wait OKAY response. A write to a read-only
register is ignored and gets OKAY.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x414D4501
     - Block identifier
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - [0] ENABLE: frames may start
   * - 0x0008
     - ``STATUS``
     - RO
     - 0x2
     - [0] BUSY: a frame is in progress. [1] CLEAR: the mix banks hold no mix
   * - 0x000C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] FRAME_DONE, [1] OVERRUN, [2] TAG_ERROR, [3] STRAY_RESPONSE,
       [4] COMMAND_ERROR
   * - 0x0010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Same bits as ``IRQ_STATUS``
   * - 0x0014
     - ``RAMP``
     - RW
     - 0x0020
     - [15:0] gain ramp step per sample. A write takes effect for the samples
       that enter the pipeline after it, so the first sample to use it
       depends on the time of the write
   * - 0x0018
     - ``FRAME_COUNT``
     - RO
     - 0
     - [15:0] frames completed since core reset, wrapping
   * - 0x1000 to 0x13FC
     - command list
     - RW
     - undefined
     - Entry e at 0x1000 + 4e
   * - 0x2000 to 0x27FC
     - coefficients
     - RW
     - undefined
     - Word j at 0x2000 + 4j
   * - 0x4000 to 0x5FFC
     - contexts
     - RW
     - undefined
     - Word w of voice v at 0x4000 + 128v + 4w, for w below 24

Every other address in the 64 KB space gives ERROR, including context words
24 to 31 of each voice. Register bits that are not listed read as zero and
ignore writes. ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, one core cycle after the bits change. OVERRUN, TAG_ERROR and
STRAY_RESPONSE are set two core cycles after the strobe edge or the response
that causes them. An event that sets an ``IRQ_STATUS`` bit in the same cycle
as a write clears it leaves the bit set.

Voice contexts
~~~~~~~~~~~~~~

Parameter words are written by firmware and only read by the engine. State
words are read by the engine when a voice is loaded and written back when it
is stored. Q formats give the binary point: Q1.15 is a 16-bit two's
complement number with 15 fraction bits.

.. list-table::
   :header-rows: 1

   * - Word
     - Kind
     - Contents
   * - 0 to 7
     - parameter
     - Send gain of channel 2w in [15:0] and of channel 2w+1 in [31:16], Q1.15
   * - 8
     - parameter
     - [15:0] pitch step S (unsigned, Q4.12), [19:16] preset index
   * - 9
     - parameter
     - [15:0] low-pass coefficient K (Q1.15), [31:16] volume target V (Q1.15)
   * - 10
     - state
     - Source position: [30:12] sample index n, [11:0] fraction f
   * - 11 to 14
     - state
     - History h0 to h7 (16-bit samples, h0 newest): word 11 holds h0 in
       [15:0] and h1 in [31:16], word 14 holds h6 and h7
   * - 15
     - state
     - [15:0] current gain G (Q1.15)
   * - 16 to 21
     - state
     - Biquad states (32-bit): word 16 holds s1 and word 17 s2 of biquad 0,
       words 18 and 19 those of biquad 1, words 20 and 21 those of biquad 2
   * - 22
     - state
     - [22:0] mean square M (unsigned)
   * - 23
     - state
     - [23:0] low-pass state L (24-bit two's complement)

The engine ignores unlisted bits when it loads a context and writes them as
zero when it stores one.

Coefficient memory
~~~~~~~~~~~~~~~~~~

Words 0 to 255 hold the resampler table: word 4φ + j holds tap 2j of phase φ
in [15:0] and tap 2j+1 in [31:16], Q1.15. Words 256 to 511 hold 16 presets of
16 words. Preset q starts at word 256 + 16q. Its 16-bit halves are numbered
from 0 (word 0 [15:0]) to 31 (word 15 [31:16]).

.. list-table::
   :header-rows: 1

   * - Halves
     - Contents
   * - 0 to 14
     - b0, b1, b2, a1, a2 of biquad 0, then biquad 1, then biquad 2 (Q2.14)
   * - 15
     - Mean-square averaging coefficient α (Q1.15)
   * - 16 to 31
     - Gain table T0 to T15 (Q2.14)

Register access against the engine
----------------------------------

Register accesses reach a memory on its port 0 only in cycles in which the
engine does not use that port. The outcome is defined wherever an access
meets the engine on one word or one port.

Context words of a loaded voice
   A voice is loaded from the first cycle of its context load to the last
   cycle of its store, both as current voice and as prefetched voice. A
   register write to any word of a voice always reaches the memory. A write
   that reaches the memory before the voice's load is used by that run. A
   write that reaches it while the voice is loaded is not seen by that run,
   and the run's store leaves that word as written, so the write takes effect
   at the voice's next load. The bus is never held for a store. At the port,
   the engine's first fetch request for a run of a voice comes after the load
   has started, so a write that completes after that request always takes
   effect at the next load. A run's context load, with its preset read,
   starts after the last fetch response of the run two before it.

Send gains
   The gain loader reads words 0 to 7 of a voice at the start of its context
   load. A context load does not start while a gain access is on the link,
   and no gain access is granted while a load runs, so the rules above hold
   for the send gains as for every other context word. A gain access that
   has been granted is carried out to its end, also when the bridge request
   falls during it (section Resets).

Context reads
   A register read returns the memory word. For a loaded voice that is the
   value of the last store or register write.

Same voice twice
   When a voice follows itself (the last voice of one pass equal to the first
   of the next, or twice in one pass), the second run's load waits for the
   first run's store, so the second run continues from the first run's state.

Resampler table
   The resampler reads words 0 to 255 on port 1 of the coefficient memory while
   voices run. A register write is held for one cycle when port 1 reads in the
   same cycle a word whose address bits 8, 1 and 0 equal the write's, which
   includes the word itself. A resampler read therefore returns the old word
   before the write and the new word after it, never a mixture. Which output
   sample is the first to use the new word depends on the time of the write.

Presets
   A voice's preset is read when the voice is loaded. A write to a preset
   word that completes before that read is used by the voice; otherwise the
   voice uses the old word and the next voice with that preset the new one.

Command list
   The engine reads one entry at a time, shortly before it executes it.
   Entry 0 is read when the frame starts. Every later entry is read after
   the context load of the previous entry's last run is complete or, when
   the previous entry is a DRAIN, after its drain has started. A write to
   an entry that the walk has not reached takes effect in this frame, a
   write to an entry already read takes effect in the next frame.
   For an entry that is being read at the time of the write the order is free.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-stage reset synchronizer of its clock. With ``scan_mode`` high
the synchronizers are bypassed. Each reset must be held low for at least 8
core cycles and at least 4 fabric cycles, whichever is longer (100 ns at the
nominal clocks). Both clocks must run during a reset.

Outside a reset, ``fabric_clk`` may stop at any time, and a transfer under
way completes once the clock runs again. ``core_clk`` may stop only while
``STATUS.BUSY`` is 0, and a transfer to this slave then waits, with
``ahb_hreadyout`` low, until ``core_clk`` runs again.

Core reset alone
   All core registers are cleared. ``fetch_req_valid``, ``fetch_rsp_ready``,
   ``mix_out_valid`` and ``irq`` are low from the assertion of ``core_rst_n``
   until the core is out of reset. ``fetch_rsp_ready`` rises at the third
   rising edge of ``core_clk`` after ``core_rst_n`` rises (the first with
   ``scan_mode`` high), or at the fourth when ``core_rst_n`` rises within the
   synchronizer's recovery time before an edge. A frame in progress is
   abandoned and the register values return to their reset values. The
   contents of the context, coefficient and command-list memories are
   undefined after a core reset, because a reset that arrives while a write is
   under way can corrupt the word written. ``CTRL.ENABLE`` is 0, so no frame
   starts until firmware has reloaded the memories and set it. The mix banks
   are marked as holding no mix. The hub's fetch and mix-output port logic
   must be reset with ``core_rst_n`` (Narrows-AME integration notes), and
   stale responses are absorbed by the discard window.

Core reset seen from the bus
   A core-ready flag, cleared by the core reset and set once the core is out
   of reset, crosses into the fabric domain through a two-stage synchronizer.
   While it is low every transfer gets ERROR, and a transfer that is waiting
   for the core is abandoned with ERROR, so a core reset never stalls the bus.
   A transfer whose access the core carried out before the reset may still
   end with OKAY.
   The flag is seen high at most 3 core cycles plus 3 fabric cycles after
   ``core_rst_n`` rises. A transfer whose data phase starts earlier gets
   ERROR.

Fabric reset alone
   The AHB-Lite slave and the fabric half of the register bridge are cleared.
   The request fields of the bridge are not reset, and neither are the
   synchronizers that bring the acknowledge and the core-ready flag into the
   fabric domain. They keep sampling through the reset, so the first transfer
   after a fabric reset alone sees the core's true state. A register access that the
   core has taken but not yet carried out when it sees the bridge request
   fall is cancelled, and an access already carried out stays done. The core
   domain, the engine and the stream ports carry on. A send gain access that
   is already on the gain link is carried out, and the next access is taken
   once it is done. While the fabric domain
   is in reset, and in the first two fabric cycles after ``fabric_rst_n``
   rises (the synchronizer), the slave ignores the bus and holds
   ``ahb_hreadyout`` high. The master must start its first transfer to this
   slave no earlier than the third rising edge of ``fabric_clk`` after
   ``fabric_rst_n`` rises.

Both resets together
   Both domains start from their reset values. The first transfer gets ERROR
   until the core-ready flag has been seen.
