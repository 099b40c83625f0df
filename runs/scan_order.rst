Scan chains by clock branch
===========================

Release 1.0.1 carries 650 hold cells on scan shift paths. Its chains were
stitched by location (serpentine strips ten rows high) after the first
global placement, so consecutive flip-flops often hang on different clock
gates. We traced every scan link of the 1.0.1 layout back from its SCD pin:
621 of the 646 hold cells on the links sit on hops between two gate groups,
although these are only 1,523 of the 12,040 hops. Such a hop carries the 5%
derate of both clock paths from near the root, which no common path removes,
and that takes most of the 0.20 ns of margin a shift hop has at the fast
corner (specification, section Chain order).

None of these cells comes from the clock-tree stage. With placement
estimates every shift hop of 1.0.1 has at least 0.059 ns of hold slack there.
They are added by the repair on the global routes (674 hold cells in all at
that stage) and on the extracted wires, where the groups' arrivals move
against each other by up to 0.06 ns.

Fix
---

The chains are now stitched by clock gate after the first global placement,
and stitched again by clock branch right after the tree is built and before
the repair against it. Both orders visit 320 um tiles in serpentine order,
keep each gate group of a tile in one stretch, and join the stretches of one
gate across tile borders. After the tree, a gate group's leaves follow one
another, and the groups of a tile go by their fast-corner clock arrival,
latest first. The second stitching reconnects the SCD pins and the pins that
drive the scan outputs, and removes the repair buffers left without loads.
It stops the stage if any other pin has changed its net, or if a pin that
now takes a chain's last flip-flop drives anything but its scan output.

Results
-------

Both layouts were built with ``make final THREADS=4`` from the same
synthesized netlist and the clock-tree settings of the flow, the stitching
of 1.0.1 from commit f5a5886 in a separate build folder. That build gave the
same hold-cell counts at every stage as the release build. Hops are counted between
consecutive flip-flops of a chain, and "into a later group" by the fast-corner
clock arrival at the clock-tree stage. Wire is the Manhattan distance from a
Q pin to the next SCD pin.

===============================================  ===============  ================
figure                                           1.0.1 (strips)   by clock branch
===============================================  ===============  ================
hops on one leaf                                 4,939            10,124
hops between leaves of one gate                  5,578            1,781
hops between gate groups                         1,523            135
of them into a later group                       756              58
scan wire, flip-flop to flip-flop                441 mm           382 mm
scan wire with the links to the ports            475 mm           420 mm
chain lengths                                    6 x 1,702,       same
                                                 1,697 and 139
lock-up latches                                  0                0
hold cells added at the clock-tree stage         1,350            1,394
hold cells on shift paths there                  2 (scan_en)      1 (scan_en)
hold cells added at global routing               674              233
hold cells added at route repair                 124              32
hold cells, final                                2,156            1,665
scan shift group, final                          650              49
SRAM write group, final                          1,400            1,581
input to register group, final                   99               20
register to register group, final                7                15
clock buffers, leaf buffers                      2,944, 2,386     1,977, 1,568
setup slack at slow, final (flow)                +1.161 ns        +0.742 ns
hold slack at fast, final (flow)                 +0.062 ns        +0.049 ns
core-clock insertion delay, slow and fast        2.574, 1.098 ns  2.573, 1.099 ns
===============================================  ===============  ================

The group of a hold cell is that of the worst fast-corner hold path through
it (the final stage's ``hold_cells.rpt``). Traced back from every SCD pin and
scan output, 48 hold cells sit on scan links:

=================================================  ======  ================
hop                                                hops    hold cells
=================================================  ======  ================
into a later gate group                            58      23 on 16 hops
into an earlier gate group                         77      9 on 6 hops
between leaves of one gate                         1,781   14 on 7 hops
on one leaf                                        10,124  0
from a scan input to the first flip-flop           8       2 on 1 hop
=================================================  ======  ================

Three more lie on paths to ``scan_en`` pins (SCE), and a few cells on the
links have their worst path elsewhere, so the group counts 49. The budget of
60 holds either way. Some of
the 650 cells of 1.0.1 were shared: 284 of them were launched from SRAM
input registers (slot-buffer holding registers, channel-store and capture
write data), where a cell on the register's output can serve both its SRAM
pin and its scan link. Now that these registers are chained within their own
gate group, their scan links need no cell and such cells count in the SRAM
write group, which grew by 181. The total is the fairer figure, and it fell
by 491 cells.

Fewer leaf buffers are needed because global placement now sees the scan
wires within each gate group and keeps the group's flip-flops closer. The
worst setup slack fell by 0.42 ns and now lies on a register path in the
combiner (``u_wcb.u_cov.product`` to ``u_wcb.u_cov.stage``), whose registers
moved with the placement. Shift mode was met after every repair at both
corners.

Checks
------

On this layout, ``make check-floorplan`` and ``make own-checks`` passed (eight
chains, 1,702 flip-flops on chains 0 to 5, 1,697 on chain 6, 139 on chain 7,
none ending on a synchronizer's first stage). ``make scan-flush`` passed on
the final netlist through all eight chains. ``make equiv`` proved the placed
netlist equal to the RTL, and the same two proofs run on the final netlist
were equivalent too.

The first build of the restitching was not. The walk from a scan output
back to the last flip-flop went on through repair buffers that also drove
functional loads, and the reconnection moved the input of one such buffer,
``load_slew24388``, to another flip-flop. The equivalence proof of the
clock-tree netlist found the difference at three registers behind it. The
walk now stops at a buffer that has other loads. Both checks of the
restitching were seen to stop the clock-tree stage on a faulty copy: the
check of the pins that take a chain's end on the old walk ("load_slew24553
drives more than scan_out[5]"), and the check of the other pins on a copy
that disconnected one D pin after stitching ("restitching moved 1 pins that
are not scan pins").

The sign-off command's timing group was run on this layout
(``--only slack,clocks,corners,parasitics``, on its own extraction) and
passed all four checks:

===================================  ===============  ================
sign-off figure                      1.0.1 release    by clock branch
===================================  ===============  ================
setup slack, func, slow              +1.296 ns        +0.860 ns
hold slack, worst of both modes      +0.062 ns        +0.051 ns
setup slack, shift, slow             +4.021 ns        +4.266 ns
port skew, clk_core at slow          0.077 ns         0.099 ns
===================================  ===============  ================

Not run: the rest of the sign-off command (DRC, LVS, antennas, power, IR,
electrical, equivalence and the bench among them), the functional ECO on
this layout, its checks, the hand-off views and the extra DRC rules.
