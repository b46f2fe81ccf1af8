Runs a27, a28, b03 and c1 to c3: detailed routing and the clock tree
======================================================================

These runs take the floorplan by data flow past global routing. Runs a27
(revision A) and b03 (revision B) start from the clock-tree databases of
runs a26 and b02, repair on the global routes and route in detail. Runs c1
to c3 rework the clock-tree stage on run a26's placed database, and run a28
repeats run a27 with the reworked tree.

.. list-table:: What each run changed
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - a27
     - 89f6a99, then cbbbe28 and 7244053
     - Run a26's clock tree, repair on the global routes (``ROUTE_REPAIR=1``),
       detailed routing without an iteration bound, antenna repair, fill
   * - b03
     - 89f6a99, then cbbbe28 and 7244053
     - The same for revision B, from run b02's clock tree
   * - c1
     - a522a98
     - Reworked clock-tree stage on run a26's placement
   * - c2, c3
     - 3081d05, 31e83b8 (merged as 27efec9)
     - Shared branch nets, balancing measured at the sinks, leaves moved out
       of the full rows
   * - a28
     - 7244053
     - Run a26's placement with the reworked clock tree, global routing with
       repair

Repair on the global routes
---------------------------

With the global routes' parasitics, repair took run a27 from -1.32 ns to
-0.37 ns at the slow corner in 15.4 minutes, and revision B from -1.77 ns to
-0.63 ns (b03). Hold stays met (0.222 ns slow, 0.050 ns fast in a27).

.. list-table:: core_clk at the slow corner with global routes
   :header-rows: 1

   * - Run
     - Before repair WNS (ns)
     - After repair WNS (ns)
     - TNS after (ns)
     - Failing endpoints after
     - Skew after (ns)
   * - a27
     - -1.323
     - -0.369
     - -24.3
     - 194
     - 1.377
   * - b03
     - -1.773
     - -0.634
     - -35.8
     - 228
     -

Detailed routing
----------------

Run a27's global route overflowed by 68 (met3 34, met4 31, met2 3). The
detailed router nevertheless reached no violations in 17 iterations and
131 minutes on eight threads, while run b03 shared the machine::

   iteration     0      1      2     3     4    5    6    7    8    9   10  11  12  13  14  15  16
   violations 63791  41409  38672  7882  2300  970  611  505  354  229  102  21   8   7   7   7   0

The last iterations cleared met1 shorts and spacing markers beside the
SRAM pins, each in one routing window that took up to nine minutes.

The stage then stopped. ``repair_antennas`` put diodes on the 875 nets over
the antenna rule and could not legalize 69 of them (DPL-0036), and the
routes were lost because the stage wrote its database only after the
antenna rounds and fill. The detailed routing step now writes
``route/detailed.odb`` as soon as routing ends, and antenna repair, fill and
the outputs are a stage of their own (``flow/finish.tcl``, commit cbbbe28).
Diodes that legalization cannot place, and diodes that abut a tie cell,
are dropped, and their nets are left to the antenna report (commit
7244053). On run a26's routed database this dropped 39 of 4,341 diodes
on 870 nets. Runs a27 and b03 were routed again from their global routes
with this flow.

Run a27 routed again
--------------------

From the same global routes at commit cbbbe28, the detailed router again
reached no violations after 17 iterations, the same sequence as above. The
antenna round of commit 7244053 (``ANTENNA_ROUNDS=1``) found 875 nets over
the rule, put about 4,300 diodes on them (up to nine on one net, stacked
down a column by legalization), dropped 71 that found no site and one
beside a tie cell, and the router's next pass reported no violation.

A sign-off run of placement, routing, antenna and the timing checks on this
layout (GDS streamed by ``flow/gds.py``, three corners, both modes) ended
as follows::

   PASS  placement    4 of 4 items passed
   OPEN  antenna      875 nets break an antenna rule
   FAIL  parasitics   1260 of 69445 loaded nets have no or partial parasitics
   OPEN  routing      1260 of 69702 signal nets open: core_clk (ANTENNA_617/DIODE
                      on li1 at 1460.040 648.720 um does not reach port core_clk) ...
   OPEN  slack        setup/func/ss_100C_1v60: -0.68185 ns, u_core.u_pipeline.u_equalizer.mean[20]
                      to u_core.u_pipeline.u_equalizer.table_slope[15]; 171 of 18358 endpoints miss
                      hold/func/ff_n40C_1v95: -0.027678 ns, u_core.u_gain_loader.g_slot[0].words[134]
                      to u_core.u_memory_arbiter.context2_din0[30] (SCD); 6 of 18352 endpoints miss
   OPEN  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.54157 ns (at most 0.5),
                      u_core.u_mix_output.mix_out_data[61] at 5.407, mean 4.865; 77 of 442 over
                      slew/func/tt_025C_1v80: 263.01 ps (at most 150), one pin
   OPEN  electrical   slew/func/ss_100C_1v60: 2173 pins over; worst u_mix_bank3.u_macro/din0[12] 3.091 ns
                      capacitance/func/ss_100C_1v60: 76 pins over
   PASS  corners, constrained, exceptions, sdc

The goals check reported errors only because the run left out the bench,
which measures the throughput figures; the die goals passed at 2,722 x
1,701.25 um. The router's own checks found no short or spacing fault: the
routing check failed on opens only.

The opens are the diodes. ``repair_antennas`` stopped in legalization
(DPL-0036) before it routed its diodes, the router saw no violation on these
nets, and every diode pin stayed unconnected, so the antenna figures did
not change. Commit 1d4fef9 reconnects the nets with diodes inside an
incremental global route and removes their wires, so that the router routes
them again. The port-skew miss lies on the mix output registers beside the
mix channel, late on the tree builder's tree. The slew and capacitance
misses have not been analysed yet, and no repair ran after routing.
OpenROAD's own
extraction of the same layout gave -0.484 ns of setup and -0.110 ns of hold
at the fast corner, against sign-off's -0.682 ns and -0.028 ns.

Run a27f: diodes routed again
-----------------------------

Run a27f repeats the antenna round of commit 1d4fef9 on run a27's detailed
routes. Its routing, its whole sign-off run and its ECO are in the record
"Runs a27f and b03".

Clock-tree stage rework
-----------------------

The reworked stage of the earlier record (one tree, split clock gates,
balanced leaves) stopped on run a26's database. Run c1 found the cause: the
tree builder left the clock pin of one of 701 gate copies unconnected, and
the balancing step failed on it (ODB-0440). Such a pin is now hung on the
nearest leaf and reported. Run c1 then ran through, but with 1.25 ns of skew.

Run c1's causes, from its sink arrivals:

- Up to 92 raised gate copies landed on one branch net that the builder had
  sized for 6 to 24 leaf buffers, which gave the fetch unit's gates 1.0 ns
  of slew.
- Leaves in the single rows beside the center column's row channel (y 544
  and 647 um) had their delay cells pushed 100 to 200 um along the full rows
  by legalization after they had been measured.
- Balancing used fixed delays for its cells and overshot, since a delay
  cell's slow output edge also slows the leaf behind it.

Run c2 shares each branch net among copies of its driver (at most 12 loads
within 300 um), measures each leaf at its sinks, learns what each delay
chain adds, and legalizes the tree cells in every round. Run c3 moves the
crowded leaves with their chains into the nearest channel.

.. list-table:: core_clk on run a26's placed database, slow corner, estimated wires
   :header-rows: 1

   * - Stage
     - Insertion (ns)
     - Skew (ns)
     - Typical clock-pin slew (ns)
     - WNS after repair (ns)
     - Tree cells
   * - Tree builder's tree (a26)
     - 3.88 to 5.33
     - 1.46
     -
     - -0.07
     -
   * - c1
     - 3.95 to 5.21
     - 1.25
     - 0.309
     - -0.70
     - 3,733
   * - c2
     - 3.67 to 4.47
     - 0.81
     - 0.132
     - -0.049
     - 2,898
   * - c3
     - 3.69 to 4.26
     - 0.57
     - 0.132
     - -0.033
     - 2,890

Insertion and skew here include the 5% derates, which alone spread about
0.4 ns at this latency. Without derates (the target check's method) c3's
tree spans 4.09 to 4.30 ns, a skew of 0.21 ns, and 0.12 ns at the fast
corner. Hold after repair is 0.071 ns at the fast corner. The margin to the
skew budget is small: the smallest delay step (about 0.19 ns) leaves some
leaves 0.09 ns off target, and 1,311 of 1,323 leaves carry a delay chain,
because the target is the latest leaf. The tree raises utilization to 43.0%
after the tree and 43.4% after repair (target check), against 42% within a
point. Run a28 repeats c3 exactly (skew 0.573 ns before repair).

Run a28: the reworked tree with global routes
---------------------------------------------

Run a28 builds the reworked tree on run a26's placement and routes it
globally with repair. The tree meets its budgets with estimated wires, but
the global routes spread it again, as they did on run a20's placement:

.. list-table:: core_clk at the slow corner, runs a27 and a28
   :header-rows: 1

   * - Figure
     - a27 (tree builder's tree)
     - a28 (reworked tree)
   * - Skew after the tree, estimated wires (ns)
     - 1.46
     - 0.571
   * - Insertion after the tree (ns)
     - 3.88 to 5.33
     - 3.684 to 4.255
   * - WNS after the tree's repair (ns)
     - -0.07
     - -0.033 (2 endpoints)
   * - Global-route overflow
     - 68 (met3 34, met4 31, met2 3)
     - 42 (met3 19, met4 21, met2 2)
   * - Wire length, global route (m)
     - 5.09
     - 5.16
   * - WNS with global routes, before repair (ns)
     - -1.323
     - -1.433
   * - Skew with global routes (ns)
     - 1.447
     - 0.975
   * - WNS after repair on the global routes (ns)
     - -0.369 (194 endpoints)
     - -0.409 (211 endpoints)
   * - Hold after repair, slow / fast (ns)
     - 0.222 / 0.050
     - 0.351 / 0.050

The tree is balanced on estimated wires, and the global router takes its
nets through the channels on longer paths than the estimate, so that the
latest leaves grow by 0.5 ns and the earliest by 0.1 ns. The next step is to
balance the tree again on the global routes' parasitics, before repair.
Run a28 has not been routed in detail yet.
