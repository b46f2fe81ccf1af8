Narrows-AME verification
========================

Narrows-AME is verified by one self-checking testbench, ``narrows_ame_tb``,
against a bit-exact reference model written in Python from the plan and the
interface document. The model does not run beside the simulation. It writes
the memory images, the expected fetch requests, the expected drain data and
the expected state words of each run into ``tests/cases/<run>/``, and the
testbench loads these files, plays firmware, hub and mix sink at the ports,
and compares every transfer. The testbench sees only the ports of
``narrows_ame`` and instantiates it with its default parameters.

The files are:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/ame_model.py``
     - Signal chain, memories, frame walk, bank mark, hub source samples
   * - ``model/gen_cases.py``
     - The runs' scenarios, written as case files
   * - ``model/test_model.py``
     - Checks of the model against hand-worked values
   * - ``tb/narrows_ame_tb.sv``
     - Testbench: clocks, resets, AHB-Lite master, hub model, mix sink, runs
   * - ``tests/cases/<run>/*.hex``
     - Case files, generated, not edited

Running the testbench
---------------------

The case files are kept in the repository, so you only regenerate them after
a change to the model or to a scenario. Generation takes about 20 seconds and
uses only the Python standard library:

::

   python3 model/test_model.py
   python3 model/gen_cases.py            # every run, or name some runs

Sign-off builds the testbench with Verilator and runs every entry of the
bench's ``plusargs`` in ``design.json``:

::

   signoff run signoff/narrows_ame.toml --only design,bench

To repeat one run, or to run one that is not listed, reuse the binary and the
command line that sign-off leaves beside each log in
``build/signoff/narrows_ame/bench/``, with another ``+test=``:

::

   build/signoff/narrows_ame/bench/obj/bench +verilator+seed+1 +test=limits +period_ns=12.195

``+test=`` selects the run and ``+period_ns=`` the core clock period (12.195 ns
by default). The fabric clock is fixed at 20 ns. Adding
``+verilator+rand+reset+2`` starts every flop from a random value, as the
gate-level runs do.

Each run prints its progress with the simulation time, ends with
``BENCH PASS``, or stops at the first mismatch with ``BENCH FAIL`` and the run,
the transfer, and the expected and seen values. Every run has a watchdog of
2 ms of simulated time (4 ms for ``stalls``, 8 ms for ``workload`` and
``limits``).

The power-up reset is applied with ``scan_mode`` high for its first
nanosecond, so that it reaches every flop through the synchronizer bypass
before the first clock edge, and ``scan_mode`` falls while the reset is still
asserted. Simulators start flops at zero, which selects and writes the SRAMs,
and the SRAM models flag a write and a read of one word at the first clock
edge unless the reset has already acted.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Findings and cases
   * - ``workload``
     - One frame of five passes of 64 voices, each pass one VOICE entry
       that starts at voice 0, 16, 32, 48 or 8 and wraps past voice 63.
       Voices of the first pass play tones and noise, later passes are
       submix returns. Every drain is compared
       bit by bit, and the 14 state words of all 64 voices are read back.
       Hub latency 10 to 24 cycles, little backpressure. Prints the
       throughput figures.
     - R2, C1
   * - ``registers``
     - Reset values, writable bits, read-only registers, W1C, ERROR for every
       kind of hole in the map and for wrong sizes and alignment, IDLE and
       BUSY, transfers for another slave, back-to-back transfers with an
       ERROR among them. A frame that sets all five flags while memory words
       in use are read and unused ones written and read back. ``irq``
       against each enable bit. W1C of ``OVERRUN`` against strobes before,
       during and after the write.
     - Address map, interrupts
   * - ``resets``
     - Transfers during a long core reset, a core reset in each of 18 core
       cycles of a register write, the first access after each reset. A core
       reset in fetch traffic with stale responses, then a whole frame. A
       core reset in a drain, then a restart within the discard window with
       stale responses. A strobe while disabled after a reset, then a
       reload.
     - R3, R4, R6, C5
   * - ``fabric_reset``
     - A fabric reset in each of 16 fabric cycles of a register write and of
       a context write, while a frame runs. Fabric resets around the context
       loads of twelve voices. Both resets together at the minimum length.
       After each, an access in the first allowed cycle.
     - R4, C3
   * - ``stalls``
     - Long ``mix_out_ready`` and ``fetch_req_ready`` stalls (2000 and 300
       cycles), latency 40 to 64 cycles, responses withheld for 3000 cycles
       with a state write to the stalled voice, a wrong voice tag, two stray
       responses, an overrun strobe, a reserved command, ignored command bits.
     - C2
   * - ``limits``
     - Pitch steps at, below and above the clamps, saturation of x, y, s1, c,
       D, L' and z, the mean-square clamps, table ends, the drain's
       saturation, the 32-bit bank saturation after 257 full-scale runs
       without a drain, an empty pass as the first pass after reset and
       right after a drain.
     - C6
   * - ``context_writes``
     - Writes of parameter and state words of the current, the prefetched,
       the previous and a not yet loaded voice, at the first, an early, a
       middle and the last request of a run, read back at once and at the
       end. Send gains over the gain link: the current voice's gains written
       and read back mid-run and taken by its next run in the frame, idle
       voices' gains read before and after their runs and written for the
       voice two runs ahead, the prefetched voice's gains read, one of them
       written to zero earlier in the frame. Same voice twice in a pass and
       on both sides of a pass boundary.
     - R1, R17, C2, C4
   * - ``coeff_rewrite``
     - Thirteen voices at ratio 1, each alone in its pass, and a rewrite of one
       word of the phase in use at a different request of each.
     - R5
   * - ``submix``
     - An empty pass as the first pass after reset, submix returns, the same
       voice twice and across a pass boundary, an empty pass after a drain,
       a mix kept across frames, ``CTRL.ENABLE`` cleared during a frame,
       a strobe while disabled.
     - C1, C4, C6

Run lengths
~~~~~~~~~~~

All runs together must stay under 40 seconds of simulation. Measured with
Verilator 5.046 on sign-off's build of commit 2a697a7, at five multipliers:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated time
     - Wall time
   * - ``workload``
     - 4 ms
     - 2.8 s
   * - ``registers``
     - 0.29 ms
     - 0.4 s
   * - ``resets``
     - 0.44 ms
     - 0.5 s
   * - ``fabric_reset``
     - 0.52 ms
     - 0.6 s
   * - ``stalls``
     - 2 ms
     - 1.3 s
   * - ``limits``
     - 3 ms
     - 3.3 s
   * - ``context_writes``
     - 0.42 ms
     - 0.5 s
   * - ``coeff_rewrite``
     - 0.47 ms
     - 0.7 s
   * - ``submix``
     - 0.34 ms
     - 0.3 s
   * - All nine
     -
     - 10.4 s


Throughput figures
~~~~~~~~~~~~~~~~~~

``workload`` prints ``FIGURE pass_cycles N``, the longest of its three
64-voice passes from its start event (the frame strobe as seen by the engine,
or the last transfer of the previous drain) to the first ``mix_out_valid``
of its own drain, and ``FIGURE frame_cycles N``, from the frame strobe to the
last transfer of the fifth drain, both in core cycles.

The command list holds 256 entries, so one frame can hold at most 251 voice
runs in five passes. The frame therefore has 251 voices instead of 320, and
``frame_cycles`` is lower than a frame of five 64-voice passes by about two
passes' worth of voices (about 35,000 cycles at one voice-sample every four
cycles). ``pass_cycles`` is not affected.

Hub model
---------

The hub accepts fetch requests with a configurable ``fetch_req_ready``
pattern and answers each with one response, in order, after a latency drawn
from the run's range (at most 64 cycles), tagged with the request's voice.
It checks each request against the expected runs: voice, pair index, count,
and that no request of a pass comes before the previous drain's last
transfer. It also checks that no request comes within the 64 cycles of the
discard window.

The source sample of voice v at sample index n (19 bits) follows from the
voice's source control word, which the case files give per segment. With all
arithmetic modulo 2^32:

::

   x = n * 0x9E3779B1 + v * 0x85EBCA6B
   x = x ^ (x >> 15);  x = x * 0x2C1B3C6D
   x = x ^ (x >> 12);  x = x * 0x297A2D39
   x = x ^ (x >> 15)
   noise = x[31:16], signed

.. list-table::
   :header-rows: 1

   * - Control bits
     - Meaning
   * - [31:28]
     - Mode before the first completed drain of the frame
   * - [23:20]
     - Mode after it
   * - [27:24]
     - Shift s
   * - [15:0]
     - Parameter p

.. list-table::
   :header-rows: 1

   * - Mode
     - Sample (16 bits, two's complement)
   * - 0, noise
     - noise >> s
   * - 1, constant
     - p
   * - 2, square
     - p, or the bitwise inverse of p when bit s of n is 1
   * - 3, tone
     - With phase = (n * p) mod 2^16, t = phase, or phase ^ 0xFFFF when
       phase[15] is 1: ((2t - 32768) >> s) + (noise >> 12), modulo 2^16
   * - 4, return
     - Bits [23:8] of channel v mod 16, slot n mod 128, of the last completed
       drain

Shifts are arithmetic. The response to pair p carries sample 2p in [15:0] and
sample 2p+1 in [31:16]. The hub keeps the last completed drain for mode 4 and
clears it at a core reset.

On request the hub also gives a response a wrong tag (the voice with bit 0
inverted), sends a stray response during a drain, withholds every response
for a number of cycles, or pulses ``frame_strobe`` during a frame. At a core
reset it either drops its responses, as the integration notes require, or
keeps them and sends them, with some extra ones, in the discard window.

Mix sink and protocol checks
----------------------------

The sink drives ``mix_out_ready`` with the run's pattern and compares every
transfer with the expected drain, or, in ``coeff_rewrite``, folds each drain
into a 32-bit signature (FNV-1a over the 24-bit channel values) that must
equal exactly one of the model's 129 signatures, one for each output sample at
which the rewritten word can take effect. It also checks:

- valid stays high and the data unchanged until each transfer, on the fetch
  request and mix output ports,
- ``fetch_rsp_ready`` stays high from its first high cycle after a core reset
  until the next one,
- ``fetch_req_valid``, ``fetch_rsp_ready``, ``mix_out_valid`` and ``irq`` are
  low in a core reset,
- ERROR takes its two cycles, the slave is ready and OKAY outside a data
  phase and in a fabric reset, and no transfer waits more than 64 wait states,
- after a core reset, transfers get ERROR and then only OKAY, and a transfer
  whose data phase starts one fabric cycle after the bound of 3 core and 3
  fabric cycles is never answered with ERROR.

Outputs are judged only after a clock edge inside the first reset, so that
random start states in gate-level runs are not judged.

Assertions
----------

The RTL carries assertions that every run checks, and a failed assertion
fails the run. Most guard a port or a buffer (the fetch unit's buffer, the
arbiter's ports, the sequencer's slot order, each send unit's bank port, the
drain). The ones below keep the send gains consistent now that the gain loader
owns ``u_context0`` in the mix cluster. Each was seen to fail once, on a copy
of the design without the guard that it checks, in the runs named.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Module
     - Check
     - Seen to fail on
   * - ``ame_gain_loader``
     - No register access starts on the gain link while a gain load is
       requested, reading or writing its slot
     - Arbiter not holding ``u_context0`` grants during a load
       (``registers``, ``fabric_reset``)
   * - ``ame_gain_loader``
     - No gain load is requested while a register access is being received,
       carried out or answered, so an access granted before a load is in
       memory before the load reads it
     - Sequencer starting a load while the gain link is busy (``registers``,
       ``fabric_reset``)
   * - ``ame_send``
     - No gain slot is written while a valid sample tag up to the send stage
       carries that slot
     - Gain loader writing the other slot (``registers``,
       ``context_writes``)
   * - ``ame_memory_arbiter``
     - No register access is granted while one is on the gain link
     - Arbiter rearmed by a fallen request before the link is free
       (``fabric_reset``)
   * - ``ame_memory_arbiter``
     - No answer arrives on the gain link unless an access is on it
     - Gain loader answering a read twice (``registers``, ``context_writes``,
       ``fabric_reset``)

The fabric resets of ``fabric_reset`` also drop the bridge request while a
gain access is on the link, and the next access then arrives before the link
is free. Without the arbiter's rule that such a request rearms it, that run
fails with a transfer held for more than 64 wait states.

Case files
----------

Every file begins with a comment line saying that it is generated. Entries are
hexadecimal, one per line.

.. list-table::
   :header-rows: 1

   * - File
     - Entry
   * - ``segments.hex``
     - 16 words per segment: flags, first entry and count in each of the
       other files, expected ``IRQ_STATUS``, its mask, ``FRAME_COUNT`` and
       ``STATUS``, the first signature, the frame's time-out
   * - ``image.hex``
     - Address and data of a firmware write
   * - ``checks.hex``
     - Address and expected data of a read-back
   * - ``fetch.hex``
     - Drains before the run, voice, first pair, pair count
   * - ``drain.hex``
     - One 96-bit transfer
   * - ``actions.hex``
     - Kind, trigger (request count, or mix transfer count with bit 23 set),
       address, data
   * - ``source.hex``
     - 64 source control words per segment
   * - ``signature.hex``
     - 129 drain signatures per rewritten word

A segment loads its image through the AHB-Lite port, starts a frame, carries
out its actions at their triggers, waits for ``irq`` (``IRQ_ENABLE`` holds
``FRAME_DONE``), checks the registers and reads back its words.

Reference model
---------------

The model processes voices one after another, in walk order, and follows the
plan's formulas to the bit. A register write made during run j is applied to
the memory after run j's store, which gives the interface document's rule:
the written word stays as written and takes effect at the voice's next load.
``gen_cases.py`` only places writes where the outcome is fixed at the ports.
It refuses a write to the voice of run j+1 (loaded at an unknown time), and
a write to the voice of run j+2 later than the fifth request of run j. A
write that must be seen by a run is placed before the first request of the
run two earlier. It also checks that each targeted saturation occurs in
``limits`` and that the 129 outcomes of each rewrite differ.

Memories are undefined at power-up and after a core reset, so before each
frame ``gen_cases.py`` checks that the command entries, voice contexts and
presets that the frame reads have all been written, and stops if not. The
resampler tables are left out of this check, because which phases a voice
reads depends on its fraction. The check was seen to fail on the ``stalls``
case before that case cleared the contexts of voices 9 to 42: its first
command entry sets the voice-count field (bits [13:8]) and runs 43 voices,
of which only 0 to 8 had been written. The gate-level runs of sign-off,
which start from random memory, failed on that case for this reason.

``test_model.py`` checks the model against hand-worked values: the clamps and
pair ranges, a unity biquad, a single resampler tap, the table end
(T16 = T15), interpolation, the mean-square clamps, the ramp, the drain order,
the bank mark and the walk. It fails on a broken formula, for example when
T16 is taken as T0.

Scan shift and four-state checks
--------------------------------

Two short checks run outside the testbench, after the layout (``make
scan-sim`` and ``make xcheck``, both in ``make signoff``'s set of own
checks):

- ``scripts/scan_shift.sh`` writes the netlist from a placed or routed
  database, traces the six chains from ``scan_in[k]`` to ``scan_out[k]``, and
  shifts a pattern through every chain in shift mode with Icarus and the
  kit's cell models. It fails unless each chain has the traced length and
  passes the pattern unchanged. ``tests/cases/scan_cut.v`` (six short chains,
  chain 2 cut) is its bad input.
- ``scripts/xcheck.sh`` simulates the synthesized netlist in Icarus from an
  all-X start, applies both resets at their minimum lengths and some AHB
  reads, and fails if any control output (``ahb_hreadyout``, ``ahb_hresp``,
  ``fetch_req_valid``, ``fetch_rsp_ready``, ``mix_out_valid``, ``irq``) is
  unknown in any cycle after reset.

A shift test cannot see two flip-flops swapped within a chain, and a
zero-delay simulation cannot show whether the lockup latch covers the skew
between the domains; shift-mode timing covers both.

Floorplan check
---------------

``scripts/check_floorplan.tcl`` (``make check-floorplan``) holds a placed
database or a DEF to the floorplan and scan targets, and CI runs it on the
global placements of both revisions (``CHECK_STAGE=global``); by default it
checks the detailed placement (``CHECK_STAGE=placed``). It fails on:

- the block's utilization outside its stage's band (Narrows-AME plan,
  section Floorplan, Utilization by stage), and any cluster above 60%,
- a macro count other than nine, an orientation other than R0, MX, MY or
  R180, a macro without a placement blockage over its 10 um halo, a row in
  a halo, and, on a legal placement, a cell in a halo (a global placement
  is not legal yet, and the check says that it leaves this test out),
- a port off its edge, out of the south pins' hand-off order, above two
  thirds of revision B's height on the west or east edge, or with a pin
  above met4,
- signal routing layers other than met1 to met4,
- scan ports other than six of each, no scan flip-flops, chains not
  stitched, a chain that does not end on its ``scan_out``, chains that do
  not hold every scan flip-flop or differ by more than one in length, a
  synchronizer first stage at a chain end or ahead of the lockup latch,
  and chain 5 without exactly one lockup latch,
- a stage other than ``global`` or ``placed``, a database or pending list
  that does not exist, or a placement that is not legal at stage
  ``placed``.

A fault is reported ``OPEN`` rather than passed, and the check then ends
"Floorplan check open" with status 0, when the row of ``signoff/pending``
under its key gives the figure that the check reads, once, right after a
phrase that names the revision and stage read: "revision A at global
placement 33.6%", or "after detailed placement" at stage ``placed``. Only
the utilization band has a key (``floorplan_utilization``). A figure that
stands elsewhere in the row, for the other revision or stage or as a band
limit, holds nothing; a row without the phrase, with the phrase twice or
with another figure after it fails, so a change in cell area fails CI
until the row gives the new figure for that revision and stage. The
commands below were run and ended as their comments say (run record
"Floorplan check: utilization by stage"); the checks of chain ends,
lengths, synchronizer stages and the lockup latch were not made to fail on
a bad input:

::

   # the band, without the pending row: FAIL block utilization 33.6% at
   # stage global, band 30.1% to 32.7% for the 42% target, status 1
   make place-global PLACE_TIMING=0
   CHECK_PENDING=/dev/null make check-floorplan \
       PLACED_FOR_CHECK=build/rev_a/place/global.odb CHECK_STAGE=global

   # a row that gives revision A's 33.6% only as revision B's figure, or
   # only as a band limit, each beside the rest of signoff/pending: FAIL
   # ... pending row floorplan_utilization does not give "revision A at
   # global placement 33.6%" (or: gives "revision A at global placement
   # 31.0%", not 33.6%), status 1
   grep -v '^floorplan_utilization' signoff/pending > other.pending
   cp other.pending limit.pending
   echo 'floorplan_utilization revision B at global placement 33.6%' >> other.pending
   echo 'floorplan_utilization revision A at global placement 31.0%, band 33.6% to 35.0%' >> limit.pending
   CHECK_PENDING=other.pending CHECK_DB=build/rev_a/place/global.odb CHECK_STAGE=global \
       openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
   CHECK_PENDING=limit.pending CHECK_DB=build/rev_a/place/global.odb CHECK_STAGE=global \
       openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

   # chains not stitched and routing layers not set: the power grid's
   # database, before placement (3 faults, status 1)
   CHECK_DB=build/rev_a/pdn/pdn.odb CHECK_STAGE=global \
       openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

   # tests/cases/floorplan_bad.def: 0.0% utilization, u_context2 placed R90,
   # no keep-outs, rows in the north halos, irq on the north edge,
   # frame_strobe at 1,400 um, no scan ports (274 faults, status 1)
   CHECK_DB=tests/cases/floorplan_bad.def CHECK_STAGE=placed \
       openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

What is not checked
-------------------

- Exactly which cycle wins when an event and a W1C write meet. The ports only
  bound the write's landing, so ``registers`` checks the strobes that fall
  clearly before or after the write.
- The state words of the voices in ``coeff_rewrite``, which depend on the
  switch point.
- ``s2`` saturation, which cannot occur: with 16-bit coefficients and 24-bit
  samples its sum stays within 2^31 - 2^7.
- A ``RAMP`` write while a voice ramps, whose timing the interface leaves
  open. Runs write ``RAMP`` only while idle or with the gain on its target.
- Writes to a preset or to a command-list entry that the engine is about to
  read.
- A write to the send gains of a voice whose load is starting. Which run
  takes it depends on timing at the ports, so ``gen_cases.py`` refuses it.
  The gain loader's assertions check, in every run, the order that decides
  it inside the design.
- The restart within the discard window in ``resets`` relies on memory words
  that nothing wrote during the reset keeping their contents, which the
  interface leaves undefined. Every other frame after a core reset reloads
  all that it uses.
- Scan. ``scan_en`` and ``scan_in`` are held at 0, ``scan_out`` is not read,
  and ``scan_mode`` is high only in the first nanosecond of the power-up
  reset.
- The SRAM contents are not randomized at a core reset, because the
  testbench cannot reach inside the design. The gate-level runs of sign-off
  start from random memory contents instead.

Surviving mutants
-----------------

In the whole sign-off run of run a15 (commit 2628a6a) the mutant check
passes with two survivors, both in control logic. Survivor 94 is the fetch
range survivor of commit 2a697a7 below, under a new number. Survivor 93
inverts the window phase that loads ``target`` in ``ame_filter_volume``
(line 134), but not the one that loads ``gain_source``. At five multipliers
the window has six cycles, and ``target`` then loads in phases 0, 1, 2, 3
and 5 instead of phase 4. The gain register reads ``target`` only in phase
5, where the mutant holds the value taken in phase 3 instead of phase 4. The
tags shift only at the end of phase 5, so both values come from the volume
of one slot, and they differ only if a context load writes that slot's word
9 in phase 3 while its tag in stage 7 is valid. The sequencer loads only a
free slot, one whose last sample has passed stage 10, so this never happens.
Survivor 93 is proved equivalent under these conditions by ``make formal``,
and every bench run checks the conditions themselves. Sign-off's own proof
did not decide it within its minute, so sign-off lists it as a survivor.

The mutant check of commit 2a697a7 (``signoff run --only mutants``) had two
survivors, both of which change no output in any reachable state, so no
test can catch them:

- Survivor 13 inverts bit 2 of the pitch step at the comparison with 1024 in
  ``ame_resampler``. A 16-bit value is below 1024 exactly when bits 15 to 10
  are zero, so bit 2 never changes the result. The proof did not finish
  within sign-off's minute on a design of this size.
- Survivor 93 holds the capture enable of the fetch range in
  ``ame_sequencer`` at 1, so the range registers follow their inputs in every
  cycle. The fetch unit takes the range while it is valid, and its inputs
  (the loaded position, step and voice) cannot change between the capture
  and the take, because the next load needs the slot that the take frees.

Proof of survivor 93
~~~~~~~~~~~~~~~~~~~~

``formal/mutant_copy.py`` writes a copy of ``rtl/ame_filter_volume.sv``
with the mutation, as module ``ame_filter_volume_mutant``, and stops if the
load it edits is not found exactly once. ``formal/mutant_ramp_target.sv``
drives the unit and the copy with the same free inputs at five multipliers
and asserts that ``z_next``, ``stored_gain`` and ``stored_lowpass`` agree in
every cycle, valid or not. The unit has no reset, so both copies start from
one arbitrary state that they share, with the window in phase 0 and no valid
tag, as a core reset leaves them. The proof is a k-induction on
``smtbmc z3`` rather than Yices, which can pass a false property on wide
sums such as the multipliers'. To let the induction close, it also proves
that the window is one-hot, that every register except ``target`` is equal
in both copies, and that both ``target`` registers are equal in every cycle
in which the gain register loads. In other cycles, for example in phases 0
to 3 and during a core reset, the two ``target`` registers can differ, and
the proof shows that this reaches no output.

::

   make formal                       # the proof, fails unless it passes
   make formal FORMAL_TASKS=unheld   # a bad input, passes when the proof fails

The proof assumes only the following of its inputs. Each assumption is
asserted beside the ``u_filter_volume`` instance in ``ame_pipeline``, with
the check disabled during a core reset, so that every bench run checks it.

.. list-table::
   :header-rows: 1

   * - Assumption
     - Seen to fail on
   * - The unit's window phase rotates by one each cycle, or restarts at
       phase 0 with no valid tag (a core reset)
     - The unit's phase copy rotating by two, at 142 ns
   * - The slot tags change only after phase 5
     - The unit's slot tags shifting after phase 4 instead, at 0.453 ms
   * - The valid tags change only after phase 5, or clear at a restart
     - The unit's valid tags shifting after phase 4 as well, at 0.443 ms
   * - In phase 4, with the stage 7 tag valid, the volume of its slot equals
       that of phase 3
     - A load whose word 8 also writes the volume of both slots, at 0.453 ms

With the four assertions in place, ``signoff run signoff/narrows_ame.toml
--only design,bench`` passes, with all nine runs ending in ``BENCH PASS``
(10.9 s of simulation in all). The bad inputs in the second column were
scratch edits of ``ame_pipeline.sv``, each built into the testbench and run
on ``workload``, and were not kept. A temporary probe in the nine runs
counted 740 writes of word 9. The 638 that fall in phase 4 with a valid
stage 7 tag all write the other slot, and the 14 that fall in phase 3 all
meet an invalid stage 7 tag.

The tasks of ``formal/mutant_ramp_target.sby`` gave these results with
SymbiYosys 0.68 and Z3 4.13.3:

.. list-table::
   :header-rows: 1

   * - Task
     - Input
     - Result
     - Wall time
   * - ``proof``
     - Survivor 93
     - PASS, base case to depth 16, induction successful at step 14
     - 9 s, with the copies made
   * - ``unheld``
     - Survivor 93 without the volume assumption
     - FAIL (expected), ``target`` differs at the gain load in step 11
     - 3 s
   * - ``moved``
     - ``target`` loaded in phase 0, two phases after its own
     - FAIL (expected), ``target`` differs at the gain load in step 11
     - 3 s
   * - ``unheld_port``, ``moved_port``
     - The same, in cover mode with the assertions removed
     - ``stored_gain`` differs at step 12
     - 3 s each

The depth of 16 lets the base case reach the first load of the gain register
with a valid tag (step 11) and the outputs after it, so that a bad input
fails with a real trace instead of an undecided induction. With the volume
assumption removed from the ``proof`` task, ``make formal`` stops with
``DONE (FAIL, rc=2)``. Without the extra assertions, ``abc pdr`` had not
finished the proof when it was stopped after 15 minutes, and Z3 spent 30
minutes in the first steps of the ``moved`` base case, both held up by the
multipliers.

The proof covers the unit alone. If a slot's volume did change in phase 3
under a valid tag, the difference would reach ``stored_gain`` and ``z_next``,
and through them the stored state words and the drains. That the sequencer
never loads a slot in use is checked only by the bench runs, through the
last assumption above, and is not proved for every input of the block. Scan
shift, which can load any state, is outside the proof.
