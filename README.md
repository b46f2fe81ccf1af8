# Narrows-AME

Narrows-AME is the audio mixing and effects engine of an automotive
cabin-audio SoC. Once per frame of 128 samples it runs up to 64 voices
through a polyphase resampler, three biquads, an RMS compressor, a one-pole
low-pass and a ramped gain, and adds each voice into 16 output channels with
its own send gains. Firmware programs it over an AHB-Lite port, and the audio
hub feeds it source samples and takes the mix over three valid/ready streams.
It is one flat sky130hd block with nine SRAM macros, a core clock of 82 MHz
and a fabric clock of 50 MHz.

![Revision A routed from the current netlist on the floorplan by data flow, voice cluster west and mix cluster east (run a33: SRAM capture registers at their pins, three crowded spots capped, detailed route without router violation; made by flow/pictures.tcl)](doc/routed_a33.png)

## Status

The design is **not signed off**, and release 1.0 is not declared. The
best routed layout of revision A is run a33's (the current netlist of
d0937b5; flow of cfe0a35 with the settings that commit bffa695 makes
revision A's defaults; finished without an antenna round, for the ECO).
Sign-off's timing part on it (`--only
parasitics,slack,clocks,electrical,antenna,routing`, configuration of
7404782) reads setup -0.538 ns at the slow corner, hold passing at every
corner in both modes, the port registers within 0.162 ns of the mean
clock arrival, and clean routing; it misses setup, slew, capacitance,
antennas and, on one clock leaf net, the clock-pin slew. The target
check reads core_clk skew 0.389 ns and insertion 3.827 to 4.216 ns at
the slow corner, within the plan's 0.6 ns and 4.5 ns. The run record
"Runs a33, a33-eco1 and b06-eco1" gives the report lines. No whole
sign-off run of run a33's layout exists; the latest whole run is of run
a32's layout (record "Runs a32-eco1 and b06"), which passes routing,
DRC, LVS, `rtl`, the clock check, parasitics, IR drop and power
(172.6 mW at the typical corner on the workload), as well as lock,
design, bench, coverage, mutants, gate-level simulation, size,
equivalence, structure, crossings, placement, macros, grid, corners,
SDC, constrained and exceptions, and ends `SIGNOFF FAIL` on slack,
electrical, antenna and record.

The ECO stage (`make eco`) now routes to the end. Since commit 5b89520
it routes the whole repaired netlist globally again before its whole
detailed route; on run a33's layout (run a33-eco1) that route ended with
no router violation after 10 iterations, the first ECO route of the
project to end, and two antenna rounds left 41 nets. That round's
layout is not signed off: its clock-leaf step, added to mend the clock
leaf net, hung copies of a leaf driver on a delay cell's net and broke
the tree (skew 2.501 ns, hold -1.124 ns at the slow corner in the ECO's
own extraction). The step is now a trial, off by default, with its
copies beside their drivers (commit 3f0ef2c), and the next ECO round
starts again from run a33's routed database.

Still missed, each in `signoff/pending` with its figure:

| Check | Run a33's figure (sign-off's timing part); run a32's whole run in brackets | Cause, and what is done about it |
|---|---|---|
| `slack` | setup -0.538 ns at the slow corner (112 of 19,071 endpoints, 14.1 ns in all); hold passes at every corner in both modes [setup -0.861 ns; hold -0.019 ns at fast on one scan path] | The worst paths run inside the equalizer (`mean` to `table_slope`: wide fanout, two `mux4` stages, and 0.67 ns lost to the skew between the tree's two halves); the ECO's repair reached -0.144 ns in its own estimate on this layout, but that round's layout is not signed off (see above) |
| `electrical` | 2,546 pins over the 0.75 ns slew limit and 10 over their capacitance limit at the slow corner [2,251 and 63] | Long nets with wire buffers; the SRAM capacitance misses fell from 63 to 10 with the capture registers at their pins. The ECO's `repair_design` on sign-off's parasitics |
| `antenna` | 180 nets over the rule [324] | Finished without an antenna round, for the ECO; the ECO's two rounds left 41 nets where diodes could not be legalized beside their pins |
| `clocks` | clock-pin slew 226.64 ps at typical on 7 pins of one leaf net (at most 150) [passes, 141 ps] | `clknet_leaf_479_core_clk_pin`'s `clkbuf_16` stands 756 um from its farthest register; the ECO's clock-leaf step (trial, off) has not yet mended it on a routed layout |
| `record` | `runs/signoff.csv` holds run a15's figures | Rewritten with `--record` on the layout that is signed off |

Revision B (run b06, sign-off's timing part on its finished layout):
setup -2.157 ns at the slow corner on 305 endpoints, hold -0.085 ns,
2,483 slew pins, 374 antenna nets, port skew 0.629 ns and clock-pin slew
385.5 ps on 14 pins; the target check reads utilization 52.1% against
48% and core_clk skew 1.147 ns with insertion up to 5.443 ns. Its ECO
round (run b06-eco1) routed to no router violation after a whole global
route that overflowed by 465; on that route, before its antenna rounds
(which did not end in the session), sign-off's timing part reads hold
passing but setup -3.273 ns and a worst slew of 7.4 ns.

Besides sign-off, the target check measures run a33's routed utilization
at 44.2% against 42% within a point (run a32: 44.3%).

Work of this closure, newest first (records "Runs a33, a33-eco1 and
b06-eco1", "Runs a32-eco1 and b06", "Runs a29-eco1, a31, a32 and b05",
"Runs a29 and b05", "Runs a29 and b04"):

- Run a33's detailed route ended with no router violation in 78.5
  minutes on 8 threads (run a32: 131.9), and its settings (a third
  density window, capture registers at their SRAMs) are revision A's
  defaults from commit bffa695. On its routed layout sign-off's setup is
  0.32 ns better than on run a32's (-0.538 against -0.861 ns), hold
  passes, and the tree meets the plan's skew and insertion.
- The ECO routes the repaired netlist on a whole new global route
  (`ECO_GLOBAL=full`, the default), keeps its detailed route before the
  antenna rounds, and mends a `DRT-1231` stop after diodes, which had
  ended run b06's finishing stage. Runs a33-eco1 and b06-eco1 are the
  first ECO rounds whose routes ended with no router violation. In
  revision B the whole route of the repaired netlist overflowed by 465
  and setup came out worse than before the round (-3.273 against -2.157
  ns).
- The SRAMs' capture registers: 133 of the 576 SRAM output pins have a
  load farther than 200 um, nearly always the pin's one capture register
  (24 of `u_context2`'s 32 `dout0_q`, all of `u_mix_bank0`'s `dout1_q`).
  An ECO trial that moves them to their pins (`flow/capture.tcl`,
  `CAPTURE_LIMIT`, off) improved the repair's estimate from -0.345 to
  -0.110 ns but found the macro-edge rows full and left the moved
  registers' long output nets unbuffered (-1.969 ns estimated from the
  placement).
- Run a33 moves the capture registers to their pins in global placement
  instead, ahead of scan stitching (`PLACE_CAPTURE_LIMIT=150`, trial), and
  caps a third window at the mouth where the ECO's route stalled. No SRAM
  output pin then has a load farther than 200 um (run a32: 131 pins). On
  the global routes it is the best revision A so far: setup -0.325 ns
  after diodes and hold repair (run a32: -0.688 ns, run a29: -0.501 ns),
  hold 0.054 ns at fast, skew 0.685 ns, overflow 17 in the first route and
  41 nets over the antenna rule after diodes (run a32: 193).
- Run b06 (revision B with three crowded spots capped): the spots hold
  32% to 35% of cells after the trees (run b05: 56% to 63%); placed setup
  -1.650 ns (run b05 -2.928 ns), -0.840 ns after the trees; its first
  global route overflows by 216 (b05: 196), and on the global routes
  setup is -1.801 ns, hold -0.039 ns at fast and skew 1.365 ns. Its
  detailed route ended with no router violation after 37 iterations
  (194.9 minutes on 7 threads), revision B's first of the current netlist,
  and its pins equal run a32's routed layout's (`scripts/compare_pins.py`,
  274 pins). Its finishing stage's antenna round stopped in its route
  with `DRT-1231` (a register's `RESET_B` pin left without access beside
  the new diodes), so it has no finished database, ECO or sign-off run.
- Run a32 capped the global placer's density at 35% in the two spots
  where run a29's router stalled, and kept 40% of their bins free in the
  clock-tree stage (`SPOT_WINDOWS`, `SPOT_DENSITY`, `CTS_SPOT_RESERVE`,
  now revision A's defaults). Its detailed route ended with no router
  violation after 26 iterations in 131.9 minutes on 8 threads (run a29:
  301.5 minutes); sign-off reads its setup 0.27 ns better than run a29's.
- Run a29's global-routing stage puts diodes in on the global routes and
  repairs slew, capacitance and hold in func and shift mode at three
  corners after them; runs a30 (one site of padding in every
  legalization) and a31 (a reserve in every bin of the clock-tree stage)
  cost 6 ns and 0.33 ns of setup and are not taken into the flow.
- Revision B: `u_command_list` stands flush with its column's west edge,
  so that the pocket west of it joins the voice channel; its pins are
  placed from the pin file that revision A's floorplan writes. Run b05's
  detailed route stood at 389 violations after 15 iterations, its markers
  at the channel mouths that run b06 caps.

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
  `sdc`, `constrained` and `exceptions` checks pass on run a32's layout.
- Floorplan by data flow for both revisions, with `make budget`, pins in the
  hub's order beside their logic, placed in revision B from revision A's
  pin file and compared on the layouts (`scripts/compare_pins.py`), hard blockages over the center row channels,
  and buffers moved off macro jumps (`make check-detours`).
- Revision A's routed layouts of the current netlist (runs a29 and a32)
  pass routing, DRC, LVS, `rtl`, parasitics, IR drop and power in their
  whole sign-off runs; run a32's also passes the clock check.
- Each revision builds into its own folder (`REVISION=A` or `B`), with its
  own sign-off configuration. `make handoff` writes the GDS, LEF, Liberty and
  SPEF for each corner, the netlist, the SDC for each mode and the south pin
  order; built from run a29's routed layout (each corner's Liberty and
  SPEF in a session of its own: clock-to-output of `mix_out_data[1]` 4.85,
  2.68 and 1.76 ns at the slow, typical and fast corners), with the Liberty
  check (`make check-handoff`) passing at all three corners.

Open besides the sign-off items above (each in `signoff/pending`):

- Global routing still overflows a little: 17 in revision A's first
  route (run a33; 16 in run a32, 18,889 on the first floorplan) and 43
  in the ECO's whole route of the repaired netlist (run a33-eco1); 216
  in revision B's first route (run b06) and 465 in its ECO's (run
  b06-eco1). The detailed router cleared every one of them.
- Routed utilization is 44.2% against 42% within a point in revision A
  (run a33) and 52.1% against 48% in revision B (run b06): the trees,
  repair and antenna diodes add four to six points to placement's 40.1%
  and 46.3%.
- Revision B's clock tree gives skew 1.147 ns and insertion up to 5.443
  ns at the slow corner on run b06's routed layout, against the plan's
  0.6 ns and 4.5 ns, which revision A now meets.
- Placed setup meets its goal of -0.61 ns in revision A (-0.437 ns, run
  a33; -0.293 ns in run a32) and misses it in revision B (-1.650 ns in
  run b06, -2.928 ns in run b05).
- No whole sign-off run of revision B exists, and `make signoff` from a
  clean checkout, which builds both revisions with their ECOs, has not
  been run through: in this project's runs the detailed route alone took
  78 to 195 minutes a revision, the ECO round about three hours and a
  whole sign-off run about forty minutes, besides placement, the trees
  and global routing, which is more than one session for both.
- The met5 supply straps stop at the core, about 10 um inside the west and
  east edges; the chip's grid may need the straps taken to the edge
  (Narrows-AME integration notes).

The block is one level, so flat timing across a hierarchy does not apply.

## Targets and results

Each figure names its run (run record in `runs/`) and the commit whose flow
built it. "a32 sign-off run" is the whole sign-off run of run a32's routed
layout (flow 6962120 with the spot settings that 67809cc makes revision
A's defaults, netlist of d0937b5, configuration of 64393d5; record "Runs
a32-eco1 and b06"). The bench figures come from that run and from
`.ci/run` on a clean clone. "a33 timing part" is sign-off's timing part
(`--only parasitics,slack,clocks,electrical,antenna,routing`,
configuration of 7404782) on run a33's routed layout (flow cfe0a35 with
the settings that bffa695 makes revision A's defaults; record "Runs a33,
a33-eco1 and b06-eco1"), and "b06 timing part" the same on run b06's.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells (size figure) | 48,722 at trial synthesis, 76,000 ceiling | 59,707 in sign-off's count (59,716 in synthesis' own) | a32 sign-off run; synthesis, d0937b5 |
| 64-voice pass | 52,384 cycles | 49,264 cycles | bench `workload`, a32 sign-off run |
| Frame of four passes | 218,666 cycles | 199,879 cycles | bench `workload`, a32 sign-off run |
| Bench, coverage, mutants, gate-level simulation | pass | pass | a32 sign-off run |
| core_clk setup after placement | WNS at least -0.61 ns | -0.437 ns (A, with the capture registers moved), -1.650 ns (B); run a32: -0.293 ns (A); -2.928 ns (B) without the spot caps | a33 at cfe0a35, b06 at 64393d5; a32 at 6962120, b05 at f4efc9a |
| core_clk setup after repair on the global routes | 0 ns | -0.325 ns (A) after diodes, slew and hold repair, hold 0.054 ns at fast (run a32: -0.688 ns); -1.801 ns (B), hold -0.039 ns at fast | a33 at cfe0a35; a32 at 6962120; b06 at 64393d5 |
| core_clk setup, routed, sign-off | 0 ns at every corner | A: -0.538 ns at the slow corner (112 endpoints); run a32: -0.861 ns at slow, 1.913 ns at typical, 2.951 ns at fast. B: -2.157 ns at slow (305 endpoints) | a33 timing part; a32 sign-off run; b06 timing part |
| Hold, routed, sign-off | 0 ns at every corner, both modes | A: passes (0.011 ns at the slow corner's worst); run a32: -0.019 ns at fast on one scan path. B: -0.085 ns at slow | a33 timing part; a32 sign-off run; b06 timing part |
| Utilization | 42% (A), 48% (B), within a point | 44.2% (A, routed, target check; run a32 44.3%); 52.1% (B, routed); 40.1% (A), 46.3% (B) after placement | a33 at cfe0a35; b06 at 64393d5 |
| Highest cluster | about 60% | 46.8% (A), 51.9% (B), voice cluster | a32, b06 |
| Center column crossing | 55 to 71 nets | 73 nets (RTL), 185 of 630 met3 tracks at the cut with the data edges | `make budget`, a22 |
| Global-route overflow, revision A | none | 17 in the first route (16 in run a32, 18,889 on the first floorplan); 43 in the ECO's whole route | a33 at cfe0a35; a32 at 6962120; a33-eco1 at 06ef42a |
| Global-route overflow, revision B | none | 216 (196 in run b05, 23,980 in run b04); 465 in the ECO's whole route | b06 at 64393d5; b06-eco1 at 5b89520 |
| Clock skew, core_clk, slow corner | 0.6 ns, insertion 4.5 ns | A: 0.389 ns, insertion 3.827 to 4.216 ns (routed, target check; run a32: 0.620 ns, up to 4.499 ns). B: 1.147 ns, insertion 4.296 to 5.443 ns | a33 at cfe0a35; a32 at 6962120; b06 at 64393d5 |
| Port registers from the mean clock arrival | 0.5 ns | A: 0.162 ns at the slow corner (run a32: 0.332 ns). B: 0.629 ns | a33 timing part; a32 sign-off run; b06 timing part |
| Clock-pin slew, typical | 150 ps | A: 226.64 ps on 7 pins of one leaf net (run a32: 141 ps). B: 385.5 ps on 14 pins | a33 timing part; a32 sign-off run; b06 timing part |
| Buffer nets across a macro | none | 0 after placement and after the tree (A and B) | a26, b02, 4856ff7 |
| Pins of revision A and B | identical | 274 identical in name, layer and rectangle on the routed layouts (run a32's routed DEF against run b06's detailed route); revision B places them from revision A's pin file | a32, b06 (`scripts/compare_pins.py`); floorplans, bd7691d |
| Outline, revision A | 2,722 x 1,701.25 um | 2,722 x 1,701.25 um (die goals pass) | a32 sign-off run |
| Outline, revision B | 2,722 x 1,614.34 um | 2,722 x 1,614.34 um | floorplan |
| Detailed route, revision A | no router violation | 0 (16 iterations, 78.5 minutes on 8 threads; run a32: 131.9 minutes); the ECO's whole route: 0 after 10 iterations | a33 at cfe0a35; a33-eco1 at 06ef42a |
| Detailed route, revision B | no router violation | 0 (37 iterations, 194.9 minutes on 7 threads); the ECO's whole route: 0 after 22 iterations | b06 at 64393d5; b06-eco1 at 5b89520 |
| Routing opens and shorts, parasitics | none | none (A and B) | a33 and b06 timing parts; a32 sign-off run |
| Antenna | none | A: 180 nets (finished without an antenna round, for the ECO; run a32: 324); 41 after the ECO's two rounds. B: 374 | a33 timing part; a33-eco1; b06 timing part |
| DRC (kit's deck) | clean | clean, 236 rules | a32 sign-off run |
| LVS | clean | clean | a32 sign-off run |
| Slew and capacitance, slow corner | none | A: 2,546 slew pins, 10 capacitance pins (run a32: 2,251 and 63). B: 2,483 and 75 | a33 timing part; a32 sign-off run; b06 timing part |
| IR drop, power | 3% | 0.053%, 172.6 mW at typical on the workload | a32 sign-off run |
| `rtl` | pass | pass (555 of 27,427 compare points rest on 20,000 random cycles, as sign-off notes) | a32 sign-off run |

The layout pictures are `doc/routed_a33.png` (revision A, run a33, current
netlist), `doc/routed_a32.png` (run a32), `doc/routed_a29.png` (run a29), `doc/routed_a27f.png` (run a27f),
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
| `make gds`, `make handoff`, `make eco` | GDS stream; hand-off views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode, south pin order); ECO on the routed database in `ECO_ROUNDS` rounds (1), the first on sign-off's extraction of the routed layout (a sign-off run of the parasitics check alone, into `signoff_routed`) and each later one on the round before's, each repairing clock branches, slew, capacitance, setup and hold and routing the whole netlist again on its global routes (`ECO_REROUTE=changed`: the changed nets only; `CAPTURE_LIMIT`: the capture-register trial) |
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
