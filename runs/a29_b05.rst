Runs a29 and b05: revision A's detailed route again, revision B with the command list flush west
==============================================================================================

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
