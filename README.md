# Narrows-AME

Narrows-AME is the audio mixing and effects engine of an automotive
cabin-audio SoC. Once per frame of 128 samples it runs up to 64 voices
through a polyphase resampler, three biquads, an RMS compressor, a one-pole
low-pass and a ramped gain, and adds each voice into 16 output channels with
its own send gains. Firmware programs it over an AHB-Lite port, and the audio
hub feeds it source samples and takes the mix over three valid/ready streams.
It is one flat sky130hd block with nine SRAM macros, a core clock of 82 MHz
and a fabric clock of 50 MHz, in two outlines: revision A (2,722 x 1,701.25
um) and revision B (2,722 x 1,614.34 um), with the same netlist, constraints
and pins.

![Revision A's release layout, run a33-eco3: the ECO layout of run a33 on the floorplan by data flow, voice cluster west and mix cluster east (made by flow/pictures.tcl)](doc/release_a.png)

## Release 1.0

Release 1.0 is commit 971053d, whose message begins "Release 1.0". **It is not
signed off**: with this configuration and its pending rows `signoff` ends
`SIGNOFF OPEN` on both revisions, with 26 checks passing and antenna,
slack and electrical open on revision A, and 25 passing and antenna,
slack, clocks and electrical open on revision B (whole runs with
`--record` and the configuration of 33c672a, record "Runs a35 to a37 and
b07 to b08"; the record check is not applicable there, and
`runs/signoff.csv` holds those runs' figures). Setup, antennas, slew and
the clock tree have each had three or more attempts of their own (runs
a29 to a41 and b04 to b09, records in `runs/`). The release therefore goes on from the
best routed databases, as the closure plan allows, with every miss listed
below with its figure and cause.

| Revision | Release layout | Built by | Whole sign-off run |
|---|---|---|---|
| A | run a33-eco3: `make eco` on run a33's routed database with useful skew and the far clock leaf moved, finished without antenna rounds | flow of 8f1d989 (8dcc8e4 for the round, 34011c2 and 8f1d989 for its finish), netlist of d0937b5 | `SIGNOFF OPEN`: 26 passed; open: antenna, slack, electrical (run with 33c672a's configuration and `--record`; with 971053d's, record was open too; the run with 8dcc8e4's failed the clock check only on its unused pending row) |
| B | run b06: routed database, finished without an antenna round; no ECO (its one round made setup worse and did not end) | flow of 64393d5, netlist of d0937b5 | `SIGNOFF OPEN`: 25 passed; open: antenna, slack, clocks, electrical (run with 33c672a's configuration and `--record`; with 971053d's, record was open too; with 8dcc8e4's, before revision B's pending rows, `SIGNOFF FAIL` on the same checks) |

Both whole runs pass DRC with the kit's deck, LVS, `rtl`, gate-level
simulation, the bench, coverage, mutants, equivalence, routing,
parasitics, IR drop, power, SDC, crossings and the goals. The hand-off
views of both layouts (`make handoff`: GDS, LEF, Liberty and SPEF at three
corners, netlist, SDC for both modes, south pin order) were built, and
the Liberty check passes at every corner. The 274 pins of both revisions
are identical in name, layer and rectangle (`scripts/compare_pins.py`).
The figures come from the record "Runs a33-eco2, a33-eco3 and b06 for
release 1.0" unless a row names another; the record runs of 33c672a on
the same layouts gave the same figures.

`make signoff` from a clean checkout, which rebuilds both revisions with
their ECOs, has not been run through: in this project's runs the detailed
route alone took 63 to 195 minutes a revision, an ECO round three hours
and a whole sign-off run forty minutes, more than one session for both.
`make eco` runs revision A's one round with its two clock steps and no
antenna round by default, as the release layout was finished
(`ECO_RESUME=detailed ECO_ANTENNA_ROUNDS=0` after a stop).

## Targets and results

"A" is run a33-eco3's layout and "B" run b06's routed layout, each with
its whole sign-off run (configuration of 8dcc8e4; the runs with 971053d's
configuration give the same figures)
and the target check (`scripts/check_targets.tcl`). Bench figures are the
same on both, as the netlist is.

| Target | Goal | Revision A (run a33-eco3) | Revision B (run b06) |
|---|---|---|---|
| Cells (size figure) | 48,722 at trial synthesis, 76,000 ceiling | 59,707 in sign-off's count | the same netlist |
| 64-voice pass | 52,384 cycles | 49,264 cycles (bench `workload`) | the same |
| Frame of four passes | 218,666 cycles | 199,879 cycles | the same |
| Bench, coverage, mutants, gate-level simulation | pass | pass | pass |
| core_clk setup after placement | WNS at least -0.61 ns | -0.437 ns (run a33, cfe0a35) | -1.650 ns (b06, 64393d5) |
| core_clk setup, routed, sign-off | 0 ns at every corner | **-0.847 ns** at the slow corner, 18 endpoints, 4.24 ns in all (routed before the ECO: -0.538 ns, 112 endpoints) | **-2.157 ns** at slow, 305 endpoints |
| Hold, routed, sign-off | 0 ns at every corner, both modes | passes (0.057 ns) | **-0.085 ns** at slow, -0.038 ns at fast |
| Utilization | 42% (A), 48% (B), within a point | **44.3%** (routed, target check) | **52.1%** |
| Utilization at global placement (floorplan check in CI) | 30.1% to 32.7% (A), 34.5% to 37.3% (B) | **33.6%** (run ci-a) | **38.2%** (run ci-b) |
| Clock skew, core_clk, slow corner | 0.6 ns, insertion 4.5 ns | **0.608 ns**, insertion 3.681 to 4.289 ns (target check) | **1.147 ns**, insertion 4.296 to **5.443 ns** |
| Port registers from the mean clock arrival | 0.5 ns | passes | **0.629 ns** (5 of 443) |
| Clock-pin slew, typical | 150 ps | passes | **385.5 ps** on 14 pins |
| Global-route overflow | none | **17** in the first route, **31** in the ECO's whole route | **216** |
| Detailed route | no router violation | 0 (ECO's whole route, 14 iterations) | 0 (37 iterations) |
| Antenna | none | **382 nets** (no antenna round; run a33-eco2's two rounds: 27) | **374 nets** |
| Slew and capacitance, slow corner | none | **1,129** slew pins, **16** capacitance pins | **2,483** and **75** |
| DRC (kit's deck), LVS | clean | clean | clean |
| Routing opens and shorts, parasitics | none | none | none |
| IR drop, power | 3% | passes; 171.1 mW at typical on the workload | passes; 182.8 mW |
| `rtl` | pass | pass | pass |
| Outline | 2,722 x 1,701.25 um (A), 2,722 x 1,614.34 um (B) | 2,722 x 1,701.25 um (die goals pass) | 2,722 x 1,614.34 um (die goals pass) |
| Pins of revision A and B | identical | 274 identical in name, layer and rectangle (`scripts/compare_pins.py`, run a33-eco3's ECO DEF against run b06's routed DEF; revision B places them from revision A's pin file) | the same |
| Highest cluster | about 60% | 46.8% (voice cluster, run a32) | 51.9% (run b06) |
| Center column crossing | 55 to 71 nets | 73 nets (RTL), 185 of 630 met3 tracks at the cut (`make budget`, run a22) | the same RTL |
| Buffer nets across a macro | none | 0 after placement and after the tree (run a26, 4856ff7) | 0 (run b02) |

Figures in bold miss their goal.

## Still missed

Each miss is a row of `signoff/pending` with its figure.

- **Setup** (A -0.847 ns, B -2.157 ns). In revision A the worst path
  runs inside the equalizer, `mean[21]` to `table_slope[12]`: after the
  ECO the launch flip-flop drives 305 fF at 1.35 ns of slew, because the
  ECO's repair sizes and buffers the nets it changes on wire-load
  estimates (`EST-0027`: it saw -0.087 ns where the route gives -0.847
  ns). Attempts: the ECO on sign-off's parasitics (runs a32-eco1, a33-eco1,
  a33-eco2), the capture registers at their SRAMs (run a33), and useful
  skew on 67 leaves (run a33-eco3, failing endpoints 54 to 18 against
  a33-eco2). The next step is a repair on the global routes of the changed
  nets. In revision B the tree's insertion of 5.4 ns (branch copies
  carrying up to 452 fF) puts the worst launch 0.46 ns after its capture.
- **Hold in revision B** (-0.085 ns at slow into `u_context2`'s `din0`).
  Revision A passes. Revision B has no finished ECO round, which repairs
  hold on the routed layout.
- **Antenna** (A 382 nets, B 374). Both release layouts were finished
  without antenna rounds: revision A's rounds stopped with `DPL-0011`, and
  resumed, with `DRT-1231` and 6,502 router violations; revision B's
  finishing round stopped with `DRT-1231`. Where the rounds did end (run
  a33-eco2) they left 27 nets, whose diodes could not be legalized beside
  their pins; revision A's second ECO round (run a41, not the release
  layout) left 56 after one antenna round.
- **Slew and capacitance** (A 1,129 and 16 pins, B 2,483 and 75 at the
  slow corner). Long nets with wire buffers (worst `wire24321/A` at 4.12
  ns in A) and the SRAM `dout1` pins of `u_mix_bank0`; the ECO's
  `repair_design` works on the same estimates as its setup repair.
- **Clocks in revision B**: port registers up to 0.629 ns from the mean,
  clock-pin slew 385.5 ps on 14 pins, skew 1.147 ns and insertion up to
  5.443 ns. Revision A's clock check passes, and its skew misses the plan's
  0.6 ns by 8 ps (0.608 ns) since the useful skew.
- **Utilization** (A 44.3%, B 52.1% against 42% and 48%): the trees,
  repair on the global routes, the ECO and the antenna diodes add four to
  six points to placement's 40.1% and 46.3%. CI's floorplan check holds
  the global placements to the bands from which the measured growth
  reaches the targets, and both lie above them (A 33.6%, B 38.2%; record
  "Floorplan check: utilization by stage").
- **Global-route overflow** (A 17 in the first route and 31 in the ECO's,
  B 216): the detailed router cleared all of it.
- The met5 supply straps stop at the core, about 10 um inside the west and
  east edges; the chip's grid may need the straps taken to the edge
  (Narrows-AME integration notes).

## Closed

- The specification, the review table (R1 to R22), the integration notes
  for both revisions, the RTL, the reference model and the self-checking
  testbench: all nine runs pass, coverage and the mutant bars are met, and
  the throughput goals pass (`bench_pass_cycles` 49,264 against 52,384,
  `bench_four_pass_frame_cycles` 199,879 against 218,666).
- Mutant survivor 93 is proved equivalent by `make formal` (k-induction),
  with every assumption checked by an assertion in every bench run.
- Shift mode has its own exceptions for the resets and crossings, and the
  `sdc`, `constrained` and `exceptions` checks pass on both release layouts.
- Floorplan by data flow for both revisions, with `make budget`, pins in the
  hub's order beside their logic, placed in revision B from revision A's
  pin file and compared on the layouts (`scripts/compare_pins.py`), hard
  blockages over the center row channels, and buffers moved off macro jumps
  (`make check-detours`).
- Routing, DRC, LVS, `rtl`, parasitics, IR drop and power pass on both
  release layouts; revision A's clock check passes (run a33-eco3).
- Each revision builds into its own folder (`REVISION=A` or `B`), with its
  own sign-off configuration, and `make handoff` builds its views, each
  corner's Liberty and SPEF in a session of its own.

The block is one level, so flat timing across a hierarchy does not apply.

## How the closure went

Newest first (records in `runs/`, table in `runs/runs.rst`):

- Runs a38 to a41 and b09 (record "Runs a38 and a39: detailed routes in
  sessions of their own"): every stalled ECO route of runs a36 to a38 was
  a `detailed_route` call that followed another in the same OpenROAD
  session, and the same unrouting in a new session routed clean. A
  changed-nets round now runs each detailed route in a session of its own
  (`flow/eco_round.sh`, `flow/reroute.tcl`), and the antenna rounds close
  the gaps in the diodes' numbering, which had crashed `repair_antennas`.
  Revision A's second round (run a41) routed clean with one antenna round:
  sign-off reads 56 antenna nets (382 on the release layout) and 846 slew
  pins (1,129), but setup -1.036 ns on 10 endpoints (-0.847 ns on 18),
  because the rerouted neighbourhoods and new diodes changed the routes
  that its repair had read. It stays a run, not the release layout.
  Revision B's changed-nets round took over 20 minutes an iteration from
  98,797 violations and was stopped.

- Runs a35 to a37, b07 and b08 (record "Runs a35 to a37 and b07 to b08"):
  a second ECO round on revision A's release layout and a first on
  revision B's, each repairing on sign-off's parasitics and routing only
  the nets it changed. With margins of 0 the repair is small (715 changed
  nets in A), but the detailed router stalled at 2,118 violations, shorts
  against the unchanged nets' wires, which it keeps; unrouting only the
  nets named in the violations (run a37) repeated the stall. A trial that
  unrouted every net within 2 um of the violations (7,022 nets) routed to
  no violation in 14 iterations, which dbd2c14 took into the ECO's routing
  passes. The record runs of both release layouts give the figures of
  this README.

- Runs a33-eco2 and a33-eco3 (record "Runs a33-eco2, a33-eco3 and b06 for
  release 1.0"): the ECO on run a33's routed layout without and with two
  new clock steps. The useful-skew step (`flow/useful_skew.tcl`) gives the
  early leaves that capture failing paths slower delay cells within 0.1
  ns of the latest leaf; the clock-leaf move (`flow/clock_leaves.tcl`)
  takes a leaf that the clock-tree stage had moved 317 to 756 um from its
  registers back among them, which mended the clock-pin slew. Against
  a33-eco2, sign-off's failing endpoints fell from 54 to 18, but both
  rounds made the worst path worse than the routed layout (-1.126 and
  -0.847 against -0.538 ns), through the repair's wire-load estimates.
  Revision B's routed layout had its first whole sign-off run, with DRC
  and LVS clean.
- Runs a33 and a33-eco1 (record "Runs a33, a33-eco1 and b06-eco1"): the
  SRAMs' capture registers at their pins in global placement and a third
  density window; detailed route with no violation in 78.5 minutes, and
  the tree within the plan's skew and insertion. The ECO routes the whole
  repaired netlist on a new global route, the first ECO route to end; its
  first clock-leaf step broke the tree and is replaced.
- Runs a32 and b06 (record "Runs a32-eco1 and b06"): density capped at the
  channel mouths where the router stalled (`SPOT_WINDOWS`), route time from
  302 to 132 minutes; revision B's first detailed route of the current
  netlist.
- Runs a29 to a31 and b05 (records "Runs a29 and b05", "Runs a29-eco1,
  a31, a32 and b05"): diodes and repair on the global routes, hold in both
  modes at three corners.
- Earlier records cover the floorplan by data flow (runs a16 to a28 and
  b01 to b04), the first floorplan (run a15, 18,889 of overflow) and
  placement.

The layout pictures are `doc/release_a.png` and `doc/release_b.png` (the
release layouts), `doc/routed_a33.png`, `doc/routed_a32.png`,
`doc/routed_a29.png` and `doc/routed_a27f.png` (earlier revision A
routes), `doc/placed_density.png` and `doc/placed_density_revb.png`, and
`doc/a15_congestion.svg` and `doc/routed.png` for the first floorplan; each
is made by `flow/pictures.tcl`.

**RTL changes after freeze.** Each has a reason from the review or from a
timing report, and each keeps the nine bench runs, coverage and the
throughput goals passing:

| Commit | Change | Reason |
|---|---|---|
| 6bbf19e and others | Gain loader for `u_context0` in the mix cluster, register link of two-bit beats, the send units' own sample tags | Review finding R17 (crossing of the center column) |
| d32eab9 | Context ports load the register address and data while the access waits | Run a21: -1.21 ns into `context2_din0` |
| ee04165 | Context store words selected a cycle ahead | Run a23: -0.96 ns into `context2_din0` |
| 0b29c2e | Context ports follow the engine while it holds the port | Run a24: -1.17 ns through the store mask |

Synthesis gives 59,716 cells at commit d0937b5 (59,734 before it, the
netlist of runs a27f and b03), against 48,722 at trial synthesis with five
multipliers (the size that the records compare against; the plan's 38,000
was an estimate).

## Using the repository

The project needs the machine's tools on the path: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog (the own checks install it if it is
missing), KLayout's Python module, Python 3, GNU make, and the sign-off
command `signoff`,
which is the project's sign-off and is not part of the repository. The
sky130hd kit and its SRAM macros are read from `$PDK_ROOT`, and OpenROAD's
sky130hd platform files from `$FLOW_HOME`.

The test command is `.ci/run`. It runs the bench, coverage and mutants with
`signoff`, the flow through global placement, `signoff run --early` on
revision A's placed database, and the floorplan check on the global
placements of both revisions. The floorplan check fails on any miss of its
targets; a miss whose `signoff/pending` row gives the figure that the
check reads, after a phrase that names the revision and stage read (such
as "revision A at global placement 33.6%"), is reported open instead, and
today that is the utilization of both revisions (row
`floorplan_utilization`). At global placement the
check cannot yet judge cells in the macros' halos, and says so.

Every stage takes `REVISION=A` (the default) or `REVISION=B` and builds into
`build/rev_a` or `build/rev_b`; the netlist and macro views in `build/` are
shared.

| Command | What it does |
|---|---|
| `make synth` | Synthesis with Yosys |
| `make place` | Floorplan, power grid, scan, global and detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Utilization against the band of its stage (`CHECK_STAGE=placed`, the default, or `global`; plan, section Floorplan) and the cluster limit, keep-outs, pin sides, macro orientation, scan chains, routing layers (verification guide, section Floorplan check) |
| `make budget` | Cluster utilization after repair and nets across every cut, for revision A and revision B's outline |
| `make cts` | Clock trees, then setup repair and hold repair in both modes at three corners |
| `make route-global`, `make route` | Port-clock edits, global routing with repair on the global routes, antenna diodes, slew and hold repair in both modes at three corners; then detailed routing, one antenna round and fill, and the routed picture (`ROUTE_ITERATIONS=N` bounds the router, `ANTENNA_ROUNDS=N` the antenna rounds, `ROUTE_THREADS=N` its threads, `ROUTE_RESUME=repaired` restarts global routing after its repair) |
| `make gds`, `make handoff`, `make eco` | GDS stream; hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, south pin order); ECO on the routed database in `ECO_ROUNDS` rounds (1), each on sign-off's extraction of the layout before it (a sign-off run of the parasitics check alone, into `signoff_routed` or `signoff_roundN`), each repairing slew, capacitance, setup and hold; the first also repairs clock branches, and revision A's first runs useful skew and moves the far clock leaf (`ECO_USEFUL_SKEW=1`, `ECO_CLOCK_LEAF_LIMIT=700`). Each round takes its word of `ECO_REROUTES` (`all`: a whole global and detailed route of the repaired netlist; `changed`: the changed nets only, each detailed route in an OpenROAD session of its own, with `flow/reroute.tcl` routing again every net within 2 um of the violations left, as `flow/eco_round.sh` chains them; `ECO_ROUND_FROM=reroute` starts there), `ECO_SLEW_MARGINS`, `ECO_CAP_MARGINS`, `ECO_SETUP_MARGINS` and `ECO_ANTENNA_ROUND_COUNTS` (revision A's one round: `all`, no margin, no antenna round, as its release layout was made; `LAYOUT_B=route`: revision B's layout is its routed database; `CAPTURE_LIMIT`: the capture-register trial; `ECO_RESUME=detailed`: start a round again from its detailed route) |
| `make scan-sim`, `make xcheck`, `make check-targets`, `make check-detours`, `make check-npc` | Scan shift simulation, four-state check after reset, utilization, pin and clock-tree targets, buffer nets across macros, and placement padding for every cell whose npc layer stands under the kit's 0.27 um inside an edge |
| `make pin-tables`, `make check-pin-tables` | Compare both revisions' pins and write or check the integration notes' pin and supply tables |
| `make formal` | Proof that mutant survivor 93 is equivalent |
| `openroad -python scripts/spot_fill.py DB [X1 Y1 X2 Y2 ...]` | Cell fill of a database in windows (um) and in 20 um bins, as the run records give it |
| `make signoff` | For each revision, the whole `signoff run` on its layout and GDS (revision A's ECO layout and revision B's routed layout by default, the release layouts; `LAYOUT_A`, `LAYOUT_B`, or `LAYOUT=eco` or `route` for both) and its own checks, then the comparison of both layouts' pins; fails if any part fails. `make signoff-revision REVISION=B` does one revision |
| `make outline` | Cell area, free area, the outline that gives 42% at 1.6 to 1, and revision B's strip, from the layout |
| `python3 model/gen_cases.py` | Regenerates the bench's case files from the reference model |
| `python3 model/schedule.py check` | Checks the multiplier schedules for 5, 6 and 7 |

The documents are in `doc/`: the plan (the specification, with the
floorplan and clocking), the interface, the integration notes, the
verification guide and the design review. Run records are in `runs/`.
