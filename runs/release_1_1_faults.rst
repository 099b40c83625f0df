Faults of release 1.0.1 fixed for 1.1
=====================================

A reading of release 1.0.1 after its sign-off found five small faults: a
reset length given wrongly in time, a testbench table that no longer
matched the RTL, an input missing from the ECO stage's stamp, IR feed
points that no target compares with the layout, and a notch blockage typed
in by hand. None changes the RTL, the layout or a sign-off figure of 1.0.1.
Each fix was checked on the layout of release 1.0.1, from copies of the
main build's final and route folders (final DEF ``47096a8a...``, ECO final
DEF ``8eef1c7d...``, and the release GDS ``d6a4fe8f...`` and
``3df83d54...``). No layout stage and no full sign-off was run. Design
review cases 31 to 34 hold the faults.

Reset minimum
-------------

The interface and integration documents gave each reset's minimum as 11
``clk_core`` and 5 ``pclk`` cycles, "100 ns at the functional clocks". The
11 core cycles are the 5 ``pclk`` cycles (100 ns) rounded up to whole core
cycles, and they last 11 x 9.92 = 109.1 ns, so a chip that holds a reset for
100 ns can give the core only 10 edges. Both documents now give 11
``clk_core`` cycles (109.1 ns) and 5 ``pclk`` cycles (100 ns) for each
reset, 109.1 ns at the functional clocks, counted at the pin without the two
edges of each reset's synchronizer (d22c913). The testbench, the four-state
check and the case generator count 11 core and 5 ``pclk`` edges, which
agrees, and tb/README.rst already gave 109.1 ns.

Random-start probe
------------------

tb/README.rst still showed ``apb_first`` failing on the committed RTL from
seeds 4 and 6 and all ones, which 4c9869c had fixed. The probe was run again
with sign-off's bench check, one copy of the project for each start and
first reset, whose ``design.json`` adds them to all twelve runs (for
example ``+test=stores +verilator+rand+reset+2 +verilator+seed+4
+start_reset=apb_first``), each copy run with ``signoff run
signoff/gardant_rx.toml --only bench -v --out FOLDER``:

==================================  =====================  ============================================
RTL                                 runs                   result
==================================  =====================  ============================================
as committed (RTL of 4c9869c)       4 first resets x 9     ``PASS  bench  16 of 16 items passed`` in
                                    starts x 12 tests      each of the 36 copies, 432 of 432 runs
3f6a15b, ``apb_first`` from seeds   3 x 12 tests           ``FAIL  bench  0 of 12 items passed`` in
4 and 6 and all ones                                       each; at 5 ns, "slot buffer access while a
                                                           write is held" (seeds 4, 6) and "burst
                                                           queue overflow" (all ones)
design.json as committed            12 runs                ``PASS  bench  16 of 16 items passed``
==================================  =====================  ============================================

The table of the probe in tb/README.rst now gives these results (9064816).
Its rows for RTL copies with part of the reset fix undone come from before
4c9869c and were not repeated.

ECO stage stamp
---------------

The ECO stage reads both mode files, but its input stamp in eco/layout.mk
named only ``$(SDC_FUNC)``. Reading the Makefile with ``make -pn`` showed
more: the ECO's rules were included before ``FLOW_COMMON`` was set, so the
stamp held neither flow/settings.tcl nor the SRAM Liberty copies, and a bare
``make`` built ``eco-src``. The stamp now names ``$(SDC_SHIFT)``, the ECO's
rules are read after ``FLOW_COMMON``, and the default target is ``all``
(a7f51c5). ``make -pn eco-final`` now lists ``constraints/shift.sdc``,
``flow/settings.tcl`` and the six Liberty copies as the stamp's inputs. The
new stamp reruns the ECO stage once on the next build.

IR feed points
--------------

signoff/ir_feed.toml is written by ``make ir-feed`` from the base's final
DEF, and sign-off reads it as given. Release 1.0 was signed off with the VDD
stripe at x 917.7 um missing from it. ``make ir-feed-check`` now writes the
list afresh into the build folder and fails when it differs from the
committed file, and ``make signoff`` and ``make release`` depend on it, so
that neither starts a sign-off run on a stale list. ``make
eco-ir-feed-check`` does the same with the ECO's final DEF, and ``make
signoff`` leaves the ECO's sign-off run out when it fails (5a44dc4). On the
final DEFs of 1.0.1:

.. code-block:: text

   $ make -o build/gardant_rx/final/gardant_rx.gds ir-feed-check
   ir feed check: PASS, signoff/ir_feed.toml as written from build/gardant_rx/final/gardant_rx.def
   $ make -o build/gardant_rx-eco/final/gardant_rx.gds eco-ir-feed-check
   ir feed check: PASS, signoff/ir_feed.toml as written from build/gardant_rx-eco/final/gardant_rx.def

The ``-o`` keeps make from rebuilding the copied layout. The fail case ran in
a scratch copy of the project whose committed list had the 15 points of the
x 917.7 um stripe removed (``grep -v '"TopMetal1", 917.700,'``), with the
same build folder:

.. code-block:: text

   $ make -o build/gardant_rx/final/gardant_rx.gds signoff
   >   ["TopMetal1", 917.700, 50.0],
   ...
   ir feed check: FAIL, signoff/ir_feed.toml differs from build/gardant_rx/final/ir_feed.toml
   (15 lines), written from build/gardant_rx/final/gardant_rx.def; make ir-feed writes the list
   from the base layout's final DEF
   make: *** [Makefile:255: ir-feed-check] Error 1

``make release`` and ``make eco-ir-feed-check`` stopped the same way in
that copy, before any sign-off run.

Notch blockage by query
-----------------------

The Metal1 blockage in the ``buf_4`` output notch was four typed
coordinates. It is now read from the master's output-pin shapes in the
database (5179645). The pin's bounding box is cut into strips between
neighbouring edges of its shapes, in columns and in rows, and a strip that
no shape covers, that the shapes close in along three whole sides and that
holds no shape of another pin is a notch. The blockage stands 0.18 um inside
it, and the stage stops if a blockage touches any pin shape of the master.
The route and repair stages write ``notch_vias.rpt``, the vias of each
output net whose point lies inside a notch of its pin, for ``buf_4``,
``nor3_1`` and ``nor3_2``. Release 1.0's count (runs/routing_marker.rst)
read the final DEF pin by pin, and this one reads the wires of the
database.

The scripts ran in the build folder on the route and final databases of
1.0.1, each a session of the layout tool with four threads:

.. code-block:: text

   query: sg13g2_buf_4 notches {{1.005 1.225 1.765 1.995}} um
   query: sg13g2_buf_4 blockage derived {1.185 1.405 1.585 1.815} typed {1.185 1.405 1.585 1.815}
   query: derived blockage equals the typed one
   pin notches: 298 Metal1 blockages
   notch vias: sg13g2_buf_4           298             0  {1.005 1.225 1.765 1.995}
   notch vias: sg13g2_nor3_1          308            25  {1.120 1.220 1.205 2.380} {1.120 2.220 1.965 2.380}
   notch vias: sg13g2_nor3_2           35            15  {2.550 1.350 2.820 1.560}

The 298 blockages of the query and of the typed box of 1.0.1 were written
out and compared, and are the same boxes. The final database gives the same
counts. A box moved 0.2 um west, and a clearance of 0, each stopped the
script with an error and a non-zero exit:

.. code-block:: text

   pin notches: sg13g2_buf_4 blockage {0.985 1.405 1.385 1.815} um touches pin X
     shape {0.745 0.605 1.005 3.130} um
   pin notches: sg13g2_buf_4 blockage {1.005 1.225 1.765 1.995} um touches pin X
     shape {1.765 1.995 2.025 3.130} um

================================  ==============  ==============
vias in an output notch           1.0             1.0.1
================================  ==============  ==============
``buf_4``                         387 of 1,433    0 of 298
``nor3_1``                        34 of 349       25 of 308
``nor3_2``                        12 of 30        15 of 35
================================  ==============  ==============

The 1.0 figures are those of runs/routing_marker.rst. The ``nor3``
notches stay open, and sign-off's routing check of 1.0.1 passed with these
40 vias in them.

Not checked
-----------

No layout stage ran with the new scripts, so the route and repair stages'
reports and the new stamp have not been seen in a full build, and the
blockages were compared on the routed database only. The probe's rows for
RTL copies were not repeated. The ``nor3`` vias are counted, not judged:
no limit is set on them.
