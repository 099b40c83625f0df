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

![Routed Gardant-RX](runs/release_1_2_layout.png)

The picture is the routed base revision of commit 82c3196, made by `make
picture PICTURE_STAGE=final` on a build whose final DEF has the same SHA-256
(`0f03b50a`) as that of the release run below.

## Status: release 1.2.1

Release 1.2.1 is commit b52da37. `make release THREADS=8` on a clean clone
of that commit, with an empty build folder and home folder, rebuilt the
three revisions from the sources, ran every own check, built the hand-off
views and ran the sign-off command with `--release`, which allows nothing
open, on the base, then on the ECO, then on the metal revision. It ended
**SIGNOFF PASS** for all three (30, 31 and 31 checks passed), and every own
check passed. The clone had no copy of the specification's locked files
beside it, so the lock check was not applicable there; run in the working
checkout at b52da37, it passed for each revision. The run is recorded in
runs/release_1_2_1.rst, the release notes are doc/release_notes.rst and the
chip team's instructions doc/integration.rst. Every figure below comes from
that run unless the text says otherwise.

Release 1.2.1 changes, from release 1.2 (commit 82c3196):

- Weight pace at two ACS units. From two units the weight engine's divider
  takes four quotient bits a cycle and its normalization all sixteen values
  in one cycle, so every weight job, the seed jobs included, ends within
  the block that the chain gives it, and the data words of a half leave 20
  cycles apart at every block boundary (specification, Sizing and
  throughput, Weight pace; design review, case 53). `make unit-wcb2`,
  `make unit-engine` and `make unit-div` are new and each failed on the RTL
  of 1.2 (runs/pace_two_units.rst).
- At one ACS unit, the configuration that is laid out, the synthesized
  netlist is unchanged byte for byte, and the release run rebuilt the
  layouts, netlists and views of 1.2 with the same SHA-256, except the
  shift-mode SDC, whose comment changed. The routed netlists were proved
  equal to the changed RTL (`make final-equiv` for the base, `make
  eco-equiv` and `make metal-equiv` for the other two; runs/release_1_2_1.rst,
  Same layout as 1.2). The picture above is therefore that of this release.
- The interface now states what bits outside the register fields read,
  that CNT's counts wrap, when a sent burst shows in IRQ, CNT and LAST, what
  STAT's chain-busy bit and queue count cover, the `irq` latency, the
  longest access phase of an APB transfer (9 `pclk` cycles), that `pclk`
  may stop between transfers, and which transfer that starts near the end
  of the core reset is served. The specification calls g_0 nearly real,
  and the known weaknesses below name the stored covariance seed against an
  interferer that changes from frame to frame.
- The ECO's release sign-off, open in 1.2 on a fault of the sign-off
  command's harness, passed in this run.

`runs/signoff.csv` holds the figures of the three revisions from
`--record` runs of release 1.2 on builds with the same GDS as this release
run's. CI (`.ci/run`, with an empty environment, so with no home folder
and only the default search path) passed on a clean clone of b52da37 in
495 s; the commits after it change documents and add `make final-equiv`,
which CI does not run.

The table below is written by `flow/release_figures.py` from the release
run's sign-off reports (`build/signoff/*/report.json`) and own-check logs,
and its first line names the run:

<!-- release figures: begin -->
<!-- Written by flow/release_figures.py; run it again after a release run instead of editing. -->

Release run of b52da37 (base GDS `2de9313c`, ECO GDS `dbd41ed8`, metal GDS `bb07b853`):

| target | limit | base | ECO | metal | source |
|---|---|---|---|---|---|
| verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed | **SIGNOFF PASS**, 31 checks passed | **SIGNOFF PASS**, 31 checks passed | sign-off, `--release` |
| core clock, setup at slow 1.08 V 125 C, 5% OCV, 0.30 ns uncertainty | slack >= 0 | +1.236 ns | +1.236 ns | +1.236 ns | sign-off `setup_slack_func_slow_*` |
| hold at slow and fast, 0.05 ns uncertainty, modes func and shift | slack >= 0 | +0.062 ns | +0.062 ns | +0.062 ns | sign-off `hold_slack_ns` |
| shift mode at 25 MHz: setup, hold, recovery, removal | slack >= 0 | +4.755, +0.062, +21.369, +0.087 ns | +4.755, +0.062, +21.369, +0.087 ns | +4.755, +0.062, +21.369, +0.087 ns | sign-off slack, items `*/shift/*` |
| APB clock 50 MHz, asynchronous; modes func and shift | timed, bounded crossings | pass | pass | pass | sign-off slack, crossings, constrained |
| port budgets (4.5, 5.0 and 8 ns) | as locked | pass, sdc 23 of 23 | pass, sdc 23 of 23 | pass, sdc 23 of 23 | sign-off sdc |
| electrical: slew, load, fanout, a buffer at each port | no miss | pass, electrical 19 of 19 | pass, electrical 19 of 19 | pass, electrical 19 of 19 | sign-off electrical |
| full scan, eight chains | every chain shifts | 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS | 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS | 6 x 1,702, 1 x 1,697 and 1 x 139 flip-flops, FLUSH PASS | `make scan-flush`, `flush.log` |
| hold cells on paths into the SRAMs | 1,000 (specification, Memories) | 3 | 3 | 3 | final stage, `hold_cells.rpt` |
| hold cells on scan-shift paths | 50 (specification, Scan) | 31 | 31 | 31 | final stage, `hold_cells.rpt` |
| hold cells, all |  | 134 | 134 | 134 | final stage, `hold_cells.rpt` |
| SRAM clock lead over the registers at its pins | 0.79 to 3.40 ns slow, 0.33 to 1.70 ns fast | 1.048 to 1.632 ns slow, 0.458 to 0.670 ns fast | 1.048 to 1.632 ns slow, 0.458 to 0.670 ns fast | 1.048 to 1.632 ns slow, 0.458 to 0.670 ns fast | `make own-checks`, `A_CLK` lines |
| outline | 7,152,000 um2 | die 3,158.4 x 2,264.22 um (7,151,312 um2) | die 3,158.4 x 2,264.22 um (7,151,312 um2) | die 3,158.4 x 2,264.22 um (7,151,312 um2) | sign-off placement, goals |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | no signal above Metal5 | pass, routing 6 of 6 | pass, routing 6 of 6 | pass, routing 6 of 6 | sign-off routing |
| ECO and metal revision: frozen macros, pins, grid and clock tree; cells added | 150 (ECO), 0 (metal revision) |  | 47 added; frozen 8 of 8; 64 nets rerouted (goal 64) | 0 added; frozen 10 of 10; 136 nets rerouted (goal 136) | sign-off frozen, goals |
| ECO and metal revision proved equal to the changed RTL |  |  | pass, equiv 6 of 6 | pass, equiv 6 of 6 | sign-off equiv, `make eco-equiv`, `make metal-equiv` |
| static IR drop per rail | 3% | VDD 0.073%, VSS 0.069% | VDD 0.073%, VSS 0.069% | VDD 0.073%, VSS 0.069% | sign-off ir, items `drop/VDD`, `drop/VSS` |
| core-clock insertion delay, latest sink | 3.0 ns at slow | 2.525 ns slow, 1.068 ns fast | 2.525 ns slow, 1.068 ns fast | 2.525 ns slow, 1.068 ns fast | `make own-checks`, `sinks` lines |
| port skew, clk_core at slow | 0.5 ns | 0.098 ns | 0.098 ns | 0.098 ns | sign-off clocks, `port_skew/func/slow_*/clk_core` |
| clock-pin slew at typical | 150 ps | 93.3 ps | 93.3 ps | 93.3 ps | sign-off `clock_slew_ps` |
| idle standard-cell power against full load | 15% | 9.92% (6.719 of 67.715 mW) | 9.92% (6.719 of 67.715 mW) | 9.92% (6.719 of 67.713 mW) | `make idle-power`, `IDLE_POWER` line |
| power at the workload, typical; clock network |  | 73.82 mW; 15.00 mW | 73.86 mW; 15.00 mW | 73.86 mW; 15.00 mW | sign-off `power_mw`, `clock_power_mw` |
| burst throughput at one ACS unit | 4,400 cycles | 4,228 cycles | 4,228 cycles | 4,228 cycles | sign-off `bench_burst_cycles` |
| soft bits of eight carriers within 400 us | 40,320 cycles | 35,264 cycles | 35,264 cycles | 35,264 cycles | sign-off `bench_latency_cycles` |
| size | 270,000 logic cells (180,000 planned) | 89,199 synthesized, 83,347 logic | 89,753 synthesized, 83,801 logic | 89,753 synthesized, 83,801 logic | sign-off `synth_cells`, `logic_cells` |
| DRC (without the kit's extra rules), LVS, antennas | no marker | pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1 | pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1 | pass, drc 3 of 3; pass, lvs 12 of 12; pass, antenna 1 of 1 | sign-off drc, lvs, antenna |
| testbench, coverage, mutants, gate simulation | as locked | pass: lines 99.7%, branches 99.3%, mutants 100.0% and 90.0% | pass: lines 99.7%, branches 99.2%, mutants 100.0% and 90.0% | pass: lines 99.7%, branches 99.2%, mutants 100.0% and 90.0% | sign-off bench, coverage, mutants, gatesim |
| committed views equal the rebuilt ones | Liberty within 1%, others exact | pass, rebuilt 5 of 5 | pass, rebuilt 5 of 5 | pass, rebuilt 5 of 5 | sign-off rebuilt |

<!-- release figures: end -->

The kit's extra DRC rules ran apart from the release run, on GDS files
with the same SHA-256 as the release run's (runs/release_1_2_1.rst and,
for the base, runs/release_1_2.rst, sections Extra DRC rules), and are
listed under the open points below.

What is open (`signoff/pending` does not exist: no sign-off item is open
against a limit or against the sign-off command):

- The kit's extra DRC rules, which the release run leaves out. On each
  revision's GDS the main rules, the wells and extra parts 1, 2, 3 and 5
  ended with no marker, and extra parts 0 and 4 have ended on none: on the
  base GDS, run for 1.2 on the same file, they had not ended after 4 h 30
  min, and on the ECO's and the metal revision's they were stopped
  unended after 3 h 9 min and 2 h 47 min
  (runs/release_1_2_1.rst and runs/release_1_2.rst, sections Extra DRC
  rules).
- 39 vias stand in the output notches of `nor3` cells (14 of `nor3_1` and
  25 of `nor3_2`, `notch_vias.rpt` of the route and repair stages). They
  are counted at each route and not judged: no check of the project looks
  at a via in a notch, and sign-off's routing and DRC checks found no
  marker there.
- The hand-off views do not include the routed netlist in the repository:
  the project commits no netlist or layout database. `make handoff`, `make
  eco-handoff` and `make metal-handoff` build it (`gzip -n`), and the
  release notes give its checksum.

Known weaknesses:

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a reset starts from an
  identity covariance, and at a 0 dB interferer it can lose many bits.
- The stored covariance describes the previous frame's interference, so
  against an interferer whose channel changes from one frame to the next the
  stored seed can lose more bits than the identity seed. With an interferer
  6 dB below the wanted user and new channels in every frame, 36 of 80
  bursts from the stored seed lost more than 4 of their 432 bits (881 bits
  in all, 70 at worst), against 4 bursts (90 bits, 38 at worst) from the
  identity seed (runs/seed_study.rst, `python3 model/seed_study.py`).
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four.
- One spare cluster serves the middle of each unit. In the tracker and the
  combiner only 13% and 21% of the registers lie within the 250 um reach of
  any cluster, so a late change there may need a new base (specification,
  Floorplan, Spare cells). The tie spares stand unconnected, so sign-off
  counts one as added once a change uses it, and the metal revision takes
  its constant from a spare gate with tied inputs instead. 81 spares have a
  base wire over their output pin and are taken last.
- DRC of the release runs without density, the SRAMs are black boxes to
  DRC and LVS, and the rtl check rests on random cycles where its proof is
  incomplete (sign-off rtl notes).
- The kit has one extraction rules file, so the slow and fast SPEF are the
  nominal extraction with its capacitance scaled by 1.12 and 0.88, as
  sign-off does.
- Two control mutants survived in each revision's draw of the release run
  (the covariance write count without a reset, the trellis square-stage
  valid stuck high), and earlier draws left others; no test fails on them,
  and tb/README.rst gives the reasons. The testbench is locked, so the
  base draw's survivor from 1.1 got no test.
- The random start values of the testbench repeat one 32-bit word over wide
  vectors, so the eight carriers' registers start alike, and the first
  reset of the five runs that start from zero is not judged at the ports
  (tb/README.rst).
- The ECO's patch block spreads over 86 um of its room, because new cells
  must not stand under the base wires that cross it. The worst setup slack
  through it is +2.32 ns at slow in the flow's extraction, and through the
  metal revision's patch +1.68 ns (`patch_setup.rpt` of each revision's
  final stage in the release build).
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
| [doc/release_notes.rst](doc/release_notes.rst) | release 1.2.1: what ships, verdicts, figures, checksums, how to rebuild |
| [doc/design_review.rst](doc/design_review.rst) | the plan's review and the layout findings, with the test or run that covers each |
| [eco/README.rst](eco/README.rst) | the functional ECO and the metal revision: the change, patches, layout scripts, mask list and results |
| [runs/README.rst](runs/README.rst) | the run table and a record of each run that decided something; runs/release_1_2_1.rst is the release run of 1.2.1, runs/release_1_2.rst that of 1.2, runs/release_1_1.rst that of 1.1, runs/release_1_0_1.rst that of 1.0.1 and runs/release.rst that of 1.0 |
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
| `make final-equiv` | the equivalence proofs of `make equiv` (RTL against the synthesized netlist, that against the layout's) with the final stage's routed netlist |
| `make own-checks` | the project's own checks on the final layout (insertion delay, SRAM clock lead against its band, port-register spread, floorplan) |
| `make scan-skew` | the clock skew of every scan hop on the final layout at both corners, by kind of hop (specification, Scan, Chain order) |
| `make unit` | the unit testbenches (capture, register block, estimator, detector, combiner at one and two ACS units, weight engine and divider at two units), see tests/README.rst |
| `make idle-power` | idle against full-load standard-cell power on the final netlist with its parasitics |
| `make views` | hand-off views of the final layout: GDS, abstract LEF, timing models at the slow and fast corners, netlist, SPEF and the SDC of both modes, see doc/integration.rst |
| `make eco-final` | the functional ECO: the patched RTL copy, its synthesis, the patch block and the ECO layout under `build/gardant_rx-eco/`, see eco/README.rst |
| `make eco-equiv`, `make eco-own-checks`, `make eco-wiring-check`, `make eco-idle-power`, `make eco-views`, `make eco-picture` | the ECO's equivalence proofs, own layout checks (the supply and clock wiring against the base among them), idle power, hand-off views and a picture of its cells in the room |
| `make eco-mask-list`, `make metal-mask-list` | the GDS layers and masks in which the ECO or the metal revision differs from the base layout, see eco/README.rst |
| `make metal-final`, `make metal-equiv`, `make metal-own-checks`, `make metal-idle-power`, `make metal-views` | the metal revision on the base's spare cells: its layout, equivalence proofs, own checks, idle power and hand-off views, see eco/README.rst |
| `make signoff` | the own checks, hand-off views and whole sign-off run of the base, the ECO and the metal revision |
| `make release` | `make signoff` with the release bars, then the checksums of the views |
| `make release-figures RELEASE_BUILD=... RELEASE_COMMIT=...` | rewrites the figure table above and the tables in `doc/figures/`, which the release and integration notes include, from a release run's reports and own-check logs |
| `make drc-extra` | sign-off's DRC with the kit's extra rules on the final GDS of each revision, one after the other (several hours each) |
| `make views-commit` | writes the committed hand-off views into `views/` |
| `make power-groups` | the last sign-off run's power of each revision by group of instances (clock network, hold cells, flip-flops, SRAMs, other logic) |

`build/` is created by the flow; it may be a link to a cache folder, and is
never committed. `model/` holds the bit-exact reference model, from which
`tests/gen_cases.py` writes the testbench's cases.
