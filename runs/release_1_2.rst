Release run of 1.2
==================

Release 1.2 adds spare cells to the base layout and makes the rounding
change of the functional ECO a second time, as ``gardant_rx-metal``, on
those spares in metal and vias alone. ``gardant_rx-eco`` is rebuilt on the
new base with the unchanged patch. It changes no function, target, limit,
floorplan or port. It also closes the faults found in 1.1 (design review,
cases 36 to 43) and those that the review of its own changes found (cases
44 to 51).

``make release THREADS=8`` ran on a clean clone of commit 82c3196, with an
empty build folder and an empty home folder, from 20:52:32 to 00:33:38
(13,266 s). It rebuilt the three revisions from the sources, ran every own
check, built the hand-off views and ran the sign-off command with
``--release`` on the base, then on the ECO, then on the metal revision:

- ``gardant_rx``: **SIGNOFF PASS** under ``--release``, 31 checks passed.
- ``gardant_rx-eco``: **SIGNOFF FAIL**. 31 checks passed, and the mutants
  check could not start one of its bench runs: ``prlimit: failed to execute
  .../mutants/bench0/test=apb,...,start_reset=core_first.sh: Text file
  busy``. The command writes that script and starts it at once, and the
  system refused to run a file that was still open for writing, so the
  fault lies in the command's own harness, not in the ECO or its bench; it
  was seen this once. Run again alone on the release build (``--only
  mutants``, 293 s), the check passed with 100% of 30 mutants and 85% of
  20 control mutants caught, the figures of 1.1. A second whole
  ``--release`` run of the ECO, started on the release build beside the
  metal revision's run at the lowest memory priority, was stopped by the
  kernel for memory after 17 minutes, before it ended. The ECO's release
  sign-off therefore stays open.
- ``gardant_rx-metal``: **SIGNOFF PASS** under ``--release``, 32 checks passed, with
  ``cells_added`` 0 and ``nets_rerouted`` 136 against goals of 0 and 136.

Every own check passed (``make own-checks``, ``scan-skew``,
``scan-flush``, ``fourstate``, ``idle-power``, the three hand-off view
checks, the ECO's and the metal revision's unit, equivalence, wiring and
mask-list steps, and the IR feed check of each revision's DEF). The
committed views of all three revisions equal the rebuilt ones (sign-off
rebuilt check), and ``runs/signoff.csv`` holds the figures of the
``--record`` runs of 1022220 (runs/README.rst, record_1_2 rows), whose GDS
files equal this run's: base ``2de9313c``, ECO ``dbd41ed8``, metal
``bb07b853``.

Two earlier release runs did not end. One of 2b7f22b, with the leaf slew
aim of 1.1, was cut off in the session before this one when its machine
stopped, during the ECO's sign-off. The second, of the same commit, started
at 18:50 in this session and was stopped at about 19:39, during the ECO's
own checks and the base's sign-off, because the clock study (section Clock power) changed
the leaf slew aim and with it every layout.

Pictures
--------

The routed base (``make picture PICTURE_STAGE=final``) and the spare
cluster of the channel-store write-back, region ``wb``, in the base and in
the metal revision, which maps the rounding patch onto it (``make
spare-picture`` and ``make metal-spare-picture``, 80 by 77 um, the region's
95 spares and 91 tie cells highlighted). Each was made on a build of
1022220 whose final DEF and GDS equal the release run's (base DEF
``0f03b50a``).

.. image:: release_1_2_layout.png

.. image:: release_1_2_spares_wb.png

.. image:: release_1_2_spares_wb_metal.png

In the metal revision the patch's new wires run on Metal2 and Metal3 among
the cluster's rows; every placed cell, the tie cells too, stands where it
stands in the base.

Before and after
----------------

Release 1.1 figures are those of its release run (runs/release_1_1.rst), or
of the records that the row names. Release 1.2 figures are those of this
run. The hold cells and path groups come from the final stage's reports,
the leads and insertion delay from ``make own-checks``, the spare cells from
the placement stage's reports, and the power split from ``make
power-groups`` on the sign-off run's power table.

=================================================  ==================  ==================
figure                                             1.1                 1.2
=================================================  ==================  ==================
spare cells and their tie cells                    none                950 and 910
spare and tie cell area                            0                   16,819.5 um2
utilization (cells and macros over the core)       56.4%               56.6%
setup, func, slow (sign-off)                       +1.117 ns           +1.236 ns
hold, worst of both modes (sign-off)               +0.060 ns           +0.062 ns
shift mode: setup slow, hold fast                  +4.631, +0.060 ns   +4.755, +0.062 ns
shift mode: recovery slow, removal fast            +22.207, +0.066 ns  +21.369, +0.087 ns
hold cells, all                                    114                 134
hold cells on paths into the SRAMs (budget 1,000)  0                   3
hold cells on scan shift paths (budget 50)         32                  31
hold cells, input to register                      81                  99
hold cells, register to register                   1                   1
SRAM hold lead, least, slow / fast (band 0.79,     0.937 / 0.370 ns    1.048 / 0.458 ns
0.33 ns; 1.1 from runs/clock_budgets.rst)
SRAM setup lead, most, slow / fast (band 3.40,     1.425 / 0.601 ns    1.632 / 0.670 ns
1.70 ns)
insertion delay, latest sink, slow / fast          2.344 / 0.997 ns    2.525 / 1.068 ns
clock buffers of the register tree                 2,304               1,898
clock-network power, workload, typical             15.71 mW            15.00 mW
power, workload, typical, base                     74.66 mW            73.82 mW
spare cells' share of it (leakage)                 none                0.17 uW
idle standard-cell power against full load         9.95%               9.92%
IR drop, worst rail                                0.094%              0.073%
port skew, ``clk_core``, func, slow                0.128 ns            0.098 ns
ECO: cells added, nets rerouted                    47, 64              47, 64
metal revision: cells added, nets rerouted         none                0, 136
release run                                        5,970 s             13,266 s
=================================================  ==================  ==================

Setup and hold by path group, functional mode, final stage, in ns:

=====================  ======  ======  ======  ======  ======  ======  ======  ======
group                  setup slow      setup fast      hold fast       hold slow
---------------------  --------------  --------------  --------------  --------------
\                      1.1     1.2     1.1     1.2     1.1     1.2     1.1     1.2
=====================  ======  ======  ======  ======  ======  ======  ======  ======
register to register   +0.953  +1.100  +6.164  +6.154  +0.156  +0.148  +0.459  +0.504
SRAM read              +2.276  +2.426  +6.953  +7.038  +1.301  +1.193  +3.763  +3.538
SRAM write             +2.462  +2.278  +6.820  +6.726  +0.161  +0.235  +0.444  +0.574
input to register      +1.534  +1.604  +3.355  +3.418  +0.061  +0.062  +0.236  +0.244
register to output     +2.594  +2.565  +3.919  +3.862  +0.152  +0.162  +0.459  +0.489
bridge crossing        +4.477  +3.644  +7.587  +7.181  +0.273  +0.281  +0.754  +0.778
scan shift             +8.883  +8.872  +6.143  +6.278  +0.095  +0.114  +0.355  +0.377
=====================  ======  ======  ======  ======  ======  ======  ======  ======

Figures that are worse than in 1.1, and why:

- SRAM write setup and SRAM read hold: the SRAM lead is larger by design
  (section SRAM lead with the spares in place), so the write setup and the
  read hold spend what the lead gains, with 2.28 and 1.19 ns still left.
- Setup into the bridge crossing, 3.64 ns against 4.48 ns at slow, and
  recovery in the shift mode: the worst bridge path is now the core reset's
  release into the bridge's request synchronizer, a recovery check at its
  reset pin through the reset's chain of buffers, which timing repair
  builds anew on each layout. The first candidate at the 0.14 ns aim had
  4.38 ns there.
- Register to output, 0.03 ns less at slow: the port budgets count from the
  registers' mean arrival, and the output registers sit slightly later
  against it on this tree.
- Hold cells: 134 against 114, 99 of them on inputs (81 in 1.1) and 3 on
  SRAM writes. The input count moved between 85 and 184 in builds that
  differed only in placement or tree, with the same constraints, so we see
  it as the repair's spread over the input paths, not a change in their
  budget.
- Insertion delay: the three buffers ahead of the register tree add about
  0.3 ns at slow, and the register tree itself came out 0.1 ns shorter.
- Utilization: the spare and tie cells take 16,819.5 um2, and the smaller
  clock tree and fewer hold cells give part of it back.
- Power at the workload is lower, 73.82 mW against 74.66 mW (1.1% less),
  almost all of it in the clock network (section Clock power). The hold
  cells take 0.02 mW, and the spares 0.17 uW of leakage, as no input of
  theirs switches.

Spare cells
-----------

The placement stage puts ten spare sets after the first global placement
and the chain stitching (flow/spares.tcl). Each set holds 95 spares and 91
tie cells in a cluster of 15 rows, 60 by 57 um, at the free spot nearest
the median of its region's registers. The stage's report on the release
base (``place/spares.rpt``) gives each cluster and the share of the region's
registers within the 250 um reach of its own cluster and of any cluster:

======  =========  ==================  ===========  ===========
region  registers  cluster middle, um  own cluster  any cluster
======  =========  ==================  ===========  ===========
wb      17         2,891.8  1,922.1    100%         100%
cap     319        1,736.9  1,846.5    33%          36%
sch     180        2,059.4  1,846.5    70%          86%
rdm     427        518.2    648.3      52%          52%
est     2,179      2,241.4  1,313.5    16%          37%
trk     808        2,367.6  247.6      6%           13%
cmb     3,990      2,072.9  655.8      9%           21%
det     1,661      629.0    1,702.9    18%          24%
out     190        2,444.4  1,619.7    94%          94%
reg     1,025      2,186.6  1,986.4    33%          47%
======  =========  ==================  ===========  ===========

The first build kept the clusters out of the whole slot-buffer block, so
the read mux's and the detector's sets stood at the west corridor and at the
channels' east mouth, 470 and 1,265 um from their units' medians, with 0%
and 8% of their registers in reach. The keep-outs are now the macros with
their halo and pin rows, the west corridor, the column gap and the ECO
room, so those two sets stand in the channels among their registers. The
count check (``place/spare_counts.rpt``) finds every kind in every region
as set, 16,819.5 um2 of spare and tie cells. It failed once in the first
build, on the flip-flops' clock pins, which the stage had not tied because
their pin type is clock, not signal (``spare_wb_84/CLK is not tied``). Run
on the release placement with the set's ``nor2_1`` count changed to 17 in
the session, it stopped with ``spares: 10 faults, first: region wb has 18
sg13g2_nor2_1, not 17``.

SRAM lead with the spares in place
----------------------------------

The first full build with spares (43ec87d) passed every stage, but its
register tree came out with 1,885 buffers against 2,304 in 1.1, and the
registers' mean arrival at slow fell from 2.270 to 2.056 ns. The SRAM
branch did not change (16 buffers, about 1.0 ns at slow), so the lead fell
and hold repair put 107 cells on the SRAM write paths (0 in 1.1). The
re-derived band (Memories, SRAM clock lead) failed on it: hold leads from
0.723 ns at slow and 0.296 ns at fast against 0.79 and 0.33.

We first tried to make the branch earlier, with the branch's settings
changed and the clock-tree stage run on the same placement. The arrivals
below are the placement estimates at the macro pins, against 2.096 ns for
the registers' mean at slow:

==========================================  ==============  ==============  ========
branch settings                             slow, ns        fast, ns        buffers
==========================================  ==============  ==============  ========
slew aim 0.12 ns (1.1)                      1.054 - 1.075   0.513 - 0.558   16
slew aim 0.08 ns                            1.391 - 1.403   0.659 - 0.698   39
slew aim 0.06 ns                            1.493 - 1.496   0.688 - 0.727   44
slew aim 0.20 ns                            1.172 - 1.176   0.600 - 0.619   16
``buf_16`` alone                            1.078 - 1.098   0.569 - 0.579   16
==========================================  ==============  ==============  ========

A tighter aim makes the builder add levels, and no setting beat 1.1's.
The branch crosses about 3 mm of wire to the farthest pin edges, so we set
the lead at the register side instead: three ``sg13g2_buf_8`` between the
clock port and the register tree, ahead of the branch's tap. On the first
candidate (2b7f22b) they gave hold leads of 1.126 ns at slow and 0.473 ns
at fast at the least. On the release base, with the 0.16 ns leaf slew aim
(section Clock power), the hold leads are 1.048 and 0.458 ns at the least,
the setup leads 1.632 and 0.670 ns at the most, and the latest register
sits at 2.525 ns at slow. SRAM write hold cells fell back to 3. The first build
with them stopped in the clock-tree stage: the dont_touch command named the
buffers as given to the insertion, the tool had appended a number, and the
log filter refused the warning (design review, case 44).

Global routing at the east mouth of channel A
---------------------------------------------

With the buffers in place, global routing failed in two trial builds on one
edge at (871.2, 1,519.2) to (878.4, 1,526.4) um, where the read-mux selects
run along the first mux level of channel A towards the column gap:

==============================================  =================================
settings                                        first global route
==============================================  =================================
Metal3 keeps 55% (1.1), branch aim 0.08 ns      Metal3 one track over
Metal3 keeps 60%, nearest-first leaves          passes
Metal3 keeps 60%, leaves latest first           Metal1 one track over (19 of 20)
Metal3 60%, Metal2 45%, leaves latest first     passes
Metal3 keeps 65%, leaves latest first           passes
==============================================  =================================

The settings keep 65% of Metal3, the layer that the selects use. The first
spare build had passed at 55% with no edge over, so the spot is marginal at
any setting below that, and the global-route stages still fail on any
overflow.

Scan leaves latest first
------------------------

In a trial build with the old nearest-first leaf order the final stage
stopped at 55 shift hold cells, over the budget of 50, with 9 cells on 6
hops between leaves of one gate. Visiting a gate's leaves latest first in
10 ps steps left 47 and 49 in two trial builds, but ended each gate group at
its earliest leaf (design review, case 49). In 30 ps steps the first
candidate (2b7f22b, leaf slew aim 0.14 ns) had 49. With the 0.16 ns aim
the release base has 31, and ``make scan-skew`` gives (hops sorted by their
fast-corner arrivals, hold cells as the final stage counts them at fast):

===========  =======  ==================  =================  ===========
hop          hops     fast: max, mean ns  slow: max, mean    hold cells
===========  =======  ==================  =================  ===========
one leaf     10,112   0.004, 0.000        0.004, 0.000       0
one gate     1,794    0.079, 0.013        0.151, 0.031       1 on 1
earlier      73       0.092, 0.027        0.165, 0.071       1 on 1
later        61       0.127, 0.072        0.309, 0.155       22 on 17
===========  =======  ==================  =================  ===========

The other 7 of the 31 lie on shift paths that are no hop between two
flip-flops, from a scan input or the scan enable: the final stage counts
every path into an SCD or SCE pin. The chains have 58 hops into a later gate at the clock-tree stage (47 in 1.1)
and 398,497 um of links (385,109 in 1.1). The largest skew, 0.127 ns at
fast, is a quarter of what one delay cell covers, so no lock-up latch is
needed.

Clock power
-----------

With the 1.1 tree settings (leaf slew aim 0.14 ns), the release candidate
2b7f22b took 15.87 mW in the clock network at the workload (``make power-groups``
on the power table of its record run), over the 15.71 mW of 1.1 that this
release was to keep. The spare flip-flops are not on the tree, and the
three buffers ahead of it take 0.028 mW. The difference was in the tree's
leaves: with the same settings the builder made 2,433 buffers with 1,998
leaves on the spare-cell placement, against 2,304 and 1,837 in 1.1
(``buf_2`` alone went from 1,522 to 1,651, 0.59 mW more).

Three settings were tried, each with ``flow/tree_study.tcl`` and
``flow/clock_power.tcl`` on the same placement (placement estimates at
typical with every clock running, which rank trees; sign-off's workload
figure is lower, since the gated branch stops part of the time):

1. the builder's clustering diameter, since the leaf count follows how far
   a leaf may reach;
2. the leaf slew aim, which had taken 1.1's tree from 18.01 to 16.56 mW
   between 0.12 and 0.14 ns (runs/release_1_1.rst, Clock tree settings);
3. ``buf_2`` forced as every leaf's buffer, the most common leaf.

===============================  ========  ========  ========  ==============  ===============
register tree                    leaves    buffers   skew, ps  latency, slow   clock power, mW
===============================  ========  ========  ========  ==============  ===============
aim 0.14 ns (1.1 settings)       1,998     2,433     132.5     2.12 - 2.25 ns  16.58
aim 0.14 ns, diameter 120 um     1,886     2,273     168.2     not read        15.88
aim 0.14 ns, diameter 150 um     1,871     2,372     110.9     not read        16.45
aim 0.14 ns, diameter 200 um     1,579     1,939     117.5     not read        17.68
aim 0.14 ns, diameter 400 um     1,540     1,882     118.6     not read        17.50
aim 0.16 ns                      1,568     1,898     114.8     2.10 - 2.21 ns  15.82
aim 0.18 ns                      1,530     1,871     123.9     2.31 - 2.43 ns  15.84
aim 0.14 ns, ``buf_2`` leaves    2,357     2,891     157.3     2.26 - 2.42 ns  16.63
===============================  ========  ========  ========  ==============  ===============

The buffers, skew and latency are the builder's own figures for the
register tree. The diameter rows were run on the placement of the earlier
candidate 2626ab5, whose base GDS equals that of 2b7f22b; the other rows on
the placement of 2b7f22b's rebuild, on which the first row came out the same
(16.58 mW). Diameters of 60 and 100 um gave 2,500 and 1,921 leaves, without
a power estimate. The diameter moved the estimate by 1.8 mW with no trend,
and its best point carried 168 ps of skew. The slew aim continued the trend
of 1.1: at 0.16 ns the leaves drive more registers each, the tree has 535
buffers fewer, and skew and latency fall a little. At 0.18 ns power gains
nothing more and the tree is 0.2 ns later. Forcing ``buf_2`` made more and
deeper leaves.

A full build with the 0.16 ns aim, otherwise as 2b7f22b, gave 15.00 mW in
the clock network and 73.82 mW in all at sign-off's power check (``--only
power,slack,clocks,electrical``, ``make power-groups`` on its table), with
134 hold cells (31 on shift paths), setup +1.100 ns and hold +0.062 ns in
the flow, and SRAM hold leads of at least 1.048 ns at slow and 0.458 ns at
fast. The largest clock-pin slew is 93.3 ps at typical in sign-off's clocks
check (``clock_slew_ps``, limit 150 ps). That aim is the setting of
this release (flow/settings.tcl), and the release run's figures above are
those of that build.

Metal revision
--------------

``gardant_rx-metal`` was built on the release base by ``make metal-final``
(eco/README.rst, Metal revision). The patch block, synthesized from the
spare kinds alone, has 60 cells of 8 kinds (16 ``nor2_1``, 14
``a21oi_1``, 11 ``inv_1``, 10 ``nand2_1``, 6 ``o21ai_1`` and one each of
``buf_1``, ``xor2_1`` and ``tiehi``). The stage log::

    metal: 60 cells mapped onto spares of 8 kinds, farthest 210.7 um from its anchor (reach 250.0 um)
    metal: 59 tie nets cleared, 60 new nets
    metal: 77 nets to route, 107398 routed nets held as special wires
    metal: worst slack through the patch, setup 1.679 ns, hold 0.417 ns
    metal: no repair needed, the patch paths meet setup and hold on the extracted wires
    metal: 136 nets rerouted (77 routed, 59 tie nets cleared)

Every patch cell took a spare of the ``wb`` set, 87 um from its anchor on
average, and 81 spares whose output a base wire covers were taken last.
The tie-high came from a ``nand2_1`` with its inputs left tied, so
no unconnected tie spare had to be used (runs/metal_spares.rst). The router
left no marker and no antenna fault, and the supply and clock wiring check
found every supply and clock net as in the base.

The mask list (``make metal-mask-list``) compared the two GDS files layer by
layer (read in 29 s, compared in 88 s)::

    9 of 34 layers differ
    base masks: none
    metal and via masks: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    mask list: PASS, 9 masks, metal and via only

The same script on ``gardant_rx-eco`` names Activ, GatPoly and Cont among
12 masks (14 of 34 layers differ); run with ``metal_only=1`` on the first
candidate's ECO it failed. The
release run's sign-off of the metal revision ended ``SIGNOFF PASS`` under ``--release``, 32 checks passed, with ``cells_added`` 0 and ``nets_rerouted`` 136 against goals of 0 and 136.

The rebuilt ECO added its 47 cells in the room and rerouted 64 nets, as in
1.1. Both of its proofs ended EQUIVALENT and its wiring check passed.

Extra DRC rules
---------------

``signoff run signoff/gardant_rx.toml -D decks=extra --only drc`` ran on the
base GDS of this release (``2de9313c``, the same file as the release run's)
from 19:48 in a folder of its own, with every process under the kernel's
out-of-memory priority so that the release run kept its memory. The parts
started at 20:05, after the GDS had been held to the database. Times are
the decks' own, in seconds, and the state is that at 00:35:

=================================  ==========================  ========
part                               time (s)                    markers
=================================  ==========================  ========
main rules, front end, in tiles    1,236                       0
main rules, back end, in tiles     1,146                       0
wells                              1,769                       0
extra part 0 (front end)           running, 4 h 30 min         not read
extra part 1 (LU)                  2,454                       0
extra part 2 (LU)                  2,648                       0
extra part 3 (LU)                  2,273                       0
extra part 4 (LU)                  running, 4 h 30 min         not read
extra part 5 (Slt, fill)           1,250                       0
=================================  ==========================  ========

Every part that ended found no marker. A part that did not end is not a
pass. Part 4, the one latch-up part that has never ended on this die, ran
on one core from 20:05, an hour and a quarter into the session, because
the base GDS changed at 19:50 with the leaf slew aim; a first run on the
earlier GDS (``92418ff2``) had started at 18:59 and was stopped at 19:39,
before any part ended.

The ECO's and the metal revision's GDS were not checked with the extra
rules in this session. Each run takes about 21 GB at its start (four parts
at once and the command itself), and through the release run the machine's
47 GB held the release's sign-off runs, whose DRC and LVS steps took up to
23 GB, beside the base's run (14 GB). A second sign-off run of the ECO
(above) was stopped by the kernel for memory at the same time.
The extra rules of both revisions stay open.

What was not run
----------------

- The leaf slew aims between 0.16 and 0.18 ns, and the aim combined with
  a clustering diameter, were not tried. The diameter rows of the clock
  study come from the earlier candidate's placement, which equals this
  one, and their reports did not survive that session.
- The spare flip-flops, multiplexers, delay cells and buffers were not used
  by any change, so their clock rule and the repair with spare buffers are
  checked by no layout of this release. The metal revision's repair code
  ran only on a scratch base where the patch missed setup (runs/metal_spares.rst).
- The DRC with the kit's extra rules did not end on every revision
  (section Extra DRC rules).
- Power is measured at the typical corner only, and the clock-power study
  uses placement estimates, which rank trees but do not equal sign-off.
