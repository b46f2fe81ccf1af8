Runs a15 to a17: channel blockages, the flow SDC and the router's reserve
=========================================================================

These runs built the netlist of run a13 on its floorplan with the flow of
commit 25eedf9 plus the changes below, on four threads each, side by side.
They differ only in how the global placer spreads the cells:

.. list-table::
   :header-rows: 1

   * - Run
     - Global placement
   * - a15
     - density 0.65, channels across the center column at most 25% full
   * - a16
     - as a15, and routability-driven
   * - a17
     - density 0.55, channels across the center column at most 25% full

Cause
-----

Run a13's global route overflowed over the macros of the center column
(``u_coeff``, ``u_context1``, ``u_mix_bank0``) and in the channel above
``u_coeff``. Of the 1,150 nets whose pins lie on both sides of a line
through that column (x = 1,340 um), only 48 ran from one vertical channel
to the other; the other 1,102 ended on cells that the placer had put into
the row channels between the column's macros, which are also the only
horizontal tracks across the column. The placement blockages
(``center_channel_blockages`` in ``flow/regions.tcl``) bind the global
placer only and are removed before repair and legalization.

All three runs also read ``constraints/flow.sdc`` from repair onwards: the
functional constraints with ``scan_en`` left free, so that repair_design
buffers the scan enable (about 7,500 slew misses on it before) and
repair_timing fixes hold on the scan inputs, which the shift mode of
sign-off times.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - a13
     - a15
     - a16
     - a17
   * - Placed WNS / TNS (ns)
     - -3.78 / -189
     - -2.98 / -612
     - -3.25 / -653
     - -3.91 / -1,804
   * - Utilization after placement
     - 44.5%
     - 45.9%
     - 46.8%
     - 47.2%
   * - Highest region
     - 59.4%
     - 59.9%
     - 53.9%
     - 54.8%
   * - WNS after the tree and repair, slow (ns)
     - 0.00
     - -0.19
     - -0.12
     - -0.10
   * - Hold after repair, fast (ns)
     - 0.042
     - 0.016
     - 0.029
     - 0.029
   * - core_clk skew after the tree, slow (ns)
     - 1.51
     - 1.31
     - 1.46
     - 1.40
   * - Global-route wire length (m)
     - 6.10
     - 6.64
     - 7.05
     - 7.28
   * - Global-route overflow
     - 47,662
     - 42,212
     - 40,812
     - 45,426
   * - WNS with global routes, slow (ns)
     - -1.34
     - -3.17
     - -3.48
     - -2.12

Utilization rose by 1.4 to 2.7 points, because repair now buffers the scan
enable's tree and adds hold buffers on the scan paths. The blockages moved
the overflow but did not remove it, and spreading the cells lengthened the
wires by 9 to 19%.

The router's reserve
--------------------

The global route of run a15 was repeated from its clock-tree database with
other layer adjustments (the share of each layer's tracks that the global
router leaves to the detailed router), in ``flow/route.tcl`` through
``ROUTE_ADJUSTMENTS``:

.. list-table::
   :header-rows: 1

   * - Run
     - met1 / met2 / met3 / met4
     - Overflow
     - WNS (ns)
   * - a15
     - 0.45 / 0.35 / 0.10 / 0.10
     - 42,212
     - -3.17
   * - a15 g1
     - 0.25 / 0.20 / 0.10 / 0.10
     - 18,889
     - -2.51
   * - a15 g2
     - as g1, clocks on met1 to met4
     - 18,592
     - -2.38
   * - a15 g3
     - 0.15 / 0.15 / 0.05 / 0.05
     - 11,926
     - -2.93

Run g4 (as g1 with ``global_route -use_cugr``) routed in 21 s but left
46,180 nets with overflow, and run g5 (as g1 with 60 congestion iterations
in place of 15) ended at 22,675, worse than g1. Neither was taken further.

A larger outline
----------------

Run a18 placed the same netlist as run a15, with the same settings, on an
outline of 2,740 by 1,712.5 um (about the 42% outline of the cell area after
the tree, 2,722 by 1,701 um). The extra width went to the vertical channels
(305 and 276 um) and the extra height to the row channels (125 and 216 um).

.. list-table::
   :header-rows: 1

   * - Figure
     - a15
     - a18
   * - Utilization after placement
     - 45.9%
     - 39.5%
   * - Highest region
     - 59.9%
     - 58.0%
   * - Placed WNS / TNS (ns)
     - -2.98 / -612
     - -3.98 / -984
   * - WNS after the tree and repair, slow (ns)
     - -0.19
     - -0.27
   * - core_clk skew after the tree, slow (ns)
     - 1.31
     - 0.99
   * - Overflow, reserve 0.45 / 0.35 / 0.1 / 0.1
     - 42,212
     - 27,455
   * - Overflow, reserve 0.25 / 0.2 / 0.1 / 0.1
     - 18,889
     - 12,174

The larger outline removes about a third of the overflow at either reserve,
and shortens the clock tree's spread by a quarter, but does not reach a
route without overflow either.

What is left
------------

With every reserve, the overflow that remains lies over the macros, where
all four routing layers are blocked. The nets behind it are mostly two-pin
nets between wire buffers that repair_design put on the straight line
between a driver and its loads, and that legalization then moved to the two
sides of a macro (for example ``wire27408`` above ``u_coeff`` at y = 1,049
um driving ``wire27409`` below it at y = 608 um). Such a net needs a detour
of several hundred microns round the macro, which the global router does
not find in its search window. Repair that keeps buffers in the channels
that the wire will take, or a floorplan with wider channels, is needed.

Detailed route of run a15
-------------------------

The global route of run a15 g1 was routed in detail on eight threads with
``ROUTE_ITERATIONS=0 ANTENNA_ROUNDS=0``: the router's first pass only, no
antenna repair. Two longer attempts were stopped. With two repair
iterations and an antenna round, the markers went 119,400, 86,505 and
82,936, and the antenna round (902 nets, 900 diodes) then started the
router's passes over the whole block again at about 50 minutes a pass,
which did not fit the time left for the sign-off run. The layout below is
therefore the dirtiest of the three, and it was chosen only so that a whole
sign-off run could be made on a routed and streamed database.

::

   [INFO DRT-0199]   Number of violations = 119400.
   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0   9916      0   3657      0   4805      0   1632
   Short                0     13  49521    164  16880    430  17776    205   3500
   [INFO ANT-0002] Found 907 net violations.
   Corner slow, clock core_clk: WNS -2.893 ns, TNS -561.271 ns, 730 failing endpoints, hold -0.561 ns
   Corner fast, clock core_clk: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints, hold -0.478 ns
   Corner slow, clock core_clk: latency 3.514 to 5.602 ns, skew 2.088 ns

The wire length is 5.0 m (met1 1.93, met2 1.66, met3 1.05, met4 0.36 m)
with 640,623 vias. Shorts on met1 to met3 make up three quarters of the
markers, where the global route had left overflow. The routed picture is
``doc/routed.png``, and the global route's congestion map
``doc/a15_congestion.svg``.
