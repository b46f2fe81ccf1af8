Narrows-AME integration notes
=============================

Narrows-AME is delivered as one flat hard block, ``narrows_ame``, built from
sky130hd cells and nine SRAM macros. It is supplied from a met5 grid, and its
signal pins are on met2 (south edge) and met3 (west and east edges). The
block comes in two revisions with the same netlist. These notes give what the
chip around it must provide and how you take and rebuild the views of either
revision.

.. list-table::
   :header-rows: 1

   * - Revision
     - Outline (um)
     - Core
   * - A
     - 2,722 x 1,701.25
     - 10 um inside the outline
   * - B
     - 2,722 x 1,614.34
     - 10 um inside the outline

Revision B differs from revision A at its boundary only in its north edge,
which is 86.91 um further south. The south, west and east pins of both
revisions have the same names, layers and coordinates, measured from the
south-west corner of the outline: revision B's floorplan places them from the
pin file that revision A's floorplan writes. The north edge has no pins.
Inside, the macros of revision B stand in shorter row channels, and its
command-list SRAM stands at the west edge of its column, so the routing
obstructions of the two abstracts differ.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 82 MHz (12.195 ns)
     - Core, stream ports, ``frame_strobe`` and ``irq``
   * - ``fabric_clk``
     - 50 MHz (20 ns)
     - AHB-Lite port, asynchronous to ``core_clk``

In scan shift both clock pins are driven with one 25 MHz waveform, with
``scan_mode`` and ``scan_en`` high. In functional use ``scan_mode`` and
``scan_en`` must be tied low.

The clock trees are inside the block. The timing models contain each tree's
own latency from the clock pin to the registers, and no source latency, so
you add the latency of your tree up to the pin.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are asserted asynchronously and released
inside the block through two-stage reset synchronizers, which ``scan_mode``
bypasses. Each reset must be held low for at least 8 core cycles and at least
4 fabric cycles, whichever is longer (100 ns at the nominal clocks), and both
clocks must run during a reset (Narrows-AME interface, section Resets).

The AHB-Lite master must start its first transfer to this slave no earlier
than the third rising edge of ``fabric_clk`` after ``fabric_rst_n`` rises.
After a core reset the block answers ERROR until its core-ready flag has
crossed into the fabric domain, at most 3 core cycles plus 3 fabric cycles
after ``core_rst_n`` rises. The memories are undefined after a core reset, so
firmware must reload the context, coefficient and command-list memories before
it sets ``CTRL.ENABLE``.

Audio hub
---------

The hub must answer every accepted fetch request exactly once, in request
order, with ``fetch_rsp_voice`` equal to bits [23:18] of the request address,
within 64 core cycles of accepting the request. The block keeps
``fetch_rsp_ready`` high while it is out of reset. At the delivered size (5
multipliers) a latency above 37 cycles slows a pass at pitch ratio 4 but
changes no sample.

The hub's fetch and mix-output port logic must be reset with ``core_rst_n``.
A core reset abandons the frame in progress, with any drain under way. A hub
that kept its own state would answer requests made before the reset and wait
for the rest of a half-sent drain, which shifts every later voice and drain.
The block discards stale responses by these rules (Narrows-AME interface,
section Sample fetch).

Discard window
   For 64 core cycles after a core reset, counted from the first cycle in
   which ``fetch_rsp_ready`` is high, every response is accepted and silently
   discarded. The block issues no request in that time.

Stray response
   A response that arrives while no request is outstanding, outside the
   discard window, is accepted and discarded and sets
   ``IRQ_STATUS.STRAY_RESPONSE``.

Wrong voice tag
   A response whose tag differs from the voice of the oldest outstanding
   request is taken as that request's response with both samples replaced by
   zero, and sets ``IRQ_STATUS.TAG_ERROR``.

The discard window absorbs stale responses, but the block cannot
resynchronize a drain, so the hub's own reset cannot be left out.

Requests of a pass's first voice come only after the previous drain's last
transfer was accepted, so a submix return that the hub builds from that
drain's output can be served without holding a response back. The hub should
keep ``mix_out_ready`` high during a drain. Backpressure delays the drain and
the next pass, and five passes per frame hold only while the drains take
little more than their 512 cycles.

Port budgets
------------

The block is constrained with these delays outside its ports, measured from
the mean clock arrival at the block's registers (Narrows-AME plan, section
Timing budgets). Your logic and wires outside the block must meet the outside
figure.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Left inside the period
   * - Fetch request and response ports
     - ``core_clk``
     - 4.9 ns
     - 7.3 ns
   * - Mix output
     - ``core_clk``
     - 5.5 ns
     - 6.7 ns
   * - ``frame_strobe``
     - ``core_clk``
     - 6.1 ns
     - 6.1 ns
   * - ``irq``
     - ``core_clk``
     - 6.7 ns
     - 5.5 ns
   * - AHB-Lite
     - ``fabric_clk``
     - 9.0 ns
     - 11.0 ns
   * - Every port in scan shift
     - both at 40 ns
     - 10.0 ns
     - 30.0 ns

The inside figures are before the setup uncertainty (0.37 ns on
``core_clk``, 0.6 ns on ``fabric_clk``) and a 5% derate. Hold is checked with
50 ps of uncertainty. Inputs are assumed to be driven by
``sky130_fd_sc_hd__buf_2`` (the clocks by ``sky130_fd_sc_hd__clkbuf_8``), and
each output drives 15 fF. The raw resets are bounded to one core period and
have no hold check, because their release is resynchronized.

Pins
----

The south edge carries every wide interface in the hub's order, west to east:
AHB-Lite (90 pins), sample fetch request (26), sample fetch data (40) and mix
output (98). The west edge carries the clocks, the resets and the scan ports,
and the east edge ``frame_strobe`` and ``irq``. Every pin is one rectangle
that touches the edge of the outline. Coordinates are those of its centre.
A row with a pitch covers a run of consecutive bits, the first bit at the
first coordinate.

.. The tables up to the end of section Power are generated by
   scripts/pin_tables.py from the floorplans and power grids of both revisions.
   Run make pin-tables to rewrite them and make check-pin-tables to check them.

.. begin generated south-pins

.. list-table:: South edge, west to east
   :header-rows: 1

   * - Order
     - Pins
     - Layer
     - x (um)
     - y (um)
     - Pitch (um)
     - Size (um)
   * - 1
     - ``ahb_hsel``
     - met2
     - 275.31
     - 1.00
     -
     - 0.28 x 2.00
   * - 2 to 17
     - ``ahb_haddr[0]`` to ``ahb_haddr[15]``
     - met2
     - 280.37 to 356.27
     - 1.00
     - 5.06
     - 0.28 x 2.00
   * - 18 to 19
     - ``ahb_htrans[0]`` to ``ahb_htrans[1]``
     - met2
     - 361.33 to 366.39
     - 1.00
     - 5.06
     - 0.28 x 2.00
   * - 20
     - ``ahb_hwrite``
     - met2
     - 371.45
     - 1.00
     -
     - 0.28 x 2.00
   * - 21 to 23
     - ``ahb_hsize[0]`` to ``ahb_hsize[2]``
     - met2
     - 376.51 to 386.63
     - 1.00
     - 5.06
     - 0.28 x 2.00
   * - 24 to 55
     - ``ahb_hwdata[0]`` to ``ahb_hwdata[31]``
     - met2
     - 391.69 to 548.55
     - 1.00
     - 5.06
     - 0.28 x 2.00
   * - 56
     - ``ahb_hready``
     - met2
     - 553.61
     - 1.00
     -
     - 0.28 x 2.00
   * - 57 to 88
     - ``ahb_hrdata[0]`` to ``ahb_hrdata[31]``
     - met2
     - 558.67 to 715.53
     - 1.00
     - 5.06
     - 0.28 x 2.00
   * - 89
     - ``ahb_hreadyout``
     - met2
     - 720.59
     - 1.00
     -
     - 0.28 x 2.00
   * - 90
     - ``ahb_hresp``
     - met2
     - 725.65
     - 1.00
     -
     - 0.28 x 2.00
   * - 91
     - ``fetch_req_valid``
     - met2
     - 812.59
     - 1.00
     -
     - 0.28 x 2.00
   * - 92
     - ``fetch_req_ready``
     - met2
     - 817.65
     - 1.00
     -
     - 0.28 x 2.00
   * - 93 to 116
     - ``fetch_req_addr[0]`` to ``fetch_req_addr[23]``
     - met2
     - 822.71 to 939.09
     - 1.00
     - 5.06
     - 0.28 x 2.00
   * - 117
     - ``fetch_rsp_valid``
     - met2
     - 968.53
     - 1.00
     -
     - 0.28 x 2.00
   * - 118
     - ``fetch_rsp_ready``
     - met2
     - 972.67
     - 1.00
     -
     - 0.28 x 2.00
   * - 119 to 150
     - ``fetch_rsp_data[0]`` to ``fetch_rsp_data[31]``
     - met2
     - 976.81 to 1105.15
     - 1.00
     - 4.14
     - 0.28 x 2.00
   * - 151 to 156
     - ``fetch_rsp_voice[0]`` to ``fetch_rsp_voice[5]``
     - met2
     - 1109.29 to 1129.99
     - 1.00
     - 4.14
     - 0.28 x 2.00
   * - 157
     - ``mix_out_valid``
     - met2
     - 1827.35
     - 1.00
     -
     - 0.28 x 2.00
   * - 158
     - ``mix_out_ready``
     - met2
     - 1829.65
     - 1.00
     -
     - 0.28 x 2.00
   * - 159 to 254
     - ``mix_out_data[0]`` to ``mix_out_data[95]``
     - met2
     - 1831.95 to 2050.45
     - 1.00
     - 2.30
     - 0.28 x 2.00

.. end generated south-pins

.. begin generated side-pins

.. list-table:: West and east edges, south to north
   :header-rows: 1

   * - Edge
     - Order
     - Pins
     - Layer
     - x (um)
     - y (um)
     - Pitch (um)
     - Size (um)
   * - West
     - 1 to 6
     - ``scan_in[0]`` to ``scan_in[5]``
     - met3
     - 1.00
     - 23.46 to 40.46
     - 3.40
     - 2.00 x 0.30
   * - West
     - 7
     - ``scan_mode``
     - met3
     - 1.00
     - 43.86
     -
     - 2.00 x 0.30
   * - West
     - 8
     - ``scan_en``
     - met3
     - 1.00
     - 47.26
     -
     - 2.00 x 0.30
   * - West
     - 9
     - ``core_rst_n``
     - met3
     - 1.00
     - 50.66
     -
     - 2.00 x 0.30
   * - West
     - 10
     - ``core_clk``
     - met3
     - 1.00
     - 54.06
     -
     - 2.00 x 0.30
   * - West
     - 11
     - ``fabric_clk``
     - met3
     - 1.00
     - 57.46
     -
     - 2.00 x 0.30
   * - West
     - 12
     - ``fabric_rst_n``
     - met3
     - 1.00
     - 60.86
     -
     - 2.00 x 0.30
   * - West
     - 13 to 18
     - ``scan_out[0]`` to ``scan_out[5]``
     - met3
     - 1.00
     - 64.26 to 81.26
     - 3.40
     - 2.00 x 0.30
   * - East
     - 1
     - ``frame_strobe``
     - met3
     - 2721.00
     - 50.66
     -
     - 2.00 x 0.30
   * - East
     - 2
     - ``irq``
     - met3
     - 2721.00
     - 54.06
     -
     - 2.00 x 0.30

.. end generated side-pins

The south edge is written from the layout with every hand-off as
``narrows_ame_south_pins.csv``, one pin a line with its order, name, layer
and centre.

Power
-----

The block has two supply pins, ``VPWR`` (1.8 V) and ``VGND``. Both are sets
of met5 straps that run east to west across the whole core, 1.6 um wide, and
the two nets alternate every 13.6 um. met5 carries no signal. Under it, met4
straps run north to south in the channels between the macros, and via4 joins
the met5 straps to each SRAM's met4 supply bars and to the met4 straps. met1
rails run under every row of cells. Revision B has fewer straps than revision
A, at the same pitch and with the same southernmost strap.

.. begin generated supply-pins

.. list-table:: Supply pins
   :header-rows: 1

   * - Revision
     - Net
     - Layer
     - Straps
     - y of centres (um)
     - Pitch (um)
     - Width (um)
     - x (um)
   * - A
     - VGND
     - met5
     - 62
     - 24.48 to 1683.68
     - 27.20
     - 1.60
     - 10.12 to 2711.70
   * - A
     - VPWR
     - met5
     - 61
     - 38.08 to 1670.08
     - 27.20
     - 1.60
     - 10.12 to 2711.70
   * - B
     - VGND
     - met5
     - 59
     - 24.48 to 1602.08
     - 27.20
     - 1.60
     - 10.12 to 2711.70
   * - B
     - VPWR
     - met5
     - 58
     - 38.08 to 1588.48
     - 27.20
     - 1.60
     - 10.12 to 2711.70

.. end generated supply-pins

Note that the straps end at the core, about 10 um inside the west and east
edges, and that the abstract obstructs met5 over the whole outline around
them. Your grid must join the straps on met5 at their y coordinates, and you
should check that your tool makes that connection through the obstruction.

Hand-off views
--------------

``make handoff`` builds the views of one revision from its routed layout
(``LAYOUT=eco`` takes the database of a timing ECO instead) into
``build/rev_a/handoff`` or, with ``REVISION=B``, ``build/rev_b/handoff``.
None of them is kept under version control.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``narrows_ame.gds``, with the cells and SRAMs merged
   * - Abstract
     - ``narrows_ame.lef``
   * - Netlist
     - ``narrows_ame.v``, and ``narrows_ame_power.v`` with the supply
       connections
   * - Timing models
     - ``narrows_ame__ss_100C_1v60.lib``, ``narrows_ame__tt_025C_1v80.lib``,
       ``narrows_ame__ff_n40C_1v95.lib``
   * - Parasitics
     - ``narrows_ame__ss_100C_1v60.spef``, ``narrows_ame__tt_025C_1v80.spef``,
       ``narrows_ame__ff_n40C_1v95.spef``
   * - Constraints
     - ``narrows_ame__func.sdc`` (functional mode) and
       ``narrows_ame__shift.sdc`` (scan shift)
   * - South pin order
     - ``narrows_ame_south_pins.csv``

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make handoff REVISION=A``
     - Every view of revision A
   * - ``make handoff REVISION=B``
     - Every view of revision B
   * - ``make build/rev_b/handoff/narrows_ame__tt_025C_1v80.lib REVISION=B``
     - One view, here revision B's typical timing model with its parasitics
   * - ``make check-handoff REVISION=A``
     - Loads each timing model in OpenSTA and compares its pins with the
       abstract's
   * - ``make gds REVISION=B``
     - Revision B's layout alone
   * - ``make pin-tables``
     - Floorplans and grids of both revisions, their pin comparison, and the
       tables of sections Pins and Power
   * - ``make check-pin-tables``
     - The same comparison, and a check that those tables match the layouts

Each timing model is written in its own session at one corner, from the
functional constraints without the driving cells of the ports, so that the
model holds no delay of a driver outside the block. There is no model of scan
shift. Each model gives the outline's area, and lists ``VPWR`` and ``VGND``
as inputs with no timing arcs.

The constraints are written as read after the clock tree, with propagated
clocks. Their port delays refer to the register whose clock arrives nearest
the mean, chosen with the slow corner's parasitics as sign-off chooses it. At
the typical and fast corners sign-off chooses that register again with the
corner's own parasitics, so your run of the block at those corners can differ
slightly from sign-off's.

The parasitics are extracted with sky130A's OpenRCX rule sets, the maximum
set for the slow corner, the nominal set for the typical corner and the
minimum set for the fast corner, and with the via resistances of sky130A's
LEF, which the rule sets lack. These are the rules and resistances with which
sign-off extracts the layout. The platform's own rule file, which the flow's
stages use, has one model only and would give the same parasitics at every
corner, so it is not used for the hand-off. The minimum and maximum sets have
not been correlated with the foundry's slow and fast corners, so treat the
slow and fast parasitics as the same bounds that sign-off uses, not as
corner-accurate extractions.

Release 1.0
-----------

Release 1.0 is **not signed off**. Its views are built from these layouts,
which are the best of the project's runs:

.. list-table::
   :header-rows: 1

   * - Revision
     - Layout
     - Rebuild
     - Open at sign-off
   * - A
     - Run a33-eco3: the ECO layout of run a33, with the useful-skew step
       and the far clock leaf moved, finished without antenna rounds
     - ``make eco handoff REVISION=A`` (the ECO's clock steps are revision
       A's defaults; ``ECO_RESUME=detailed ECO_ANTENNA_ROUNDS=0`` finishes
       a round from its whole detailed route as the release layout was)
     - setup -0.847 ns at the slow corner (18 endpoints), 382 antenna nets,
       1,129 pins over the slew limit and 16 over their capacitance limit
       at the slow corner
   * - B
     - Run b06's routed layout, finished without an antenna round, no ECO
     - ``make handoff REVISION=B LAYOUT=route``
     - setup -2.157 ns and hold -0.085 ns at the slow corner, 374 antenna
       nets, 2,483 slew and 75 capacitance pins at the slow corner, port
       registers up to 0.629 ns from the mean clock arrival, clock-pin slew
       385.5 ps on 14 pins

Both pass DRC with the kit's deck and LVS, and their 274 signal pins are
identical. Clock to ``mix_out_data[1]`` at the smallest load of its
timing model is 4.96, 2.74 and 1.80 ns in revision A and 5.98, 3.30 and
2.13 ns in revision B at the slow, typical and fast corners: revision B's
clock tree is longer, and its outputs leave about 1 ns later at the slow
corner, so each revision's timing models go with its own SDC. The run record "Runs a33-eco2,
a33-eco3 and b06 for release 1.0" gives the sign-off lines.

Estimates
---------

The SRAM macros have one typical view (1.8 V, 25 C). Every corner therefore
times them with that view, with a 10% derate on their arcs. The following
figures rest on it and are estimates:

- the slack of every path that starts or ends at an SRAM, at the slow and the
  fast corner,
- the clock tree's latency and skew at the slow and the fast corner, in which
  the SRAM clock pins are loads, and with them the clock latency that the slow
  and fast timing models hold.

Every port is registered and no port path passes through an SRAM, so the
port arcs of the timing models rest on the SRAM views only through that
clock latency.
