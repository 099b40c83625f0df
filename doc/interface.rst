Gardant-RX interface
====================

This document gives what is seen at the ports and registers of
``gardant_rx``. The function behind it is in the specification
(doc/specification.rst).

Ports
-----

=================  =====  ======  =========  ==============================================
port               dir    width   clock      function
=================  =====  ======  =========  ==============================================
``clk_core``       in     1                  core clock, 100.8 MHz
``rst_core_n``     in     1       async      core reset, active low
``smp_valid``      in     1       clk_core   sample word valid
``smp_data``       in     64      clk_core   ``{ant1_q, ant1_i, ant0_q, ant0_i}``, 16 bits each
``smp_carrier``    in     3       clk_core   carrier of the sample
``smp_slot``       in     2       clk_core   TDMA timeslot of the sample (slot tag)
``soft_valid``     out    1       clk_core   output word valid
``soft_data``      out    32      clk_core   header or data word
``soft_ready``     in     1       clk_core   decoder accepts the word
``pclk``           in     1                  APB clock, 50 MHz, asynchronous to ``clk_core``
``presetn``        in     1       async      APB reset, active low
``apb_paddr``      in     12      pclk       byte address
``apb_psel``       in     1       pclk
``apb_penable``    in     1       pclk
``apb_pwrite``     in     1       pclk
``apb_pwdata``     in     32      pclk
``apb_prdata``     out    32      pclk
``apb_pready``     out    1       pclk
``apb_pslverr``    out    1       pclk
``irq``            out    1       pclk       level interrupt, high while an enabled status bit is set
``scan_en``        in     1                  scan shift enable
``test_mode``      in     1                  test mode: clock gates open, synchronizers bypassed
``scan_in``        in     8                  scan chain inputs (chains 0 to 6 on ``clk_core``, 7 on ``pclk``)
``scan_out``       out    8                  scan chain outputs
=================  =====  ======  =========  ==============================================

Every input but ``soft_ready`` is registered at the port, and every output
comes straight from a register. ``soft_ready`` drives the output stage's load
directly: a word is transferred in every cycle in which ``soft_valid`` and
``soft_ready`` are both high, and ``soft_data`` holds until then.

Samples
-------

A sample word is accepted in every cycle with ``smp_valid`` high. Two samples
of one carrier must be at least two cycles apart. Samples of different
carriers may arrive in consecutive cycles. A new slot of a carrier begins with
the first sample whose ``smp_slot`` differs from that carrier's previous one.

Output words
------------

A burst leaves as one header word followed by 108 data words, in the order
given by the specification. Words of different bursts never interleave.

Header word:

=======  ==================================================================
bits     field
=======  ==================================================================
31       1 (header)
30:28    carrier
27:26    timeslot
25       training sequence found: 0 for sequence 1, 1 for sequence 2
24       *kept*: the stored channel estimate was used
23       *weak*: below the energy threshold with no stored estimate
22       *cov identity*: the covariance was seeded from the identity
21:16    0
15:0     training energy ``Ed``, bits 31:16
=======  ==================================================================

Data word:

=======  ==================================================================
bits     field
=======  ==================================================================
31       0 (data)
30:24    word index ``w``, 0 to 107
23:18    soft value of data bit ``4w + 3``
17:12    soft value of data bit ``4w + 2``
11:6     soft value of data bit ``4w + 1``
5:0      soft value of data bit ``4w``
=======  ==================================================================

A soft value is two's complement, -31 to 31, positive for a 0 bit.

Registers
---------

Registers are 32 bits wide at word addresses. Reads of unlisted addresses
return 0 and writes to them have no effect. Neither gives an error.

=========================  =====  ====  =============================================================
address                    name   type  fields
=========================  =====  ====  =============================================================
0x000                      ID     RO    0x4752_5801
0x004                      IRQ    W1C   7:0 burst done by carrier, 15:8 overrun by carrier,
                                        23:16 slot length error by carrier
0x008                      IRQEN  RW    enables, same bit positions as IRQ, reset 0
0x00C                      STAT   RO    0 chain busy, 8:4 bursts queued
0x100 + 0x10·c             CFG    RW    1:0 interferer training sequence (0 none, 1 to 3),
                                        5:4 forgetting shift ``ff_shift``, reset 0
0x104 + 0x10·c             THR    RW    training-energy threshold, reset 0
0x108 + 0x10·c             LAST   RO    header word of carrier c's last burst
0x10C + 0x10·c             CNT    RO    15:0 bursts sent, 31:16 slots dropped by overrun
=========================  =====  ====  =============================================================

``c`` is the carrier, 0 to 7. A carrier's configuration (CFG, THR) is sampled
when its burst is taken from the queue, so a write during a carrier's burst
takes effect from that carrier's next burst.
