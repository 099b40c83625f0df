First layouts
=============

These runs took the design from placement through the clock tree, global
and detailed routing to the final DEF and GDS, with the stages ``cts``,
``grt``, ``route`` and ``final`` of the Makefile. The first two ran on the
RTL of commit 8cf0b0f, the last three on ef42e18, after the combiner was
sized from ``ACS_UNITS``. Sign-off was run with ``--only
slack,electrical,placement,macros,grid`` on each final layout.

Extracted wires not timed
-------------------------

The final stage of the first run reported hold misses of up to -0.46 ns at
the slot-buffer data inputs, where the global-route estimate had shown
+0.56 ns. The extracted wire capacitance of every net was zero in that
session (``report_net`` gave 0.00 pF for a 452 um net), although the SPEF
written from the same extraction held 0.10 pF for it. The layout tool's
extraction does not hand its result to the timer, so the stage was timing
bare pins. ``final.tcl`` now writes the SPEF and reads it back before it
reports anything. With the wires read, the same layout gave +0.11 ns of hold
at the slow corner and +0.01 ns at the fast one.

Sign-off on the first layout
----------------------------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         scan_in[1], scan_in[2], scan_in[3], scan_out[0]
   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.003124 ns (at least 0),
         scan_in[2] to u_wcb.u_engine.scratch_re[3][12]$_DFFE_PP_/SCD

The placement stage put the port buffers in before the scan chains were
stitched. Stitching then joins each chain to the scan port's own net, ahead
of its buffer, and the buffer left on the port drives nothing of the chain.
The ports that repair later buffered for other reasons passed, the rest
failed. ``buffer_ports`` now runs behind the stitching, so that every scan
port gets its buffer on the net the chain uses.

The hold miss is on the same unbuffered scan input. The flow had repaired
it to its 0.03 ns margin on estimated wires, and sign-off's fast corner, on
minimum RC, read it 0.033 ns shorter. The hold margin is now 0.05 ns, and
the SRAM inputs keep their wider 0.10 ns margin (through a larger hold
uncertainty on the SRAM clock pins during repair only).

Hold at the SRAM inputs
-----------------------

The third run passed sign-off, but its worst hold path at the fast corner
was a slot-buffer data input, with 0.039 ns where the flow had aimed for
0.10 ns:

.. code-block:: text

   1.0133 ^ u_sb[0].u_buffer.hold_data[16]$_DFFE_PP_/Q
   1.0981 v _100419_/Y (sg13g2_a22oi_1)
   1.1617 ^ _100420_/Y (sg13g2_inv_1)
   1.2381 ^ load_slew5206/X (sg13g2_buf_1)
   1.2912 ^ hold25627/X (sg13g2_buf_1)
   1.2912 ^ u_sb[0].u_buffer.u_sram.g_1024.u_macro/A_DIN[16]
   1.2524   data required time
   0.0388   slack (MET)

The hold cells were sized on estimated wires, which read such data paths
slower than the extracted ones (at the slow corner one path read 0.85 ns
of logic and wire on estimates and 0.16 ns extracted). The route stage now
repairs hold once more on extracted wires after detailed routing, with the
same margins (0.05 ns, and 0.10 ns at the SRAM inputs). It removed the fill,
added 101 hold cells at 16 endpoints, rerouted the touched nets, laid the
fill again and checked the routing clean. The worst SRAM input then reads
+0.15 ns at the fast corner and +0.37 ns at the slow one in the flow's
extraction, and sign-off's worst hold path is no longer at an SRAM.

Metal1 space at the macro edges
-------------------------------

The kit's DRC deck, run by a full sign-off on the layout of run 3, found
three markers of one rule, all on the top edge of the covariance store:

.. code-block:: text

   M1.e  Min. space of Metal1 lines if, at least one line is wider than
         0.15 um and the parallel run is more than 1.0 um is 0.22 um
   (2367.52,130.33;2374.175,130.33)/(2367.454,130.12;2374.241,130.12)

The macro's Metal1 edge shape ends at its outline (y 130.12 um), and the
router ran a Metal1 wire along it on the next track, 0.21 um away. The
router holds the LEF's spacing, which allows that, and its own check and
sign-off's routing check passed. The cells stand 15 um off every macro, so
nothing needs Metal1 there. Run 5 puts a Metal1 obstruction 1 um round
each macro outline before global routing, which keeps Metal1 wires off the
macro edges and leaves every other layer as it was.

Results
-------

Sign-off figures are from the sign-off command. The stage figures are the
flow's own, at the slow corner for setup and the worse of both corners for
hold, on estimated wires up to global routing and on extracted wires after.

=================================  ===============  ===============  ===============  ===============  ===============
item                               8cf0b0f, run 1   8cf0b0f, run 2   ef42e18, run 3   ef42e18, run 4   ef42e18, run 5
=================================  ===============  ===============  ===============  ===============  ===============
synthesized cells                  115,693          115,693          89,921           89,921           89,921
core (um)                          3,260 x 2,328    3,260 x 2,328    3,138 x 2,242    3,138 x 2,242    3,138 x 2,242
setup after the tree (ns)          +0.318           +0.206           +0.408           +0.408           +0.408
hold after the tree, fast (ns)     +0.047           +0.051           +0.050           +0.050           +0.050
hold cells from the tree stage     987              927              963              963              963
global route overflow (tracks)     2,230            3,002            421              421              570
detailed route violations          0                0                0                0                0
hold cells after routing           none             none             none             101              97
sign-off setup, slow (ns)          +0.261           +0.391           +0.408           +0.408           +0.338
sign-off hold, fast (ns)           -0.003           +0.053           +0.039           +0.084           +0.086
sign-off hold, slow (ns)           +0.114           +0.167           +0.208           +0.292           +0.292
sign-off electrical                port buffers     pass             pass             pass             pass
sign-off DRC (kit deck)            not run          not run          M1.e, 3          not run          pass
sign-off LVS                       not run          not run          pass             not run          not run
cell area without fill (mm2)       1.907            1.907            1.594            1.594            1.594
utilization                        56.1%            56.1%            56.1%            56.1%            56.1%
=================================  ===============  ===============  ===============  ===============  ===============

Overflow counts the tracks over the adjusted capacity of the global router
(Metal1 0.80, Metal2 0.65, Metal3 0.50, Metal4 and Metal5 0.15). Every such
gcell edge still had free tracks, and no edge was over its real capacity.
The tightest place was 94% full on ef42e18 (97% on 8cf0b0f), at the mouth
of the west corridor and in the combiner.

Clock tree
----------

The tree is built from ``clk_core`` on the south edge with an
``sg13g2_buf_16`` at the pin, clusters of at most 8 sinks and a
double-spacing rule on the root nets. On ef42e18 it has 2,086 buffers in 9
to 11 levels. The SRAM clock pins hang on the ungated net ahead of
``u_cg_core``, and the builder balances the gated branch against them.
``flow/clock_report.tcl`` measured on the final layout of run 5 and its
SPEF:

==================================  ==========  ==========
clk_core                            slow        fast
==================================  ==========  ==========
latest sink (ns)                    2.089       0.935
mean of the registers (ns)          1.978       0.871
SRAM clock pins (ns)                1.72-1.83   0.77-0.82
port registers, spread (ns)         0.192       0.093
==================================  ==========  ==========

The latest sink is a capture input register at the west edge. The SRAM
clocks arrive 0.15 to 0.25 ns ahead of the mean, which helps their read
paths. Both corners use the one nominal extraction that the final stage
writes, where sign-off times the slow corner on maximum and the fast one on
minimum RC.

Run time
--------

``make final`` from synthesis to the merged GDS took 2 min 18 s on 8
threads for ef42e18 (the clock tree 26 s, detailed routing 20 s and the
hold repair after it about 10 s). The own
checks take about 4 min, most of it reading the filled DEF three times.
Sign-off's five checks took 5 to 12 min.

The own checks were each seen to fail once on a bad input: the floorplan
check on a copy of the final DEF with ``u_cvs`` turned to R0 (``FAIL
u_cvs.g_256.u_macro is R0, planned MX``), and the clock report with its
limit set to 2.0 ns (9,675 sinks over it at the slow corner).

Not checked
-----------

Sign-off's routing, antenna and clocks checks were run on the layouts of
runs 3, 4 and 5 separately, and passed each time (routing 6 of 6, antenna 1
of 1, clocks 16 of 16). The kit's DRC deck ran on runs 3 and 5 without its
extra rules and without density, as the sign-off configuration sets it, and
LVS ran on run 3 alone. The Metal1 keep-out of run 5 changes only Metal1
wiring beside the macros, and its LVS has not been rerun. Power and IR
passed in the full sign-off run on run 3 and were not repeated. Figures that rest
on the SRAMs' Liberty views are as good as those views; the kit gives a
fast view at -55 C and a slow one at 125 C, and no others were used.
