Functional ECO
==============

The functional ECO changes how the estimator narrows a channel estimate
before it writes it to the channel store. The base revision truncates each
17-bit component to 16 bits and keeps the dropped bit in word 13 of the entry,
so a kept estimate comes back at full precision. The ECO rounds to nearest
with saturation and stores a dropped bit of 0, so a kept estimate comes back
as the rounded value. A carrier below its training-energy threshold still
keeps its stored estimate, as in the base revision. The exact rule is given in
the specification, section Channel store and threshold.

Rounding waits for the operator's drive-test approval, so both revisions ship.
The base revision's RTL, testbench and scripts stay frozen, and make rebuilds
its database from them. The ECO is made from that database and from patches in
this folder, which make applies to a copy.

A few components as each revision stores them and reads them back:

==============  ==================  ==========  ==========  ==========
estimate ``h``  base stored, bit    base kept   ECO stored  ECO kept
==============  ==================  ==========  ==========  ==========
4               2, 0                4           2           4
5               2, 1                5           3           6
-5              -3, 1               -5          -2          -4
65535           32767, 1            65535       32767       65534
-65536          -32768, 0           -65536      -32768      -65536
==============  ==================  ==========  ==========  ==========

Only +65535 saturates, because ``(65535 + 1) >>> 1`` is 32768.

Patches
-------

=====================  =======================  ===============================================
patch                  file                     change
=====================  =======================  ===============================================
``est_narrow.patch``   ``rtl/est_narrow.sv``    round half up and saturate, dropped bit 0
``tb_cases.patch``     ``tb/gardant_rx_tb.sv``  cases read from ``build/gardant_rx-eco/cases/``
=====================  =======================  ===============================================

The narrowing stage is the only RTL change. Every bit that rounding needs
already reaches it in the base netlist, because word 13 stores the dropped
bit. The testbench change only moves its case folder, because the testbench
reads its cases by a fixed path from the project root.

Building and testing
--------------------

``make eco-src`` writes the ECO's sources into ``build/gardant_rx-eco``:

===================  ========================================================
output               made from
===================  ========================================================
``rtl/``, ``tb/``    copies of ``rtl/`` and ``tb/`` with every patch of
                     ``eco/`` applied
``cases/``           ``tests/gen_cases.py --eco``, the model with rounding
``design.json``      the base ``design.json`` with the RTL and the testbench
                     taken from the copies and the bench data from ``cases/``
===================  ========================================================

Each of the three is made again when the content of its inputs changes, in
the same way as the flow's stages. The cases of the two revisions differ only
in the ``stores`` run, whose bursts use stored taps. The cases in
``tests/cases`` stay those of the base revision.

``make eco-unit`` runs the estimator's unit testbench on the patched RTL with
cases from ``tests/unit/est_cases.py --eco``. Its log is
``build/gardant_rx-eco/unit/est/est_tb.log``.

The ECO has its own sign-off configuration, ``signoff/gardant_rx.eco.toml``,
with the base revision's limits and a ``[frozen]`` table. It is the variant
``eco`` of ``signoff/gardant_rx.toml`` and reads ``build/gardant_rx-eco/design.json``::

    make eco-src
    signoff run signoff/gardant_rx.toml -D variant=eco -D name_suffix=-eco

Layout
------

The ECO is made on the base revision's final database. Macros, pins, power
grid, clock tree and every placed cell stay where they are. The rounding
logic is added as a block of 47 cells in the ECO room, the strip of three
rows under the channel store's write-data pins. Only the ECO's own nets are
routed, which are the block's 47 new nets and the 17 estimate nets whose
pins changed. Every other wire stays exactly as the base flow left it.

In the base netlist each narrowing register (``narrowed[k]`` and
``dropped``) takes D from an ``o21ai`` load mux, which holds the register's
own output unless ``load`` is asserted. On a load the mux passes the
complement of an ``a22oi`` output, and that output is the complemented write
bit, ``~estimate[k+1]`` for ``narrowed[k]`` and ``~estimate[0]`` for
``dropped``. The patch block is therefore built with complemented ports at
both sides, so no inverter is needed:

========================  ===================================================
patch block port          connection in the base layout
========================  ===================================================
``estimate_n[k+1]``       the ``a22oi`` output at ``narrowed[k]``'s mux
``estimate_n[0]``         the ``a22oi`` output at ``dropped``'s mux
``narrowed_n[k]``         takes over ``narrowed[k]``'s mux input from the
                          ``a22oi``
``dropped_n``             takes over ``dropped``'s mux input, a tie-high
                          cell through a buffer, so ``dropped`` loads 0
========================  ===================================================

Each ``a22oi`` keeps its place and now drives two or three inputs of the
patch block instead of the mux.

The layout targets are:

==========================  ====================================================
command                     what it does
==========================  ====================================================
``make eco-synth``          synthesizes the patched RTL with the base script and
                            settings into ``build/gardant_rx-eco/synth/``, the
                            netlist that sign-off's equivalence check takes
``make eco-patch``          writes the patch block ``narrow_patch.sv`` from the
                            patched ``est_narrow.sv`` (``flow/eco_patch.py``)
                            and synthesizes it with the same script, within a
                            3.0 ns budget, into ``build/gardant_rx-eco/patch/``
``make eco-final``          runs ``flow/eco.tcl`` on the base final database
                            and merges the GDS, into
                            ``build/gardant_rx-eco/final/``
``make eco-equiv``          the two equivalence proofs of ``make equiv``, with
                            the patched RTL, its synthesized netlist and the
                            ECO's final netlist
``make eco-wiring-check``   compares the supply and clock wiring of the ECO's
                            DEF with that of the base
                            (``flow/eco_wiring_check.py``)
``make eco-own-checks``     the wiring check, floorplan check, core-clock
                            insertion delay at both corners and the scan flush
                            on the ECO layout
==========================  ====================================================

Sign-off of the ECO reads the netlist of ``make eco-synth`` and the DEF and
GDS of ``make eco-final``, so both must run before the sign-off command
above. Each stage reruns when the content of its inputs changes, as in the
base flow. The layout stage always runs on 8 threads, whatever ``THREADS``
is, so that a rerun gives the layout that was signed off.

``flow/eco.tcl`` finds the 17 mux inputs by query from the registers and
stops if the structure above is not found. It removes the fill cells in the
room (2,433 of them), adds the patch block's cells and nets under the prefix
``u_est.u_narrow.u_round.``, and moves the 17 mux inputs to the block's
outputs. Every new cell starts in the room at the mean x of the 17 mux
inputs, and the legalizer spreads them over the room's free sites while all
other cells, fill included, are locked.

The base layout runs signal wires across the room, mostly Metal2 wires that
go up to the channel store's pins (384 Metal2 and 12 Metal1 shapes in the
room). These wires are not moved, so a new cell must not stand where they
shut in one of its pins. A cell counts as shut in when a Metal1 wire of
another net comes within 0.31 um of it, or when a pin has no place for a via
that lies 0.105 um inside the pin (half a cut and the Metal1 enclosure) and
0.31 um from another net's Metal2 (the spacing and half a via pad). Such a
cell gets a temporary placement blockage on its site, the cells that pass
are locked, and the legalizer moves it to the next free site. This repeats
until no cell is shut in (seven rounds, 24 cells in the first). The script
stops if a cell lands outside the room.

The wires of the 17 estimate nets are destroyed, and an incremental global
route finds guides for the 64 nets of the ECO. Left to itself, the detailed
router moves the wires of routed neighbours to make way, and neither wire
type FIXED nor ``dont_touch`` stops it. Every other routed net (109,699 of
them) is therefore made a special net for the detailed route, its wire
shapes are copied into special wires, which the router treats as fixed
metal, and its own wire is detached. After the route, and after an antenna
repair if one were needed, the special wires are deleted and each net gets
its own wire back, so its wiring is the base wiring to the last point.
Antennas are then checked on the whole design and the room is filled again.
The script writes the database, DEF, netlist and SPEF and reports timing at
both corners on the extracted wires, with ``patch_setup.rpt`` and
``patch_hold.rpt`` for the paths through the block. The stage takes about a
minute and a half, and two runs gave the same DEF byte for byte.

The patch block holds these cells (433.6 um2):

=====================================================================  ======
cell                                                                   count
=====================================================================  ======
``nor2_1``                                                             11
``a21oi_1``                                                            10
``nand2b_1``                                                           6
``o21ai_1``, ``or3_1``, ``xor2_1``                                     4 each
``inv_1``                                                              2
``a21o_1``, ``nand2_1``, ``nor2b_1``, ``or2_1``, ``buf_1``, ``tiehi``  1 each
=====================================================================  ======

The cells stand in all three rows of the room at x 2,835 to 2,931 um (die
coordinates) on the base layout of release 1.0.1. Figures of the stage on
release 1.0's base are in runs/eco_wiring.rst.

Layout results
~~~~~~~~~~~~~~

Release 1.0 routed the ECO's nets with every other wire open to the router,
which moved 21 neighbours to make way. None of them was a clock or supply
net, but nothing held them, and the ``[frozen]`` table did not look at
wiring. The stage now holds every net outside the ECO, and
``signoff/gardant_rx.eco.toml`` freezes TopMetal1 and TopVia1, which carry
the grid alone, and bounds the rerouted nets at 64 with a goal.

The figures come from ``make eco-final eco-own-checks``, the stage's own
reports and ``signoff run signoff/gardant_rx.toml -D variant=eco -D
name_suffix=-eco --only frozen,goals,routing,antenna,placement,bench``. The
1.0 column is the ECO build of release 1.0. The wiring check and sign-off's
frozen, goals and routing checks were run on it again, and its other
figures come from its own reports and the release run. The second column is
the new stage on the same base layout of release 1.0; the figures on the
re-closed base of release 1.0.1 are in runs/release_1_0_1.rst, and those
on the bases of releases 1.1 and 1.2, where the ECO was rebuilt unchanged,
in runs/release_1_1.rst and runs/release_1_2.rst.

=========================================  ===============  ===============
figure                                     release 1.0      new stage
=========================================  ===============  ===============
cells added, removed, moved, resized       47, 0, 0, 0      47, 0, 0, 0
nets rerouted (sign-off)                   85               64
neighbours rewired without a pin change    21               0
clock nets with changed wiring (of 2,065)  0                0
supply wiring (VDD, VSS)                   unchanged        unchanged
router markers after fill                  0                0
antenna violations                         0                0
free area of the ECO room                  8,388 um2        8,388 um2
wire length (um)                           6,850,140        6,851,528
setup slack, slow (flow, extracted)        1.092 ns         1.092 ns
hold slack, fast (flow, extracted)         0.060 ns         0.060 ns
worst setup slack through the patch block  2.69 ns          1.69 ns
worst hold slack through the patch block   0.53 ns          0.53 ns
core-clock insertion delay, slow and fast  2.583, 1.111 ns  2.583, 1.111 ns
scan flush                                 pass             pass
=========================================  ===============  ===============

The patch block now spreads over 107 um of the room instead of 41 um, so its
nets are longer. The stages of its carry chain into ``narrowed[7]`` drive
0.016 to 0.042 pF where they drove 0.012 to 0.038 pF, and the worst setup
slack through the block falls by 1.0 ns to 1.69 ns at the slow corner. The
design's worst setup and hold slacks are unchanged. The ECO's netlist is the same file byte for byte as that of
release 1.0, so the equivalence proofs of that release hold for it. The
``[frozen]`` table needs no exception, because sign-off does not count fill
cells as removed or added.
runs/eco_wiring.rst has the record of this change.

The proofs of release 1.0 were also seen to fail. With the block's outputs
for bits 3 and 4 swapped at the two muxes, the layout proof ends
NOT-EQUIVALENT and names ``narrowed[3]`` and ``narrowed[4]``. The base final
netlist against the ECO's synthesized netlist differs at exactly the 17
narrowing registers. A patch netlist without the driver of
``narrowed_n[3]`` stops ``flow/eco.tcl`` before any change (``the patch
does not drive narrowed_n[3]``), and ``flow/eco_patch.py`` refuses an
``est_narrow.sv`` whose registers no longer load on ``load`` alone.

Supply and clock wiring
~~~~~~~~~~~~~~~~~~~~~~~

``make eco-wiring-check`` reads the base and ECO DEF files. It takes the
supply nets from the special nets of use POWER or GROUND, and the clock
nets from the nets of use CLOCK together with those traced from the clock
ports of the constraints through buffers, inverters and clock gates, which
it finds by their function in the Liberty file. Every supply net's special
wiring and every clock net's wiring must be the same set of DEF statements
in both files, and any difference fails the check with the net's name and
the first statements that differ. It also lists every other net whose
wiring changed without a change of its pins. On the ECO layout it prints::

    supply nets: VDD, VSS, 155489 special wiring statements
    clock nets: 2065 (2065 by use, 2065 traced from clk_core, pclk)
    signal nets: 47 new, 17 with changed pins (17 rewired), 0 others rewired
    eco wiring check: PASS, supply and clock wiring as in the base layout

On a copy of that DEF with one Metal4 segment of ``clknet_leaf_12_clk_core``
moved by one track (480 nm) it fails::

    clock net clknet_leaf_12_clk_core: 1 statements gone, 1 new
      base: Metal4 ( 2729040 153930 ) ( * 216085 )
      eco:  Metal4 ( 2729520 153930 ) ( * 216085 )
    eco wiring check: FAIL

and a VDD stripe moved by 420 nm fails it the same way.

``make signoff`` runs the ECO's own checks and its whole sign-off after
those of the base. The figures of that run, DRC, LVS, IR drop, power,
crossings and gate-level simulation included, are in runs/eco.rst.

Mask list
~~~~~~~~~

A revision is ordered from the foundry as the masks in which it differs
from the base, so the ECO notes must name them. ``flow/mask_list.py``
compares the final GDS of a revision with that of the base layer by layer
and names every GDS layer and datatype whose flat geometry differs, with
the mask that it goes into. It runs in KLayout::

    klayout -zz -r flow/mask_list.py -rd base=BASE.gds -rd revision=REVISION.gds \
      -rd report=mask_list.rpt [-rd metal_only=1]

===========================  =================================================
command                      what it compares
===========================  =================================================
``make eco-mask-list``       the base final GDS with that of ``gardant_rx-eco``,
                             report in
                             ``build/gardant_rx-eco/final/mask_list.rpt``
``make metal-mask-list``     the base final GDS with that of
                             ``gardant_rx-metal``, with ``metal_only=1``,
                             report in
                             ``build/gardant_rx-metal/final/mask_list.rpt``
===========================  =================================================

The script exits with 2 when a file can't be read or has more than one top
cell, and with 1 under ``metal_only=1`` when a base mask differs. A layer
of class ``no mask`` (pins, text) is listed but does not fail the run.

Both files hold about 1.79 million instances in the top cell (0.79 million
fill and decap cells and 0.89 million vias among them), so an XOR of every
layer over the whole die is slow. We compare the hierarchy first. A cell
below the top counts as the same in both files when its shapes, its
instances and every cell below it are the same under the same name. In the
top cell, every instance and every shape is looked up in the other file by
cell name and placement, or by layer and geometry. An item that is missing
from the other file, or that places a cell which differs, marks its bounding
box on each layer that it draws on. Outside those boxes the two files
contain the same items, so the flat layers can only differ inside them, and
each marked layer is compared by XOR of the flat shapes under its boxes
alone. A layer with no marked box is the same in both files. An item that
is replaced by others of the same geometry (a fill cell placed again where
it stood, or a wire drawn in two pieces) marks boxes but leaves no XOR area,
so it is not reported. Labels are compared in the same boxes, by
string and position.

``-rd full=1`` instead takes the XOR of every layer over the whole layout,
with both layers kept hierarchical in KLayout's deep shape store on four
threads (``-rd threads=N``). It does not compare labels, and it counts the
XOR's polygons in pieces per cell, so its polygon counts are higher. It
serves to check the quick method. On release 1.1's base and ECO it named
the same 13 drawn and pin layers with the same XOR areas to the last
digit, in 15 minutes instead of one.

The layer names are read at run time from the kit's layer properties
(``sg13g2.lyp`` under ``$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech``), and a
layer counts as metal or via when the kit's LEF/DEF layer map
(``sg13g2.map`` there) gives it routing or via shapes. That is Metal1 to
Metal5, TopMetal1, TopMetal2, Via1 to Via4, TopVia1 and TopVia2. The kit
gives no mask names or numbers of its own. Its layer table (SG13G2 Layout
Rules, section 2) names each mask by its layer and gives the mask and
filler datatypes as added to the layer's drawing at mask generation, so
the report names a mask by its layer (``Metal2``, ``Via1``, ``Activ``).
These names must be confirmed with the foundry when the order is placed.
The datatypes drawing, mask, filler, slit, block and the two OPC datatypes
go into the layer's mask. Pins, text, wire resistors and the layers that
section 3.1 of the rules lists as not used for mask generation (DigiBnd,
SRAM, TEXT and others, with the Substrate and prBoundary markers) are
reported with class ``no mask``. Two masks are made from other layers
(sections 2 and 5.11): nSD as NOT(pSD OR nSD.block) and the p-well as
NOT(NWell OR PWell.block), so a change to pSD or NWell names two masks.
A layer that the kit does not name is counted as a base layer, with its
GDS number as the mask name.

The report gives one line per layer that differs: the number of top-level
items in one file only that draw on it, and the polygons and area of the
XOR. Release 1.1's ECO against its base gives::

    layer   name                 mask          class         items  polygons       area um2  labels
    1/0     Activ.drawing        Activ         base           1318      1250        568.794       0
    5/0     GatPoly.drawing      GatPoly       base           1318      1265        803.416       0
    6/0     Cont.drawing         Cont          base           1318       784         20.070       0
    8/0     Metal1.drawing       Metal1        metal/via      1665       358        170.112       0
    8/2     Metal1.pin           -             no mask        1318       155         30.282       0
    8/25    Metal1.text          -             no mask        1318         0          0.000    2715
    10/0    Metal2.drawing       Metal2        metal/via       859       217        411.886       0
    19/0    Via1.drawing         Via1          metal/via       197       197          6.975       0
    29/0    Via2.drawing         Via2          metal/via       240       240          8.622       0
    30/0    Metal3.drawing       Metal3        metal/via       657       160        625.253       0
    49/0    Via3.drawing         Via3          metal/via       112       112          4.043       0
    50/0    Metal4.drawing       Metal4        metal/via       281        76        789.045       0
    66/0    Via4.drawing         Via4          metal/via        48        48          1.733       0
    67/0    Metal5.drawing       Metal5        metal/via        90        24        206.284       0

    14 of 34 layers differ
    base masks: Activ Cont GatPoly
    metal and via masks: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    mask list: 12 masks, 3 base and 9 metal or via

The ECO therefore needs three base masks (Activ, GatPoly, Cont) and nine
metal and via masks. Its 47 cells stand where fill cells stood, and the
NWell and pSD shapes in the room are the same as before, so those two
layers do not differ. TopMetal1 and TopVia1 do not differ either, as the
``[frozen]`` table requires. Under ``metal_only=1`` the same comparison
ends ``mask list: FAIL, 12 masks, 3 of them base masks (Activ Cont
GatPoly)`` with exit 1.

The script was also run against three copies of the base GDS. The metal
copy has one Metal2 wire moved by 480 nm and one Via1 via cell removed, the
cell copy has a 0.2 by 0.2 um pSD box added inside ``sg13g2_inv_1``, and the
cut copy is the ECO GDS cut after 1 MB. The base of each run is release
1.1's base GDS.

=================================  ============================================
revision                           result
=================================  ============================================
the base GDS, ``metal_only=1``     0 of 34 layers differ, ``PASS``, exit 0
metal copy, ``metal_only=1``       Metal1, Metal2 (0.056 um2) and Via1,
                                   ``PASS``, exit 0
cell copy, ``metal_only=1``        pSD.drawing in 18,649 polygons (74.596 um2),
                                   masks pSD and nSD, ``FAIL``, exit 1
a missing file, the cut copy       ``cannot read``, exit 2
=================================  ============================================

The cell copy shows that a change inside a library cell is found at every
instance of the cell, although the top cell is unchanged.

=====================================  ==========  ==========  ===========
run (release 1.1 GDS, 195 MB each)     read        compare     peak memory
=====================================  ==========  ==========  ===========
base against ECO, five runs            9 to 15 s   46 to 56 s  2.4 GB
base against base                      9 s         48 s        2.4 GB
cell copy (37,298 marked items)        9 s         191 s       2.4 GB
base against ECO, ``full=1``           10 s        909 s       4.5 GB
=====================================  ==========  ==========  ===========

The two layouts take 1.2 GB once read, and the tables of the top cells'
items most of the rest. The figures of ``gardant_rx-metal`` are given here
after the release 1.2 build.

Results
-------

The function checks were run on the patched RTL:

===============================  ===================================================
check                            result
===============================  ===================================================
``make eco-unit``                ``PASS: 55 cases``
sign-off lock                    pass, 2 of 2 items
sign-off design                  pass, 14 of 14 items
sign-off bench                   pass, all 11 runs (``burst_cycles`` 4,228,
                                 ``latency_cycles`` 35,264)
sign-off coverage                pass, lines 99.7%, branches 98.9%
sign-off mutants                 pass, 28 of 30 and 17 of 20
===============================  ===================================================

The sign-off line was ``signoff run signoff/gardant_rx.toml -D variant=eco -D
name_suffix=-eco --only lock,design,bench,coverage,mutants``, which gave
SIGNOFF PARTIAL, because the gate-level, equivalence and layout checks were
left out. The mutant draw put one mutant into the new narrowing logic, and the
``stores`` run caught it. The five survivors are those of the base revision,
which ``tb/README.rst`` explains. The ``timing`` run of a9bb05a later caught
two of them, and the release run's draws leave three in each revision
(runs/release.rst). The one branch that the top-level testbench
does not reach in ``est_narrow`` is the saturation, which needs a component of
+65535. The unit test reaches it in four components.

Each test was also seen to fail against the other revision:

==========================================  ===============================================
run                                         result
==========================================  ===============================================
estimator unit test, base RTL, ECO cases    ``FAIL: 436 errors in 55 cases``
estimator unit test, ECO RTL, base cases    ``FAIL: 436 errors in 55 cases``
ECO testbench and cases on the base RTL     ``stores`` fails with 37 soft-bit errors in six
(``--only bench``)                          bursts, and the other 10 runs pass
==========================================  ===============================================

The first errors were::

    i0_d1_s1_0: write 0 to 010 of 16a20059fb0606cd, expected 16a3005afb0706cd
    threshold_kept: hu entry 0 is 00f3a1eea, expected 00f3c1eea
    ERROR stores cycle 27608: burst 5 word 5 index 49 soft bits: got 31879ca1 expected 31878ca1

Gate-level simulation and equivalence of the ECO need its netlist and ran
in the whole sign-off of runs/eco.rst.

Metal revision
--------------

``gardant_rx-metal`` makes the same rounding change on the spare cells of
the base layout, so that only metal and via masks change. It carries the
patched RTL and testbench of the ECO, and its sign-off configuration,
``signoff/gardant_rx.metal.toml``, reads the ECO's ``design.json`` and takes
the ECO's synthesized netlist as its reference, since that is the same
patched RTL through the same script and settings::

    make eco-src eco-synth metal-final
    signoff run signoff/gardant_rx.toml -D variant=metal -D name_suffix=-metal

Each of the ten spare sets holds the 95 cells of ``spare_set`` in
``flow/settings.tcl``. ``make metal-synth`` writes the patch block as
``make eco-patch`` does and synthesizes it with every cell of the library
set dont_use but the spare kinds and the clock gate, which synthesis
needs in its list. The list is read from the Liberty when make runs, and
the target fails if the netlist holds a kind outside the spare set. The
block has 60 cells:

================================================  ======
cell                                              count
================================================  ======
``nor2_1``                                        16
``a21oi_1``                                       14
``inv_1``                                         11
``nand2_1``                                       10
``o21ai_1``                                       6
``buf_1``, ``xor2_1``, ``tiehi``                  1 each
================================================  ======

``flow/metal.tcl`` reads the base final database and finds the 17 load-mux
write pins and the drivers of the 17 estimate nets as ``flow/eco.tcl``
does. Each patch cell is anchored at the centroid of those fixed pins that
its nets reach, or of all 34 where it reaches only other patch cells, and
takes the nearest free spare of its kind within ``spare_reach`` (250 um,
Manhattan). Pairs are taken nearest first. The base was routed with the
spares' outputs open, so a base wire may cover an output pin. A spare whose
output has no place for a via clear of other nets' Metal2 on the pin is
taken only after every other spare in reach (81 of the 950 on the release
base). The patch's one
constant, the tie-high that drives ``dropped_n``, is taken from a spare
``nand2_1`` that keeps its inputs tied low. The tie spares stand in the base
with no connection, and sign-off counts such a cell as added once it drives
a net. The mapping is written to ``spare_map.rpt``. The other used spares'
inputs are untied, their tie nets lose every load and their wires, and the
patch nets and the 17 write pins are connected. No cell is created, moved
or removed, and the fill stays.

The 60 new nets and the 17 estimate nets are routed with every other routed
net held as special wires, as in the ECO. An antenna fault gets metal
bridges only, and the stage fails on one that two rounds leave, on any
router marker, and on a patch path that misses after two rounds of repair
with spare buffers and delay cells. The stage writes the database, DEF,
netlist and SPEF and reports timing at both corners as the ECO does.

The metal revision's targets are in ``eco/metal.mk``:

==============================  ================================================
command                         what it does
==============================  ================================================
``make metal-synth``            the patch block from the spare kinds, into
                                ``build/gardant_rx-metal/synth/``
``make metal-final``            ``flow/metal.tcl`` on the base final database
                                and the GDS merge
``make metal-equiv``            the two proofs of ``make eco-equiv`` with the
                                metal revision's final netlist
``make metal-own-checks``       the wiring check against the base, the spare
                                kinds, floorplan check, clock report at both
                                corners and the scan flush
``make metal-mask-list``        the masks that differ from the base, failing on
                                any base mask
``make metal-ir-feed-check``,   IR feed points, idle power with the ECO's
``make metal-idle-power``,      testbench, hand-off views, and the ECO's
``make metal-handoff``,         testbench on the synthesized and final
``make metal-gatesim``          netlists in sign-off's gate simulation
==============================  ================================================

Results on the release 1.2 base, from ``make metal-final metal-equiv
metal-own-checks metal-mask-list metal-idle-power`` and a whole sign-off run
(``signoff run signoff/gardant_rx.toml -D variant=metal -D
name_suffix=-metal --record``) on a build whose final GDS equals the
release run's:

===========================================  ====================================
figure                                       result
===========================================  ====================================
patch cells mapped, kinds                    60 of 60, 8 kinds, all from the
                                             ``wb`` set
distance to the anchor                       87 um mean, 211 um at most
nets rerouted                                136 (60 new, 17 estimate nets,
                                             59 tie nets cleared)
other nets rewired                           0, supply and clock wiring as in
                                             the base (``make metal-own-checks``)
router markers, antenna violations           0, 0, no bridge added
worst slack through the patch (flow)         setup +1.679 ns at slow, hold
                                             +0.417 ns
setup at slow, hold at fast (flow)           +1.100 ns, +0.062 ns, as the base
repair                                       none needed
masks that differ from the base              9, Metal1 to Metal5 and Via1 to
                                             Via4, no base mask
equivalence, ``make metal-equiv``            EQUIVALENT in both proofs
own checks                                   floorplan, clock report at both
                                             corners (SRAM leads as the base),
                                             scan flush of 8 chains: pass
idle power, ``make metal-idle-power``        9.92% (6.719 of 67.713 mW), limit 15%
sign-off                                     SIGNOFF PASS under ``--release``, 32 checks
                                             passed (release run of 82c3196);
                                             31 passed, the lock check not
                                             applicable, in the release run of
                                             b52da37 (release 1.2.1), on the same
                                             GDS
===========================================  ====================================

The first run picked an inverter whose output lies under a Metal2 wire of
a base net, and the router left one short there, because held wires do not
move. The first sign-off run took the tie-high from a tie spare and found
``cells_added: 1 (at most 0)``, although the placed cells and every base
layer were unchanged. The two rules above came from those runs.
With the write pins of ``narrowed[3]`` and ``narrowed[4]`` swapped in a copy
of the final netlist, the layout proof ends NOT-EQUIVALENT. On the first
spare base (43ec87d), built before the buffers ahead of the register tree,
the clock report of ``make metal-own-checks`` failed the SRAM clock lead of
the metal revision as it failed that base's (runs/metal_spares.rst). The
patch changes no clock wiring, so the metal revision follows the base
there, and on the release base both pass.
