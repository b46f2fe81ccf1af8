Runs a19 to a26 and b01, b02: floorplan by data flow
====================================================

The first floorplan could not be routed (runs a13, a15 and a18): 1,150 nets
crossed the center macro column, whose only horizontal tracks lie in its row
channels. These runs move to the plan's arrangement, a west voice cluster
around a voice channel and an east mix cluster around a mix channel, at the
frozen outline of 2,722 by 1,701.25 um, and narrow the crossing of the center
column in the RTL (design review finding R17).

.. list-table:: What each run changed
   :header-rows: 1

   * - Run
     - Commit
     - Change
   * - a19
     - e8107cd, b066e5b
     - New floorplan, hard blockages over the center row channels, pins
       beside their logic. Netlist and settings of run a15.
   * - a20
     - b066e5b
     - RTL with the gain loader, the register link and the send units' own
       tags (crossing 73 nets, Narrows-AME plan, Floorplan).
   * - a21
     - 2cbc222
     - Synthesis buffer trees removed at the floorplan, setup repair at
       placement.
   * - a22
     - e819e3a and the west strip
     - West strip 32 um, voice channel 434 um, 143 um above the middle row.
       Repair on the global routes between incremental windows.
   * - a23, a24
     - d32eab9, ee04165
     - Flip-flop names, hold repair in both modes, context port loads while
       the access waits, store words selected a cycle ahead, buffers moved
       off macro jumps, 0.15 of met1 and met2 left to the detailed router.
   * - a26
     - 4856ff7, with the blockage fix of the next commit applied by hand
     - Context ports follow the engine while it holds the port, west row
       channels at most 40% full in global placement.
   * - b01, b02
     - 49d226f, 4856ff7
     - Revision B's outline (2,722 x 1,614.34 um), same flow as a22 and a26.

Region budget
-------------

``make budget`` on run a22's floorplan (cell area from the netlist, grown by
the 1.30 that run a15 measured from floorplan to routing)::

   cluster      area_um2    logic_um2     taps_um2 util_pct
   voice         1140080       567277        19193     51.4
   mix            470534       209261         7762     46.1
   block         1869791       805248            -     43.1

   cut      channel                    nets   tracks  use_pct
   center   all channels                185      630     29.4
   south    all channels                399     2127     18.8
   middle   all channels                375     2127     17.6

The same netlist in revision B's outline gives 56.3% in the voice cluster,
54.2% in the mix cluster and 185 nets on 502 tracks (36.8%) at the center
column. The budget attributes each unnamed cell to the cluster of the
registers that it drives. Its nets at the center cut are the 73 of the
crossing and the data edges of the three center macros that run to the far
cluster, about 110.

Placement
---------

.. list-table:: After detailed placement, slow corner, estimated wires
   :header-rows: 1

   * - Figure
     - a15
     - a19
     - a20
     - a21
     - a22
   * - core_clk WNS (ns)
     - -2.98
     - -1.66
     - -2.73
     - -1.21
     - -0.80
   * - core_clk TNS (ns)
     -
     - -77
     - -532
     - -6.1
     - -6.6
   * - Utilization
     - 45.9%
     - 39.1%
     - 39.6%
     - 39.7%
     - 39.9%
   * - Highest cluster
     -
     - 48.8%
     - 46.4%
     - 46.8%
     - 47.5%
   * - Buffer nets across a macro
     - 158
     - 163
     - 99
     - 164
     - 168

In run a20 the send units, the gain loader and the mix output were placed in
the mix cluster (77 to 100% of each unit's registers), where in run a19,
with the old RTL, half of each send unit stood in the voice channel beside
the gain registers. Run a20's worst paths ran through chains of buf_2 that
synthesis built for fanout (four to seven stages at about 0.8 ns each), so
run a21 removes those trees at the floorplan and repairs setup at placement.
Run a21's worst path then ran from the register bridge's address through the
context grant to the load enables of ``context2_din0``, about 1,000 um away
(-1.21 ns); d32eab9 loads those registers while the access waits. Run a22's
worst path is the resampler's phase advance into ``coeff_addr1`` (-0.80 ns),
behind a fanout tree of ``current_active`` of 14 buffers (3.2 ns).

Global route
------------

.. list-table:: Global route with a reserve of 0.25 and 0.2 on met1 and met2
   :header-rows: 1

   * - Figure
     - a15 g1
     - a19
     - a20
   * - Overflow, total
     - 18,889
     - 2,435
     - 571
   * - met1 / met2 / met3 / met4
     - 7,989 / 7,011 / - / -
     - 511 / 1,215 / 207 / 502
     - 112 / 246 / 98 / 115
   * - Wire length (m)
     - 6.6
     - 5.54
     - 5.25
   * - WNS with global routes, slow (ns)
     - -2.51
     - -1.89
     - -1.03
   * - core_clk skew, slow (ns)
     - 1.46
     - 1.69
     - 2.34

With the same netlist and settings as run a15, the new floorplan cut the
overflow from 18,889 to 2,435 (run a19), and the narrowed crossing to 571
(run a20). Of run a20's overflow, 317 lay beside the west edge of
``u_coeff``, whose port 0 control pins face the 11 um west strip, and 43 in
the corner where the data edges of ``u_coeff`` and ``u_context1`` turn into
the voice channel. Run a22 widens the west strip and that channel.

Run a20's repair on the global routes, all inside one incremental routing
window, had not ended after 45 minutes and was stopped; flow/route.tcl now
repairs between windows.

Runs a22 to a24
---------------

.. list-table:: Revision A on the widened west strip
   :header-rows: 1

   * - Figure
     - a22
     - a23
     - a24
   * - Placed WNS, slow (ns)
     - -0.80
     - -0.96
     - -1.17
   * - Placed TNS (ns), failing endpoints
     - -6.6, 50
     - -5.0, 78
     - -12.8, 72
   * - Utilization after placement, highest cluster
     - 39.9%, 47.5%
     - 39.8%, 47.4%
     - 40.0%, 47.7%
   * - WNS after the tree and repair, slow (ns)
     - -0.54
     -
     - -0.38 (3 endpoints)
   * - Hold after repair, slow / fast (ns)
     - 0.249 / 0.011
     -
     - 0.297 / 0.017 (both modes)
   * - core_clk insertion and skew after the tree, slow (ns)
     - 3.55 to 5.96, 2.41
     - 4.39 to 6.30, 1.90
     - 4.06 to 5.97, 1.91
   * - Global-route overflow
     - 702 (0.25 / 0.2), 221 (0.15 / 0.15)
     -
     - 678 (0.15 / 0.15)
   * - Global-route wire length (m)
     - 5.43
     -
     - 5.55
   * - WNS with global routes before repair, slow (ns)
     - -5.10
     -
     - -5.09
   * - core_clk insertion and skew with global routes, slow (ns)
     - 4.29 to 6.95, 2.66
     -
     - 4.77 to 7.55, 2.78

Run a22's worst placed path was the resampler's phase advance into
``coeff_addr1``, behind a fanout tree of ``current_active``. Runs a23 and a24
then missed on the context write path in two forms, each fixed in the RTL
(d32eab9, ee04165, 0b29c2e). Run a22's repair on the global routes took
26 minutes and ended at -0.97 ns (TNS -15.0 ns) with skew 2.95 ns, and left
909 of overflow in its congestion report. Run a24's repair was stopped for
time.

With global routes the clock trees lengthen by 0.7 to 1.6 ns and the skew
grows to 2.7 to 3.0 ns, so most of the setup misses at global routing are
skew; the trees need rework before detailed routing (open item clock_skew).

In run a22, 50 congestion iterations instead of 15 left more overflow (776)
and more wire (5.68 m); a reserve of 0.15 on met1 and met2 left 221. The
rest lies in two places, both in revision A and in revision B::

   H x 700-800 um, y 400-700 um   where the west column's data edges and row
                                  channels turn into the voice channel
   V x 0-100 um,   y 600-700 um   beside u_coeff's port 0 control pins

Run a26 keeps the west row channels at most 40% full in global placement, so
that they carry the data edges rather than logic.

Scripted moves of buffers off macro jumps took run a22's placed database from
168 jumping nets to none in one pass. In runs a24 and a26 legalization put
some moved buffers back: 13 remained after the clock-tree stage of run a24,
and 43 after three rounds at placement in run a26.

Revision B
----------

Run b01 places revision B (2,722 x 1,614.34 um) with run a22's flow: 45.7%
utilization, 52.5% in the voice cluster, placed WNS -1.27 ns and skew 1.38
ns after the tree. Its global route overflows by 4,520 (wire 5.63 m),
mostly in the west column, where the placer filled the row channels above
the south row to 69% and above the middle row to 63%. These channels are
75 and 121 um high in revision B.

.. list-table:: Revision B overflow by place (run b01)
   :header-rows: 1

   * - Place (um)
     - Overflow
   * - x 600-800, y 400-700, horizontal
     - 922
   * - x 400-700, y 400-900, vertical
     - 795
   * - x 200-300, y 500-600, horizontal
     - 143

Runs a26 and b02
----------------

Both take the RTL of 0b29c2e and keep the west column's row channels at most
40% full in global placement (4856ff7). The partial blockages were then
dropped from each global-placement database by hand before the detailed
placement step, which is what the next commit's flow does itself. Global
routing ran without the repair on the global routes, for time.

.. list-table:: Revision A (a26) and revision B (b02)
   :header-rows: 1

   * - Figure
     - a26
     - b02
   * - Placed WNS, slow (ns)
     - -0.64 (12 endpoints in the filter and volume unit)
     - -0.60
   * - Placed TNS (ns), failing endpoints
     - -5.6, 61
     - -14.9, 110
   * - Utilization after placement, highest cluster
     - 40.3%, 47.2%
     - 46.1%, 52.2%
   * - West row channels after placement
     - 30% and 27%
     - 36% and 33%
   * - Buffer nets across a macro, after placement and after the tree
     - 0 and 0
     - 0 and 0
   * - WNS after the tree and repair, slow (ns)
     - -0.07 (14 endpoints)
     - -0.34 (11 endpoints)
   * - Hold after repair, slow / fast (ns)
     - 0.259 / 0.018
     - 0.294 / 0.024
   * - core_clk insertion and skew after the tree, slow (ns)
     - 3.88 to 5.33, 1.46
     - 4.14 to 5.55, 1.42
   * - Global-route overflow (met1 / met2 / met3 / met4)
     - 68 (0 / 3 / 34 / 31)
     - 181 (0 / 28 / 117 / 36)
   * - Global-route wire length (m)
     - 5.09
     - 5.38
   * - WNS with global routes, slow (ns)
     - -1.32
     - -1.77
   * - core_clk insertion and skew with global routes, slow (ns)
     - 4.02 to 5.46, 1.45
     - 4.31 to 5.90, 1.60

With logic kept out of the west row channels the overflow fell from 678 to
68 in revision A and from 4,520 to 181 in revision B, and the wire from 5.55
to 5.09 m. Neither route is yet without overflow, so neither was detail
routed to completion. The placed figure of run b02 meets the -0.61 ns goal
and run a26 misses it by 0.03 ns. The clock trees are the next limit: the
skew of 1.4 to 1.6 ns with global routes is most of the setup miss at
global routing.

.. list-table:: Global-route overflow, first floorplan to now (revision A)
   :header-rows: 1

   * - Run
     - Overflow
     - Change
   * - a15 g1
     - 18,889
     - first floorplan
   * - a19
     - 2,435
     - floorplan by data flow, netlist of a15
   * - a20
     - 571
     - narrowed crossing (R17)
   * - a22
     - 702 / 221
     - wider west strip; reserve 0.25 / 0.15
   * - a24
     - 678
     - reserve 0.15, context path fixes, hold in both modes
   * - a26
     - 68
     - west row channels kept for the data edges

A first detailed-routing pass of run a26 (``ROUTE_ITERATIONS=0
ANTENNA_ROUNDS=0``, eight threads, 27.5 minutes) was run for information
over the global route with 68 of overflow::

   Completing 100% with 52863 violations.
   [INFO DRT-0199]   Number of violations = 59485.
   Detailed routing left 26792 DRC markers

Run a15's first pass on the first floorplan left 119,400. The repair
iterations, antenna repair, fill, and every sign-off check of that layout
were not run, because the session ended.

Clock-tree stage rework
-----------------------

The trees of runs a20 to a26 missed the plan's skew by 0.9 to 1.3 ns. On run
a20's placed database the causes were: the tree builder put the 36 clock
gates and the SRAMs on a shallow tree of their own and lined it up with the
registers through 24 delay buffers strung across the macros (fetch slots
about 0.6 ns late, pipeline slots 0.9 ns early); each pipeline slot gate
drove 974 registers over the voice cluster through a tree of its own; and the
port drove about 2.3 mm of unbuffered wire to the root (slew 1.13 ns). The
SRAM pins hung on leaves were not a cause. A reworked clock-tree stage (commits 3d10ffc to
a27bf66, merged in 6525178 and taken out again in the next commit) builds one tree for registers, SRAMs and gates, splits each
gate into copies that drive at most 8 registers within 80 um, buffers the
port, balances the early leaves to the latest with delay cells after
legalization, and fixes the tree cells in place before repair.

.. list-table:: core_clk on run a20's placed database, check_targets method (no derates)
   :header-rows: 1

   * - State
     - Slow insertion (ns)
     - Slow skew (ns)
     - Fast skew (ns)
     - Typical clock-pin slew (ns)
   * - Before
     - 4.19 to 6.12
     - 1.93
     - 0.75
     - 0.112
   * - After, whole stage
     - 4.00 to 4.27
     - 0.27
     - 0.13
     - 0.125
   * - After, with global routes
     - 3.89 to 4.39
     - 0.50
     - 0.21
     - 0.152

After repair the stage's setup WNS went from -0.44 ns (82 endpoints) to
-0.15 ns (10), and hold from 0.017 to 0.057 ns at the fast corner. The tree
adds about 1,100 delay cells and 552 gate copies (utilization 41.5%). With
global routes only 0.11 ns of insertion and 0.10 ns of skew remain, and the
clock-pin slew at typical is 0.002 ns over its limit at registers behind
gate copies, so the trees may miss once routed. On run a26's placed database (later netlist,
with registers named after the rename) the reworked stage stopped with a Tcl
error in its gate move and then in its balancing step, where a net has no
driving instance ("invalid command name NULL"). It was therefore taken out
again, and flow/cts.tcl is the stage of runs a24 and a26. The rework is kept
in the history for the next run.
