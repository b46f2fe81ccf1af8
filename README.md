# Narrows-AME

Narrows-AME is the audio mixing and effects engine of an automotive
cabin-audio SoC. Once per frame of 128 samples it runs up to 64 voices
through a polyphase resampler, three biquads, an RMS compressor, a one-pole
low-pass and a ramped gain, and adds each voice into 16 output channels with
its own send gains. Firmware programs it over an AHB-Lite port, and the audio
hub feeds it source samples and takes the mix over three valid/ready streams.
It is one flat sky130hd block with nine SRAM macros, a core clock of 82 MHz
and a fabric clock of 50 MHz.

![Revision A after detailed routing (run a15, first pass of the router)](doc/routed.png)

## Status

The design is **not signed off**. Revision A has been taken through every
stage once: placement, clock trees with timing repair, global routing, a
first pass of detailed routing, the GDS and a whole `signoff run` in both
modes at every corner (run a15). That layout is far from clean: its global
route overflows and its detailed route has 119,400 markers, because the
channels between the nine macros carry more wire than they have tracks.
Revision B has not been started.

**RTL freeze.** The RTL was frozen at commit bb65da9, unchanged since run
a11 and built in runs a11 to a18. From then on an RTL change needs a reason
from a report, a review or a failing test. One such change has been made
since, for finding R17 of the design review: a gain loader in the mix
cluster owns `u_context0` and the send gains, so that 73 nets cross the
center column (Narrows-AME plan, section Floorplan). Synthesis gives 59,393
cells with it, against 58,595 before, and no layout has been built from it
yet. Freeze figures, from the routed layout of run a15 (`make outline`):

| Quantity | Value |
|---|---|
| Standard-cell area (every cell but fill and decap) | 795,417 um2 |
| Free area of the current outline (core less macros and halos) | 1,651,068 um2 (48.2% utilization) |
| Outline at 42% and 1.6 to 1 | 2,722 x 1,701.25 um (4,630,803 um2), now a goal on `die_area_um2` |
| Revision B | north strip of 87.6 um, outline 2,722 x 1,613.65 um |

The routed layout still has the earlier outline (2,650 x 1,656.25 um), so
the outline goal is open until the next layout.

The bench, coverage and mutant figures come from `.ci/run` on a clean clone
of commit d7bc677. The layout of run a15 was built with the placement and
clock-tree stages of commit b777eb7 and the routing stage of commit 811d291
(`ROUTE_ITERATIONS=0 ANTENNA_ROUNDS=0`), on the netlist that synthesis gives
at this version. Its GDS and the whole sign-off run with the own checks come
from `make signoff SIGNOFF_ARGS=--record` at commit 2628a6a (run record "Whole
sign-off run of run a15"). That run ended `SIGNOFF FAIL`, because its
layout misses had no pending rows yet. Repeated with the pending list of
commit d7bc677, it ends `SIGNOFF OPEN`: 21 checks pass and every miss is on
the list. Each figure names its run in `runs/`.

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`) and the integration notes.
- The full RTL at five multipliers, the bit-exact reference model and the
  self-checking testbench: all nine runs pass from zero, all-ones and random
  start states, with line and branch coverage above 90% and the mutant bars
  met.
- Synthesis, floorplan, power grid, scan replacement and stitching (six
  chains), placement, clock trees with timing repair at the slow and fast
  corners, global and detailed routing, fill and the GDS stream.
- The scan enable's tree, which repair now buffers (flow constraints with
  `scan_en` free), and hold repair on the scan paths.
- The project's own checks: scan shift simulation through every chain,
  four-state simulation after reset, and the utilization, pin and
  clock-tree target check (each shown to fail on a bad input), run by
  `make signoff` after the sign-off command.

Open (each in `signoff/pending` with its figure):

- Routing: the global route overflows (18,889 in run a15 with a reserve of
  0.25 and 0.2 on met1 and met2, 12,174 on a 42% outline in run a18). The
  rest lies over the macros and in the channel above `u_coeff`, on nets that
  must detour round a macro through channels that are already full. The
  detailed route of run a15 (first pass only) has 119,400 markers, and
  sign-off's routing check fails on 18 rule kinds.
  The kit's DRC deck fails 21 rules (mostly metal spacing), and LVS finds
  1,983 shorts and 52,303 wires touching the SRAMs' inner met1, all on the
  same first-pass route.
- Antenna: 907 nets, because run a15 had no antenna repair; a repair round
  restarted the router over the whole block and was stopped for time.
- Timing on the routed layout: `func` setup -3.93 ns and hold -0.71 ns at
  the slow corner, 5,284 slew misses, port registers up to 1.11 ns from the
  mean clock arrival, and clock-pin slew of 489 ps at typical. Placed timing
  misses its goal of -0.61 ns (-2.98 ns); after the tree and repair it is
  -0.19 ns with estimated wires. The `core_clk` skew is 1.31 ns after the
  tree against the plan's 0.6 ns.
- Shift mode: removal and hold misses on the raw resets, the bridge's
  synchronizers and the AHB write data, because `shift.sdc` lacks the
  functional mode's exceptions for resets and crossings and the flow repairs
  hold in functional mode only.
- The `rtl` check: 2,824 registers differ, because synthesis names flip-flops
  after a parent's net. The fix (rename before the purge) is shown on a
  netlist-only database and set aside until the constraints name the renamed
  registers.
- Utilization 45.9% after placement and 48.2% with the trees, against 42%;
  the frozen outline is for the next layout.
- The locked throughput goals, written for seven multipliers. Trial
  synthesis set `MULTIPLIERS` to 5, the value nearest the planned 38,000
  cells, and the project's own goals for five multipliers stand in.

The block is one level, so flat timing across a hierarchy does not apply.

## Targets and results

| Target | Goal | Measured | Run |
|---|---|---|---|
| Cells (size figure) | 38,000 planned, 76,000 ceiling | 58,595 (54% over the plan) | a15 |
| MULTIPLIERS | 5 to 7 | 5 | trial synthesis |
| 64-voice pass | 36,000 cycles (locked, for 7) / 52,384 at 5 | 49,264 cycles | bench `workload` |
| Frame of five passes | 218,666 cycles (locked, for 7) | 249,913 cycles | bench `workload` |
| Frame of four passes (five multipliers) | 218,666 cycles | 199,863 cycles | bench `workload` |
| Bench runs | all pass | 9 of 9, also from random and all-ones starts at gate level | CI, sign-off a15 |
| Line and branch coverage | 90% | passes | CI |
| Mutants | 26 of 30, 14 of 20 | passes | CI |
| core_clk setup after placement | WNS at least -0.61 ns | -2.98 ns (TNS -612 ns) | a15 |
| core_clk setup after clock trees | 0 ns | -0.19 ns slow, hold 0.016 ns fast | a15 CTS |
| core_clk setup after global route | 0 ns | -2.51 ns, hold -0.408 ns slow | a15 g1 |
| Setup, hold on the routed layout (sign-off) | 0 ns | -3.93 ns, -0.71 ns (func, slow) | sign-off a15 |
| Slew and capacitance (sign-off) | none over | 5,284 and 43 pins (slow) | sign-off a15 |
| Utilization, revision A | 42% | 45.9% after placement, 48.2% routed | a15 |
| Highest region | about 60% | 59.9% | a15 |
| Global-route overflow | none | 18,889 | a15 g1 |
| Detailed-route markers | none | 119,400 (first pass only) | a15 DRT |
| Antenna | none | 907 nets (not repaired) | sign-off a15 |
| DRC (kit deck), LVS | clean | 21 deck rules fail; LVS 1,983 shorts | sign-off a15 |
| Static drop, each rail, SRAMs at 6 mW | 3% | passes | sign-off a15 |
| Clock skew, core_clk, slow corner | 0.6 ns | 1.31 ns after the tree, 2.09 ns routed | a15 |
| Port registers from the mean clock arrival | 0.5 ns | 1.11 ns (slow) | sign-off a15 |
| Scan chains | 6, equal length | 6 of 1,418 or 1,419 flip-flops | a15 |
| Outline | 42% at 1.6:1, long edge south | 2,650 x 1,656.25 um routed; 2,722 x 1,701.25 um frozen | a15, freeze |

The congestion map of run a15's global route is `doc/a15_congestion.svg`
(run a13's is `doc/a13_congestion.svg`), the routed layout `doc/routed.png`
and the placement density `doc/placed_density.png` (run a13).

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
