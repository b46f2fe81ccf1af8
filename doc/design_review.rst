Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by working concrete cases through it. Each fault below was shown with
a failing case. The plan and the specification were changed as the table
says, and every row names the test or run that covers it. Rows R1 to R15 come
from the review of the plan. Rows C1 to C6 come from a second reading of the
plan, whose cases were taken into the specification before the RTL was
written. Rows L1 to L3 come from a review of the third multiplier cycle at
five and six multipliers, which worked every loop, the early selections and
the hold registers through the tables and ran the bench at 5, 6 and 7
multipliers. It found no functional fault. Rows R16 to R22 come from a review
of the floorplan change after the first full pass, which worked the new
arrangement of a voice cluster and a mix cluster against its budgets and the
figures of the first layout.

Bench runs are named by their ``+test=`` argument (Narrows-AME verification,
section Runs).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - A voice's whole context was written back at its end. A register write
       that sets a send gain to zero while the voice is loaded is overwritten
       by the write-back, and the voice stays audible.
     - serious
     - Parameter words are only loaded, and only the 14 state words are
       stored. A register write always reaches the memory. Written while
       the voice is loaded, it is masked out of that run's store and takes
       effect at the next load.
     - ``context_writes``
   * - R2
     - The throughput figure was defined on internal samples that the bench
       cannot see.
     - serious
     - ``pass_cycles`` and ``frame_cycles`` are measured at the ports. A pass
       within 36,000 cycles is possible only at one voice-sample every four
       cycles.
     - ``workload``, goals ``bench_pass_cycles`` and ``bench_frame_cycles``
   * - R3
     - The mix banks were cleared only by a drain. After power-up or a core
       reset the first drain carried whatever the SRAMs held.
     - serious
     - The first voice after a drain or a core reset writes instead of
       adding. Every voice sends to all 16 channels, so it sets every word.
     - ``resets`` (core reset in mid-pass, then a full frame), gate-level
       runs from random starts
   * - R4
     - The fabric side could not see a core reset through an idle bridge, so
       a transfer during a long core reset waited and then completed OKAY.
       The crossing list lacked the reset synchronizers and the shift mode.
     - serious
     - A core-ready flag crosses through its own synchronizer. While it is
       low every transfer gets ERROR and a waiting transfer is abandoned.
       Reset lengths follow from these paths. Every crossing is listed, with
       shift-mode entries.
     - ``resets``, ``fabric_reset``; sign-off crossings in both modes
   * - R5
     - A register write to ``u_coeff`` on port 0 can meet the resampler's
       read of the same word on port 1, whose outcome the macro leaves
       undefined.
     - serious
     - The write is held one cycle when its word equals the port 1 address of
       that cycle. A read returns the old word before the write and the new
       word after it.
     - ``coeff_rewrite``; the SRAM model flags any same-word write and read
   * - R6
     - A core reset alone left outstanding fetch responses and a half-done
       drain in the hub, so later voices or drains were shifted.
     - serious
     - The hub's port logic is reset with ``core_rst_n`` (integration notes).
       After a core reset the fetch unit discards responses for the hub's
       64-cycle maximum latency and flags a response that matches no request.
     - ``resets`` (core reset during fetch traffic and during a drain, with
       stale responses)
   * - R7
     - The pipeline was placed in a vertical channel, far from the context
       data pins and the coefficient read port, which lie on horizontal edges.
     - serious
     - The pipeline sits in the widest horizontal channel, between the middle
       and north rows, which all these pins face.
     - Channel-cut net count before the first placement; congestion map of
       each placement run
   * - R8
     - At 42% overall, the regions that held the logic averaged about 67%.
     - serious
     - Cell area is budgeted per region from trial synthesis. No region may
       exceed about 60%. The budget (runs a02 and a05) and placement (run
       a07, 66.4%) showed that the trial outline could not meet it, so the
       outline grew by 6% on each side.
     - Region utilization from the floorplan check, in CI and in each run
       record (highest region 58.0% to 58.4% in runs a08 to a11)
   * - R9
     - The throughput goals are written for 7 multipliers, while 5 to 7 are
       accepted.
     - serious
     - No change to the plan. Trial synthesis set five multipliers, so the
       goals became the requirements' figures for five: a pass of six-cycle
       voice-samples and a frame of four passes. The locked goals stand open
       in the pending list.
     - Trial synthesis record; goals ``pass_cycles_five_multipliers`` and
       ``bench_four_pass_frame_cycles``
   * - R10
     - At 6 multipliers five passes do not fit a frame, and the plan was
       silent on it.
     - minor
     - Four passes per frame at 6 and at 5 multipliers.
     - Schedule check in the model for each value
   * - R11
     - Tying every product to an exact slot over-constrains a schedule with
       one spare slot.
     - minor
     - Only the a1, mean-square and low-pass products are tied.
     - Schedule check in the model for each value
   * - R12
     - Stitching by placement can put a synchronizer's first stage ahead of
       the lockup latch.
     - minor
     - No chain end and no register ahead of a lockup latch is a
       synchronizer's first stage.
     - Scan check and sign-off crossings after scan insertion
   * - R13
     - The ``cells`` setting of 76,000 is not the planned size of 38,000.
     - minor
     - No change. The setting is a ceiling against runaway synthesis, and
       each synthesis run reports its count against 38,000.
     - Size figure in each synthesis run record
   * - R14
     - A west or east pin legal in revision A's southern two thirds can lie
       above revision B's.
     - minor
     - West and east pins lie below two thirds of revision B's height.
     - Floorplan check, both limits
   * - R15
     - The tied-off read ports of the north row have inputs on the north edge,
       and their clock was said to be clocked.
     - minor
     - A 3 um strip above the north row reaches them from the side channels,
       and their clock is tied low.
     - Structure and routing checks of the first routed run
   * - C1
     - The first voice of a pass that the hub builds from the previous pass's
       mix (a submix return) was fetched before the drain had sent that mix,
       so it read stale samples or hung the single response port.
     - serious
     - No source request of a pass is issued before the previous drain's last
       transfer is accepted. The context may still be loaded early.
     - ``submix`` (hub model that loops the mix back)
   * - C2
     - Holding a register write to a loaded voice's state word until its store
       can lock the bus when the voice's source stalls.
     - serious
     - No write is held. It reaches the memory in bounded time and is masked
       out of the run's store.
     - ``context_writes`` (write with the source stalled)
   * - C3
     - A fabric reset alone cleared the bridge's request fields while the core
       waited for a port, so the core could write a wrong word or acknowledge
       the next access falsely.
     - serious
     - The request fields are not reset. The core latches them when the
       request rises and cancels an access not yet carried out when it falls.
       The minimum fabric reset covers that.
     - ``fabric_reset``
   * - C4
     - The same voice at the end of one pass and the start of the next was
       loaded before its first run was stored, so one run's progress was lost.
     - serious
     - The load of a voice waits for the store of the same voice.
     - ``context_writes`` (same voice on both sides of a pass boundary)
   * - C5
     - An asynchronous core reset during a memory write can corrupt another
       word, and the plan did not say whether memories survive a core reset.
     - serious
     - Context, coefficient and command-list contents are undefined after a
       core reset. ``CTRL.ENABLE`` resets to 0, so nothing starts before
       firmware reloads them.
     - ``resets`` (no frame before enable, reload after reset); gate-level
       runs from random memory contents
   * - C6
     - A drained pass without voices sent the previous mix again, or random
       data after reset.
     - serious
     - A mark set by a core reset and by each drain, cleared by the first
       voice, makes a drain send zeros.
     - ``limits`` (empty pass, also as the first pass after reset)
   * - L1
     - The plan put the product of an operand-registered multiplier issued
       in cycle t in its register at the end of cycle t + 3. The RTL loads it
       at the end of t + 2, and a hold register that sampled a cycle later
       would take the previous product.
     - minor
     - The plan gives the cycle in which the product can be read (t + 3),
       as the timing rules do.
     - Plan text; bench at 5, 6 and 7 multipliers
   * - L2
     - The plan said every product reaches its adder from a hold register at
       W = 6, but the checker accepted a product used in its arrival cycle
       (α * (m - M) issued at 29 instead of 28), which shortens the mean loop
       and brings back a product register driving an adder across the die.
       The taps never had hold registers.
     - minor
     - The checker requires arrival before use for every product but the
       taps at W = 6, and the plan names the taps as the exception.
     - ``model/test_schedule.py`` (mean-square product a cycle late at
       W = 6)
   * - L3
     - Text left from W = 4 said the b0 and compressor products had no slack
       and the a2 products floated, which is not true of the new W = 5 and
       W = 6 tables.
     - minor
     - The text is limited to W = 4 and gives the legal ranges at W = 5
       and 6.
     - ``model/schedule.py check`` (plan tables match)
   * - R16
     - The voice cluster holds about 502,000 um2 after repair (63% of the
       cell area), and a 370 um voice channel is 87.5% full in revision A and
       92.7% in revision B. No width fits, because the three macro columns
       leave only 593 um for both channels and both edge strips.
     - serious
     - Channels are sized from the area after repair, with each outer
       column's row channels and edge strip counted in its cluster: about
       455 um for the voice channel and 115 um for the mix channel, about 56%
       and 48% in revision A.
     - ``make budget`` for both revisions before the first placement, and
       cluster utilization after repair in each placement (run record "Runs
       a19 to a26 and b01, b02": 51.4% and 46.1% budgeted in revision A, 56.3% and 54.2%
       in revision B; 47.5% placed in run a22)
   * - R17
     - The center row channels, kept for the crossing, already carry the
       data edges of ``u_context2``, ``u_mix_bank3`` and ``u_mix_bank0`` (64
       nets at the worst cut), while the crossing needed at least 101 nets
       (the 26-bit sample bus and the 75 nets of port 0 of ``u_context0``).
       Revision A has room for 77 at half the met3 tracks, and revision B for
       14.
     - serious
     - ``u_context0`` and the send gain registers move to a gain loader in the
       mix cluster, told only the voice, the slot and a strobe. Register
       access to words 0 to 7 reaches it over a registered link of two-bit
       beats. The send units keep their own sample tags, the index included.
       The crossing is 73 nets (Narrows-AME plan, Floorplan), and it also uses
       the south band and the north strip.
     - ``context_writes`` (send gains of the current, prefetched and idle
       voices, written and read); the gain loader's and send units'
       assertions in every run; net count at every cut of the center column
       (185 of 630 met3 tracks in revision A, 185 of 502 in revision B) and
       the global routes of runs a20 to a26 and b02 (68 overflow in run a26
       and 181 in run b02, from 18,889 in run a15); the detailed router
       cleared run a27's overflow of 68 with no router violation (record
       "Runs a27, a28, b03 and c1 to c3"), and a global route without
       overflow is still open (42 in run a28).
   * - R18
     - Each outer column's north row channel carries two data edges (96 to 99
       nets), 73 to 75% of its met3 tracks in revision B, and taking the whole
       strip from the row channels leaves 285 tracks for 163 nets.
     - serious
     - Revision A has 130 um above the middle row and 110 um above the south
       row. Revision B takes about 30 um of its strip from the south band,
       10 um from the north strip and the rest from the row channels.
     - Region budget and global route of revision B (runs b01 and b02:
       4,520 overflow with the row channels full of logic, 181 with them
       held at 40% in global placement). With the netlist of d0937b5, run
       b04 overflowed by 23,980, where the placer had filled the pocket west
       of ``u_command_list``; with that macro flush with its column's west
       edge, run b05 overflowed by 196 (record "Runs a29 and b05")
   * - R19
     - No bank can turn the control pins of both its ports to the mix
       channel, because they lie on opposite short edges. For the two center
       banks the far side is the voice channel.
     - minor
     - ``u_mix_bank3`` and ``u_mix_bank0`` are mirrored so that port 0 faces
       the mix channel. Their port 1 select and address (20 nets) are counted
       in the crossing.
     - Floorplan check of macro orientation; net count at the center column
   * - R20
     - With cell-free center row channels, no capture or write register can
       stand at the center macros' edges, and the read data of
       ``u_mix_bank3`` runs about 700 um unregistered in the half cycle after
       the falling edge.
     - minor
     - One row of capture and write registers is allowed along each center
       macro edge.
     - Setup at the slow corner on the SRAM read paths of the center macros
       in the sign-off run: in the whole sign-off run of run a27f's routed
       layout (record "Runs a27f and b03"), the read data into the capture
       registers have 2.224 ns of slack for ``u_mix_bank3``, 0.425 ns for
       ``u_context2`` and 1.057 ns for ``u_mix_bank0`` in func mode at the
       slow corner, and the write ports 8.4 ns or more. These paths rest on
       the SRAMs' typical-only timing views, so they are estimates.
   * - R21
     - The free area of the frozen outline is 1,878,629 um2, not 795,417 /
       0.42 = 1,893,850 um2, so the strip of one eighth of it is 86.91 um, not
       87.6 um.
     - minor
     - Revision B is 2,722 by 1,614.34 um. Revision A is at 42.3% for the
       freeze cell area.
     - Target check of utilization for both revisions; ``die_area_um2``
       goals
   * - R22
     - At the first layout's pin pitch, 73 of the 98 mix output pins fall
       under ``u_mix_bank1``, whose south data edge runs the other way in the
       same band (about 108 nets on 176 tracks).
     - minor
     - The mix output pins are packed at about 2 um pitch around the mix
       channel, in the hub's order.
     - Congestion map of the south band in the global-route record (no
       overflow in the south band in runs a20 to a26)
