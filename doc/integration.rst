Gardant-RX integration notes
============================

``gardant_rx`` is one flat hard block for the baseband chip, placed between
the multicarrier down-converter and the channel decoder. It takes
two-antenna samples of eight carriers on its west edge and sends 6-bit soft
bits on its east edge, and it is configured over APB on its north edge. The
core is 3,138 by 2,242 um (die 3,158 by 2,264 um) and holds ten SRAMs. This note gives what the
chip needs to place, connect, time and test it. The ports and registers are
specified in the interface document (doc/interface.rst), and the function and
floorplan in the specification (doc/specification.rst).

Pins
----

===========  ==================================================  ===========  ===========================
edge         pins                                                clock        budget outside the block
===========  ==================================================  ===========  ===========================
west         ``smp_valid``, ``smp_data[63:0]``,                  clk_core     input delay 4.5 ns
             ``smp_carrier[2:0]``, ``smp_slot[1:0]``,
             near mid-height
east         ``soft_valid``, ``soft_data[31:0]``                 clk_core     output delay 5.0 ns
east         ``soft_ready``                                      clk_core     input delay 5.0 ns
north        ``pclk``, ``presetn``, ``apb_paddr[11:0]``,         pclk         8 ns each way
             ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
             ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``,
             ``apb_pready``, ``apb_pslverr``, ``irq``, between
             the slot buffers and the channel store
south        ``clk_core`` at x 1,700, ``rst_core_n``,            clk_core     scan ports 10 ns each way
             ``scan_en``, ``test_mode``, ``scan_in[7:0]``,                    in shift
             ``scan_out[7:0]``
===========  ==================================================  ===========  ===========================

The budgets are the time that the chip uses outside the block, from the clock
edge at the block's clock pin. Every input but ``soft_ready`` is registered
inside the block, and every output comes straight from a register. The minimum
input delay is zero: the block pads its inputs for hold, so an input may
change right after the clock edge at the pin. Exact pin positions and layers
are in the LEF view. Signals use Metal1 to Metal5 only.

Clocks and resets
-----------------

=============  ==========================  ==============  =====================================
clock          frequency                   in shift        requirement
=============  ==========================  ==============  =====================================
``clk_core``   100.8 MHz (9.92 ns)         25 MHz          jitter within 0.30 ns setup and
                                                           50 ps hold uncertainty
``pclk``       50 MHz, asynchronous to     25 MHz          as ``clk_core``, with no phase
               ``clk_core``                                relation needed
=============  ==========================  ==============  =====================================

The insertion delay of ``clk_core`` inside the block is at most 3.0 ns at the
slow corner (2.4 ns planned). The Liberty views carry it, so the chip's tree
can be balanced against it.

``rst_core_n`` and ``presetn`` are active low. Each may be asserted
asynchronously and alone, and each is released inside the block through a
synchronizer of its own clock. While the core is in reset the sample input is
ignored, ``soft_valid`` is low and an APB transfer completes with
``apb_pslverr`` set and no effect. The minimum length of each reset is given
in the interface document's section Resets.

Samples and soft bits
---------------------

A sample word is taken in every cycle with ``smp_valid`` high. Samples of
different carriers may come in consecutive cycles, but two samples of one
carrier must be at least two cycles apart. At the nominal rate a carrier
delivers one word every 2,800 cycles (36 kHz). A carrier's slot begins with
the first sample whose ``smp_slot`` differs from its previous one, and a
normal slot has 510 words. Slots that are shorter or longer are flagged, and
a slot that finds its buffer still busy is dropped and counted. Both show in
the IRQ and CNT registers.

The output is a valid/ready port. A word is transferred in every cycle in
which ``soft_valid`` and ``soft_ready`` are both high, and ``soft_data`` holds
until then. ``soft_ready`` may be low for any length of time: the block stalls
its chain and loses nothing, but a decoder that holds it low for most of a
slot (about 14 ms) makes later slots overrun. A burst leaves as one header
word and 108 data words, and words of different bursts never interleave. The
data words of the first half leave in descending index order, so the decoder
must write each word at its index. Word formats are in the interface
document's section Output words.

With ``soft_ready`` high, the last burst of a full eight-carrier timeslot
leaves within 40,320 cycles (400 us) of its completion.

Power
-----

The supply pins are ``VDD`` and ``VSS``, drawn as TopMetal1 stripes that run
north to south over the whole block. The block uses no TopMetal2, which
belongs to the chip. The chip connects the block by TopMetal2 straps that
cross our stripes.

The block's static IR drop is held to 3% on each rail, measured from the
points where the chip's TopMetal2 straps cross our TopMetal1 stripes. The
figure assumes straps as horizontal VDD and VSS pairs every 100 um over the
whole block. A chip that straps more sparsely must rerun the block's IR check
with its own straps. The drop above our TopMetal1 pins is the chip's own
share, and the chip must budget it on top of the block's 3%.

Test
----

==============  ===================================================================
pin             use
==============  ===================================================================
``test_mode``   high in test: clock gates open, reset synchronizers bypassed so
                the tester drives both resets directly
``scan_en``     high while shifting
``scan_in``     chains 0 to 6 on ``clk_core``, chain 7 on ``pclk``
``scan_out``    as ``scan_in``
==============  ===================================================================

In functional operation the chip must hold ``test_mode`` and ``scan_en`` low.
Shift runs at 25 MHz on both clocks, with ``scan_en`` and ``test_mode`` high.
Chains 0 to 6 hold 1,697 to 1,702 flip-flops each and chain 7 holds 139. The BIST
ports of the ten SRAMs are tied off inside the block, so the memories can only
be tested through the functional path.

Hand-off views
--------------

Both revisions ship, so each has its own set of views. ``make views``
writes those of the base revision into ``build/gardant_rx/views/``, and
``make eco-views`` those of the functional ECO (rounding in the channel-store
write-back) into ``build/gardant_rx-eco/views/``. Each reads its revision's
final database, netlist, SPEF and GDS and reruns no layout step. The two
revisions have the same outline, pins, grid and clock tree, and their LEF
files came out identical. Their timing models differ slightly (the slow
model's minimum period of ``clk_core`` is 9.436 ns in the base and 9.435 ns
in the ECO).

========================  =================================================  ========================================
file                      content                                            how it is made
========================  =================================================  ========================================
``gardant_rx.gds``        the routed block with the kit's cells and SRAMs    copy of the final GDS
                          merged in
``gardant_rx.lef``        abstract: outline 3,158.4 by 2,264.22 um, 208      ``write_abstract_lef
                          signal pins (104 on Metal2, 104 on Metal3) with    -bloat_occupied_layers`` on the final
                          antenna data, ``VDD`` and ``VSS`` stripes on       database
                          TopMetal1, one obstruction over the whole outline
                          on each of Metal1 to TopMetal1
``gardant_rx_slow.lib``   timing model at the slow corner (1.08 V, 125 C)    ``write_timing_model`` in a session with
                                                                             only the slow views loaded
``gardant_rx_fast.lib``   timing model at the fast corner (1.32 V, standard  ``write_timing_model`` in a session with
                          cells at -40 C and SRAMs at -55 C as the kit       only the fast views loaded
                          characterises them)
``gardant_rx.v``          routed netlist without fill cells, SRAMs as        copy of the final netlist
                          instances
``gardant_rx.spef``       parasitics extracted from the final layout, one    copy of the final SPEF
                          file for both corners
``gardant_rx_func.sdc``   constraints of the functional mode                 copy of ``constraints/func.sdc``
``gardant_rx_shift.sdc``  constraints of scan shift                          copy of ``constraints/shift.sdc``
========================  =================================================  ========================================

Each Liberty model is an abstracted timing model, extracted from the final
layout with its extracted parasitics. It holds one cell, ``gardant_rx``, with
setup and hold checks on the inputs, clock-to-output arcs on the outputs, the
insertion delay of ``clk_core`` and ``pclk`` as clock tree paths, the minimum
period and pulse width of each clock, and the pin capacitances and limits.
The models are timed with the functional constraints as the layout stages
read them, with ``scan_en`` left free, so the scan ports and ``scan_en`` carry
arcs too. ``test_mode`` is held low and has none.

Each corner is written in a session of its own, because with both corners
loaded the fast model takes the slow corner's minimum period (9.436 ns for
``clk_core``, where 3.950 ns is right). Some values of the two models, at a
clock slew of 0.1 ns and a load of 0.02 pF:

=====================================================  ========  ========
arc                                                    slow      fast
=====================================================  ========  ========
``clk_core`` insertion delay (latest, rising)          1.933 ns  0.895 ns
``clk_core`` minimum period                            9.436 ns  3.950 ns
``pclk`` insertion delay (latest, rising)              0.609 ns  0.282 ns
``soft_valid`` from ``clk_core`` (rising)              2.903 ns  1.283 ns
``apb_prdata[0]`` from ``pclk`` (rising)               1.169 ns  0.511 ns
=====================================================  ========  ========

The models leave out:

- power, since they carry no leakage or internal power,
- every path inside the block, the crossings between ``clk_core`` and
  ``pclk`` included, which the block's own sign-off covers,
- path exceptions with ``-to`` or ``-through``, which the model writer drops
  with a warning. A port arc can then be tighter than in the layout stages
  (the model checks ``scan_en`` against the ``pclk`` registers, which those
  stages exempt),
- a hold check on ``rst_core_n`` and ``presetn``, which the SDC exempts from
  hold. They carry a setup check only.

The SDC copies time the block itself with its netlist and SPEF. They source
the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``), which place
the port budgets at the mean clock arrival inside the block, so a chip flow
must provide that file or replace those lines.

``make views`` ends with ``flow/check_views.py``, which fails the target
when the port names and directions of the LEF, both models and the
netlist's top module differ, when a model has no cell ``gardant_rx`` or no
arcs related to ``clk_core`` and ``pclk``, when any delay, pulse width or
period table of the fast model is not below the slow model's at the point
above, or when the LEF size differs from the die of the final DEF. On a fast
model written with both corners loaded it reports the two minimum periods
and fails.
