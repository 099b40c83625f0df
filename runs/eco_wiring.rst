ECO routing held to the ECO's own nets
======================================

The functional ECO must leave the base layout's macros, pins, power grid
and clock tree as they are. In release 1.0 its stage destroyed the wires of
the 17 estimate nets and ran a detailed route with every other wire open to
the router, which moved neighbours to make way for the new wires. Sign-off
counted 85 rerouted nets where the patch needs 64, and a comparison of the
DEF files found 21 nets rewired without a change of their pins
(``_000058_``, ``_000059_``, ``net24241`` to ``net24246``, ``net40488`` and
others, all signal nets). No clock or grid wire was among them, but nothing
stopped one from moving, and sign-off's ``[frozen]`` table named no wiring
layer, so it would have passed.

Fix
---

``flow/eco.tcl`` now makes every routed net outside the ECO (109,126 of
them) a special net for the detailed route, with its wire shapes copied into
special wires and its own wire detached. The router treats special wires as
fixed metal. After the route the copies are deleted and each net gets its
own wire back. Wire type FIXED and ``dont_touch`` do not stop the router from
moving a wire, so they were not used.

The first run with the hold stopped before routing, because the router
found no access point on six pins of the new cells: ``B`` of ``_045_``
(``nand2_1``), ``_038_``, ``_041_`` and ``_073_`` (``nand2b_1``), and ``A1``
of ``_053_`` and ``_058_`` (``a21oi_1``).

The room lies under the channel store's write-data pins, and the base
layout runs Metal2 wires across it to those pins, about five in every
10 um. With those wires held, a pin under one of them can no longer be
reached. The placement now moves a cell on while any of its pins has no via
place clear of other nets' Metal2, or while another net's Metal1 crosses it
(eco/README.rst, section Layout). A first rule, 0.36 um from the Metal2 edge
anywhere on the pin, let one pin through that the router could not reach
(``_065_/B``, whose free span was 25 nm wide). The via place must therefore
also lie inside the pin, and the final values are an inset of 0.105 um (half
a cut and the Metal1 enclosure) and a clearance of 0.31 um (the Metal2
spacing and half a via pad). In an earlier run the cells that passed were
left free, and the legalizer pushed the whole block apart over 134 um. They
are now locked, so only the cells that fail move, and the block spans
107 um. With these values 29 cells moved in the first of eight rounds, the
router started from six Metal2 spacing markers and had none after its
second iteration, and the checks after fill found no router marker and no
antenna violation.

The check ``make eco-wiring-check`` (``flow/eco_wiring_check.py``) now runs
with ``make eco-own-checks``. It compares the special wiring of every
supply net and the wiring of every clock net in the base and ECO DEF files.
It found 2,065 clock nets both by their use and by tracing from
``clk_core`` and ``pclk`` through buffers, inverters and clock gates.
``signoff/gardant_rx.eco.toml`` freezes TopMetal1 and TopVia1, which carry
only the grid in the base DEF (the signal wiring ends at Metal5 and Via4),
and bounds ``nets_rerouted`` at 64.

Results
-------

``make -o build/gardant_rx/final/gardant_rx.odb eco-final eco-own-checks``
ran on the base build of release 1.0, followed by ``signoff run
signoff/gardant_rx.toml -D variant=eco -D name_suffix=-eco --only
frozen,goals,routing``, and once more with ``antenna,placement,bench``
added so that every goal has its figure. The
wiring check and the first sign-off line also ran on the ECO build of
release 1.0:

.. code-block:: text

   eco: 20 Metal1 and 424 Metal2 shapes of other nets in the ECO room
   eco: placement round 1, 29 cells under other nets' wires
   eco: placement round 8, 0 cells under other nets' wires
   eco: 64 nets to route
   eco: 109126 routed nets held as special wires
   clock nets: 2065 (2065 by use, 2065 traced from clk_core, pclk)
   signal nets: 47 new, 17 with changed pins (17 rewired), 0 others rewired
   eco wiring check: PASS, supply and clock wiring as in the base layout
   eco room: 8388 um2 free of 8821 um2 of rows in 2367.0 2033.6 3144.9 2045.0 um
   FLUSH PASS, 8 chains
   PASS  bench        16 of 16 items passed
   PASS  placement    3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  frozen       8 of 8 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PARTIAL gardant_rx-eco (not signed off): 6 passed

=========================================  ===============  ===============
figure                                     release 1.0      this stage
=========================================  ===============  ===============
nets rerouted (sign-off)                   85               64
neighbours rewired without a pin change    21               0
clock nets with changed wiring             0 of 2,065       0 of 2,065
sign-off frozen, with the two top layers   8 of 8           8 of 8
sign-off routing                           6 of 6           6 of 6
goal ``nets_rerouted`` (at most 64)        fail, 85         pass, 64
sign-off antenna, placement                not rerun        pass, pass
router markers after fill, antennas        0, 0             0, 0
wire length (um)                           6,850,140        6,851,528
worst setup slack through the patch block  2.69 ns          1.69 ns
design setup slow, hold fast (flow)        1.092, 0.060 ns  1.092, 0.060 ns
=========================================  ===============  ===============

The patch block spreads over 107 um of the room where it took 41 um, so its
worst slack falls by 1.0 ns. The ECO netlist is the same file byte for byte
as that of release 1.0. Two runs of the stage gave the same DEF byte for
byte.

The wiring check was seen to fail. On a copy of the ECO DEF with the Metal4
segment ``( 2729040 153930 ) ( * 216085 )`` of ``clknet_leaf_12_clk_core``
moved by one track to x 2729520, ``make eco-wiring-check`` named that net and
both statements, printed ``eco wiring check: FAIL`` and stopped make with an
error. A copy with one VDD stripe moved by 420 nm failed it on ``VDD`` in the
same way.

Open and unchecked:

* With ``--only frozen,goals,routing`` the goals check ends in ERROR on
  ``bench_burst_cycles``, ``bench_latency_cycles`` and ``die_area_um2``,
  which only the bench and placement checks measure. The second run
  measures them.
* The whole sign-off, ``make eco-equiv`` and ``make eco-idle-power`` were
  not run on this layout, which stands on release 1.0's base. They ran on
  the ECO of the re-closed base in the release run of 1.0.1
  (runs/release_1_0_1.rst).
* While the other nets are special, the stage's first antenna check warns
  that five nets (the first is ``net3074``) have left their guides. These
  are held nets. The check after their wires are back gives no warning and
  no violation, and sign-off's antenna check passes.
* Grid shapes on Metal1 to Metal5 share their layers with signals, so the
  ``[frozen]`` table cannot freeze them. The wiring check holds them.
