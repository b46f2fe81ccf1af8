# Narrows-AME

Narrows-AME is the audio mixing and effects engine of an automotive
cabin-audio SoC. Once per frame of 128 samples it runs up to 64 voices
through a polyphase resampler, three biquads, an RMS compressor, a one-pole
low-pass and a ramped gain, and adds each voice into 16 output channels with
its own send gains. Firmware programs it over an AHB-Lite port, and the audio
hub feeds it source samples and takes the mix over three valid/ready streams.
It is one flat sky130hd block with nine SRAM macros, a core clock of 82 MHz
and a fabric clock of 50 MHz.

![Revision A routed from the current netlist on the floorplan by data flow, voice cluster west and mix cluster east (run a32, detailed route without router violation, two crowded spots capped; made by flow/pictures.tcl)](doc/routed_a32.png)

## Status

The design is **not signed off**, and release 1.0 is not declared. The
latest whole `signoff run` is of revision A's routed layout of run a32
(the current netlist of d0937b5; flow of commit 6962120 with the settings
that commit 67809cc makes revision A's defaults; finished without an
antenna round, for the ECO; configuration of 64393d5), and it ends
`SIGNOFF FAIL`. The table below gives its figures, and the run record
"Runs a32-eco1 and b06" its report lines. In that run the routing (no
open, no short, no rule fault), DRC (the kit's deck, no marker), LVS,
`rtl`, the clock check (clock-pin slew 141 ps at typical, port registers
within 0.332 ns of the mean arrival at the slow corner), setup at the
typical and fast corners, parasitics, IR drop and power (172.6 mW at the
typical corner on the workload) all pass, as do lock, design, bench,
coverage, mutants, gate-level simulation, size, equivalence, structure,
crossings, placement, macros, grid, corners, SDC, constrained and
exceptions.

It misses setup at the slow corner, hold by 19 ps on one scan path, slew
and capacitance on long nets, and antennas, each of which the ECO stage
(`make eco`) is there to repair on the routed database. The ECO has not
run to the end on any layout. Its round on run a32's layout repaired
setup to -0.345 ns and hold in its own estimate on sign-off's parasitics,
but its whole detailed route stalled at a third crowded channel mouth
(3,189 of its 4,088 router violations after nine iterations, x 720 to 780,
y 620 to 680 um) and was stopped. The clock and goals checks failed in
that run only on two pending rows left unused: the clock row is removed,
and the row for the die goals, which CI needs because it runs without a
layout, now applies to CI's run alone (`-D suffix=-ci`).

Still missed, each in `signoff/pending` with its figure:

| Check | Run a32's figure (whole sign-off run) | Cause, and what is done about it |
|---|---|---|
| `slack` | setup -0.861 ns at the slow corner (110 of 19,071 endpoints); typical 1.913 ns and fast 2.951 ns pass; hold -0.019 ns at fast and -0.007 ns at typical on one scan path, both modes | Register-access paths from `core_address` into `context2_din0` cross the die through about 16 wire buffers (the ECO's repair mends them); SRAM read data launches on the falling edge, and some capture registers stand up to 1,256 um from their `dout` pin (`u_context2.dout0_q[17]`, -0.699 ns), which setup repair cannot move |
| `electrical` | 2,251 pins over the 0.75 ns slew limit and 63 over their capacitance limit at the slow corner | Long nets: wire buffers and antenna diodes, and SRAM `dout` pins driving long nets to far capture registers. The ECO's `repair_design` on sign-off's parasitics |
| `antenna` | 324 nets over the rule | Finished without an antenna round, for the ECO, whose antenna rounds follow its routing |
| `record` | `runs/signoff.csv` holds run a15's figures | Rewritten with `--record` on the layout that is signed off |

Besides sign-off, the target check measures run a32's routed utilization
at 44.3% against 42% within a point, and core_clk skew at 0.620 ns with
insertion 3.879 to 4.499 ns at the slow corner against the plan's 0.6 ns
and 4.5 ns.

Work of this closure, newest first (records "Runs a32-eco1 and b06",
"Runs a29-eco1, a31, a32 and b05", "Runs a29 and b05", "Runs a29 and
b04"):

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
  41 nets over the antenna rule after diodes (run a32: 193). Its detailed
  route, ECO and sign-off have not run: they could not end in this
  session.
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

- Global routing still overflows a little: 16 in revision A's first
  route (run a32; 24 in run a29, 18,889 on the first floorplan), 216 in
  revision B (run b06; 196 in run b05, 23,980 in run b04). The detailed
  router cleared runs a27's, a29's, a32's and b03's.
- The SRAMs' capture registers stand far from their macros in run a32's
  layout, and a third crowded channel mouth (x 680 to 820, y 560 to 720
  um in revision A) stalls the ECO's route; run a33's trial settings
  address both and are judged only at global route so far.
- The clock tree of run a32 gives skew 0.620 ns and insertion 3.879 to
  4.499 ns at the slow corner on the routed layout (target check), against
  the plan's 0.6 ns and 4.5 ns. Routed utilization is 44.3% against 42%
  within a point (the trees, repair and about 3,600 diodes add four
  points to placement's 40.1%).
- Placed setup meets its goal of -0.61 ns in revision A (-0.293 ns, run
  a32; -0.247 ns in run a29) and misses it in revision B (-1.650 ns in
  run b06, -2.928 ns in run b05).
- Revision B's routed layout of the current netlist (run b06) has no
  finished database, ECO or sign-off run yet;
  `make signoff` from a clean checkout, which builds both revisions with
  the ECO, has not been run through.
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
`.ci/run` on a clean clone.

| Target | Goal | Measured | Run, commit |
|---|---|---|---|
| Cells (size figure) | 48,722 at trial synthesis, 76,000 ceiling | 59,707 in sign-off's count (59,716 in synthesis' own) | a32 sign-off run; synthesis, d0937b5 |
| 64-voice pass | 52,384 cycles | 49,264 cycles | bench `workload`, a32 sign-off run |
| Frame of four passes | 218,666 cycles | 199,879 cycles | bench `workload`, a32 sign-off run |
| Bench, coverage, mutants, gate-level simulation | pass | pass | a32 sign-off run |
| core_clk setup after placement | WNS at least -0.61 ns | -0.293 ns (A), -1.650 ns (B); -0.247 ns (A) and -2.928 ns (B) without the spot caps | a32 at 6962120, b06 at 64393d5; a29 at 27de734, b05 at f4efc9a |
| core_clk setup after repair on the global routes | 0 ns | -0.688 ns (A) after diodes, slew and hold repair, hold 0.050 ns at fast; -1.801 ns (B), hold -0.039 ns at fast | a32 at 6962120; b06 at 64393d5 |
| core_clk setup, routed, sign-off | 0 ns at every corner | -0.861 ns at the slow corner (110 endpoints), 1.913 ns at typical, 2.951 ns at fast (run a29: -1.128 ns at slow) | a32 sign-off run |
| Hold, routed, sign-off | 0 ns at every corner, both modes | -0.019 ns at fast and -0.007 ns at typical on one scan path, 0.129 ns at slow, both modes (run a29: 0.014 ns at fast) | a32 sign-off run |
| Utilization | 42% (A), 48% (B), within a point | 44.3% (A, routed, target check); 40.1% (A), 46.3% (B) after placement | a32 at 6962120; b06 at 64393d5 |
| Highest cluster | about 60% | 46.8% (A), 51.9% (B), voice cluster | a32, b06 |
| Center column crossing | 55 to 71 nets | 73 nets (RTL), 185 of 630 met3 tracks at the cut with the data edges | `make budget`, a22 |
| Global-route overflow, revision A | none | 16 in the first route (24 in run a29, 18,889 on the first floorplan) | a32 at 6962120; a29 at 94ec03f |
| Global-route overflow, revision B | none | 216 (196 in run b05, 23,980 in run b04) | b06 at 64393d5; b05 at f4efc9a |
| Clock skew, core_clk, slow corner | 0.6 ns, insertion 4.5 ns | 0.620 ns, insertion 3.879 to 4.499 ns (routed, target check); 0.600 ns with estimated wires; sign-off's figure 0.658 ns | a32 at 6962120; a32 sign-off run |
| Port registers from the mean clock arrival | 0.5 ns | 0.332 ns at the slow corner | a32 sign-off run |
| Clock-pin slew, typical | 150 ps | 141 ps (run a29: 294 ps on one pin) | a32 sign-off run |
| Buffer nets across a macro | none | 0 after placement and after the tree (A and B) | a26, b02, 4856ff7 |
| Pins of revision A and B | identical | 274 identical in name, layer and rectangle on the routed layouts (run a32's routed DEF against run b06's detailed route); revision B places them from revision A's pin file | a32, b06 (`scripts/compare_pins.py`); floorplans, bd7691d |
| Outline, revision A | 2,722 x 1,701.25 um | 2,722 x 1,701.25 um (die goals pass) | a32 sign-off run |
| Outline, revision B | 2,722 x 1,614.34 um | 2,722 x 1,614.34 um | floorplan |
| Detailed route, revision A | no router violation | 0 (26 iterations, 131.9 minutes on 8 threads; run a29: 301.5 minutes); the ECO's whole reroute stood at 4,088 after 9 iterations and was stopped | a32 at 6962120; a32-eco1 at 67809cc |
| Detailed route, revision B | no router violation | 0 (37 iterations, 194.9 minutes on 7 threads); 389 after 15 iterations in run b05, unfinished | b06 at 64393d5; b05 at f151f3e |
| Routing opens and shorts, parasitics | none | none | a32 sign-off run |
| Antenna | none | 324 nets (finished without an antenna round, for the ECO; run a27f after one round: 108) | a32 sign-off run |
| DRC (kit's deck) | clean | clean, 236 rules | a32 sign-off run |
| LVS | clean | clean | a32 sign-off run |
| Slew and capacitance, slow corner | none | 2,251 slew pins, 63 capacitance pins | a32 sign-off run |
| IR drop, power | 3% | 0.053%, 172.6 mW at typical on the workload | a32 sign-off run |
| `rtl` | pass | pass (555 of 27,427 compare points rest on 20,000 random cycles, as sign-off notes) | a32 sign-off run |

The layout pictures are `doc/routed_a32.png` (revision A, run a32, current
netlist), `doc/routed_a29.png` (run a29), `doc/routed_a27f.png` (run a27f),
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
