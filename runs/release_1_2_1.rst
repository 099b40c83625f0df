Release run of 1.2.1
====================

Release 1.2.1 keeps the weight engine within its block at two ACS units
and corrects or completes the interface, specification and known
weaknesses where they left a reader to guess:

- From two ACS units the weight engine's divider takes four quotient bits a
  cycle and the normalization takes all sixteen values in one cycle, so
  that every weight job of the combiner, the seed jobs included, ends
  within the block that the chain gives it (specification, Sizing and
  throughput, Weight pace; design review, case 53). At one unit, the
  configuration that is laid out, the elaborated design is unchanged.
  runs/pace_two_units.rst records the unit runs and the synthesis at two
  units.
- Three unit tests are new: ``make unit-wcb2`` (the combiner at two units,
  data words 20 cycles apart at every block boundary), ``make unit-engine``
  (the engine alone, 155 busy cycles at most a job) and ``make unit-div``
  (every divisor at both widths). Each failed on the RTL of 1.2.
- The interface states what bits outside the register fields read, that
  CNT's counts wrap, when a sent burst shows in IRQ, CNT and LAST, what
  STAT's chain-busy bit and queue count cover, the ``irq`` latency, the
  longest access phase of an APB transfer, that ``pclk`` may stop between
  transfers, and when a transfer that starts near the end of the core reset
  is served. The specification calls g_0 nearly real, and the known
  weaknesses name the stored covariance seed against an interferer that
  changes from frame to frame (runs/seed_study.rst).
- The comment above the ``scan_en`` hold exception in the shift-mode SDC
  no longer quotes an arrival figure, and the committed shift-mode SDC views
  of the three revisions, which copy that file, are renewed.

The run
-------

``make release THREADS=8`` ran on a clean clone of commit b52da37, with an
empty build folder and an empty home folder, from 13:24:25 to 15:11:27 on
26 December (6,422 s), and exited with 0. It rebuilt the three revisions
from the sources, ran every own check, built the hand-off views and ran the
sign-off command with ``--release`` on the base, then on the ECO, then on
the metal revision:

- ``gardant_rx``: **SIGNOFF PASS** under ``--release``, 30 checks passed;
  not applicable: lock, frozen, levels, faults.
- ``gardant_rx-eco``: **SIGNOFF PASS** under ``--release``, 31 checks
  passed; not applicable: lock, levels, faults. Mutants 100% of 30 and 90%
  of 20 control mutants caught.
- ``gardant_rx-metal``: **SIGNOFF PASS** under ``--release``, 31 checks
  passed; not applicable: lock, levels, faults, with ``cells_added`` 0 and
  ``nets_rerouted`` 136 against goals of 0 and 136.

The clone stood in a folder with no copy of the specification's locked
files beside it, so the lock check had nothing to compare and was not
applicable. The release run of 1.2 counted one check more in each revision
(31, 31 and 32). Its reports are not at hand on this machine, and we take
the difference to be the lock check, which the record of 1.1's release run
lists among the passed checks. Run in the working checkout at b52da37, where
the locked files stand beside it, ``signoff run signoff/gardant_rx.toml
--only lock`` (with ``-D variant=eco -D name_suffix=-eco`` and ``-D
variant=metal -D name_suffix=-metal`` for the other two) passed 3 of 3
items for each revision.

Every own check passed: ``make own-checks``, ``scan-skew``, ``scan-flush``
(8 chains, FLUSH PASS in each revision), ``fourstate``, ``idle-power``
(9.92% in each revision), the three hand-off view checks, the ECO's unit
test, equivalence, wiring and mask-list steps, the metal revision's
equivalence, spare-kind and mask-list steps (9 masks, metal and via only),
and the IR feed check of each revision's DEF. CI (``.ci/run`` with an empty
environment) passed on a clean clone of b52da37 on the same machine in
495 s.

Same layout as 1.2
------------------

The release run of 1.2 (runs/release_1_2.rst, commit 82c3196) and this one
give the same SHA-256 for every layout file and netlist of the three
revisions: GDS (base ``2de9313c``, ECO ``dbd41ed8``, metal ``bb07b853``),
final DEF, SPEF at the three corners, the routed netlists of the hand-off
(``gardant_rx.v.gz``: base ``902ca8a5``, ECO ``d5e73e81``, metal
``c279378d``), abstracts, timing models and functional-mode SDC. Only the
shift-mode SDC of each revision differs, by the comment above. Every figure
of the README's table equals that of 1.2 but the verdicts and the mutant
rates, and the layout picture of 1.2 (``release_1_2_layout.png``, base DEF
``0f03b50a``) is that of this release.

The changed RTL and the released netlists, each at one ACS unit:

- Base: ``make final-equiv`` (the two proofs of ``make equiv`` with the
  final stage's routed netlist in place of the placed one), run after the
  release on a copy of the release build's synthesized and routed netlists
  with the RTL of b52da37: EQUIVALENT in both, RTL against the synthesized
  netlist (mode replace) and the synthesized against the routed netlist
  (mode strict, ``scan_en`` held at 0). The routed netlist is byte for byte
  the hand-off netlist of this run and of 1.2.
- ECO and metal revision: ``make eco-equiv`` and ``make metal-equiv`` in
  the release run, the same two proofs against the ECO's RTL, which is the
  RTL of b52da37 with the rounding patch: EQUIVALENT in all four.
- Sign-off's equiv check proved each revision's routed netlist equal to
  its synthesized netlist (6 of 6 items), and its rtl check compared the
  synthesized netlist with the RTL (7 of 7 items, 903 of 38,991 compare
  points resting on random cycles).

No ECO or metal-change script or patch became unneeded, since the layouts
are those of 1.2.

Earlier attempts
----------------

The first release run of this release, of 2031688, rebuilt the three
layouts with the same GDS as 1.2 and failed sign-off's rebuilt check on the
committed shift-mode SDC views, which still held the old comment. It was
stopped during the ECO's sign-off, whose other checks had passed up to
then. b52da37 renews those three views. A first release run of b52da37 was
cut off before it ended, when its machine was shut down; the run above
started afresh on a new machine, and nothing of the earlier builds was
kept.

Extra DRC rules
---------------

The release runs DRC without the kit's extra rules, as for 1.2. The base
GDS is the file that the extra rules ran on for 1.2 (runs/release_1_2.rst,
section Extra DRC rules), so those results hold for it by checksum: main
rules, wells and extra parts 1, 2, 3 and 5 with no marker, parts 0 and 4
not ended.

After the release run, ``signoff run signoff/gardant_rx.toml -D
decks=extra -D variant=eco -D name_suffix=-eco --only drc`` started at
15:12 on the ECO's GDS of the release build (``dbd41ed8``), in a folder of
its own, and the same with ``-D variant=metal -D name_suffix=-metal`` at
15:35 on the metal revision's GDS (``bb07b853``). Each held its GDS to the
database first, and its parts started at 15:21 and 15:43. Times are the
parts' own, from the first time stamp of each part's log to its report
file, in seconds; markers are the items of each part's report, ECO then
metal, read when it ended. The state is that at 18:30, when both runs
were stopped:

=================================  ================  ================  ========
part                               ECO time (s)      metal time (s)    markers
=================================  ================  ================  ========
main rules, front end, in tiles    582               580               0, 0
main rules, back end, in tiles     509               552               0, 0
wells                              934               904               0, 0
extra part 0 (front end)           stopped, 11,343   stopped, 10,005   not read
extra part 1 (LU)                  1,247             1,251             0, 0
extra part 2 (LU)                  1,140             1,145             0, 0
extra part 3 (LU)                  1,102             1,078             0, 0
extra part 4 (LU)                  stopped, 11,343   stopped, 10,005   not read
extra part 5 (Slt, fill)           617               591               0, 0
=================================  ================  ================  ========

Every part that ended found no marker, on both revisions. Parts 0 and 4
had run 3 h 9 min on the ECO and 2 h 47 min on the metal revision with no
report when they were stopped, so that the release could be recorded. A part that did not end is not a pass, and the
sign-off command gives its verdict only when all parts have ended, so
neither run has one: the extra rules stay open on parts 0 and 4 of all
three revisions.

What was not run
----------------

- The design at two ACS units was not laid out and not signed off, and the
  locked top-level testbench was not run at two units
  (runs/pace_two_units.rst, Not checked).
- The extra DRC rules did not end on every part of every revision (section
  Extra DRC rules).
- No new layout picture was made; the GDS and DEF equal those of the
  picture of 1.2.
