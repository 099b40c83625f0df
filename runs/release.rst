Release run of 1.0
==================

``make release THREADS=8`` ran in a fresh clone of commit e3c8c49 with an
empty build folder and an empty home folder, on a machine with 15 cores and
47 GB. It rebuilt both revisions from the sources, ran every own check,
wrote the hand-off views and their checksums, and ran the sign-off command
with ``--release`` on each revision.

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
     - ``make release``, 2,802 s in all
   * - ``gardant_rx-eco``
     - stopped by the kernel (out of memory) in its DRC and LVS step, while
       the base's ran beside it
     - ``make release``
   * - ``gardant_rx-eco``
     - ``SIGNOFF PASS gardant_rx-eco: 32 passed; not applicable: levels, faults``
     - ``signoff run signoff/gardant_rx.toml -D variant=eco -D
       name_suffix=-eco --release``, alone, on the same build folder,
       2631 s

``make release`` therefore exited with 2; its log reads ``Killed`` where
the ECO's sign-off stopped. Every check that the stopped run had finished
(lock to power, 23 checks) had passed. The second ECO run is the same
command on the same build folder; it rebuilds nothing. ``make signoff`` now
starts the ECO's sign-off only after the base's has ended (Makefile, target
``signoff``), so the two DRC and LVS steps no longer overlap; the release
target was not run again with that change.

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
holds the ``--record`` runs at 1472da0 (base) and e3c8c49 (ECO); each lay
within the allowed 2%, and the slacks, power, cell area and wire length
equal the recorded values to the digits recorded.

Excerpts
--------

Base revision, sign-off log (``build/gardant_rx/signoff_run.log``):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 582 s
   PASS  slack        42 of 42 items passed, 584 s
   PASS  routing      6 of 6 items passed, 1245 s
   PASS  ir           2 of 2 items passed, 1476 s
   PASS  lvs          12 of 12 items passed, 1852 s
   PASS  drc          3 of 3 items passed, 2161 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gardant_rx: 31 passed; not applicable: frozen, levels, faults

Worst setup path of the base at the slow corner, final stage
(``build/gardant_rx/final/path_groups.rpt``): register to register, +1.092
ns, ``u_wcb.u_engine.count_a[0]`` to
``u_wcb.u_engine.g_three.operand_a_sum[27]``. Worst hold at the fast corner
in sign-off: +0.063 ns, in both modes.

Insertion delay of ``clk_core`` (own clock report): latest sink 2.583 ns at
slow and 1.111 ns at fast, against 3.0 ns.

Layout picture of the base revision of this run (``make picture
PICTURE_STAGE=final`` on the run's build folder): runs/closure_layout.png.

Rebuilt views and reproducibility
---------------------------------

The rebuilt check of each revision held the committed views to the ones the
run built: the abstracts and SDCs equal to the byte, the Liberty models with
no entry differing. The ``--record`` run at e3c8c49, a second clean clone
of the same commit built at the same time, wrote the same eleven checksums
in each revision as this run (views, netlist, GDS, DEF and the three SPEF).

The view check (``flow/check_views.py``, unchanged in this release) failed,
as it should, on models written while the layout constraints' reset change
of 1472da0 was first tried without the line in flow/views.tcl that keeps
the resets' hold exemption in the models: "2 ports differ from their
clocking, presetn has hold_rising from pclk; rst_core_n has hold_rising
from clk_core", at both corners.

Not covered by this run: a second ``make release`` with the sequenced
``make signoff``. CI (``.ci/run``) passed separately on a clean clone of
a0b45d9, the commit that records this run, in 517 s.
