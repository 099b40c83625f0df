Release run of 1.1
==================

Release 1.1 changes no function, target, limit, floorplan or port of
release 1.0.1. It recovers the hold cells and the clock power that the
clock tree and the scan chains cost in 1.0.1: the SRAM clock pins hang on a
branch of their own from the clock port, so that they lead the registers at
their pins by design, the scan chains are stitched by clock branch, and
``buf_4`` is back in the tree builder's list with a leaf slew aim chosen
from measured clock power. It also closes the faults carried from 1.0.1
(design review, cases 31 to 35; runs/release_1_1_faults.rst).

``make release THREADS=8`` ran in a fresh clone of commit 56b47b7 with an
empty build folder and an empty home folder, on a machine with 15 cores and
47 GB. It rebuilt both revisions from the sources, ran every own check,
wrote the hand-off views and their checksums, and ran the sign-off command
with ``--release`` on each revision, the ECO's after the base's. It exited
with 0 after 5,970 s. The DRC with the kit's extra rules of the
base's GDS ran beside it (section Extra DRC rules), with its out-of-memory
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
     - ``make release``, ``build/gardant_rx/signoff_run.log``
   * - ``gardant_rx-eco``
     - ``SIGNOFF PASS gardant_rx-eco: 32 passed; not applicable: levels,
       faults``
     - ``make release``

Own checks, both revisions: floorplan check and ECO room (8,821 um2 free in
the base, 8,388 um2 after the ECO), insertion delay, SRAM clock lead and
port registers, scan flush (``FLUSH PASS, 8 chains``), four-state reset
(``FOURSTATE PASS``), idle power, and for the ECO its equivalence proofs
(both EQUIVALENT), the supply and clock wiring check and the IR feed-point
check of its final DEF. All passed. The record check found all 21 recorded
figures of each revision within 2% of runs/signoff.csv, which the
``--record`` runs on a build with the same GDS had renewed (56b47b7). The
base GDS of the run has the same SHA-256 as the one that the extra-rule DRC
checked (section Extra DRC rules), and so has the ECO's.

Before and after
----------------

Release 1.0.1 figures are those of its release run (runs/release_1_0_1.rst),
or of the same build where the row says so. Release 1.1 figures are those of
this run. The hold cells and path groups come from the final stage's
reports (``hold_cells.rpt``, ``path_groups.rpt``), the leads and insertion
delay from ``make own-checks``, and the power split from ``make
power-groups`` on the sign-off run's power table.

=================================================  ==================  ==================
figure                                             1.0.1               1.1
=================================================  ==================  ==================
hold cells, all                                    2,156               114
hold cells on paths into the SRAMs                 1,400               0
hold cells on scan shift paths                     650                 32
SRAM clock lead, slow (ns)                         0.03 to 0.32        1.14 to 1.33
SRAM clock lead, fast (ns)                         0.03 to 0.13        0.45 to 0.56
setup, func, slow (sign-off)                       +1.296 ns           +1.117 ns
hold, worst of both modes (sign-off)               +0.062 ns           +0.060 ns
shift mode: setup slow, hold fast                  +4.021, +0.062 ns   +4.631, +0.060 ns
shift mode: recovery slow, removal fast            +21.557, +0.073 ns  +22.207, +0.066 ns
clock-network power, workload, typical             21.58 mW            15.71 mW
power, workload, typical, base / ECO               81.88 / 81.93 mW    74.66 / 74.70 mW
hold cells' share of it                            1.01 mW             0.03 mW
idle standard-cell power against full load         10.48%              9.95%
insertion delay, latest sink, slow / fast          2.574 / 1.098 ns    2.344 / 0.997 ns
mean clock arrival at the registers, slow / fast   2.297 / 0.994 ns    2.125 / 0.902 ns
port skew, ``clk_core``, func, slow                0.077 ns            0.128 ns
clock-pin slew at typical, largest                 58.2 ps             80.6 ps
clock buffers (SRAM branch and root included)      2,944               2,348
IR drop, worst rail                                0.062%              0.094%
cell area                                          1,658,812 um2       1,611,265 um2
wire length                                        6,840.58 mm         6,824.31 mm
ECO: cells added, nets rerouted                    47, 64              47, 64
mutants caught, all and control, base              100%, 90.0%         96.7%, 90.0%
mutants caught, all and control, ECO               100%, 85.0%         100%, 85.0%
release run                                        5,554 s             5,970 s
=================================================  ==================  ==================

The clock network is sign-off's ``clock_power_mw``, the clock buffers,
the SRAM branch and the 47 clock gates, at the workload's activity. In 1.0
it was 18.36 mW. The hold cells' share comes from ``make power-groups``. The
IR drop rose because the worst VDD point is now a clock buffer of the
register tree's second level (``clkbuf_2_0_0_clk_core``), still 1.13 mV
against a limit of 36 mV.

The base's mutant draw changed in one mutant, number 13, which in 1.0.1 was
caught by the ``timing`` run and is now ``state == IDLE`` stuck at 1 in the
detector's descriptor load. That one survives. The testbench is locked for
this release, so no test was added. An earlier draw left the same mutant,
and tb/README.rst (Mutants that no port shows) gives why no port shows it.

Layout picture of the base revision: runs/release_1_1_layout.png, made by
``make picture PICTURE_STAGE=final`` on a build whose final DEF has the same
SHA-256 as this run's (38ab36fb...).

Hold cells, each counted by the group of the worst fast-corner hold path
through it in either mode:

=================  =======  =======
group              1.0.1    1.1
=================  =======  =======
SRAM write         1,400    0
scan shift         650      32
input to register  99       81
reg to reg         7        1
SRAM read          0        0
all                2,156    114
=================  =======  =======

By stage, the clock tree's repair added 25 (1,350 in 1.0.1), the repair on
the global routes 41 (674) and the repair on the extracted wires 48 (124).
The figures of 1.1 come from the cell names in each stage's DEF. The
global-route stage's log reports 40 hold buffers inserted, but its DEF has
41 new cells ``hold44723`` to ``hold44763``. The six hold cells of the
placement stage are all gone after the clock tree, so none counts.

Setup and hold by path group, functional mode, final stage, in ns. 1.0.1's
final stage did not report setup at the fast corner.

=====================  ======  ======  ======  ======  ======  ======  ======
group                  setup slow      setup   hold fast       hold slow
                                       fast
---------------------  --------------  ------  --------------  --------------
\                      1.0.1   1.1     1.1     1.0.1   1.1     1.0.1   1.1
=====================  ======  ======  ======  ======  ======  ======  ======
register to register   +1.161  +0.953  +6.164  +0.155  +0.156  +0.457  +0.459
SRAM read              +1.329  +2.276  +6.953  +1.739  +1.301  +4.872  +3.763
SRAM write             +3.460  +2.462  +6.820  +0.079  +0.161  +0.227  +0.444
input to register      +1.676  +1.534  +3.355  +0.062  +0.061  +0.247  +0.236
register to output     +2.680  +2.594  +3.919  +0.145  +0.152  +0.439  +0.459
bridge crossing        +3.897  +4.477  +7.587  +0.395  +0.273  +1.129  +0.754
scan shift             +8.869  +8.883  +6.143  +0.103  +0.095  +0.352  +0.355
=====================  ======  ======  ======  ======  ======  ======  ======

The SRAM read gains the lead in setup and gives it up in hold, and the SRAM
write the other way round, as the specification's band expects. The worst
register-to-register setup is 0.21 ns lower in the flow's extraction (0.18 ns
at sign-off). It came with the chains restitched by clock branch, which
moved the combiner's registers in placement. The 0.14 ns leaf slew aim is
not the cause: with the builder's own aim on the same placement, sign-off
gives +0.733 ns on a tracker path (runs/setup_cause_1_1.rst).

SRAM clock lead
---------------

Each line is a macro clock pin against the registers that drive or take its
pins, from ``make own-checks`` (``clock_slow.log``, ``clock_fast.log``). The
band is the specification's (Memories, SRAM clock lead): 0.74 to 3.40 ns at
slow and 0.29 to 1.70 ns at fast.

==================  ===============  ===============  ===============  ===============
SRAM                lead, slow                        lead, fast
------------------  --------------------------------  --------------------------------
\                   1.0.1            1.1              1.0.1            1.1
==================  ===============  ===============  ===============  ===============
``u_sb[0]``         0.027 to 0.167   1.158 to 1.311   0.032 to 0.090   0.463 to 0.536
``u_sb[1]``         0.060 to 0.213   1.158 to 1.329   0.036 to 0.089   0.463 to 0.536
``u_sb[2]``         0.124 to 0.249   1.167 to 1.295   0.046 to 0.102   0.471 to 0.543
``u_sb[3]``         0.120 to 0.250   1.167 to 1.294   0.047 to 0.095   0.470 to 0.543
``u_sb[4]``         0.134 to 0.297   1.159 to 1.286   0.062 to 0.133   0.479 to 0.551
``u_sb[5]``         0.139 to 0.285   1.159 to 1.286   0.066 to 0.131   0.479 to 0.551
``u_sb[6]``         0.138 to 0.320   1.169 to 1.297   0.055 to 0.115   0.487 to 0.560
``u_sb[7]``         0.140 to 0.321   1.141 to 1.298   0.057 to 0.102   0.454 to 0.560
``u_chs``           0.169 to 0.227   1.264 to 1.314   0.075 to 0.115   0.510 to 0.531
``u_cvs``           0.124 to 0.246   1.246 to 1.330   0.054 to 0.122   0.507 to 0.536
==================  ===============  ===============  ===============  ===============

The 1.0.1 column is the same script run on 1.0.1's final layout, where it
fails all ten pins at both corners (``FAIL outside the band``), so the check
was seen to fail. In 1.1 the macro clock pins sit at 0.97 to 1.02 ns at slow
and 0.43 to 0.45 ns at fast, and the registers at their pins at 2.15 to
2.34 ns and 0.88 to 0.99 ns.

How the branch is built
~~~~~~~~~~~~~~~~~~~~~~~

The clock-tree stage finds the ten SRAM clock pins by master, checks that
each hangs on the ``clk_core`` port net, and takes them off it. The builder
then makes the register tree (11,909 sinks). A root buffer
(``sram_clock_root``, ``buf_16``) is placed beside the clock pin, fed by the
port net, and drives the net ``clk_sram`` with the ten pins, on which the
builder makes a second tree of 16 buffers, 880 to 901 ps deep by its own
estimate, with a 0.12 ns slew aim. The root buffer is set dont-touch. In
1.0.1 the builder balanced the SRAM pins against every register, 14 levels
deep, at 2.21 to 2.38 ns.

Clock tree settings
-------------------

``flow/tree_study.tcl`` builds the tree on the placed database of this
release with one setting changed, and ``flow/clock_power.tcl`` gives the
clock cells' power at typical, with every clock running, on placement
estimates. This ranks trees; sign-off's workload figure is lower because the
gated branch is stopped part of the time. Each run used 3 threads; the
release tree, built by the clock-tree stage at 8 threads, came out the same
(2,304 buffers, 93.4 ps).

===============================================  =======  ==========  ========  ==============
tree (register tree only)                        buffers  clock       skew      latency, slow
                                                          power (mW)  (ps)      (ns)
===============================================  =======  ==========  ========  ==============
release: ``buf_16/8/4/2``, leaves of 8, 0.14 ns  2,304    16.56       93        2.20 to 2.29
builder's own leaf slew aim (84 ps)              2,486    20.36       100       2.65 to 2.75
leaf slew aim 0.12 ns                            1,891    18.01       118       2.13 to 2.25
leaves of 6                                      2,493    16.55       144       2.25 to 2.39
no ``buf_4`` (1.0.1's list)                      2,203    17.47       87        2.22 to 2.30
``buf_4`` at every leaf                          1,973    17.85       125       2.11 to 2.24
===============================================  =======  ==========  ========  ==============

The leaf slew aim matters most: at the builder's own 84 ps the leaves take
``buf_4`` and ``buf_8`` and the tree two more levels. At 0.14 ns most leaves
are ``buf_2``. Leaves of six cost as much as leaves of eight with half as
much skew again, and the kit's fanout limit allows no more than eight. The
aim leaves the largest clock-pin slew at 131 ps at slow and 55 ps at fast
(``make own-checks``), and sign-off's clocks check, which holds it to 150 ps
at typical, passed.

Scan chains
-----------

runs/scan_order.rst gives the order and its first build. On this release's
tree the clock-tree stage reports 135 hops between clock gates, 47 of them
into a later-clocked gate, and 2,084 between leaves of one gate. The
specification (Scan, Chain order) derives a budget of 50 hold cells on the
shift paths from the 47 hops; the final stage has 32. No lock-up latch is
used. Every chain flushes in the final netlist (``FLUSH PASS, 8 chains``).

Global routing
--------------

The first build with the SRAM branch and the old chains stopped after
repair at global routing with 2 tracks over the adjusted capacity on two
Metal4 edges at the mouth of the gap between the slot-buffer columns, and
the first with the new chains (f7f3013) at the first route, with one Metal3
edge a track over at the east mouth of column A's upper channel
(x 878 um, y 1,512 um). Global-route runs of that clock-tree database with
the Metal3 and Metal4 cuts varied showed that only Metal3 at 0.45 with
Metal4 at its 0.15 routes the whole stage, before and after repair, with no
edge over. Metal4 at 0.10 or 0.05 left a partial gcell at the top-left
corner of ``u_sb[1]`` (capacity 4) one track over, and a set number of
router rounds did not clear it. Metal3 keeps 55% of its tracks, with the
layer 34% used.

Notch vias
----------

The ``nor3`` output notches have no via site outside them, so their vias are
left in the notch and counted after each route (runs/release_1_1_faults.rst,
design review case 34). The route and repair stages of the release build
report the same counts in ``notch_vias.rpt``:

===================  =========  ==========
master               instances  notch vias
===================  =========  ==========
``sg13g2_buf_4``     647        0
``sg13g2_nor3_1``    322        23
``sg13g2_nor3_2``    30         15
===================  =========  ==========

So 38 vias stand in ``nor3`` notches. Sign-off's routing and DRC checks
found no marker at them, but no check of the project judges a via in a
notch, so the count is recorded and not judged.

ECO
---

The ECO was rebuilt on the new base with the unchanged patch: 47 cells
added in the room, 47 new and 17 rewired nets (64 rerouted), every other
wire held. ``make eco-wiring-check`` passed (2,397 clock nets and the supply
wiring as in the base), and both equivalence proofs ended EQUIVALENT.

In the release run the ECO's sign-off found the frozen items unchanged (8
of 8, TopMetal1 and TopVia1 among them), 47 cells added against the goal of
150 and 64 nets rerouted against the goal of 64.

Extra DRC rules
---------------

``make drc-extra`` runs sign-off's DRC check with ``-D decks=extra`` in its
own output folder for each revision, as for 1.0.1: the kit's main rules in
tiles and the maximal deck's further rules in six parts, each on one core.
For release 1.1 the base's check started at 10:01, early in the session and
beside the other work, on a build of fbc6330 whose GDS has the same SHA-256
as the release run's (``588e42a0...``), with its out-of-memory priority set
so that the kernel would stop it first. It ran through the release run. The
ECO's started at 12:35, once the release run had ended, on a build whose
ECO GDS equals the release run's (``9d66e8a8...``). Times are the decks'
own, in seconds, and the state is that at 14:23:

===============================  ============================  ========  ============================  ========
part                             base time (s)                 markers   ECO time (s)                  markers
===============================  ============================  ========  ============================  ========
main rules, front end, in tiles  750                           0         634                           0
main rules, back end, in tiles   781                           0         554                           0
wells                            1,145                         0         995                           0
extra part 1 (LU)                1,414                         0         1,294                         0
extra part 2 (LU)                1,246                         0         1,186                         0
extra part 3 (LU)                1,287                         0         1,129                         0
extra part 5 (Slt, fill)         711                           0         631                           0
extra part 0 (front end)         13,975                        0         running, 1 h 37 min at 14:23  not read
extra part 4 (LU)                running, 4 h 11 min at 14:23  not read  running, 1 h 37 min at 14:23  not read
===============================  ============================  ========  ============================  ========

Every part that ended found no marker. Parts 0 and 4 each run on one core
with 3 to 7 GB, and the deck logs nothing until a part ends. Part 0 of the
base ended after 13,975 s (3 h 53 min), so the ECO's needs about as long;
on 1.0.1's GDS parts 0 and 4 had been stopped after 2 h. The parts still
running were left running when this record was written, and a part that
did not end is not a pass. A first base run on an earlier candidate (before
the scan order was merged) was stopped after 34 minutes, when the layout
changed.

What was not run or stays open
------------------------------

- The kit's extra DRC rules: at 14:23, on the base GDS the main rules and extra parts 0, 1, 2, 3 and 5 ended with no marker; extra part 4 had not ended after up to 4 h 11 min, and on the ECO GDS the main rules and extra parts 1, 2, 3 and 5 ended with no marker; extra parts 0 and 4 had not ended after up to 1 h 37 min. A part that did not end is not a pass (section Extra DRC rules).
- The routed netlist is built by ``make handoff`` and ``make eco-handoff``
  and is not committed, like the GDS, DEF and SPEF.
- The base's mutant draw has one new survivor, and the testbench is locked
  for this release, so it got no test (above).
- The scan order comes from clock arrivals before routing, so the shift
  budget of 50 holds for the total and not for each hop; it is counted
  again when the tree's settings change.
- The worst register-to-register setup fell by 0.18 ns at sign-off (+1.296
  to +1.117 ns) with the restitched chains' placement, and the port skew rose
  from 0.077 to 0.128 ns, both well inside their limits.
