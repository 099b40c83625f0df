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

The picture is the routed block of commit c92435f, made by
`make picture PICTURE_STAGE=final`.

## Status

RTL was frozen at commit f9d3cff. One RTL change followed it: commit
b8bee27 added 33 clock gates for the idle-power check (runs/idle_power.rst).
A later RTL change still needs a reason from a report, a review or a failing
test, given in its commit.

The figures below come from one `make signoff` in a clean checkout of commit
c92435f (run record runs/signoff_gated.rst), whose verdict was
**SIGNOFF OPEN: not signed off**. 28 checks passed and the throughput goal
is open. Every own check passed in that run (floorplan and ECO room,
insertion delay and port skew, scan flush, four-state reset, idle power).
The one miss stands in `signoff/pending`. Later commits change only
documents and add the hand-off views.

| target (hand-off sheet) | limit | measured | source |
|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +0.390 ns | sign-off slack |
| hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.085 ns (fast) | sign-off slack |
| APB clock 50 MHz, asynchronous; modes func and shift | timed, bounded crossings | pass in both modes | sign-off slack, crossings, constrained |
| port budgets (4.5, 5.0, 8 ns) | as locked | pass | sign-off sdc |
| full scan, eight chains | every chain flushes | 7 x 1,697 to 1,702 and 1 x 139 flops, pass | `make scan-flush` |
| clock gating | root gate for the chain | root gate, 33 bank gates in the RTL, 14 inferred | synthesis |
| outline 1.4:1, starting utilization 52% | | core 3,138 x 2,242 um, 56.1% after layout | floorplan, sign-off placement |
| free area for the functional ECO | 5,000 um2 beside the channel store's write-data pins | 8,821 um2 free | `make check-floorplan` |
| signals Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | pass | sign-off routing |
| static IR drop per rail | 3% | 0.097% (VDD), 0.101% (VSS), fed at assumed TopMetal2 crossings | sign-off ir |
| core-clock insertion delay | 3.0 ns | 2.054 ns slow, 0.930 ns fast; port skew 0.154 ns | `make own-checks` |
| idle standard-cell power | 15% of full load | 12.9% (9.17 of 70.9 mW, typical) | `make idle-power` |
| burst throughput at one ACS unit | 4,400 cycles (locked goal: 2,500) | 4,228 cycles | bench workload, **goal open** |
| latency of eight bursts | 40,320 cycles (400 us) | 35,264 cycles | bench workload |
| size | about 31,000 cells (size check 93,000) | 89,902 synthesized, 84,183 logic cells | sign-off size |
| DRC, LVS, antennas | no marker | pass (DRC without the kit's extra rules and density) | sign-off drc, lvs, antenna |
| testbench, coverage, mutants, gate simulation, equivalence | | pass; lines 99.7%, branches 99.0%, mutants 28 of 30 and 17 of 20 | sign-off function and logic groups |

What is open:

- The design needs 2.9 times the planned cells (89,902 against 31,000), so
  `ACS_UNITS` is 1 and the locked burst goal of 2,500 cycles, which is the
  two-unit bound, is not met. The outline grew with the area.
- The functional ECO (channel-store rounding) has not been made. The base
  netlist keeps the bit it needs at the narrowing stage, a trial in the
  estimator's unit test added 52 cells, and a strip of 8,821 um2 under the
  channel store's write-data pins is kept free of cells for it.

Known weaknesses, found by the model's checks, the unit tests and the
sign-off run:

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a reset starts from an
  identity covariance, and at a 0 dB interferer it can lose many bits.
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four, where the tracker's update pass is longer than the step.
- DRC ran without the kit's extra rules and density, the rtl check rests on
  random cycles for 886 compare points, and the SRAM read pins each get a
  buffer because the kit's Liberty gives them no usable maximum capacitance
  (runs/signoff_gated.rst).
- Four of the five mutant survivors have no test that fails on them;
  tb/README.rst gives the reason for each.
- The idle-power windows come from the workload's feed of one sample a
  cycle only.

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
| `make ci` | the test command: unit tests, testbench, coverage and mutants, the flow through placement, equivalence, the early sign-off and the floorplan check |
| `make final` | synthesis, floorplan, power grid, placement, clock tree, routing, final DEF and GDS under `build/gardant_rx/` |
| `make own-checks` | the project's own checks on the final layout (insertion delay and port-register spread, floorplan) |
| `make unit` | the five unit testbenches (capture, register block, estimator, detector, combiner), see tests/README.rst |
| `make idle-power` | idle against full-load standard-cell power on the final netlist with its parasitics |
| `make views` | hand-off views of the final layout: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF and the SDC of both modes, see doc/integration.rst |
| `make signoff` | the whole sign-off run and the own checks |

`build/` is created by the flow; it may be a link to a cache folder, and is
never committed. `model/` holds the bit-exact reference model, from which
`tests/gen_cases.py` writes the testbench's cases.
