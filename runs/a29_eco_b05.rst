Runs a29-eco1, a31, a32 and b05: the ECO on revision A's routed layout, density in the crowded spots, revision B's detailed route
=================================================================================================================================

This record follows "Runs a29 and b05" (whose sign-off section gives the
whole sign-off run of run a29's routed layout, read in full in this
session). It covers the first ECO round on that layout, the rest of run
a31's global-routing stage, and the detailed route of run b05.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Flow
     - Input
   * - a29-eco1
     - 91f0f87 (``ECO_ROUND=1 ECO_REROUTE=changed ROUTE_ITERATIONS=16
       ROUTE_THREADS=7``)
     - run a29's ``route/routed.odb`` and the sign-off run's slow and fast
       SPEF
   * - a31 (global stage)
     - c35c533 with ``CTS_ROOM_RESERVE=0.3`` in the clock-tree stage
     - run a31's ``cts/cts.odb``
   * - b05 (detailed route)
     - f151f3e (``ROUTE_STEP=detail ROUTE_THREADS=7``)
     - run b05's ``route/global.odb`` (f4efc9a's floorplan)

Run a31's global-routing stage
------------------------------

The stage had ended before the last session's stop (``route/global.odb``
at 07:18), and its log was read in this session. Against run a29, from the
same placement, OpenROAD's figures at the slow corner on the global routes:

.. list-table:: core_clk setup at the slow corner on the global routes
   :header-rows: 1

   * - Step
     - a29
     - a31 (``CTS_ROOM_RESERVE=0.3``)
   * - First global route (overflow)
     - -1.076 ns, 695 endpoints (24)
     - -1.362 ns, 677 endpoints (10)
   * - After slew, capacitance and setup repair
     - -0.426 ns, 154 endpoints
     - -1.187 ns, 132 endpoints
   * - After diodes and hold repair (final)
     - -0.501 ns, 190 endpoints
     - -0.833 ns, 173 endpoints
   * - Nets over the antenna rule, before and after diodes
     - 916, 201 (3,236 diodes)
     - 921, 212 (3,142 diodes)
   * - Hold at the fast corner (final)
     - 0.072 ns
     - 0.061 ns
   * - Skew at the slow corner (final)
     - 0.713 ns
     - 0.798 ns

Run a31's repair left -1.273 ns on two endpoints that a29's repair had
mended (``RSZ-0062``, "Unable to repair all setup violations"), and ends
0.33 ns worse than run a29 after its diodes. The reserve takes the crowded
bins out of the clock-tree database (record "Runs a29 and b05"), but the
setup that it costs on the global routes is more than the ECO could be
expected to take back. ``CTS_ROOM_RESERVE`` stays a trial setting, off by
default, and run a31 is not routed in detail.

First ECO round on run a29's routed layout (a29-eco1)
-----------------------------------------------------

The round read run a29's ``route/routed.odb`` and the slow and fast SPEF of
its whole sign-off run, and its first timing report equals sign-off's::

   Corner slow, clock core_clk: WNS -1.128 ns, TNS -25.786 ns, 127 failing endpoints, hold 0.192 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold 0.014 ns

Its repair, on sign-off's parasitics for the unchanged nets, took 7.1
minutes::

   [INFO RSZ-0034] Found 598 slew violations.
   [INFO RSZ-0036] Found 56 capacitance violations.
   [INFO RSZ-0039] Resized 482 instances.
   [INFO RSZ-0038] Inserted 98 buffers in 620 nets.
   [INFO RSZ-0094] Found 135 endpoints with setup violations.
       final |       0 |     181 |        1 |     16 |    47 |    +0.0% |    0.001 | ...
   [INFO RSZ-0032] Inserted 8 hold buffers.
   The ECO changed 2267 nets; removed the wires of 2142

In its own estimate the repair met setup at the slow corner (0.001 ns; the
hold session's copy, which estimates the new nets from the placement, read
-0.311 ns on 23 endpoints) and hold with 50 ps to spare in both modes at
three corners. The legalization of the 115 new and 640 resized cells moved
one cell up to 351 um.

The round routed only the changed nets (``ECO_REROUTE=changed``, bounded
to 16 iterations, 7 threads). The router's counts::

   iteration        0       1       2       3
   a29-eco1     54077   31136   27551   19127    (19, 15, 15 and 43 minutes)
   a29 (whole)  68604   47097   45375   11858

The marker report after iteration 2 (15,307 markers) puts 6,002 of them in
the 200 um square x 600 to 800, y 1,000 to 1,200 um and 2,698 in x 600 to
800, y 600 to 800 um, with 898 at x 1,800 to 2,000, y 400 to 600 um: the
two spots where run a29's own detailed route had stalled (record "Runs a29
and b05"), and the voice channel between them. Only 107 of the 755 new or
resized cells lie in the first square. The rerouted nets, not the edits,
make the markers: each long net whose wires were removed crosses the rows
that are 87% and 98% full, and the router cannot place it there without
ripping up the neighbours' routes. After four iterations and about two
hours the round stood at 19,127 violations, worse than the whole route of
the same layout after the same four (11,858), and it was stopped.

The ECO's changed-nets route thus does no better on run a29 than on run
a27f (record "Runs a29 and b04"), and ``ECO_REROUTE=all`` stays the
default. Either way, the ECO's routing is as long as a whole detailed route
of this layout (about five hours on 8 threads), because the two crowded
spots set its pace. They are the cause to remove: with the rows there below
about 75% after the clock trees, the router would not stall there.
Trials so far moved them only at a cost: one site of padding on every cell
(run a30) cost 6 ns of setup; a 30% reserve where the clock-tree stage puts
its leaves (run a31, above) cost 0.33 ns. A reserve that applies only to
the two spots, from global placement on, is the next trial.

Hand-off views of run a29's routed layout
-----------------------------------------

``flow/views.tcl`` (commit 91f0f87) wrote revision A's hand-off views from
run a29's ``route/routed.odb``, as ``make handoff LAYOUT=route`` does: the
abstract, the netlists and the south pin order in one session, each
corner's SPEF and Liberty model in a session of its own, and the SDC of
each mode, in about three minutes. The Liberty check
(``scripts/check_liberty.tcl``, as ``make check-handoff`` runs it) passed at
the three corners::

   PASS build/rev_a/handoff/narrows_ame__ss_100C_1v60.lib: cell narrows_ame names all 274 signal pins with their directions
   PASS build/rev_a/handoff/narrows_ame__tt_025C_1v80.lib: cell narrows_ame names all 274 signal pins with their directions
   PASS build/rev_a/handoff/narrows_ame__ff_n40C_1v95.lib: cell narrows_ame names all 274 signal pins with their directions

Each corner's model has its own delays, as written one corner a session:
the first clock-to-output entry of ``mix_out_data[1]`` reads 4.852 ns at
the slow corner, 2.684 ns at typical and 1.756 ns at fast. These views are
of a layout that is not signed off (its misses are in the record "Runs a29
and b05").

Run a32: density capped in the two crowded spots
------------------------------------------------

Run a32 places revision A again from run a29's power-grid database (same
netlist of d0937b5) with commit 6962120's trial settings::

   SPOT_WINDOWS="1880 480 1990 590 720 960 910 1140" SPOT_DENSITY=35 CTS_SPOT_RESERVE=0.4

The two windows frame the spots where run a29's router stalled: the mix
channel beside the north-east corner of ``u_mix_bank0``, and the mouth of
the row channel above ``u_coeff`` where it meets the voice channel. For
global placement each window holds a partial blockage of 35% (dropped
after it, as the west row channels' are); in the clock-tree stage the
126 bins of 20 um whose centres lie in them keep 40% of their area free
of the leaves and delay cells that the stage moves. Nothing else differs
from run a29. ``scripts/spot_fill.py`` measures the cell area inside the
same two windows as "Runs a29 and b05", cells clipped to the window (that
record counted whole cells that overlap a window, hence its higher
figures), and the bins of 20 um over 70%, 80% and 90% of their rows:

.. list-table:: Cells in the two spots, percent of the window, and full bins
   :header-rows: 1

   * - Database
     - x 1,905 to 1,960, y 510 to 560 um: a29, a32
     - x 740 to 800, y 1,090 to 1,115 um: a29, a32
     - Bins over 70, 80, 90%: a29; a32
   * - Global placement
     - 43, 21
     - 43, 16
     - 68, 12, 2; 65, 10, 1
   * - Placed (after repair and legalization)
     - 54, 24
     - 62, 27
     - 293, 53, 4; 268, 55, 9
   * - After the clock trees
     - 64, 32
     - 82, 29
     - 662, 206, 24; 662, 193, 20

Elsewhere the fill is much as in run a29. The fullest bins after the clock
trees lie at x 1,160 um, y 1,200 to 1,240 um (94 to 97%, as in run a29)
and x 900 to 1,020 um, y 260 um (92 to 95%).

Timing did not suffer. Global placement's wire length at the placer's
last timing reweighting rose by 0.5% (HPWL 2,506,891,564 against
2,493,753,171 DBU). OpenROAD's figures at the slow corner::

   Placed   a32  Clock core_clk: WNS -0.293 ns, TNS -10.015 ns, 129 failing endpoints
            a29  Clock core_clk: WNS -0.247 ns, TNS -4.165 ns, 59 failing endpoints
   Trees    a32  Corner slow, clock core_clk: WNS -0.024 ns, TNS -0.076 ns, 5 failing endpoints, hold 0.365 ns
                 Corner slow, clock core_clk: latency 3.611 to 4.211 ns, skew 0.600 ns
            a29  Corner slow, clock core_clk: WNS -1.073 ns, TNS -2.338 ns, 9 failing endpoints, hold 0.428 ns
                 Corner slow, clock core_clk: latency 3.557 to 4.165 ns, skew 0.607 ns

Placed utilization is 40.1% (a29: 40.2%), with the highest cluster at
46.8%. After the clock trees run a32 meets the plan's skew (0.6 ns) and
insertion (4.5 ns) budgets with estimated wires, and its setup miss is
0.024 ns on five endpoints, where run a29's was 1.073 ns on nine (the
register-access path into ``context2_din0``).

Run a32's global-routing stage (same flow as run a29's, 33 minutes)::

   First global route   a32  overflow 16 (met2 5, met3 6, met4 5), 5,157,894 um
                             Corner slow, clock core_clk: WNS -0.872 ns, TNS -177.912 ns, 603 failing endpoints
                        a29  overflow 24, 5,103,833 um, WNS -1.076 ns, 695 endpoints
   After repair         a32  WNS -0.650 ns, TNS -13.054 ns, 125 failing endpoints
                        a29  WNS -0.426 ns, 154 endpoints
   Antenna              a32  962 nets over the rule, 193 after diodes
                        a29  916, 201
   Final (diodes, hold) a32  WNS -0.688 ns, TNS -14.043 ns, 150 failing endpoints; hold 0.050 ns at fast (134 hold cells)
                             Corner slow, clock core_clk: latency 3.721 to 4.549 ns, skew 0.828 ns
                        a29  WNS -0.501 ns, 190 endpoints; hold 0.072 ns at fast (108 hold cells); skew 0.713 ns

On the final global-routing database the two spots hold 35% and 30% of
cells (run a29: 75% and 84%), and 744, 232 and 31 bins are over 70%, 80% and
90% (a29: 753, 253 and 35). The fullest bins are now x 1,160 um, y 1,200
to 1,240 um and x 1,900 um, y 1,080 to 1,220 um (up to 99% and 98%); in
run a29 those held 98% and 94% without stalling its router. Setup on the
global routes is 0.19 ns worse than run a29's, and the skew there rises
from 0.600 ns to 0.828 ns, against 0.607 to 0.713 ns in run a29.

Run a32's detailed route was started from this database at 11:14 on 8
threads, with 16 of overflow left by the first global route (run a29 was
routed with 24): the question that it answers is whether the router still
stalls once the two spots are open.

Run a32's detailed route
------------------------

The router's counts, against run a29 (same netlist and flow, spots not
capped) and run a27 (the netlist before d0937b5, whose route did not
stall)::

   iteration       0      1      2      3     4     5     6     7     8
   a32         67364  45834  43501   9077  1905   977   538   468   369
   a29         68604  47097  45375  11858  4358  2460  1664  1386  1212
   a27         63791  41409  38672   7882  2300   970   611   505   354

and on to the end::

   iteration       9    10    11    12    13    14    15    16    17 ... 25    26
   a32           239    96    64    58    54    53    53     3     3  2 ... 2     0

The route ended with no router violation after iteration 26, in 131.9
minutes on 8 threads (run a29: 301.5 minutes and 37 iterations), with
4,068,497 um of wire and 616,985 vias (run a29: 4,026,379 um and 615,530),
written to ``route/detailed.odb``. Iterations 0 to 3 took 16 to 17 minutes
each, and the later ones from under a minute to 9. The marker report after iteration 8 (369 markers) holds 292 in
the 100 um squares x 700 to 800, y 600 to 800 um, 43 at x 1,900 to 2,000,
y 600 to 700 um and 34 at x 800 to 900, y 900 to 1,000 um. None lies in
the two capped windows. The first of those squares is the mouth of the row
channel between ``u_command_list`` and ``u_coeff``, where it meets the voice
channel: a third spot of the same kind, which run a29's changed-nets ECO
had also marked (2,698 markers in x 600 to 800, y 600 to 800 um); the
second lies just above the capped window beside ``u_mix_bank0``. The last
58 markers, after iteration 12, all lay in x 700 to 800, y 600 to 700 um,
and the router cleared them in 14 more iterations.

Capping the two spots thus takes the stall out of the route and more than
halves its time, at 0.19 ns of setup on the global routes, which the ECO
is there to repair; a window at the third mouth would be expected to
shorten the tail further. The finishing stage (without an antenna round,
as for run a29, since the ECO takes the antennas) wrote ``route/routed.odb``
and its DEF; its own figures from OpenROAD's extraction::

   Detailed routing left 0 DRC markers
   [INFO ANT-0002] Found 324 net violations.
   Corner slow, clock core_clk: WNS -0.701 ns, TNS -6.380 ns, 39 failing endpoints, hold 0.172 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold -0.059 ns
   Corner slow, clock core_clk: latency 3.685 to 4.724 ns, skew 1.039 ns
   core_clk at the slow corner: mean arrival 4.203 ns, 443 port registers from -0.324 to +0.187 ns of it, 0 beyond 0.40 ns

Against run a29's finished layout (-0.923 ns on 52 endpoints, hold -0.007
ns at fast, skew 0.901 ns, 353 antenna nets), setup is better and hold at
the fast corner and skew are worse; all are the ECO's to repair. Run a32's
routed layout has no ECO and no sign-off run yet.

Run b05's detailed route
------------------------

Revision B's detailed route ran from run b05's global-routing database
(overflow 196) on 7 threads, with commit f151f3e's routing stage::

   iteration       0      1      2      3     4     5     6     7     8     9    10   11   12   13   14   15
   b05         82113  57427  53876  16031  6197  4246  2945  2435  2150  1809  1097  862  703  604  585  389

Its iterations took 14 to 25 minutes each from the ninth on, and it was
unfinished when the session ended. The marker
report after iteration 14 (585 markers) holds 238 in the 100 um square
x 800 to 900, y 1,000 to 1,100 um, 138 at x 1,900 to 2,000, y 1,000 to
1,100 um, 47 each at x 1,900 to 2,000, y 500 to 600 and 1,100 to 1,200 um,
and 43 at x 700 to 800, y 1,000 to 1,100 um: the mouths of the row
channels beside ``u_coeff`` and beside the mix banks, as in revision A.
Revision B's shorter outline moves its row channels, so the windows of run
a32 do not carry over; its spots are to be capped in their own places.
