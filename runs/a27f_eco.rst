Runs a27f and b03: antenna round, ECO and sign-off of the floorplan by data flow
================================================================================

Run a27f takes run a27's detailed routes (revision A, commit cbbbe28)
through an antenna round whose diodes are routed, a first whole sign-off
run and the ECO stage. Run b03 continues revision B's detailed route from
its global routes (commit cbbbe28). The trials named here ran on copies of
the databases and changed no result.

.. list-table:: What each step changed
   :header-rows: 1

   * - Step
     - Commit
     - Change
   * - a27f finish
     - 1d4fef9
     - One antenna round (``ANTENNA_ROUNDS=1``); diodes that legalization
       cannot place are dropped, and the nets with diodes are routed again
   * - a27f sign-off of the routed layout
     - 453e16f (sign-off configuration and constraints as at 1d4fef9)
     - ``signoff run -D layout=route/routed`` with every check
   * - a27f ECO, round 1
     - 453e16f (the same commands as round 1 at d76e636)
     - Port-clock and clock-branch edits, repair of slew, capacitance,
       setup and hold, legalization of the changed cells, routing of the
       changed nets, antenna rounds
   * - b03 detail
     - cbbbe28
     - Detailed routing of revision B from run b03's global routes

Antenna round with the diodes routed (a27f)
-------------------------------------------

The round found the same 875 nets over the antenna rule as run a27, placed
diodes on them, dropped 71 that legalization could not place (beside the
SRAMs and in the full rows along the center column) and one beside a tie
cell, then removed the wires of the 1,275 nets with diodes and routed them
again. The router reached no violation in 14 iterations::

   iteration     0     1     2    3    4    5    6    7    8    9   10  11  12  13
   violations 12959  3192  2655  877  576  355  185  178  178  114   48  17   5   0

The stage took 57 minutes with routing, fill and extraction. 108 nets stay
over the antenna rule (113 pins), from 875. OpenROAD's extraction of the
routed layout gives, at the slow corner, setup -0.532 ns (78 endpoints),
and hold -0.101 ns at the fast corner; the port registers lie from -0.405 to
+0.654 ns of the mean clock arrival at the slow corner (99 beyond 0.40 ns).

Trials that changed no result
-----------------------------

- Antenna repair at global routing, on run b03's global routes:
  ``check_antennas`` found 913 nets over the rule. Jumpers
  (``repair_antennas -jumper_only``, three passes, 7.5 minutes) left 634, and
  one diode pass then placed 3,253 diodes, stopped in legalization
  (DPL-0036) and left 381. Neither beat the round after detailed routing,
  so routing keeps its order.
- The ECO on a copy of run a27's layout, stopped before routing: the
  legalizer kept 260 resized cells in place over their neighbours
  (DPL-0033), because the routed database holds its cells FIRM and the ECO
  locked only cells that were PLACED. Resized and new cells are now set
  PLACED and the others locked (commit 5c026c7); the next trial legalized
  819 cells without a fault.
- The first ECO run on run a27f's layout stopped at routing: the router
  refuses ``-bottom_routing_layer`` (DRT-0509), and the layers now come from
  ``set_routing_layers`` (commit 453e16f).

ECO, round 1 (a27f)
-------------------

The ECO read run a27f's routed layout with its extraction at both corners
(slow WNS -0.532 ns, fast hold -0.101 ns, skew 1.627 ns at the slow corner).
Its clock edits, each from the layout's data:

- ``advance_late_port_registers`` took out ``clkbuf_5_23_0_core_clk_regs``
  (0.378 ns), above the 97 mix output registers at +0.524 to +0.654 ns of the
  mean; their two branch buffers now hang on its input net.
- ``move_registers_off_branches`` moved
  ``u_core.u_pipeline.u_multiplier_array.g_multiplier[0].multiplier_b[6]``
  from a branch net, 672 um from its driver, to the nearest leaf net
  (run a27: 263 ps of clock-pin slew at the typical corner).

Repair then found 388 slew, 8 fanout and 85 capacitance violations
(resized 315 cells, 202 buffers in 453 nets), repaired setup to -0.074 ns
in its own estimate (115 resizes, 6 clones, 70 pin swaps), and hold in
both modes at three corners added 208 cells in 3.6 minutes. Legalization
moved the new and resized cells, and the ECO removed the wires of 1,774
of the 2,195 changed nets.

The router's iterations on the changed nets were slower than the full
route's, because the resized and new cells' pins lie under the routes of
nets that were not changed (4,333 met1 and 2,781 met2 shorts at iteration
4)::

   iteration     0      1      2      3     4     5     6     7     8
   violations 41849  20776  18648  12347  9786  7709  6818  6276  6001

Each iteration took 15 to 20 minutes beside the other runs, and the count
fell by 5 to 10% an iteration from the fourth on. The run was stopped by its
process id after nine iterations and about three hours, with 6,001
violations, because it could not end within the session and because the
synthesis fix of the ``rtl`` check (commit d0937b5) replaces the netlist
that it repairs. It has no sign-off figures. The shorts point at the cause:
the new and resized cells went into the gaps that the fill had held, under
met1 and met2 routes of nets that the ECO did not change, so the router
rips those nets up a few windows at a time. The next ECO should also remove
the wires of every net that crosses a changed cell, or repair before
detailed routing on the global routes' parasitics where it can.

Revision B's detailed route (b03)
---------------------------------

Revision B's detailed route reached no violation after 43 iterations and
240 minutes on eight threads, beside run a27f's stages, from run b03's
global routes (181 overflow before repair, setup -0.634 ns after it)::

   iteration     0     1     2     3    4    5    6   7   8   9  10  11  12  13  14  15  16  17
   violations 67432 48937 47042 12026 3992 2222 1122 955 839 691 291 217 166 159 159 122 105 371
   iteration    18  19  20  21 ... 27 ... 35 ... 42
   violations   99  59  13   9      3      1      0

The routes are 4.247 m long (met1 1.583, met2 1.381, met3 0.858, met4
0.426), with 616,627 vias. Its antenna round found 841 nets over the rule,
dropped 124 diodes that found no site and five beside tie cells, and then
stopped in check_placement (DPL-0033): one diode lay on the clock buffer
``clkbuf_leaf_274_core_clk_regs``, and the placement report names only the
buffer of such a pair, so the diode was not among those dropped. Commit
2f26948 reads the pairs from the verbose listing and drops those diodes too,
and the round was started again.

The repeated round dropped that diode and went on. Its router iterations on
the diodes' nets (16,110, 4,290, 3,610, 1,244, 869, 628, 521, 408 and 370
violations after iterations 0 to 8) had not ended when this record was
written, so revision B has no antenna, timing or sign-off figures yet.

Hand-off views of run a27f
--------------------------

The hand-off views were built from run a27f's routed layout, each step of
``flow/views.tcl`` in a session of its own (``VIEWS_DB`` set to the routed
database, seven minutes in all): the abstract LEF, both netlists, the south
pin order (254 pins, ``ahb_hsel`` first at x = 275.310 um), SPEF and a
Liberty timing model for each corner, and the SDC of each mode. The Liberty
check of ``make check-handoff`` passed for all three corners (each names all
274 signal pins). The clock-to-output of ``mix_out_valid`` is 5.58, 3.11
and 2.03 ns in the slow, typical and fast views, so no view carries another
corner's delays. The views come from the layout before the ECO.

Sign-off run of the routed layout (a27f)
----------------------------------------

The whole sign-off run of run a27f's routed layout (``signoff run
signoff/narrows_ame.toml -j 6 -D layout=route/routed``, 40 minutes beside
two routing runs, GDS streamed by ``flow/gds.py`` from the routed DEF) ends
as follows::

   PASS  lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
         crossings, placement, macros, grid, power, ir, corners, sdc, constrained,
         exceptions
   FAIL  rtl          fail registers: 546 of 8895 registers' next states differ from the RTL:
                      u_core.u_gain_loader.gain_flight_word[0], u_core.u_gain_loader.g_slot[0].words[0] ...
                      fail macros: 4 of 529 macro inputs differ from the RTL: u_mix_bank3.u_macro/web0 ...
   FAIL  routing      fail pending/*: nothing fails under the pending row narrows_ame:routing: remove the row
   FAIL  lvs          fail pending/*: nothing fails under the pending row narrows_ame:lvs: remove the row
   FAIL  parasitics   fail pending/*: nothing fails under the pending row narrows_ame:parasitics: remove the row
   OPEN  antenna      108 nets break an antenna rule: _006841_ on met3 ... (ratio 2205.72, at most 400.00)
   OPEN  drc          rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (1017.60, 123.50)
   OPEN  slack        setup/func/ss_100C_1v60: -0.72573 ns, u_core.u_pipeline.u_equalizer.mean[20] to
                      u_core.u_pipeline.u_equalizer.table_slope[15]; 161 of 18358 endpoints miss
                      hold/func/ff_n40C_1v95: -0.024699 ns, 6 endpoints; hold/func/tt_025C_1v80: -0.017761 ns, 2
   OPEN  clocks       port_skew/func/ss_100C_1v60/core_clk: 0.59123 ns (at most 0.5),
                      u_core.u_mix_output.mix_out_data[61] at 5.5, mean 4.908; 89 of 442 port registers over
                      slew/func/tt_025C_1v80: 294.25 ps (at most 150), multiplier_b[6]; 1 of 8944 pins over
   OPEN  electrical   slew/func/ss_100C_1v60: 2467 pins over; worst u_mix_bank3.u_macro/din0[12] 3.628 ns
                      capacitance/func/ss_100C_1v60: 84 pins over
   FAIL  goals        8 of 9 items passed: the die goals pass; the pending row is unused
   FAIL  record       runs/signoff.csv holds run a15's figures
   SIGNOFF FAIL narrows_ame (not signed off)

.. list-table:: Run a27f's sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - Routing
     - 0 of 69,702 signal nets open, no short, no rule fault, 608,338 vias
   * - LVS
     - clean: 241,396 instances, 70,327 nets and 276 ports compared (SRAMs
       as black boxes)
   * - DRC
     - one npc.2 marker
   * - Wire length
     - 4.031 m (met1 1.488, met2 1.333, met3 0.780, met4 0.430)
   * - Setup at the slow, typical and fast corners
     - -0.726, 2.478 and 3.390 ns (func)
   * - Hold at the slow, typical and fast corners
     - 0.114, -0.018 and -0.025 ns (func and shift)
   * - Clock skew, latency
     - 1.117 ns, 4.908 ns mean at the slow corner
   * - Power, IR drop
     - 162.3 mW at the typical corner on the workload, 0.053% (VPWR)
   * - Cell area
     - 787,713 um2 (sign-off); the target check counts 816,423 um2, 43.7%
       of the free area

Routing, LVS and parasitics pass in every item. Their pending rows are
removed. The die goals pass too, but their row stays, because CI's sign-off
run has no layout and cannot measure them.

The one DRC marker lies between ``_097286_`` (``o21ai_0``) and ``_099555_``
(``and2_0``), which abut at x = 1017.52 um in the row at y = 122.40 um. It
is the kit's npc spacing at a cell edge, which the flow already avoids for
tie cells with one site of padding. No fix is in yet.

The ``rtl`` check had not been run on this netlist before. Its last passing
run was on a global-placement database of an older RTL, before the gain
loader existed. The points that it could not prove are 512 unmatched words
of the gain loader's slots, 33 other unmatched registers of the memory
arbiter, pipeline and send units, 597 undecided products of the send
multipliers, one different register (``gain_flight_word[0]``), and 15
registers of the RTL without a partner. The cause lies in synthesis, which
folded the gain loader's three-word delay line into one widened word, and
commit d0937b5 fixes it (record "RTL check and the gain loader's delay
line"). The fix changes the netlist, so every stage after synthesis runs
again, and runs a27f and b03 keep the old netlist.

The center macros' SRAM read paths, which review finding R20 asks about,
have 2.224 ns of setup slack for ``u_mix_bank3``, 0.425 ns for
``u_context2`` and 1.057 ns for ``u_mix_bank0`` in func mode at the slow
corner (typical-only SRAM views, so these are estimates).
