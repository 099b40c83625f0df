Gardant-RX 1.1 release notes
============================

Release 1.1 hands two revisions of ``gardant_rx`` to chip integration: the
base revision and its functional ECO, which rounds channel estimates to
nearest with saturation in the channel-store write-back where the base
truncates them (eco/README.rst). They share outline, pins, power grid and
clock tree. How to place, connect, time and test the block is in the
Gardant-RX integration notes.

The release commit is 56b47b7. Every figure below comes from one release
run on a clean clone of that commit with an empty home folder::

    make release THREADS=8

It rebuilt both revisions from the sources, ran the own checks, built the
hand-off views, and ran the sign-off command with the release bars on each
revision, where an open item fails, the ECO's after the base's. It exited
with 0 after 5,970 s (runs/release_1_1.rst).

Changes from 1.0.1
------------------

Release 1.1 changes no function, target, limit, floorplan, port or RTL. The
views, netlists and layouts of both revisions differ from 1.0.1's.

- The ten SRAM clock pins hang on a branch of their own from the clock
  port, so they lead the registers at their pins by 1.14 to 1.33 ns at slow
  and 0.45 to 0.56 ns at fast, inside the band that the specification
  derives (Memories, SRAM clock lead). ``make own-checks`` fails a pin
  outside the band. Hold cells on paths into the SRAMs fell from 1,400 to 0.
- The scan chains are stitched by clock branch after the tree. Hold cells
  on shift paths fell from 650 to 32, within the specification's budget of
  50 (Scan, Chain order), with no lock-up latch. Chain lengths are as in
  1.0.1.
- ``buf_4`` is back in the clock tree, with a leaf slew aim of 0.14 ns at
  slow chosen from measured clock power. The clock network takes 15.71 mW
  at the workload (21.58 mW in 1.0.1, 18.36 mW in 1.0), and the block
  74.66 mW (81.88 mW).
- The mean clock arrival at the registers is 2.125 ns at slow and 0.902 ns
  at fast (2.297 and 0.994 ns in 1.0.1), and the chip balances its clock to
  it (integration notes, Clocks). The timing models do not carry that
  figure. Their ``clk_core`` clock tree paths run from 0.881 ns, the SRAM
  branch, to 2.190 ns at slow and from 0.411 to 0.952 ns at fast (at a
  0.1 ns clock slew), so a chip flow that takes the block's insertion delay
  from these models must use the maximum path, which lies within 0.07 ns
  of the mean. Models written by later
  releases leave the branch out.
- Each reset's minimum is given as 11 ``clk_core`` cycles (109.1 ns) and 5
  ``pclk`` cycles (100 ns), where 1.0.1's documents called both 100 ns.
- ``make signoff`` and ``make release`` check the committed IR feed points
  against each revision's final DEF, and the ``buf_4`` notch blockage is
  read from the cell's pin shapes.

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

.. include:: figures/verdicts.rst

Only SIGNOFF PASS is signed off. The own checks of both revisions (floorplan
and ECO room, insertion delay and port skew, scan flush, four-state reset,
idle power, and for the ECO its unit test, equivalence proofs and the
supply and clock wiring check against the base) passed in both revisions.
The own checks include the SRAM clock lead against its band at both
corners.

Targets and figures
-------------------

"Sign-off" names a figure or item of the revision's ``report.json`` in
``build/signoff/gardant_rx/`` or ``build/signoff/gardant_rx-eco/``.

.. include:: figures/targets.rst

The table is written by ``flow/release_figures.py`` from the sign-off
reports and own-check logs of the release run, which its title names. The
kit's extra DRC rules ran apart from it (section Open items).

View checksums
--------------

SHA-256 of each delivered file, from ``build/gardant_rx/views/checksums.sha256``
and ``build/gardant_rx-eco/views/checksums.sha256``, which ``make handoff`` and
``make eco-handoff`` write. The committed views equal the built ones (sign-off
rebuilt check), so their sums hold for ``views/`` too.

Base revision (``build/gardant_rx/views/checksums.sha256``)::

    ffc9b5e756bbfd3521907a87a422b55794c5157b4d53f7b597abde04f9d9b29d  gardant_rx.lef
    23b89ffe9a81e0610241ea97fdccb53ff426411b8a4e4cfcd8a5017da1a6e1d2  gardant_rx_slow.lib
    3ac6cfb30c26ca322e7b8c945b300d33c593be46ebb5729aee2fc9511ffd972f  gardant_rx_fast.lib
    cdb1d28a57b671dd75042329425129e207031e64d0065e76fed32ad2d989cec1  gardant_rx.v.gz
    f4a961d4a233208ec998b0f7ba2b04a0c81858b75189a71477be30f8a519d115  gardant_rx_func.sdc
    40ef2a1510b897a2f3f7b0b17b8048d2e0b3a93fa5aa6894f734aa8ef6417cd7  gardant_rx_shift.sdc
    588e42a0059c8604531908a19526009a1ed02f1a430ac57d3cf9f7a332d4c8ea  gardant_rx.gds
    38ab36fbf28f5edaf4c577e48deccd58d37aaf1e2a842c798bc8122355a17c2f  gardant_rx.def
    3bbce01881e588cd372285006be2ed47b79a4970c83e7494f73bba9da158a340  gardant_rx.spef
    402b48dbfd18a65d0fb3042beea095e543d8bba59ad65cc5ddb2a839119f6723  gardant_rx_slow.spef
    50399d9cae1b8e7562a2bcde7bb93c1fe2cedc2760606322758a31196fcec223  gardant_rx_fast.spef

ECO revision (``build/gardant_rx-eco/views/checksums.sha256``)::

    7b6cd1bd0bbe001516d4e89b6fcebbce20303b23a2ca6dacd4daa3dee0b4e1cb  gardant_rx.lef
    88d253b16c4ffeac092a3e6864831f9af220433070cf662a123cfd811e0d7a8c  gardant_rx_slow.lib
    0eb16792ec9c909df78a4a104d372b06b87d66d215f22cf73c42ad56f077c4cc  gardant_rx_fast.lib
    c7e592bf1e064fbf02f1057263af2a52e21134fad854f769ad8f0ab089755efa  gardant_rx.v.gz
    3fcab5c6d6049a7d3d177d1bc72ec98d0eb70a52f951db5d331b7d9143cdd7c1  gardant_rx_func.sdc
    eba909a03863d7eab8b4bc3c6dcf44568c03dd14f39a44ad308b7e2c4f041c07  gardant_rx_shift.sdc
    9d66e8a8bd29f7b89af1af1b9aaf6bdb910d3a3f7f230e0807877c058ac7aaed  gardant_rx.gds
    812d45ccb0f0dacad6971af3a3a508789f8d52d281c79582da7111863dc82024  gardant_rx.def
    33cd118f21f2f620411758c02067b86da8ed04cc8938d5256e17575208b4d30b  gardant_rx.spef
    cf43466994b5c9a340a7451b5d28ece7a80ea4754bf698f85dfbaba13960b560  gardant_rx_slow.spef
    31691174cdea295148a1fae93276b3fb460d8344a63a81151f2a6d25170f112f  gardant_rx_fast.spef

The GDS is written without time stamps, and the flow runs with a fixed
thread count, so a rebuild of the release commit is meant to give the same
bytes in every file.

Open items
----------

None in the sign-off command's terms: the release commit has no
``signoff/pending``, and the release bars allow nothing open. The project's
own open point is the DRC with the kit's extra rules (runs/release_1_1.rst,
section Extra DRC rules): at 14:23, on the base GDS the main rules and extra parts 0, 1, 2, 3 and 5 ended with no marker; extra part 4 had not ended after up to 4 h 11 min, and on the ECO GDS the main rules and extra parts 1, 2, 3 and 5 ended with no marker; extra parts 0 and 4 had not ended after up to 1 h 37 min. A part that did not end is not a pass.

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
  and LVS, and the kit's extra rules had not all ended (table above).
- The rtl check rests on random cycles where its proof is incomplete
  (911 of 38,988 compare points in the base, sign-off rtl notes).
- The scan order is taken from clock arrivals before routing, so the
  shift hold budget holds for the total, not for each hop.
- The worst register-to-register setup fell by 0.18 ns at sign-off, from
  +1.296 to +1.117 ns. It came with the restitched scan chains, which moved
  the combiner's registers in placement, and not with the 0.14 ns leaf slew
  aim, which gives 0.38 ns more than the builder's own aim on the same
  placement (runs/setup_cause_1_1.rst).
- The kit has one extraction rules file, so the corner SPEFs are the
  nominal extraction with scaled capacitance.
- The mutants that survive are listed with their reasons in tb/README.rst
  (3 survivors in each revision's draw). The testbench is locked for this
  release, so the base draw's new survivor got no test.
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
