Release run of 1.0.1
====================

Release 1.0.1 changes no function, target or limit of release 1.0. It
fixes five faults that a reading of 1.0 found before hand-off (design
review, cases 26 to 30): the ECO's routing now leaves every other wire of
the base alone, the routing marker at ``buf_4`` output pins is fixed by
master instead of by one instance's name, the layout times the shift mode
from its committed file, the resets are tested from random start states,
and each revision's release GDS was run with the kit's extra DRC rules, of
which only some parts ended, all of those with no marker (section Extra
DRC rules).
The floorplan and the testbench's existing runs are as they were.

``make release THREADS=8`` ran in a fresh clone of commit 1d1867e with an
empty build folder and an empty home folder, on a machine with 15 cores and
47 GB. It rebuilt both revisions from the sources, ran every own check,
wrote the hand-off views and their checksums, and ran the sign-off command
with ``--release`` on each revision, the ECO's after the base's. It exited
with 0 after 5,554 s. The DRC with the extra rules of the base's release
GDS ran beside it (section Extra DRC rules), with its out-of-memory
priority set so that the kernel would stop it first.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - revision
     - last line of the sign-off run
     - run
   * - ``gardant_rx``
     - ``SIGNOFF PASS gardant_rx: 31 passed; not applicable: frozen, levels,
       faults``
     - ``make release``; its last check (rtl) ended at 2,689 s
   * - ``gardant_rx-eco``
     - ``SIGNOFF PASS gardant_rx-eco: 32 passed; not applicable: levels,
       faults``
     - ``make release``; its last check (drc) ended at 2,132 s

Own checks, both revisions: floorplan check and ECO room (8,821 um2 free in
the base, 8,388 um2 after the ECO), insertion delay and port registers,
scan flush (``FLUSH PASS, 8 chains``), four-state reset (``FOURSTATE
PASS``), idle power (``IDLE_POWER idle_mw 7.944 load_mw 75.833 ratio_pct
10.48 limit_pct 15.00``), and for the ECO its unit test, both equivalence
proofs (``Verdict: EQUIVALENT`` in mode replace and in mode strict) and
``eco wiring check: PASS, supply and clock wiring as in the base layout``.
All passed. The record check found all 21 recorded figures of each
revision within 2% of runs/signoff.csv.

An earlier release run of the same commit filled the machine's disk (a
swap file and scratch builds beside it): the base ended ``SIGNOFF PASS
gardant_rx: 31 passed``, and the ECO's gate-level build then stopped with
an error for want of space, so the run was stopped, the space freed, and the
release run above repeated in full from a fresh clone. Both runs gave the
same GDS, DEF and view checksums.

Base revision, sign-off log (``build/gardant_rx/signoff_run.log``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 918 s
   PASS  routing      6 of 6 items passed, 1388 s
   PASS  ir           2 of 2 items passed, 1789 s
   PASS  lvs          12 of 12 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 2361 s
   PASS  rtl          7 of 7 items passed, 2689 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gardant_rx: 31 passed; not applicable: frozen, levels, faults

ECO revision, sign-off output in the ``make release`` log:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 345 s
   PASS  frozen       8 of 8 items passed, 611 s
   PASS  lvs          12 of 12 items passed, 1840 s
   PASS  rtl          7 of 7 items passed, 1868 s
   PASS  drc          3 of 3 items passed, 2132 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gardant_rx-eco: 32 passed; not applicable: levels, faults

The ECO's frozen items include ``layer/TopMetal1`` and ``layer/TopVia1``
(0 changes each), and its goals ``cells_added`` 47 (at most 150) and
``nets_rerouted`` 64 (at most 64).

Figures
-------

================================================  ================  ================  ================
figure (sign-off unless named)                    1.0, base         1.0.1, base       1.0.1, ECO
================================================  ================  ================  ================
setup, worst slack (ns)                           +1.232            +1.296            +1.296
hold, worst slack (ns)                            +0.063            +0.062            +0.062
shift mode: setup slow, hold, removal fast (ns)   +3.839, +0.063,   +4.021, +0.062,   the same
                                                  +0.309            +0.073
power, workload, typical (mW)                     78.62             81.88             81.93
IR drop, worst rail                               0.074%            0.062%            0.062%
port skew, clk_core, func, slow (ns)              0.082             0.077             0.077
cell area (um2)                                   1,643,992         1,658,812         1,659,245
wire length (mm)                                  6843.78           6840.58           6848.02
synthesized cells                                 89,902            89,199            89,753
cells added, nets rerouted (ECO)                  47, 85 (1.0 ECO)                    47, 64
burst cycles, latency of eight bursts             4,228, 35,264     4,228, 35,264     4,228, 35,264
mutants caught, all and control                   96.7%, 90.0%      100%, 90.0%       100%, 85.0%
lines, branches covered                           99.7%, 99.0%      99.7%, 99.3%      99.7%, 99.2%
idle power (own check)                            11.23%            10.48%            10.48%
insertion delay, slow and fast (own check, ns)    2.583, 1.111      2.574, 1.098      2.574, 1.098
hold cells (final stage)                          2,123             2,156             2,156
================================================  ================  ================  ================

Power rose by 3.3 mW, and the clock network's share by 3.2 mW (18.36 to
21.58 mW): the tree's leaves now use ``buf_2`` and ``buf_8`` where they had
``buf_4``, while the sequential, combinational and SRAM shares moved by
less than 0.2 mW. The IR drop fell because the renewed feed points include the
VDD stripe in the column gap (signoff/ir_feed.toml, written by ``make
ir-feed``), which the list of 1.0 lacked.

Layout picture of the base revision: runs/release_1_0_1_layout.png, made by
``make picture PICTURE_STAGE=final`` on a build whose final DEF has the same
SHA-256 as this run's.

Layout before the release run
-----------------------------

Each change was judged on the build of the commit named, with
``signoff run --only`` checks in their own output folders.

Global routing
~~~~~~~~~~~~~~

The first build with both modes timed failed at global routing with 6
tracks over the adjusted capacity on 6 gcells of Metal2, at x 900 to
914 um and y 778 to 799 um: the mouth of the gap between the slot-buffer
columns into channel B. The congestion report named the nets there, read-mux
and repair nets that climb from channel B (y about 730 um) to channel A
(y about 1,520 um) through the gap, each 17 tracks of capacity for 18
wires. Placement, now timed in the functional mode alone, had moved these
repair cells, and placing in both modes at the slow corner left the same 6
tracks. Metal2 keeps 40% of its tracks for global routing instead of 35%,
and the stage routes with no overflow before and after repair; detailed
routing ends with no violation.

=======================================  =========  ==========
global route, base                       35%        40%
=======================================  =========  ==========
overflow (tracks), first route           6          0
overflow after repair                    not run    0
=======================================  =========  ==========

Shift mode in the layout
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's layout never timed the shift mode, so only its sign-off
figures stand before. Each figure is the worst of the scene in ns, from the
stage's timing report (after repair at the clock tree and global route,
before and after it on the extracted wires) and from sign-off's slack
check (``signoff run --only timing,layout`` on the build of dbd9200, the
same layout as 4c9869c and the release).

==========================  ========  =======  ========  =======  ========  =======  =========  =======
stage                       setup              hold               recovery           removal
--------------------------  -----------------  -----------------  -----------------  ------------------
                            slow      fast     slow      fast     slow      fast     slow       fast
==========================  ========  =======  ========  =======  ========  =======  =========  =======
1.0, sign-off               +3.839    +7.622   +0.227    +0.063   +19.457   +25.512  +0.825     +0.309
clock tree                  +3.517    +7.517   +0.103    +0.048   +21.274   +26.333  +0.197     +0.060
global route                +3.313    +7.460   +0.198    +0.046   +20.877   +26.216  +0.263     +0.072
extracted, before repair    +3.897    +7.646   +0.105    +0.025   +21.437   +26.350  +0.263     +0.072
extracted, after repair     +3.897    +7.646   +0.227    +0.062   +21.437   +26.350  +0.263     +0.072
final stage                 +3.896    +7.646   +0.227    +0.062   +21.437   +26.350  +0.265     +0.073
sign-off                    +4.021    +7.684   +0.221    +0.062   +21.557   +26.400  +0.263     +0.073
==========================  ========  =======  ========  =======  ========  =======  =========  =======

Removal at the fast corner is the tightest check of the shift mode, at the
first stage of the APB reset synchronizer, where ``presetn`` reaches the
flip-flop straight in test mode. The stages read it with sign-off's slack
to the picosecond, where 1.0's flow edited the constraints and missed it by
47 ps once (flow/settings.tcl of 1.0).

Setup and hold by path group, functional mode, final stage:

=====================  ===========  ===========  ===========  ===========
group                  setup slow   setup slow   hold fast    hold fast
                       1.0          1.0.1        1.0          1.0.1
=====================  ===========  ===========  ===========  ===========
register to register   +1.092       +1.161       +0.139       +0.155
SRAM read              +1.270       +1.329       +1.741       +1.739
SRAM write             +3.584       +3.460       +0.073       +0.079
input to register      +1.538       +1.676       +0.060       +0.062
register to output     +2.382       +2.680       +0.136       +0.145
bridge crossing        +3.704       +3.897       +0.260       +0.395
=====================  ===========  ===========  ===========  ===========

Hold cells, each counted by the group of the worst fast-corner hold path
through it (in either mode from 1.0.1 on):

=================  =====  =======
group              1.0    1.0.1
=================  =====  =======
SRAM write         1,424  1,400
scan shift         480    650
input to register  218    99
reg to reg         1      7
all                2,123  2,156
=================  =====  =======

Shift paths now get their hold cells from the shift mode as committed, so
more of them count as scan shift and fewer as inputs, whose ``scan_en``
budget the flow of 1.0 timed against the functional clock. The SRAM inputs
still take 1,400 cells against the specification's budget of 1,000.

The timing models are written from ``constraints/func.sdc`` as committed
less ``set_driving_cell`` and ``set_load``. ``scan_en`` now has no arc in
them, since the functional mode holds it low; the views check expects that
and fails on the models of 1.0, "scan_en has hold_rising from clk_core,
hold_rising from pclk, setup_rising from clk_core, setup_rising from pclk".



Routing marker
~~~~~~~~~~~~~~

runs/routing_marker.rst gives the cause. With ``buf_4`` out of the tree and
its notch blocked during routing:

==========================================  =========  ==========
figure                                      1.0        1.0.1
==========================================  =========  ==========
``buf_4`` in the clock tree                 1,231      0
``buf_4`` as signal cells                   202        298
``buf_4`` outputs with a via in the notch   387        0
instances swapped by name after repair      1          0
router violations after fill                0          0
sign-off routing                            6 of 6     6 of 6
==========================================  =========  ==========

Before the notch blockage (build of f522f23, tree without ``buf_4``), 86 of
the 298 signal ``buf_4`` outputs had a via in the notch, and sign-off's
routing check passed on that layout too (``signoff run --only
routing,slack,electrical``).

Functional ECO
~~~~~~~~~~~~~~

runs/eco_wiring.rst gives the change and its check, on release 1.0's base.
On the re-closed base of 4c9869c the stage found 12 Metal1 and 384 Metal2
shapes of other nets in the room, moved cells in seven rounds (24 in the
first), routed its 64 nets with 109,699 others held, and ended with no
router marker and no antenna violation. ``make eco-own-checks`` gave
"eco wiring check: PASS, supply and clock wiring as in the base layout",
and ``make eco-equiv`` gave EQUIVALENT in mode replace and in mode strict.
The flow's timing of the ECO equals the base's to the picosecond in every
scene.

Resets from a random start
~~~~~~~~~~~~~~~~~~~~~~~~~~

tb/README.rst (section Start from non-zero register values) gives the runs,
the RTL change of 2622beb and 4c9869c, and the probes. Seven of the twelve
testbench runs now start from random values or all ones with both resets at
their minimum length, alone or together. The release run's bench,
coverage, mutant and gate-level checks ran all twelve, on the synthesized
and the final netlist of each revision, from three random starts and all
ones as well (gatesim 24 of 24 items in each).

Extra DRC rules
---------------

``make drc-extra`` runs sign-off's DRC check with ``-D decks=extra``, which
sets ``[decks] extra_rules = true`` (signoff/decks.extra.toml), in its own
output folder for each revision. With the extra rules the check runs the
kit's main rules in tiles and the maximal deck's further rules in six
parts, each on one core: part 0 holds the front-end rules that the main
deck leaves out (``pSD``, ``CntB``, ``NW``, ``Seal``, ``npnG2``, ``Pad``,
``Rsil``, ``Rhi`` and more), parts 1 to 4 the latch-up rules (``LU``) and
part 5 the slot and fill rules (``Slt``, ``*Fil``).

Release 1.0's GDS (``2b06e570...``, base) was run first, from 03:02. Every
part that ended found no marker:

================================  ===========  ========
part                              time (s)     markers
================================  ===========  ========
main rules, front end, in tiles   762          0
main rules, back end, in tiles    681          0
wells                             finished     0
extra part 1 (LU)                 1,616        0
extra part 2 (LU)                 1,466        0
extra part 3 (LU)                 1,550        0
extra part 5 (Slt, fill)          864          0
extra part 0 (front end)          not ended    not read
extra part 4 (LU)                 not ended    not read
================================  ===========  ========

Parts 0 and 4 were still running after 2 h 12 min, each on one core with
3 to 5 GB, when the run was stopped to give the release run its memory. The
1.0 ECO revision was not run.

Release 1.0.1's GDS was run with the same check, from a worktree of the
release commit whose build folder holds copies of the final folders of a
build with the same GDS checksums as the release run (base ``d6a4fe8f...``,
ECO ``3df83d54...``). A first try with ``-j 2`` ran all extra rules in one
process and was stopped; a second stopped when the disk filled (above).
The base run below started at 06:04, beside the release run, and the ECO's
at 07:37, after it:

================================  =============  ========  =============  ========
part                              base time (s)  markers   ECO time (s)   markers
================================  =============  ========  =============  ========
main rules, front end, in tiles   660            0         not ended
main rules, back end, in tiles    584            0         not ended
wells                             1,039          0         not ended
extra part 1 (LU)                 1,675          0         1,155          0
extra part 2 (LU)                 1,615          0         1,035          0
extra part 3 (LU)                 1,362          0         not ended
extra part 5 (Slt, fill)          783            0         564            0
extra part 0 (front end)          not ended                not ended
extra part 4 (LU)                 not ended                not ended
================================  =============  ========  =============  ========

No part that ended found a marker, on either GDS. Parts 0 and 4 take over
two hours each on one core at this die size. On the base they had run for
2 h when this record was written, and on the ECO for 40 minutes, where the
main rules and part 3 had not ended either. The extra-rule check therefore
stands open in both revisions, as a check that did not finish, and the
README lists it. The main rules also ran in the release run's own DRC check
of both revisions, which passed.
