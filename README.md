# Narrows-AME

Narrows-AME is the audio mixing and effects engine of an automotive
cabin-audio SoC. Once per frame of 128 samples it runs up to 64 voices
through a polyphase resampler, three biquads, an RMS compressor, a one-pole
low-pass and a ramped gain, and adds each voice into 16 output channels with
its own send gains. Firmware programs it over an AHB-Lite port, and the audio
hub feeds it source samples and takes the mix over three valid/ready streams.
It is one flat sky130hd block with nine SRAM macros, a core clock of 82 MHz
and a fabric clock of 50 MHz.

![Revision A routed on the floorplan by data flow: voice cluster west, mix cluster east (run a27, detailed routes on met1 to met4)](doc/routed_a27.png)

## Status

The design is **not signed off**. Revision A was taken through every stage
once on the first floorplan (run a15, `SIGNOFF OPEN` at commit 2628a6a), but
that floorplan could not be routed. The floorplan is now split by data flow
into a west voice cluster and an east mix cluster, and the RTL narrows the
crossing of the center macro column to 73 nets (design review finding R17).
Global-route overflow fell from 18,889 (run a15) to 68 (runs a26, a27), and
revision B's from 4,520 to 181 (runs b01, b02). With repair on the global
routes, revision A's detailed route reached no router violations in 17
iterations (run a27, 131 minutes), the first complete detailed route of the
new floorplan. Its antenna repair then stopped the stage before the
database was written; the flow now saves the routes first and drops diodes
that cannot be legalized, and run a27 was routed again with it
(the same 0 violations). Its antenna round then left the diodes unrouted, so that 1,260 nets are open and 875 stay over the antenna rule; a sign-off run of its placement, routing, antenna and timing gives setup -0.68 ns and hold -0.03 ns, and port registers up to 0.54 ns from the mean clock arrival. Revision B's detailed route (run b03) has not finished (159 violations after 15 iterations). The
reworked clock-tree stage meets the plan's skew and insertion budgets with
estimated wires (run a28), but not yet with global routes. Run records
"Runs a19 to a26 and b01, b02" and "Runs a27, a28, b03 and c1 to c3" hold
the figures.

**RTL changes after freeze.** Each has a reason from the review or from a
timing report, and each keeps the nine bench runs, coverage and the
throughput goals passing:

| Commit | Change | Reason |
|---|---|---|
| 6bbf19e and others | Gain loader for `u_context0` in the mix cluster, register link of two-bit beats, the send units' own sample tags | Review finding R17 (crossing of the center column) |
| d32eab9 | Context ports load the register address and data while the access waits | Run a21: -1.21 ns into `context2_din0` |
| ee04165 | Context store words selected a cycle ahead | Run a23: -0.96 ns into `context2_din0` |
| 0b29c2e | Context ports follow the engine while it holds the port | Run a24: -1.17 ns through the store mask |

Synthesis gives 59,734 cells, against 48,722 at trial synthesis with five
multipliers (the size that the records compare against; the plan's 38,000
was an estimate).

Closed:

- The specification, the review table (R1 to R22), the integration notes
  for both revisions, the RTL, the reference model and the self-checking
  testbench: all nine runs pass, coverage and the mutant bars are met, and
  the throughput goals pass (`bench_pass_cycles` 49,264 against 52,384,
  `bench_four_pass_frame_cycles` 199,879 against 218,666).
- Mutant survivor 93 is proved equivalent by `make formal` (k-induction),
  with every assumption checked by an assertion in every bench run.
- Flip-flops keep their registers' names, so the `rtl` check finds no
  differing or unmatched register (global-placement database).
- Shift mode has its own exceptions for the resets and crossings, and hold
  is repaired in both modes at the slow, typical and fast corners.
- Floorplan by data flow for both revisions, with `make budget`, pins in the
  hub's order beside their logic and identical in both revisions
  (`scripts/compare_pins.py`), hard blockages over the center row channels,
  and buffers moved off macro jumps (`make check-detours`).
- Each revision builds into its own folder (`REVISION=A` or `B`), with its
  own sign-off configuration. `make handoff` writes the GDS, LEF, Liberty and
  SPEF for each corner, the netlist, the SDC for each mode and the south pin
  order (exercised on run a15's layout).

Open (each in `signoff/pending` with its figure):

- Global routing still overflows a little: 68 in revision A with the tree
  builder's tree (runs a26, a27), 42 with the reworked tree (run a28), and
  181 in revision B (run b02), where the west column turns into the voice
  channel and beside the port 0 control pins of `u_coeff`. The detailed
  router cleared run a27's overflow.
- The routed runs a27 and b03 have the tree builder's clock tree (skew 1.38
  to 1.46 ns, insertion up to 5.45 ns at the slow corner, against 0.6 ns and
  4.5 ns). The reworked clock-tree stage meets both budgets with estimated
  wires (run a28: 0.571 ns, 3.68 to 4.26 ns) but not yet with global routes
  (0.975 ns, up to 4.75 ns), and it raises utilization to about 43.4%.
- Setup after repair on the global routes misses by 0.37 ns in revision A
  and 0.63 ns in revision B (runs a27, b03). Placed setup misses its goal of
  -0.61 ns by 0.03 ns in revision A (-0.64 ns, run a26); revision B meets it.
- No ECO, DRC, LVS or whole sign-off run exists on the new floorplan yet,
  for either revision. Run a27's routed layout has 1,260 open nets from unrouted antenna diodes, 875 nets over the antenna rule, 2,173 pins over the slew limit, setup -0.682 ns and hold -0.028 ns, and port registers up to 0.542 ns from the mean clock arrival (sign-off run of placement, routing, antenna and timing, record "Runs a27, a28, b03 and c1 to c3"). Commit 1d4fef9 routes the diodes' nets again; its run (a27f) was at 178 router violations after eight iterations when these figures were written.
- `make signoff` builds both revisions and compares their pins, but its
  layout is the routed database (`LAYOUT=route`); the ECO stage has not been
  run on a routed layout of the new floorplan.
- The met5 supply straps stop at the core, about 10 um inside the west and
  east edges, and the abstract blocks met5 over the whole outline; the chip's
  grid may need the straps taken to the edge (Narrows-AME integration notes).

The block is one level, so flat timing across a hierarchy does not apply.

## Targets and results

Each figure names its run (run record in `runs/`) and the commit whose flow
built it. The bench figures come from `.ci/run` on a clean clone.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells (size figure) | 48,722 at trial synthesis, 76,000 ceiling | 59,734 | synthesis, 0b29c2e |
| 64-voice pass | 52,384 cycles | 49,264 cycles | bench `workload`, 0b29c2e |
| Frame of four passes | 218,666 cycles | 199,879 cycles | bench `workload`, 0b29c2e |
| Bench, coverage, mutants | pass | pass | CI |
| core_clk setup after placement | WNS at least -0.61 ns | -0.64 ns (A), -0.60 ns (B) | a26, b02, 4856ff7 |
| core_clk setup after clock trees | 0 ns | -0.07 ns (14 endpoints), hold 0.259 / 0.018 ns (slow / fast, both modes); -0.033 ns with the reworked tree | a26 at 4856ff7; a28 at 7244053 |
| core_clk setup after repair on the global routes | 0 ns | -0.369 ns (A, 194 endpoints), -0.634 ns (B, 228 endpoints), hold met | a27, b03 at 89f6a99 |
| Utilization | 42% (A), 48% (B), within a point | 40.3% (A), 46.1% (B) after placement | a26, b02, 4856ff7 |
| Highest cluster | about 60% | 47.2% (A), 52.2% (B), voice cluster | a26, b02, 4856ff7 |
| Center column crossing | 55 to 71 nets | 73 nets (RTL), 185 of 630 met3 tracks at the cut with the data edges | `make budget`, a22 |
| Global-route overflow, revision A | none | 68 with the tree builder's tree, 42 with the reworked tree (18,889 on the first floorplan) | a26, a27 at 89f6a99; a28 at 7244053 |
| Global-route overflow, revision B | none | 181 | b02, 4856ff7 |
| Clock skew, core_clk, slow corner | 0.6 ns, insertion 4.5 ns | Tree builder's tree: 1.46 ns after the tree (A), 1.42 ns (B). Reworked tree: 0.571 ns and 3.68 to 4.26 ns after the tree, 0.975 ns and up to 4.75 ns with global routes (A) | a26, b02 at 4856ff7; a28 at 7244053 |
| Buffer nets across a macro | none | 0 after placement and after the tree (A and B) | a26, b02, 4856ff7 |
| Pins of revision A and B | identical | 274 identical | floorplans, bd7691d |
| Outline, revision A | 2,722 x 1,701.25 um | 2,722 x 1,701.25 um | floorplan |
| Outline, revision B | 2,722 x 1,614.34 um | 2,722 x 1,614.34 um | floorplan |
| Detailed route, revision A | no router violation | 0 after 17 iterations, 131 minutes on eight threads (run a15 on the first floorplan: 119,400 markers) | a27 at 89f6a99, again at cbbbe28 |
| Antenna, opens, extracted timing | clean | 875 nets over the antenna rule, 1,260 nets open (unrouted diodes), setup -0.682 ns, hold -0.028 ns, port registers up to 0.542 ns from the mean, 2,173 slew pins (sign-off run, not whole) | a27, route at cbbbe28, antenna round at 7244053 |
| DRC, LVS | clean | not run on the new floorplan (run a15: 21 DRC rules, 1,983 shorts) | a15 |

Placement pictures are `doc/placed_density.png` (revision A, run a26) and
`doc/placed_density_revb.png` (revision B, run b02). The congestion maps and pictures of the first floorplan are
`doc/a15_congestion.svg` and `doc/routed.png` (run a15).

## Using the repository

The project needs the machine's tools on the path: Yosys with `read_slang`,
OpenROAD, Verilator, Icarus Verilog (the own checks install it if it is
missing), KLayout's Python module, Python 3, GNU make, and the sign-off
command `signoff`,
which is the project's sign-off and is not part of the repository. The
sky130hd kit and its SRAM macros are read from `$PDK_ROOT`, and OpenROAD's
sky130hd platform files from `$FLOW_HOME`.

The test command is `.ci/run`. It runs the bench, coverage and mutants with
`signoff`, the flow through global placement, `signoff run --early` on the
placed database and the floorplan check.

Every stage takes `REVISION=A` (the default) or `REVISION=B` and builds into
`build/rev_a` or `build/rev_b`; the netlist and macro views in `build/` are
shared.

| Command | What it does |
|---|---|
| `make synth` | Synthesis with Yosys |
| `make place` | Floorplan, power grid, scan, global and detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, scan chains, layers |
| `make budget` | Cluster utilization after repair and nets across every cut, for revision A and revision B's outline |
| `make cts` | Clock trees, then setup repair and hold repair in both modes at three corners |
| `make route-global`, `make route` | Global routing with repair on the global routes, then detailed routing, antenna repair and fill, and the routed picture (`ROUTE_ITERATIONS=N` bounds the router, `ANTENNA_ROUNDS=N` the antenna repairs) |
| `make gds`, `make handoff`, `make eco` | GDS stream; hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, south pin order); timing ECO on the routed database |
| `make scan-sim`, `make xcheck`, `make check-targets`, `make check-detours` | Scan shift simulation, four-state check after reset, utilization, pin and clock-tree targets, and buffer nets across macros |
| `make pin-tables`, `make check-pin-tables` | Compare both revisions' pins and write or check the integration notes' pin and supply tables |
| `make formal` | Proof that mutant survivor 93 is equivalent |
| `make signoff` | For each revision, the whole `signoff run` on its layout and GDS (`LAYOUT=eco` for the ECO's) and its own checks, then the comparison of both layouts' pins; fails if any part fails. `make signoff-revision REVISION=B` does one revision |
| `make outline` | Cell area, free area, the outline that gives 42% at 1.6 to 1, and revision B's strip, from the layout |
| `python3 model/gen_cases.py` | Regenerates the bench's case files from the reference model |
| `python3 model/schedule.py check` | Checks the multiplier schedules for 5, 6 and 7 |

The documents are in `doc/`: the plan (the specification, with the
floorplan and clocking), the interface, the integration notes, the
verification guide and the design review. Run records are in `runs/`.
