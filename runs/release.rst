Release run of 1.0
==================

``make release THREADS=8`` ran in a fresh clone of commit 3ab5d32 with an
empty build folder and an empty home folder, on a machine with 15 cores and
47 GB, with no other sign-off run beside it; the CI run of 3ab5d32 (574 s)
ran beside its first ten minutes. It rebuilt both revisions from the
sources, ran every own check, wrote the hand-off views and their checksums,
and ran the sign-off command with ``--release`` on each revision, the ECO's
after the base's had ended. It exited with 0 after 5,594 s.

Commit 3ab5d32 differs from e3c8c49, where the layout was last changed, in
the Makefile's sequencing of the two sign-off runs (cbbba73), in
runs/signoff.csv, and in documents and pictures; every view, netlist, GDS, DEF and SPEF
of this run has the same SHA-256 as in the e3c8c49 build (below).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - revision
     - last line of the sign-off run
     - run
   * - ``gardant_rx``
     - ``SIGNOFF PASS gardant_rx: 31 passed; not applicable: frozen, levels,
       faults``
     - ``make release``; its last check (drc) ended at 2,155 s
   * - ``gardant_rx-eco``
     - ``SIGNOFF PASS gardant_rx-eco: 32 passed; not applicable: levels,
       faults``
     - ``make release``; its last check (rtl) ended at 2,681 s

Own checks, both revisions: floorplan check and ECO room (8,821 um2 free in
the base, 8,388 um2 after the ECO), insertion delay and port registers,
scan flush (``FLUSH PASS, 8 chains``), four-state reset, idle power
(``IDLE_POWER idle_mw 8.144 load_mw 72.547 ratio_pct 11.23 limit_pct
15.00``), and for the ECO its unit test and both equivalence proofs
(``Verdict: EQUIVALENT`` in mode replace and in mode strict). All passed.

Figures
-------

================================================  ================  ================
figure (sign-off unless named)                    base              ECO
================================================  ================  ================
setup, worst slack (ns)                           +1.232            +1.232
hold, worst slack (ns)                            +0.063            +0.063
power, workload, typical (mW)                     78.62             78.67
IR drop, worst rail                               0.074%            0.074%
port skew, clk_core, func, slow (ns)              0.082             0.082
cell area (um2)                                   1,643,992         1,644,425
wire length (mm)                                  6843.78           6850.14
synthesized cells                                 89,902            89,048
cells added (ECO)                                                   47
burst cycles, latency of eight bursts             4,228, 35,264     4,228, 35,264
mutants caught, all and control                   96.7%, 90.0%      96.7%, 90.0%
idle power (own check)                            11.23%            11.23%
insertion delay, slow and fast (own check, ns)    2.583, 1.111      2.583, 1.111
free ECO room (um2)                               8,821             8,388
================================================  ================  ================

The record check compared every recorded figure with runs/signoff.csv, which
holds the ``--record`` run of both revisions at d2ddb26 (below); all 21 of
each revision lay within the allowed 2%, and the slacks, power, cell area
and wire length equal the recorded values to the digits recorded.

Excerpts
--------

Base revision, sign-off log (``build/gardant_rx/signoff_run.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 564 s
   PASS  slack        42 of 42 items passed, 570 s
   PASS  routing      6 of 6 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1407 s
   PASS  lvs          12 of 12 items passed, 1822 s
   PASS  drc          3 of 3 items passed, 2155 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gardant_rx: 31 passed; not applicable: frozen, levels, faults

ECO revision, sign-off output in the ``make release`` log:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 327 s
   PASS  frozen       6 of 6 items passed, 659 s
   PASS  routing      6 of 6 items passed, 1274 s
   PASS  lvs          12 of 12 items passed, 2031 s
   PASS  drc          3 of 3 items passed, 2370 s
   PASS  rtl          7 of 7 items passed, 2681 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gardant_rx-eco: 32 passed; not applicable: levels, faults

Worst setup path of the base at the slow corner, final stage
(``build/gardant_rx/final/path_groups.rpt``): register to register, +1.092
ns, ``u_wcb.u_engine.count_a[0]`` to
``u_wcb.u_engine.g_three.operand_a_sum[27]``. Worst hold at the fast corner
in sign-off: +0.063 ns, in both modes.

Insertion delay of ``clk_core`` (own clock report): latest sink 2.583 ns at
slow and 1.111 ns at fast, against 3.0 ns.

Layout picture of the base revision of this run (``make picture
PICTURE_STAGE=final`` on the run's build folder): runs/closure_layout.png,
the same bytes as the picture of the e3c8c49 build; the congestion picture
(``PICTURE_STAGE=grt``), runs/closure_congestion.png, is also unchanged.

Rebuilt views and reproducibility
---------------------------------

The rebuilt check of each revision held the committed views to the ones the
run built: the abstracts and SDCs equal to the byte, the Liberty models with
no entry differing. Three clean builds wrote the same eleven checksums in
each revision (views, netlist, GDS, DEF and the three SPEF): this run, the
``--record`` run at d2ddb26 and the earlier release run at e3c8c49.

The view check (``flow/check_views.py``, unchanged in this release) failed,
as it should, on models written while the layout constraints' reset change
of 1472da0 was first tried without the line in flow/views.tcl that keeps
the resets' hold exemption in the models: "2 ports differ from their
clocking, presetn has hold_rising from pclk; rst_core_n has hold_rising
from clk_core", at both corners.

Record run at d2ddb26
---------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean clone of
d2ddb26, alone on the machine, exited with 0 after 5,716 s: ``SIGNOFF PASS
gardant_rx: 30 passed`` and ``SIGNOFF PASS gardant_rx-eco: 31 passed``
(record not applicable while recording). It wrote runs/signoff.csv, which
3ab5d32 commits; against the file it replaced (base rows of 1472da0) only
the base's cell area changed, from 1.644e+06 to 1.64399e+06 um2.

Earlier release run at e3c8c49
------------------------------

``make release THREADS=8`` on a clean clone of e3c8c49, with a
``--record`` run of the same commit beside it, ended SIGNOFF PASS under
``--release`` for the base (31 passed, 2,802 s in all), but the kernel
stopped the ECO's sign-off in its DRC and LVS step when the two runs side
by side ran out of the machine's 47 GB, so ``make release`` exited with 2.
The same ``--release`` command run again alone on that build folder ended
``SIGNOFF PASS gardant_rx-eco: 32 passed`` (2,631 s). Since cbbba73,
``make signoff`` starts the ECO's sign-off only after the base's has ended,
and the run at 3ab5d32 above went through whole.

CI (``.ci/run``, empty home folder and environment) passed on a clean clone
of 3ab5d32 in 574 s.
