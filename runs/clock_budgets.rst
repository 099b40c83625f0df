Clock budgets on the release 1.1 layout
=======================================

A review of the clock plan of release 1.1 found three faults (design
review, cases 36 to 38): the SRAM lead band was held on late arrivals
alone, the timing models carried the SRAM branch as their shortest clock
path, and the shift hold budget was neither measured per hop nor enforced.
The fixes were tried on the final database, DEF and SPEF of the release run
of 56b47b7, with the scripts of this commit run directly on those files,
because ``make`` would first rebuild the layout from the sources. No layout
stage was rebuilt for them apart from the final stage below.

SRAM lead band
--------------

``flow/clock_report.tcl`` took the lead as the late arrival at the
registers less the late arrival at ``A_CLK``. A hold check at a macro input
takes the early arrival at the register, and the two clock paths share
nothing past the port, so the check saw more lead than the hold check has.
The band's low edge also left out the 0.03 ns hold repair margin. The
script now holds the early register arrival less the late ``A_CLK``
arrival (the hold lead) to the low edge, and the late register arrival less
the early ``A_CLK`` arrival (the setup lead) to the high edge. The
specification derives the band again (Memories, SRAM clock lead).

On the 1.1 layout, worst macro of each column:

==============================  ===============  ===============
figure                          slow             fast
==============================  ===============  ===============
old lead, late less late        1.141 to 1.330   0.454 to 0.560
old band                        0.74 to 3.40     0.29 to 1.70
hold lead, lowest               0.937            0.370
setup lead, highest             1.425            0.601
new band                        0.79 to 3.40     0.33 to 1.70
==============================  ===============  ===============

Both corners pass, and the ECO's final DEF gives the same leads to the
last digit. At fast the hold lead keeps only 0.04 ns above the low edge. Line of the fast report for the worst macro::

  u_sb[7].u_buffer.u_sram.g_1024.u_macro/A_CLK  0.389 to 0.430 ns,  225 registers 0.800 to 0.990 ns, lead 0.370 to 0.601 ns

To see the check fail just inside the old band, a copy of the script added
load to the leaf net of ``u_sb[7]``'s clock pin at the fast corner until
its late arrival reached 0.584 ns (0.660 pF on ``clknet_leaf_0_clk_sram``,
which drives that pin alone), 0.30 ns behind its earliest register by the
old measure. The load also slows the pin's clock edge to 0.297 ns, which a
later branch would not, but the arrivals are what the check reads.

================================================  ================================================
check                                             result
================================================  ================================================
old script and band (0.29 ns)                     ``lead 0.299 to 0.405 ns``, ``clock report: pass``
this commit (0.33 ns)                             ``FAIL outside the band: ... lead 0.215 to
                                                  0.461 ns``, ``clock report: 1 faults``
================================================  ================================================

Timing models
-------------

The slow model's ``clk_core`` had clock tree paths from 0.881 ns, the SRAM
branch, to 2.190 ns at a 0.1 ns clock slew, and the integration notes gave
only the maximum. ``flow/views.tcl`` now cuts the SRAM branch's root
buffer before it writes the model, so that the tree paths span the
registers alone, and the integration notes say that the chip balances to
the register tree (Clocks, SRAM clock branch). Each corner's session reads
that corner's Liberty alone (four files in each log).

=====================================  ===============  ===============
``clk_core`` tree paths at 0.1 ns      slow             fast
=====================================  ===============  ===============
1.1 models                             0.881 to 2.190   0.411 to 0.952
models of this commit                  1.978 to 2.190   0.844 to 0.952
=====================================  ===============  ===============

The new models differ from the 1.1 ones only in the four tables of
``min_clock_tree_path`` (``diff`` of the Liberty files), and
``flow/check_views.py`` passed on them with the abstract, the netlist and
the DEF of the release run.

Shift skew and hold-cell budgets
--------------------------------

``flow/scan_skew.tcl`` (``make scan-skew``) walks every scan link back
from its SCD pin through buffers and hold cells to the launching flip-flop,
and takes the hop's skew as the late arrival at the capturing clock pin
less the early arrival at the launching one, less the late-early difference
at the last clock cell that both paths share. On the worst hop the timer's
own path report agrees::

  0.80 ^ u_sch.chain_prepare$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
  0.96 ^ u_wcb.prepared_burst$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
 -0.02   clock reconvergence pessimism
  0.16   slack (MET)

0.96 - 0.80 - 0.02 = 0.14 ns, and the script gives 0.138 ns. Both reports,
shift mode:

===========  ======  ==========  ======  ==========  =======  ===========
corner       kind    hops        skew    mean skew   hold     worst hold
                                 max                 cells    slack
===========  ======  ==========  ======  ==========  =======  ===========
fast         leaf    9,821       0.003   0.000       0        0.175
fast         gate    2,084       0.099   0.014       3 on 1   0.116
fast         earlier 69          0.089   0.026       6 on 5   0.126
fast         later   66          0.138   0.070       21 on 14 0.095
slow         leaf    9,821       0.003   0.000       0        0.503
slow         gate    2,084       0.224   0.035       3 on 1   0.403
slow         earlier 70          0.198   0.073       17 on 12 0.454
slow         later   65          0.318   0.153       10 on 7  0.355
===========  ======  ==========  ======  ==========  =======  ===========

The kinds between gate groups follow each corner's mean arrivals, which do
not order the groups alike at both corners. The links between flip-flops
carry 30 hold cells. The final stage counts 32 in its scan shift group,
which also takes cells on paths from the scan inputs and to the
``scan_en`` pins. The specification (Scan, Chain order) draws the
lock-up latch decision from these figures.

``flow/path_groups.tcl`` now fails the final stage when a group's hold
cells pass the budget in ``flow/settings.tcl`` (``HOLD_CELL_BUDGET``
overrides it), and removes the stage's database. The final stage was run
twice on a copy of the release run's routed database, in a build folder of
its own:

==============================================  ======  ===================================================
budgets                                         exit    stage log
==============================================  ======  ===================================================
as set (SRAM write 1,000, scan shift 50)        0       ``hold cells: sram_write 0, budget 1000``,
                                                        ``hold cells: scan_shift 32, budget 50``
scan shift lowered to 20                        1       ``Error: final.tcl, 43 hold cells: scan_shift 32
                                                        over its budget of 20``, no ``gardant_rx.odb``
==============================================  ======  ===================================================

The passing run gave the release run's figures: 114 hold cells, hold
+0.061 ns at fast and setup +0.953 ns at slow in the functional mode.

Not run
-------

- ``make own-checks``, ``make views`` and ``make scan-skew`` as make
  targets, the ECO revision's views, scan skew and final stage, its
  own checks other than the clock report, and the sign-off command. Each script was run on its own with the build's
  variables set as the Makefile sets them.
- The committed views in ``views/`` were not renewed, so until ``make
  views-commit`` writes them from the next layout, the sign-off rebuilt
  check will find the ``min_clock_tree_path`` tables of both models
  changed.
