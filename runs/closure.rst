Closure at the causes
=====================

The layout of 35a91e2 passed sign-off, but it leaned on four things that a
hand-off reader would question: 640 buffers that hid the distance from the
SRAM data outputs to their registers, a global route that ended over its
adjusted capacity, hold repaired against one nominal extraction, and a
logic region packed to the west. This record gives the cause and the fix of
each, with the figures before and after. Scan-enable and reset timing in
test mode are covered in the section on the shift mode, and the last
routing marker in a section of its own.

"Before" is the final layout of 35a91e2, timed again with the stage scripts
of f946a25 (each corner on its own RC, as below). "After" is the final
stage of the release run of e3c8c49 (a clean clone, runs/release.rst),
unless a table names another commit.

SRAM read path
--------------

Placement put each read register wherever its fanout pulled it. In
``u_sb[3]`` bit 59 the pin is at x 1,613 um and the register was at
x 886 um, next to the first read-mux level in the gap between the columns.
Repair then put a ``buf_1`` at every ``A_DOUT`` pin, because the SRAM
Liberty gives the pins a ``max_capacitance`` of ``6.4e-14`` in a file whose
unit is the picofarad. That figure is the 0.064 pF of the largest load in
the pins' delay tables, written in farads, and the timer reads it as zero.

All three parts are fixed:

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
worst SRAM read path (ns)                               +0.378          +1.270
buffers and inverters on ``A_DOUT`` nets                640 of 640      0 of 640
largest load on an ``A_DOUT`` net (pF)                  0.0067          0.0232
======================================================  ==============  ==============

The worst read after the change (``build/gardant_rx/final/sram_read_path.rpt``):

.. code-block:: text

   10.01 ^ u_sb[7].u_buffer.u_sram.g_1024.u_macro/A_DOUT[26] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
   10.19 ^ _101192_/Y (sg13g2_nor2b_1)
   10.35 ^ _101264_/X (sg13g2_a21o_1)
   10.35 ^ u_sb[7].u_buffer.u_sram.rdata[26]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   11.62   data required time
   1.270   slack (MET)

The largest load, counted on the slow SPEF with a short query of the final
database, is 36% of the 0.064 pF limit, so no pin needs a buffer.

Global-route overflow
---------------------

The overflow sat in two vertical passages. Capture lies in the west
corridor beside the sample pins, and its write data, address and controls
run up and down the corridor to both channels. The gap between the two
slot-buffer columns carries the wires between the channels past the macro
rows. Both were narrow for what crosses them: 60 um and 30 um.

Each change was judged at global route, on the same placement flow:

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

Margins by path group at the final stage of the release run of e3c8c49
(each corner on its own RC, ``build/gardant_rx/final/path_groups.rpt``), in ns:

======================  ==========  =========  =========
group                   setup slow  hold fast  hold slow
======================  ==========  =========  =========
register to register    +1.092      +0.139     +0.402
SRAM read               +1.270      +1.741     +4.827
SRAM write              +3.584      +0.073     +0.265
input to register       +1.538      +0.060     +0.219
register to output      +2.382      +0.136     +0.412
bridge crossing         +3.704      +0.260     +0.714
scan shift              +2.033      +0.104     +0.293
======================  ==========  =========  =========

Two groups are within 0.1 ns of the hold bar at the fast corner: input to
register and SRAM write. Each was repaired to the 0.03 ns margin
on top of the 0.05 ns uncertainty, against the same RC that sign-off uses,
and they hold because what the flow reads at the fast corner is what
sign-off reads (the comparison is in the results below). The clock-pin slew
of the own clock report is at most 0.138 ns at slow and 0.058 ns at fast on
``clk_core`` (at ``u_reg.u_file.sent_count[0][5]``), and 0.048 and 0.021 ns
on ``pclk``, in the release run of e3c8c49.

Hold cells by the group of the worst fast-corner hold path through each
(``hold_cells.rpt``):

======================  ======  =======  =======
group                   before  5ec57ca  e3c8c49
======================  ======  =======  =======
SRAM write              1,297   1,300    1,424
scan shift              88      895      480
input to register       192     100      218
register to register    1       8        1
all                     1,578   2,303    2,123
======================  ======  =======  =======

The SRAM inputs keep about the same count, although their registers now
stand at the pins. The scan-shift cells grew: the chains are stitched by
location, and they now join the registers at the SRAM pins, whose clock is
the ungated branch, to neighbours on gated branches, so a shift from an
early to a late clock needs delay. A cell that sits before a fork counts
once, under the group of its worst path, so cells move between groups from
one layout to the next; the shares of e3c8c49 were not traced further.

Placement
---------

The target density was a fixed 0.60, while the cells fill about 34% of the
free rows, so the placer packed them to the west and left the east side of
the logic region bare. It is now the cells' share of the free rows plus
0.06 (0.40 in this run).

.. image:: closure_layout.png
   :width: 600

Scan enable and reset release in test mode
------------------------------------------

Before 614a4e6 no mode timed the scan-enable network. The functional
constraints hold ``scan_en`` at 0 and the shift constraints held it at 1, so
the net to every scan flop's enable pin was a constant in both, and the
layout stages cut ``scan_en`` from ``pclk``, so chain 7's enable was timed
nowhere. The shift constraints also exempted both reset pins from hold,
which removed the removal check at every flop that a reset pin reaches
past the bypassed synchronizers.

* The shift mode (``constraints/shift.sdc``) holds ``test_mode`` at 1 and
  leaves ``scan_en`` free, with the tester's window, 0 to 10 ns after each
  25 MHz edge, on both clocks. Shift (``scan_en`` high) and capture
  (``scan_en`` low) are then both timed, and so is the enable itself at
  every scan flop. Its hold check from the ``pclk`` window to the
  ``clk_core`` flops is cut, with its reason in a comment: each clock's
  flops are held against their own window.
* ``rst_core_n`` and ``presetn`` take the same window on their own clocks,
  so recovery and removal are checked at every flop that they clear in test
  mode. The sign-off configuration gives the resets' synchronizer crossing
  to the functional mode alone, a crossing entry of its own for the bypass
  in the shift mode, and the tester's port budget.
* The layout stages leave ``scan_en`` free, with a budget on each clock and
  the cross-clock paths through it cut (5ec57ca), so that repair builds and
  holds the scan-enable tree on both clocks.
* The layout stages also give both resets the tester's earliest arrival and
  lift the functional hold exemption (1472da0), so that hold repair meets
  removal. Before that, a rebuild missed removal at the core reset
  synchronizer's two flops by 47 ps at slow: their clock arrives 0.21 ns
  after the mean from which the window counts. The same commit inserts the
  ``rst_core_n`` port buffer by name and keeps it with ``dont_touch``, since
  the port buffering passed the port over and timing repair removed a
  buffer put in by name; that was the one item that failed the run at
  3ecc0b7.

Shift-mode figures of the base revision's release run at e3c8c49
(``build/signoff/gardant_rx/timing/shift/``), in ns:

==========================================================  ==========  ==========
figure                                                      slow        fast
==========================================================  ==========  ==========
worst setup, every path of the mode                         +3.839      +7.622
worst hold, recovery and removal included                   +0.227      +0.063
worst setup from ``scan_en`` (``clk_core`` flops)           +24.676     +27.561
worst setup from ``scan_en`` (``pclk`` flops)               +24.159     +27.428
worst recovery from ``rst_core_n``                          +19.457     +25.512
worst removal, group asynchronous (``presetn`` at its       +0.825      +0.309
synchronizer)
==========================================================  ==========  ==========

The five worst removal paths of the asynchronous group at each corner are
``presetn``'s, so every removal check from ``rst_core_n`` has more than the
last row. The sign-off electrical check passed 19 of 19 items, the port
buffers included.

Last routing marker
-------------------

The sign-off run with ``--record`` at 1472da0 passed every check but one
item of the routing check, in both revisions:

.. code-block:: text

   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/Metal1: 1 in build/signoff/gardant_rx/routing/violations.txt:
                clknet_leaf_4__000685_ at 2032.870 1816.710 um

The output pin of ``sg13g2_buf_4`` is a ring on Metal1. The router ran the
clock net's Metal1 wire inside the ring between two vias and patched the
gaps between wire and ring, but left a 25 nm slot between the wire's top
edge and a patch. The router's own checker passes the patch; sign-off's
check, OpenROAD's checker on the final DEF in three tilings, finds the slot
in each. Rerouting the net in place laid the same patches, and moving the
buffer one site east or west left the slot in one of the three tilings
(OpenROAD's checker on a box around the pin, run by hand on the rerouted
DEFs). The repair stage now ends with a scripted ECO that gives the cells
in ``routing_swaps`` (flow/settings.tcl) another master and routes their
nets again: this buffer becomes ``sg13g2_buf_2``, whose output pin is a
plain bar. The same hand check then found no marker at the pin in any of
the three tilings, in either revision, and the final stage's worst slacks
did not move.

Sign-off runs
-------------

Each run below is ``make signoff`` or ``make release`` in a fresh clone with
an empty build folder and home folder, ``THREADS=8``.

=================  ==========================  ===========================  ===========================
commit             run                         base                         ECO
=================  ==========================  ===========================  ===========================
3ecc0b7            ``--record``                FAIL: electrical,            FAIL: the same
                                               ``port_buffers``
                                               (``rst_core_n``)
1472da0            ``--record``                FAIL: routing, one Metal1    FAIL: the same
                                               spacing
e3c8c49            ``--record``                stopped: out of memory       **SIGNOFF PASS**, 31 passed
e3c8c49            ``make release``            **SIGNOFF PASS** under       stopped: out of memory;
                                               ``--release``, 31 passed     run again alone, see
                                                                            runs/release.rst
d2ddb26            ``--record``                **SIGNOFF PASS**, 30 passed  **SIGNOFF PASS**, 31 passed
3ab5d32            ``make release``            **SIGNOFF PASS** under       **SIGNOFF PASS** under
                                               ``--release``, 31 passed     ``--release``, 32 passed
=================  ==========================  ===========================  ===========================

The ``--record`` run and the release run at e3c8c49 were started side by
side. Their DRC and LVS steps ran out of the machine's 47 GB, and the kernel
stopped the base's sign-off of the first and, when the release run went on
alone, the ECO's sign-off, whose base ran beside it. ``make signoff`` now
starts the ECO's sign-off only when the base's has ended. With that change,
the ``--record`` run at d2ddb26 and the release run at 3ab5d32, each alone
on the machine, went through whole and exited with 0; the layout and every
figure are those of e3c8c49. The figures of the release run and its verdicts
are in runs/release.rst.
