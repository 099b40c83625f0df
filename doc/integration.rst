Gardant-RX integration notes
============================

``gardant_rx`` is one flat hard block of the baseband chip, and one serves a
full eight-carrier site. It sits between the multicarrier down-converter,
which feeds it two-antenna samples on its west edge, and the channel decoder,
which takes its soft bits on the east edge. It is configured over APB on the
north edge. It holds ten SRAMs in a die of 3,158.4 x 2,264.2 um. The
ports and registers are specified in the Gardant-RX interface document, and
the function, floorplan and clocking in the Gardant-RX specification.

Three revisions ship with the same outline, pins, power grid and clock
tree. The section Revisions says which one to take. Every measured figure on this
page comes from the release run that the Gardant-RX release notes describe.
The tables of figures under Port budgets, Power, Test and Idle and full-load
power are written by ``flow/release_figures.py`` from that run's sign-off
reports and own-check logs, and the title of each names the run. The last
column of each table names the report that gives the figure. "Sign-off"
means the ``report.json`` of that revision's sign-off run
(``build/signoff/gardant_rx/``, ``build/signoff/gardant_rx-eco/`` and
``build/signoff/gardant_rx-metal/``), and the views check is
``flow/check_views.py`` at the end of ``make handoff``, ``make
eco-handoff`` and ``make metal-handoff``.

Pins
----

Signal pins lie on the edges below. Exact positions are in the abstract
(LEF view), and the die corner at the origin is the reference.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 12 24

   * - edge
     - ports
     - layer
     - pins
     - span of the pin centres
   * - west
     - ``smp_valid``, ``smp_data[63:0]``, ``smp_carrier[2:0]``, ``smp_slot[1:0]``
     - Metal3               
     - 70                   
     - y 1,032.2 to 1,232.1 um
   * - east
     - ``soft_valid``, ``soft_data[31:0]``, ``soft_ready``
     - Metal3               
     - 34                   
     - y 1,164.0 to 1,191.8 um
   * - north
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``
     - Metal2               
     - 84                   
     - x 1,931.3 to 2,195.3 um
   * - south
     - ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2               
     - 20                   
     - x 1,769.0 to 2,343.1 um

The layer, count and span of each edge come from the views check's line
``signal pins by edge and layer`` for the base revision, and the ECO's line
must read the same. Signals use Metal1 to Metal5 only (sign-off
routing check), and TopMetal2 is left to the chip.

Port budgets
------------

The budgets are the time that the chip may use outside the block. They are
counted from the mean clock arrival at the block's registers, which the
timing models carry as the clock tree path, so the chip balances its tree
against that insertion delay. The minimum input delay is zero: the block
pads its inputs for hold, so an input may change right after the clock edge
at the pin.

==========================================  ==========  ==================  ==============================================
ports                                       clock       budget (max)        first or last register inside
==========================================  ==========  ==================  ==============================================
``smp_*``                                   clk_core    input 4.5 ns        capture input registers (``u_cap.in_*``)
``soft_ready``                              clk_core    input 5.0 ns        none: it steers the shift of the output FIFO
``soft_valid``, ``soft_data``               clk_core    output 5.0 ns       entry 0 of the output FIFO (``u_det.u_output``)
``apb_paddr``, ``apb_psel``,                pclk        input 8.0 ns        APB side of the bridge (``u_reg.u_apb.*_q``)
``apb_penable``, ``apb_pwrite``,
``apb_pwdata``
``apb_prdata``, ``apb_pready``,             pclk        output 8.0 ns       APB side of the bridge, ``irq`` from its
``apb_pslverr``, ``irq``                                                    synchronizer
``scan_en``, ``scan_in[6:0]``,              clk_core    2.48 ns each way    first and last flip-flop of each chain
``scan_out[6:0]``                                       (10 ns in test)
``scan_in[7]``, ``scan_out[7]``             pclk        5.0 ns each way     first and last flip-flop of chain 7
                                                        (10 ns in test)
``rst_core_n``, ``presetn``                 async       9.92 ns to the      reset synchronizer of their own clock
                                                        synchronizer        (in test, every flip-flop of the domain,
                                                        (10 ns in test)     10 ns)
``test_mode``                               static                          held low in function
==========================================  ==========  ==================  ==============================================

``soft_ready`` is the one input with logic in front of its register, and it
still meets its budget at every corner (sign-off slack). The registers at the
ports are kept close to the mean arrival:

.. include:: figures/port_registers.rst

Clocks
------

=============  ============================  ==============  ==============================================
clock          function                      scan test       uncertainty signed off in the block
=============  ============================  ==============  ==============================================
``clk_core``   100.8 MHz (9.92 ns)           25 MHz          0.30 ns setup, 50 ps hold, 5% OCV
``pclk``       50 MHz, asynchronous to       25 MHz          as ``clk_core``
               ``clk_core``
=============  ============================  ==============  ==============================================

The chip's clock jitter must fit within the uncertainty above. ``clk_core``
enters on the south edge and ``pclk`` on the north edge. The insertion delay
inside the block is held to 3.0 ns at the slow corner. The three revisions
share the clock tree. The table is written by ``flow/release_figures.py``
from the release run that its title names:

.. include:: figures/clocks.rst

The own-check logs are under ``build/gardant_rx/final/``,
``build/gardant_rx-eco/final/`` and ``build/gardant_rx-metal/final/``, the
views check's under ``views/`` of each build folder, and the sign-off figures
in each revision's ``report.json``. The tree paths of the models are those
of ``make views`` on the final layout with the SRAM branch cut, at a clock
slew of 0.1 ns. The models shipped in 1.1 still carried the branch as their
shortest path (release notes).

SRAM clock branch
~~~~~~~~~~~~~~~~~

``clk_core`` reaches the registers through three buffers at the clock pin
and then one tree. The ten SRAM clock pins hang on a short branch of their
own, whose root buffer is fed by the port net ahead of those three buffers,
so that the SRAMs are clocked before the registers at their pins and their
input hold needs no delay cells (specification, Memories, SRAM clock lead).
The table above gives the branch's arrival at the SRAM pins and the lead of
the registers at those pins, taken with the derates, against the band that
the specification derives. Every path between an SRAM and the registers is
timed and signed off inside the block, and no port path begins or ends at
an SRAM.

The chip balances ``clk_core`` at the block's pin to the register tree's
mean arrival (table above), because the port budgets count from that mean.
A chip tree balanced to the SRAM branch, or to a figure between the two,
would misplace every port budget of the block by up to 1.5 ns. The timing
models therefore carry the register tree alone: the branch is cut when they
are written, and their clock tree paths of ``clk_core`` run from the
earliest to the latest register, within 0.2 ns of the mean.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-flop synchronizer of their own clock. Either may be asserted alone, and
both may be asserted and released together or in either order. Both clocks
must run during a reset. The interface document, section Resets, is the
reference for what follows.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - reset
     - minimum length
     - alone
   * - ``rst_core_n``
     - 11 ``clk_core`` cycles (109.1 ns) and 5 ``pclk`` cycles (100 ns), so
       109.1 ns at the functional clocks
     - Clears capture, the burst queue, the chain, the output stage, every
       register and the valid bits of both stores. Samples are ignored and
       ``soft_valid`` is low. An APB transfer whose setup phase starts
       during the reset ends with PSLVERR and read data 0, unless
       ``presetn`` rose less than two ``pclk`` cycles before that setup
       phase and the reset ends less than 20.16 ns (two ``pclk`` cycles less
       two ``clk_core`` cycles) after the setup phase starts. Such a transfer
       may instead wait and be served normally. ``irq`` falls within three
       ``pclk`` cycles. Samples are taken from the third ``clk_core`` edge
       after release, and APB transfers are served normally from 5 ``pclk``
       cycles after it.
   * - ``presetn``
     - as ``rst_core_n``
     - Clears the APB side of the bridge. PREADY, PSLVERR, PRDATA and
       ``irq`` are low, while the core, its registers and the sample and
       soft-bit traffic carry on. A transfer may start in the first
       ``pclk`` cycle after release.

The length is set by the bridge handshake, which each reset must clear on
both sides. A core reset shorter than 5 ``pclk`` cycles can leave a pending
APB request that the core then takes again. A reset generator that counts
in time must therefore allow 109.1 ns, because 100 ns can give the core
only 10 of its 11 edges.

What the chip supplies
----------------------

Power
~~~~~

The supply pins ``VDD`` and ``VSS`` are TopMetal1 stripes that run north to
south over the whole block. The chip must connect them with TopMetal2 straps,
horizontal VDD and VSS pairs across the stripes, at a pitch of 100 um or
less over the whole block. The block's IR figure assumes exactly that: it is
fed only at the crossings of such straps every 100 um, starting 50 um from
the south edge, and the straps themselves are not modelled. A chip that
straps more sparsely must repeat the block's IR check with its own strap
positions. The drop from the chip's pads to our TopMetal1 is the chip's own
share, and it adds to the block's.

.. include:: figures/supply.rst

Full-load and idle power are given in the section Idle and full-load power. The supply current is
that of the typical corner, in the workload's window with the chain busy, so
the chip must add its own margin for the fast corner and for a denser feed.

SRAM tie-offs
~~~~~~~~~~~~~

Each of the ten SRAMs sits in ``sram_sp_wrap``, which ties three groups of
macro pins. Nothing of them reaches the block's ports.

=======================  ==========  =============================================================
pins                     tied to     reason
=======================  ==========  =============================================================
``A_DLY``                1           the recommended setting of the kit's SRAM datasheet (pin
                                     description of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and its
                                     smaller siblings). The timing models ignore the pin.
``A_BM[63:0]``           all 1       every write stores a whole 64-bit word, so no bit is masked
``A_BIST_EN`` and every  0           the functional port is always selected. The block has no BIST
other ``A_BIST_*`` pin                controller.
=======================  ==========  =============================================================

Because BIST is tied off, the memories can only be tested through the
functional path, and a chip-level memory test cannot reach them.

Test
----

Every flip-flop is a scan flip-flop, stitched into eight chains by clock
branch after the clock tree (specification, Scan, Chain order). Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``.

.. include:: figures/scan_chains.rst

The ECO's chains come from ``make eco-own-checks``
(``build/gardant_rx-eco/scan_flush/flush.log``). A load of the longest
chain takes its length times 40 ns.

In test, ``test_mode`` is held high throughout. It opens every clock gate
in the RTL and bypasses both reset synchronizers, so the reset pins reach the
flip-flops directly. The tester runs both clocks at 25 MHz (40 ns), which
stay asynchronous, and no chain mixes them. ``scan_en`` is high while the
chains shift and low for a capture cycle, and it also opens the clock gates
that synthesis inferred while it is high. The specification, section Scan,
gives the tester's timing, which the SDC of the mode ``shift`` holds:

===========================================================  ==========================================
port                                                         in each 40 ns cycle
===========================================================  ==========================================
``scan_en``, ``scan_in``, ``rst_core_n``, ``presetn``        changes 0 to 10 ns after the rising edge
``scan_out``                                                 sampled 10 ns before the next rising edge
===========================================================  ==========================================

As for every port, the times count from the mean clock arrival at the port's
flip-flops, and ``scan_en`` keeps its window against both clocks. Both
resets are held high while the chains shift, because a low reset pin clears
its domain's flip-flops directly. A reset released in the window must meet
recovery and removal at every flip-flop that it clears, which sign-off
checks in that mode.

In function the chip must hold ``test_mode`` and ``scan_en`` low: the block
is timed in function with both at 0, and either one high stops normal
operation. ``test_mode`` is taken as static and must not change while
either clock runs in function.

The shift through every chain is checked by simulation of the final netlist
(``make scan-flush`` and ``make eco-own-checks``). No test patterns or fault
coverage are delivered.

Idle and full-load power
------------------------

Idle means capture running with no burst in process, and full load means
the chain busy. The own check measures standard cells alone, the SRAMs taken
out, and sign-off gives the whole block.

.. include:: figures/power.rst

The ECO's idle figures come from ``make eco-idle-power``. Both windows come
from the testbench's workload run, whose feed is one sample a cycle, so idle
at a real sample rate (one sample in about 350 cycles) is lower.

Revisions
---------

====================  =========================================================  ==============================
revision              channel-store write-back                                   views
====================  =========================================================  ==============================
``gardant_rx``        each estimate component truncated, the dropped bit kept    ``views/gardant_rx/``
``gardant_rx-eco``    each component rounded to nearest with saturation          ``views/gardant_rx-eco/``
``gardant_rx-metal``  as ``gardant_rx-eco``, made on the base's spare cells      ``views/gardant_rx-metal/``
====================  =========================================================  ==============================

The functional ECO is described in eco/README.rst. It adds cells in a strip
kept free under the channel store and changes no macro, pin, grid or clock
tree (sign-off frozen check of the ECO's run), so the revisions drop into
the same place and differ only in their netlist and timing models. The
metal revision makes the same change on spare cells of the base with only
the metal and via masks of Metal1 to Metal5 and Via1 to Via4 changed, so
wafers of the base held before the first metal can be finished as it. The
ECO needs a base mask set of its own. Take the base revision until the
operator has approved rounding in drive tests, then the metal revision for
wafers already started and either for new ones. Each revision has its own
sign-off verdict in the release notes.

Hand-off views
--------------

``make views``, ``make eco-views`` and ``make metal-views`` write the views
of each revision from its final database, netlist and SPEF, and rerun no
layout step. ``make handoff``, ``make eco-handoff`` and ``make
metal-handoff`` put them into the form that is committed, with a first line
in each file that names the make targets that wrote it,
and compress the routed netlist (``gzip -n``, so that a rebuild gives the
same bytes). ``make views-commit`` copies the abstract, the models and the
SDCs of the three revisions into ``views/``.

=========================  ==========================================================  ========================================
file in ``views/REV/``     content                                                     made by
=========================  ==========================================================  ========================================
``gardant_rx.lef``         abstract: outline, signal pins with antenna data, ``VDD``   ``write_abstract_lef
                           and ``VSS`` stripes on TopMetal1, an obstruction over the   -bloat_occupied_layers`` on the final
                           outline on each of Metal1 to TopMetal1                      database
``gardant_rx_slow.lib``    timing model at the slow corner (1.08 V, 125 C)             ``write_timing_model`` in a session
                                                                                       with only the slow views loaded
``gardant_rx_fast.lib``    timing model at the fast corner (1.32 V, standard cells     ``write_timing_model`` in a session
                           at -40 C and SRAMs at -55 C as the kit characterises        with only the fast views loaded
                           them)
``gardant_rx_func.sdc``    constraints of the functional mode                          copy of ``constraints/func.sdc``
``gardant_rx_shift.sdc``   constraints of scan test (shift and capture)                copy of ``constraints/shift.sdc``
=========================  ==========================================================  ========================================

The routed netlist (``gardant_rx.v.gz``, without fill cells, SRAMs as
instances), the merged GDS (the routed block with the kit's cells and
SRAMs), the final DEF and the SPEF are built by the same targets into each
revision's build folder (``views/handoff/`` and ``final/``) and are not
committed, because the GDS holds the kit's layouts and the project commits
no netlist or layout database. Their SHA-256 sums, with
those of the committed views, are written to ``views/checksums.sha256`` in
each revision's build folder and listed in the release notes. The kit has
one extraction rules file, so ``gardant_rx.spef`` is the nominal extraction,
and ``gardant_rx_slow.spef`` and ``gardant_rx_fast.spef`` are the same
extraction with every capacitance scaled by 1.12 and 0.88, as sign-off
scales it. The timing model of each corner is written from that corner's
SPEF. The GDS is written without time stamps, so a rebuild gives the same
bytes.

Each sign-off run of the release holds the committed views to those just
built (sign-off rebuilt check), the Liberty figures within 1%.

The Liberty models are abstracted from the final layout with its extracted
parasitics. Each holds one cell, ``gardant_rx``, with setup and hold checks on
the inputs, clock-to-output arcs on the outputs, the insertion delay of
``clk_core`` and ``pclk`` as clock tree paths, the minimum period and pulse
width of each clock, and the pin capacitances and limits.

Both models carry the functional mode. They are timed with
``constraints/func.sdc`` as committed, less its ``set_driving_cell`` and
``set_load`` lines, since the chip drives and loads the ports with its own
cells and wires, and a driving cell in the model would be counted into every
arc from a port. So each model carries, from that file:

- the clocks ``clk_core`` at 9.92 ns and ``pclk`` at 20 ns,
- ``scan_en`` and ``test_mode`` held at 0 by case analysis, so neither port
  has an arc; ``scan_in`` has its setup and hold checks against the chain's
  clock, and ``scan_out`` its clock-to-output arc,
- the resets' exemption from hold (``set_false_path -hold`` from
  ``rst_core_n`` and ``presetn``), so both carry a setup check only,
- no other exception at the ports; the bridge's bounds and hold cuts lie
  inside the block.

The shift mode has no model. The chip times test mode with the netlist, the
SPEF and ``gardant_rx_shift.sdc``. Each corner is written in a session of its
own, because with both corners loaded the fast model takes the slow corner's
delays and minimum period.

The models leave out:

- power, since they carry no leakage or internal power,
- every path inside the block, the crossings between ``clk_core`` and
  ``pclk`` included, which the block's own sign-off covers.

The SDC copies time the block itself with its netlist and SPEF. They source
the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which place
the port budgets at the mean clock arrival inside the block, so a chip flow
must provide that file or replace those lines.

``flow/check_views.py`` runs at the end of ``make views`` on the views as
written and at the end of ``make handoff`` on the committed form. It fails
when the port names and directions of the abstract, both models and the
netlist differ, when a pin of the abstract differs in layer or rectangle from
the final DEF or lies on no single edge, when a model is not at its corner's
voltage and temperature, when a port's arcs differ from its clocking above
(kind and clock) or differ in number between the models, and when a delay,
pulse width or period table of the fast model is not below the slow one's.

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
- Below about -20 dBFS input the whitening weights saturate.
- The supply current and power are measured at the typical corner only.
- The release's DRC runs without density and without the kit's extra
  rules, and the SRAMs are black boxes to DRC and LVS (sign-off drc and lvs
  notes). The extra rules ran apart from the release run: on each
  revision's GDS the main rules, the wells and extra parts 1, 2, 3 and 5
  ended with no marker, and extra parts 0 and 4 ended on none. A part that
  did not end is not a pass (release notes, Open items).
- The kit has one extraction rules file, so the slow and fast SPEF are
  the nominal extraction with its capacitance scaled, as sign-off does, and
  not extractions at the corners' own rules.
- The memories cannot be reached by a chip-level memory test.
