Floorplan check: utilization by stage
=====================================

This record covers the floorplan check's test of the block's utilization,
which CI runs on the global placements of both revisions. Before this
change the check worked out the block's figure and printed it beside the
target, but failed only on a cluster above the 60% limit, so a netlist
that grew the cell area passed CI. The change holds each stage to a band
(Narrows-AME plan, section Floorplan, Utilization by stage), runs the check
on revision B's global placement in CI as well, and lists the current
figures in ``signoff/pending`` (row ``floorplan_utilization``).

Runs
----

Global placement without timing (``make place-global PLACE_TIMING=0``,
four threads) of the netlist of d0937b5, with the flow of fb3ff8e, on a
new build folder; the global placement does not depend on the check's
change, and a second global placement after it gave the same figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Cells counted (um2)
     - Free area (um2)
     - Utilization
     - Highest cluster
   * - ci-a
     - ``build/rev_a/place/global.odb``
     - 628,448
     - 1,869,791
     - 33.6%
     - 38.9% (voice)
   * - ci-b
     - ``build/rev_b/place/global.odb``
     - 625,182
     - 1,634,646
     - 38.2%
     - 43.0% (voice)

Before the change, CI's check on run ci-a printed::

   Utilization 33.6% (target 42%), highest cluster 38.9% (limit 60%), in build/rev_a/check/global.regions.rpt
   ok   every region at or below 60% (highest 38.9%)
   ...
   Floorplan check passed: build/rev_a/place/global.odb

Diagnosis
---------

The target applies to the routed layout, and global placement comes
before repair, the clock trees, the ECO and the antenna diodes. From the
global placement's cell area to the routed layouts the records give a
growth of 1.314 (run a33 routed, 825,573 um2), 1.326 (run a33-eco2,
833,547 um2), 1.318 (run a33-eco3, 828,181 um2) and 1.363 (run b06
routed, 852,324 um2), all on this netlist: ten to fourteen points, not the
four to six points from detailed placement (revision A 40.1% to 44.2 to
44.6%, revision B 46.3% to 52.1%, growth 1.102 to 1.125). The band of a
stage is (target - 1) / highest growth to (target + 1) / lowest growth:
30.1% to 32.7% for revision A and 34.5% to 37.3% for revision B at global
placement.

Both global placements lie above their bands, as both routed layouts lie
above their targets (row ``placed_utilization``): the cell area that the
netlist and repair add is what misses, not the band.

After the change
----------------

Without the pending row (``CHECK_PENDING=/dev/null``) the check fails on
run ci-a::

   FAIL block utilization 33.6% at stage global, band 30.1% to 32.7% for the 42% target (growth 1.314 to 1.363 to the routed layout)
   Error: check_floorplan.tcl, 354 floorplan check failed: 1 faults in build/rev_a/place/global.odb

With the row, which gives the figure, the fault is open and CI goes on::

   OPEN block utilization 33.6% at stage global, band 30.1% to 32.7% for the 42% target (growth 1.314 to 1.363 to the routed layout) (pending row floorplan_utilization)
   Floorplan check open: 1 faults on the pending list (floorplan_utilization), none other, in build/rev_a/place/global.odb
   OPEN block utilization 38.2% at stage global, band 34.5% to 37.3% for the 48% target (growth 1.314 to 1.363 to the routed layout) (pending row floorplan_utilization)
   Floorplan check open: 1 faults on the pending list (floorplan_utilization), none other, in build/rev_b/place/global.odb

Other sections
--------------

Each other section of the script was read for a target that it only
printed:

- Chains that were not stitched passed with a note. Global placement
  stitches them, so every checked stage has them, and the check now fails
  without them (on revision A's power-grid database: ``FAIL 8943 scan
  flip-flops, and the chains are not stitched``, with ``FAIL signal routing
  layers are not met1 to met4 (top level -1)``, since placement sets the
  layers).
- Macro orientation failed on anything but R0 and MY, while the plan
  allows the four unrotated orientations; it now allows R0, MX, MY and
  R180, and the bad DEF's ``u_context2`` stands at R90 (``FAIL
  u_context2.u_macro is placed R90; only R0, MX, MY and R180 are
  allowed``).
- The west and east pins' limit took revision B's strip from the check's
  own free area (85.9 um, a limit 0.7 um too high) and took it again on a
  revision B database; it now uses revision B's height of 1,614.34 um, as
  the target check does (1,076.2 um on both).
- A database given as stage ``placed`` whose placement is not legal now
  fails, since the test for cells in halos needs a legal placement. At
  global placement the check leaves that test out and says so.
- Keep-outs, rows in halos, pin sides and order, pin layers, routing
  layers, scan ports, chain ends and lengths, synchronizer stages and the
  lockup latch already failed on a miss.

The pending row by revision and stage
-------------------------------------

As first committed, the check held the utilization fault open when the
figure that it read stood anywhere in the row ``floorplan_utilization``.
The row gives twelve figures (both revisions, both stages and every band
limit), so a figure of one revision or stage, or a band limit, held the
fault of another: a revision A global placement reading 34.5%, revision
B's lower band limit, would have ended "Floorplan check open" with status
0. The check now holds the fault open only when the row gives the figure
read once, right after the phrase that names the revision and stage
("revision A at global placement", "revision B after detailed
placement"), and fails on a row without that phrase, with it twice or with
another figure after it. ``open_or_fail`` is the only place where the
check takes a figure from a pending row; no other script of the project
reads ``signoff/pending``.

Runs on the databases of runs ci-a and ci-b (the global placements above,
unchanged), with the check of this change:

.. list-table::
   :header-rows: 1

   * - Database
     - Pending list
     - Result
   * - ci-a
     - ``signoff/pending``
     - ``OPEN block utilization 33.6% ... (pending row
       floorplan_utilization: "revision A at global placement 33.6%")``,
       status 0
   * - ci-b
     - ``signoff/pending`` (``REVISION=B``)
     - ``OPEN block utilization 38.2% ... "revision B at global placement
       38.2%"``, status 0
   * - ci-a
     - the list with the row "revision B at global placement 33.6%" only
     - ``FAIL ... pending row floorplan_utilization does not give "revision
       A at global placement 33.6%"``, status 1
   * - ci-a
     - the list with the row "revision A at global placement 31.0%, band
       33.6% to 35.0%"
     - ``FAIL ... gives "revision A at global placement 31.0%", not 33.6%``,
       status 1
   * - ci-a
     - the list with the row "revision A after detailed placement 33.6%,
       band 33.6%"
     - ``FAIL ... does not give "revision A at global placement 33.6%"``,
       status 1
   * - ci-a
     - the list with the row giving "revision A at global placement" twice
       (33.6% and 34.5%)
     - ``FAIL ... gives 2 figures after "revision A at global placement"
       (33.6%, 34.5%)``, status 1
   * - power grid of revision A
     - ``signoff/pending``
     - 3 faults, status 1, as before
   * - ``tests/cases/floorplan_bad.def``
     - ``signoff/pending``
     - 274 faults, status 1, as before; the utilization fault now reads
       ``gives "revision A after detailed placement 40.1%", not 0.0%``

A scratch Tcl script (not committed) ran ``open_or_fail`` from the check
on today's ``signoff/pending`` for each of the row's twelve figures and
33.7%, for each revision and stage: each holds the fault open for its own
figure only (33.6%, 38.2%, 40.1% and 46.3%).
