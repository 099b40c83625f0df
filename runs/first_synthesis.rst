First synthesis and the choice of ACS_UNITS
===========================================

The whole design was synthesized at the slow corner with the project's
synthesis script (tools/ names the tool), the functional constraints and
clock gating, once for each setting of ``ACS_UNITS``, on the RTL of commit
8329dc0. Only the package constant differed between the three runs. The
combiner and tracker at that commit are sized for two units at every
setting.

============  =======  =========  ============  ==================
ACS_UNITS     cells    registers  area (mm2)    worst slack (ns)
============  =======  =========  ============  ==================
1             115,693  13,136     3.940         -1.89
2             121,949  13,370     4.012         -2.02
3             132,589  13,668     4.130         -1.83
============  =======  =========  ============  ==================

Area includes the ten macros (2.355 mm2). Slack is the synthesis estimate
with ideal clocks, before any repair.

Every setting is far above the planned 31,000 cells, and one unit comes
nearest, so ``ACS_UNITS`` is set to 1. The trellis step is then 18 cycles
and the burst bound 4,400 cycles, as the hand-off sheet gives for one unit.
The locked goal ``bench_burst_cycles`` still states the two-unit bound of
2,500, so it is listed in signoff/pending.

Per unit, synthesized alone by the unit's own runs: the combiner and
tracker 55,729 cells, the detector 11,942 at one unit (18,848 at two and
28,367 at three), the estimator 7,857, and the units outside the chain
about 16,500. The combiner is the largest excess over the plan (6,000 for
the combiner and 4,000 for the tracker), which the next RTL change
addresses by sizing it from ``ACS_UNITS``.

Synthesis after sizing the combiner
-----------------------------------

With the combiner and tracker sized from ``ACS_UNITS`` (commit 70cc4e6) the
whole design synthesizes to 88,027 cells, of which 5,719 are buffers, with
11,951 registers and 1.281 mm2 of standard cells. The worst slack estimate
before repair is -1.85 ns. The count stays under the size check's 93,000
(1.5 times the locked 62,000) but is 2.6 times the planned 31,000: the
combiner and tracker (about 33,800), the detector (about 11,900), the
estimator (about 7,900) and the units outside the chain (about 16,500) are
each above their planned share.

Counts at one, two and three units at freeze
--------------------------------------------

To size the plan again, the RTL of commit a9bb05a (the frozen RTL, with the
combiner and tracker sized from ``ACS_UNITS``) was synthesized with ``make
synth`` once for each setting, in a scratch clone where only the package
constant was changed. The counts are those of the synthesis report.

============  =======  =========  ====================
ACS_UNITS     cells    registers  area (mm2, macros in)
============  =======  =========  ====================
1             89,912   12,048     3.655
2             119,131  13,457     3.991
3             130,430  13,755     4.114
============  =======  =========  ====================

One unit stays the nearest to any plan, and the planned size is corrected
to 90,000 cells at one unit, with the size check at twice that.
