# Narrows-AME

Narrows-AME is the audio mixing and effects engine of an automotive
cabin-audio SoC. Once per frame of 128 samples it runs up to 64 voices
through a polyphase resampler, three biquads, an RMS compressor, a one-pole
low-pass and a ramped gain, and adds each voice into 16 output channels with
its own send gains. Firmware programs it over an AHB-Lite port, and the audio
hub feeds it source samples and takes the mix over three valid/ready streams.
It is one flat sky130hd block with nine SRAM macros, a core clock of 82 MHz
and a fabric clock of 50 MHz.

![Revision A routed from the current netlist on the floorplan by data flow, voice cluster west and mix cluster east (run a29, detailed route without router violation, made by flow/pictures.tcl)](doc/routed_a29.png)

## Status

The design is **not signed off**. The latest whole `signoff run` is of
revision A's routed layout of run a27f (commit 453e16f, configuration and
constraints as at 1d4fef9), and it ends `SIGNOFF FAIL`; the table of misses
below gives its figures, and the run record "Runs a27f and b03" its report
lines. Run a27f was built from the netlist before commit d0937b5, which the
`rtl` check cannot match, so revision A is being built again from
d0937b5's netlist.

Since then (commits c973bbe to 0636bf9, record "Runs a29 and b04"; commits
d1296b9 to this one, record "Runs a29 and b05"):

- Run a29 (revision A, netlist of d0937b5) passed its clock-tree stage and
  the global-routing stage, which now puts diodes on the global routes (916
  nets over the antenna rule to 201) and repairs slew, capacitance and hold
  in func and shift mode at three corners after them: setup -0.501 ns at
  the slow corner (190 endpoints), hold 0.072 ns at fast, overflow 25, in
  OpenROAD's estimate on the global routes.
- Its detailed route converges slowly but ends clean. The first try was
  stopped at the last session's end. Routed again from the same global
  routes, the router gave the same counts, stood at 216 violations from its
  14th to its 16th iteration, and reached none after its 36th (301.5
  minutes on 8 threads). The late markers lay in two spots, in the mix
  channel beside `u_mix_bank0` and where the voice channel meets the channel
  above `u_coeff`. Cells cover 87% and 98% of the rows there, and most of
  that fill comes in the clock-tree stage. The routed layout (finished
  without an antenna round, for the ECO) got a whole sign-off run at the
  session's end (`-D layout=route/routed`, commit 94ec03f's flow with this
  commit's pending rows). By the landing it had passed lock, design, size,
  structure, bench, grid, placement, crossings, coverage, parasitics,
  corners, equivalence, macros, exceptions, constrained, SDC, routing,
  gate-level simulation, power, LVS, IR drop and mutants, and `rtl` passed
  all seven of its own items (it failed only on its stale pending row, now
  removed). Slack, clocks, electrical, antenna, DRC and the rest had not
  reported when the session ended, so the misses table keeps run a27f's
  figures for them.
- Run a30 padded every cell by one site in each legalization
  (`DETAIL_PADDING=1`, a trial setting, off by default): after the clock
  trees no 20 um bin was over 90% full (24 in run a29), but the
  legalizations moved cells up to 390 um, and setup after repair on the
  global routes fell to -6.802 ns (-0.432 ns in run a29). The trial is not
  taken into the flow. Run a31 instead keeps 30% of a bin free where the
  clock-tree stage moves a leaf and its delay cells (`CTS_ROOM_RESERVE=0.3`,
  also a trial setting): at equal setup (-1.050 ns) and skew (0.618 ns)
  its bins over 80% fall from 206 to 76 and over 90% from 24 to 9, and its
  first global route overflows by 10 (24 in run a29). The rest of its
  global-routing stage did not end within the session.
- Revision B: `u_command_list` now stands flush with its column's west edge,
  so that the pocket west of it joins the voice channel. Run b05's global
  route overflows by 196, against 23,980 in run b04. Revision B's pins are
  now placed from the pin file that revision A's floorplan writes.
- The ECO routes the whole repaired netlist again, since routing only the
  changed nets of run a27f did not converge; it has not run to the end on
  any layout.
- The one DRC marker of run a27f (npc.2) comes from `and2_0`, whose npc
  layer stands 0.16 um inside its left edge; every stage now keeps one site
  clear there, and `make check-npc` checks the padding against the kit's
  cell layouts.

Passed in the sign-off run of run a27f: lock, design, bench, coverage,
mutants, gate-level simulation, size, equivalence, structure, crossings,
placement, macros, grid, power (162.3 mW at the typical corner on the
workload), IR drop (0.053%), corners, SDC, constrained and exceptions. The
routing (no open, no short, no rule fault), LVS (241,396 instances, 70,327
nets and 276 ports compared) and parasitics items all passed too; those
checks reported failure only because their pending rows were still listed,
and the rows are now removed.

Still missed, each in `signoff/pending` with its figure:

| Check | Run a27f's figure | Cause, and what is done about it |
|---|---|---|
| `drc` | one npc.2 marker at (1017.60, 123.50) um | An `o21ai_0` abuts an `and2_0`, whose npc stands 0.16 um inside its left edge; every stage keeps one site clear there from commit c973bbe, not yet on a routed layout |
| `antenna` | 108 nets over the rule (875 before the antenna round) | 72 diodes found no site beside the SRAMs and in the center column's full rows; the ECO's antenna rounds are meant to take the rest, and have not run to the end. Diodes now go in on the global routes (run a29: 916 nets to 201), whose detailed route ended clean (run a29) |
| `slack` | setup -0.726 ns at the slow corner (161 endpoints, equalizer), hold -0.025 ns at fast, -0.018 ns at typical | About 0.7 ns of the setup miss is skew between two branches of the tree builder's tree; the ECO's first round repaired both in its own estimate, but did not finish routing |
| `clocks` | mix output registers up to 0.591 ns from the mean arrival (89 of 442 over 0.5 ns), one clock pin at 294 ps at typical | The ECO's first round took out the branch buffer above the late registers and moved the far register onto a leaf, but did not finish routing |
| `electrical` | 2,467 pins over the 0.75 ns slew limit, 84 over their capacitance limit at the slow corner | 542 of the pins are diodes of the antenna round after routing, on nets that it made long. The ECO's first round found 388 slew and 85 capacitance violations and repaired them, but did not finish routing; the global-routing stage now repairs slew after its diodes (run a29) |
| `rtl` | passed on run a29's routed layout (current netlist) in its whole sign-off run; the pending row is removed | Commit d0937b5 maps arrays to one register a word, so that every register keeps its name |
| `record` | `runs/signoff.csv` holds run a15's figures | Rewritten with `--record` on the layout that is signed off |

The ECO stage's first round ran on run a27f's layout. Its repair ended at
-0.074 ns of setup in its own estimate, with hold repaired in both modes
at three corners, but routing the 2,195 changed nets converged slowly (6,001
router violations after nine iterations and about three hours), and the run
was stopped without sign-off figures. The ECO now routes every net again
on its global routes; that has not run to the end on any layout yet.
Release 1.0 is not declared.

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

Closed:

- The specification, the review table (R1 to R22), the integration notes
  for both revisions, the RTL, the reference model and the self-checking
  testbench: all nine runs pass, coverage and the mutant bars are met, and
  the throughput goals pass (`bench_pass_cycles` 49,264 against 52,384,
  `bench_four_pass_frame_cycles` 199,879 against 218,666).
- Mutant survivor 93 is proved equivalent by `make formal` (k-induction),
  with every assumption checked by an assertion in every bench run.
- Shift mode has its own exceptions for the resets and crossings, and the
  `sdc`, `constrained` and `exceptions` checks pass on run a27f's layout.
- Floorplan by data flow for both revisions, with `make budget`, pins in the
  hub's order beside their logic, placed in revision B from revision A's
  pin file and compared on the layouts (`scripts/compare_pins.py`), hard blockages over the center row channels,
  and buffers moved off macro jumps (`make check-detours`).
- Revision A's routed layout (run a27f) passes routing, LVS, parasitics,
  IR drop and power, and has one DRC marker.
- Each revision builds into its own folder (`REVISION=A` or `B`), with its
  own sign-off configuration. `make handoff` writes the GDS, LEF, Liberty and
  SPEF for each corner, the netlist, the SDC for each mode and the south pin
  order; built from run a27f's routed layout, with the Liberty check
  passing at all three corners.

Open besides the sign-off items above (each in `signoff/pending`):

- Global routing still overflows a little: 25 in revision A after repair
  and diodes (run a29; 68 in runs a26 and a27), 196 in revision B (run b05;
  23,980 in run b04, 181 in runs b02 and b03). The detailed router cleared
  runs a27's and b03's.
- Revision A's detailed route of the current netlist (run a29) took 301.5
  minutes, most of it on two spots whose rows are 87% and 98% full. Keeping
  them open in the clock-tree stage (run a31's trial) should shorten it;
  padding every legalization cost too much setup (run a30).
- The routed layouts have the tree builder's clock tree (skew 1.12 ns in
  run a27f's sign-off run, insertion up to 5.75 ns at the slow corner in
  OpenROAD's extraction, against the plan's 0.6 ns and 4.5 ns). The reworked
  tree meets both with estimated wires (run a28) but not yet with global
  routes, and it raises utilization to about 43.4%.
- Placed setup meets its goal of -0.61 ns in revision A with the netlist of
  d0937b5 (-0.247 ns, run a29; -0.64 ns in run a26), and misses it in
  revision B (-2.928 ns in run b05, one register-access path into
  `context2_din0` that placement's repair leaves and the clock-tree stage
  repairs; -1.116 ns in run b04, -0.60 ns in run b02).
- Revision B has no routed layout of the current netlist (run b05's
  detailed route was stopped in its third iteration, since it could not
  end in the session), and no ECO or sign-off run;
  `make signoff` from a clean checkout, which builds both revisions with
  the ECO, has not been run through.
- The met5 supply straps stop at the core, about 10 um inside the west and
  east edges; the chip's grid may need the straps taken to the edge
  (Narrows-AME integration notes).

The block is one level, so flat timing across a hierarchy does not apply.

## Targets and results

Each figure names its run (run record in `runs/`) and the commit whose flow
built it. The bench figures come from the sign-off run of run a27f and from
`.ci/run` on a clean clone.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells (size figure) | 48,722 at trial synthesis, 76,000 ceiling | 59,716 (59,734 in runs a27f and b03) | synthesis, d0937b5 (0b29c2e) |
| 64-voice pass | 52,384 cycles | 49,264 cycles | bench `workload`, a27f sign-off run |
| Frame of four passes | 218,666 cycles | 199,879 cycles | bench `workload`, a27f sign-off run |
| Bench, coverage, mutants, gate-level simulation | pass | pass | a27f sign-off run, 453e16f |
| core_clk setup after placement | WNS at least -0.61 ns | -0.247 ns (A), -2.928 ns (B, one path; -1.116 ns in b04); before d0937b5 -0.64 ns (A), -0.60 ns (B) | a29 at 27de734, b05 at f4efc9a (b04 at 2460e97); a26, b02 at 4856ff7 |
| core_clk setup after repair on the global routes | 0 ns | -0.501 ns (A) after diodes, slew and hold repair, hold 0.072 ns at fast; -1.299 ns (B) after its diodes (-0.743 ns after repair), hold -0.075 ns at fast; before d0937b5 -0.369 ns (A), -0.634 ns (B) | a29 at 94ec03f; b05 at f4efc9a with ad036b2's antenna handler; a27, b03 at 89f6a99 |
| core_clk setup, routed, sign-off | 0 ns at every corner | -0.726 ns at the slow corner, 2.478 ns at typical, 3.390 ns at fast | a27f sign-off run |
| Hold, routed, sign-off | 0 ns at every corner, both modes | -0.025 ns at fast, -0.018 ns at typical, 0.114 ns at slow | a27f sign-off run |
| Utilization | 42% (A), 48% (B), within a point | 40.3% (A), 46.1% (B) after placement; routed cell area 787,713 um2 (A) | a26, b02 at 4856ff7; a27f |
| Highest cluster | about 60% | 47.2% (A), 52.2% (B), voice cluster | a26, b02, 4856ff7 |
| Center column crossing | 55 to 71 nets | 73 nets (RTL), 185 of 630 met3 tracks at the cut with the data edges | `make budget`, a22 |
| Global-route overflow, revision A | none | 25 (68 in runs a26 and a27, 18,889 on the first floorplan) | a29 at 94ec03f; a26, a27 at 89f6a99 |
| Global-route overflow, revision B | none | 196 (23,980 in run b04, 181 in run b02) | b05 at f4efc9a; b04 at 94ec03f; b02 at 4856ff7 |
| Clock skew, core_clk, slow corner | 0.6 ns, insertion 4.5 ns | 1.117 ns (sign-off figure, routed, tree builder's tree); reworked tree 0.607 ns and 3.56 to 4.17 ns with estimated wires, 0.713 ns and 3.61 to 4.32 ns on the repaired global routes | a27f; a29 at 27de734 and 94ec03f |
| Port registers from the mean clock arrival | 0.5 ns | 0.591 ns at the slow corner | a27f sign-off run |
| Clock-pin slew, typical | 150 ps | 294 ps (one pin) | a27f sign-off run |
| Buffer nets across a macro | none | 0 after placement and after the tree (A and B) | a26, b02, 4856ff7 |
| Pins of revision A and B | identical | 274 identical; revision B places them from revision A's pin file | floorplans, bd7691d; 2649291 |
| Outline, revision A | 2,722 x 1,701.25 um | 2,722 x 1,701.25 um (die goals pass) | a27f sign-off run |
| Outline, revision B | 2,722 x 1,614.34 um | 2,722 x 1,614.34 um | floorplan |
| Detailed route, revision A | no router violation | 0 on the netlist before d0937b5 (17 iterations, then 14 more for the diodes' nets); 0 on the current netlist (37 iterations, 301.5 minutes) | a27 at cbbbe28, a27f at 1d4fef9; a29 at 94ec03f |
| Detailed route, revision B | no router violation | 0 (43 iterations, 240 minutes) | b03 at cbbbe28 |
| Routing opens and shorts, parasitics | none | none | a27f sign-off run |
| Antenna | none | 108 nets | a27f sign-off run |
| DRC (kit's deck) | clean | one npc.2 marker (run a15 on the first floorplan: 21 rules) | a27f sign-off run |
| LVS | clean | clean | a27f sign-off run |
| Slew and capacitance, slow corner | none | 2,467 slew pins, 84 capacitance pins | a27f sign-off run |
| IR drop, power | 3% | 0.053%, 162.3 mW at typical on the workload | a27f sign-off run |
| `rtl` | pass | pass on run a29's routed layout (7 of 7 own items); fail on run a27f's older netlist | a29 sign-off run at 94ec03f; a27f sign-off run |

The layout pictures are `doc/routed_a29.png` (revision A, run a29, current netlist), `doc/routed_a27f.png` (revision A, run a27f),
`doc/placed_density.png` (revision A, run a26) and
`doc/placed_density_revb.png` (revision B, run b02). The congestion maps and
pictures of the first floorplan are `doc/a15_congestion.svg` and
`doc/routed.png` (run a15).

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
| `make route-global`, `make route` | Port-clock edits, global routing with repair on the global routes, antenna diodes, slew and hold repair in both modes at three corners; then detailed routing, one antenna round and fill, and the routed picture (`ROUTE_ITERATIONS=N` bounds the router, `ANTENNA_ROUNDS=N` the antenna rounds, `ROUTE_THREADS=N` its threads, `ROUTE_RESUME=repaired` restarts global routing after its repair) |
| `make gds`, `make handoff`, `make eco` | GDS stream; hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, south pin order); ECO on the routed database in `ECO_ROUNDS` rounds (2), each repairing clock branches, slew, capacitance, setup and hold on the round before's extraction and routing the whole netlist again on its global routes (`ECO_REROUTE=changed`: the changed nets only) |
| `make scan-sim`, `make xcheck`, `make check-targets`, `make check-detours`, `make check-npc` | Scan shift simulation, four-state check after reset, utilization, pin and clock-tree targets, buffer nets across macros, and placement padding for every cell whose npc layer stands under the kit's 0.27 um inside an edge |
| `make pin-tables`, `make check-pin-tables` | Compare both revisions' pins and write or check the integration notes' pin and supply tables |
| `make formal` | Proof that mutant survivor 93 is equivalent |
| `make signoff` | For each revision, the whole `signoff run` on its layout and GDS (the ECO's by default, `LAYOUT=route` for the routed database before it) and its own checks, then the comparison of both layouts' pins; fails if any part fails. `make signoff-revision REVISION=B` does one revision |
| `make outline` | Cell area, free area, the outline that gives 42% at 1.6 to 1, and revision B's strip, from the layout |
| `python3 model/gen_cases.py` | Regenerates the bench's case files from the reference model |
| `python3 model/schedule.py check` | Checks the multiplier schedules for 5, 6 and 7 |

The documents are in `doc/`: the plan (the specification, with the
floorplan and clocking), the interface, the integration notes, the
verification guide and the design review. Run records are in `runs/`.
