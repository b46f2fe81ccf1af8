# Narrows-AME

Narrows-AME is the audio mixing and effects engine of an automotive
cabin-audio SoC. Once per frame of 128 samples it runs up to 64 voices
through a polyphase resampler, three biquads, an RMS compressor, a one-pole
low-pass and a ramped gain, and adds each voice into 16 output channels with
its own send gains. Firmware programs it over an AHB-Lite port, and the audio
hub feeds it source samples and takes the mix over three valid/ready streams.
It is one flat sky130hd block with nine SRAM macros, a core clock of 82 MHz
and a fabric clock of 50 MHz.

![Revision A after placement (run a13)](doc/placed.png)

## Status

The design is **not signed off**. Revision A has been taken through
placement, clock trees with timing repair, and global routing. Detailed
routing, the GDS, the hand-off views and a whole `signoff run` have not yet
been completed. Revision B has not been started.

The bench, coverage and mutant figures come from `.ci/run` on a clean clone
of commit 7fddb85, whose RTL is that of this version. The layout figures
come from run a13, which built this RTL (first committed as bb65da9) on the
floorplan of commit 2538c0d with the stages of commit 7fddb85. Each figure
names its run in `runs/`.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
- The full RTL at five multipliers, the bit-exact reference model and the
  self-checking testbench: all nine runs pass, with line and branch coverage
  above 90% and the mutant bars met.
- Synthesis, floorplan, power grid, scan replacement and stitching (six
  chains), placement, and clock trees with timing repair at the slow and
  fast corners, after which setup and hold are met with estimated wires
  (run a13).
- The crossings are listed and pass on a placed netlist.
- The project's own checks: scan shift simulation through every chain,
  four-state simulation after reset, and the utilization, pin and
  clock-tree target check (each shown to fail on a bad input).

Open (each in `signoff/pending` with its figure):

- Global routing overflows (47,662 in run a13): the channels between the
  macro rows are over capacity, and clock nets detour through them.
  A detailed route of run a13, bounded to four iterations, still had
  134,754 markers after its third pass and was stopped, so no routed
  database exists yet.
- Placed timing misses the goal of -0.61 ns (-3.78 ns in run a13); after the
  clock trees and repair it is met (0.00 ns), and after global routing it is
  -1.34 ns with hold misses from the clock detours.
- Utilization is 44.5% after placement against 42%, and the clock skew of
  `core_clk` is 1.5 ns at the slow corner against the plan's 0.6 ns.
- The scan enable tree has no slew repair (about 7,500 slew violations on a
  clock-tree database), because functional mode holds `scan_en` constant.
- A whole-run sign-off of an earlier clock-tree database failed gate-level
  simulation of the `stalls` run from every start, and the `rtl` check;
  neither is explained yet.
- The locked throughput goals, written for seven multipliers. Trial
  synthesis set `MULTIPLIERS` to 5, the value nearest the planned 38,000
  cells, and the project's own goals for five multipliers stand in.

The block is one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| Cells (size figure) | 38,000 planned, 76,000 ceiling | 58,595 (54% over the plan) | a13 |
| MULTIPLIERS | 5 to 7 | 5 | trial synthesis |
| 64-voice pass | 36,000 cycles (locked, for 7) / 52,384 at 5 | 49,264 cycles | bench `workload` |
| Frame of five passes | 218,666 cycles (locked, for 7) | 249,913 cycles | bench `workload` |
| Frame of four passes (five multipliers) | 218,666 cycles | 199,863 cycles | bench `workload` |
| Bench runs | all pass | 9 of 9 | CI |
| Line and branch coverage | 90% | passes | CI |
| Mutants | 26 of 30, 14 of 20 | passes | CI |
| core_clk setup after placement | WNS at least -0.61 ns | -3.78 ns (TNS -189 ns) | a13 |
| core_clk setup after clock trees | 0 ns | 0.00 ns slow, hold 0.042 ns fast | a13 CTS |
| core_clk setup after global route | 0 ns | -1.34 ns, hold -0.567 ns slow | a13 GRT |
| fabric_clk setup | 0 ns | no failing endpoint | a13 |
| Utilization, revision A | 42% | 44.5% after placement | a13 |
| Highest region | about 60% | 59.4% | a13 |
| Global-route overflow | none | 47,662 | a13 GRT |
| Detailed-route markers | none | 134,754 after three passes (stopped) | a13 DRT |
| Clock skew, core_clk, slow corner | 0.6 ns | 1.51 ns (insertion 3.18 to 4.70 ns) | a13 CTS |
| Scan chains | 6, equal length | 6 of 1,203 or 1,204 flip-flops | CI global placement |
| Outline | 1.6:1, long edge south | 2,650 x 1,656.25 um | floorplan |
| IR drop, timing at corners, DRC, LVS | sign-off | not run on a routed database | |

The congestion map of run a13's global route is `doc/a13_congestion.svg`,
and its placement density `doc/placed_density.png`.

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

| Command | What it does |
|---|---|
| `make synth` | Synthesis with Yosys |
| `make place` | Floorplan, power grid, scan, global and detailed placement |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, scan chains, layers |
| `make budget` | Cell area by floorplan region and nets across channel cuts |
| `make cts` | Clock trees, then setup and hold repair at both corners |
| `make route-global`, `make route` | Global routing, then detailed routing, antenna repair and fill, and the routed picture (`ROUTE_ITERATIONS=N` bounds the router, `ANTENNA_ROUNDS=N` the antenna repairs) |
| `make gds`, `make handoff`, `make eco` | GDS stream, hand-off views (LEF, netlist, SDC, SPEF, Liberty per corner), timing ECO on the routed database |
| `make scan-sim`, `make xcheck`, `make check-targets` | Scan shift simulation, four-state check after reset, utilization, pin and clock-tree targets |
| `make signoff` | The whole `signoff run` on the layout and its GDS (`LAYOUT=eco` for the ECO's), then the three own checks; fails if either fails |
| `make outline` | Cell area, free area, the outline that gives 42% at 1.6 to 1, and revision B's strip, from the layout |
| `python3 model/gen_cases.py` | Regenerates the bench's case files from the reference model |
| `python3 model/schedule.py check` | Checks the multiplier schedules for 5, 6 and 7 |

The documents are in `doc/`: the plan (the specification, with the
floorplan and clocking), the interface, the integration notes, the
verification guide and the design review. Run records are in `runs/`.
