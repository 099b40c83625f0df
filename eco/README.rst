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
rows under the channel store's write-data pins, and only the wires that
reach it are routed again.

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

=======================  ====================================================
command                  what it does
=======================  ====================================================
``make eco-synth``       synthesizes the patched RTL with the base script and
                         settings into ``build/gardant_rx-eco/synth/``, the
                         netlist that sign-off's equivalence check takes
``make eco-patch``       writes the patch block ``narrow_patch.sv`` from the
                         patched ``est_narrow.sv`` (``flow/eco_patch.py``)
                         and synthesizes it with the same script, within a
                         3.0 ns budget, into ``build/gardant_rx-eco/patch/``
``make eco-final``       runs ``flow/eco.tcl`` on the base final database
                         and merges the GDS, into
                         ``build/gardant_rx-eco/final/``
``make eco-equiv``       the two equivalence proofs of ``make equiv``, with
                         the patched RTL, its synthesized netlist and the ECO's
                         final netlist
``make eco-own-checks``  floorplan check, core-clock insertion delay at both
                         corners and the scan flush on the ECO layout
=======================  ====================================================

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
other cells, fill included, are locked. The script stops if a cell lands
outside the room. The wires of the 17 estimate nets are destroyed, and an
incremental global route and a detailed route connect the new and changed
nets. Antennas are checked and would be repaired before the room is filled
again. The script then writes the database, DEF, netlist and SPEF and
reports timing at both corners on the extracted wires, with
``patch_setup.rpt`` and ``patch_hold.rpt`` for the paths through the block.
The stage takes about a minute.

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

The cells stand in all three rows of the room at x 2,739 to 2,781 um (core
coordinates), about 140 um north of the muxes. The legalizer moved no cell
more than 22 um.

Layout results
~~~~~~~~~~~~~~

The figures come from ``make eco-final eco-equiv eco-own-checks`` and from
``signoff run signoff/gardant_rx.toml -D variant=eco -D name_suffix=-eco
--only frozen,equiv,placement,routing,antenna,slack,electrical``. The base
column gives the base flow's own reports and, for sign-off, the run of
runs/signoff_gated.rst.

=========================================  ===============  ===============
figure                                     base             ECO
=========================================  ===============  ===============
cells added, removed, moved, resized                        47, 0, 0, 0
nets rerouted                                               91
free area of the ECO room                  8,821 um2        8,388 um2
router markers after fill                  0                0
antenna violations                         0                0
setup slack, slow (flow, extracted)        0.484 ns         0.485 ns
hold slack, fast (flow, extracted)         0.088 ns         0.088 ns
setup slack, sign-off func slow            0.390 ns         0.392 ns
hold slack, sign-off func fast             0.085 ns         0.085 ns
worst setup slack through the patch block                   3.05 ns
worst hold slack through the patch block                    0.57 ns
core-clock insertion delay, slow and fast  2.054, 0.930 ns  2.054, 0.930 ns
scan flush                                 pass             pass
=========================================  ===============  ===============

A comparison of the two DEF files finds 47 new nets and 45 changed ones,
which are the 17 estimate nets and 28 neighbours that the router moved to
make way. The router started with 102 markers around the new wires and had
none left after its fifth iteration. Both equivalence proofs of ``make
eco-equiv`` end EQUIVALENT, and sign-off's frozen, equiv, placement,
routing, antenna, slack and electrical checks pass. The ``[frozen]`` table
needs no exception, because sign-off does not count fill cells as removed or
added.

The proofs were also seen to fail. With the block's outputs for bits 3 and 4
swapped at the two muxes, the layout proof ends NOT-EQUIVALENT and names
``narrowed[3]`` and ``narrowed[4]``. The base final netlist against the ECO's
synthesized netlist differs at exactly the 17 narrowing registers. A patch
netlist without the driver of ``narrowed_n[3]`` stops ``flow/eco.tcl``
before any change (``the patch does not drive narrowed_n[3]``), and
``flow/eco_patch.py`` refuses an ``est_narrow.sv`` whose registers no longer
load on ``load`` alone.

``make signoff`` runs the ECO's own checks and its whole sign-off after
those of the base. The figures of that run, DRC, LVS, IR drop, power,
crossings and gate-level simulation included, are in runs/eco.rst.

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

==========================================  =================================================
run                                         result
==========================================  =================================================
estimator unit test, base RTL, ECO cases    ``FAIL: 436 errors in 55 cases``
estimator unit test, ECO RTL, base cases    ``FAIL: 436 errors in 55 cases``
ECO testbench and cases on the base RTL     ``stores`` fails with 37 soft-bit errors in six
(``--only bench``)                          bursts, and the other 10 runs pass
==========================================  =================================================

The first errors were::

    i0_d1_s1_0: write 0 to 010 of 16a20059fb0606cd, expected 16a3005afb0706cd
    threshold_kept: hu entry 0 is 00f3a1eea, expected 00f3c1eea
    ERROR stores cycle 27608: burst 5 word 5 index 49 soft bits: got 31879ca1 expected 31878ca1

Gate-level simulation and equivalence of the ECO need its netlist and ran
in the whole sign-off of runs/eco.rst.
