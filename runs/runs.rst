Runs
====

One row for each run that decided something. Slack is setup WNS and TNS of
``core_clk`` at the slow corner with 5% derate, with ideal clocks and wire
estimates after placement, with the built tree after the clock-tree stage,
and with global-route parasitics after global routing. Cells is the
synthesized count (the size figure) and area the utilization as the plan
defines it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Cells
     - Record
   * - T1
     - synthesis at 5, 6 and 7 multipliers
     -
     -
     -
     -
     -
     - 412,423 um2 at 5
     - 48,722 at 5
     - "Trial synthesis and the choice of MULTIPLIERS"
   * - a01
     - synthesis
     -
     -
     -
     -
     -
     - 414,028 um2
     - 48,406
     - "Run a01"
   * - a02
     - floorplan, region budget
     -
     -
     -
     -
     -
     - 60% limit broken by the plan's zones
     - 48,406
     - "Run a02"
   * - P1
     - detailed placement
     - -19.81
     - -13,083
     - 0.382
     - none (not routed)
     - not routed
     - 54.4% (41.1% after global placement)
     - 48,406
     - "First placement of the full design"
   * - a03
     - detailed placement
     - -20.39
     - -14,775
     - 0.377
     - none (not routed)
     - not routed
     - 54.4% (41.1% after global placement)
     - 48,406
     - "Run a03"
   * - P2
     - detailed placement
     - -8.53
     - -4,036
     - 0.456
     - none (not routed)
     - not routed
     - 59.3% (47.6% after global placement)
     - 56,643
     - "Second placement"
   * - a04
     - detailed placement
     - -8.53
     - -4,037
     - 0.480
     - none (not routed)
     - not routed
     - 59.4% (47.7% after global placement)
     - 56,643
     - "Run a04"
   * - a05
     - floorplan, region budget
     -
     -
     -
     -
     -
     - 47.9% before repair; 60% limit broken by every zone plan
     - 56,809
     - "Run a05"
   * - a06
     - floorplan check on a bad DEF and on a04
     -
     -
     -
     -
     -
     - region limit the only fault on a04
     -
     - "Run a06"
   * - a07
     - detailed placement
     - -8.06
     - -2,691
     - 0.493
     - none (not routed)
     - not routed
     - 59.7% (47.6% after global placement)
     - 56,809
     - "Run a07"
   * - a08
     - detailed placement
     - -4.85
     - -1,291
     - 0.515
     - none (not routed)
     - not routed
     - 42.8% (35.2% after global placement)
     - 57,887
     - "Run a08"
   * - a09
     - detailed placement
     - -4.61
     - -1,438
     - 0.504
     - none (not routed)
     - not routed
     - 44.3% (36.7% after global placement)
     - 57,577
     - "Runs a09 and a10"
   * - a10
     - detailed placement
     - -4.81
     - -1,294
     - 0.506
     - none (not routed)
     - not routed
     - 45.1% (37.3% after global placement)
     - 58,309
     - "Runs a09 and a10"
   * - a11
     - detailed placement
     - -5.17
     - -1,164
     - 0.512
     - none (not routed)
     - not routed
     - 45.5% (37.6% after global placement)
     - 58,595
     - "Run a11"
   * - a11 CTS
     - clock trees and timing repair
     - -0.28
     - -14
     - 0.022 (fast)
     - none (not routed)
     - not routed
     - 
     - 58,595
     - "Run a11 after placement"
   * - a11 GRT
     - global route, antenna repair
     - -5.24
     - -1,121
     - -0.667 (fast)
     - 63,102
     - not routed
     - 
     - 58,595
     - "Run a11 after placement"
   * - a12
     - detailed placement
     - -4.83
     - -890
     - 0.506
     - none (not routed)
     - not routed
     - 45.5% (37.6% after global placement)
     - 58,667
     - "Run a12"
   * - a13
     - detailed placement
     - -3.78
     - -189
     - 0.504
     - none (not routed)
     - not routed
     - 44.5% (37.5% after global placement)
     - 58,595
     - "Run a13"
   * - a13 CTS
     - clock trees and timing repair
     - 0.00
     - 0
     - 0.042 (fast)
     - none (not routed)
     - not routed
     -
     - 58,595
     - "Run a13"
   * - a13 GRT
     - global route
     - -1.34
     - -255
     - -0.567 (slow), -0.347 (fast)
     - 47,662
     - not routed
     -
     - 58,595
     - "Run a13"
   * - a13 DRT
     - detailed route, 4 iterations, stopped
     -
     -
     -
     - 47,662 (global)
     - 134,754 after iteration 2
     -
     - 58,595
     - "Run a13"
   * - a14
     - clock trees and timing repair
     - -0.27
     - -0.63
     - 0.026 (fast)
     - none (not routed)
     - not routed
     - 45.2% (37.5% after global placement)
     - 58,667
     - "Run a14"
   * - a15
     - detailed placement
     - -2.98
     - -612
     -
     - none (not routed)
     - not routed
     - 45.9% (37.5% after global placement)
     - 58,595
     - "Runs a15 to a17"
   * - a15 CTS
     - clock trees and timing repair
     - -0.19
     - -0.40
     - 0.016 (fast)
     - none (not routed)
     - not routed
     - 48.2% (with the trees)
     - 58,595
     - "Runs a15 to a17"
   * - a15 GRT
     - global route, reserve 0.45 / 0.35
     - -3.17
     - -550
     - -0.486 (slow)
     - 42,212
     - not routed
     -
     - 58,595
     - "Runs a15 to a17"
   * - a15 g1
     - global route, reserve 0.25 / 0.2
     - -2.51
     - -438
     - -0.408 (slow), -0.341 (fast)
     - 18,889
     - not routed
     -
     - 58,595
     - "Runs a15 to a17"
   * - a15 DRT
     - detailed route, first pass only
     - -2.89
     - -561
     - -0.561 (slow), -0.478 (fast)
     - 18,889 (global)
     - 119,400 after the first pass, 907 antenna nets
     - 48.2% (the tree's cells; fill left out)
     - 58,595
     - "Runs a15 to a17"
   * - a16
     - global route, routability-driven placement
     - -3.48
     - -778
     - -0.670 (slow)
     - 40,812
     - not routed
     - 46.8% after placement
     - 58,595
     - "Runs a15 to a17"
   * - a17
     - global route, placement density 0.55
     - -2.12
     - -791
     - -0.342 (slow)
     - 45,426
     - not routed
     - 47.2% after placement
     - 58,595
     - "Runs a15 to a17"
   * - a18
     - global route, outline 2,740 x 1,712.5 um
     - -6.29
     - -989
     - -0.339 (slow)
     - 27,455
     - not routed
     - 39.5% after placement
     - 58,595
     - "Runs a15 to a17"
   * - a18 g1
     - global route, reserve 0.25 / 0.2
     - -4.73
     - -564
     - -0.611 (slow)
     - 12,174
     - not routed
     -
     - 58,595
     - "Runs a15 to a17"
   * - a19
     - global route, floorplan by data flow, netlist of a15
     - -1.89
     - -180
     - 0.162 (slow)
     - 2,435
     - not routed
     - 39.1% after placement
     - 58,595
     - "Runs a19 to a26 and b01, b02"
   * - a20
     - global route, gain loader and narrow crossing
     - -1.03
     - -225
     - -0.314 (slow)
     - 571
     - not routed
     - 39.6% after placement
     - 59,393
     - "Runs a19 to a26 and b01, b02"
   * - a21
     - detailed placement, synthesis buffers removed, setup repair
     - -1.21
     - -6.1
     - 0.441 (slow)
     -
     - not routed
     - 39.7% after placement
     - 59,393
     - "Runs a19 to a26 and b01, b02"
   * - a22
     - global route, west strip 32 um
     - -5.10 (before repair)
     - -611
     - -0.989 (slow)
     - 702
     - not routed
     - 39.9% after placement
     - 59,395
     - "Runs a19 to a26 and b01, b02"
   * - a24
     - global route, context path fixes, reserve 0.15
     - -5.09 (before repair)
     - -351
     - -1.012 (slow)
     - 678
     - not routed
     - 40.0% after placement
     - 59,734
     - "Runs a19 to a26 and b01, b02"
   * - a26
     - global route, west row channels at 40%
     - -1.32 (no repair)
     - -190
     - 0.046 (slow)
     - 68
     - first pass only, see record
     - 40.3% after placement
     - 59,734
     - "Runs a19 to a26 and b01, b02"
   * - b01
     - global route, revision B
     -
     -
     -
     - 4,520
     - not routed
     - 45.7% after placement
     - 59,423
     - "Runs a19 to a26 and b01, b02"
   * - b02
     - global route, revision B, west row channels at 40%
     - -1.77 (no repair)
     - -196
     - -0.013 (slow)
     - 181
     - not routed
     - 46.1% after placement
     - 59,734
     - "Runs a19 to a26 and b01, b02"
   * - c1 to c3
     - clock-tree stage on run a26's placement
     - -0.033 (c3)
     - -0.048 (c3)
     - 0.071 (fast, c3)
     -
     -
     - 43.4% after the tree's repair (c3)
     - 59,734
     - "Runs a27, a28, b03 and c1 to c3"
   * - a27
     - detailed route, antenna round, sign-off run of layout and timing
     - -0.682 (sign-off, extracted)
     - -27.8
     - -0.028 (fast)
     - 68 (no router violation)
     - 1,260 open nets from unrouted diodes
     - 787,710 um2 of cells
     - 59,734
     - "Runs a27, a28, b03 and c1 to c3"
   * - a28
     - global route with the reworked tree
     - -0.409 (after repair)
     - -25.2
     - 0.050 (fast)
     - 42
     - not routed
     -
     - 59,734
     - "Runs a27, a28, b03 and c1 to c3"
   * - b03
     - global route with repair, revision B; detailed route without violations (43 iterations); antenna round unfinished
     - -0.634 (after repair)
     - -35.8
     - 0.050 (fast)
     - 181
     - 0 router violations
     -
     - 59,734
     - "Runs a27f and b03"
   * - a27f
     - antenna round with the diodes' nets routed again, whole sign-off run
     - -0.726 (sign-off)
     - -28.9
     - -0.025 (fast)
     - 68
     - 0 router, 1 DRC (npc.2), LVS clean
     - 43.7%
     - 59,725
     - "Runs a27f and b03"
   * - rtl1
     - synthesis with arrays mapped to one register a word, global placement, ``rtl`` check
     -
     -
     -
     -
     -
     -
     - 59,716
     - "RTL check and the gain loader's delay line"
   * - a29
     - clock trees of the reworked stage; global route with repair, diodes (916 nets to 201), slew and hold repair in both modes; detailed route
     - -0.501 (after repair)
     - -21.6
     - 0.072 (fast)
     - 25
     - see the record
     -
     - 59,716
     - "Runs a29 and b04: the netlist with the gain loader's words, repair before detailed routing"
   * - b04
     - revision B, clock trees of the reworked stage, global route; stopped in antenna repair
     - -2.940 (after repair)
     - -1,464.9
     - -0.036 (fast)
     - 23,980
     - not routed
     -
     - 59,716
     - "Runs a29 and b04: the netlist with the gain loader's words, repair before detailed routing"
   * - eco-t1
     - run a27f's ECO, changed nets only, stopped after two routing iterations
     -
     -
     -
     -
     - 20,776 router violations
     -
     - 59,725
     - "Runs a29 and b04: the netlist with the gain loader's words, repair before detailed routing"
   * - eco-t2
     - run a27f's ECO with every net routed again, stopped after the router's first iteration
     -
     -
     -
     -
     - 79,869 router violations
     -
     - 59,725
     - "Runs a29 and b04: the netlist with the gain loader's words, repair before detailed routing"
   * - a29 (second detailed route)
     - detailed route again from run a29's global routes, same counts as the first to iteration 16, no router violation after iteration 36 (301.5 minutes); finished without an antenna round; whole sign-off run
     - -1.128 (sign-off)
     - -25.8
     - 0.014 (fast)
     - 25
     - 0 router, 0 DRC, LVS clean; 353 antenna nets
     - 44.1%
     - 59,716
     - "Runs a29 and b05: revision A's detailed route again, revision B with the command list flush west"
   * - b05
     - revision B with ``u_command_list`` flush west; global route with repair and diodes; detailed route stopped after two iterations
     - -1.299 (after diodes; -0.743 after repair)
     - -46.6
     - -0.075 (fast)
     - 196
     - not routed
     - 45.8% after placement
     - 59,716
     - "Runs a29 and b05: revision A's detailed route again, revision B with the command list flush west"
   * - a30
     - revision A with one site of padding on every cell in each legalization (trial); global route with repair
     - -6.802 (after repair)
     - -413.8
     - 0.001 (fast)
     - 73
     - not routed
     - 40.2% after placement
     - 59,716
     - "Runs a29 and b05: revision A's detailed route again, revision B with the command list flush west"
   * - a31
     - revision A, clock-tree stage keeping 30% of a bin free where it moves leaves (trial); global route with repair, diodes and hold repair; not adopted
     - -0.833 (after diodes; -1.187 after repair)
     - -15.7
     - 0.061 (fast)
     - 10 (first route)
     - not routed
     -
     - 59,716
     - "Runs a29-eco1, a31, a32 and b05: the ECO on revision A's routed layout, density in the crowded spots, revision B's detailed route"
   * - a29-eco1
     - ECO round 1 on run a29's routed layout with sign-off's parasitics: repair met setup in its own estimate; changed nets (2,142) routed again; stopped after four router iterations
     - 0.001 (own estimate after repair)
     -
     - 0.050 (own estimate)
     -
     - 19,127 router violations
     -
     - 59,716
     - "Runs a29-eco1, a31, a32 and b05: the ECO on revision A's routed layout, density in the crowded spots, revision B's detailed route"
   * - a32
     - revision A with the global placer's density capped at 35% and 40% of the tree's bins kept free in two spots (trial); global route with repair, diodes and hold repair; detailed route with no router violation after iteration 26 (131.9 minutes on 8 threads)
     - -0.688 (after diodes; -0.024 after the trees)
     - -14.0
     - 0.050 (fast)
     - 16
     - see the record
     - 40.1% after placement
     - 59,716
     - "Runs a29-eco1, a31, a32 and b05: the ECO on revision A's routed layout, density in the crowded spots, revision B's detailed route"
   * - b05 (detailed route)
     - revision B's detailed route from run b05's global routes, 389 violations after iteration 15, unfinished at the session's end
     - -1.299 (global routes)
     - -46.6
     - -0.075 (fast)
     - 196
     - see the record
     - 45.8% after placement
     - 59,716
     - "Runs a29-eco1, a31, a32 and b05: the ECO on revision A's routed layout, density in the crowded spots, revision B's detailed route"
   * - a32 (sign-off)
     - whole sign-off run of run a32's routed layout: DRC, LVS, routing, rtl and clocks pass; misses setup at slow, hold at fast and typical on one scan path, slew and capacitance, antennas
     - -0.861 (slow)
     - -22.7
     - -0.019 (fast)
     - 16 (first route)
     - clean (236 rules)
     - 44.3% routed (target check)
     - 59,707
     - "Runs a32-eco1 and b06: sign-off of run a32's routed layout, its ECO, and revision B with its crowded spots capped"
   * - a32-eco1
     - ECO round 1 on run a32's routed layout with sign-off's parasitics: repair to -0.345 ns in its own estimate; whole reroute stopped after nine iterations at 4,088 router violations (3,189 at a third channel mouth)
     - -0.345 (own estimate after repair)
     -
     - 0.050 (own estimate)
     -
     - 4,088 router violations
     -
     - 59,707
     - "Runs a32-eco1 and b06: sign-off of run a32's routed layout, its ECO, and revision B with its crowded spots capped"
   * - capture trial
     - the ECO's repair after moving 141 SRAM capture registers to their pins (CAPTURE_LIMIT=150, trial, off); not routed
     - -0.110 (own estimate), -1.969 (estimated from the placement)
     -
     -
     -
     - not routed
     -
     - 59,707
     - "Runs a32-eco1 and b06: sign-off of run a32's routed layout, its ECO, and revision B with its crowded spots capped"
   * - b06
     - revision B with three crowded spots capped (67809cc's defaults for revision B); global route with repair, diodes and hold repair; detailed route with no router violation after iteration 37 (194.9 minutes on 7 threads)
     - -1.801 (after diodes; -0.840 after the trees)
     - -77.0
     - -0.039 (fast)
     - 216
     - see the record
     - 46.3% after placement
     - 59,716
     - "Runs a32-eco1 and b06: sign-off of run a32's routed layout, its ECO, and revision B with its crowded spots capped"
   * - a33
     - revision A with the SRAM capture registers moved to their pins in global placement and a third density window (trials); global route with repair, diodes and hold repair; not routed in detail
     - -0.325 (after diodes; -0.437 placed, -0.123 after the trees)
     - -10.9
     - 0.054 (fast)
     - 17
     - not routed
     - 40.1% after placement
     - 59,716
     - "Runs a32-eco1 and b06: sign-off of run a32's routed layout, its ECO, and revision B with its crowded spots capped"
   * - a33 (routed)
     - detailed route of run a33 with no router violation after 16 iterations (78.5 minutes on 8 threads), finished without an antenna round; sign-off's timing part: hold, routing and parasitics pass, port registers within 0.162 ns; setup, slew, capacitance, antennas (180 nets) and clock-pin slew (7 pins on one leaf net) missed
     - -0.538 (sign-off, slow; -0.320 in the flow's extraction)
     - -14.1
     - 0.011 (sign-off)
     - 17 (first route)
     - 0 router violations
     - 44.2% routed (target check; skew 0.389 ns, insertion 3.827 to 4.216 ns)
     - 59,716
     - "Runs a33, a33-eco1 and b06-eco1: revision A routed with its capture registers at their SRAMs, and the first ECOs routed to the end"
   * - b06 (finished, sign-off)
     - run b06's finishing stage without an antenna round, and sign-off's timing part: routing and parasitics pass; setup, hold, slew, capacitance, antennas (374 nets), port skew and clock-pin slew missed
     - -2.157 (sign-off, slow; -1.797 in the flow's extraction)
     - -99.9
     - -0.085 (sign-off, slow)
     - 216 (first route)
     - 0 router violations
     - 52.1% routed (target check; skew 1.147 ns, insertion 4.296 to 5.443 ns)
     - 59,716
     - "Runs a33, a33-eco1 and b06-eco1: revision A routed with its capture registers at their SRAMs, and the first ECOs routed to the end"
   * - a33-eco1
     - ECO round 1 on run a33's routed layout with sign-off's parasitics and the clock-leaf step's first version; whole global route (overflow 43) and whole detailed route with no violation after 10 iterations, the first ECO route to end; two antenna rounds left 41 nets; the clock-leaf step broke the tree (skew 2.501 ns), so the layout is not signed off
     - -0.899 (the ECO's extraction, slow; -0.144 in the repair's own estimate)
     - -24.2
     - -1.124 (slow), -0.448 (fast)
     - 43 (whole route of the repaired netlist)
     - 0 router violations
     -
     - 59,716
     - "Runs a33, a33-eco1 and b06-eco1: revision A routed with its capture registers at their SRAMs, and the first ECOs routed to the end"
   * - b06-eco1
     - ECO round 1 on run b06's finished layout with sign-off's parasitics; whole global route (overflow 465) and whole detailed route with no violation after 22 iterations; sign-off's timing part on that route before the antenna rounds, whose first was still routing when the session ended
     - -3.273 (sign-off, slow, before the antenna rounds; -0.867 in the hold session's estimate)
     - -78.3
     - passes (sign-off)
     - 465 (whole route of the repaired netlist)
     - 0 router violations
     -
     - 59,716
     - "Runs a33, a33-eco1 and b06-eco1: revision A routed with its capture registers at their SRAMs, and the first ECOs routed to the end"
   * - a33-eco2
     - ECO round 1 on run a33's routed layout with sign-off's parasitics, without a clock step; whole global route (overflow 36) and whole detailed route with no violation after 12 iterations; two antenna rounds (399, then 42 nets) left 27; whole sign-off run: OPEN on antenna, slack, clocks (clock-pin slew 211.99 ps on 7 pins), electrical and record, 25 checks passing
     - -1.126 (sign-off, slow, 54 endpoints; -0.888 in the ECO's extraction, -0.144 in the repair's own estimate)
     - -11.9
     - passes (sign-off, 0.074)
     - 36 (whole route of the repaired netlist)
     - 0 router violations; DRC and LVS clean
     - 44.6% (target check; skew 0.323 ns)
     - 59,707 (sign-off's count)
     - "Runs a33-eco2, a33-eco3 and b06 for release 1.0: the ECO on revision A with and without useful skew, and revision B's whole sign-off run"
   * - a33-eco3
     - release layout of revision A: ECO round 1 as a33-eco2 with the useful-skew step (49 delay cells on 67 leaves) and the far clock leaf moved among its loads; whole global route (overflow 31) and whole detailed route with no violation after 14 iterations; finished without antenna rounds after the first stopped (DPL-0011, then DRT-1231 and 6,502 violations when resumed); whole sign-off run: 25 checks pass, clock check passing every item, antenna (382 nets), slack, electrical and record open
     - -0.847 (sign-off, slow, 18 endpoints; -0.643 in the ECO's extraction, -0.087 in the repair's own estimate)
     - -4.24
     - passes (sign-off, 0.057)
     - 31 (whole route of the repaired netlist)
     - 0 router violations; DRC and LVS clean
     - 44.3% (target check; skew 0.608 ns)
     - 59,707 (sign-off's count)
     - "Runs a33-eco2, a33-eco3 and b06 for release 1.0: the ECO on revision A with and without useful skew, and revision B's whole sign-off run"
   * - b06 (release)
     - release layout of revision B: whole sign-off run of run b06's routed layout; 25 checks pass (DRC, LVS, rtl and gate-level simulation among them); antenna (374 nets), slack, clocks, electrical and record fail; hand-off views built, Liberty check passing at three corners
     - -2.157 (sign-off, slow, 305 endpoints)
     - -99.9
     - -0.085 (sign-off, slow)
     - 216 (first route)
     - 0 router violations; DRC and LVS clean
     - 52.1% (target check; skew 1.147 ns)
     - 59,707 (sign-off's count)
     - "Runs a33-eco2, a33-eco3 and b06 for release 1.0: the ECO on revision A with and without useful skew, and revision B's whole sign-off run"
   * - a35
     - ECO round 2 on run a33-eco3's layout with sign-off's parasitics, changed nets only, margins 20%, 20% and 0.1 ns; stopped with DRT-1231 at the start of its detailed route
     - -0.022 (repair's own estimate)
     -
     -
     -
     - not routed
     -
     -
     - "Runs a35 to a37 and b07 to b08: ECO rounds that route only their changed nets"
   * - a36
     - as a35 with no margins and 0.05 ns of setup margin (715 changed nets); after two DRT-1231 retries the detailed route stalled at 2,118 violations from its 10th to its 64th iteration; its first antenna round crashed in repair_antennas
     - +0.003 (repair's own estimate)
     -
     -
     -
     - 2,118 router violations
     -
     -
     - "Runs a35 to a37 and b07 to b08: ECO rounds that route only their changed nets"
   * - a37
     - as a36 with the route in passes that unroute the nets named in the last pass's violations: 2,157, then 2,164 violations; stopped by its process id in the third pass
     - +0.003 (repair's own estimate)
     -
     -
     -
     - 2,164 router violations
     -
     -
     - "Runs a35 to a37 and b07 to b08: ECO rounds that route only their changed nets"
   * - unrouting trial
     - on run a36's stalled route: the 7,022 nets within 2 um of a violation unrouted and routed again; no violation after 14 iterations (89.7 minutes on 3 threads); database not kept
     -
     -
     -
     -
     - 0 router violations
     -
     -
     - "Runs a35 to a37 and b07 to b08: ECO rounds that route only their changed nets"
   * - b07, b08
     - ECO round 1 on run b06's routed layout with sign-off's parasitics, changed nets only (3,316 nets at no margin), with the clock steps; the detailed route began at 98,797 violations and each attempt was stopped by its process id
     - -0.422 (repair's own estimate)
     -
     -
     -
     - not finished
     -
     -
     - "Runs a35 to a37 and b07 to b08: ECO rounds that route only their changed nets"
   * - a33-eco3, b06 (record runs)
     - whole sign-off runs of both release layouts with --record and 33c672a's configuration: SIGNOFF OPEN, A 26 passed (antenna, slack, electrical open), B 25 passed (antenna, slack, clocks, electrical open); runs/signoff.csv holds their figures
     - -0.847 (A), -2.157 (B), sign-off, slow
     - -4.24 (A), -99.9 (B)
     - 0.057 (A), -0.085 (B)
     -
     - DRC and LVS clean
     -
     - 59,707 (sign-off's count)
     - "Runs a35 to a37 and b07 to b08: ECO rounds that route only their changed nets"
   * - a38
     - ECO round 2 on run a33-eco3's layout as a36, with dbd2c14's passes (nets within 2 um of the violations unrouted between passes) in one session: passes 1 and 2 both ended at 2,157 violations; stopped by its process group in pass 3
     - +0.003 (repair's own estimate)
     -
     -
     -
     - 2,157 router violations
     -
     -
     - "Runs a38 and a39: detailed routes in sessions of their own"
   * - a39
     - run a36's stalled route (2,118 violations) routed again near its violations in a session of its own (flow/reroute.tcl, 7,022 nets): no violation after 14 iterations, 46.1 minutes on 8 threads
     -
     -
     -
     -
     - 0 router violations
     -
     -
     - "Runs a38 and a39: detailed routes in sessions of their own"
   * - a40
     - run a39's route, first antenna round (386 nets) after the diode-numbering fix of 844d106: 355 violations after the session's bounded route, none after a reroute session (24.8 minutes); 56 nets left over the rule; stopped in its second antenna round for time
     -
     -
     -
     -
     - 0 router violations
     -
     -
     - "Runs a38 and a39: detailed routes in sessions of their own"
   * - a41
     - run a40's route finished with no further antenna round (flow/eco_round.sh, ECO_ROUND_FROM=reroute); whole sign-off run: SIGNOFF OPEN, 26 passed, antenna (56 nets), slack and electrical (846 slew pins) open; not adopted, its setup being worse than the release layout's
     - -1.036 (sign-off, slow, 10 endpoints; -0.647 in the ECO's extraction)
     - -5.27
     - passes (sign-off, 0.057)
     -
     - 0 router violations; DRC and LVS clean
     -
     - 59,707 (sign-off's count)
     - "Runs a38 and a39: detailed routes in sessions of their own"
   * - ci-a
     - global placement of revision A without timing (CI), floorplan check: utilization 33.6% outside its band of 30.1% to 32.7%, open as pending
     -
     -
     -
     -
     -
     - 33.6% (628,448 um2)
     - 59,716
     - "Floorplan check: utilization by stage"
   * - ci-b
     - global placement of revision B without timing (CI), floorplan check: utilization 38.2% outside its band of 34.5% to 37.3%, open as pending
     -
     -
     -
     -
     -
     - 38.2% (625,182 um2)
     - 59,716
     - "Floorplan check: utilization by stage"
