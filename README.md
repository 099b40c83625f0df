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

![Routed Gardant-RX](runs/final_layout.png)

The picture is the routed base revision of commit c92435f, made by
`make picture PICTURE_STAGE=final`.

## Status

Two revisions ship: the base, and the functional ECO, which rounds channel
estimates to nearest before the channel-store write-back where the base
truncates (eco/README.rst). The ECO is a script on the base revision's
frozen layout and adds 47 cells in a strip kept free for it.

RTL was frozen at commit f9d3cff. One RTL change followed it: commit
b8bee27 added 33 clock gates for the idle-power check (runs/idle_power.rst).
A later RTL change still needs a reason from a report, a review or a failing
test, given in its commit. The ECO's RTL change is a patch in eco/.

The figures below come from one `make signoff` in a clean checkout of commit
35a91e2, which signs off both revisions (run record runs/eco.rst; the base
figures equal those of runs/signoff_gated.rst apart from the mutant draw).
Both verdicts were **SIGNOFF OPEN: not signed off**, with 28 checks passed
for the base and 29 for the ECO, and the throughput goal open in both. Every own check passed
for both revisions (floorplan and ECO room, insertion delay and port skew,
scan flush, four-state reset, idle power, and for the ECO its equivalence
proofs and unit test). The one miss stands in `signoff/pending`. Later
commits add the ECO's unit test and testbench to CI, add the picture of the
ECO's cells and change documents only. CI (`.ci/run`, with an empty home
folder) passed on a clean clone of f32429f.

| target (hand-off sheet) | limit | base | ECO | source |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +0.390 ns | +0.392 ns | sign-off slack |
| hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.085 ns (fast) | +0.085 ns (fast) | sign-off slack |
| APB clock 50 MHz, asynchronous; modes func and shift | timed, bounded crossings | pass | pass | sign-off slack, crossings, constrained |
| port budgets (4.5, 5.0, 8 ns) | as locked | pass | pass | sign-off sdc |
| full scan, eight chains | every chain flushes | 7 x 1,697 to 1,702 and 1 x 139 flops, pass | pass | `make scan-flush`, `make eco-own-checks` |
| clock gating | root gate for the chain | root gate, 33 bank gates in the RTL, 14 inferred | same | synthesis |
| outline 1.4:1, starting utilization 52% | | core 3,138 x 2,242 um, 56.1% after layout | same outline | floorplan, sign-off placement |
| ECO: frozen macros, pins, grid and clock tree; at most 150 cells added or moved | | | 47 added, 0 moved or removed, 0 changes to ports, tree, placement, pins | sign-off frozen, goals |
| ECO proved equal to the changed RTL | | | pass | `make eco-equiv`, sign-off equiv |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | pass | pass | sign-off routing |
| static IR drop per rail | 3% | 0.097% (VDD), 0.101% (VSS) | 0.101% worst | sign-off ir, fed at assumed TopMetal2 crossings |
| core-clock insertion delay | 3.0 ns | 2.054 ns slow, 0.930 ns fast; port skew 0.154 ns | same | `make own-checks`, `make eco-own-checks` |
| idle standard-cell power | 15% of full load | 12.92% (9.17 of 70.9 mW, typical) | 12.92% | `make idle-power`, `make eco-idle-power` |
| burst throughput at one ACS unit | 4,400 cycles (locked goal: 2,500) | 4,228 cycles | 4,228 cycles | bench workload, **goal open** |
| latency of eight bursts | 40,320 cycles (400 us) | 35,264 cycles | 35,264 cycles | bench workload |
| size | about 31,000 cells (size check 93,000) | 89,902 synthesized, 84,183 logic cells | base layout + 47 | sign-off size |
| DRC, LVS, antennas | no marker | pass | pass | sign-off drc, lvs, antenna (DRC without the kit's extra rules and density) |
| testbench, coverage, mutants, gate simulation, equivalence | | pass; lines 99.7%, branches 99.0%, mutants 27 of 30 and 17 of 20 | pass; lines 99.7%, branches 98.9%, mutants 28 of 30 and 17 of 20 | sign-off function and logic groups |

What is open:

- The design needs 2.9 times the planned cells (89,902 against 31,000), so
  `ACS_UNITS` is 1 and the locked burst goal of 2,500 cycles, which is the
  two-unit bound, is not met in either revision. The outline grew with the
  area.

Known weaknesses, found by the model's checks, the unit tests and the
sign-off runs:

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a reset starts from an
  identity covariance, and at a 0 dB interferer it can lose many bits.
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four, where the tracker's update pass is longer than the step.
- DRC ran without the kit's extra rules and density, the rtl check rests on
  random cycles for about 890 compare points, and the SRAM read pins each
  get a buffer because the kit's Liberty gives them no usable maximum
  capacitance (runs/signoff_gated.rst).
- Of the mutant survivors (six in the base draw, five in the ECO's), only
  one has a test that fails on it (the estimator's unit test);
  tb/README.rst gives the reason for each of the others.
- The idle-power windows come from the workload's feed of one sample a
  cycle only.
- The ECO script's antenna repair step has never run, because the router
  left no violation (runs/eco.rst).

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bit-exact arithmetic, sizes, floorplan, clocks and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, word formats, registers, resets and conflicts |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review, with the test or run that covers each finding |
| [eco/README.rst](eco/README.rst) | the functional ECO: its change, patches, layout script and results |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | which tool runs each step, and their versions |

## Building and testing

The project needs the tools named in `tools/README.rst`, the IHP SG13G2
kit under `$PDK_ROOT` with the open flow's platform files under
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Only its verdict SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: unit tests, testbench, coverage and mutants, the flow through placement, equivalence, the early sign-off and the floorplan check, then the ECO's unit test, testbench, coverage and mutants |
| `make final` | synthesis, floorplan, power grid, placement, clock tree, routing, final DEF and GDS under `build/gardant_rx/` |
| `make own-checks` | the project's own checks on the final layout (insertion delay and port-register spread, floorplan) |
| `make unit` | the five unit testbenches (capture, register block, estimator, detector, combiner), see tests/README.rst |
| `make idle-power` | idle against full-load standard-cell power on the final netlist with its parasitics |
| `make views` | hand-off views of the final layout: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF and the SDC of both modes, see doc/integration.rst |
| `make eco-final` | the functional ECO: the patched RTL copy, its synthesis, the patch block and the ECO layout under `build/gardant_rx-eco/`, see eco/README.rst |
| `make eco-equiv`, `make eco-own-checks`, `make eco-idle-power`, `make eco-views`, `make eco-picture` | the ECO's equivalence proofs, own layout checks, idle power, hand-off views and a picture of its cells in the room |
| `make signoff` | the own checks and the whole sign-off run of the base, then of the ECO |

`build/` is created by the flow; it may be a link to a cache folder, and is
never committed. `model/` holds the bit-exact reference model, from which
`tests/gen_cases.py` writes the testbench's cases.
