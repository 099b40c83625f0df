Placement
=========

This is the placement of the whole design at commit ef42e18, the first
commit with the combiner and tracker sized from ``ACS_UNITS``. It was built
with ``make place`` from that commit's RTL and the committed flow, then timed
at the slow corner with ideal clocks, as the placement stage reports it.

.. image:: placement.png
   :width: 600

Synthesis gave 89,921 cells with 12,048 registers. The floorplan took the
core from the synthesized area at 52% and 1.4:1, which gives 3,138 by
2,242 um. That is larger than the 2,860 by 2,040 um of the specification,
because the cells take 1.30 mm2 where the plan counted 0.68 mm2. The ten
macros stand where the floorplan puts them, and the check of the placed
design against the floorplan and scan targets passes.

================================  ============================
item                              placed
================================  ============================
cells (with port and repair       99,040 and 10 macros
buffers)
design area, macros included      3.895 mm2 (55%)
chains 0 to 6 on clk_core         1,702 flops each (6 has 1,697)
chain 7 on pclk                   139 flops
================================  ============================

Timing
------

Setup is met with 0.35 ns to spare and no negative endpoint. Hold is not
repaired here, and the only misses are the SRAM inputs, as the
specification expects (``A_DIN`` hold is about 1 ns at the slow corner).
The clock tree stage repairs them.

Worst setup and hold slack by unit (endpoint's unit, slow corner, ideal
clocks):

============  =========  =========  ====================================================
unit          endpoints  setup      worst setup path
============  =========  =========  ====================================================
``u_sb``      3,992      +0.347     ``u_sb[3]`` ``A_DOUT[59]`` to ``u_sram.rdata[59]``
``u_wcb``     14,575     +0.508     ``g_three.operand_b_sum[1]`` to ``product_k2[44]``
``u_est``     6,691      +0.587     ``pass_fit[1]`` to ``u_datapath.operand0[15]``
``u_det``     5,719      +0.617     ``u_trellis.step_busy`` to an ACS branch error
``u_rdm``     1,340      +1.402     ``rot_pipe[5][1]`` to ``u_derotate_ant0.mid_im[16]``
``u_cap``     1,148      +1.505     ``in_carrier[0]`` to ``wr_data[9]``
``u_chs``     272        +1.576     ``A_DOUT[0]`` to ``u_chs.rdata[0]``
``u_reg``     3,916      +2.085     ``scan_en`` to a flop's ``SCE``
============  =========  =========  ====================================================

============  ==========  ====================================================
unit          hold        worst hold path
============  ==========  ====================================================
``u_chs``     -0.562      ``u_est.chs_wdata[38]`` to ``A_DIN[38]``
``u_sb``      -0.529      ``u_sb[5].hold_data[7]`` to ``A_DIN[7]``
``u_cvs``     -0.430      ``u_wcb.u_cov.stage[0][36]`` to ``A_DIN[36]``
``u_cap``     +0.284      ``smp_data[25]`` to ``in_data[25]``
============  ==========  ====================================================

The worst setup path is a slot-buffer read. The macro's ``A_DOUT[59]`` pin
is at the east end of ``u_sb[3]`` (x 1,613 um), while its read-data
register was placed at the west end (x 886 um), next to the first read-mux
level in the gap between the two columns. The wire between them is 0.13 pF
and is driven by the single buffer that repair put at the pin:

.. code-block:: text

   7.65    7.65 ^ u_sb[3].u_buffer.u_sram.g_1024.u_macro/A_DOUT[59]
   0.64    8.29 ^ rebuffer10538/X (sg13g2_buf_1)
   0.51    8.79 ^ _097326_/Y (sg13g2_nor2b_2)
   0.15    8.94 ^ _108413_/X (sg13g2_a21o_2)
           8.94 ^ u_sb[3].u_buffer.u_sram.rdata[59]$_DFFE_PP_/D
           9.29   data required time
           0.35   slack (MET)

Repair put that buffer at every ``A_DOUT`` pin (640 of them) because the
kit's Liberty gives the pins a ``max_capacitance`` of ``6.4e-14`` in a file
whose unit is the picofarad, which the timer reads as a limit of zero, and
the placement log warns of it at all 640 pins. Sign-off's electrical check
does not flag these pins.

Congestion
----------

.. image:: placement_congestion.png
   :width: 600

The RUDY estimate shows the macros as full (their obstructions) and the
supply straps as a comb. Among the cells it is highest along the two pin
edges that face each channel, as the specification predicts, and in one
small spot of the combiner's weight engine east of the chain. Global routing
of the same design after the clock tree confirms it: the tightest place is
94% of what detailed routing can fill, and no gcell edge is over its real
capacity (421 tracks on 303 edges are over the adjusted capacity, all with
free tracks).

Not checked
-----------

The hold figures above are from ideal clocks at the slow corner only. The
fast corner, the shift mode and extracted wires are first read after the
clock tree, in the layout record.
