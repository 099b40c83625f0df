# Gardant-RX

Gardant-RX is the uplink receiver of an eight-carrier TETRA base station
with co-channel interference cancellation. It takes pi/4-DQPSK samples of
two antennas from the multicarrier down-converter, stores each carrier's
slots in its own SRAM, and runs every completed burst through one chain: a
joint least-squares channel estimate of the wanted user and one interferer,
a tracked interference-plus-noise covariance, a whitening combiner and a
16-state reduced-state sequence detector, which sends 6-bit soft bits to the
channel decoder. It is one flat block, `gardant_rx`, in IHP SG13G2 with ten
single-port SRAMs, clocked at 100.8 MHz, with an APB register port at
50 MHz.

![Placed Gardant-RX](runs/placement.png)

## Status

RTL is frozen at commit f9d3cff; a later RTL change needs a reason from a
report, a review or a failing test, given in its commit. The figures below
come from one `make signoff` in a clean checkout of commit 29d6c77 (same RTL
and flow as f9d3cff, run record runs/signoff_final.rst), whose verdict was
**SIGNOFF OPEN: not signed off**. 28 checks passed, the throughput goal is
open. The own checks (floorplan, insertion delay, scan flush, four-state
reset) passed in that run. The idle-power check was added after it and fails
on the same RTL and flow (final layout of ef42e18). Both misses stand in
`signoff/pending`.

| target (hand-off sheet) | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +0.338 ns | sign-off slack |
| hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.086 ns (fast) | sign-off slack |
| APB clock 50 MHz, asynchronous; modes func and shift | timed, bounded crossings | pass in both modes | sign-off slack, crossings, constrained |
| port budgets (4.5, 5.0, 8 ns) | as locked | pass | sign-off sdc |
| full scan, eight chains | every chain flushes | 7 x 1,697 to 1,702 and 1 x 139 flops, pass | `make scan-flush` |
| clock gating | root gate for the chain | root gate and 14 inferred gates | synthesis |
| outline 1.4:1, starting utilization 52% | | core 3,138 x 2,242 um, 56.1% after layout | floorplan, sign-off placement |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | pass | sign-off routing |
| static IR drop per rail | 3% | 0.114% (VDD), 0.086% (VSS), fed at assumed TopMetal2 crossings | sign-off ir |
| core-clock insertion delay | 3.0 ns | 2.089 ns slow, 0.935 ns fast | `make own-checks` |
| idle standard-cell power | 15% of full load | **26.6%** (22.4 of 84.3 mW, typical) | `make idle-power` on ef42e18's layout, **open** |
| burst throughput at one ACS unit | 4,400 cycles (locked goal: 2,500) | 4,228 cycles | bench workload, **goal open** |
| latency of eight bursts | 40,320 cycles (400 us) | 35,264 cycles | bench workload |
| size | about 31,000 cells (size check 93,000) | 89,911 synthesized, 84,150 logic cells | sign-off size |
| DRC, LVS, antennas | no marker | pass (DRC without the kit's extra rules and density) | sign-off drc, lvs, antenna |
| testbench, coverage, mutants, gate simulation, equivalence | | pass; lines 99.6%, branches 99.0%, mutants 26 of 30 and 18 of 20 | sign-off function and logic groups |

What is open:

- The design needs 2.9 times the planned cells (89,911 against 31,000), so
  `ACS_UNITS` is 1 and the locked burst goal of 2,500 cycles, which is the
  two-unit bound, is not met. The outline grew with the area.
- Idle standard-cell power is 26.6% of full load: about 2,745 flip-flops
  outside the root clock gate take every clock edge while idle.
- The functional ECO (channel-store rounding) has not been made. The base
  netlist keeps the bit it needs at the narrowing stage, and a trial in the
  estimator's unit test added 52 cells.
- The channel store's free placement area beside its write-data pins,
  which the ECO is to use, is not reserved in the floorplan yet.

Known weaknesses, found by the model's checks and the unit tests:

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a reset starts from an
  identity covariance, and at a 0 dB interferer it can lose many bits.
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four, where the tracker's update pass is longer than the step.
- Further items of the sign-off run (DRC without the kit's extra rules, the
  rtl check's random cycles, the SRAM read-pin buffers) are in
  runs/signoff_final.rst.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bit-exact arithmetic, sizes, floorplan, clocks and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, word formats, registers, resets and conflicts |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review, with the test or run that covers each finding |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building and testing

The project needs the tools named in `tools/README.rst`, the IHP SG13G2
kit under `$PDK_ROOT` with the open flow's platform files under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants, the flow through placement, equivalence, the early sign-off and the floorplan check |
| `make final` | synthesis, floorplan, power grid, placement, clock tree, routing, final DEF and GDS under `build/gardant_rx/` |
| `make own-checks` | the project's own checks on the final layout (insertion delay and port-register spread, floorplan) |
| `make signoff` | the whole sign-off run and the own checks |

`build/` is created by the flow; it may be a link to a cache folder, and is
never committed. `model/` holds the bit-exact reference model, from which
`tests/gen_cases.py` writes the testbench's cases.
