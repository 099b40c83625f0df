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

An APB access crosses to ``clk_core`` and back through two-flop
synchronizers. The access phase of a transfer lasts at most 9 ``pclk``
cycles at the functional clocks. The handshake takes 8 at the worst phase of
the two clocks, for a transfer that follows the previous one at once or for
the first one after ``presetn``, and one more is allowed for a synchronizer
that resolves an edge late.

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
return 0 and writes to them have no effect. Neither gives an error. Bits
outside the fields read 0, and writes to them have no effect.

=========================  =====  ====  =============================================================
address                    name   type  fields
=========================  =====  ====  =============================================================
0x000                      ID     RO    0x4752_5801
0x004                      IRQ    W1C   7:0 burst done by carrier, 15:8 overrun by carrier,
                                        23:16 slot length error by carrier
0x008                      IRQEN  RW    enables, same bit positions as IRQ, reset 0
0x00C                      STAT   RO    0 chain busy: a burst is in the estimator or the chain, until
                                        the chain has finished it (Conflicts); its last words may
                                        still wait in the output FIFO,
                                        8:4 bursts waiting in the queue, without those in the
                                        estimator and the chain
0x100 + 0x10·c             CFG    RW    1:0 interferer training sequence (0 none, 1 to 3),
                                        5:4 forgetting shift ``ff_shift``, reset 0
0x104 + 0x10·c             THR    RW    training-energy threshold, reset 0
0x108 + 0x10·c             LAST   RO    header word of carrier c's last burst
0x10C + 0x10·c             CNT    RO    15:0 bursts sent, 31:16 slots dropped by overrun,
                                        each count wraps from 65,535 to 0
=========================  =====  ====  =============================================================

``c`` is the carrier, 0 to 7. A carrier's configuration (CFG, THR) is sampled
when its burst is taken from the queue, so a write during a carrier's burst
takes effect from that carrier's next burst.

The burst-done bit of IRQ, LAST and the bursts-sent count change together, one
``clk_core`` cycle after the burst's last data word is accepted. ``irq``
follows IRQ & IRQEN within one ``clk_core`` cycle and three ``pclk`` cycles.

Resets
------

Each clock domain has its own reset. ``rst_core_n`` and ``presetn`` are
asserted asynchronously and released through a two-flop synchronizer on their
own clock, so the logic behind a port leaves reset two rising edges of its
clock after the reset port rises. In test mode the synchronizers are bypassed
and the reset ports act directly.

==============  ==============================================================  ===============================================================
reset           cleared                                                         seen at the ports
==============  ==============================================================  ===============================================================
``rst_core_n``  capture (every carrier waits for its next slot tag change),     Samples are ignored and ``soft_valid`` is low. An APB transfer
                the burst queue and busy halves, the chain and output stage,    whose setup phase starts during the reset ends with PSLVERR and
                every register, the valid bits of both stores                   read data 0, unless ``presetn`` rose less than two ``pclk``
                                                                                cycles before that setup phase and the reset ends less than
                                                                                20.16 ns (two ``pclk`` cycles less two ``clk_core`` cycles)
                                                                                after the setup phase starts. Such a transfer may instead wait
                                                                                and be served normally. ``irq`` falls within three ``pclk``
                                                                                cycles.
``presetn``     the APB side of the bridge                                      PREADY, PSLVERR, PRDATA and ``irq`` are low. The core, its
                                                                                registers and the sample and soft-bit traffic carry on.
==============  ==============================================================  ===============================================================

A transfer that is in progress when ``rst_core_n`` falls either completes
normally, if the core had already answered it, or ends with PSLVERR and read
data 0. Either way the reset leaves every register at its reset value, so a
write in such a transfer has no lasting effect.

The contents of the slot buffers and stores survive a core reset, but they
are not used again before they are rewritten, because capture waits for a new
slot and the cleared valid bits mark every store entry as empty.

A transfer that is in progress when ``presetn`` falls is abandoned by the
master. If its request had already reached the core, the core completes that
one register access in full, otherwise the access does not take place. A
write is therefore done entirely or not at all, and the core side of the
bridge returns to idle by itself.

``pclk`` may stop between transfers outside a reset, and ``irq`` then follows
the status once ``pclk`` runs again. Both clocks must run during a reset, and
each reset, ``rst_core_n`` and
``presetn`` alike, must be held low for at least 5 ``pclk`` cycles (100 ns)
and 11 ``clk_core`` cycles (109.1 ns). At the functional clocks the core
count is the longer, so each reset must last at least 109.1 ns. The 11 core
cycles are the 5 ``pclk`` cycles rounded up to whole core cycles, and a
reset of 100 ns can see only 10 rising edges of ``clk_core``. The minimum is
counted at the pin. The two-flop synchronizer of each reset keeps the logic
behind it in reset for two more edges of its clock after the pin rises, and
the figure takes no credit for them. The longest sequence that a reset must
clear is the bridge handshake. After a core reset starts, the APB side needs
up to three ``pclk`` cycles to see it and withdraw a pending request, and
the core must not leave reset before then, or it would take that request
again. After an APB reset starts, the core side needs up to three
``clk_core`` cycles to see the request fall and drop its acknowledge. Both
resets may be asserted and released together or in either order.

After a reset ends:

* Samples are taken from the third rising edge of ``clk_core`` after
  ``rst_core_n`` rises. Capture then writes nothing for a carrier until its
  slot tag changes.
* An APB transfer may start in the first ``pclk`` cycle after ``presetn``
  rises. It is served normally, with PREADY held low while the
  synchronizers settle.
* An APB transfer whose setup phase starts 5 or more ``pclk`` cycles after
  ``rst_core_n`` rises is served normally. One that starts earlier may still
  end with PSLVERR, because the core's reset reaches the APB side through a
  synchronizer.

Conflicts
---------

The table gives the outcome wherever two requests can meet on one register or
resource in the same cycle.

==========================================  =========================================================================
requests                                    outcome
==========================================  =========================================================================
capture write and a chain or estimator      The read goes first and the write waits one cycle in a holding register.
read on one slot buffer                     Nothing is seen at the ports, and no sample is lost as long as two
                                            samples of one carrier are at least two cycles apart.
a status bit set by the core and a write    The set wins and the bit stays set. A write of 1 clears only bits that
of 1 to it in IRQ                           were set before the cycle of the write.
an event and an APB read of IRQ, STAT,      The order is free. The read returns the whole register either before or
LAST or CNT                                 after the update.
a write to CFG or THR and that carrier's    The configuration is sampled when the burst is taken from the queue. A
burst                                       write that completes before the burst is queued is used for it, and one
                                            that completes after the burst's header word has left is used from the
                                            next burst. A write in between may be used for either.
an APB transfer and a core reset            PSLVERR, read data 0 and no effect, as given under Resets.
the first sample of a slot and the end of   The half is still busy in that cycle, so the slot is dropped and the
the burst held in the same half             overrun flag is set.
==========================================  =========================================================================

A half is busy from the sample that completes its burst until the chain has
finished the burst, that is when its last data word has entered the output
stage and the covariance has been written back. Seen at the ports, a slot
whose first sample arrives before the header word of that burst has left is
always dropped, and one whose first sample arrives 64 or more ``clk_core``
cycles after the burst's last data word has been accepted is always written.
