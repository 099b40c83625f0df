Functional ECO
==============

The ECO rounds each channel-estimate component to nearest, with
saturation, where the base revision truncates it before the channel-store
write-back (eco/README.rst). It is made on the base revision's final
database, which stays as the base flow builds it.

How it was made
---------------

Only the narrowing stage changes, so the new logic is added and every
base cell stays where it was. In the base netlist each narrowing register loads
through an ``o21ai`` load mux, and one input of that mux is an ``a22oi``
whose output is the complemented estimate bit. ``flow/eco.tcl`` finds those
17 inputs by query from the registers, adds a block of 47 cells that turns
the complemented estimate into the complemented rounded value, and moves
the 17 mux inputs onto the block's outputs. The block was synthesized from
the patched ``est_narrow.sv`` by the base synthesis script. Its cells went
into the ECO room under the channel store's write-data pins (x 2,739 to
2,781 um), with every other cell locked during legalization, and only the
touched nets were routed again. The router started from 102 markers around
the new wires and ended with none.

The ECO's cells in the room under the channel store (top), made by ``make
eco-picture`` on the ECO layout of 35a91e2. The three rows of the room lie
between the store's halo and the placed logic, with fill on both sides of
the 47 new cells and their wires:

.. image:: eco_room.png

Results
-------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 35a91e2 with an empty build folder. It rebuilt the base revision and
signed it off, then built the ECO from the base layout, ran its own checks
(unit test, four-state reset, both equivalence proofs, floorplan and ECO
room, insertion delay, scan flush, idle power) and its whole sign-off run,
``signoff run signoff/gardant_rx.toml -D variant=eco -D name_suffix=-eco``.
It took 90 minutes and wrote the rows of both revisions into
runs/signoff.csv. The base revision's figures in this run equal those of
runs/signoff_gated.rst, apart from the mutant draw noted below.

.. code-block:: text

   FLUSH PASS, 8 chains
   IDLE_POWER idle_mw 9.166 load_mw 70.952 ratio_pct 12.92 limit_pct 15.00
   eco room: 8388 um2 free of 8821 um2 of rows in 2367.0 2033.6 3144.9 2045.0 um
   Verdict: EQUIVALENT (exit 0) ... mode replace ...
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ...
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed, 2223 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN gardant_rx-eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record

=========================================  ==============  ==============
figure                                     base            ECO
=========================================  ==============  ==============
cells added, removed, resized, moved                       47, 0, 0, 0
nets rerouted                                              91
frozen ports, clock tree, placement, pins                  0 changes
setup, slow (ns)                           +0.390          +0.392
hold, fast (ns)                            +0.085          +0.085
worst setup through the new block (ns)                     +3.05
DRC markers, antenna violations            0, 0            0, 0
IR drop, worst rail                        0.101%          0.101%
power, workload (mW)                       77.00           77.05
idle power (own check)                     12.92%          12.92%
insertion delay slow, fast (ns)            2.054, 0.930    2.054, 0.930
free ECO room (um2)                        8,821           8,388
mutants caught, all and control            27/30, 17/20    28/30, 17/20
coverage, lines and branches               99.7%, 99.0%    99.7%, 98.9%
=========================================  ==============  ==============

Both equivalence proofs of ``make eco-equiv`` (patched RTL against its
synthesized netlist, then that netlist against the ECO's final netlist)
ended EQUIVALENT. With the block's outputs for bits 3 and 4 swapped at the
muxes, the second proof ended NOT-EQUIVALENT and named ``narrowed[3]`` and
``narrowed[4]``, so the proof does see the patch.

Open and unchecked:

* The throughput goal is open for the ECO as for the base, with the same
  cause.
* The antenna repair step of ``flow/eco.tcl`` never ran, because the router
  left no antenna violation. If it runs, its diodes are placed outside the
  room and count as added cells.
* Synthesis put a ``buf_1`` behind the tie cell of the block, one cell more
  than needed.
* An earlier whole sign-off of the ECO, in the working checkout, failed
  only its record check, because runs/signoff.csv had no row for
  ``gardant_rx-eco`` yet. This run wrote it.
* The base revision's mutant draw differed from that of
  runs/signoff_gated.rst (the sign-off configuration was split into one
  file per revision in between). It brought one new survivor (the detector's descriptor
  load without its ``state == IDLE`` term), which tb/README.rst explains,
  so the base caught 27 of 30 in this run against 28 of 30 before.
