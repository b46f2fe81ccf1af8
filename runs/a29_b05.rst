Runs a29 and b05: revision A's detailed route again, revision B with the command list flush west
================================================================================================

Run a29's detailed route was stopped unfinished at the end of the last
session (record "Runs a29 and b04"). It is routed again here from its
global-routing database, with a marker report every second iteration. Run
b05 builds revision B again from the same netlist (commit d0937b5, 59,716
cells) with ``u_command_list`` flush with its column's west edge.

.. list-table:: What each step ran
   :header-rows: 1

   * - Step
     - Commit
     - Result
   * - a29 detailed routing, second try
     - 94ec03f with the marker report of d1296b9, from run a29's
       ``route/global.odb``
     - See below
   * - b05 floorplan to global routing
     - f4efc9a's floorplan and regions (the pins computed as before, and
       found equal to the pin file's), netlist copied from run b04
     - Overflow 196, see below
   * - b05 region budget
     - as above, ``make budget``
     - Voice cluster 56.6%, mix 53.9%

Revision B's floorplan (run b05)
--------------------------------

Run b04's global route overflowed by 23,980 in the west column (record
"Runs a29 and b04"). ``u_command_list`` (479.78 um wide in a 683.1 um column)
stood flush with its column's east edge and left a pocket of about 200 um
between the west strip and its west edge, cut off from the voice channel by
the macro. The global placer filled the pocket with voice logic, whose nets
then ran over the macro, where only met4 crosses, and through the 80 um
south band: 1,419 and 1,021 of the congestion markers lay in the tiles over
the macro at y = 200 to 400 um. Run b05 puts the macro flush with the
column's west edge (x = 52.44 um), so that the room east of it joins the
voice channel. Its port 1, on its west edge, is tied off. The floorplan
regions now count that room (``west_beside_east_south``) in the voice
cluster.

Region budget of revision B's outline with the macro moved (``make budget``,
cell area from the netlist grown by 1.301)::

   cluster      area_um2    logic_um2     taps_um2 util_pct
   voice         1038292       570446        17512     56.6
   mix            398375       208148         6561     53.9
   block         1634646       804038            -     49.2

   cut      channel                    nets   tracks  use_pct
   center   center_channel_south         87      139     62.4  over half
   center   all channels                132      502     26.3
   south    all channels                450     2127     21.2
   middle   all channels                375     2127     17.6

Cell area after global placement, percent of the row area in 200 um tiles
(columns from x = 0, rows by their lower edge), the south part of the west
column::

              x=0  200  400  600
   b05 y 200    7    0   53   50
   b04 y 200   50   45    0   49
   b05 y   0    3   39   54   53
   b04 y   0   48   48   50   46

.. list-table:: Revision B, runs b04 and b05 (slow corner, the flow's own estimates)
   :header-rows: 1

   * - Figure
     - b04
     - b05
   * - Placed WNS (ns), failing endpoints
     - -1.116, 159
     - -2.928, 74 (five of them ``context2_din0``, see below; every
       other unit within -0.229)
   * - Utilization after placement, highest cluster
     - 46.1% (b02)
     - 45.8%, voice 51.8%
   * - After the clock trees: WNS (ns), tree cells, skew (ns)
     - -0.874, 4,441, 0.672
     - -0.124, 4,054, 0.639
   * - Global-route overflow (met2 / met3 / met4)
     - 23,980 (12,731 / 2,515 / 2,340)
     - 196 (18 / 141 / 37)
   * - Global-route wire length (m)
     - 7.14
     - 5.36
   * - WNS on the global routes before and after repair (ns)
     - -2.499, -2.940
     - -1.721, -0.743 (194 endpoints)
   * - Nets over the antenna rule on the global routes
     - not reached
     - 947

Run b05's congestion report holds 29 markers, 11 of them at x = 1,800 to
2,000 um, y = 600 to 800 um, where ``clknet_clone_91_core_clk`` crosses the
top edge of ``u_mix_bank3`` on met3 in three routing cells without
capacity. Runs a27 and b03 had routed such overflow (68 and 181) to no
violation, so run b05 goes on to detailed routing.

Placed setup of run b05 is worse than run b04's only through one path:
``u_register_bridge.core_address[12]`` to
``u_core.u_memory_arbiter.context2_din0[28]`` (slack -2.073 ns at the slow
corner on the placed database), a register-access address decode that
crosses from the AHB side to ``u_context2`` through six wire buffers and
six slew buffers and ends in a ``nand2_1`` and an ``o21ai_0`` with 1.74 and
2.33 ns of slew, which the placement stage's 1,000 repair moves did not
reach. The clock-tree stage's repair took it out (-0.124 ns after the
trees).

Run b05's global-routing stage first stopped in its antenna repair:
``repair_antennas`` raised GRT-0232 (congestion too high) in its own
incremental global routing, with every diode legalized, and the stage's
handler then failed on a placement report that a legal placement does not
write. The handler now goes on in that case (commit ad036b2). Resumed from
the database after repair (``ROUTE_RESUME=repaired``), the stage found 933
nets over the antenna rule, put in 3,295 diodes (one pass, since
``repair_antennas`` stopped again with GRT-0232), routed the 949 nets with
diodes again and left 253 over the rule; it took 31.4 minutes. The hold
session found no hold violation in either mode at any corner with
placement-estimated wires. On the final global routes setup at the slow
corner is -1.299 ns (252 endpoints), against -0.743 ns after repair, and
hold at the fast corner -0.075 ns (the flow's estimate from the global
routes): the diodes and the rerouted nets cost about 0.56 ns, against 0.07
ns in run a29.

Run b05's detailed route started from that database on 7 threads, beside
run a29's, bounded to 12 iterations (``ROUTE_ITERATIONS=12``) so that it
would write its database within the session. Its first two iterations
ended at 82,113 and 57,427 violations (run a29: 68,604 and 47,097), and
they took 75 minutes beside runs a29 and a30; the route could not end in
the session, and it was stopped in its third iteration to leave the cores
to run a30 and the local CI. Revision B has no detailed route of this
netlist.

Run a29's detailed route, second try
------------------------------------

Routed again from the same global-routing database on 8 threads, the router
repeated the first try's counts exactly (68,604, 47,097, 45,375, ... 281,
217 after iterations 0 to 14). The marker report after iteration 14 lists
217 markers, 127 shorts and 90 spacing violations, 156 on met1 and 61 on
met2, in two spots:

- 70 markers on 17 nets at x = 1,900 to 1,970 um, y = 500 to 570 um, in the
  mix channel beside the north-east corner of ``u_mix_bank0``, among the send
  units' ``tag_index`` registers and their multiplexers;
- 144 markers on 43 nets at x = 730 to 900 um, y = 970 to 1,130 um, where
  the voice channel meets the channel above ``u_coeff``, beside that macro's
  north-east corner;
- 3 elsewhere.

The route went on past the point where the first try had been stopped:
from iteration 14 the counts were 217, 216, 216, 495, 163, 147, 125, 89, 42,
42, 32, 32 and 31 (iteration 26, about 4 hours 50 minutes in), with the
marker report after iteration 18 showing 80 markers in the first spot and
82 in the second. It then went on to 31, 8, 8, 8, 6, 6, 6, 6, 2 and 0: no
router violation after iteration 36, in 301.5 minutes on 8 threads
(4,026,379 um of wire, 615,530 vias), written to ``route/detailed.odb``.

The finishing stage ran without an antenna round (``ANTENNA_ROUNDS=0``,
since the ECO repairs antennas after its own routing), with fill and
extraction, in about four minutes. Its own figures, from OpenROAD's
extraction at the flow's two corners::

   Detailed routing left 0 DRC markers
   [INFO ANT-0002] Found 353 net violations.
   Corner slow, clock core_clk: WNS -0.923 ns, TNS -10.120 ns, 52 failing endpoints, hold 0.222 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold -0.007 ns
   Corner slow, clock core_clk: latency 3.569 to 4.469 ns, skew 0.901 ns
   core_clk at the slow corner: mean arrival 4.013 ns, 443 port registers from -0.257 to +0.165 ns of it, 0 beyond 0.40 ns

The target check on the routed database measures utilization at 44.1%
(825,480 um2 of cells in 1,869,791 um2 of free area) against 42% within a
point. The routed layout's picture is ``doc/routed_a29.png``.

Both spots are nearly full of cells. Cell area over the row area of a window
in each spot, by stage of run a29:

.. list-table:: Cells in the two spots, percent of the row area
   :header-rows: 1

   * - Database
     - x 1,905 to 1,960, y 510 to 560 um
     - x 740 to 800, y 1,090 to 1,115 um
   * - Global placement
     - 51
     - 54
   * - Placed (after repair and legalization)
     - 63
     - 74
   * - After the clock trees
     - 76
     - 94
   * - After repair on the global routes
     - 80
     - 96
   * - Final global-routing database (diodes, hold repair)
     - 87
     - 98

The clock-tree stage adds the most: between the placed and the clock-tree
databases, each window gained 125 um2 of clock buffers, 33 and 46 um2 of
delay cells, 63 and 81 um2 of wire buffers, and logic that legalization
pushed in. Over the whole block, 20 um bins whose cells cover more than 90%
of their rows number 4 after placement, 24 after the trees and 35 on the
final global routes (run a27, which routed to no violation, had 6, 41 and
50: the count alone does not predict a stall).

A trial on a copy of the final global-routing database gave the cells of
every 20 um bin over 85% one site of padding on each side and legalized
them again (139 bins, 3,102 cells, 0.2 um mean and 31.6 um largest
displacement). Bins over 90% fell from 35 to 11, but the two spots stayed
at 88% and 98%: the cells moved within their own full neighbourhood. The
trial was not taken into the flow. The spots must be kept open where they
fill, in the clock-tree stage.

Run a30: one site of padding on every cell in each legalization
---------------------------------------------------------------

The router's two stuck spots of run a29 were full because each legalization
after global placement packs the cells that repair and the clock trees add
into the nearest free sites. The global placer pads every cell by one site
on each side (``-pad_left 1 -pad_right 1``), but the legalizer pads only
``conb_1`` and ``and2_0``. Run a30 sets one site of padding on each side of
every cell for every legalization (``set_placement_padding -global``, by the
trial setting ``DETAIL_PADDING=1`` in a copy of the flow of commit b02482a),
from run a29's global placement, so that no row can be packed solid.

.. list-table:: Runs a29 and a30 (revision A, slow corner, the flow's own estimates)
   :header-rows: 1

   * - Figure
     - a29
     - a30
   * - Legalization after placement repair
     - (no padding)
     - mean displacement 4.6 um, largest 389.5 um, wire length (HPWL) +10%
   * - Placed WNS (ns), failing endpoints
     - -0.247, 59
     - -3.477, 107: thirteen ``context2_din0`` endpoints of the path that
       run b05 shows; every other unit within -0.354
   * - Utilization after placement
     - 40.3%
     - 40.2%
   * - 20 um bins over 80% and over 90% of their rows, placed
     - 53, 4
     - 23, 0
   * - After the clock trees: WNS (ns), failing endpoints, skew (ns), tree cells
     - -1.073, 9, 0.607, 2,843
     - -0.833, 53, 0.573, 3,072
   * - 20 um bins over 80% and over 90%, after the trees
     - 206, 24
     - 74, 0
   * - The two stuck spots after the trees (percent of the rows)
     - 76 and 94
     - 87 and 87
   * - Global-route overflow (met2 / met3 / met4), wire length
     - 24 (5 / 8 / 11), 5.10 m
     - 73 (19 / 25 / 29), 5.58 m
   * - WNS on the global routes before repair (ns), failing endpoints
     - -1.076, 695
     - -2.941, 855
   * - WNS after repair on the global routes (ns), failing endpoints
     - -0.432, 180
     - -6.802, 447
   * - Nets over the antenna rule on the global routes
     - 916
     - 1,067

Padding every cell emptied the fullest bins, but each legalization then
moves many cells: the one after placement repair moved cells by 4.6 um on
average and up to 389.5 um and lengthened the wires by 10%, and setup on
the global routes fell from -1.076 to -2.941 ns before repair. Repair
reached -0.396 ns in its own estimate, and the legalization after it left
-6.802 ns (447 endpoints). The antenna repair's legalization then failed
to place ``wire26877`` (``buf_16``) within its reach (DPL-0036), which the
stage's handler legalized again. The trial keeps the flow's default (no
padding); padding the whole design in every legalization is not the fix.
What it shows is that the stall follows the local fill of a few spots, and
that those spots fill in the clock-tree stage: the next step is to keep the
tree's cells, and the repair buffers that follow them, out of bins that are
already full, and to judge that at the clock-tree stage by the fill of the
fullest bins and by setup.

The stage then stopped at its end: ``settle_placement``'s check found
cells that broke their padding (DPL-0033), so run a30 wrote no global-routing
database.

Run a31: room kept free where the clock-tree stage moves leaves
---------------------------------------------------------------

The clock-tree stage moves a leaf and its delay cells to the nearest 20 um
bin with room for twice their area when the leaf's own bin has none, so a
bin may fill to about 90%. Run a31 keeps 30% of each bin free instead
(``CTS_ROOM_RESERVE=0.3``, a trial setting, off by default; commit
c35c533 with the setting added), on run a29's placed database:

.. list-table:: Clock-tree stage of runs a29 and a31 (revision A, slow corner)
   :header-rows: 1

   * - Figure
     - a29
     - a31
   * - WNS (ns), failing endpoints, after the tree's repair
     - -1.073, 9
     - -1.050, 8
   * - Skew (ns), insertion (ns)
     - 0.607, 3.557 to 4.165
     - 0.618, 3.553 to 4.170
   * - Tree cells, leaves moved to room
     - 2,843, 444
     - 2,809, 954
   * - 20 um bins over 70%, 80% and 90% of their rows
     - 662, 206, 24
     - 523, 76, 9
   * - The two stuck spots (percent of the rows)
     - 76 and 94
     - 76 and 88

At equal setup and skew, the trial takes two thirds of the bins over 80% and
most of those over 90% out of the clock-tree database. Its global-routing
stage was started at the end of the session. Its first global route
overflows by 10 (met2 1, met3 2, met4 7) with 5,168,155 um of wire, against
24 and 5,103,833 um in run a29, with setup at -1.362 ns before repair (677
endpoints; run a29 -1.076 ns, 695 endpoints). The stage's repair, diodes
and hold repair did not end within the session.

Sign-off run of run a29's routed layout
---------------------------------------

``signoff run signoff/narrows_ame.toml -j 6 -D layout=route/routed`` on the
finished layout and its GDS, started at the end of the session. Its report
(``report.json``, verdict FAIL) was written at 07:41, before the session
ended, and was read in full at the start of the next session::

   PASS  lock, design, size, structure, bench, grid, placement, crossings,
         coverage, parasitics, corners, equiv, macros, exceptions,
         constrained, sdc, routing, gatesim, power, lvs, ir, mutants
   FAIL  rtl          fail pending/*: nothing fails under the pending row narrows_ame:rtl: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row narrows_ame:drc: remove the row
   FAIL  goals        fail pending/die_*: nothing fails under the pending row narrows_ame:goals:die_*: remove the row
   OPEN  slack        setup/func/ss_100C_1v60: -1.1284 ns (at least 0), u_register_bridge.core_address[3]$_DFFE_PP_/Q
                      to u_core.u_memory_arbiter.context2_din0[27]$_DFFE_PP_/D; 127 of 19064 endpoints miss, by 25.79 ns in all
   OPEN  clocks       slew/func/tt_025C_1v80: 294.09 ps (at most 150),
                      u_core.u_pipeline.u_multiplier_array.g_multiplier[0].multiplier_b[10]$_DFF_P_/CLK; 1 of 8944 pins over
   OPEN  electrical   slew/func/ss_100C_1v60: 2325 pins over; worst _075130_/A 2.124 ns (at most 0.75)
                      capacitance/func/ss_100C_1v60: 55 pins over; worst u_mix_bank3.u_macro/dout1[26] 103.7 fF (at most 27.56)
                      slew 71 and capacitance 50 pins over at typical, 13 and 43 at fast
   OPEN  antenna      353 nets break an antenna rule: _000177_ on met2 (ratio 431.25, at most 400.00), ...
   OPEN  record       runs/signoff.csv holds run a15's figures

The items that pass, with their figures::

   routing     0 of 70686 signal nets open, 0 violations, 0 shorts, 0 nets above met4
   drc         ran 236 KLayout rules, 0 markers (drc_violations 0)
   lvs         compared 240214 instances, 71311 nets and 276 ports; 0 opens, 0 shorts
   rtl         158 of 158 outputs, 8913 of 8913 registers' clocks and resets proved equal to the RTL
   hold        func and shift: 0.192 ns at slow, 0.063 ns at typical, 0.014 ns at fast
   port_skew   core_clk 0.272 ns at slow (at most 0.5), fabric_clk 0.023 ns; 0 of 443 and 84 port registers over
   setup       2.020 ns at typical, 3.240 ns at fast
   power       171.9 mW on the workload at the typical corner; IR drop 0.053% (VPWR)
   layout      cell area 796,770 um2, wire 4,026,380 um (met1 1.479 m, met2 1.376 m, met3 0.765 m, met4 0.406 m), 615,530 vias

The whole sign-off run of this layout therefore fails on four classes, each
a class that the ECO stage repairs: setup at the slow corner (the
register-access path into ``context2_din0`` through a chain of 18 wire and
slew buffers of up to 0.63 ns each, then ``u_mix_bank0``'s ``dout1[13]``
into its capture register at -0.761 ns, where a ``buf_2`` behind a 402 fF
net takes 1.46 ns), one
clock pin behind a branch net, slew and capacitance on long nets (456 of the
2,446 slow-corner slew pins are diodes, 172 wire buffers; the capacitance
misses are SRAM ``dout1`` pins of ``u_mix_bank3`` and the other banks
driving long nets), and 353 antenna nets from a finish without an antenna
round. The DRC row and the ``rtl`` row are removed; the ``goals:die_*`` row
stays, since CI's run without a layout needs it.

What this leaves open
---------------------

- Run a29's routed layout (current netlist) still needs its ECO: setup,
  hold at the fast corner, antennas and utilization are missed (figures
  above and in the sign-off section).
- Revision B's floorplan with ``u_command_list`` flush west routes
  globally with an overflow of 196 (run b05); it has no detailed route.
- Placed setup has one outlier in runs b05 and a30, the register-access
  path into ``context2_din0``, which placement repair leaves at -2.9 to
  -3.5 ns and the clock-tree stage repairs (run a29 placed at -0.247 ns).
- Every figure of this record but the sign-off section's comes from the
  flow's own estimates.
