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
revision A's routed layout of run a29 (the current netlist of d0937b5,
flow of commit 94ec03f, finished without an antenna round so that the ECO
takes the antennas), and it ends `SIGNOFF FAIL`. The table of misses below
gives its figures, and the run record "Runs a29 and b05" its report lines.
In that run the routing (no open, no short, no rule fault), DRC (the kit's
236 rules, no marker), LVS (240,214 instances, 71,311 nets and 276 ports
compared), `rtl` (every register's name, clock and reset proved against the
RTL), hold in both modes at all three corners (0.014 ns at fast), setup at
the typical and fast corners, the port registers' clock window (0.272 ns
at the slow corner, at most 0.5), parasitics, IR drop (0.053%) and power
(171.9 mW at the typical corner on the workload) all pass, as do lock,
design, bench, coverage, mutants, gate-level simulation, size, equivalence,
structure, crossings, placement, macros, grid, corners, SDC, constrained
and exceptions.

It misses four classes, each one that the ECO stage (`make eco`) repairs
on the routed database: setup at the slow corner, one clock pin's slew,
slew and capacitance on long nets, and antennas. The ECO has not yet run
to the end on any layout. Its first round on run a29's layout (record
"Runs a29-eco1, a31, a32 and b05") met setup and hold in its own estimate
on sign-off's parasitics, with 98 buffers, 663 resized cells and 8 hold
buffers; but routing its 2,142 changed nets stood at 19,127 router
violations after four iterations (two hours), worse than the whole route
of the same layout, and it was stopped. Its markers lie in the two spots
where run a29's own route had stalled, rows 87% and 98% full of cells:
every long net rerouted through them collides there. Run a32 keeps those
spots below that fill from global placement on (below).

Earlier work of this closure (records "Runs a29 and b04" and "Runs a29
and b05"):

- Run a29's global-routing stage puts diodes in on the global routes (916
  nets over the antenna rule to 201) and repairs slew, capacitance and
  hold in func and shift mode at three corners after them. Its detailed
  route ended with no router violation after 36 iterations (301.5 minutes
  on 8 threads); the late markers lay in two spots, in the mix channel
  beside `u_mix_bank0` and where the voice channel meets the channel above
  `u_coeff`, whose rows are 87% and 98% full after the clock-tree stage.
- Run a30 padded every cell by one site in each legalization
  (`DETAIL_PADDING=1`, a trial setting, off by default): after the clock
  trees no 20 um bin was over 90% full (24 in run a29), but the
  legalizations moved cells up to 390 um, and setup after repair on the
  global routes fell to -6.802 ns (-0.432 ns in run a29). The trial is not
  taken into the flow. Run a31 instead keeps 30% of a bin free where the
  clock-tree stage moves a leaf and its delay cells (`CTS_ROOM_RESERVE=0.3`,
  also a trial setting): at equal setup (-1.050 ns) and skew (0.618 ns)
  its bins over 80% fall from 206 to 76 and over 90% from 24 to 9, and its
  first global route overflows by 10 (24 in run a29); but after repair,
  diodes and hold repair on the global routes its setup is -0.833 ns
  against run a29's -0.501 ns, and the setting is not adopted.
- Run a32 (trial settings `SPOT_WINDOWS`, `SPOT_DENSITY=35` and
  `CTS_SPOT_RESERVE=0.4`, off by default) caps the global placer's density
  at 35% in two windows over those spots and keeps 40% of their bins free
  of the clock-tree stage's cells. After the trees the spots hold 32% and
  29% of cells (`scripts/spot_fill.py`; run a29: 64% and 82%), setup is
  -0.024 ns and skew 0.600 ns (run a29: -1.073 ns, 0.607 ns); on the
  global routes after diodes and hold repair setup is -0.688 ns (run a29:
  -0.501 ns), with an overflow of 16 in the first route. Its detailed route
  ended with no router violation after iteration 26, in 131.9 minutes on
  8 threads, against 301.5 minutes in run a29: the stall is gone. Its
  last markers lay at a third channel mouth, beside `u_command_list`.
  Finished without an antenna round, its own figures are setup -0.701 ns
  at the slow corner (39 endpoints; run a29 -0.923 ns), hold -0.059 ns at
  fast, skew 1.039 ns and 324 antenna nets; it has no ECO or sign-off run
  yet.
- Revision B: `u_command_list` stands flush with its column's west edge,
  so that the pocket west of it joins the voice channel. Run b05's global
  route overflows by 196, against 23,980 in run b04; its pins are placed
  from the pin file that revision A's floorplan writes. Its detailed route
  stood at 389 violations after iteration 15 (about 5.5 hours on 7
  threads), its markers at the channel mouths beside `u_coeff` and the mix
  banks, and it ended unfinished with the session.

Still missed, each in `signoff/pending` with its figure:

| Check | Run a29's figure (whole sign-off run) | Cause, and what is done about it |
|---|---|---|
| `slack` | setup -1.128 ns at the slow corner (127 of 19,064 endpoints); typical 2.020 ns and fast 3.240 ns pass; hold passes everywhere | The register-access path into `context2_din0` crosses the die through 18 wire and slew buffers; `u_mix_bank0`'s `dout1` reaches its capture register through a `buf_2` behind a 402 fF net (-0.761 ns). The ECO's setup repair on sign-off's parasitics |
| `clocks` | one clock pin at 294 ps at typical (at most 150 ps), `multiplier_b[10]` of the first multiplier | The register hangs on a branch net; the ECO moves registers off branch nets |
| `electrical` | 2,325 pins over the 0.75 ns slew limit and 55 over their capacitance limit at the slow corner | Long nets: 456 of the slew pins are diodes and 172 wire buffers; the capacitance misses are SRAM `dout1` pins driving long nets. The ECO's `repair_design` on sign-off's parasitics |
| `antenna` | 353 nets over the rule | The layout was finished without an antenna round, for the ECO, whose antenna rounds follow its routing |
| `record` | `runs/signoff.csv` holds run a15's figures | Rewritten with `--record` on the layout that is signed off |

Besides sign-off, the target check measures run a29's routed utilization at
44.1% (825,480 um2 of cells in 1,869,791 um2 of free area) against 42%
within a point, and the flow's extraction gives core_clk skew 0.901 ns and
latency up to 4.469 ns at the slow corner against the plan's 0.6 ns and
4.5 ns. Release 1.0 is not declared.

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
  `sdc`, `constrained` and `exceptions` checks pass on run a29's layout.
- Floorplan by data flow for both revisions, with `make budget`, pins in the
  hub's order beside their logic, placed in revision B from revision A's
  pin file and compared on the layouts (`scripts/compare_pins.py`), hard blockages over the center row channels,
  and buffers moved off macro jumps (`make check-detours`).
- Revision A's routed layout of the current netlist (run a29) passes
  routing, DRC, LVS, `rtl`, hold, the port-register window, parasitics,
  IR drop and power in its whole sign-off run.
- Each revision builds into its own folder (`REVISION=A` or `B`), with its
  own sign-off configuration. `make handoff` writes the GDS, LEF, Liberty and
  SPEF for each corner, the netlist, the SDC for each mode and the south pin
  order; built from run a29's routed layout (each corner's Liberty and
  SPEF in a session of its own: clock-to-output of `mix_out_data[1]` 4.85,
  2.68 and 1.76 ns at the slow, typical and fast corners), with the Liberty
  check (`make check-handoff`) passing at all three corners.

Open besides the sign-off items above (each in `signoff/pending`):

- Global routing still overflows a little: 25 in revision A after repair
  and diodes (run a29; 68 in runs a26 and a27), 196 in revision B (run b05;
  23,980 in run b04, 181 in runs b02 and b03). The detailed router cleared
  runs a27's and b03's.
- Revision A's detailed route of the current netlist (run a29) took 301.5
  minutes, most of it on two spots whose rows are 87% and 98% full, and the
  ECO's routing stalls there too. Capping the density in those spots (run
  a32) removes the stall there (131.9 minutes to no violation) at a cost
  of 0.19 ns of setup on the global routes; a third spot appears beside
  `u_command_list`, and revision B needs windows of its own. The caps are
  still trial settings, off by default. Padding every legalization (run a30) and a
  reserve in every bin of the clock-tree stage (run a31) cost more setup.
- The reworked clock tree of run a29 gives skew 0.901 ns and latency
  3.569 to 4.469 ns at the slow corner on the routed layout (OpenROAD's
  extraction), against the plan's 0.6 ns and 4.5 ns; it met both with
  estimated wires (0.607 ns). Sign-off's own clock window passes. Routed
  utilization is 44.1% against 42% within a point.
- Placed setup meets its goal of -0.61 ns in revision A with the netlist of
  d0937b5 (-0.247 ns, run a29; -0.64 ns in run a26), and misses it in
  revision B (-2.928 ns in run b05, one register-access path into
  `context2_din0` that placement's repair leaves and the clock-tree stage
  repairs; -1.116 ns in run b04, -0.60 ns in run b02).
- Revision B has no routed layout of the current netlist (run b05's
  detailed route stood at 389 violations after 15 iterations), and no ECO
  or sign-off run;
  `make signoff` from a clean checkout, which builds both revisions with
  the ECO, has not been run through.
- The met5 supply straps stop at the core, about 10 um inside the west and
  east edges; the chip's grid may need the straps taken to the edge
  (Narrows-AME integration notes).

The block is one level, so flat timing across a hierarchy does not apply.

## Targets and results

Each figure names its run (run record in `runs/`) and the commit whose flow
built it. The bench figures come from the sign-off run of run a29 and from
`.ci/run` on a clean clone.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells (size figure) | 48,722 at trial synthesis, 76,000 ceiling | 59,716 (59,734 in runs a27f and b03) | synthesis, d0937b5 (0b29c2e) |
| 64-voice pass | 52,384 cycles | 49,264 cycles | bench `workload`, a29 sign-off run |
| Frame of four passes | 218,666 cycles | 199,879 cycles | bench `workload`, a29 sign-off run |
| Bench, coverage, mutants, gate-level simulation | pass | pass | a29 sign-off run (flow 94ec03f, configuration f151f3e) |
| core_clk setup after placement | WNS at least -0.61 ns | -0.247 ns (A), -2.928 ns (B, one path; -1.116 ns in b04); before d0937b5 -0.64 ns (A), -0.60 ns (B) | a29 at 27de734, b05 at f4efc9a (b04 at 2460e97); a26, b02 at 4856ff7 |
| core_clk setup after repair on the global routes | 0 ns | -0.501 ns (A) after diodes, slew and hold repair, hold 0.072 ns at fast; -1.299 ns (B) after its diodes (-0.743 ns after repair), hold -0.075 ns at fast; before d0937b5 -0.369 ns (A), -0.634 ns (B) | a29 at 94ec03f; b05 at f4efc9a with ad036b2's antenna handler; a27, b03 at 89f6a99 |
| core_clk setup, routed, sign-off | 0 ns at every corner | -1.128 ns at the slow corner (127 endpoints), 2.020 ns at typical, 3.240 ns at fast (run a27f: -0.726 ns at slow) | a29 sign-off run |
| Hold, routed, sign-off | 0 ns at every corner, both modes | 0.014 ns at fast, 0.063 ns at typical, 0.192 ns at slow, both modes | a29 sign-off run |
| Utilization | 42% (A), 48% (B), within a point | 44.1% (A, routed, target check); 40.3% (A), 46.1% (B) after placement | a29 at 94ec03f; a26, b02 at 4856ff7 |
| Highest cluster | about 60% | 47.2% (A), 52.2% (B), voice cluster | a26, b02, 4856ff7 |
| Center column crossing | 55 to 71 nets | 73 nets (RTL), 185 of 630 met3 tracks at the cut with the data edges | `make budget`, a22 |
| Global-route overflow, revision A | none | 25 (68 in runs a26 and a27, 18,889 on the first floorplan); 16 in the first route of run a32 (spots capped) | a29 at 94ec03f; a26, a27 at 89f6a99; a32 at 6962120 |
| Global-route overflow, revision B | none | 196 (23,980 in run b04, 181 in run b02) | b05 at f4efc9a; b04 at 94ec03f; b02 at 4856ff7 |
| Clock skew, core_clk, slow corner | 0.6 ns, insertion 4.5 ns | 0.901 ns, latency 3.569 to 4.469 ns (routed, OpenROAD's extraction); 0.607 ns with estimated wires, 0.713 ns on the repaired global routes; run a27f's tree builder's tree 1.117 ns | a29 at 94ec03f (27de734); a27f |
| Port registers from the mean clock arrival | 0.5 ns | 0.272 ns at the slow corner (run a27f: 0.591 ns) | a29 sign-off run |
| Clock-pin slew, typical | 150 ps | 294 ps (one pin, `multiplier_b[10]`) | a29 sign-off run |
| Buffer nets across a macro | none | 0 after placement and after the tree (A and B) | a26, b02, 4856ff7 |
| Pins of revision A and B | identical | 274 identical; revision B places them from revision A's pin file | floorplans, bd7691d; 2649291 |
| Outline, revision A | 2,722 x 1,701.25 um | 2,722 x 1,701.25 um (die goals pass) | a29 sign-off run |
| Outline, revision B | 2,722 x 1,614.34 um | 2,722 x 1,614.34 um | floorplan |
| Detailed route, revision A | no router violation | 0 on the netlist before d0937b5 (17 iterations, then 14 more for the diodes' nets); 0 on the current netlist (37 iterations, 301.5 minutes); 0 with the spots capped (27 iterations, 131.9 minutes) | a27 at cbbbe28, a27f at 1d4fef9; a29 at 94ec03f; a32 at 6962120 |
| Detailed route, revision B | no router violation | 0 on the netlist before d0937b5 (43 iterations, 240 minutes); 389 after 15 iterations on the current netlist, unfinished at the session's end | b03 at cbbbe28; b05 at f151f3e |
| Routing opens and shorts, parasitics | none | none | a29 sign-off run |
| Antenna | none | 353 nets (finished without an antenna round, for the ECO; run a27f after one round: 108) | a29 sign-off run |
| DRC (kit's deck) | clean | clean, 236 rules (run a27f: one npc.2 marker; run a15: 21 rules) | a29 sign-off run |
| LVS | clean | clean (240,214 instances, 71,311 nets, 276 ports) | a29 sign-off run |
| Slew and capacitance, slow corner | none | 2,325 slew pins, 55 capacitance pins | a29 sign-off run |
| IR drop, power | 3% | 0.053%, 171.9 mW at typical on the workload | a29 sign-off run |
| `rtl` | pass | pass (7 of 7 own items; the run fails only the stale pending row, now removed) | a29 sign-off run |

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
| `openroad -python scripts/spot_fill.py DB [X1 Y1 X2 Y2 ...]` | Cell fill of a database in windows (um) and in 20 um bins, as the run records give it |
| `make signoff` | For each revision, the whole `signoff run` on its layout and GDS (the ECO's by default, `LAYOUT=route` for the routed database before it) and its own checks, then the comparison of both layouts' pins; fails if any part fails. `make signoff-revision REVISION=B` does one revision |
| `make outline` | Cell area, free area, the outline that gives 42% at 1.6 to 1, and revision B's strip, from the layout |
| `python3 model/gen_cases.py` | Regenerates the bench's case files from the reference model |
| `python3 model/schedule.py check` | Checks the multiplier schedules for 5, 6 and 7 |

The documents are in `doc/`: the plan (the specification, with the
floorplan and clocking), the interface, the integration notes, the
verification guide and the design review. Run records are in `runs/`.
