Metal revision on the spare cells
=================================

These runs built ``gardant_rx-metal`` on the release 1.2 base with spare
cells (flow/spares.tcl and flow/settings.tcl of 43ec87d), with ``make
metal-final`` and then ``signoff run signoff/gardant_rx.toml -D
variant=metal -D name_suffix=-metal --only
frozen,goals,equiv,routing,timing``. The patch block has 60 cells, and
every one was mapped onto the ``wb`` spare set, 212 um at most from its
anchor.

A short at a spare's output
---------------------------

The first layout stage, on a451702 with the spare kinds read as the
settings' list of kinds and counts, stopped after the detailed route with
one marker::

    violation type: Short
        srcs: net:net3499 net:u_est.u_narrow.u_round._042_
        bbox = (2878.2200, 1903.9250) - (2878.4200, 1904.2150) on Layer Metal2

``_042_`` is driven by the inverter ``spare_wb_11``. The base was routed
with every spare output open, so a Metal2 wire of ``net3499`` runs over the
output pin, and the router cannot move it because every other net is held.
The stage now takes a spare whose output has no via place clear of other
nets' Metal2 on the pin only after every other spare in reach. 55 of the
880 spares are such, two of them inverters of the ``wb`` set. The next
stage routed with no marker and no antenna violation.

A tie spare counted as added
----------------------------

The first sign-off run passed every check but the goals, which gave
``cells_added: 1 (at most 0)``. The frozen check found no change in the
base layers, and the DEF holds the same 886,661 components. The patch's
tie-high had been mapped onto the tie spare ``spare_wb_80``, which the base
netlist writes with no connection (``sg13g2_tiehi spare_wb_80 ();``), and
sign-off counts such a cell as added once it drives a net. The constant is
now taken from a spare ``nand2_1`` whose inputs stay on its tie net, so
the high level comes from a cell that the base already connects, and its
tie net keeps its wiring. The inverters were not used for it, because the
patch needs 11 of the 12 in the set and the twelfth is ``spare_wb_11``.

=================================  ===================  ===================
figure                             488062a              afadc00
=================================  ===================  ===================
``cells_added`` (goal at most 0)   1, fail              0, pass
``nets_rerouted`` (goal 136)       136                  136
frozen, equiv, routing, timing     pass                 pass
worst slack through the patch      +1.745, +0.410 ns    +1.697, +0.409 ns
(flow, setup and hold)
setup at slow, hold at fast        +1.356, +0.067 ns    +1.356, +0.067 ns
(sign-off)
=================================  ===================  ===================

Both runs ended SIGNOFF FAIL on the goals check alone, because the three
goals of the limits file that need the bench and placement checks
(``bench_burst_cycles``, ``bench_latency_cycles``, ``die_area_um2``) have no
figure in a run that leaves those checks out. Later runs on the layout of
afadc00 passed the gate simulation, the structure, placement, grid,
antenna and macro checks, power and IR, and DRC without the extra rules
(eco/README.rst, section Metal revision). The bench, crossings and LVS
checks were not run on this revision.
