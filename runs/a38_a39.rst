Runs a38 and a39: detailed routes in sessions of their own
==========================================================

This record follows "Runs a35 to a37 and b07 to b08". It covers the second
ECO round on revision A's release layout (run a33-eco3) with the unrouting
of a neighbourhood between routing passes (run a38), the finding that a
detailed route stalls when it follows another ``detailed_route`` call in
the same OpenROAD session, and the same unrouting in sessions of their own
(runs a39 to a41), and revision B's changed-nets round
with the same passes (run b09).

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Flow
     - Input
   * - a38
     - ``flow/eco.tcl`` of dbd2c14, ``ECO_ROUND=2`` (changed nets only),
       ``ECO_SLEW_MARGIN=0 ECO_CAP_MARGIN=0 ECO_SETUP_MARGIN=0.05``,
       ``ECO_ANTENNA_ROUNDS=2``, ``ROUTE_THREADS=8``; three routing passes
       in the session, bounded to 6 and 20 iterations, each after the nets
       within 2 um of the violations lost their wires
     - run a33-eco3's ``eco/round1.odb`` and the slow and fast SPEF of its
       whole sign-off run
   * - a39
     - ``flow/reroute.tcl`` of c3daa57 in sessions of its own (8 threads),
       until no violation is left
     - run a36's second attempt, ``eco/round2_detailed.odb`` (the same
       repair as a38, 715 changed nets, routed in its session after two
       ``DRT-1231`` retries; 2,118 violations) and its marker report
   * - a40 (two attempts)
     - ``flow/eco_round.sh`` from step 2 (``ECO_ROUND_FROM=reroute``,
       ``ECO_ANTENNA_ROUNDS=2``): each antenna round a resumed session of
       ``flow/eco.tcl`` (router bounded to 8 iterations) followed by
       rerouting; first with e8ebcd6, then with 844d106
     - run a39's route
   * - a41
     - ``flow/eco_round.sh`` of 844d106 from step 2 with
       ``ECO_ANTENNA_ROUNDS=0`` (the finish), GDS, and ``signoff run
       signoff/narrows_ame.toml -j 7 --record``
     - run a40's route after its first antenna round and reroute
   * - b09
     - as run b08 with dbd2c14 (``ECO_ROUND=1 ECO_REROUTE=changed``, clock
       steps, margins 0, 0 and 0.05, ``ROUTE_THREADS=6``)
     - run b06's ``route/routed.odb`` and the SPEF of its whole sign-off
       run

Run a38: passes in one session repeat the stall
-----------------------------------------------

The repair was run a36's to the cell: 246 slew violations, 159 cells
resized, 14 buffers, 32 setup endpoints, 715 changed nets. The detailed
route stopped twice with ``DRT-1231`` (``u_gate_192/CLK``, then
``mix_out_data[22]/RESET_B``), as in run a36, and the retries routed
again in the same session. The router's counts per iteration were::

   pass 1 (6 iterations):  6,749  3,217  2,976  2,200  2,157  2,157  2,157
   7,040 nets within 2 um of the violations unrouted
   pass 2 (20 iterations): 38,882  14,185  12,280  4,316  2,553  2,246  2,200
                           2,169  2,162  2,162  2,157 (and 2,157 to the 20th)

The second pass ended at exactly the first pass's count, although it had
routed 7,040 nets again, and the unrouting trial of the last record, with
the same commands on run a36's database read into a new session, had
reached no violation at its 14th iteration. Every stalled route of runs
a36, a37 and a38 was a ``detailed_route`` call that followed another one in
the same session (a ``DRT-1231`` retry or an earlier pass); the trial's was
the session's first. The cause inside the router was not traced: the
records show the pattern, not its mechanism. Run a38 was stopped by its
process group in its third pass.

Commits c3daa57 and e8ebcd6 give each detailed route of a changed-nets
round a session of its own: ``flow/reroute.tcl`` reads a routed database
and its marker report, unroutes every net within 2 um of a violation and
routes once (a ``DRT-1231`` stop writes the database and asks for a new
session), and ``flow/eco_round.sh`` runs the round as a chain of such
sessions (the main route with ``ECO_STOP=detailed``, rerouting, each
antenna round as a resumed session, rerouting, the finish).

Run a39: the route again, in a session of its own
-------------------------------------------------

``flow/reroute.tcl`` read run a36's stalled route and its report (2,118
violations), unrouted the 7,022 nets within 2 um of them and routed once
on 8 threads. The counts were those of the trial to the iteration::

   35,801  11,675  9,951  2,445  559  289  182  106  80  66  51  44  44  1  0

no violation after 46.1 minutes (the trial took 89.7 on 3 threads).

Run a40: the antenna rounds
---------------------------

The first antenna round's resumed session crashed in ``repair_antennas``
as run a36's had (signal 11 in ``setDiodeLoc``, ``dbInst::getBBox``), now
in a fresh session. Run a36's database holds 4,411 diodes named
``ANTENNA_1`` to ``ANTENNA_4413``: the ``DRT-1231`` retry of 17ff602 had
dropped ``ANTENNA_6`` and ``ANTENNA_8``. ``repair_antennas`` names its
next diode after the count of diodes, so its first new name was most
likely ``ANTENNA_4412``, which already existed. Commit 844d106 renames the
highest-numbered diodes into the gaps before each ``repair_antennas``
(``close_diode_gaps``); with it the round ran:

- 386 nets over the rule; ``repair_antennas`` stopped with ``DPL-0036``,
  and the round dropped 60 diodes that could not be legalized, one beside
  a tie cell, one overlapping a cell and one breaking a cell's padding,
  and unrouted the 1,542 nets with diodes;
- the session's detailed route went 13,997, 2,108, 1,741 and 374 and then
  stopped with ``DRT-1231`` on ``u_registers.ramp_step[11]/RESET_B`` in
  its fifth iteration; its retry, the session's second route, went
  14,045, 1,834, 1,283, 561, 413, 376, 364, 360 and 355 within the bound
  of 8 iterations (``ECO_ANTENNA_ITERATIONS``);
- ``flow/reroute.tcl`` unrouted the 1,329 nets within 2 um of the 355 and
  routed them in a new session: 11,220, 3,352, 2,687, 817, 371, 152, 49,
  30, 25, 25, 6 and 0, in 24.8 minutes;
- 56 nets were left over the rule. The second antenna round's session
  began (56 nets, 40 diodes renamed into gaps, ``DPL-0036`` again) and was
  stopped by its process group at 18:27, as it and its reroute would have
  taken about an hour, and the sign-off run had to end within the session.

Run a41: the finish and sign-off
--------------------------------

``flow/eco_round.sh`` from step 2 with no antenna round
(``ECO_ROUND_FROM=reroute ECO_ANTENNA_ROUNDS=0``) finished the route of
run a40's first antenna round: fill, extraction and reports. The ECO's own
report: no router marker, 56 nets over the antenna rule, and with its own
extraction::

   slow  core_clk  WNS -0.647 ns  TNS -3.183 ns  8 failing endpoints  hold 0.255 ns
   fast  core_clk  WNS  0.000 ns                 0 failing endpoints  hold 0.040 ns
   slow  core_clk  latency 3.513 to 4.507 ns, skew 0.994 ns (the report's own reading)
   port registers within -0.147 to +0.179 ns of the mean at slow

(run a33-eco3's own extraction had read -0.643 ns on 18 endpoints, and
sign-off -0.847 ns).

The whole sign-off run of run a41's layout (``signoff run
signoff/narrows_ame.toml -j 7 --record``, configuration of 844d106, 34
minutes) ended::

   OPEN  antenna      0 of 1 items passed
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        41 of 42 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN narrows_ame (not signed off): 26 passed; open: antenna, slack, electrical

.. list-table:: Run a41 against the release layout (run a33-eco3), both whole sign-off runs
   :header-rows: 1

   * - Figure
     - a33-eco3 (record run of 33c672a)
     - a41
   * - setup, func, slow
     - -0.847 ns, 18 endpoints, 4.24 ns in all
     - -1.036 ns, 10 endpoints, 5.27 ns in all
   * - hold, worst
     - 0.057 ns
     - 0.057 ns
   * - antenna nets
     - 382
     - 56 (worst ``_006856_`` on met3, ratio 5,710.9 of 4,512.7)
   * - slew pins at slow / typical / fast
     - 1,129 / 39 / 12
     - 846 / 10 / 2 (worst ``clone26629/A`` 3.72 ns)
   * - capacitance pins at slow
     - 16
     - 15 (worst ``wire26641/X`` 202.8 fF of 81.49)
   * - cell area, wire length
     - 799,470 um2, 4.0021 m
     - 805,150 um2, 4.021 m
   * - clocks, DRC, LVS, rtl, gate-level simulation
     - pass
     - pass

The worst path is the release layout's family, ``u_equalizer.mean[20]`` to
``table_slope[7]``. On it ``wire26637`` (``buf_6``, a buffer of round 1)
drives 384 fF at 1.18 ns of slew and ``wire25962`` (``buf_12``) 329 fF:
the repair of round 2 read round 1's routes, and the 8,351 nets that the
two reroutes unrouted near the router's violations, with the round's new
diodes, no longer have those routes. A third round on run a41's own
parasitics is the next step and was not run. Run a41 is not adopted:
revision A's release layout stays run a33-eco3, whose setup is better,
and ``runs/signoff.csv`` keeps that layout's figures (run a41's record
run wrote its figures only in its own worktree).

What follows
------------

- ``make eco`` keeps one round for revision A; ``ECO_ROUNDS=2
  ECO_ANTENNA_ROUND_COUNTS="0 1"`` gives run a41's path, with every
  detailed route of the second round in a session of its own.
- A third round, on run a41's sign-off parasitics, would repair the nets
  that the reroutes moved; its own reroutes would move others again, so a
  bound on the window, or a repair after the reroute, may be needed.

Run b09: revision B's changed nets
----------------------------------

Run b09 repeated run b08's repair (652 slew violations, 523 cells resized,
148 buffers, 572 setup endpoints, 31 hold buffers, 3,316 changed nets,
after the clock steps moved 5 leaves and swapped 103 delay cells). Its
first detailed pass, the session's first ``detailed_route`` call (no
``DRT-1231`` stop), counted 98,797, 57,562 and 51,651 violations after
iterations taking 30.8, 22.5 and 20.6 minutes on 6 threads. At that rate
the round could not end, and be signed off, within the session, and its
later passes would have routed again in the same session, which runs a36
to a38 show to stall; it was stopped by its process group during its
fourth iteration, to give its cores to run a40. Revision B's release
layout stays run b06's routed layout.
