Runs a19 to a23: floorplan by data flow
=======================================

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
   * - a23
     - see the run's own section
     - Flip-flop names, hold repair in both modes, context port loads while
       the access waits, buffers moved off macro jumps.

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
