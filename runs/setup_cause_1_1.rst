Setup loss of release 1.1
=========================

The worst setup of release 1.1 at sign-off is +1.117 ns at slow, where
1.0.1 had +1.296 ns. The release record and the README put the 0.18 ns down
to the register tree's 0.14 ns leaf slew aim, on the same combiner path. The
earlier runs did not bear that out. With the aim and the SRAM branch on
1.0.1's chains the flow's final stage lost 0.03 ns, the chains restitched by
clock branch lost 0.42 ns on their own, and the worst path had moved with
the placement:

=====================  =========  ===============  ======  ========  ==========
run                    commit     chains           SRAM    leaf      setup,
                                                   branch  slew aim  final (ns)
=====================  =========  ===============  ======  ========  ==========
scan_order (strips)    f5a5886    by location      no      own       +1.161
scan_order (branch)    d0df81a    by clock branch  no      own       +0.742
sram_branch            60e6953    by location      yes     0.14 ns   +1.132
release 1.1            56b47b7    by clock branch  yes     0.14 ns   +0.953
=====================  =========  ===============  ======  ========  ==========

Run
---

To see what the aim does on the 1.1 placement, we built the clock tree and
every later stage of 56b47b7 again from the placed database of the release
build, once with the builder's own slew aim (no ``-max_slew``, as in 1.0.1)
and once with the release settings as a control. Both ran with
``THREADS=4`` in build folders of their own. The control's final DEF has the
same SHA-256 as the release run's (``38ab36fb...``), so the thread count
plays no part. Without ``-max_slew`` the SRAM branch also loses its 0.12 ns
aim, but that branch touches none of the paths below. Sign-off's slack
check (``--only slack``) then ran on the final layout of the own aim.

===============================================  ====================  ====================
figure                                           0.14 ns (release)     builder's own aim
===============================================  ====================  ====================
register tree by the builder: latency, skew      2.197 to 2.291 ns,    2.500 to 2.582 ns,
                                                 93 ps                 82 ps
largest clock slew at a register (builder)       140 ps                99 ps
clock buffers (buf_16, buf_8, buf_4, buf_2)      2,347 (134, 225,      1,999 (119, 670,
                                                 466, 1,522)           1,153, 57)
setup, func, slow: clock-tree stage              +0.828 ns             +0.662 ns
setup, func, slow: global route, after repair    +0.237 ns             +0.102 ns
setup, func, slow: final stage                   +0.953 ns             +0.563 ns
setup, func, slow: sign-off                      +1.117 ns             +0.733 ns
hold cells, of them on scan-shift paths          114, 32               122, 41
===============================================  ====================  ====================

The figures come from each build's ``cts.log`` (``CTS-0901`` lines), cell
names in the clock-tree DEF, the stages' ``timing.rpt``, ``hold_cells.rpt``
and sign-off's ``setup/func/slow_1p08V_125C`` item. The worst paths at
sign-off are::

   release:  1.1175 ns, u_wcb.u_engine.column[0]$_DFFE_PP0P_/Q to u_wcb.u_engine.g_three.operand_a_sum[28]$_DFFE_PP_/D
   own aim:  0.73309 ns, u_wcb.u_cov.product_diagonal$_DFFE_PP_/Q to u_wcb.u_cov.stage[7][62]$_DFFE_PP_/D

Three register paths of the combiner and tracker, timed on each final
database with its extracted wires at slow in the flow:

============================================================================  =========  =========
path                                                                          0.14 ns    own aim
============================================================================  =========  =========
``u_wcb.u_engine.column[0]`` to ``u_wcb.u_engine.g_three.operand_a_sum[28]``  +0.95 ns   +0.93 ns
``u_wcb.u_cov.product_diagonal`` to ``u_wcb.u_cov.stage[7][62]``              +1.74 ns   +0.56 ns
``u_wcb.operand_w_re[0][4]`` to ``u_wcb.product[0][0][29]``                   +1.26 ns   +1.18 ns
============================================================================  =========  =========

Cause
-----

The aim does not cost setup. On the same placement the builder's own aim
gives 0.38 ns less at sign-off and 0.39 ns less in the flow. The combiner
path that limits the release is within 0.02 ns in both builds. With the
own aim the tracker's path becomes the worst. Its launch clock is 0.25 ns
later on the deeper tree, and the repair left it a different data path, in
which an ``xor2_1`` drives a net with a 0.93 ns slew (0.84 ns of delay).
The aim changes which path the repair leaves worst, not the clock edges'
cost.

The fall from 1.0.1 came with the chains restitched by clock branch. They
change global placement, because the scan wires within each gate group pull
its flip-flops together, and they moved the combiner's and the tracker's
registers. Alone they took the final stage from +1.161 to +0.742 ns
(runs/scan_order.rst). The release, with the SRAM branch and the 0.14 ns
aim on top, ends at +0.953 ns in the flow and +1.117 ns at sign-off. The
README, the release notes and the release record now say so. No setting
changed.

Not run
-------

The own-aim build ran no other sign-off check and no own check, and its
SRAM clock leads were not measured. Its latest register sink in the flow is
2.66 ns at slow (``latency.rpt``). Neither build was run with the restitched
chains undone on the 1.1 settings, so the share of the SRAM branch in the
+0.742 to +0.953 ns is not separated from that of the aim.
