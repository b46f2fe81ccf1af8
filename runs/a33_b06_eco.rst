Runs a33, a33-eco1 and b06-eco1: revision A routed with its capture registers at their SRAMs, and the first ECOs routed to the end
===================================================================================================================================

This record follows "Runs a32-eco1 and b06". It covers the detailed
route and finishing stage of run a33 (revision A with the SRAMs' far
capture registers moved to their pins in global placement and a third
density window), the timing part of sign-off on it and on run b06's
finished layout (revision B), and the first ECO rounds on both, which
now route the whole repaired netlist globally again before the whole
detailed route (``ECO_GLOBAL=full``, commit 5b89520).

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Flow
     - Input
   * - a33 (detailed route and finishing)
     - commit cfe0a35's flow with ``SPOT_WINDOWS="1880 480 1990 590 720
       960 910 1140 680 560 820 720" PLACE_CAPTURE_LIMIT=150
       SPOT_DENSITY=35 CTS_SPOT_RESERVE=0.4 ROUTE_THREADS=8
       ANTENNA_ROUNDS=0`` (commit bffa695 makes these revision A's
       defaults)
     - run a33's ``route/global.odb`` (record "Runs a32-eco1 and b06")
   * - a33 sign-off (timing part)
     - ``signoff run signoff/narrows_ame.toml -j 6 -D layout=route/routed
       --only parasitics,slack,clocks,electrical,antenna,routing``
     - run a33's ``route/routed.odb``
   * - b06 (finishing)
     - ``flow/finish.tcl`` of 7404782 with ``ANTENNA_ROUNDS=0``
     - run b06's ``route/detailed.odb``
   * - b06 sign-off (timing part)
     - ``signoff run signoff/narrows_ame_revb.toml -j 6 -D
       layout=route/routed --only parasitics,slack,clocks,electrical,antenna,routing``
     - run b06's ``route/routed.odb``
   * - b06-eco1
     - ``flow/eco.tcl`` of 5b89520 (``ECO_ROUND=1``, ``ECO_GLOBAL=full``,
       ``ROUTE_THREADS=7``), without the clock-leaf step of 06ef42a
     - run b06's ``route/routed.odb`` and the slow and fast SPEF of its
       sign-off's timing part
   * - a33-eco1
     - ``flow/eco.tcl`` of 06ef42a (``ECO_ROUND=1``, ``ECO_GLOBAL=full``,
       ``ECO_CLOCK_LEAF_LIMIT=600``, ``ROUTE_THREADS=8``)
     - run a33's ``route/routed.odb`` and the slow and fast SPEF of its
       sign-off's timing part

Run a33's detailed route
------------------------

The detailed route ended with no violation after iteration 16 (the
router's count per iteration: 65,466, 44,128, 41,432, 7,217, 1,128, 323,
207, 175, 86, 75, 41, 2, 2, 1, 1, 1, 0) in 78.5 minutes on 8 threads
(run a32: 131.9 minutes, run a29: 301.5). The finishing stage, without an
antenna round, reported::

   Detailed routing left 0 DRC markers
   [INFO ANT-0002] Found 180 net violations.
   corner clock            wns_ns       tns_ns  failing    hold_ns
   slow   core_clk         -0.320       -1.912       17      0.324
   fast   core_clk          0.000        0.000        0      0.005
   core_clk at the slow corner: mean arrival 4.025 ns, 443 port registers from -0.132 to +0.130 ns of it

Run a32's finishing stage had read -0.701 ns on 39 endpoints and 324
antenna nets. The target check (``scripts/check_targets.tcl`` on
``route/routed.odb``)::

   FAIL utilization 44.2% (825573 um2 of cells in 1869791 um2 free), target 42%
   ok   254 south, 18 west, 2 east and no north pins; west and east pins reach 81.4 um at most
   ok   core_clk at the slow corner: insertion delay 3.827 to 4.216 ns, skew 0.389 ns
   ok   core_clk at the fast corner: insertion delay 1.489 to 1.698 ns, skew 0.209 ns

The clock tree meets the plan's 0.6 ns of skew and 4.5 ns of insertion
at the slow corner for the first time on a routed layout (run a32: skew
0.620 ns, insertion up to 4.499 ns).

Sign-off's timing part on run a33's routed layout
--------------------------------------------------

::

   PASS  parasitics   3 of 3 items passed
   PASS  routing      5 of 5 items passed
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.53836 ns (at least 0), u_core.u_pipeline.u_equalizer.mean[20]$_DFFE_PP_/Q to u_core.u_pipeline.u_equalizer.table_slope[13]$_DFFE_PP_/D; 112 of 19071 endpoints miss, by 14.1 ns in all
   OPEN  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 2546 pins over; worst wire19329/A 1.683 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 10 pins over; worst u_mix_bank0.u_macro/dout1[5] 106.6 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 3 pins over; capacitance at typical and fast: 9 and 7 pins
   OPEN  antenna      180 nets break an antenna rule
   FAIL  clocks       14 of 16 items passed
         fail slew/func/tt_025C_1v80: 226.64 ps (at most 150), u_core.u_pipeline.g_send[0].u_send.csb1$_DFF_PN1_/CLK; 7 of 8944 pins over
   figures: wire_length_um=4.0005e+06 setup_slack_ns=-0.53836 hold_slack_ns=0.010736

Hold passes at every corner in both modes (run a32: -0.019 ns at fast on
a scan path), and the port registers lie within 0.162 ns of the mean
arrival. Setup at the slow corner is 0.32 ns better than run a32's
(-0.861 ns) on as many endpoints (112 against 110), and the SRAM
capacitance misses fall from 63 pins to 10. The worst path is no longer
an SRAM path: ``u_equalizer.mean[20]`` drives 18 loads through a
``buf_16`` (376.6 fF), two ``buf_2`` rebuffers (0.86 and 0.63 ns) and two
``mux4`` stages (1.28 and 1.89 ns, the second driving 84.7 fF), and its
capture register's clock arrives 0.67 ns before the launch register's
(3.79 against 4.47 ns through the tree's two halves).

The clock miss is new. All seven pins hang on one leaf net,
``clknet_leaf_479_core_clk_pin``: its ``clkbuf_16`` stands at x 1,156 um
and its seven registers at x 1,473 to 1,883 um (``u_mix_bank0``'s
``dout1_q[20..22]``, three ``unit_tag_valid`` registers and
``g_send[0].u_send.csb1``), 756 um from the driver at the farthest. The
ECO's repair does not touch clock nets, so commit 06ef42a gives the ECO
a step that splits such leaf nets (``flow/clock_leaves.tcl``): on this
layout three leaf nets have a load beyond 600 um (``leaf_479``,
``leaf_491`` and ``clone_33``); the step moves two drivers and adds four
copies, and a dry run after it finds none left.

Run b06's finishing stage and sign-off's timing part
----------------------------------------------------

Without an antenna round the finishing stage ended (its round had
stopped with ``DRT-1231`` in the session before)::

   Detailed routing left 0 DRC markers
   [INFO ANT-0002] Found 374 net violations.
   slow   core_clk         -1.797      -63.317      336     -0.004
   fast   core_clk          0.000        0.000        0     -0.048
   core_clk at the slow corner: mean arrival 4.850 ns, 443 port registers from -0.494 to +0.577 ns of it, 8 beyond 0.40 ns

Sign-off's timing part::

   PASS  parasitics, routing
   FAIL  slack        35 of 42 items passed
         fail setup/func/ss_100C_1v60: -2.1565 ns, u_core.u_pipeline.g_send[2].u_send.send_gain[2]$_DFF_P_/Q to u_core.u_pipeline.g_send[2].u_send.u_send_multiplier.partial_low[31]$_DFF_P_/D; 305 of 19104 endpoints miss, by 99.85 ns in all
         fail hold/func/ss_100C_1v60: -0.084633 ns, u_core.u_memory_arbiter.context2_din0[25]$_DFFE_PP_/Q to u_context2.u_macro/din0[25]; 2 endpoints
         fail hold/func/ff_n40C_1v95: -0.038459 ns, a scan path in g_send[1]'s multiplier; 5 endpoints (the same in shift mode)
   FAIL  electrical   slew at slow 2,483 pins (worst u_mix_bank3.u_macro/din0[21] 3.42 ns), capacitance 75 pins
   FAIL  antenna      374 nets
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 0.62942 ns (at most 0.5), 5 of 443 port registers over
         fail slew/func/tt_025C_1v80: 385.54 ps (at most 150), u_core.u_pipeline.g_slot[1].preset[267]$_DFFE_PP_/CLK; 14 of 8944 pins over

The target check on run b06's routed layout::

   FAIL utilization 52.1% (852324 um2 of cells in 1634646 um2 free), target 48%
   FAIL core_clk at the slow corner: insertion delay 4.296 to 5.443 ns, skew 1.147 ns
   ok   core_clk at the fast corner: insertion delay 1.689 to 2.175 ns, skew 0.486 ns

The worst setup path runs inside one send unit: an ``xnor2_2`` drives a
101.9 fF net at 1.94 ns of slew, and the launch register's clock arrives
0.46 ns after the capture register's. Revision B's tree reaches 5.4 ns of
insertion where revision A's stops at 4.2 ns, through copies of branch
drivers that carry up to 452 fF (``clkbuf_clone_11_core_clk``).

ECO rounds routed on a whole new global route
---------------------------------------------

No earlier ECO round had routed to the end: each took the incremental
global routes as the guides of its detailed route, and run a32-eco1's
whole detailed route held 3,189 of its 4,088 markers at one channel
mouth after nine iterations. From commit 5b89520 the ECO removes every
signal wire after legalizing the repair, routes the whole repaired
netlist globally again with the routing stage's 15 congestion
iterations, saves the detailed route before its antenna rounds, and
mends a ``DRT-1231`` stop after diodes (it drops the diodes within 3 um
of the cell and routes that cell's nets again).

Run a33-eco1 (revision A)
~~~~~~~~~~~~~~~~~~~~~~~~~

The round read run a33's routed database with the slow and fast SPEF of
sign-off's timing part. Its clock-leaf step (commit 06ef42a) split three
leaf nets (two drivers moved, four copies placed among their loads).
``repair_design`` resized 440 cells and added 29 buffers; setup repair
ended at -0.144 ns in its own estimate (113 cells resized up); hold
repair added 16 cells, and the hold session, which reads the SPEF,
reported setup -0.341 ns on 21 endpoints at the slow corner and no hold
miss in either mode at any corner. Repair took 4.1 minutes and changed
1,912 nets.

The whole global route took 2.5 minutes and overflowed by 43 (met2 2,
met3 36, met4 5). The whole detailed route ended with no violation after
iteration 10 (65,107, 42,863, 39,312, 6,642, 967, 322, 131, 60, 40, 28,
0) in about 74 minutes on 8 threads, the first ECO route of this project
to end. 414 nets then broke the antenna rule; the first antenna round
placed diodes (47 could not be legalized and were dropped) and routed
1,574 nets again to no violation, the second found 55 nets (38 diodes
dropped), and 41 nets remain over the rule. Routing, with both antenna
rounds, took 177.7 minutes::

   The ECO's routing left 0 DRC markers
   41 nets break the antenna rule
   Corner slow, clock core_clk: WNS -0.899 ns, TNS -24.200 ns, 55 failing endpoints, hold -1.124 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold -0.448 ns
   Corner slow, clock core_clk: latency 3.624 to 6.126 ns, skew 2.501 ns
   core_clk at the slow corner: mean arrival 4.016 ns, 443 port registers from -0.124 to +0.147 ns of it

The clock-leaf step broke the tree. The worst hold path at the slow corner
(OpenROAD with the round's own SPEF) captures at ``u_mix_bank0.u_macro``
through ``clkdly_1176_core_clk`` (``clkdlybuf4s25_2``), which drove 223 fF
at 1.778 ns of slew: the step had hung two copies of
``clkbuf_leaf_491_core_clk_pin`` on that delay cell's output net, one of
them placed among its loads 822 um away (398 um across and 424 um down). The step's copies now stand
beside their drivers, as the clock-tree stage places its own (commit
3f0ef2c), and the step is off by default: with placement estimates at the
typical corner the worst slew of the 23 pins of the three nets went from
0.199 to 0.189 ns, which does not show that it mends sign-off's miss.

The whole sign-off run of this layout was started and stopped after the
ECO's own report: with 2.5 ns of skew it could not pass, and the session
had no time left for another round. Its GDS was written
(``flow/gds.py``). The layout is not the one to sign off; the next round
starts again from run a33's routed database, without the clock-leaf step
or with the corrected one.

Run b06-eco1 (revision B)
~~~~~~~~~~~~~~~~~~~~~~~~~

The round read run b06's finished database with the slow and fast SPEF
of its sign-off's timing part (setup -2.157 ns). ``repair_design``
resized 523 cells and added 148 buffers in 691 nets; setup repair reached
-0.510 ns in its own estimate (522 resized, 32 gates cloned, 150 pin
swaps), and the hold session read setup -0.867 ns on 399 endpoints and
no hold miss after 41 hold buffers. Repair took 5.2 minutes and changed
3,293 nets. The whole global route took 3.6 minutes and overflowed by 465
(met1 36, met2 221, met3 56, met4 152; the routing stage's first route of
run b06: 216). The whole detailed route ended with no violation after
iteration 22 in about 184 minutes on 7 threads. 549 nets then broke the
antenna rule; the first antenna round dropped 153 diodes that could not be
legalized and was routing again when the session ended, so the round has
no finished database.

Sign-off's timing part on the whole detailed route saved before the
antenna rounds (``-D layout=eco/round1_detailed``)::

   PASS  parasitics, routing
   FAIL  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -3.273 ns (at least 0), u_context2.u_macro/dout0[14] to u_context2.dout0_q[14]$_DFF_P_/D; 198 of 19104 endpoints miss, by 78.25 ns in all
   FAIL  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 1281 pins over; worst _096518_/A2 7.447 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 77 pins over; worst wire28904/X 407.6 fF (at most 81.49)
   FAIL  antenna      549 nets
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 0.59756 ns (at most 0.5), 5 of 443 port registers over
         fail slew/func/tt_025C_1v80: 335.72 ps (at most 150), u_core.u_pipeline.g_slot[1].preset[267]$_DFFE_PP_/CLK; 15 of 8944 pins over

Hold now passes at every corner in both modes and the slew misses fall
from 2,483 pins to 1,281, but setup is worse than before the round
(-3.273 against -2.157 ns) on fewer endpoints (198 against 305), and the
worst slew reaches 7.4 ns. The new global route, with more than twice the
routing stage's overflow, routed nets that the repair had sized on the
old routes along longer paths; revision B's floorplan and clock tree
(skew 1.147 ns, insertion up to 5.443 ns) remain the causes to address
before another ECO.

What follows
------------

- Revision A: an ECO round on run a33's routed database without the
  clock-leaf step (or with the corrected one after a routed trial), then
  GDS and a whole sign-off run. Setup at the slow corner is -0.538 ns
  before the ECO, whose repair reached -0.144 to -0.341 ns in its own
  estimates; the equalizer's ``mean`` to ``table_slope`` paths also lose
  0.67 ns to the skew between the tree's two halves.
- The far clock leaf comes from the clock-tree stage: in run a33's
  ``cts/cts.odb`` ``clkbuf_leaf_479_core_clk_pin`` already stands at x
  1,156 um with its seven registers at x 1,460 to 1,883 um, so the stage's
  own step that moves branch drivers to their loads does not reach leaf
  drivers. Mending it there, before the tree is balanced, keeps the ECO
  clear of clock edits.
- Antenna: two rounds after the ECO's route left 41 nets in revision A,
  mostly where diodes could not be legalized next to their pins.
- Revision B: its tree (insertion up to 5.4 ns, branch copies loaded up
  to 452 fF) and the global-route overflow of its repaired netlist come
  before another ECO round.
