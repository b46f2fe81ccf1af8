Whole sign-off run of run a15
=============================

This is the first whole ``signoff run`` of revision A on a routed and
streamed database. It judged the layout of run a15 (run record a15: the
detailed router's first pass over a global route that overflowed, no
antenna repair), streamed by ``make gds``, with both modes (``func`` and
``shift``) at the slow, typical and fast corners. The run was started by
``make signoff SIGNOFF_ARGS=--record`` at commit 2628a6a on eight cores,
and the own checks followed it.

Result
------

The verdict was ``SIGNOFF FAIL``: routing, antenna, drc, lvs, slack,
clocks, electrical and goals failed, and rtl was open on its pending row.
The layout misses had no pending rows when the run started, because they
were not known yet. Each now has one with its figure. The same run,
repeated on the same layout and GDS with the pending list of commit d7bc677
(``signoff run signoff/narrows_ame.toml -j 8 -D layout=route/routed``),
ended as follows, with the record check passing against ``runs/signoff.csv``:

::

   SIGNOFF OPEN narrows_ame (not signed off): 21 passed; open: rtl, routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, bench, coverage, mutants
     - pass
     -
   * - gatesim
     - pass, 18 of 18
     - every run from three random starts and all ones, on the synthesized
       and the final netlist, after the stalls case was fixed
   * - equiv, structure, crossings, grid, placement, macros, parasitics,
       corners, constrained, exceptions, sdc, power, ir
     - pass
     -
   * - rtl
     - open: 2,824 registers differ
     - flip-flop names from synthesis (below)
   * - routing
     - fail: 18 rule kinds
     - a first-pass detailed route over overflow
   * - antenna
     - fail: 907 nets
     - no antenna repair
   * - electrical
     - fail: 5,284 slew pins at the slow corner
     - long detoured nets, no repair after routing
   * - slack
     - fail: setup -3.93 ns, hold -0.71 ns (func, slow)
     - wire detours and clock skew; missing shift-mode exceptions
   * - clocks
     - fail: port registers 1.11 ns from the mean
     - clock nets through the overflow
   * - drc
     - fail: 21 rules (m1.2 10,874, m2.2 7,660, m3.2 3,293)
     - the router's first pass over overflow; the GDS matches the database
   * - lvs
     - fail: 1,983 shorts, 52,303 wires on the SRAMs' inner met1
     - routes through the macros' obstructions along the overflow
   * - goals
     - fail: die_area_um2 row mismatched
     - the pending row named the goal, not its item ``die_area_um2/min``
   * - record
     - written (17 figures in ``runs/signoff.csv``)
     -

Figures
-------

::

   FAIL  slack        36 of 48 items passed, 431 s
           fail setup/func/ss_100C_1v60: -3.9309 ns (at least 0), u_core.u_pipeline.unit_tag_first[18]$_DFFE_PP_/Q to u_core.u_pipeline.u_filter_volume.difference[14]$_SDFFCE_PN1P_/D; 949 of 17490 endpoints miss, by 970.7 ns in all
           fail hold/func/ff_n40C_1v95: -0.3438 ns (at least 0), u_core.u_fetch.buffer[400]$_DFF_P_/Q to u_core.u_memory_arbiter.access_flight[1]$_DFF_PN0_/SCD; 60 of 17484 endpoints miss, by 3.926 ns in all
           fail removal/shift/ss_100C_1v60: -1.1757 ns (at least 0), core_rst_n to u_core_reset_sync.stage1$_DFF_PN0_/RESET_B; 100 of 548 endpoints miss, by 52.28 ns in all
           fail hold/shift/ss_100C_1v60: -2.9409 ns (at least 0), u_register_bridge.request$_DFFE_PN0P_/Q to u_register_bridge.u_request_sync.stage1$_DFF_PN0_/D; 68 of 17488 endpoints miss, by 114.3 ns in all
   FAIL  clocks       12 of 16 items passed, 872 s
           fail port_skew/func/ss_100C_1v60/core_clk: 1.1075 ns (at most 0.5), u_core.u_sequencer.strobe_current$_DFF_PN0_/CLK at 5.495, mean 4.388; 2 of 443 port registers over
   PASS  ir           2 of 2 items passed, 943 s
   PASS  gatesim      18 of 18 items passed, 907 s

Diagnosis
---------

Routing, antenna, electrical, the setup and clock misses all follow from
the overflow of the global route. The detailed router left shorts and
spacing markers where the global route had more wires than tracks, long
nets detour round the macros and exceed the slew limit, and the clock nets,
routed on met3 and met4 through the same channels, arrive up to 1.1 ns from
their mean. These misses need a floorplan whose channels carry the wire
(run record a15), not repair on this layout.

Two misses have causes of their own:

- The shift mode's removal and hold misses lie on the raw resets, on the
  register bridge's synchronizer inputs and request fields, and on the AHB
  write data into them. ``func.sdc`` bounds the resets and crossings with
  maximum delays and leaves them without hold checks, with a written reason;
  ``shift.sdc`` does not, so the shift mode times an asynchronous reset and
  the clock-domain crossings as if they were synchronous. The flow repairs
  hold with the functional constraints only, so port hold in shift mode is
  not repaired either.
- The ``rtl`` check could not pair 316 registers of the netlist with the RTL,
  and the registers fed by them then differ. Synthesis names each
  flip-flop after the net that ``opt_clean -purge`` keeps, which is often a
  parent's (the resampler's ``history`` is named ``tap_operand_a`` after the
  pipeline's net). Renaming before the purge was shown on a netlist-only
  database to leave no register unmatched and none differing, with 603
  points decided by 64 random runs of 20,000 cycles only (the Booth
  multipliers' partial products and the resampler's accumulator). It
  renames the AHB slave's and the bridge's registers that the constraints
  name, so the change is set aside (commit 071f91c) until they follow.

Own checks
----------

``make signoff`` then ran the own checks on the same layout:

::

   SCAN SHIFT PASS: build/route/routed.odb, six chains of 1419 1419 1418 1418 1418 1418 flip-flops (185 s)
   XCHECK PASS: build/synth/narrows_ame.v (22 s)
   FAIL utilization 48.2% (795417 um2 of cells in 1651068 um2 free), target 42%
   ok   254 south, 18 west, 2 east and no north pins; west and east pins reach 607.0 um at most
   FAIL core_clk at the slow corner: insertion delay 3.699 to 5.336 ns, skew 1.637 ns; insertion delay above 4.5 ns, skew above 0.6 ns
   FAIL core_clk at the fast corner: insertion delay 1.474 to 2.194 ns, skew 0.720 ns; skew above 0.6 ns
   ok   fabric_clk at the slow corner: insertion delay 1.400 to 1.586 ns, skew 0.186 ns

The target check fails on utilization and on the core clock tree, both
pending rows. The SDC limits slew only by a design-wide maximum transition,
which sign-off's electrical check already measures on the clock paths at
every corner and mode, so the target check sets no clock-path slew target
of its own. Sign-off gives 767,775 um2 of cells (``cell_area_um2``), the
own check 795,417 um2, because the plan counts every cell but fill and
decap, tap cells included.

Not run
-------

The hand-off views and the ECO stage were not run on this layout, because
it is not fit to hand off or to patch.
