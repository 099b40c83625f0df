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

The picture is the routed base revision of the release run of commit
3ab5d32, made by `make picture PICTURE_STAGE=final` on that run's build
folder (the same bytes as that of the e3c8c49 build, where the layout was
last changed).

## Status: release 1.0

Release 1.0 is commit 3ab5d32. `make release THREADS=8` on a clean clone
of that commit, with an empty build folder and home folder and no other
sign-off run on the machine (CI ran beside its first ten minutes), rebuilt both revisions from the sources, ran every own
check, built the hand-off views and ran the sign-off command with
`--release`, which allows nothing open, on the base and then on the ECO.
It exited with 0 after 5,594 s. **Both revisions ended SIGNOFF PASS under
the release bars** (`gardant_rx`: 31 checks passed; `gardant_rx-eco`: 32
passed; the rest not applicable). Every own check passed in both revisions.
The run is recorded in runs/release.rst, the release notes are
doc/release_notes.rst and the chip team's instructions doc/integration.rst.
Every figure below comes from that run unless the row says otherwise.
The layout was last changed at e3c8c49; 3ab5d32 adds the sequenced
`make signoff`, the renewed runs/signoff.csv and documents, and its views,
netlists, GDS, DEF and SPEF have the same SHA-256 as those of e3c8c49.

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
timed in the shift mode, the logic spread over its region, and a last
routing marker removed by a scripted ECO in the repair stage.

`runs/signoff.csv` holds the figures of both revisions from one `make
signoff SIGNOFF_ARGS=--record` run on a clean clone of d2ddb26, which ended
SIGNOFF PASS for both and exited with 0. The release run's record check
found all 21 recorded figures of each revision within 2%, and the slacks,
power, cell area and wire length equal to the digits recorded. CI
(`.ci/run`, with an empty home folder and an empty environment) passed on
clean clones of 3ab5d32 in 574 s, of 82733ed in 582 s and of 3cb48e2 in
511 s.

| target (hand-off sheet) | limit | base | ECO | source |
|---|---|---|---|---|
| verdict under the release bars | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | sign-off, `--release` |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +1.232 ns | +1.232 ns | sign-off slack |
| hold at slow and fast, 0.05 ns uncertainty, modes func and shift | slack >= 0 | +0.063 ns | +0.063 ns | sign-off slack |
| APB clock 50 MHz, asynchronous; modes func and shift (shift and capture) | timed, bounded crossings | pass | pass | sign-off slack, crossings, constrained |
| electrical: slew, load, fanout, a buffer at each port | no miss | pass, 19 of 19 | pass | sign-off electrical |
| full scan, eight chains | every chain flushes | 6 x 1,702, 1 x 1,697 and 1 x 139 flops, pass | same | `make scan-flush`, `make eco-own-checks` |
| outline, die area | 7,152,000 um2 | die 3,158.4 x 2,264.2 um (7,151,312 um2) | same outline | sign-off goals |
| ECO: frozen macros, pins, grid and clock tree; at most 150 cells added | 150 | | 47 added, frozen 6 of 6 | sign-off frozen, goals |
| ECO proved equal to the changed RTL | | | EQUIVALENT in both modes | `make eco-equiv`, sign-off equiv |
| global-route overflow | 0 | 0 | 0 | the global-route stages fail on any |
| static IR drop per rail | 3% | 0.074% | 0.074% | sign-off ir |
| core-clock insertion delay | 3.0 ns | 2.583 ns slow, 1.111 ns fast | same | `make own-checks`, `make eco-own-checks` |
| port skew, clk_core at slow | 0.5 ns | 0.082 ns | 0.082 ns | sign-off clocks, `port_skew/func` |
| idle standard-cell power | 15% of full load | 11.23% (8.14 of 72.55 mW) | 11.23% | `make idle-power`, `make eco-idle-power` |
| power, workload, typical | | 78.62 mW | 78.67 mW | sign-off power |
| burst throughput at one ACS unit (the sheet gives 2,500 cycles at two units and 4,400 at one; the design has one) | 4,400 cycles | 4,228 cycles | 4,228 cycles | bench workload |
| latency of eight bursts | 40,320 cycles (400 us) | 35,264 cycles | 35,264 cycles | bench workload |
| size | 180,000 cells (planned 90,000) | 89,902 synthesized, 84,183 logic | 89,048 synthesized (new synthesis; layout is the base + 47) | sign-off size |
| DRC, LVS, antennas | no marker | pass | pass | sign-off drc, lvs, antenna (DRC without the kit's extra rules and density) |
| testbench, coverage, mutants, gate simulation, equivalence | | pass (lines 99.7%, branches 99.0%, mutants 96.7% and 90.0%) | pass | sign-off function and logic groups |
| committed views equal the rebuilt ones | Liberty within 1%, others exact | pass, 5 of 5 | pass | sign-off rebuilt |

What is open: nothing in the sign-off command's terms (`signoff/pending`
does not exist). The project's own open points:

- The hand-off views do not include the routed netlist in the repository:
  the project commits no netlist or layout database. `make handoff` and
  `make eco-handoff` build it (`gzip -n`), and the release notes give its
  checksum.

Known weaknesses:

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a reset starts from an
  identity covariance, and at a 0 dB interferer it can lose many bits.
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four.
- DRC ran without the kit's extra rules and density, the SRAMs are black
  boxes to DRC and LVS, and the rtl check rests on random cycles for
  898 of 38,991 compare points.
- 1,424 hold cells sit on paths into the SRAMs, over the specification's
  budget of 1,000, and 480 on scan-shift paths (runs/closure.rst).
- The kit has one extraction rules file, so the slow and fast SPEF are the
  nominal extraction with its capacitance scaled by 1.12 and 0.88, as
  sign-off does.
- Three mutant survivors have no test that fails on them; tb/README.rst
  gives the reasons.
- Seven of the twelve testbench runs start from random or all-ones register
  values, with first resets of minimum length (tb/README.rst, section Start
  from non-zero register values). A core clocked from such values before its
  first reset still stops on two simulation-only assertions, in the slot
  buffer and the burst queue, which lack the detector's guard, so no sign-off
  run does that.
- The idle-power windows come from the workload's feed of one sample a
  cycle only, and power is measured at the typical corner only.
- The SRAMs' BIST ports are tied off, so no chip-level memory test reaches
  them, and no scan test patterns are delivered.
- One clock leaf buffer is swapped to `sg13g2_buf_2` by name after repair
  (flow/settings.tcl, `routing_swaps`); a layout change that renames it
  stops the repair stage with an error, and the list must then be renewed
  from a new sign-off routing check.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bit-exact arithmetic, sizes, floorplan, clocks and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, word formats, registers, resets and conflicts |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.0: what ships, verdicts, figures, checksums, how to rebuild |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review and the layout findings, with the test or run that covers each |
| [eco/README.rst](eco/README.rst) | the functional ECO: its change, patches, layout script and results |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something; runs/release.rst is the release run |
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
