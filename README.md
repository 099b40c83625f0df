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

![Routed Gardant-RX](runs/closure_layout.png)

The picture is the routed base revision of commit 5ec57ca, made by
`make picture PICTURE_STAGE=final`.

## Status

Two revisions ship: the base, and the functional ECO, which rounds channel
estimates to nearest before the channel-store write-back where the base
truncates (eco/README.rst). The ECO is a script on the base revision's
frozen layout and adds 47 cells in a strip kept free for it.

RTL was frozen at commit f9d3cff. One RTL change followed it: commit
b8bee27 added 33 clock gates for the idle-power check (runs/idle_power.rst).
The ECO's RTL change is a patch in eco/.

The layout was re-closed at its causes (runs/closure.rst): SRAM registers at
their pins with no buffer on any SRAM output, zero global-route overflow,
both corners on sign-off's RC, the scan-enable network and reset release
timed in the shift mode, and the logic spread over its region. The figures
below come from one `make signoff SIGNOFF_ARGS=--record` in a clean
checkout of commit 3ecc0b7 with an empty home folder. **Both revisions ended
SIGNOFF FAIL: not signed off.** Each passed every check but one item of the
electrical check (`port_buffers`: `rst_core_n` meets logic with no buffer in
the shift mode). Every own check passed for both revisions. Release 1.0 is
not made: no `--release` run has been made, and the release notes and the
filled integration notes are not committed. CI (`.ci/run`, with an empty
home folder) passed on a clean clone of af72a32; later commits change the
sign-off target's order and documents only.

| target (hand-off sheet) | limit | base | ECO | source |
|---|---|---|---|---|
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +0.969 ns | +0.969 ns | sign-off slack |
| hold at slow and fast, 0.05 ns uncertainty | slack >= 0 | +0.025 ns | +0.025 ns | sign-off slack |
| APB clock 50 MHz, asynchronous; modes func and shift (shift and capture) | timed, bounded crossings | pass | pass | sign-off slack, crossings, constrained |
| electrical: slew, load, fanout, a buffer at each port | no miss | **fail: `rst_core_n`** | **fail: `rst_core_n`** | sign-off electrical |
| full scan, eight chains | every chain flushes | 7 x 1,697 to 1,702 and 1 x 139 flops, pass | pass | `make scan-flush`, `make eco-own-checks` |
| outline, die area | 7,152,000 um2 | die 3,158.4 x 2,264.2 um | same outline | sign-off goals |
| ECO: frozen macros, pins, grid and clock tree; at most 150 cells added | | | 47 added, 0 changes to ports, tree, placement, pins | sign-off frozen, goals |
| ECO proved equal to the changed RTL | | | pass | `make eco-equiv`, sign-off equiv |
| global-route overflow | 0 | 0 | 0 | the global-route stages fail on any |
| static IR drop per rail | 3% | 0.063% | 0.063% | sign-off ir |
| core-clock insertion delay | 3.0 ns | 2.685 ns slow, 1.140 ns fast | same | `make own-checks`, `make eco-own-checks` |
| idle standard-cell power | 15% of full load | 10.96% (7.95 of 72.5 mW) | 10.96% | `make idle-power`, `make eco-idle-power` |
| power, workload | | 78.56 mW | 78.60 mW | sign-off power |
| burst throughput at one ACS unit | 4,400 cycles | 4,228 cycles | 4,228 cycles | bench workload |
| latency of eight bursts | 40,320 cycles (400 us) | 35,264 cycles | 35,264 cycles | bench workload |
| size | 180,000 cells (planned 90,000) | 89,902 synthesized | base layout + 47 | sign-off size |
| DRC, LVS, antennas | no marker | pass | pass | sign-off drc, lvs, antenna (DRC without the kit's extra rules and density) |
| testbench, coverage, mutants, gate simulation, equivalence | | pass | pass | sign-off function and logic groups |

What is open:

- Both revisions fail sign-off on `rst_core_n`, which reaches logic without
  a port buffer in the shift mode. The fix belongs in the flow's port
  buffering, followed by a new run.
- No release run: `make release` (make signoff with the release bars) has
  not been run, and doc/integration.rst and the release notes still wait
  for its figures.

Known weaknesses:

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a reset starts from an
  identity covariance, and at a 0 dB interferer it can lose many bits.
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four.
- DRC ran without the kit's extra rules and density, and the rtl check rests
  on random cycles for some compare points.
- 1,300 hold cells sit on paths into the SRAMs, over the specification's
  budget of 1,000, and 895 on scan-shift paths (runs/closure.rst).
- The timing models of the views were written from the nominal SPEF at both
  corners, where sign-off scales the capacitance.
- Three mutant survivors have no test that fails on them; tb/README.rst
  gives the reasons. The testbench fails at time 0 on a detector assertion
  when started from random register values (`+verilator+rand+reset+1`);
  sign-off's runs do not use that start.
- The idle-power windows come from the workload's feed of one sample a
  cycle only.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bit-exact arithmetic, sizes, floorplan, clocks and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, word formats, registers, resets and conflicts |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review and the layout findings, with the test or run that covers each |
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
| `make signoff` | the own checks, hand-off views and whole sign-off run of the base and of the ECO |
| `make release` | `make signoff` with the release bars, then the checksums of the views |
| `make views-commit` | writes the committed hand-off views into `views/` |

`build/` is created by the flow; it may be a link to a cache folder, and is
never committed. `model/` holds the bit-exact reference model, from which
`tests/gen_cases.py` writes the testbench's cases.
