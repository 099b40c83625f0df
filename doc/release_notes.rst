Gardant-RX 1.2.1 release notes
==============================

Release 1.2.1 hands three revisions of ``gardant_rx`` to chip integration:
the base revision, its functional ECO, which rounds channel estimates to
nearest with saturation in the channel-store write-back where the base
truncates them (eco/README.rst), and ``gardant_rx-metal``, which makes the
same change on the base's spare cells in metal and vias alone. They share
outline, pins, power grid and clock tree, and the metal revision shares
every placed cell of the base. How to place, connect, time and test the
block is in the Gardant-RX integration notes.

The release commit is b52da37. Every figure below comes from one release
run on a clean clone of that commit with an empty home folder::

    make release THREADS=8

It rebuilt the three revisions from the sources, ran the own checks, built
the hand-off views, and ran the sign-off command with the release bars on
each revision, where an open item fails: the base, then the ECO, then the
metal revision. The run ended SIGNOFF PASS for all three (30, 31 and 31
checks passed), every own check passed, and ``make release`` exited with 0
(runs/release_1_2_1.rst). The clone had no copy of the specification's
locked files beside it, so sign-off's lock check was not applicable in the
run; run in the working checkout at the release commit, it passed for each
revision.

Changes from 1.2
----------------

Release 1.2.1 changes no target, limit, floorplan or port, and at one ACS
unit, the configuration that is laid out, no function. Its netlists,
layouts, abstracts, timing models and functional-mode SDC are those of 1.2,
byte for byte (release 1.2: commit 82c3196).

- From two ACS units the weight engine's divider takes four quotient bits a
  cycle and its normalization all sixteen values in one cycle. Every weight
  job of the combiner, the seed jobs of the forward half and of a prepared
  burst included, then ends within the block that the chain gives it, and
  at two units the data words of a half leave 20 cycles apart at every
  block boundary, where in 1.2 the first word of a block from the second
  on could wait longer (specification, Sizing and throughput, Weight pace).
  Synthesized at two units, the design has 122,974 cells against 1.2's
  118,470 (runs/pace_two_units.rst); it is not laid out at two units.
- Three unit tests are new: ``make unit-wcb2``, ``make unit-engine`` and
  ``make unit-div``. Each failed on the RTL of 1.2.
- The routed netlist of each revision was proved equal to the changed RTL
  (runs/release_1_2_1.rst, Same layout as 1.2).
- The interface states what bits outside the register fields read and what
  writes to them do, that both counts of CNT wrap, when the burst-done bit,
  LAST and the bursts-sent count change, what STAT's chain-busy bit and
  queue count cover, that ``irq`` follows IRQ & IRQEN within one
  ``clk_core`` and three ``pclk`` cycles, that an access phase lasts at most
  9 ``pclk`` cycles at the functional clocks, that ``pclk`` may stop between
  transfers, and which transfer that starts near the end of the core reset
  is served normally. The integration notes repeat the last.
- The specification calls g_0 the main tap, nearly real, as the design
  keeps its imaginary part.
- Known weaknesses: the stored covariance seed against an interferer whose
  channel changes from frame to frame (below).
- The shift-mode SDC's comment above the ``scan_en`` hold exception no
  longer quotes an arrival figure; the shift-mode SDC of each revision
  differs from 1.2's by that comment alone.

What ships
----------

==================================  ======================================  ======================================  ======================================
item                                base                                    ECO                                     metal revision
==================================  ======================================  ======================================  ======================================
abstract, timing models (slow,      ``views/gardant_rx/``                   ``views/gardant_rx-eco/``               ``views/gardant_rx-metal/``
fast), SDC of both modes
routed netlist (``gzip -n``)        ``build/gardant_rx/views/handoff/``,    ``build/gardant_rx-eco/views/``         ``build/gardant_rx-metal/views/``
                                    ``make handoff``                        ``handoff/``, ``make eco-handoff``      ``handoff/``, ``make metal-handoff``
merged GDS, final DEF, SPEF         ``build/gardant_rx/final/``,            ``build/gardant_rx-eco/final/``,        ``build/gardant_rx-metal/final/``,
(nominal, slow, fast)               ``make final``                          ``make eco-final``                      ``make metal-final``
masks that differ from the base                                             12: Activ, GatPoly, Cont, Metal1 to     9: Metal1 to Metal5, Via1 to Via4
                                                                            Metal5, Via1 to Via4
==================================  ======================================  ======================================  ======================================

The GDS holds the kit's cell and SRAM layouts, and the project commits no
netlist or layout database, so the netlists, GDS, DEF and SPEF are
delivered from the build folder of the release run and identified by the
checksums below. The mask names are the kit's layer names (eco/README.rst,
Mask list), to be confirmed with the foundry when the order is placed.

Verdicts
--------

.. include:: figures/verdicts.rst

Only SIGNOFF PASS is signed off. Every own check of the release run passed.

Targets and figures
-------------------

"Sign-off" names a figure or item of the revision's ``report.json`` in
``build/signoff/gardant_rx/``, ``build/signoff/gardant_rx-eco/`` or
``build/signoff/gardant_rx-metal/``.

.. include:: figures/targets.rst

The table is written by ``flow/release_figures.py`` from the sign-off
reports and own-check logs of the release run, which its title names. The
kit's extra DRC rules ran apart from it (section Open items).

View checksums
--------------

SHA-256 of each delivered file, from ``views/checksums.sha256`` of each
revision's build folder, which ``make handoff``, ``make eco-handoff`` and
``make metal-handoff`` write in the release run. The committed views equal
the built ones (sign-off rebuilt check), so their sums hold for ``views/``
too.

Base revision (``build/gardant_rx/views/checksums.sha256``)::

    5b4198d104063e3996b89f8e763fbee04c3fa9be5949a76159642736f07e6d13  gardant_rx.lef
    8c22ef94a4de4555c7abead1dba6ab779c80d985b5528a1f1a08c0e8a14d51a0  gardant_rx_slow.lib
    3d500f5aad700466b9268316f098f2111c5dcfdb3c9e2dc8907f9cc5800a6650  gardant_rx_fast.lib
    902ca8a522c7e9ea56173ff8db7204277430b3521761ae4dae4af168749b77e4  gardant_rx.v.gz
    f4a961d4a233208ec998b0f7ba2b04a0c81858b75189a71477be30f8a519d115  gardant_rx_func.sdc
    89bfb50720013eabeb9e9e7682bc60f40c6663f9164e53d701acc3e018ed55ef  gardant_rx_shift.sdc
    2de9313ce989907d2d066d4786f6eaf9d1329417abeb9d7520fb4832f83dfe15  gardant_rx.gds
    0f03b50a70a3f08c0fec4a7d0f1b8ba58e653409c03973be5b3827cca36499b0  gardant_rx.def
    0338e529580948e91d6f68fe3cb2d3ed30f7c9203c6525bcff3ddf827892af8b  gardant_rx.spef
    545bf29c8ac8c593fe2fcfbd57071f565031e6a065e351d02e7a8065940e35ee  gardant_rx_slow.spef
    a3a60152e1cc02254df30e7363bdf82616e45f47a33cf034a109c6ee1407127d  gardant_rx_fast.spef

ECO revision (``build/gardant_rx-eco/views/checksums.sha256``)::

    c77fd873f7385159b16a2bdaa09e9ca900a4f3dea6b1f24f5a0ba7c940ead5d4  gardant_rx.lef
    2893db0ae83e504fe1b91e8aa2d98c5b08d4ad545a63130747066251477710d4  gardant_rx_slow.lib
    51a21abc7f4591a6e12a20e23ca953a69bac20cf56556fd36bed41413522282a  gardant_rx_fast.lib
    d5e73e8128f67aa91497823483761ea10b089edc8033e89579f523e313ec50b8  gardant_rx.v.gz
    3fcab5c6d6049a7d3d177d1bc72ec98d0eb70a52f951db5d331b7d9143cdd7c1  gardant_rx_func.sdc
    dfb79ae37c80a3995756929283397cf510f4efce97bff9c2f23bab88471708f5  gardant_rx_shift.sdc
    dbd41ed8c82179555035f089f7c0a8e8fb8ffae866d74c4b515defe5cf2f3786  gardant_rx.gds
    0303ed7069ddea77f3faeed5ef3d0fea40e7f310007ee642d7f1a95c7a49e980  gardant_rx.def
    ca00944b501e3206b92153b3cc73c8bd145211385eb8d03efafbcff10236557b  gardant_rx.spef
    d6983880562a3d85ea48067bc4bd68abcf7e690b4421f50baae6045f194e8f71  gardant_rx_slow.spef
    496de55159eb953f0e776ef3c42871028f8b5156c0e9b3460fcf71c36e295773  gardant_rx_fast.spef

Metal revision (``build/gardant_rx-metal/views/checksums.sha256``)::

    202720384ba7ac80c0198d9d87c8924cbd578ab4043fe3ccdab3547e33620c59  gardant_rx.lef
    ca87f015178b23e101aa7a92d1722f5d4797809012d6bf72f60bffbffd7e2e5e  gardant_rx_slow.lib
    9bfcb689429b61b9abbab2d389d3c0f8f38eac7744126d424086e6edc66a853d  gardant_rx_fast.lib
    c279378d7b92b302411321bb14557540289e7b8578fc13e0955db89acd3375e9  gardant_rx.v.gz
    91a73e3fcf17c7c33108b1c98fade0fa5fed1469b3ed71ee331fe2b74fecbfd5  gardant_rx_func.sdc
    4aa9265815959a2a3ec698ea8adc40774fa75f3b04c0501eb6d5d37a719c5b52  gardant_rx_shift.sdc
    bb07b853e4ce4d78b70a12e9d21d3b3d00d59dc780ef925fa0765ee4f0f35877  gardant_rx.gds
    32e7b1a130a70816ceda64537a3c011df1257e0d9b39b15cf2b8c7dd6f6c4d38  gardant_rx.def
    c28317060578866a8fbca2256475c20a29af151f41121f84751c7232dc1ef2f7  gardant_rx.spef
    f109244060b5590b857bf96cffe892a00a4bf6597728b01d9153bcae2efb6801  gardant_rx_slow.spef
    09494735ba495b61b6d1e4950c0a587e05d031e155f0cee30cf7ab9f83b104ad  gardant_rx_fast.spef

The GDS is written without time stamps, and the flow runs with a fixed
thread count, so a rebuild of the release commit is meant to give the same
bytes in every file.

Open items
----------

- The DRC with the kit's extra rules, which the release run leaves out. On each
  revision's GDS the main rules, the wells and extra parts 1, 2, 3 and 5
  ended with no marker, and extra parts 0 and 4 have ended on none: on the
  base GDS, run for 1.2 on the same file, they had not ended after 4 h 30
  min, and on the ECO's and the metal revision's they were stopped
  unended after 3 h 9 min and 2 h 47 min
  (runs/release_1_2_1.rst and runs/release_1_2.rst, sections Extra DRC
  rules).

Known weaknesses
----------------

- The soft values are close to hard decisions, because survivors usually
  merge within the decision delay of 8.
- The first burst of a carrier and timeslot after a core reset starts from
  an identity covariance, and at a 0 dB interferer it can lose many bits.
- The stored covariance describes the previous frame's interference, so
  against an interferer whose channel changes from one frame to the next the
  stored seed can lose more bits than the identity seed. With an interferer
  6 dB below the wanted user and new channels in every frame, 36 of 80
  bursts from the stored seed lost more than 4 of their 432 bits (881 bits
  in all, 70 at worst), against 4 bursts (90 bits, 38 at worst) from the
  identity seed (runs/seed_study.rst, ``python3 model/seed_study.py``).
- A kept channel estimate carries the previous frame's carrier phase.
- Below about -20 dBFS input the weights saturate.
- The combiner and tracker keep pace at one and two ACS units, but not at
  three or four.
- One spare cluster serves the middle of each unit, and in the tracker and
  the combiner only 13% and 21% of the registers lie within reach of any
  cluster, so a late change there may need a new base (specification,
  Floorplan, Spare cells). A tie spare counts as an added cell once a
  change connects it, so constants come from spare gates with tied inputs.
- The release's DRC runs without density, the SRAMs are black boxes to DRC
  and LVS, and the rtl check rests on random cycles where its proof is
  incomplete (sign-off rtl notes).
- The kit has one extraction rules file, so the corner SPEFs are the
  nominal extraction with scaled capacitance.
- The mutants that survive are listed with their reasons in tb/README.rst.
  The testbench is locked, so survivors get no new test.
- The testbench's random start values repeat one 32-bit word over wide
  vectors, so the eight carriers' registers start alike.
- The idle-power windows come from the workload's feed of one sample a cycle
  only, and power is measured at the typical corner only.
- The SRAMs' BIST ports are tied off, so no chip-level memory test reaches
  them, and no scan test patterns are delivered.

Release 1.2, changes from 1.1
-----------------------------

Release 1.2 changes no function, target, limit, floorplan, port or RTL. The
views, netlists and layouts of the base and the ECO differ from 1.1's.

- The base carries ten sets of 95 spare cells, each input tied low through
  a tie cell of its own, one set at the channel-store write-back and one in
  each of nine units (specification, Floorplan, Spare cells). They take
  16,819.5 um2 and 0.17 uW of leakage, and no spare flip-flop is on the
  clock tree.
- ``gardant_rx-metal`` is new. A wafer lot of the base held before the first
  metal can be finished as it with the nine metal and via masks of Metal1 to
  Metal5 and Via1 to Via4 made again (eco/README.rst, Mask list).
  ``gardant_rx-eco`` still needs a new base mask set (Activ, GatPoly and
  Cont differ).
- The clock tree's leaves aim at a slew of 0.16 ns at slow (0.14 ns in
  1.1). On the spare-cell placement the old aim made a register tree of
  2,433 buffers and took the clock network to 15.87 mW, over 1.1's
  15.71 mW. The new aim makes 1,898 buffers, and the clock network takes
  15.00 mW (runs/release_1_2.rst, Clock power).
- Three ``sg13g2_buf_8`` stand between the clock port and the register
  tree, so the registers' clock arrives about 0.3 ns later at slow than it
  would and the SRAMs lead them inside the band that the specification now
  derives with the derates (Memories, SRAM clock lead). The latest register
  sits at 2.525 ns at slow.
- The timing models leave the SRAM branch out, so their ``clk_core`` clock
  tree paths span the registers alone (integration notes, Clocks).
- The figure tables of these notes, the integration notes and the README
  are written from the release run's reports by ``flow/release_figures.py``.

Release 1.1, changes from 1.0.1
-------------------------------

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

Rebuilding
----------

The project needs the tools named in tools/README.rst, the IHP SG13G2 kit
under ``$PDK_ROOT`` and the open flow's platform files under ``$FLOW_HOME``.
From a clean checkout of the release commit::

    make release THREADS=8

rebuilds the three revisions and their views, and ends with the checksums
above. Each sign-off run fails its rebuilt check if a committed view
differs from the one just built. To renew the committed views after a
layout change, ``make views-commit`` writes the three sets into ``views/``,
which are then committed before the release run.
