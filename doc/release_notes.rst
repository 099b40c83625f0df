Gardant-RX 1.0.1 release notes
==============================

Release 1.0.1 hands two revisions of ``gardant_rx`` to chip integration: the
base revision and its functional ECO, which rounds channel estimates to
nearest with saturation in the channel-store write-back where the base
truncates them (eco/README.rst). They share outline, pins, power grid and
clock tree. How to place, connect, time and test the block is in the
Gardant-RX integration notes.

The release commit is 1d1867e. Every figure below comes from one release
run on a clean clone of that commit with an empty home folder::

    make release THREADS=8

It rebuilt both revisions from the sources, ran the own checks, built the
hand-off views, and ran the sign-off command with the release bars on each
revision, where an open item fails, the ECO's after the base's. It exited
with 0 after 5,554 s (runs/release_1_0_1.rst).

Changes from 1.0
----------------

Release 1.0.1 changes no function, target, limit, floorplan or port. The
views, netlists and layouts of both revisions differ from 1.0's.

- The functional ECO routes only its own 64 nets with every other wire of
  the base held, its sign-off freezes the grid-only layers and bounds the
  rerouted nets at 64, and ``make eco-wiring-check`` compares every supply
  and clock net's wiring with the base.
- The clock tree uses no ``buf_4``, and every ``buf_4`` output notch is
  blocked on Metal1 during detailed routing, in place of a swap of one
  instance by name.
- From the clock tree on, the layout times the functional and the shift
  mode of the committed constraint files at both corners. The timing models
  are written from ``constraints/func.sdc`` as committed, less the boundary
  drive and load, so ``scan_en`` has no arc in them (it had in 1.0).
- Every clock gate is open while the core is in reset (RTL commit 2622beb),
  and seven testbench runs start from random or all-ones register values
  with both resets at their minimum length.
- The kit's extra DRC rules were run on the release GDS (below).

What ships
----------

==================================  ============================================  ===========================================
item                                base                                          ECO
==================================  ============================================  ===========================================
abstract, timing models (slow,      ``views/gardant_rx/``                         ``views/gardant_rx-eco/``
fast), SDC of both modes
routed netlist (``gzip -n``)        ``build/gardant_rx/views/handoff/``, built    ``build/gardant_rx-eco/views/handoff/``,
                                    by ``make handoff``, not committed            built by ``make eco-handoff``, not committed
merged GDS, final DEF, SPEF         ``build/gardant_rx/final/``, built by         ``build/gardant_rx-eco/final/``, built by
(nominal, slow, fast)               ``make final``, not committed                 ``make eco-final``, not committed
==================================  ============================================  ===========================================

The GDS holds the kit's cell and SRAM layouts, and the project commits no
netlist or layout database, so these files are delivered from the build
folder of the release run and identified by the checksums below.

Verdicts
--------

==============  =====================  =====================  ======================================
revision        verdict                checks passed          source
==============  =====================  =====================  ======================================
base            SIGNOFF PASS           31 passed              last line of
                                                              ``signoff run signoff/gardant_rx.toml
                                                              --release``
ECO             SIGNOFF PASS           32 passed              last line of ``signoff run
                                                              signoff/gardant_rx.toml -D variant=eco
                                                              -D name_suffix=-eco --release``
==============  =====================  =====================  ======================================

Only SIGNOFF PASS is signed off. The own checks of both revisions (floorplan
and ECO room, insertion delay and port skew, scan flush, four-state reset,
idle power, and for the ECO its unit test, equivalence proofs and the
supply and clock wiring check against the base) passed in both revisions.

Targets and figures
-------------------

"Sign-off" names a figure or item of the revision's ``report.json`` in
``build/signoff/gardant_rx/`` or ``build/signoff/gardant_rx-eco/``.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 16 24

   * - target (hand-off sheet)
     - limit
     - base
     - ECO
     - source
   * - core clock setup at slow, 1.08 V, 125 C, 5% OCV, 0.30 ns uncertainty
     - slack >= 0
     - +1.296 ns
     - +1.296 ns
     - sign-off ``setup_slack_ns``
   * - hold at slow and fast, 50 ps uncertainty, both modes
     - slack >= 0
     - +0.062 ns
     - +0.062 ns
     - sign-off ``hold_slack_ns``
   * - scan shift at 25 MHz: setup, hold, recovery, removal
     - slack >= 0
     - +4.021, +0.062, +21.557, +0.073 ns
     - the same
     - sign-off slack, items ``*/shift/*``
   * - APB clock 50 MHz, asynchronous, modes func and shift
     - timed, crossings bounded
     - pass
     - pass
     - sign-off slack, crossings, constrained
   * - port budgets (4.5, 5.0, 8 ns)
     - as locked
     - pass, sdc 23 of 23
     - pass, sdc 23 of 23
     - sign-off sdc
   * - full scan
     - every chain shifts
     - FLUSH PASS, 8 chains
     - FLUSH PASS, 8 chains
     - ``make scan-flush``, ``make eco-own-checks`` (``FLUSH`` lines)
   * - outline 1.4:1, starting utilization 52%
     - die as frozen
     - 3,158.4 x 2,264.2 um, 57.1%
     - 3,158.4 x 2,264.2 um, 57.1%
     - sign-off ``die_width_um``, ``die_height_um``, ``utilisation_pct``
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
     - no signal above Metal5
     - pass, routing 6 of 6
     - pass, routing 6 of 6
     - sign-off routing
   * - static IR drop per rail
     - 3%
     - VDD 0.0615%, VSS 0.0592%
     - VDD 0.0615%, VSS 0.0592%
     - sign-off ``ir_drop_pct``, items ``drop/VDD``, ``drop/VSS``
   * - core-clock insertion delay
     - 3.0 ns at slow
     - 2.574 ns slow, 1.098 ns fast
     - 2.574 ns slow, 1.098 ns fast
     - ``make own-checks``, ``make eco-own-checks`` (``sinks`` lines)
   * - idle standard-cell power
     - 15% of full load
     - 10.48%
     - 10.48%
     - ``make idle-power``, ``make eco-idle-power`` (``IDLE_POWER`` line)
   * - burst throughput (2,500 cycles at two ACS units, 4,400 at one; the design has one)
     - 4,400 cycles
     - 4,228 cycles
     - 4,228 cycles
     - sign-off ``bench_burst_cycles``
   * - soft bits of eight carriers within 400 us
     - 40,320 cycles
     - 35,264 cycles
     - 35,264 cycles
     - sign-off ``bench_latency_cycles``
   * - size
     - as locked
     - 89,199 synthesized, 83,347 logic
     - 89,753 synthesized, 83,801 logic
     - sign-off ``synth_cells``, ``logic_cells``
   * - ECO: macros, pins, grid and clock tree frozen, at most 150 cells added or moved
     - 150 cells
     -
     - 47 cells added, 0 moved, removed or resized; frozen 8 of 8 with TopMetal1 and TopVia1; 64 nets rerouted (goal at most 64); ``eco wiring check: PASS``
     - sign-off frozen, ``goals:cells_added``, ``goals:nets_rerouted``, ``make eco-wiring-check``
   * - ECO proved equal to the changed RTL
     -
     -
     - EQUIVALENT in modes replace and strict; sign-off equiv 6 of 6
     - ``make eco-equiv``, sign-off equiv
   * - DRC, LVS, antennas
     - no marker
     - pass: drc 3 of 3, lvs 12 of 12, antenna 1 of 1
     - pass: the same
     - sign-off drc, lvs, antenna
   * - DRC with the kit's extra rules
     - no marker
     - main rules and extra parts 1, 2, 3 and 5: 0 markers; parts 0 and 4 did not end
     - extra parts 1, 2 and 5: 0 markers; main rules and parts 0, 3 and 4 did not end
     - ``make drc-extra`` (runs/release_1_0_1.rst)
   * - testbench, coverage, mutants, gate-level simulation
     - as locked
     - pass: lines 99.7%, branches 99.3%, mutants 100% and 90.0%
     - pass: lines 99.7%, branches 99.2%, mutants 100% and 85.0%
     - sign-off bench, coverage, mutants, gatesim
   * - committed views equal the rebuilt ones
     - Liberty within 1%, others exact
     - pass, 5 of 5
     - pass, 5 of 5
     - sign-off rebuilt

View checksums
--------------

SHA-256 of each delivered file, from ``build/gardant_rx/views/checksums.sha256``
and ``build/gardant_rx-eco/views/checksums.sha256``, which ``make handoff`` and
``make eco-handoff`` write. The committed views equal the built ones (sign-off
rebuilt check), so their sums hold for ``views/`` too.

Base revision (``build/gardant_rx/views/checksums.sha256``)::

    962df348bcecc901f3f95b6562710c54c0b7f61dd9cf7d2c9fe7e81e7dead5c4  gardant_rx.lef
    f78e44592a1967b9862edc3d72a309b39b5080603fd80e08df5fd415e403e75f  gardant_rx_slow.lib
    f52979033670026f8f25ae9a10fd84724df8a68c85abb8d039dacf17ed804849  gardant_rx_fast.lib
    a78735305cd1b1a4dd8f791de4da9a6630ed17358b59fd372a3a1789fb16dade  gardant_rx.v.gz
    f4a961d4a233208ec998b0f7ba2b04a0c81858b75189a71477be30f8a519d115  gardant_rx_func.sdc
    40ef2a1510b897a2f3f7b0b17b8048d2e0b3a93fa5aa6894f734aa8ef6417cd7  gardant_rx_shift.sdc
    d6a4fe8f56c2f37c5b92ac6419abd007179d19ab48295f7a12c1915a23f03e51  gardant_rx.gds
    47096a8a2ceba7bb137e0f9380543b67423bf99caee867016cbfd2d26a4d8699  gardant_rx.def
    abe498f698a5771dac1cd8e007e0b38cfaf918db323340ef8470cd8f1127e70b  gardant_rx.spef
    96163f42fde5592313611de4625afaeeb1d3faa02de6154531544113a61411da  gardant_rx_slow.spef
    6b8b80e56263b687be51c64a44c70ad7bc8cce8027b3904b6c273c0bc3d59785  gardant_rx_fast.spef

ECO revision (``build/gardant_rx-eco/views/checksums.sha256``)::

    11d69df2f014a88f1cb02114ec267a097635a7a7b80d93fcf12fa572e154981f  gardant_rx.lef
    7cd73e08dd87ca3905c7eea951de935b7d07a77890614aaf6f6a1d00e1e864cf  gardant_rx_slow.lib
    4f4de7229208b65dc06826569207116198d4546557ee9888d47dfc332378d04d  gardant_rx_fast.lib
    13d0dd8625a6b42e69267180c6b62d69eb444b1e6f16b717a8c8177e211b8175  gardant_rx.v.gz
    3fcab5c6d6049a7d3d177d1bc72ec98d0eb70a52f951db5d331b7d9143cdd7c1  gardant_rx_func.sdc
    eba909a03863d7eab8b4bc3c6dcf44568c03dd14f39a44ad308b7e2c4f041c07  gardant_rx_shift.sdc
    3df83d541c18b980f73ec07020a138cf04b44071d52de46ead84881d15b57133  gardant_rx.gds
    8eef1c7ddd25f7bfdeb117cde0bc98592b366724cf0099d5b084d80c01915786  gardant_rx.def
    c4f5d2eb2601b3b6bc0020bb61d06e58250d2433e749339e212e0b05e69e54ca  gardant_rx.spef
    43dec4f1ee12028c89e20eff4cf84731d041cee685deabd3a991d6142953b338  gardant_rx_slow.spef
    2c41e8558d76d9dad2d015f9377c1ab36b7cfc5ed5cf2db2917485f3d69f96d6  gardant_rx_fast.spef

The GDS is written without time stamps, and the flow runs with a fixed
thread count, so a rebuild of the release commit is meant to give the same
bytes in every file.

Open items
----------

None in the sign-off command's terms: the release commit has no
``signoff/pending``, and the release bars allow nothing open. The project's
own open point is the DRC with the kit's extra rules, whose parts 0
(front-end rules) and 4 (latch-up) did not end on the release GDS within the
release work (runs/release_1_0_1.rst, section Extra DRC rules).

Known weaknesses
----------------

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a core reset starts from
  an identity covariance, and at a 0 dB interferer it can lose many bits.
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four.
- The release's DRC runs without density, the SRAMs are black boxes to DRC
  and LVS, and the kit's extra rules were run only in part (table above).
- The rtl check rests on random cycles where its proof is incomplete
  (911 of 38,988 compare points in the base, sign-off rtl notes).
- 1,400 hold cells sit on paths into the SRAMs, over the specification's
  budget of 1,000, and 650 on scan-shift paths (final stage of the release
  run).
- The kit has one extraction rules file, so the corner SPEFs are the
  nominal extraction with scaled capacitance.
- The mutants that survive are listed with their reasons in tb/README.rst
  (2 survivors in the base draw and 3 in the ECO's).
- The testbench's random start values repeat one 32-bit word over wide
  vectors, so the eight carriers' registers start alike.
- The idle-power windows come from the workload's feed of one sample a cycle
  only, and power is measured at the typical corner only.
- The SRAMs' BIST ports are tied off, so no chip-level memory test reaches
  them, and no scan test patterns are delivered.

Rebuilding
----------

The project needs the tools named in tools/README.rst, the IHP SG13G2 kit
under ``$PDK_ROOT`` and the open flow's platform files under ``$FLOW_HOME``.
From a clean checkout of the release commit::

    make release THREADS=8

rebuilds both revisions and their views, and ends with the checksums above.
Each sign-off run fails its rebuilt check if a committed view differs from
the one just built. To renew the committed views after a layout change,
``make views-commit`` writes both sets into ``views/``, which are then
committed before the release run.
