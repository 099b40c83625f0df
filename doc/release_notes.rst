Gardant-RX 1.0 release notes
============================

Release 1.0 hands two revisions of ``gardant_rx`` to chip integration: the
base revision and its functional ECO, which rounds channel estimates to
nearest with saturation in the channel-store write-back where the base
truncates them (eco/README.rst). They share outline, pins, power grid and
clock tree. How to place, connect, time and test the block is in the
Gardant-RX integration notes.

The release commit is 3ab5d32. Every figure below comes
from one release run on a clean clone of that commit with an empty home
folder::

    make release THREADS=8

It rebuilt both revisions from the sources, ran the own checks, built the
hand-off views, and ran the sign-off command with the release bars on each
revision, where an open item fails, the ECO's after the base's. It exited
with 0 after 5,594 s (runs/release.rst). The layout was last changed at
e3c8c49; an earlier release run of that commit, whose ECO sign-off ran out
of memory beside another run, is also recorded there.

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
idle power, and for the ECO its unit test and equivalence proofs) gave
a pass in every one, in both revisions.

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
     - +1.232 ns
     - +1.232 ns
     - sign-off ``setup_slack_ns``
   * - hold at slow and fast, 50 ps uncertainty
     - slack >= 0
     - +0.063 ns
     - +0.063 ns
     - sign-off ``hold_slack_ns``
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
     - 3,158.4 x 2,264.2 um, 56.8%
     - 3,158.4 x 2,264.2 um, 56.9%
     - sign-off ``die_width_um``, ``die_height_um``, ``utilisation_pct``
   * - signals on Metal1 to Metal5, grid on Metal5 and TopMetal1
     - no signal above Metal5
     - pass, routing 6 of 6
     - pass, routing 6 of 6
     - sign-off routing
   * - static IR drop per rail
     - 3%
     - VDD 0.074417%, VSS 0.071917%
     - VDD 0.074417%, VSS 0.071917%
     - sign-off ``ir_drop_pct``, items ``drop/VDD``, ``drop/VSS``
   * - core-clock insertion delay
     - 3.0 ns at slow
     - 2.583 ns slow, 1.111 ns fast
     - 2.583 ns slow, 1.111 ns fast
     - ``make own-checks``, ``make eco-own-checks`` (``sinks`` lines)
   * - idle standard-cell power
     - 15% of full load
     - 11.23%
     - 11.23%
     - ``make idle-power``, ``make eco-idle-power`` (``IDLE_POWER`` line)
   * - burst throughput
     - as locked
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
     - 89,902 synthesized, 84,183 logic
     - 89,048 synthesized, 83,227 logic
     - sign-off ``synth_cells``, ``logic_cells``
   * - ECO: macros, pins, grid and clock tree frozen, at most 150 cells added or moved
     - 150 cells
     -
     - 47 cells added, frozen 6 of 6
     - sign-off frozen, ``goals:cells_added``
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
   * - testbench, coverage, mutants, gate-level simulation
     - as locked
     - pass: lines 99.7%, branches 99.0%, mutants 96.7% and 90.0%
     - pass: lines 99.7%, branches 98.9%, mutants 96.7% and 90.0%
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

    2fa49dfd6f645f203e70c58bc6a9b24233011bc3e47807b7615f02fd4361e183  gardant_rx.lef
    fea37d6c1dddc66b3d2119f8fba296ca15e59cbe19c874915892d14bfb422548  gardant_rx_slow.lib
    acbe27d727824f0f74a3131dbb1cc2bfeadc2495e9198c4776b6a7906b350f4e  gardant_rx_fast.lib
    19fdfd3989b80f6738deb905f1964c06225631f886e061df7bed8a78361ab1c3  gardant_rx.v.gz
    f4a961d4a233208ec998b0f7ba2b04a0c81858b75189a71477be30f8a519d115  gardant_rx_func.sdc
    40ef2a1510b897a2f3f7b0b17b8048d2e0b3a93fa5aa6894f734aa8ef6417cd7  gardant_rx_shift.sdc
    2b06e5705773cf9eb3184c98f6dac337f19779950c74f2e2cfdf720cfd1d6651  gardant_rx.gds
    9ec40d303576c1780a046e42ee66f5c4f57f178746730b996e182e6f64819af7  gardant_rx.def
    6bb5b99739472cd4198e32acf4bba09d0e966ffcccf2bf1ac6f4f7c075522286  gardant_rx.spef
    1ccb76de50359d23b350e79a8bc071c054f5b811d235547a6801f76dae009654  gardant_rx_slow.spef
    3451626d21776b496bba5358f6990fba06ed59813955ec98ac736a337e5a5b4f  gardant_rx_fast.spef

ECO revision (``build/gardant_rx-eco/views/checksums.sha256``)::

    ba0d6855e98a6d045739e2969fe962932f1eb178dcf6bf38f16fe05bcdb9fa82  gardant_rx.lef
    c210e3eba22e51187dacf9fa614af67245c09f7fa9498a3325719b7f6d09e43d  gardant_rx_slow.lib
    ffc2c4d1f9b7557b4b661fa52536041c84339c3d3d0fcbd34fd9f2b315df4ccc  gardant_rx_fast.lib
    5bb1d4c4b539cf9c63780d95645966a325e2b4ae549637ff58132bba3b8fe925  gardant_rx.v.gz
    3fcab5c6d6049a7d3d177d1bc72ec98d0eb70a52f951db5d331b7d9143cdd7c1  gardant_rx_func.sdc
    eba909a03863d7eab8b4bc3c6dcf44568c03dd14f39a44ad308b7e2c4f041c07  gardant_rx_shift.sdc
    033f503409a8a21460ae823f8f3405a91af10cd1f42d57e52dab4cefe6c8e07a  gardant_rx.gds
    bdc0975974d187ea031462dcbc7cee09de969fd2593696da210a31dd4b9e8cc5  gardant_rx.def
    32ed79043480a7d4b0dff313ad70c83467823cf60119929eb121017859fb0b1d  gardant_rx.spef
    ae27113a6dbf86b88f91c57de1bdebfbb61d34fc3167c45a0e387590ee0e0c62  gardant_rx_slow.spef
    c23d73e3598025385253d944300b8633c0386b82a404d38cdb2e7d1715068e93  gardant_rx_fast.spef

The GDS is written without time stamps, and the flow runs with a fixed
thread count, so a rebuild of the release commit is meant to give the same
bytes in every file.

Open items
----------

None in the sign-off command's terms: the release commit has no ``signoff/pending``, and the release bars allow nothing open.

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
- DRC runs without the kit's extra rules and density, and the SRAMs are
  black boxes to DRC and LVS.
- The rtl check rests on random cycles where its proof is incomplete
  (898 of 38,991 in the base, 884 of 38,988 in the ECO compare points, sign-off rtl notes).
- 1,424 hold cells sit on paths into the SRAMs, over the specification's
  budget of 1,000, and 480 on scan-shift paths (final stage of the release
  run).
- Started from non-zero register values (sign-off's runs start from zeros),
  the testbench stops at time 0 on a detector assertion whose guard is
  itself a register, and at one random seed of five, register-file
  flip-flops behind closed clock gates keep their start values through the
  reset, since their RTL resets on a falling edge that the synchronizer's
  output, starting at 0, does not make. Both are of the simulation model;
  the kit's flip-flops reset on the level (tb/README.rst).
- The kit has one extraction rules file, so the corner SPEFs are the
  nominal extraction with scaled capacitance.
- The mutants that survive are listed with their reasons in tb/README.rst
  (3 survivors in the base draw and 3 in the ECO's).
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
