Closure at the causes
=====================

The layout of 35a91e2 passed sign-off, but it leaned on four things that a
hand-off reader would question: 640 buffers that hid the distance from the
SRAM data outputs to their registers, a global route that ended over its
adjusted capacity, hold repaired against one nominal extraction, and a
logic region packed to the west. This record gives the cause and the fix of
each, with the figures before and after. Scan-enable and reset timing in
test mode are covered in the section on the shift mode.

"Before" is the final layout of 35a91e2, timed again with the stage scripts
of f946a25 (each corner on its own RC, as below). "After" is the final
stage of 5ec57ca, whose layout the release run at af72a32 rebuilt byte for
byte.

SRAM read path
--------------

Placement put each read register wherever its fanout pulled it. In
``u_sb[3]`` bit 59 the pin is at x 1,613 um and the register was at
x 886 um, next to the first read-mux level in the gap between the columns.
Repair then put a ``buf_1`` at every ``A_DOUT`` pin, because the SRAM
Liberty gives the pins a ``max_capacitance`` of ``6.4e-14`` in a file whose
unit is the picofarad. That figure is the 0.064 pF of the largest load in
the pins' delay tables, written in farads, and the timer reads it as zero.

We fixed all three parts:

* Layout reads a run-time copy of the SRAM Liberty with ``0.064``. The kit's
  file is left as it is, and sign-off reads the kit's file.
* Before global placement, each SRAM unit's registers that take its outputs
  (through up to four gates) or drive its inputs (through up to two) are
  found by connection and placed in the four rows at the pin they serve,
  locked until global placement ends. The list is
  ``build/gardant_rx/place/sram_registers.rpt``: 64 read registers at every
  macro and 69 to 75 input registers at each slot buffer.
* Synthesis builds the read mux's first level from carriers 0 and 1, 2 and
  3 and so on, bit by bit. The floorplan now puts each such pair face to
  face across a channel in one column, so the mux cell of a bit sits
  between its two pins. Before, the pairs stood side by side in one row and
  the two pins of a bit were 834 um apart.

Global placement is timing-driven now.

======================================================  ==============  ==============
figure, final stage, slow corner                        before          after
======================================================  ==============  ==============
worst SRAM read path (ns)                               +0.378          +1.365
buffers and inverters on ``A_DOUT`` nets                640 of 640      0 of 640
largest load on an ``A_DOUT`` net (pF)                  0.0067          0.0260
======================================================  ==============  ==============

The worst read after the change (``build/gardant_rx/final/sram_read_path.rpt``):

.. code-block:: text

   9.59 ^ u_sb[0].u_buffer.u_sram.g_1024.u_macro/A_DOUT[34]
   ...    one a22oi and one inverter, no buffer
          u_sb[0].u_buffer.u_sram.rdata[34]$_DFFE_PP_/D
   1.365  slack (MET)

The largest load is 40% of the 0.064 pF limit, so no pin needs a buffer.

Global-route overflow
---------------------

The overflow sat in two vertical passages. Capture lies in the west
corridor beside the sample pins, and its write data, address and controls
run up and down the corridor to both channels. The gap between the two
slot-buffer columns carries the wires between the channels past the macro
rows. Both were narrow for what crosses them: 60 um and 30 um.

We judged each change at global route, on the same placement flow:

========================================================  ==================  ==============================
change                                                    overflow (tracks)   hot spot
========================================================  ==================  ==============================
before (35a91e2)                                          696                 west corridor, column gap
registers at the pins, timing-driven, density from area   7                   west corridor at the sample pins
west corridor 80 um                                       1                   corridor's mouth into channel A
west corridor 100 um                                      1                   column gap at channel A's mouth
column gap 50 um, blockage beside the macros, pairs       0
facing
========================================================  ==================  ==============================

The tightest gcell of the final flow is 77% of what detailed routing can
fill, in the combiner's weight engine.
The global-route stage of both revisions now fails on any track over the
adjusted capacity. It reads the total of the router's last congestion table,
and it failed on the output of the run with 2 tracks over. The layer
adjustments are unchanged.

.. image:: closure_congestion.png
   :width: 600

The picture is OpenROAD's own global router on the placement of the
global-route stage, with the flow's layer adjustments (``make picture
PICTURE_STAGE=grt``). The flow's router draws no picture. The macros show
as full. The hottest spot left is in the combiner's weight engine, north of
the middle.

Hold and the corners
--------------------

Sign-off extracts once with the kit's rules file and scales every
capacitance by 1.12 at the slow corner and by 0.88 at the fast one (its
note: "IHP_rcx_patterns.rules is nominal only"). The kit has no other
rules, so the flow now does the same. Estimates take the platform's layer
values with the two factors, and each extracted SPEF is read at each corner
with its capacitance unit scaled. The extra hold uncertainty on the SRAM
clock pins during repair is gone. Repair adds one 0.03 ns margin to the
constraints' 0.05 ns uncertainty. The repair after detailed routing is now
a stage of its own on the written database, because the extraction drops
the router's patches. It repairs slew and load first, then setup and hold,
and routes the touched nets again.

Margins by path group at the final stage of 5ec57ca (each corner on its own
RC, ``build/gardant_rx/final/path_groups.rpt``), in ns:

======================  ==========  =========  =========
group                   setup slow  hold fast  hold slow
======================  ==========  =========  =========
register to register    +0.743      +0.129     +0.361
SRAM read               +1.365      +1.699     +4.783
SRAM write              +3.026      +0.088     +0.287
input to register       +1.408      +0.055     +0.210
register to output      +2.584      +0.134     +0.400
bridge crossing         +3.576      +0.283     +0.742
scan shift              +2.209      +0.080     +0.261
======================  ==========  =========  =========

Three groups are within 0.1 ns of the hold bar at the fast corner: input to
register, scan shift and SRAM write. Each was repaired to the 0.03 ns margin
on top of the 0.05 ns uncertainty, against the same RC that sign-off uses,
and they hold because what the flow reads at the fast corner is what
sign-off reads (the comparison is in the results below). The clock-pin slew
of the own clock report is at most 0.078 ns at slow and 0.034 ns at fast on
``clk_core``, and 0.041 and 0.018 ns on ``pclk``.

Hold cells by the group of the worst fast-corner hold path through each
(``hold_cells.rpt``):

======================  ======  ======
group                   before  after
======================  ======  ======
SRAM write              1,297   1,300
scan shift              88      895
input to register       192     100
register to register    1       8
all                     1,578   2,303
======================  ======  ======

The SRAM inputs keep about the same count, although their registers now
stand at the pins. The scan-shift cells grew eightfold: the chains are
stitched by location, and they now join the registers at the SRAM pins,
whose clock is the ungated branch, to neighbours on gated branches, so a
shift from an early to a late clock needs delay. A cell that sits before a
fork counts once, under the group of its worst path.

Placement
---------

The target density was a fixed 0.60, while the cells fill about 34% of the
free rows, so the placer packed them to the west and left the east side of
the logic region bare. It is now the cells' share of the free rows plus
0.06 (0.40 in this run).

.. image:: closure_layout.png
   :width: 600

Sign-off run
------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh clone of
commit 3ecc0b7 with an empty build folder and home folder, and wrote the
rows of both revisions into runs/signoff.csv. Every own check passed in
both revisions (floorplan and ECO room, insertion delay, scan flush of all
eight chains, four-state reset, idle power, the ECO's unit test and both
equivalence proofs). Both sign-off runs ended **SIGNOFF FAIL** on one item
of the electrical check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_core_n
   SIGNOFF FAIL gardant_rx (not signed off): 29 passed; failed: electrical
   SIGNOFF FAIL gardant_rx-eco (not signed off): 30 passed; failed: electrical

The item is new with the shift mode of 614a4e6, which times ``rst_core_n``
as an input. In test mode the reset pin reaches the bypass logic of its
synchronizer without the port buffer that the other inputs have. It is not
fixed in this record, and no ``--release`` run was made, because the release
bars allow nothing open.

=========================================  ==============  ==============
figure (sign-off, this run)                base            ECO
=========================================  ==============  ==============
setup, worst slack (ns)                    +0.969          +0.969
hold, worst slack (ns)                     +0.025          +0.025
power, workload (mW)                       78.56           78.60
IR drop                                    0.063%          0.063%
cells added (ECO)                                          47
clock latency, port skew (ns)              2.406, 0.219    2.406, 0.219
burst cycles, latency of eight bursts      4,228, 35,264   4,228, 35,264
idle power (own check)                     10.96%          10.96%
insertion delay slow, fast (own check)     2.685, 1.140    2.685, 1.140
free ECO room (um2)                        8,821           8,388
=========================================  ==============  ==============

Not checked here: the flow's worst fast hold against sign-off's endpoint by
endpoint (only the worst figures were compared, +0.062 ns in the flow and
+0.063 ns at sign-off on the layout of f946a25), and the release run.
