Narrows-AME plan
================

Narrows-AME mixes up to 64 voices into 16 output channels once per frame of
128 samples (2.67 ms at 48 kHz). Each voice is resampled, equalized,
compressed, filtered and scaled, and is then added into the 16 channels with
its own send gains. The block is one flat sky130hd level, ``narrows_ame``, with
nine SRAM macros, a core clock of 82 MHz and an AHB-Lite fabric clock of
50 MHz. Revision A is closed first. Revision B is the same netlist in an
outline that is shorter from the north.

What is seen at the ports and registers is given in the Narrows-AME interface
document. This plan gives the processing, the arithmetic to the bit, the
multiplier schedule, the memories, the floorplan, the clocks and the budgets.

Processing order
----------------

Voices are processed one after another. For each voice the sequencer loads
the 24-word context (the gain loader beside the send units takes its eight
send gain words), the pipeline produces the voice's 128 output samples, and
the state words are stored back. While one voice runs, the next voice's
context is loaded into a second set of working registers and its first
source samples are requested, so the pipeline takes the next voice's first
sample in the window after the last sample of the current one. The pipeline
is never drained between voices of a pass. Each stage switches to the next
voice's state when that voice's first sample reaches it, and hands the
finished voice's state to the store when its last sample leaves it.

Output sample s of a voice is added into sample slot s of all 16 channels.
After a DRAIN command the four mix banks are read out through the mix output
port. The first voice after a drain or a core reset writes its products into
the banks instead of adding them.

Firmware runs five passes per frame: the voices, then submix returns that the
hub feeds back as voices. The requests of a pass's first voice wait for the
previous drain to finish (Narrows-AME interface, section Sample fetch).

Signal processing
-----------------

All values are two's complement integers unless marked unsigned. The
functions below define every result bit.

- ``asr(v, k)`` is v shifted right by k with sign extension (the floor of v
  divided by 2^k).
- ``satN(v)`` limits v to the range -2^(N-1) to 2^(N-1) - 1.
- A product of a 24-bit and a 16-bit operand is exact (40 bits).

The per-sample chain is: resampler, biquad 0, biquad 1, biquad 2, compressor,
low-pass, ramped gain, sends.

Resampler
~~~~~~~~~

The pitch step is limited first: ``Se = min(max(S, 1024), 16384)``, a ratio of
1/4 to 4. For each output sample:

1. ``t = f + Se``, ``d = t >> 12`` (0 to 4), ``f = t & 0xFFF``,
   ``n = (n + d) mod 2^19``.
2. d new source samples are shifted into the history one at a time, each
   moving h0..h6 to h1..h7 and becoming h0.
3. ``φ = f >> 6`` (the new fraction's top six bits).
4. ``r = sum over k = 0..7 of c[φ][k] * (hk * 256)``, where c[φ][k] is tap k
   of phase φ from the coefficient memory.
5. ``x = sat24(asr(r, 15))``.

At a voice load with position n0 and fraction f0 the voice consumes
``N = (f0 + 128 * Se) >> 12`` samples (32 to 512), samples n0+1 to n0+N. The
fetch unit requests the pairs from ``(n0+1) >> 1`` to ``(n0+N) >> 1``
(computed on 20 bits, then taken modulo 2^18). The low sample of the first
pair is dropped when n0+1 is odd, and the high sample of the last pair is
dropped when n0+N is even.

Equalizer
~~~~~~~~~

Three biquads in transposed direct form II run in cascade, with coefficients
from the voice's preset (Q2.14). For biquad k with input x and states s1, s2:

::

   y   = sat24(asr(asr(b0*x, 8) + s1, 6))
   s1' = sat32(asr(b1*x, 8) + s2 - asr(a1*y, 8))
   s2' = sat32(asr(b2*x, 8) - asr(a2*y, 8))

s1' uses the old s2. The states carry six fraction bits below the sample's
least significant bit. A preset with b0 = 16384 and the other four
coefficients zero passes the sample unchanged.

Compressor
~~~~~~~~~~

The compressor follows the mean square of its input e (the output of
biquad 2) and takes its gain from the preset's table.

::

   m    = min(asr(e * e[23:8], 15), 2^23 - 1)      (e * e[23:8] is never negative)
   M'   = min(max(M + asr(α * (m - M), 15), 0), 2^23 - 1)
   i    = M'[22:19],  u = M'[18:4]                 (u unsigned, 15 bits)
   g    = Ti + asr((Ti+1 - Ti) * u, 15)            (T16 is taken as T15)
   c    = sat24(asr(e * g, 14))

The difference m - M fits 24 bits and Ti+1 - Ti fits 17 bits, so each of the
four products uses one 24 by 16 multiplier.

Low-pass and ramped gain
~~~~~~~~~~~~~~~~~~~~~~~~

::

   D  = sat24(c - L)
   L' = sat24(L + asr(K * D, 15))
   G' = min(G + R, V) if G < V,  max(G - R, V) if G > V,  else G
   z  = sat24(asr(L' * G', 15))

R is ``RAMP[15:0]``, unsigned. The gain thus moves to the target in steps of R
per sample and stops on it.

Sends and mix banks
~~~~~~~~~~~~~~~~~~~

For channel c (0 to 15) with send gain gc:

::

   a  = asr(z * gc, 15)
   A' = sat32(A + a)        (a voice that adds)
   A' = sat32(a)            (the first voice after a drain or core reset)

A is the 32-bit word of channel c, sample s in mix bank c mod 4 at address
128 * (c div 4) + s. A drain sends ``sat24(A)`` for each channel.

Multiplier budget and schedule
------------------------------

The resampler, the equalizer and the compressor share ``MULTIPLIERS``
multipliers (5, 6 or 7, planned 7). Every multiplier is 24 by 16 bits signed
with two pipeline stages: operands presented in cycle t give the product in
the product register in cycle t + 2. At 5 and 6 multipliers the window has
room for one more cycle in every loop, and each shared multiplier first
registers its selected operands beside itself. The operand wires from the
resampler, the equalizer and the compressor then have a cycle of their own,
and a product issued in cycle t is in the product register in cycle t + 3.

.. list-table::
   :header-rows: 1

   * - Work per voice-sample
     - Multiplies
     - Where
   * - Resampler, 8 taps
     - 8
     - shared
   * - Three biquads, 5 coefficients each
     - 15
     - shared
   * - Compressor (square, mean-square update, table interpolation, gain)
     - 4
     - shared
   * - Low-pass and ramped gain
     - 2
     - filter and volume unit
   * - 16 sends
     - 16
     - four send multipliers, one per mix bank

A new sample enters the pipeline once per window of W cycles, with W the
smallest value for which ``MULTIPLIERS * W`` is at least 27: W = 4 at 7
multipliers (28 slots), 5 at 6 and 6 at 5. A static table for each legal value
assigns every product to one multiplier and one cycle of the window.

Loops
~~~~~

In transposed direct form II the loop from y back into s1 is one adder cycle
for y, two multiplier cycles for a1 * y and one adder cycle for s1'. It closes
in exactly four cycles, so at W = 4 the product a1 * y must be issued in the
cycle after y and s1' must be formed in the cycle after the product. The
mean-square update (one subtraction, α * (m - M), one addition) and the
low-pass update (D, K * D, L') close in four cycles the same way. These three
kinds of product are tied to exact slots. Every other product only has to fall
between the cycle in which its operands are ready and the cycle in which its
result is used. At W = 4 the a2 products, for example, feed s2, which is
first read a window later, so they may float. At W = 5 and 6, s2' is loaded
in the cycle of s1', which fixes the a2 products as well.

The tables themselves follow in section Multiplier schedule.

Units
-----

Each unit is one module in one file. The cluster column gives where the unit
is placed (section Floorplan).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Cluster
     - Function
   * - AHB-Lite slave
     - ``ame_ahb_slave``
     - fabric
     - south band
     - Transfers, wait states, ERROR response, request to the bridge
   * - Register bridge
     - ``ame_register_bridge``
     - both
     - south band
     - Four-phase request and acknowledge through two-stage synchronizers
   * - Registers and interrupt
     - ``ame_registers``
     - core
     - south band
     - Control, status, interrupt flags and enables, core-ready flag
   * - Sequencer
     - ``ame_sequencer``
     - core
     - voice
     - Frame strobe, command-list walk, load of words 8 to 23, gain load
       request, store, drain control
   * - Memory arbiter
     - ``ame_memory_arbiter``
     - core
     - voice
     - Port 0 of ``u_command_list``, ``u_coeff``, ``u_context1`` and
       ``u_context2`` for the engine and register access, and the gain link
   * - Fetch unit
     - ``ame_fetch``
     - core
     - south band
     - Fetch requests, response buffer, voice tag check
   * - Voice pipeline
     - ``ame_pipeline``
     - core
     - voice
     - Context slots, sample tags, and the units below
   * - Resampler
     - ``ame_resampler``
     - core
     - voice
     - Phase accumulator, history, coefficient reads on port 1 of ``u_coeff``
   * - Shared multiplier array
     - ``ame_multiplier_array``, ``ame_multiplier``
     - core
     - voice
     - The scheduled multipliers and their operand selection
   * - Equalizer and compressor
     - ``ame_equalizer``
     - core
     - voice
     - Biquad and mean-square state, table gain, saturation
   * - Filter and volume unit
     - ``ame_filter_volume``
     - core
     - voice
     - Low-pass, ramped gain, its own two multipliers
   * - Gain loader
     - ``ame_gain_loader``
     - core
     - mix
     - Port 0 of ``u_context0``, both slots of send gain words, register
       access to words 0 to 7 over the gain link
   * - Send unit, four copies
     - ``ame_send``
     - core
     - mix
     - Own sample tags, send multiplier, read-add-write of one bank
   * - Mix output
     - ``ame_mix_output``
     - core
     - mix
     - Drain of the four banks, output register and skid register
   * - Wrappers
     - ``ame_sram_1k``, ``ame_sram_2k``, ``ame_clock_gate``, ``ame_sync``,
       ``ame_reset_sync``
     -
     -
     - SRAMs, clock gates, synchronizers, reset synchronizers

The send units sit inside ``ame_pipeline`` as ``g_send``, but take from the
voice side only what section Floorplan lists as crossing. The schedule
tables reach the RTL through the package ``ame_schedule_pkg`` (section
Multiplier schedule).

Memories
--------

Every port in use is clocked by ``core_clk``. Port 0 is the read-write port
and port 1 the read port. The SRAMs give read data after the falling edge of
the clock. Every data output drives one capture register with no logic
between, and every SRAM input is driven straight from a register.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Port 0
     - Port 1
   * - ``u_mix_bank0`` to ``u_mix_bank3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - accumulate write
     - accumulate read, drain read
   * - ``u_context0``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - gain load, register access through the gain loader
     - tied off
   * - ``u_context1``, ``u_context2``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - context load and store, register access
     - tied off
   * - ``u_coeff``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - preset load, register access
     - resampler taps, one word per cycle
   * - ``u_command_list``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - sequencer read, register access
     - tied off

Voice word w is held in ``u_context(w div 8)`` at address 8v + (w mod 8).
The pipeline takes one context word per cycle, so the sequencer reads
``u_context1`` and then ``u_context2`` in 16 cycles (``u_context1`` first, so
that the step and position arrive early). In the same load it sends the voice
number and the slot to the gain loader, which reads the voice's words 0 to 7
from ``u_context0`` into that slot's send gains. A store writes the 14 state
words (10 to 23) in eight cycles. The send gains are parameter words, so the
engine never writes ``u_context0``.

A load holds the engine ports of ``u_context1`` and ``u_context2`` for its 16
cycles, and the arbiter grants no register access to ``u_context0`` in that
time, so no register write lands between a load's first and last word. The
gain loader has written the last gain word within those 16 cycles. A register
access to words 0 to 7 travels from the arbiter to the gain loader over the
gain link, two bits per beat with a valid in each direction (a write sends 21
beats and gets one back, a read sends 5 and gets 16), and the loader carries
it out in the cycle after its last beat. A load does not start while such an
access is on the link, so loads and register accesses never meet in the gain
loader.

The read ports of the context macros and of the command list are tied off:
chip select high, clock and address low.

In cycle j of a window, mix bank b accumulates channel 4j + b (at W = 4), so
an address comes back only in the next voice, 512 cycles later, and the
read-add-write of one word never meets another access to it.

Throughput
----------

A frame is 218,666 core cycles at 82 MHz. At W = 4 a 64-voice pass needs
64 x 128 x 4 = 32,768 cycles of samples. Because the pipeline is not drained
between voices, a pass adds only its start (command read, context and preset
load, the first responses and the pipeline fill of about 60 cycles) to that
figure, well within the 36,000 cycles of the goal. A drain takes 512 cycles
without backpressure, so five passes and five drains take about 167,000
cycles, or 77% of a frame. At W = 5 a pass takes about 41,000 cycles and at
W = 6 about 49,200, so at 6 or 5 multipliers a frame holds four passes.

Trial synthesis set ``MULTIPLIERS`` to 5 (the value nearest the planned
38,000 cells, run record Trial synthesis). The goals for that count are the
requirements' own: a 64-voice pass within 49,152 cycles of samples plus the
same 3,232 cycles of start and switching that the 36,000-cycle goal leaves at
W = 4 (52,384 cycles), and a frame of four passes with their drains within
218,666 cycles. The testbench prints the second as
``FIGURE four_pass_frame_cycles N``.

The testbench prints two figures, both measured at the ports, from its
sustained workload run. ``FIGURE pass_cycles N`` is the longest 64-voice
pass, from the event that starts it (the frame strobe, or the last transfer
of the previous drain) to the first ``mix_out_valid`` of its own drain, with
every voice sending to all 16 channels. ``FIGURE frame_cycles N`` is the
longest time from a frame strobe to the last drain transfer of that frame's
five passes.

Clocks, resets and modes
------------------------

``core_clk`` runs at 82 MHz (12.195 ns) and ``fabric_clk`` at 50 MHz (20 ns).
The two are asynchronous. They meet in the register bridge (a four-phase
request and acknowledge through two-stage synchronizers, with the request
fields and the read data held stable while they are sampled) and in the
core-ready flag. The modes are ``func`` and ``shift``. In ``shift`` both clock
pins are driven at 25 MHz (40 ns) with one waveform, ``scan_mode`` and
``scan_en`` are high, and the two clocks are timed together.

The crossings are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
     - Mode
   * - Bridge request, fabric to core
     - two-stage synchronizer
     - func
   * - Bridge acknowledge, core to fabric
     - two-stage synchronizer
     - func
   * - Request fields (address, write, write data)
     - held stable while the request is high
     - func
   * - Read data and error flag
     - held stable while the acknowledge is high
     - func
   * - Core-ready flag, core to fabric
     - two-stage synchronizer
     - func
   * - ``core_rst_n`` and ``fabric_rst_n``
     - reset synchronizers
     - func
   * - Both resets in shift mode
     - bypassed by ``scan_mode``, both clocks timed together
     - shift

The reset lengths are derived from these paths. A core reset must outlast the
fabric side's view of the core-ready flag falling (3 fabric cycles) and the
fabric side's drop of a pending request, and must clear the core's reset
synchronizer and the sequencer (8 core cycles). A fabric reset must outlast
the core side's view of the request falling and its drop of the acknowledge
(4 core cycles). Both are therefore given as at least 8 core cycles and
4 fabric cycles.

Floorplan
---------

The outline is a rectangle of 1.6 to 1 with the long edge on the south, and
the core lies 10 um inside it. The nine macros take about two thirds of the
core and stand in three rows of three. None is rotated, so the met4 supply
bars of every SRAM run north to south and the met5 grid crosses them. Any of
the four unrotated orientations (R0, MX, MY, R180) is allowed. Nothing is
routed over a macro, because its obstructions cover met1 to met4. In the
macro's own view, port 0 has its data pins on the south edge and its control
pins low on the west edge, and port 1 has its data pins on the north edge and
its control pins on the east edge. Each data edge spreads 32 to 64 pins over
683 um, and each of them runs along its row channel to the logic that it
serves.

The first floorplan put the contexts across the north row, the voice pipeline
in the full-width channel above the middle row and the banks across the south
row. Its global route overflowed (runs a13, a15 and a18): 1,150 nets crossed
the center column, whose only horizontal tracks lie in its row channels, and
repair put wire buffers on straight lines across macros. The floorplan is
therefore split by data flow into a west voice cluster and an east mix
cluster, each around its own vertical channel, and only a narrow registered
bus crosses the center column.

.. list-table::
   :header-rows: 1

   * - Row
     - West column
     - Center column
     - East column
   * - North
     - ``u_context1`` (mirrored)
     - ``u_context2``
     - ``u_context0``
   * - Middle
     - ``u_coeff``
     - ``u_mix_bank3`` (mirrored)
     - ``u_mix_bank2``
   * - South
     - ``u_command_list`` (mirrored)
     - ``u_mix_bank0`` (mirrored)
     - ``u_mix_bank1``

Voice cluster
   The voice channel between the west and center columns, with the west
   column's row channels and edge strip. It holds the sequencer, the memory
   arbiter, the voice pipeline with the resampler, the equalizer and
   compressor, the shared multipliers and the filter and volume unit, about
   500,000 um2 after repair. ``u_context1`` (words 8 to 15), ``u_context2``
   (words 16 to 23), ``u_coeff`` and ``u_command_list`` belong to it.
   ``u_coeff`` keeps its read port's control pins on the east edge, toward
   the voice channel, because that port reads every cycle.

Mix cluster
   The mix channel between the center and east columns, with the east
   column's row channels and edge strip. It holds the four send units, the
   gain loader with the send gain registers, and the mix output's drain,
   about 175,000 um2 after repair. ``u_context0`` holds words 0 to 7, the
   send gains, which are parameter words only, so the gain loader reads a
   voice's gains locally when it is told the voice number. The two center
   banks are mirrored so that port 0 faces the mix channel, and only port 1's
   select and address pins face west.

North row
   Only macros whose port 1 is tied off, because their north edges face the
   die edge.

South band
   The pins in the hub's order, each group as close as the order allows to
   the logic that it serves. The AHB-Lite slave, the bridge and the registers
   run under ``u_command_list``, and the fetch unit under the voice channel's
   south end. The mix output pins are packed at about 2 um pitch around the
   mix channel, so that their nets do not share the band under
   ``u_mix_bank1`` with that macro's data edge.

Crossing between the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The nets between the voice side and the mix side, counted from the RTL, are
listed below. The crossing uses the south band and the north strip as well as
the center row channels, which already carry the data edges of
``u_context2``, ``u_mix_bank3`` and ``u_mix_bank0``. The center row channels
hold only one row of capture and write registers along each macro edge.

.. list-table::
   :header-rows: 1

   * - Signals
     - From
     - To
     - Nets
   * - ``z_next``
     - filter and volume unit
     - send units
     - 24
   * - ``sample_enter``, ``pending_slot``, ``pending_write``
     - resampler, pipeline
     - send units
     - 3
   * - ``pending_index``
     - pipeline
     - send units
     - 7
   * - ``gain_load``, ``gain_load_voice``, ``gain_load_slot``
     - sequencer
     - gain loader
     - 8
   * - ``gain_link_request_valid``, ``gain_link_request_data``
     - memory arbiter
     - gain loader
     - 3
   * - ``gain_link_response_valid``, ``gain_link_response_data``
     - gain loader
     - memory arbiter
     - 3
   * - ``drain_start``, ``drain_zero``
     - sequencer
     - mix output
     - 2
   * - ``drain_done``
     - mix output
     - sequencer
     - 1
   * - ``csb1`` and ``addr1`` of ``u_mix_bank0`` and ``u_mix_bank3``
     - send units 0 and 3
     - west edge of the center banks
     - 20
   * - ``frame_strobe``
     - east pin
     - sequencer
     - 1
   * - ``irq``
     - registers
     - east pin
     - 1
   * - Total
     -
     -
     - 73

Every net of the gain load, the gain link, the drain control, the bank pins
and the east pins leaves a register, and the gain loader and the arbiter take
the gain load and link nets straight into registers. The send units register
``z_next`` and the four tag inputs on arrival. On the voice side, however,
``z_next`` leaves through the saturation of the filter and volume unit and
the tags through the resampler's entry decision and the queue multiplexer,
because a register there would move the send timing by a cycle. The clock
trees, the resets and ``scan_en`` are not counted, and neither are the scan
chains, which placement stitches.

The crossing is 73 nets, 2 more than the 55 to 71 of the design review
(finding R17), whose count left out the three drain control nets. A copy of
the sample index counter on the mix side would take ``pending_index`` off the
crossing (66 nets), at the price of a second counter that must stay in step
with the pipeline's.

Sizes
~~~~~

Channel widths come from the cell area after repair, with each outer column's
row channels and edge strip counted in its cluster's region, and from the
nets across every cut, the data edges included. No region should exceed about
60% after repair, and no cut should need more than about half of its met3
tracks. The first estimate for revision A was a voice channel of about 455
um, a mix channel of about 115 um and edge strips of about 11 um beside the
halos, with horizontal channels of about 110 um (south band), 110 um above
the south row, 130 um above the middle row and 20 um above the north row.

``make budget`` gives the cluster budget of both revisions from the
netlist, with the growth by repair that run a15 measured (1.30), and the nets
across every cut (run record "Runs a19 to a26 and b01, b02"). At the first estimate the voice
cluster was at 51% and the mix cluster at 46%, and 185 nets crossed the
center column on 630 met3 tracks (29%). The global route of run a20 then
overflowed by 571, most of it beside the west edge of ``u_coeff``, whose
port 0 control pins face the west strip, and in the corner where the data
edges of ``u_coeff`` and ``u_context1`` turn into the voice channel. The
floorplan therefore widens the west strip by 24 um, taken from the voice
channel, and takes 10 um from the south band for the channel above the middle
row:

.. list-table:: Channels of revision A and revision B, between the halos (um)
   :header-rows: 1

   * - Channel
     - Revision A
     - Revision B
   * - West strip
     - 32
     - 32
   * - Voice channel
     - 434
     - 434
   * - Mix channel
     - 112
     - 112
   * - East strip
     - 14, no rows
     - 14, no rows
   * - South band
     - 96
     - 74
   * - Above the south row
     - 107
     - 75
   * - Above the middle row
     - 143
     - 121
   * - North strip
     - 22
     - 13

Rows are kept off the east strip, which is under the 14 um that a row needs
for a tap, and off the center column's row channels but for one row
along each macro edge. Every row and column edge is moved to the nearest row
or site that puts the macro edges near the outer side of the global router's
6.9 um cells (run record a11), so the figures differ from the estimate by up
to a few microns.

Utilization is the area of every standard cell except fill and decap over
the free area, which is the core less the macros and a 10 um halo around each
macro. Every halo lies inside the core. At RTL freeze the routed layout of run
a15 (on the first floorplan, in an outline of 2,650 by 1,656.25 um) holds
795,417 um2 of standard cells (``make outline``). The outline of revision A
is frozen at the value that gives 42% for that area at 1.6 to 1, rounded up.

.. list-table:: Areas of the frozen revision A outline, 2,722 by 1,701.25 um
   :header-rows: 1

   * - Quantity
     - um2
   * - Core (2,702 x 1,681.25)
     - 4,542,738
   * - Macros
     - 2,467,020
   * - Macros with their 10 um halos
     - 2,664,108
   * - Free area (core less macros and halos)
     - 1,878,629
   * - Standard cells at RTL freeze
     - 795,417 (42.3%)

Revision B removes a strip from the north edge whose area is one eighth of
revision A's free area: 234,829 um2, or 86.91 um of core height, for an
outline of 2,722 by 1,614.34 um and 48.4% utilization. About 30 um of the
strip comes from the south band, 10 um from the north strip and the rest from
the row channels (about 118 um above the middle row and 74 um above the south
row), so that the data edges and the crossing stay within half of their
tracks. The voice region is then at about 60%, so both revisions'
floorplans are judged at global route before either is frozen. Revision B's
macros, placement, tree and routing are redone, and its south, west and east
pins keep revision A's coordinates: revision A's floorplan writes them to a
pin file (name, layer and rectangle), and revision B's floorplan places them
from it.

In revision B, ``u_command_list`` stands flush with the west edge of its
column, not the east edge as in revision A. The macro is 479.78 um wide in a
683.1 um column, so flush east it leaves a pocket of about 200 um at the west
edge that the macro cuts off from the voice channel. The global placement of
run b04 filled that pocket with voice logic (46% of its area, against 35% in
run b03), whose nets crossed the macro and the 80 um south band, and revision
B's global route overflowed by 23,980 in the west column. With the macro
flush west the pocket joins the voice channel, and run b05 overflowed by 196
(met3 141) with 5.36 m of wire. The macro's port 1, on its west edge, is tied
off, so the move costs no routing (run record "Runs a29 and b05"). The west and east pins therefore lie
below two thirds of revision B's height (1,076 um from the south edge), which
also keeps them in revision A's southern two thirds.

Utilization by stage
   The target applies to the routed layout, within a point. Before routing,
   repair, the clock trees, the ECO and the antenna diodes are still to
   come, so the floorplan check (``make check-floorplan``, and CI on both
   revisions' global placements) holds a stage to the band from which the
   growth that the run records measure reaches the target: from
   (target - 1) / highest growth to (target + 1) / lowest growth. From
   global placement, which CI checks, the cell area grows by 1.314 to
   1.363 to the routed layout: 628,448 um2 at revision A's global placement
   to 825,573 (run a33 routed), 833,547 (run a33-eco2) and 828,181 um2
   (run a33-eco3), and 625,182 um2 at revision B's to 852,324 um2 (run b06
   routed), all of the netlist of d0937b5. From detailed placement it grows
   by 1.102 to 1.125 (revision A from 40.1% to 44.2, 44.6 and 44.3%,
   revision B from 46.3% to 52.1%). The bands are therefore:

   .. list-table:: Utilization bands of the floorplan check (%)
      :header-rows: 1

      * - Stage
        - Revision A (42% target)
        - Revision B (48% target)
      * - Global placement
        - 30.1 to 32.7
        - 34.5 to 37.3
      * - Detailed placement
        - 36.4 to 39.0
        - 41.8 to 44.5

   The one point that the target check allows applies to the routed
   layout only. The bands follow the records: a layout that grows more or
   less than these runs moves them, and they are never widened to pass a
   stage.

Pins
~~~~

The south edge carries 254 pins in the hub's order from west to east:
AHB-Lite (90), sample fetch request (26), sample fetch data (40) and mix
output (98). The hand-off file ``flow/south_pin_order.txt`` lists them, and
the floorplan script places them from it. The west edge carries the clocks,
resets and scan ports (18), and the east edge ``frame_strobe`` and ``irq``.
The north edge has no pins. The AHB-Lite pins stand at 5.06 um pitch under
the command list, the fetch pins at 5.06 um and 4.14 um under the voice
channel, and the mix output pins at 2.3 um around the mix channel. The west
and east pins stand beside the south band, at 3.4 um pitch between 23 and 81
um from the south edge, where both revisions have the band, so revision B
keeps them at revision A's coordinates. Every port has its register within
about 150 um of its pin.

Power and clock distribution
----------------------------

met1 rails run under every row, met4 straps run north to south in the
channels, and met5 straps run east to west across the whole block, over the
macros, where via4 joins them to each SRAM's met4 bars. met5 is the chip
grid's layer and the block's supply pin layer, and carries no signal.
Signals use met1 to met4. Static drop is judged at the typical corner with
every SRAM at 6 mW, against 3% of the supply on each rail.

The core clock enters on the west edge and is carried east by a balanced
trunk, with one balanced subtree for each cluster through its channel. The
SRAM clock pins are balanced with the register leaves. The clock-tree stage
builds the tree differently: one tree from the west pin over the registers,
the SRAM clock pins and the clock gates, in which each gate is split into
copies of at most 8 registers that stand at leaf depth, and every early leaf
is delayed to the latest by delay cells once the tree is legalized. On run
a26's placement this tree has 0.57 ns of skew and at most 4.26 ns of
insertion at the slow corner with estimated wires (run c3), against 1.46 ns
and 5.33 ns for the tree builder's own tree. The routed layouts of runs a27
and b03 still have the builder's tree. At the
slow corner the tree of ``core_clk`` must reach every sink within 4.5 ns
with at most 0.6 ns of skew, and the tree of ``fabric_clk`` within 2.0 ns
with at most 0.3 ns. The skew budget is about 5% of the core period, and
the insertion delay bounds how far the port registers' clock lags the
ports. Clock
gates use the kit's integrated gate with test enable (``sdlclkp``), whose
test enable is ``scan_en``. The pipeline gates each context slot, the gain
loader each slot of send gains, and the fetch unit each place of its sample
buffer.

Scan
----

Scan is full, with six chains of equal length stitched by placement. The
fabric domain's registers open chain 5, and a lockup latch (the kit's
negative-level latch) stands where chain 5 passes into the core domain.
Neither the end of a chain nor the register ahead of the lockup latch is the
first stage of a synchronizer. The SRAMs are not in the chains.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside
     - Inside
   * - Fetch ports
     - core
     - 4.9 ns
     - 7.3 ns
   * - Mix output
     - core
     - 5.5 ns
     - 6.7 ns
   * - ``frame_strobe``
     - core
     - 6.1 ns
     - 6.1 ns
   * - ``irq``
     - core
     - 6.7 ns
     - 5.5 ns
   * - AHB-Lite
     - fabric
     - 9.0 ns
     - 11.0 ns
   * - Every port in ``shift``
     - both at 40 ns
     - 10.0 ns
     - 30.0 ns

The inside figures are before the setup uncertainty (0.37 ns core, 0.6 ns
fabric) and the 5% derate. Hold uses 50 ps of uncertainty at the fast
corner. The SRAM views are typical-only, so their arcs carry a 10% derate
and every figure that rests on them is an estimate. Inputs are driven by
``sky130_fd_sc_hd__buf_2`` (the clocks by ``sky130_fd_sc_hd__clkbuf_8``) and
outputs drive 15 fF. The crossings are bounded by one core period
(``set_max_delay -ignore_clock_latency``) with their hold checks removed.


Multiplier schedule
-------------------

The shared multipliers follow one static table for each legal value of
``MULTIPLIERS``. The tables are kept as data in ``model/schedule.py``, which
proves them legal and generates ``rtl/ame_schedule_pkg.sv`` from them. The
RTL takes every start cycle, operand selection and result cycle from that
package. After you change a table, run ``python3 model/schedule.py package``
and then ``python3 model/schedule.py check``. The check ends with
``SCHEDULE PASS`` only when all three tables are legal and both the package
and the tables of this section match them (``python3 model/schedule.py rst``
prints the tables). ``python3 model/test_schedule.py`` shows that the check
fails on broken tables.

Timing rules
~~~~~~~~~~~~

Times are counted in core cycles from the first cycle of the window in which
the sample's taps are read. The resampler decides in cycle -1 whether the
sample enters, takes its source samples and updates the history, the
position and the fraction at the end of that cycle. An operation at time t
takes place in window cycle t mod W, on the sample that entered t div W
windows earlier. That quotient is the window offset given in parentheses in
the slot tables.

A table is legal when it meets these rules:

- Each multiplier takes at most one product in each window cycle, and each
  of the 27 products appears exactly once.
- A product issued in cycle t reads its operands in cycle t. Its result is in
  the product register in cycle t + L only, where the latency L is 2 at
  W = 4 and 3 at W = 5 and W = 6. A result that is used later is captured on
  arrival in a hold register of its own and is kept for W cycles.
- Every result register in the table below is loaded once per window and can
  be read in the W cycles that follow.
- Port 1 of ``u_coeff`` reads one word per cycle. The taps 2j and 2j + 1 are
  issued together in the one cycle t in which word j is in the capture
  register, and the word's address is loaded at the end of cycle t - 3. The
  four words of a sample therefore use four different window cycles. The
  first address of a sample is loaded at the end of cycle -2 or earlier, so
  that the entry decision finds the sample's phase advance in a register.
- Every tap is issued in cycles 0 to W - 1, before the history changes again.
- s1' reads the s2 of the previous sample, so s2' is loaded in the cycle of
  s1' or in one of the W - 1 cycles after it.

The first send product of a sample is issued in the send cycle of the result
table, and channel 4j + b follows j cycles later in every bank b. Its word is
read on port 1 in the same cycle and written back through port 0 two cycles
later, so the macro samples the write at the end of send cycle + j + 3.
``voice_done`` is high in the cycle after the last sample's last write
(send cycle + 7). At W = 4 the macros sample a sample's first bank write
40 cycles after the cycle in which the sample enters.

.. list-table:: Cycle in which each result is loaded
   :header-rows: 1

   * - Result
     - W = 4
     - W = 5
     - W = 6
   * - x
     - 5
     - 7
     - 7
   * - y, biquad 0
     - 8
     - 12
     - 12
   * - s1', biquad 0
     - 11
     - 16
     - 17
   * - s2', biquad 0
     - 14
     - 16
     - 17
   * - y, biquad 1
     - 11
     - 17
     - 17
   * - s1', biquad 1
     - 14
     - 21
     - 22
   * - s2', biquad 1
     - 17
     - 21
     - 22
   * - y, biquad 2
     - 14
     - 23
     - 22
   * - s1', biquad 2
     - 17
     - 27
     - 27
   * - s2', biquad 2
     - 20
     - 27
     - 27
   * - m - M
     - 17
     - 28
     - 27
   * - M'
     - 20
     - 32
     - 32
   * - Ti, Ti+1 - Ti, u
     - 21
     - 33
     - 33
   * - g
     - 24
     - 38
     - 38
   * - c
     - 27
     - 43
     - 43
   * - D
     - 28
     - 44
     - 44
   * - L'
     - 31
     - 47
     - 47
   * - G'
     - 31
     - 47
     - 47
   * - z
     - 35
     - 53
     - 51
   * - first send product
     - 36
     - 55
     - 54

Loop timing
~~~~~~~~~~~

Three loops must close within one window: y to a1 * y to s1' of each biquad,
m - M to α (m - M) to M', and D to K * D to L' in the filter and volume unit.
Each loop takes one adder cycle, two multiplier cycles and one adder cycle,
so it needs four cycles. At W = 4 it has no spare cycle, and the a1 products,
the mean-square product and K * D are tied to one slot each. K * D runs on the
filter and volume unit's own multiplier and is not part of the shared table.
At W = 5 the third multiplier cycle makes the shared loops five cycles long.
At W = 6 every product of the equalizer and the compressor is also captured
in a hold register beside its user before the addition, so the loops take all
six cycles. The checker holds the W = 6 table to that rule. The resampler's
taps are the exception: they go straight from the product registers of
multipliers 0 and 1 into the tap sum. The check confirms that each loop
closes in exactly four cycles at W = 4 and in at most W cycles at W = 5
and 6.

Tables
~~~~~~

Each cell names the product and its window offset. Multipliers 0 and 1 take
the resampler taps in cycles 0 to 3.

.. list-table:: Products of multipliers 0 to 6 at W = 4
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - 0
     - tap 0 (0)
     - tap 1 (0)
     - a2 * y, biquad 0 (3)
     - b1 * x, biquad 1 (3)
     - b2 * x, biquad 1 (3)
     - a1 * y, biquad 1 (3)
     - b0 * x, biquad 2 (3)
   * - 1
     - tap 2 (0)
     - tap 3 (0)
     - b1 * x, biquad 0 (2)
     - b2 * x, biquad 0 (2)
     - a1 * y, biquad 0 (2)
     - b0 * x, biquad 1 (2)
     - e * g (6)
   * - 2
     - tap 4 (0)
     - tap 5 (0)
     - b0 * x, biquad 0 (1)
     - a2 * y, biquad 2 (4)
     - α * (m - M) (4)
     - (Ti+1 - Ti) * u (5)
     - idle
   * - 3
     - tap 6 (0)
     - tap 7 (0)
     - a2 * y, biquad 1 (3)
     - b1 * x, biquad 2 (3)
     - b2 * x, biquad 2 (3)
     - a1 * y, biquad 2 (3)
     - e * e[23:8] (3)

.. list-table:: Products of multipliers 0 to 5 at W = 5
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - 0
     - tap 0 (0)
     - tap 1 (0)
     - (Ti+1 - Ti) * u (7)
     - e * g (8)
     - b0 * x, biquad 2 (4)
     - b1 * x, biquad 2 (4)
   * - 1
     - tap 2 (0)
     - tap 3 (0)
     - b2 * x, biquad 2 (4)
     - b1 * x, biquad 0 (2)
     - b2 * x, biquad 0 (2)
     - b1 * x, biquad 1 (3)
   * - 2
     - tap 4 (0)
     - tap 5 (0)
     - b2 * x, biquad 1 (3)
     - idle
     - idle
     - idle
   * - 3
     - tap 6 (0)
     - tap 7 (0)
     - a1 * y, biquad 0 (2)
     - a2 * y, biquad 0 (2)
     - a1 * y, biquad 1 (3)
     - a2 * y, biquad 1 (3)
   * - 4
     - a1 * y, biquad 2 (4)
     - a2 * y, biquad 2 (4)
     - α * (m - M) (5)
     - b0 * x, biquad 0 (1)
     - b0 * x, biquad 1 (2)
     - e * e[23:8] (4)

.. list-table:: Products of multipliers 0 to 4 at W = 6
   :header-rows: 1

   * - Cycle
     - 0
     - 1
     - 2
     - 3
     - 4
   * - 0
     - tap 0 (0)
     - tap 1 (0)
     - a1 * y, biquad 1 (3)
     - a2 * y, biquad 1 (3)
     - b0 * x, biquad 2 (3)
   * - 1
     - tap 2 (0)
     - tap 3 (0)
     - a1 * y, biquad 0 (2)
     - a2 * y, biquad 0 (2)
     - b0 * x, biquad 1 (2)
   * - 2
     - tap 4 (0)
     - tap 5 (0)
     - b0 * x, biquad 0 (1)
     - b1 * x, biquad 0 (1)
     - b2 * x, biquad 0 (1)
   * - 3
     - tap 6 (0)
     - tap 7 (0)
     - e * g (6)
     - b1 * x, biquad 1 (2)
     - b2 * x, biquad 1 (2)
   * - 4
     - α * (m - M) (4)
     - (Ti+1 - Ti) * u (5)
     - b1 * x, biquad 2 (3)
     - b2 * x, biquad 2 (3)
     - idle
   * - 5
     - a1 * y, biquad 2 (3)
     - a2 * y, biquad 2 (3)
     - e * e[23:8] (3)
     - idle
     - idle

A product's start cycle is the cycle in which it is issued. Its legal range
is the set of start cycles that keeps the table legal with all other products
and all result registers in place, and is shown where it is wider than one
cycle. At W = 4 the b0 products and the compressor products lie on the path
from the resampler to the sends, and the shortest frame leaves them no slack.
There, only the products marked tied are fixed by a loop, and the a2 products,
which feed s2 and are first read by the next sample, float over most of a
window. At W = 5 the third multiplier cycle uses the slack of every loop, so
the a1, a2 and mean-square products have one legal cycle each, and the b0
and compressor products keep one or two cycles of slack. At W = 6 the hold
registers take the rest, and every product has exactly one legal cycle.

.. list-table:: Start cycle and legal range
   :header-rows: 1

   * - Product
     - W = 4
     - W = 5
     - W = 6
   * - tap 0
     - 0 (0 to 3)
     - 0 (0 to 4)
     - 0 (0 to 4)
   * - tap 1
     - 0 (0 to 3)
     - 0 (0 to 4)
     - 0 (0 to 4)
   * - tap 2
     - 1 (0 to 3)
     - 1 (0 to 4)
     - 1 (0 to 4)
   * - tap 3
     - 1 (0 to 3)
     - 1 (0 to 4)
     - 1 (0 to 4)
   * - tap 4
     - 2 (0 to 3)
     - 2 (0 to 4)
     - 2 (0 to 4)
   * - tap 5
     - 2 (0 to 3)
     - 2 (0 to 4)
     - 2 (0 to 4)
   * - tap 6
     - 3 (0 to 3)
     - 3 (0 to 4)
     - 3 (0 to 4)
   * - tap 7
     - 3 (0 to 3)
     - 3 (0 to 4)
     - 3 (0 to 4)
   * - b0 * x, biquad 0
     - 6
     - 9 (8 to 9)
     - 8
   * - b1 * x, biquad 0
     - 9 (6 to 9)
     - 11 (8 to 12)
     - 8 (8 to 13)
   * - b2 * x, biquad 0
     - 9 (8 to 9)
     - 11 (8 to 12)
     - 8 (8 to 13)
   * - a1 * y, biquad 0
     - 9, tied
     - 13
     - 13
   * - a2 * y, biquad 0
     - 12 (9 to 12)
     - 13
     - 13
   * - b0 * x, biquad 1
     - 9
     - 14 (13 to 14)
     - 13
   * - b1 * x, biquad 1
     - 12 (9 to 12)
     - 16 (13 to 17)
     - 15 (13 to 18)
   * - b2 * x, biquad 1
     - 12 (11 to 12)
     - 17 (13 to 17)
     - 15 (13 to 18)
   * - a1 * y, biquad 1
     - 12, tied
     - 18
     - 18
   * - a2 * y, biquad 1
     - 15 (12 to 15)
     - 18
     - 18
   * - b0 * x, biquad 2
     - 12
     - 20 (18 to 20)
     - 18
   * - b1 * x, biquad 2
     - 15 (12 to 15)
     - 20 (19 to 22)
     - 22 (18 to 23)
   * - b2 * x, biquad 2
     - 15 (14 to 15)
     - 21 (19 to 22)
     - 22 (18 to 23)
   * - a1 * y, biquad 2
     - 15, tied
     - 24
     - 23
   * - a2 * y, biquad 2
     - 18 (15 to 18)
     - 24
     - 23
   * - e * e[23:8]
     - 15
     - 24 (24 to 25)
     - 23
   * - α * (m - M)
     - 18, tied
     - 29
     - 28
   * - (Ti+1 - Ti) * u
     - 22
     - 35 (34 to 35)
     - 34
   * - e * g
     - 25
     - 40 (39 to 40)
     - 39
