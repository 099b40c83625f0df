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

![Routed Gardant-RX](runs/release_1_1_layout.png)

The picture is the routed base revision of commit 56b47b7, made by `make
picture PICTURE_STAGE=final` on a build whose final DEF has the same SHA-256
as that of the release run below.

## Status: release 1.1

Release 1.1 is commit 56b47b7. `make release THREADS=8` on a clean clone
of that commit, with an empty build folder and home folder, rebuilt both
revisions from the sources, ran every own check, built the hand-off views
and ran the sign-off command with `--release`, which allows nothing open,
on the base and then on the ECO. It exited with 0 after 5,970 s,
and **both revisions ended SIGNOFF PASS under the release bars** (`gardant_rx`: 31 checks passed; `gardant_rx-eco`: 32 passed; the rest not applicable). Every own check passed in both revisions. Commits after 56b47b7 add only records and
documents. The run is recorded in runs/release_1_1.rst, the release notes
are doc/release_notes.rst and the chip team's instructions
doc/integration.rst. Every figure below comes from that run unless the
text says otherwise.

Release 1.1 changes no function, target, limit, floorplan or port of
release 1.0.1 (commit 1d1867e). It recovers the hold cells and clock power
that the clock tree and the scan chains cost in 1.0.1:

- The ten SRAM clock pins hang on a branch of their own from the clock
  port, so they lead the registers at their pins by 1.14 to 1.33 ns at
  slow and 0.45 to 0.56 ns at fast, inside the band that the specification
  derives (Memories, SRAM clock lead). `make own-checks` fails any SRAM pin
  outside the band. Hold cells on paths into the SRAMs fell from 1,400 to 0.
- The scan chains are stitched by clock gate and leaf after the tree, with
  the later-clocked gate first, so a hop crosses into a later gate only 47
  times. Hold cells on shift paths fell from 650 to 32, against a budget of
  50 (specification, Scan, Chain order), with no lock-up latch.
- `buf_4` is back in the tree builder's list, and the leaf slew aim and
  cluster size come from a study of the clock power and skew
  (runs/release_1_1.rst). The clock network takes 15.71 mW, 21.58 mW in
  1.0.1 and 18.36 mW in 1.0.
- Five faults carried from 1.0.1 are closed or listed, each with a row in
  doc/design_review.rst (cases 31 to 35; runs/release_1_1_faults.rst).

No RTL changed. `runs/signoff.csv` holds the figures of both revisions from
`--record` runs of the checks that measure them, on a build with the same
GDS as the release. The release run's record check found all 21 recorded figures of each revision within 2%. CI (`.ci/run`, with an empty home folder
and an empty environment) passed on a clean clone of 602c943 in 550 s.

The table below is written by `flow/release_figures.py` from the release
run's sign-off reports (`build/signoff/*/report.json`) and own-check logs,
and its first line names the run:

<!-- release figures: begin -->
<!-- Written by flow/release_figures.py; run it again after a release run instead of editing. -->

Release run of 56b47b7 (base GDS `588e42a0`, ECO GDS `9d66e8a8`):

| target | limit | base | ECO | source |
|---|---|---|---|---|
| verdict | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks passed | **SIGNOFF PASS**, 32 checks passed | sign-off, `--release` |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +1.117 ns | +1.117 ns | sign-off `setup_slack_func_slow_*` |
| hold at slow and fast, 0.05 ns uncertainty, modes func and shift | slack >= 0 | +0.060 ns | +0.060 ns | sign-off `hold_slack_ns` |
| shift mode at 25 MHz: setup, hold, recovery, removal | slack >= 0 | +4.631, +0.060, +22.207, +0.066 ns | +4.631, +0.060, +22.207, +0.066 ns | sign-off slack, items `*/shift/*` |
| APB clock 50 MHz, asynchronous; modes func and shift | timed, bounded crossings | pass | pass | sign-off slack, crossings, constrained |
| port budgets (4.5, 5.0 and 8 ns) | as locked | pass, sdc 23 of 23 | pass, sdc 23 of 23 | sign-off sdc |
| electrical: slew, load, fanout, a buffer at each port | no miss | pass, electrical 19 of 19 | pass, electrical 19 of 19 | sign-off electrical |
| full scan, eight chains | every chain shifts | 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS | 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS | `make scan-flush`, `flush.log` |
| hold cells on paths into the SRAMs | 1,000 (specification, Memories) | 0 | 0 | final stage, `hold_cells.rpt` |
| hold cells on scan-shift paths | 50 (specification, Scan) | 32 | 32 | final stage, `hold_cells.rpt` |
| hold cells, all |  | 114 | 114 | final stage, `hold_cells.rpt` |
| SRAM clock lead over the registers at its pins | 0.74 to 3.40 ns slow, 0.29 to 1.70 ns fast | 1.141 to 1.330 ns slow, 0.454 to 0.560 ns fast | 1.141 to 1.330 ns slow, 0.454 to 0.560 ns fast | `make own-checks`, `A_CLK` lines |
| outline | 7,152,000 um2 | die 3,158.4 x 2,264.22 um (7,151,312 um2) | die 3,158.4 x 2,264.22 um (7,151,312 um2) | sign-off placement, goals |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | pass, routing 6 of 6 | pass, routing 6 of 6 | sign-off routing |
| ECO: frozen macros, pins, grid and clock tree; at most 150 cells added | 150 |  | 47 added; frozen 8 of 8; 64 nets rerouted (goal 64) | sign-off frozen, goals |
| ECO proved equal to the changed RTL |  |  | pass, equiv 6 of 6 | sign-off equiv, `make eco-equiv` |
| static IR drop per rail | 3% | VDD 0.094%, VSS 0.068% | VDD 0.094%, VSS 0.068% | sign-off ir, items `drop/VDD`, `drop/VSS` |
| core-clock insertion delay, latest sink | 3.0 ns at slow | 2.344 ns slow, 0.997 ns fast | 2.344 ns slow, 0.997 ns fast | `make own-checks`, `sinks` lines |
| port skew, clk_core at slow | 0.5 ns | 0.128 ns | 0.128 ns | sign-off clocks, `port_skew/func/slow_*/clk_core` |
| clock-pin slew at typical | 150 ps | 80.6 ps | 80.6 ps | sign-off `clock_slew_ps` |
| idle standard-cell power against full load | 15% | 9.95% (6.820 of 68.565 mW) | 9.95% (6.820 of 68.568 mW) | `make idle-power`, `IDLE_POWER` line |
| power at the workload, typical; clock network |  | 74.66 mW; 15.71 mW | 74.70 mW; 15.71 mW | sign-off `power_mw`, `clock_power_mw` |
| burst throughput at one ACS unit | 4,400 cycles | 4,228 cycles | 4,228 cycles | sign-off `bench_burst_cycles` |
| soft bits of eight carriers within 400 us | 40,320 cycles | 35,264 cycles | 35,264 cycles | sign-off `bench_latency_cycles` |
| size | 270,000 logic cells (180,000 planned) | 89,199 synthesized, 83,347 logic | 89,753 synthesized, 83,801 logic | sign-off `synth_cells`, `logic_cells` |
| DRC (without the kit's extra rules), LVS, antennas | no marker | pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1 | pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1 | sign-off drc, lvs, antenna |
| testbench, coverage, mutants, gate simulation | as locked | pass: lines 99.7%, branches 99.3%, mutants 96.7% and 90.0% | pass: lines 99.7%, branches 99.2%, mutants 100.0% and 85.0% | sign-off bench, coverage, mutants, gatesim |
| committed views equal the rebuilt ones | Liberty within 1%, others exact | pass, rebuilt 5 of 5 | pass, rebuilt 5 of 5 | sign-off rebuilt |

<!-- release figures: end -->

The kit's extra DRC rules ran apart from the release run, on GDS files with
the same SHA-256 as the release run's (runs/release_1_1.rst, section Extra
DRC rules), and are listed under the open points below.

What is open: nothing in the sign-off command's terms (`signoff/pending`
does not exist). The project's own open points:

- The kit's extra DRC rules: at 14:23, on the base GDS the main rules and extra parts 0, 1, 2, 3 and 5 ended with no marker; extra part 4 had not ended after up to 4 h 11 min, and on the ECO GDS the main rules and extra parts 1, 2, 3 and 5 ended with no marker; extra parts 0 and 4 had not ended after up to 1 h 37 min. A part that did not end is not a pass (runs/release_1_1.rst, section
  Extra DRC rules).
- 38 vias stand in the output notches of `nor3` cells (23 of `nor3_1`
  and 15 of `nor3_2`, `notch_vias.rpt` of the route and repair stages of
  the release build). They are counted at each route and not judged: no
  check of the project looks at a via in a notch, and sign-off's routing
  and DRC checks found no marker there.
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
- DRC of the release runs without density, the SRAMs are black boxes to
  DRC and LVS, and the rtl check rests on random cycles for 911 of 38,988
  compare points in the base.
- The scan order is taken from clock arrivals before routing, so the
  shift hold budget holds for the total and not for each hop, and it is
  counted again whenever the tree's settings change (specification, Scan).
- The worst register-to-register setup fell from +1.296 ns in 1.0.1 to
  +1.117 ns at sign-off. The chains restitched by clock branch changed the
  placement of the combiner and tracker registers, and cost 0.42 ns in the
  flow on their own. The 0.14 ns leaf slew aim is not the cause: with the
  builder's own aim the same placement gives +0.733 ns at sign-off
  (runs/setup_cause_1_1.rst).
- The kit has one extraction rules file, so the slow and fast SPEF are the
  nominal extraction with its capacitance scaled by 1.12 and 0.88, as
  sign-off does.
- Three mutant survivors in each revision's draw have no test that fails on
  them; tb/README.rst gives the reasons. The testbench is locked for
  release 1.1, so the one new survivor of the base's draw got no test.
- The random start values of the testbench repeat one 32-bit word over wide
  vectors, so the eight carriers' registers start alike, and the first
  reset of the five runs that start from zero is not judged at the ports
  (tb/README.rst).
- The ECO's patch block spreads over 108 um of its room (x 2,812.8 to
  2,921.3 um), because new cells must not stand under the base wires that
  cross it, so its nets are longer. The worst setup slack through it is
  +1.97 ns at slow in the flow's extraction (`patch_setup.rpt` and the DEF
  of the ECO build of the release run of 56b47b7).
- The idle-power windows come from the workload's feed of one sample a
  cycle only, and power is measured at the typical corner only.
- The SRAMs' BIST ports are tied off, so no chip-level memory test reaches
  them, and no scan test patterns are delivered.

## Documents

| document | content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | function, bit-exact arithmetic, sizes, floorplan, clocks and power grid |
| [doc/interface.rst](doc/interface.rst) | ports, word formats, registers, resets and conflicts |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.1: what ships, verdicts, figures, checksums, how to rebuild |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review and the layout findings, with the test or run that covers each |
| [eco/README.rst](eco/README.rst) | the functional ECO: its change, patches, layout script and results |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something; runs/release_1_1.rst is the release run of 1.1, runs/release_1_0_1.rst that of 1.0.1 and runs/release.rst that of 1.0 |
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
| `make own-checks` | the project's own checks on the final layout (insertion delay, SRAM clock lead against its band, port-register spread, floorplan) |
| `make scan-skew` | the clock skew of every scan hop on the final layout at both corners, by kind of hop (specification, Scan, Chain order) |
| `make unit` | the five unit testbenches (capture, register block, estimator, detector, combiner), see tests/README.rst |
| `make idle-power` | idle against full-load standard-cell power on the final netlist with its parasitics |
| `make views` | hand-off views of the final layout: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF and the SDC of both modes, see doc/integration.rst |
| `make eco-final` | the functional ECO: the patched RTL copy, its synthesis, the patch block and the ECO layout under `build/gardant_rx-eco/`, see eco/README.rst |
| `make eco-equiv`, `make eco-own-checks`, `make eco-wiring-check`, `make eco-idle-power`, `make eco-views`, `make eco-picture` | the ECO's equivalence proofs, own layout checks (the supply and clock wiring against the base among them), idle power, hand-off views and a picture of its cells in the room |
| `make eco-mask-list`, `make metal-mask-list` | the GDS layers and masks in which the ECO or the metal revision differs from the base layout, see eco/README.rst |
| `make signoff` | the own checks, hand-off views and whole sign-off run of the base and of the ECO |
| `make release` | `make signoff` with the release bars, then the checksums of the views |
| `make release-figures RELEASE_BUILD=... RELEASE_COMMIT=...` | rewrites the figure table above and the tables in `doc/figures/`, which the release and integration notes include, from a release run's reports and own-check logs |
| `make drc-extra` | sign-off's DRC with the kit's extra rules on the final GDS of each revision, one after the other (several hours each) |
| `make views-commit` | writes the committed hand-off views into `views/` |
| `make power-groups` | the last sign-off run's power of each revision by group of instances (clock network, hold cells, flip-flops, SRAMs, other logic) |

`build/` is created by the flow; it may be a link to a cache folder, and is
never committed. `model/` holds the bit-exact reference model, from which
`tests/gen_cases.py` writes the testbench's cases.
