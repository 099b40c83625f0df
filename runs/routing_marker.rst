Routing marker at buf_4 output pins
===================================

Release 1.0 cleared one routing marker by swapping one clock leaf buffer,
``clkbuf_leaf_4__000685_``, from ``sg13g2_buf_4`` to ``sg13g2_buf_2`` by
name after repair. Sign-off's routing check of 1472da0 had reported a
Metal1 same-net spacing of 25 nm at its output pin, which the router's own
checker passed. This record finds which masters and pin situations give
that marker, and replaces the swap with a fix by master.

Cause
-----

The Metal1 output pin ``X`` of ``sg13g2_buf_4`` is C-shaped. Its two arms
enclose a notch of 0.76 by 0.77 um (cell coordinates x 1.005 to 1.765,
y 1.225 to 1.995), open to the east. The only Metal2-track via site on the
pin itself is its west tab (x 0.72); the next track, x 1.20, crosses the
notch. When the router drops its via into the notch, it fills the gaps
between the via's pad and the arms with two or three small Metal1 patches.
The merged metal is sound (a 5 nm raster of wire, via pad and patches leaves
no gap, and sign-off's DRC of 1472da0 passed), and the router's own checker
passes it. OpenROAD's checker, which sign-off's routing check runs in three
tilings, reports a false 25 nm spacing there when the cell sits 3.5 to
4.0 um inside a tile edge, and a marker found in all three tilings fails the
check.

The final DEF of release 1.0 was read pin by pin. No output pin of the kit's
84 cells encloses a closed hole. Three masters have via sites inside a
three-sided notch of their output pin, and only ``buf_4`` had markers:

=============  ============  ========================  =====================  =========================
master         instances     via in the notch          raw markers (any one   notch pin has another
               in 1.0                                  tiling) in 1.0         via site
=============  ============  ========================  =====================  =========================
``buf_4``      1,231 clock,  334 clock, 53 signal      26                     yes, the west tab
               202 signal
``nor3_1``     349           34                        0                      no
``nor3_2``     30            12                        0                      no
=============  ============  ========================  =====================  =========================

``buf_8``'s notch holds the cell's own obstruction, and ``buf_16`` and
``buf_2`` (a plain bar) never had a via in a notch. Clock and signal
``buf_4`` pins were hit alike (27% and 26% of their vias in the notch); the
clock tree merely held most of them. ``clkbuf_leaf_4__000685_`` sat 3.7,
4.0 and 3.9 um inside a tile edge in the three tile sizes (29.1, 37 and
46.3 um), the only one of the 387 notch vias to do so in all three.

The case was repeated on release 1.0's repaired database: with the cell
swapped back to ``buf_4`` and its net rerouted, the router laid the same via
and patches, its checker found nothing, and OpenROAD's checker found 2, 1
and 2 markers in the three tilings::

   violation type: Metal Spacing
       srcs: net:clknet_leaf_4__000685_
       bbox = (2032.8450, 1816.7900) - (2033.1850, 1816.8150) on Layer Metal1

Moving only the tile grid so that the cell lay 8 um or more from every
tile edge gave no marker, and two other leaf buffers with the same via and
patches gave the same marker when moved into the band.

Fix
---

- The tree builder no longer uses ``buf_4`` (flow/settings.tcl,
  ``cts_buffers``). The leaves use ``buf_2``, ``buf_8`` and ``buf_16``.
- Before every detailed routing of the base flow and the ECO, a Metal1
  blockage of 0.40 by 0.41 um is put in the notch of every ``buf_4``
  output pin, found by master, 0.18 um off the pin, and removed before the
  database is written (``pin_notches``, ``route_detailed``). The via then
  goes to the west tab. On the repeated case the router laid no patch, and
  OpenROAD's checker found nothing in the three tilings.
- ``routing_swaps`` and the swap in the repair stage are removed.

``nor3_1`` has no via site outside its notch, so no blockage can be put
there; neither ``nor3`` master had a raw marker in release 1.0, and both
stay unblocked.

Results
-------

Figures of the rebuilt layout are in runs/release_1_0_1.rst, with sign-off's
routing check of the base and the ECO.

Not checked: the effect of the blockage on pin access was seen only on the
full layouts' router results, not pin by pin. The ``nor3`` notches rest on
release 1.0's count of raw markers alone.
