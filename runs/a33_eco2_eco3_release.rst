Runs a33-eco2, a33-eco3 and b06 for release 1.0: the ECO on revision A with and without useful skew, and revision B's whole sign-off run
========================================================================================================================================

This record follows "Runs a33, a33-eco1 and b06-eco1". It covers two ECO
rounds on run a33's routed layout (revision A), one without a clock step
(a33-eco2) and one with the new useful-skew step and the clock-leaf move
(a33-eco3), the whole sign-off runs of their layouts, the whole sign-off
run of run b06's routed layout (revision B), and the hand-off views of the
layouts that release 1.0 is declared from.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Flow
     - Input
   * - a33-eco2
     - ``flow/eco.tcl`` of 3f0ef2c (``ECO_ROUND=1``, ``ECO_GLOBAL=full``,
       ``ECO_CLOCK_LEAF_LIMIT=0``, ``ROUTE_THREADS=8``), with revision
       A's defaults of bffa695
     - run a33's ``route/routed.odb`` and the slow and fast SPEF of its
       sign-off's timing part (record "Runs a33, a33-eco1 and b06-eco1")
   * - a33-eco3
     - ``flow/eco.tcl`` of 8dcc8e4 with ``ECO_USEFUL_SKEW=1
       ECO_CLOCK_LEAF_LIMIT=700 ECO_CLOCK_LEAF_FORM=move
       ROUTE_THREADS=7``, otherwise as a33-eco2
     - the same
   * - a33-eco2 and a33-eco3 sign-off
     - ``signoff run signoff/narrows_ame.toml -j 6`` (whole run) on each
       round's ``eco/eco.odb`` and GDS
     - each round's layout
   * - b06 sign-off
     - ``signoff run signoff/narrows_ame_revb.toml -j 4 -D
       layout=route/routed`` (whole run)
     - run b06's ``route/routed.odb`` (finished without an antenna round,
       record "Runs a33, a33-eco1 and b06-eco1") and its GDS
   * - b06 hand-off
     - ``flow/views.tcl`` of 8dcc8e4, each step (common, slow, typical,
       fast, func, shift) in a session of its own, with
       ``VIEWS_DB=build/rev_b/route/routed.odb``
     - run b06's ``route/routed.odb``

Two steps for the ECO
---------------------

Useful skew (``flow/useful_skew.tcl``, ``ECO_USEFUL_SKEW=1``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run a33's routed layout sign-off's worst path,
``u_equalizer.mean[20]`` to ``table_slope[13]`` (-0.538 ns at the slow
corner), loses 0.67 ns to the skew between the tree's two halves, and the
ECO's repair in run a33-eco1 stopped at -0.195 ns on that endpoint in its
own estimate. A first reading of the failing endpoints' leaves, with
sign-off's slow and fast SPEF, found the capture leaves of the worst
paths early and with slack to spare on their launch side::

   clknet_leaf_508_core_clk_pin   10 loads   2 failing worst -0.538 | launch-side setup 7.143709 | driver above clkdly_1193_core_clk
   clknet_leaf_621_core_clk_pin   11 loads   2 failing worst -0.529 | launch-side setup 9.932404 | driver above clkdly_1301_core_clk
   clknet_leaf_67_core_clk_pin    16 loads   5 failing worst -0.416 | launch-side setup 6.441421 | driver above clkdly_756_core_clk
   clknet_leaf_66_core_clk_pin    12 loads   4 failing worst -0.363 | launch-side setup 6.839563 | driver above clkdly_755_core_clk
   clknet_leaf_154_core_clk_pin   10 loads   3 failing worst -0.350 | launch-side setup 0.700089 | driver above clkdly_843_core_clk

Every one of those leaves hangs below one of the clock-tree stage's delay
cells. The step swaps that delay cell for a slower master of the stage's
own list, and where the slowest single master falls short, adds a second
delay cell in front of the leaf, each measured by the timer with the
loaded parasitics. It keeps the leaf within 0.1 ns above the latest
leaf's mean arrival (so that insertion and skew grow by 0.1 ns at most),
0.3 ns of setup on the launch side, and the capture side's hold (at least
0.08 ns, or what it had). On run a33's routed layout, before any repair,
it changed 49 cells on 67 leaves (report
``eco/reports/round1/useful_skew.rpt``)::

   worst slack max -0.538   ->  -0.386
   tns max -14.104          ->  -5.702
   clkbuf_leaf_508_core_clk_pin  worst -0.538 ns, arrival 4.196 ns: clkdly_1193_core_clk dlygate4sd1_1 -> dlymetal6s6s_1+clkbuf_2, +0.179 ns (needed 0.638); launch-side setup 7.144 -> 6.965 ns, hold 0.168 -> 0.095 ns
   clkbuf_leaf_66_core_clk_pin   worst -0.363 ns, arrival 4.162 ns: clkdly_755_core_clk dlygate4sd1_1 -> dlymetal6s6s_1+dlygate4sd1_1, +0.432 ns (needed 0.463)
   clkbuf_leaf_154_core_clk_pin  worst -0.350 ns, arrival 4.443 ns: clkdly_843_core_clk dlymetal6s2s_1 -> dlymetal6s4s_1, +0.153 ns (needed 0.450); launch-side setup 0.700 -> 0.547 ns

Leaf 508 stops at +0.179 ns on its hold margin, and leaves already near
the latest arrival (154, 128, 148) on the 0.1 ns bound. The figures are
the timer's with the routed parasitics of every net but the new ones
between two delay cells, which are short.

The far clock leaf (``ECO_CLOCK_LEAF_FORM=move``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clknet_leaf_479_core_clk_pin``, whose seven registers missed the
clock-pin slew (226.64 ps at typical, at most 150), is fed by
``clkdly_1163_core_clk`` (a ``clkbuf_2``) on the branch net of
``clkbuf_clone_76_core_clk`` at x 1,160 um, whose other two loads stand at
x 1,905 to 1,928 um. The clock-tree stage's balancing had moved the leaf
and its delay cell west, to room for the delay cell, 317 to 756 um from
its registers in the row channel between ``u_mix_bank0`` and
``u_mix_bank3``. Two other forms were tried first with placement
estimates (slow corner, mean arrival at the seven registers):

- a ``clkbuf_16`` among the loads behind the leaf driver (applied to the
  13 leaf nets beyond 500 um): one stage more, and ``u_mix_bank0``'s
  ``dout1_q[20]`` became the tree's latest register at 4.487 ns in the
  clock-skew report (the latest before was 4.038 ns); not taken;
- the delay cell upsized to ``clkbuf_16`` and the leaf moved among its
  loads: 4.10 to 4.31 ns as well; not taken.

The move form takes the leaf and its delay cell to the centre of the
loads' box, (1,684, 596) um, 23.1 um outside the branch net's box, so
that the branch net gains a short stub and the weak delay cell keeps a
short net. Placement estimates cannot judge it (they gave every pin of
the net one slew, 0.295 ns before and 0.243 ns after, and an arrival of
4.33 ns after), so it was judged on the routed layout of run a33-eco3
below.

Run a33-eco2: the ECO without a clock step
------------------------------------------

The round read run a33's routed database with sign-off's slow and fast
SPEF, as run a33-eco1 did, without its clock-leaf step. Its repair was
run a33-eco1's: setup repair ended at -0.144 ns in its own estimate, and
the hold session, which reads the SPEF, reported -0.341 ns on 21
endpoints; hold repair added 16 cells; the round changed 1,902 nets.
The whole global route took 2.8 minutes and overflowed by 36 (met2 1,
met3 14, met4 21). The whole detailed route ended with no violation
after iteration 12 (64,538, 41,954, 39,262, 6,672, 956, 190, 126, 58, 22,
14, 7, 7, 0). 399 nets then broke the antenna rule; the first antenna
round dropped 26 diodes that could not be legalized and routed again to
no violation, the second found 42 nets, dropped 39 diodes, and its route
stood at one violation from its 4th to its 20th iteration (about three
minutes each) before it ended with none. Routing took 192.2 minutes in
all::

   The ECO's routing left 0 DRC markers
   27 nets break the antenna rule
   Corner slow, clock core_clk: WNS -0.888 ns, TNS -5.204 ns, 16 failing endpoints, hold 0.304 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold 0.050 ns
   core_clk at the slow corner: mean arrival 3.970 ns, 443 port registers from -0.073 to +0.150 ns of it, 0 beyond 0.40 ns

The target check on ``eco/eco.odb``::

   FAIL utilization 44.6% (833547 um2 of cells in 1869791 um2 free), target 42%
   ok   core_clk at the slow corner: insertion delay 3.802 to 4.125 ns, skew 0.323 ns
   ok   core_clk at the fast corner: insertion delay 1.482 to 1.675 ns, skew 0.192 ns

Run a33-eco3: the ECO with useful skew and the far leaf moved
-------------------------------------------------------------

The round's clock steps moved ``clkbuf_leaf_479_core_clk_pin`` and its
delay cell among their loads and changed 49 delay cells on 67 leaves, as
above. Setup repair then began at -0.450 ns on 45 endpoints (run
a33-eco2: -0.612 ns on 87) and ended at -0.087 ns in its own estimate;
the hold session reported -0.106 ns on 5 endpoints (run a33-eco2: -0.341
ns on 21), and hold repair added 19 cells. The round changed 1,764 nets.
The whole global route took 2.5 minutes and overflowed by 31 (met2 2,
met3 16, met4 13); the whole detailed route ended with no violation after
iteration 14 (63,862, 42,133, 38,861, 6,526, 1,033, 331, 165, 81, 58, 52,
27, 8, 7, 7, 0) on 7 threads, and the round saved it in
``round1_detailed.odb``.

Its antenna rounds did not end:

- The first round's final placement check failed with ``DPL-0011``
  (``Padding check failed (1). _099225_``: a diode inside that cell's
  one-site padding) and ended the ECO. Commit 34011c2 drops such diodes,
  and lets a round start again from its whole detailed route
  (``ECO_RESUME=detailed``).
- Resumed so, the round dropped the one diode and went on, but its route
  stopped twice with ``DRT-1231`` (a clock gate's ``CLK`` pin in
  ``g_slot[0].u_slot_gate``, then ``mix_out_data[22]``'s ``RESET_B`` with
  no diode within 3 um) and then stood at 6,502 violations from its 9th to
  its 64th iteration. That run was stopped (by its process id).
- The round was then finished from ``round1_detailed.odb`` without
  antenna rounds (``ECO_ANTENNA_ROUNDS=0``, commit 8f1d989). It wrote its
  database, netlists and SPEF and stopped at its last report, the port
  clocks, whose procedures the resumed path had not sourced (mended in
  8f1d989); the GDS and sign-off were made from the files it had written.
  Its line "The ECO's routing left 6502 DRC markers" counts the stopped
  run's marker file, not this route, which had none (sign-off's routing
  and DRC checks below).

::

   382 nets break the antenna rule
   Corner slow, clock core_clk: WNS -0.643 ns, TNS -2.421 ns, 7 failing endpoints, hold 0.264 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold 0.049 ns

The target check on ``eco/eco.odb``::

   FAIL utilization 44.3% (828181 um2 of cells in 1869791 um2 free), target 42%
   FAIL core_clk at the slow corner: insertion delay 3.681 to 4.289 ns, skew 0.608 ns; skew above 0.6 ns
   ok   core_clk at the fast corner: insertion delay 1.454 to 1.717 ns, skew 0.263 ns

Against run a33's routed layout (3.827 to 4.216 ns) the latest insertion
rose by 0.073 ns, within the useful-skew step's 0.1 ns bound, and the
earliest fell by 0.146 ns; which register arrives earliest now was not
read. The skew misses the plan's 0.6 ns by 8 ps.

Whole sign-off runs of both rounds
----------------------------------

Both whole runs (``signoff run signoff/narrows_ame.toml -j 6``, about 40
minutes each, side by side) pass lock, design, size, structure, bench,
coverage, mutants, gatesim, equiv, rtl, grid, placement, crossings,
macros, parasitics, corners, routing, DRC, LVS, power, IR drop, SDC,
constrained, exceptions and goals (25 checks). Against run a33's routed
layout (sign-off's timing part, record "Runs a33, a33-eco1 and
b06-eco1"):

.. list-table::
   :header-rows: 1

   * - Figure
     - a33 routed
     - a33-eco2
     - a33-eco3
   * - setup at slow, func
     - -0.538 ns, 112 endpoints, 14.1 ns in all
     - -1.126 ns, 54 endpoints, 11.9 ns
     - -0.847 ns, 18 endpoints, 4.24 ns
   * - hold, worst of all corners and modes
     - passes (0.011 ns)
     - passes (0.074 ns)
     - passes (0.057 ns)
   * - slew pins over 0.75 ns at slow / typical / fast
     - 2,546 / 3 / not read
     - 1,163 / 71 / not read
     - 1,129 / 39 / 12
   * - capacitance pins over at slow
     - 10
     - 20
     - 16
   * - antenna nets
     - 180
     - 27
     - 382
   * - clock-pin slew at typical
     - 226.64 ps, 7 pins
     - 211.99 ps, 7 pins
     - passes
   * - clock check
     - fails
     - open (clock-pin slew)
     - passes every item
   * - utilization (target check)
     - 44.2% (825,573 um2)
     - 44.6% (833,547 um2)
     - 44.3% (828,181 um2)
   * - sign-off's cell area, wire length, power at typical
     - not run, 4.00 m, not run
     - 804,840 um2, 4.01 m, 171.1 mW
     - 799,470 um2, 4.00 m, 171.1 mW

Run a33-eco3's verdict::

   OPEN  antenna      0 of 1 items passed
         fail nets: 382 nets break an antenna rule: _000197_ on met2 at wire20038/A (ratio 551.08, at most 400.00), ...
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 1129 pins over; worst wire24321/A 4.122 ns (at most 0.75), load_slew26610/X 4.118 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 16 pins over; worst load_slew26610/X 226 fF (at most 81.49), wire26607/X 132.4 fF (at most 81.49)
   OPEN  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.84651 ns (at least 0), u_core.u_pipeline.u_equalizer.mean[21]$_DFFE_PP_/Q to u_core.u_pipeline.u_equalizer.table_slope[12]$_DFFE_PP_/D; 18 of 19071 endpoints miss, by 4.238 ns in all
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row narrows_ame:clocks: remove the row
   OPEN  record       7 of 18 items passed
   figures: cell_area_um2=7.9947e+05 wire_length_um=4.0021e+06 power_mw=171.05 setup_slack_ns=-0.84651 hold_slack_ns=0.056532
   SIGNOFF FAIL narrows_ame (not signed off): 25 passed; failed: clocks; open: antenna, slack, electrical, record

The clock check fails only on its pending row, which the layout no longer
needs: the far leaf's move mended the clock-pin slew, and the row is
removed. Run a33-eco2's verdict is ``SIGNOFF OPEN`` with antenna, slack,
clocks (the same seven pins, 211.99 ps), electrical and record open.

What the rounds show:

- The ECO's repair improves the count of failing endpoints and their sum,
  but not the worst path, which both rounds made worse than the routed
  layout. In run a33-eco3 sign-off's worst path starts at
  ``u_equalizer.mean[21]``, whose ``sdfxtp_4`` now drives 305 fF at
  1.35 ns of slew (1.658 ns of delay) into ``wire24600``::

     7  304.9829    1.3496    1.6584    6.0613 ^ u_core.u_pipeline.u_equalizer.mean[21]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
    12  243.7525    0.3870    0.8606    6.9219 ^ wire24600/X (sky130_fd_sc_hd__buf_16)
     1    8.6845    0.0910    0.1988   15.8734 ^ clkdly_skew_0_core_clk/X (sky130_fd_sc_hd__clkbuf_2)
    10   40.5723    0.0954    0.2472   16.1206 ^ clkbuf_leaf_508_core_clk_pin/X (sky130_fd_sc_hd__clkbuf_16)
                                      -0.8465   slack (VIOLATED)

  The repair sized and buffered that net with wire-load estimates: the
  nets that it changes have no parasitics in its session
  (``EST-0027``), so it saw -0.087 ns where the route gives -0.847 ns.
  The next step for setup is a repair on parasitics of the global routes
  of the changed nets (``estimate_parasitics -global_routing`` in the
  incremental routing), not another round on the same estimates.
- The useful skew held: the capture leaf of the worst path keeps its
  second delay cell (``clkdly_skew_0``), the number of failing endpoints
  fell from 54 to 18 and their sum from 11.9 to 4.24 ns between the two
  rounds, and the tree's skew grew to 0.608 ns in the target check.
- Run a33-eco2's two antenna rounds took the antenna nets from 399 to 27,
  and run a33-eco3, without rounds, kept 382.

Release 1.0 takes run a33-eco3's layout for revision A: it is the only
layout of the project on which every check but antenna, slack,
electrical and record passes, and it has the fewest failing endpoints.
Its antenna nets are the price of the rounds that did not end; run
a33-eco2's layout, with 27 antenna nets but setup -1.126 ns and the
clock-pin slew missed, is kept as the alternative in this record.

Revision B: the whole sign-off run of run b06's routed layout
--------------------------------------------------------------

Revision B's best layout is still run b06's routed database, finished
without an antenna round; its one ECO round (run b06-eco1) read worse
setup before its antenna rounds (-3.273 against -2.157 ns) and did not
end. Its whole sign-off run took 39.8 minutes on four jobs::

   PASS  lock, design, size, structure, crossings, grid, equiv, placement, bench, parasitics,
         corners, coverage, constrained, exceptions, sdc, macros, lvs, power, routing, ir, drc,
         gatesim, rtl, mutants, goals
   FAIL  antenna      0 of 1 items passed
         fail nets: 374 nets break an antenna rule: ... _002346_ on met3 at u_core.u_pipeline.g_slot[0].preset[267]$_DFFE_PP_/D (ratio 1907.27, at most 400.00) ...
   FAIL  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 2483 pins over; worst u_mix_bank3.u_macro/din0[21] 3.42 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 75 pins over; worst u_core.u_pipeline.g_send[3].u_send.din0[21]$_DFF_P_/Q 458.9 fF (at most 341.5)
   FAIL  slack        35 of 42 items passed
         fail setup/func/ss_100C_1v60: -2.1565 ns (at least 0), u_core.u_pipeline.g_send[2].u_send.send_gain[2]$_DFF_P_/Q to u_core.u_pipeline.g_send[2].u_send.u_send_multiplier.partial_low[31]$_DFF_P_/D; 305 of 19104 endpoints miss, by 99.85 ns in all
         fail hold/func/ss_100C_1v60: -0.084633 ns (at least 0), u_core.u_memory_arbiter.context2_din0[25]$_DFFE_PP_/Q to u_context2.u_macro/din0[25]; 2 of 19098 endpoints miss
         fail hold/func/ff_n40C_1v95: -0.038459 ns (at least 0), ... partial_high[13]$_DFF_P_/Q to ... partial_high[14]$_DFF_P_/SCD; 5 of 19098 endpoints miss
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/ss_100C_1v60/core_clk: 0.62942 ns (at most 0.5), u_core.u_pipeline.u_equalizer.stored_mean[14]$_DFFE_PP_/CLK at 5.586, mean 4.957; 5 of 443 port registers over
         fail slew/func/tt_025C_1v80: 385.54 ps (at most 150), u_core.u_pipeline.g_slot[1].preset[267]$_DFFE_PP_/CLK; 14 of 8944 pins over
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for narrows_ame_revb: run once with --record, and commit it
   figures: cell_area_um2=8.2688e+05 wire_length_um=4.4508e+06 power_mw=182.79 setup_slack_ns=-2.1565 hold_slack_ns=-0.084633
   SIGNOFF FAIL narrows_ame_revb (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record

It is revision B's first whole sign-off run. DRC with the kit's deck and
LVS pass on revision B for the first time, as do ``rtl``, gate-level
simulation, IR drop and power (182.8 mW at typical on the workload,
against revision A's 172.6 mW in run a32). Its misses are now rows of
``signoff/pending`` under ``narrows_ame_revb``, so that a later run of
this layout ends OPEN rather than FAIL. Their causes are those of the
record before: the tree's insertion of 5.4 ns through branch copies that
carry up to 452 fF, which puts the port registers out of the window and
the launch of the worst path 0.46 ns after its capture, and long nets
into ``u_mix_bank3`` whose buffers the finishing stage's repair does not
reach.

Hand-off views of revision B
----------------------------

Each step of ``flow/views.tcl`` ran in a session of its own on run b06's
routed database, and all six ended with status 0 in 4 minutes. The
Liberty check of ``make check-handoff`` (``scripts/check_liberty.tcl``)
passes at the three corners::

   PASS build/rev_b/handoff/narrows_ame__ss_100C_1v60.lib: cell narrows_ame names all 274 signal pins with their directions
   PASS build/rev_b/handoff/narrows_ame__tt_025C_1v80.lib: cell narrows_ame names all 274 signal pins with their directions
   PASS build/rev_b/handoff/narrows_ame__ff_n40C_1v95.lib: cell narrows_ame names all 274 signal pins with their directions

The clock-to-output delay of ``mix_out_data[1]`` at the smallest load of
the table is 5.98, 3.30 and 2.13 ns at the slow, typical and fast
corners, against 4.85, 2.68 and 1.76 ns in revision A's views of run a29:
revision B's tree is longer.

Hand-off views of revision A and the pin comparison
---------------------------------------------------

The same six steps on run a33-eco3's ``eco/eco.odb`` ended with status 0
in 3 minutes, and the Liberty check passes::

   PASS build/rev_a/handoff/narrows_ame__ss_100C_1v60.lib: cell narrows_ame names all 274 signal pins with their directions
   PASS build/rev_a/handoff/narrows_ame__tt_025C_1v80.lib: cell narrows_ame names all 274 signal pins with their directions
   PASS build/rev_a/handoff/narrows_ame__ff_n40C_1v95.lib: cell narrows_ame names all 274 signal pins with their directions

Clock to ``mix_out_data[1]`` at the smallest load: 4.96, 2.74 and 1.80 ns
at the slow, typical and fast corners. ``scripts/compare_pins.py`` on the
two release layouts' DEFs::

   Comparing the south, west and east pins of .../build_a33e3/rev_a/eco/narrows_ame.def and .../build_b06/rev_b/route/narrows_ame.def
   Pin comparison passed: 274 pins identical in name, layer and rectangle

Whole sign-off runs with the release commit's configuration
-----------------------------------------------------------

Both release layouts were run again as a whole with commit 971053d's
configuration and pending rows (revision A's unused clocks row removed,
revision B's rows added), with ``-j 6`` and ``-j 4`` side by side, in about
43 and 46 minutes; every figure is as above::

   SIGNOFF OPEN narrows_ame (not signed off): 26 passed; open: antenna, slack, electrical, record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF OPEN narrows_ame_revb (not signed off): 25 passed; open: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
