Runs a35 to a37 and b07 to b08: ECO rounds that route only their changed nets
==============================================================================

This record follows "Runs a33-eco2, a33-eco3 and b06 for release 1.0". It
covers a second ECO round on revision A's release layout (run a33-eco3)
and a first ECO round on revision B's release layout (run b06), both
repairing on sign-off's parasitics and routing only the nets that they
changed, and the whole sign-off runs of both release layouts with
``--record``. None of the ECO rounds ended with a clean route, so neither
release layout changes.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Flow
     - Input
   * - a35
     - ``flow/eco.tcl`` of 701ceb2, ``ECO_ROUND=2`` (changed nets only),
       ``ECO_SLEW_MARGIN=20 ECO_CAP_MARGIN=20 ECO_SETUP_MARGIN=0.1``,
       ``ECO_ANTENNA_ROUNDS=2``, ``ROUTE_THREADS=8``
     - run a33-eco3's ``eco/round1.odb`` and the slow and fast SPEF of its
       whole sign-off run (record "Runs a33-eco2, a33-eco3 and b06 for
       release 1.0")
   * - a36 (three attempts)
     - as a35 with ``ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0
       ECO_SETUP_MARGIN=0.05``: first with 701ceb2, then with 17ff602 (the
       main detailed route retries after ``DRT-1231``)
     - the same
   * - a37
     - as a36 with 6ca09f3 (the changed-nets route in passes)
     - the same
   * - b07 (two attempts) and b08
     - ``flow/eco.tcl``, ``ECO_ROUND=1 ECO_REROUTE=changed
       ECO_USEFUL_SKEW=1 ECO_CLOCK_LEAF_LIMIT=500``, ``ROUTE_THREADS=7``:
       b07 with 701ceb2 and margins 20, 20 and 0.1, then with 17ff602 and
       margins 0, 0 and 0.05; b08 as b07's second with 6ca09f3
     - run b06's ``route/routed.odb`` and the SPEF of its whole sign-off
       run
   * - unrouting trial
     - ``openroad -python`` listing the nets with wires within 2 um of a
       router violation, then ``global_route -start_incremental``, their
       wires destroyed, ``-end_incremental`` and ``detailed_route
       -droute_end_iter 20`` on 3 threads (scripts of this record's
       session, not committed)
     - run a36's second attempt, ``eco/round2_detailed.odb`` (2,118
       violations) and its marker report
   * - A and B record runs
     - ``signoff run signoff/narrows_ame.toml -j 7 --record`` and
       ``signoff run signoff/narrows_ame_revb.toml -j 7 -D
       layout=route/routed --record``, configuration of 33c672a
     - the release layouts (runs a33-eco3 and b06) and their GDS

Run a33-eco3's layout with sign-off's parasitics
------------------------------------------------

Read with the slow and fast SPEF of its whole sign-off run, the release
layout gives sign-off's figures exactly in OpenROAD (``report_corners``)::

   slow   core_clk         -0.847       -4.238       18      0.229
   fast   core_clk          0.000        0.000        0      0.057

Of the 1,129 pins over the 0.75 ns slew limit at the slow corner, 1,037
lie between 0.75 and 1.0 ns and 450 are diode pins on the nets they
protect. The worst are driven by the round's own new buffers
(``load_slew26610/X`` and ``wire24321/A`` at 4.12 ns, ``wire26607/X`` at
2.42 ns), which the round's repair had sized on placement estimates
before its whole new route. A second round on these parasitics, routing
only what it changes, keeps every other net's route and so the
parasitics that its repair read.

Repair and change count
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Margins (slew %, capacitance %, setup ns)
     - repair_design
     - repair_timing (own estimate at the end)
     - Changed nets
   * - a35
     - 20, 20, 0.1
     - 3,244 slew and 35 capacitance violations; 2,809 cells resized,
       390 buffers in 680 nets
     - 124 endpoints; 124 resized, 40 pin swaps, 14 clones; -0.022 ns
     - 9,372 (3,308 cells legalized, up to 314 um)
   * - a36, a37
     - 0, 0, 0.05
     - 246 slew and 9 capacitance violations; 159 resized, 14 buffers in
       245 nets
     - 32 endpoints; 69 resized, 22 swaps, 10 clones; +0.003 ns; no hold
       buffer
     - 715
   * - b07 (first)
     - 20, 20, 0.1
     - 3,965 slew and 76 capacitance violations; 3,502 resized, 607
       buffers in 1,080 nets
     - 635 endpoints; stopped by its process id in hold repair, to give
       the cores to a36
     -
   * - b07 (second), b08
     - 0, 0, 0.05
     - 652 slew and 67 capacitance violations; 523 resized, 148 buffers
       in 691 nets
     - 572 endpoints; 467 resized, 130 swaps, 29 clones; -0.422 ns; 31
       hold buffers
     - 3,316

Revision B's rounds ran the clock steps first: 13 leaf nets reach a load
beyond 500 um and 5 were moved among their loads, and the useful-skew step
swapped 103 delay cells above 157 leaves. Its layout read -2.157 ns and
672 failing endpoints at the slow corner before the repair.

A margin of 20% makes the change thirteen times larger (9,372 against 715
nets), because nearly every resized cell moves its pins and so changes
every net on it. The margins stay 0 by default.

The changed-nets route does not end clean
-----------------------------------------

**DRT-1231.** Runs a35 and a36 (first) stopped at the start of their
detailed route::

   [ERROR DRT-1231] Pin u_core.u_pipeline.g_slot\[0\].u_slot_gate.u_gate_192/CLK does not have access point

the clock-gate pin that had also stopped run a33-eco3's resumed antenna
round. The gate is untouched; the router computes access only for the
pins of nets without wires (4,104 pins) and stops when a worker reaches
this one. Commit 17ff602 routes the ECO through the antenna rounds'
retry, which destroys the wires of the cell's nets and routes again. Run
a36's second attempt then stopped a second time on
``u_mix_output.mix_out_data[22]/RESET_B`` (as run a33-eco3's resume had)
and went on after it; each try costs about ten minutes of pin access and
guide processing.

**A stall at 2,118 violations.** The router's count per iteration in run
a36's second attempt was 6,718, 3,247, 2,939, 2,219, 2,133, 2,127 and
2,118 from the 10th to the 64th iteration, where the route ended. The
report held 1,842 shorts (1,058 of all markers on met1, 547 on met2, 412
on met3, 145 on met4), 274 spacing markers and two cut markers, between
1,318 nets, changed and unchanged, spread over the whole die. Its first
antenna round (376 nets) then crashed in ``repair_antennas``::

   Signal 11 received
    2# odb::dbInst::getBBox()
    3# grt::RepairAntennas::setDiodeLoc(...)

after the retry had destroyed two diodes beside the clock gate. Commit
6ca09f3 keeps the diodes in the ECO's retry, and routes a changed-nets
round in passes of seven iterations, each pass destroying the wires of
every net named in the last pass's markers.

**Passes do not help.** Run a37's first pass ended at 2,157 violations;
the second, after the wires of 1,309 nets were destroyed, went 13,541,
4,509, 3,993, 2,465, 2,243, 2,167 to 2,164, and 1,466 of its markers lay
at exactly the boxes of run a36's final report. The router routes the
unrouted nets again along the same guides and meets the same fixed wires,
so the passes repeat. The third pass began at 13,111, and the run was
stopped by its process id. Revision B's changed-nets route (3,316 nets)
began at 98,797 violations in its first iteration (b07's second attempt
and b08 alike), and both were stopped by their process ids.

**Unrouting a neighbourhood (trial).** The nets whose wires pass within
2 um of one of run a36's 2,118 markers are 7,022 (3,500 within 0.5 um,
12,556 within 5 um). The trial destroys all of them on run a36's stalled
route and routes them again: the detailed
router's count fell from 35,801 at its first iteration through 11,675,
9,951, 2,445, 559, 289, 182, 106, 80, 66, 51, 44 and 44 to 1 at its 14th
iteration and none at its 15th (iteration 14, counting from 0). The route
took 89.7 minutes on 3 threads and ended at 4,010,618 um of wire and
609,143 vias by the router's count.
The trial did not save its database, and it read no timing. The unrouted
nets kept the global routes that the database stores for them as guides
(70,183 of its 70,440 signal nets have guides), and the incremental
global route around the unrouting took seconds.

So the stall comes from the unchanged nets' wires next to the markers,
which the router does not move; with their neighbourhood unrouted it
finds room. Commit dbd2c14 takes this into the passes of
``detailed_route_in_passes``: between passes, every signal net with a
wire within ``ROUTE_UNROUTE_WINDOW`` (2 um) of a remaining violation
loses its wires (``flow/window_nets.py``, run on a copy of the database),
and the passes are bounded to 6 and 20 iterations, the third unbounded.

Record runs of the release layouts
----------------------------------

Both release layouts were signed off again in whole runs with
``--record`` (configuration of 33c672a, which no longer lists the record
check as open). Both verdicts are SIGNOFF OPEN, as with release 1.0's
configuration, and the record check is not applicable: it wrote 16
figures to ``runs/signoff.csv`` each and compared none.

.. list-table::
   :header-rows: 1

   * - Layout
     - Verdict
     - Open checks and their figures
   * - revision A, run a33-eco3
     - SIGNOFF OPEN, 26 passed
     - antenna (382 nets, worst ``_000201_`` on met2, ratio 689.19 of
       400); slack (setup -0.847 ns at the slow corner, 18 endpoints);
       electrical (7 of 19 items)
   * - revision B, run b06 (routed)
     - SIGNOFF OPEN, 25 passed
     - antenna (374 nets, worst ratio 1,907.27 of 400 on ``_002346_``,
       met3); slack (setup -2.157 ns, 305 endpoints; hold -0.085 ns at
       slow, -0.032 at typical, -0.038 at fast); clocks (port registers
       0.629 ns from the mean, 5 of 443 over 0.5; clock-pin slew 385.5 ps
       at typical on 14 pins); electrical (7 of 19 items; 2,483 pins over
       the slew limit at slow, 75 over their capacitance limit)

Other figures of the two runs: hold slack +0.057 ns (A); wire length
4.0021 m (A) and 4.4508 m (B); power 171.05 mW (A) and 182.79 mW (B);
39,047 (A) and 39,113 (B) timed endpoints.

What follows
------------

- Revision A keeps one ECO round by default; `make eco` runs it with no
  antenna round, as the release layout was finished, so that a clean
  build repeats the release. The round mechanism (per-round reroute,
  margins and antenna rounds, later rounds on sign-off's parasitics of the
  round before) stays for the next attempt.
- Revision B's `make signoff`, hand-off and pin comparison now take its
  routed database by default (`LAYOUT_B=route`), its release layout.
- A later ECO round needs a route that may move the unchanged nets near
  its changes. The whole route of the repaired netlist does that and
  ends clean (runs a33-eco1 to a33-eco3), but reroutes every net, and the
  repaired nets then differ from what the repair read.
