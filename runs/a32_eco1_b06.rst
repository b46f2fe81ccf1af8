Runs a32-eco1 and b06: sign-off of run a32's routed layout, its ECO, and revision B with its crowded spots capped
==================================================================================================================

This record follows "Runs a29-eco1, a31, a32 and b05". It covers the
sign-off runs of run a32's routed layout, the first ECO round on it, a
trial that moves the SRAMs' capture registers in the ECO, and run b06,
revision B placed and routed with density caps at the spots where run
b05's router left its markers.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Flow
     - Input
   * - a32 sign-off (timing part)
     - ``signoff run signoff/narrows_ame.toml -j 6 -D layout=route/routed
       --only parasitics,slack,clocks,electrical,antenna,routing``,
       configuration of 64393d5
     - run a32's ``route/routed.odb`` (flow 6962120, the same stages as
       67809cc's defaults for revision A)
   * - a32 sign-off (whole)
     - ``signoff run signoff/narrows_ame.toml -j 4 -D layout=route/routed``,
       configuration of 64393d5, GDS by ``flow/gds.py`` from the routed DEF
     - the same layout
   * - a32-eco1
     - 67809cc (``ECO_ROUND=1``, ``ECO_REROUTE=all``, ``ROUTE_THREADS=8``)
     - run a32's ``route/routed.odb`` and the slow and fast SPEF of the
       timing part of its sign-off (``signoff_routed/parasitics``)
   * - capture trial
     - f3b9f6a's ``flow/capture.tcl`` with ``CAPTURE_LIMIT=150``, in a copy of
       the ECO that stops before routing
     - as a32-eco1
   * - b06
     - 64393d5 with ``SPOT_WINDOWS="1880 460 1990 620 1880 960 1990 1210
       700 940 910 1120" SPOT_DENSITY=35 CTS_SPOT_RESERVE=0.4
       ROUTE_THREADS=7`` (67809cc's defaults for revision B)
     - run b05's power-grid database (floorplan of f4efc9a, netlist of
       d0937b5)

Sign-off's timing of run a32's routed layout
--------------------------------------------

The timing part of a sign-off run (five minutes for the extraction and
timing, eight in all) read run a32's routed layout as follows::

   PASS  parasitics   3 of 3 items passed
   PASS  routing      5 of 5 items passed
   OPEN  slack        37 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.86086 ns (at least 0), u_register_bridge.core_address[11]$_DFFE_PP_/Q to u_core.u_memory_arbiter.context2_din0[30]$_DFFE_PP_/D; 110 of 19071 endpoints miss, by 22.69 ns in all
         fail hold/func/tt_025C_1v80: -0.007393 ns, u_core.u_pipeline.g_slot[0].biquad_state[52]$_DFFE_PP_/Q to u_core.u_pipeline.g_slot[1].biquad_state[52]$_DFFE_PP_/SCD; 1 of 19065 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.019436 ns, the same path; 2 of 19065 endpoints miss, by 0.02761 ns in all
         (and the same two hold misses in shift mode)
   OPEN  electrical   9 of 19 items passed
         fail slew/func/ss_100C_1v60: 2251 pins over; worst wire22327/A 1.363 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 63 pins over; worst u_context2.u_macro/dout0[11] 96.39 fF (at most 27.56)
         fail slew/func/tt_025C_1v80: 47 pins over; fail capacitance at typical and fast: 63 and 58 pins
   OPEN  antenna      324 nets break an antenna rule; worst _006323_ on met3 (ratio 2085.38, at most 400.00)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row narrows_ame:clocks: remove the row

Against run a29's routed layout (whole sign-off run, record "Runs a29 and
b05"), setup at the slow corner is 0.27 ns better (-0.861 against -1.128
ns, 110 against 127 endpoints); hold misses by 0.019 ns at fast on one
scan path, where run a29 passed by 0.014 ns; and the clock check passes
in full: the clock-pin slew is 141 ps at typical (at most 150; run a29:
294 ps), and the port registers lie within 0.332 ns of the mean arrival at
the slow corner (at most 0.5). The run's clock figures are skew 0.658 ns
and mean latency 4.302 ns at the slow corner. Its wire is 4,068,498 um
(met1 1,512,236, met2 1,379,727, met3 762,232, met4 414,302) with 616,985
vias.

The five worst setup paths are two kinds. Four start at
``u_register_bridge.core_address[11]`` and cross the die to
``context2_din0`` and the sequencer's store words through about 16 wire
and slew buffers (-0.861 to -0.602 ns). The fifth is
``u_context2.u_macro/dout0[17]`` to ``u_context2.dout0_q[17]`` (-0.699
ns): the SRAM launches its read data on the falling clock edge, so the
path has half a period, and its capture register stands 1,104 um from the
pin, in the voice cluster beside the logic that reads it, behind 21 wire
buffers. The SRAM outputs' capacitance misses are the same kind: a
``dout`` pin that drives a long net.

OpenROAD's own extraction of the same layout in the finishing stage read
-0.701 ns at the slow corner: sign-off's extraction reads 0.16 ns worse.
The ECO therefore repairs on sign-off's parasitics, which make now
produces with a sign-off run of the parasitics check alone on the routed
layout (commit 67809cc).

The target check (``scripts/check_targets.tcl`` on ``route/routed.odb``)::

   FAIL utilization 44.3% (827718 um2 of cells in 1869791 um2 free), target 42%
   ok   254 south, 18 west, 2 east and no north pins; west and east pins reach 81.4 um at most
   FAIL core_clk at the slow corner: insertion delay 3.879 to 4.499 ns, skew 0.620 ns; skew above 0.6 ns
   ok   core_clk at the fast corner: insertion delay 1.522 to 1.809 ns, skew 0.286 ns

The insertion delay meets the plan's 4.5 ns; the skew misses 0.6 ns by
0.020 ns (run a29: 0.901 ns with OpenROAD's ``report_clock_skew``; the
finishing stage's 1.039 ns for run a32 is that command's figure, which
counts the pessimism between any two registers, where the target check
takes the spread of the registers' arrivals).

First ECO round on run a32's routed layout (a32-eco1)
-----------------------------------------------------

The round read run a32's routed database and the slow and fast SPEF of
sign-off's timing part; its first report equals sign-off's::

   Corner slow, clock core_clk: WNS -0.861 ns, TNS -22.826 ns, 116 failing endpoints, hold 0.129 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold -0.019 ns

Its repair took 4.6 minutes::

   [INFO RSZ-0034] Found 596 slew violations.
   [INFO RSZ-0036] Found 64 capacitance violations.
   [INFO RSZ-0039] Resized 479 instances.
   [INFO RSZ-0038] Inserted 152 buffers in 618 nets.
   [INFO RSZ-0094] Found 115 endpoints with setup violations.
   [INFO RSZ-0051] Resized 181 instances: 181 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 34 instances.
   [INFO RSZ-0049] Cloned 5 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |     181 |        0 |      5 |    34 |    +0.0% |   -0.323 |       -9.9 |       -0.3 |      1 | u_context2.dout0_q\[17\]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 22 hold buffers.
   The ECO changed 2349 nets; removed the wires of 2168
   Removed the wires of the other 66264 nets, to route the whole netlist again on its global routes

The register-access paths were repaired; what is left is the capture
register ``u_context2.dout0_q[17]`` (-0.323 ns in the repair's own
figures, -0.345 ns on 22 endpoints in the hold session's copy, which
estimates the new nets from the placement). Setup repair does not move a
register, so it cannot shorten a half-period path whose register stands a
millimetre from its pin. Hold passed with 50 ps to spare in both modes at
the three corners after the 22 hold buffers.

The SRAMs' capture registers, and a trial that moves them in the ECO
--------------------------------------------------------------------

A script run in this session (OpenROAD's Python on run a32's
``route/routed.odb``, not committed) followed each of the 576 SRAM output
pins through buffers to its loads: 133 have a load farther than 200 um
from the pin, nearly all of them the pin's one capture register. Among
them are 24 of ``u_context2``'s 32 ``dout0_q`` registers (339 to 1,256
um; seven beyond 800 um, west in the voice cluster beside their readers),
all 32 of ``u_mix_bank0``'s ``dout1_q`` registers (431 to 690 um: the
port's pins are on the macro's north edge, and the registers stand south
of the macro beside the mix output), 12 of ``u_coeff``'s ``dout1_q`` and 3
of ``u_context1``'s ``dout0_q``, and ``u_mix_bank1``'s too. Many of these
nets also carry ten to twenty antenna diodes. The floorplan keeps one row
free along each macro edge in the center row channels for capture and
write registers, and the placer put these registers elsewhere.

``flow/capture.tcl`` (commit f3b9f6a) is an ECO trial: for each SRAM output
pin whose net ends, through buffers, at exactly one register farther than
``CAPTURE_LIMIT`` from the pin, it removes the buffers and diodes and
places the register just outside the macro's halo beside the pin. A copy
of the ECO that stops before routing ran it on the same inputs as
a32-eco1 with ``CAPTURE_LIMIT=150``:

- Run while the incremental global routing was active, ``remove_buffers``
  stopped with ``GRT-0703`` ("No segment was found in the routing that
  connects to the pin position"); the step now runs before
  ``global_route -start_incremental`` and drops the changed nets' wires.
- It moved 141 registers. The repair's setup at the slow corner, in the
  hold session's figures, went from -0.345 ns (22 endpoints) to -0.110 ns
  (23 endpoints).
- The legalization then moved cells up to 382 um: the rows along the
  macro edges were full, and ``u_context2.dout0_q[30]`` went to the
  macro's east side.
- The moved registers' output nets, now up to 1,250 um long, carry no
  parasitics in the repair (``EST-0027``, "no estimated parasitics. Using
  wire load models."), and repair left them unbuffered. Estimated from the
  placement, setup at the slow corner was -1.969 ns (152 endpoints), the
  worst path from ``u_context2.dout0_q[30]`` to
  ``u_core.u_pipeline.g_slot[1].biquad_state[30]``. Each moved register's
  scan input still comes from its old neighbourhood.

The trial stays off (``CAPTURE_LIMIT`` unset). The cause lies in the
floorplan and placement: the capture registers need room along the macro
edges, and the placer needs to hold them there from global placement on,
so that repair buffers their output nets, which have a whole period.

The ECO's detailed route (a32-eco1)
-----------------------------------

With every signal net's wires removed, the round routed the repaired
netlist again on the global routes of its incremental global routing (8
threads)::

   iteration       0      1      2      3     4     5     6     7     8
   a32-eco1    79190  53568  50500  14696  6783  5175  4596  4363  4088
   a32 (whole) 67364  45834  43501   9077  1905   977   538   468   369

The marker reports after iterations 6 and 8 (4,596 and 4,088 markers) put
3,182 and 3,189 of them in the 100 um square x 700 to 800, y 600 to 700
um, nearly all within x 720 to 780, y 620 to 680 um, met1 and met2 shorts
and spacing above all (after iteration 6: 1,487 met1 shorts, 917 met2
shorts, 299 and 274 spacing markers on met1 and met2). That is the mouth
of the row channel between ``u_command_list`` and ``u_coeff`` where it
meets the voice channel, the third spot where run a32's own route had its
last 58 markers. The count there did not fall from iteration 6 to 8 while
the rest fell from 1,414 to 899. The round was stopped after iteration 8,
three hours after it started (at 17:06), since it could not end in this
session.

The repair did not crowd that spot: a copy of the ECO that stops before
routing wrote its legalized database, and the 60 um square x 720 to 780,
y 620 to 680 um holds the same 220 cells as run a32's routed database
(fill cells left out; 49% and 50% of the square, which the macro's halo
partly covers). The difference from run a32's own route therefore lies in
the routing: the ECO's guides come from the incremental global routing of
the routed database, not from a whole global route. Two changes follow
from this for the next round, neither tried yet: a third density window at
that mouth (about x 680 to 820, y 560 to 720 um) from global placement on,
and a whole global route of the repaired netlist ahead of the ECO's whole
detailed route.

Whole sign-off run of run a32's routed layout
---------------------------------------------

``flow/gds.py`` wrote the GDS from run a32's routed DEF, and a whole
sign-off run (``-j 4``, 40 minutes, configuration of 64393d5) read it::

   PASS  lock, design, size, structure, equiv, coverage, bench, placement, parasitics, corners, grid, power, lvs,
         crossings, constrained, exceptions, sdc, routing, ir, macros, gatesim, drc, mutants, rtl
   OPEN  electrical   9 of 19 items passed
   OPEN  slack        37 of 42 items passed
   OPEN  antenna      0 of 1 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row narrows_ame:clocks: remove the row
   FAIL  goals        8 of 9 items passed
         fail pending/die_*: nothing fails under the pending row narrows_ame:goals:die_*: remove the row
   OPEN  record       7 of 18 items passed
   figures: ... synth_cells=59707 die_area_um2=4.6308e+06 core_area_um2=4.5339e+06 cell_area_um2=7.9901e+05
            wire_length_um=4.0685e+06 power_mw=172.63 period_ns=12.195 setup_slack_ns=-0.86086 hold_slack_ns=-0.019436
            timed_endpoints=39047 exceptions=24 excepted_endpoints=266
   SIGNOFF FAIL narrows_ame (not signed off): 24 passed; failed: clocks, goals; open: antenna, slack, electrical, record

The electrical, slack and antenna items are those of the timing part
above. DRC (the kit's deck) and LVS pass on this layout as on run a29's.
The clock check passes in full, so its pending row goes. The goals check
fails only on its pending row for the die goals, which CI needs, since CI
runs without a layout: a whole run measures the die goals and passes them,
and then reports the row as unused. That row could never have let a whole
run pass. The configuration now takes a name suffix (commit of this
record), CI runs as ``narrows_ame-ci``, and the row is narrowed to that
name.

Room for the registers along the macro edges
--------------------------------------------

A second script of this session (OpenROAD's Python on run a32's routed
database, not committed) counted, for each macro edge, the registers that
drive the macro's input pins through buffers (write registers) and those
that its output pins reach through buffers (capture registers), and the
width of those registers:

.. list-table:: Registers of each macro edge and their width (run a32)
   :header-rows: 1

   * - Macro, edge
     - Write registers
     - Capture registers
     - Width of the registers (um), edge 683 um
   * - ``u_context0``, ``u_context1``, ``u_context2``, south
     - 34 each
     - 32 each
     - 661, 645, 685
   * - ``u_coeff``, south; north
     - 36; 2
     - 32; 32
     - 703; 335
   * - ``u_command_list``, south (edge 480 um)
     - 33
     - 32
     - 634
   * - ``u_mix_bank0`` to ``u_mix_bank3``, north
     - 2 each
     - 32 each
     - 332 to 367
   * - ``u_mix_bank0`` to ``u_mix_bank3``, south
     - 36 each
     - none
     - 349 to 382

Each macro edge in the center row channels keeps one free row, between
the macro's halo and the channel's hard blockage. The mix banks' north
edges need about half of such a row for their 32 capture registers, so
``u_mix_bank0``'s registers would fit where its ``dout1`` pins are; the
placer put them south of the macro, beside the mix output that reads
them, 431 to 690 um from the pins. ``u_context2``'s south edge, which
faces the channel above ``u_mix_bank3``, needs 685 um of registers for its
one 683 um row, so it cannot hold them all. The plan's single row of
capture and write registers along each center-channel edge is therefore
too small for the context and coefficient memories' port 0, and the
placer holds no register there. Both need a change from placement on: a
second row (or the channel's end in the voice channel) for the context
memories' port 0, and capture registers held beside their pins while the
placer spreads the rest. That change would move the registers' long wires
to their output nets, which have a whole period.

Run b06: revision B with three crowded spots capped
---------------------------------------------------

Run b06 places revision B again from run b05's power-grid database (same
floorplan and netlist) with three density windows, drawn where run b05's
router left its markers (record "Runs a29-eco1, a31, a32 and b05"): the
mix channel beside the north-east corner of ``u_mix_bank0``
(x 1,880 to 1,990, y 460 to 620 um), the mix channel beside the row
channel above ``u_mix_bank2`` and ``u_mix_bank3`` (x 1,880 to 1,990,
y 960 to 1,210 um), and the mouth of the row channel above ``u_coeff``
(x 700 to 910, y 940 to 1,120 um). The settings are run a32's otherwise,
and the detailed router runs on 7 threads, beside the ECO of revision A.
``scripts/spot_fill.py`` on the clock-tree databases:

.. list-table:: Cells in the three windows after the clock trees, percent of the window
   :header-rows: 1

   * - Run
     - x 1,880 to 1,990, y 460 to 620 um
     - x 1,880 to 1,990, y 960 to 1,210 um
     - x 700 to 910, y 940 to 1,120 um
     - Bins over 70, 80, 90%
   * - b05
     - 63
     - 56
     - 59
     - 872, 302, 26
   * - b06
     - 35
     - 32
     - 30
     - 822, 294, 24

OpenROAD's figures at the slow corner::

   Placed   b06  Clock core_clk: WNS -1.650 ns, TNS -30.294 ns, 81 failing endpoints
                 Utilization 46.3% (target 48%), highest cluster 51.9% (limit 60%)
            b05  Clock core_clk: WNS -2.928 ns, TNS -11.945 ns, 74 failing endpoints
   Trees    b06  Corner slow, clock core_clk: WNS -0.840 ns, TNS -9.733 ns, 23 failing endpoints, hold 0.358 ns
                 Corner slow, clock core_clk: latency 3.884 to 4.520 ns, skew 0.636 ns
            b05  Corner slow, clock core_clk: WNS -0.124 ns, TNS -0.141 ns, 2 failing endpoints, hold 0.310 ns
                 Corner slow, clock core_clk: latency 4.004 to 4.643 ns, skew 0.639 ns

Run b06's global-routing stage (commit 64393d5's, 65 minutes)::

   First global route   b06  overflow 216 (met1 1, met2 57, met3 113, met4 45), 5,572,640 um
                             Corner slow, clock core_clk: WNS -1.560 ns, TNS -683.111 ns, 1450 failing endpoints
                             Corner slow, clock core_clk: latency 3.943 to 5.301 ns, skew 1.358 ns
                        b05  overflow 124 in the route that the stage kept (196 in its first)
   After repair         b06  WNS -0.922 ns, TNS -49.600 ns, 247 failing endpoints; hold 0.052 ns at fast
                        b05  WNS -0.649 ns, 226 endpoints
   Antenna              b06  933 nets over the rule, 3,620 diodes, 231 after them
                             (repair_antennas stopped with GRT-0232, routing congestion too high)
                        b05  933, 253
   Final (diodes, hold) b06  WNS -1.801 ns, TNS -76.974 ns, 287 failing endpoints; hold -0.039 ns at fast (149 hold cells)
                             Corner slow, clock core_clk: latency 3.938 to 5.302 ns, skew 1.365 ns
                        b05  WNS -1.299 ns, 252 endpoints; hold -0.075 ns at fast; skew 1.287 ns

The caps emptied the three spots as they did revision A's, but the global
route of revision B overflows as before, and its clock skew on the global
routes is 1.36 ns against 0.64 ns with estimated wires, as in run b05
(1.29 to 1.45 ns): in revision B the clock tree's routed wires, not the
spots, set the skew, and its latency reaches 5.3 ns against the plan's
4.5 ns. That is the next cause to find in revision B.

Run b06's detailed route (7 threads, commit 64393d5's stage), against run
b05's::

   iteration       0      1      2      3     4     5     6     7     8    9   10   11   12 ...  15
   b06         79122  53132  50609  12874  4234  2397  1587  1127   784  665  343  131  122 ...  111
   b05         82113  57427  53876  16031  6197  4246  2945  2435  2150 1809 1097  862  703 ...  389

and on to the end::

   iteration      16   17   18   19   20   21 ... 26   27 ... 31   32 ... 34   35   36   37
   b06           109  109   48   38   20   19 ... 19    7 ...  6    3 ...  3    2    2    0

The route ended with no router violation after iteration 37, in 194.9
minutes on 7 threads (a run that was beside revision A's ECO and sign-off
runs for most of its time), with 4,450,828 um of wire and 645,297 vias.
It is revision B's first detailed route of the current netlist without a
violation (run b05 stood at 389 after iteration 15 and 5.5 hours). The
marker report after iteration 12 (122 markers) held 109 at x 1,800 to
2,000, y 500 to 600 um, beside the north-east corner of ``u_mix_bank0``,
partly outside the capped window; the router cleared them in 25 more
iterations.

``scripts/compare_pins.py`` compared the pins of run a32's routed DEF
with a DEF written from run b06's ``route/detailed.odb``
(``scripts/write_def.tcl``); the finishing stage does not move pins::

   Pin comparison passed: 274 pins identical in name, layer and rectangle

The finishing stage (one antenna round and fill, as make runs it for
revision B) found 374 nets over the antenna rule on the detailed routes,
put diodes in (192 of them dropped because they could not be legalized,
``repair_antennas`` stopped with ``DPL-0036``), removed the wires of the
1,468 nets with diodes and routed them again. Four minutes into that
route the router stopped::

   [ERROR DRT-1231] Pin u_core.u_mix_output.mix_out_data\[7\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: finish.tcl, 48 DRT-1231

so run b06 has no finished database. The stage is to place the diodes
without taking a neighbour's pin access, or to leave the antennas to the
ECO as revision A does (``ANTENNA_ROUNDS=0``); neither was run.

Run a33: capture registers at their pins from global placement, and a third window
-----------------------------------------------------------------------------------

Run a33 places revision A again from run a32's power-grid database with
run a32's settings and two changes, each from a cause found above
(commit b44787f's flow)::

   SPOT_WINDOWS="1880 480 1990 590 720 960 910 1140 680 560 820 720" SPOT_DENSITY=35 CTS_SPOT_RESERVE=0.4
   PLACE_CAPTURE_LIMIT=150

The third window covers the channel mouth where the ECO's route stalled;
``PLACE_CAPTURE_LIMIT`` moves each SRAM capture register that global
placement left farther than 150 um from its pin to the macro edge beside
it, ahead of the scan stitching. The step moved 144 registers: 97 of the
mix banks' ``dout1_q`` (31, 32, 7 and 27 of banks 0 to 3), 19 of
``u_coeff``'s ``dout1_q``, 24 of ``u_context2``'s and 3 of
``u_context1``'s ``dout0_q``, and one of ``u_command_list``'s. After the placement stage's repair and
legalization no SRAM output pin has a load farther than 200 um (run a32:
131 pins), and the third window holds 20% of cells after the trees (run
a32: 41%). OpenROAD's figures at the slow corner::

   Placed   a33  Clock core_clk: WNS -0.437 ns, TNS -11.130 ns, 102 failing endpoints
            a32  Clock core_clk: WNS -0.293 ns, TNS -10.015 ns, 129 failing endpoints
   Trees    a33  Corner slow, clock core_clk: WNS -0.123 ns, TNS -0.127 ns, 2 failing endpoints, hold 0.394 ns
                 Corner slow, clock core_clk: latency 3.527 to 4.111 ns, skew 0.584 ns
            a32  Corner slow, clock core_clk: WNS -0.024 ns, TNS -0.076 ns, 5 failing endpoints, hold 0.365 ns
                 Corner slow, clock core_clk: latency 3.611 to 4.211 ns, skew 0.600 ns

Placed utilization is 40.1% with the highest cluster at 46.8%, as in run
a32. The worst placed paths are the register-access path into
``context2_din0`` (-0.437 ns) and the mix banks' accumulation: from
``u_mix_bank2.dout1_q[3]``, now at the bank's north edge, to the send
unit's ``din0`` registers at its south edge (-0.430 ns). That path has a
whole period and crosses the macro's height, which before lay in the
half-period path from the pin; after the trees it is met with the rest
but for two endpoints. With estimated wires both runs stand within the
placed goal of -0.61 ns, and run a33's tree meets the plan's skew and
insertion budgets (0.584 ns, 4.111 ns).

Run a33's global-routing stage (commit 64393d5's, 30 minutes)::

   First global route   a33  overflow 17 (met2 2, met3 8, met4 7), 5,112,810 um
                             Corner slow, clock core_clk: WNS -0.969 ns, TNS -199.535 ns, 700 failing endpoints
                             Corner slow, clock core_clk: latency 3.602 to 4.282 ns, skew 0.680 ns
                        a32  overflow 16, 5,157,894 um, WNS -0.872 ns, 603 endpoints
   After repair         a33  WNS -0.512 ns, TNS -11.489 ns, 103 failing endpoints
                        a32  WNS -0.650 ns, 125 endpoints
   Antenna              a33  867 nets over the rule, 3,259 and 1,154 diodes, 41 after them
                        a32  962, 193
   Final (diodes, hold) a33  WNS -0.325 ns, TNS -10.940 ns, 106 failing endpoints; hold 0.054 ns at fast (21 hold cells)
                             Corner slow, clock core_clk: latency 3.602 to 4.287 ns, skew 0.685 ns
                        a32  WNS -0.688 ns, 150 endpoints; hold 0.050 ns at fast (134 hold cells); skew 0.828 ns
                        a29  WNS -0.501 ns, 190 endpoints; hold 0.072 ns at fast; skew 0.713 ns

On the global routes run a33 is the best revision A so far: setup 0.36 ns
better than run a32 and 0.18 ns better than run a29, skew 0.685 ns
against 0.828 ns, insertion within the plan's 4.5 ns, 41 nets over the
antenna rule after the diodes against 193, and a sixth of run a32's hold
cells. Its detailed route was not started: at about two hours it could not
end before this session's stop, which ends every run. ``PLACE_CAPTURE_LIMIT``
and the third window stay trial settings until a detailed route and a
sign-off run of run a33 confirm them.
