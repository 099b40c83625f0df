Gardant-RX specification
========================

Gardant-RX is the uplink receiver of an eight-carrier TETRA site. It sits
between the multicarrier down-converter and the channel decoder. Samples of
both antennas are written into per-carrier slot buffers as they arrive. When a
carrier's burst is complete it is queued, and one processing chain takes the
queued bursts in turn: a joint least-squares channel estimate from the
midamble, a tracked interference-plus-noise covariance, a whitening combiner
and a 16-state reduced-state sequence detector that sends 6-bit soft bits to
the decoder. The block is one flat level, ``gardant_rx``, in IHP SG13G2 with
ten single-port SRAMs, clocked at 100.8 MHz (18 ksym/s times 5,600).

Ports, registers and output formats are specified in the interface document
(doc/interface.rst). This document gives the function exactly enough for the
bit-exact reference model in ``model/`` and the RTL to agree, then the
sizing, floorplan and clocking.

Notation
--------

All values are integers. ``x >>> n`` is an arithmetic shift right (rounding
toward minus infinity), ``x << n`` a shift left. ``satN(x)`` clamps ``x`` to the
range of an N-bit two's complement number, ``usatN(x)`` to ``0 .. 2**N - 1``.
A complex value is a pair (re, im) and every complex product is formed exactly
as ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``. ``conj(a)·b`` is
``(ar·br + ai·bi) + j(ar·bi - ai·br)``. A shift or saturation of a complex
value applies to each component. Sums are exact unless a saturation is named.

A QPSK symbol is stored as its index ``a`` in 0..3 and stands for ``j**a``
(1, j, -1, -j). Multiplying by ``j**a`` is a swap and negation:
``rot(x, 0) = x``, ``rot(x, 1) = (-xi, xr)``, ``rot(x, 2) = (-xr, -xi)``,
``rot(x, 3) = (xi, -xr)``.

Burst geometry
--------------

A slot is 510 sample words, two per symbol, counted from the first sample
after the carrier's slot tag changes (word 0). The normal uplink burst of the
TETRA air-interface standard (EN 300 392-2, clause 9.4.4.2) is 462 bits, or
231 symbols, and starts at slot symbol 17. Burst symbol ``b`` (0 to 230) is
carried by words ``2(b + 17)`` (sample phase 0) and ``2(b + 17) + 1`` (phase 1),
so the burst occupies words 34 to 495. Word 496 is the sample after the last
tail symbol, and its arrival completes the burst.

Burst bits are numbered 0 to 461 and form dibits ``q_b`` (``b`` = 0 to 230) of
bits ``2b`` and ``2b + 1``.

=============  ============  =========================
bits           dibits        content
=============  ============  =========================
0 to 3         0, 1          tail bits 1, 1, 0, 0
4 to 219       2 to 109      block 1 (data bits 0 to 215)
220 to 241     110 to 120    normal training sequence
242 to 457     121 to 228    block 2 (data bits 216 to 431)
458 to 461     229, 230      tail bits 1, 1, 0, 0
=============  ============  =========================

Differential symbols
~~~~~~~~~~~~~~~~~~~~

The pi/4-DQPSK phase change of dibit (B1, B2) is +pi/4 for 00, +3pi/4 for 01,
-3pi/4 for 11 and -pi/4 for 10. After the receiver removes the pi/4 rotation
(below) the symbols ``d_b`` are plain QPSK and ``d_b = d_(b-1) · j**q_b`` with
the dibit value ``q`` of 0 for 00, 1 for 01, 2 for 11 and 3 for 10. Back from
``q`` to bits: ``B1 = (q == 2 or q == 3)`` and ``B2 = (q == 1 or q == 2)``.

Training symbols
~~~~~~~~~~~~~~~~

The three normal training sequences are, as 22 bits in transmission order
(EN 300 392-2, clause 9.4.4.3.2):

========  ==========================
sequence  bits
========  ==========================
1 (n)     1101000011101001110100
2 (p)     0111101001000011011110
3 (q)     1011011100000110101101
========  ==========================

For a sequence, the 11 dibits give ``q_110`` to ``q_120``. We take
``d_109 = 1`` (index 0) as the phase reference, so that the twelve symbols
``d_109`` to ``d_120`` are known. The channel estimate absorbs the unknown
common phase. The training symbols proper are ``d_110`` to ``d_120``.

De-rotation and branch samples
------------------------------

A sample word is ``{ant1_q, ant1_i, ant0_q, ant0_i}``, 16 bits each. Both
samples of symbol ``b`` are de-rotated by ``exp(-j·pi·m/4)`` with ``m = b mod
8``. For one antenna's sample ``x`` (16-bit I and Q):

#. Quarter turns ``r = m >> 1``: ``x1 = (xr, xi)`` for r = 0, ``(xi, -xr)`` for
   1, ``(-xr, -xi)`` for 2 and ``(-xi, xr)`` for 3, each negation as
   ``sat16(-v)``.
#. If ``m`` is odd: ``x2 = (sat16(((x1r + x1i) · 181) >>> 8), sat16(((x1i - x1r) · 181) >>> 8))``,
   else ``x2 = x1``.
#. The branch sample is ``x2 >>> 4``, 12 bits signed.

The symbol vector ``y_b`` has four branches: 0 is antenna 0 phase 0, 1 is
antenna 0 phase 1, 2 is antenna 1 phase 0 and 3 is antenna 1 phase 1. The
channel model behind the estimator and tracker is
``y_k = sum over m = 0..2 of h_m · d_(k-m)`` plus the interferer and noise,
with ``h_m`` a 4-vector for each of the three symbol-spaced taps.

Joint estimator
---------------

The estimator fits three taps on each branch from the nine positions
``k = 112 .. 120`` in which ``d_k``, ``d_(k-1)`` and ``d_(k-2)`` are all training
symbols. For a fit with user sequences ``A`` and (optionally) ``B``, ``S`` is the
9 by 6 matrix with ``S[k][m] = d^A_(k-m)`` and ``S[k][3 + m] = d^B_(k-m)``
(9 by 3 with ``A`` alone), and ``P = (S^H S)^-1 S^H``. The constant tables are
``PQ = round(P · 2**14)`` (each component rounded half away from zero),
computed in double precision by ``model/gen_tables.py``, which also writes
``rtl/est_tables_pkg.sv``. Five fits are used:

=====  =============================  =======
fit    columns                        size
=====  =============================  =======
J13    desired 1, interferer 3        6 x 9
J23    desired 2, interferer 3        6 x 9
J12    sequence 1, then sequence 2    6 x 9
D1     sequence 1 alone               3 x 9
D2     sequence 2 alone               3 x 9
=====  =============================  =======

For each branch ``β`` and unknown ``u``:
``hfit[u][β] = sat17((sum over k of PQ[u][k] · y_k[β]) >>> 10)``. An estimate
is therefore 17 bits, in branch-sample units times 16. Units 0 to 2 are the
first user's taps 0 to 2 and units 3 to 5 the second user's.

Energy of one user's taps: ``E = usat32(sum over m, β of (hr >>> 4)**2 + (hi >>> 4)**2)``.

Residual power of a fit with desired taps ``hd`` and interferer taps ``hi``
(zero for D1 and D2):
``e_k[β] = y_k[β] - sum over m of (rot(hd_m[β] >>> 4, a_(k-m)) + rot(hi_m[β] >>> 4, c_(k-m)))``
with ``a`` and ``c`` the desired and interferer symbol indices, and
``Pres = usat32(sum over k, β of er**2 + ei**2)`` over the nine positions
``k = 112 .. 120`` of the fit.

Choice of hypothesis, by the carrier's interferer setting ``I``:

=====  ==========================================================================
``I``  rule
=====  ==========================================================================
0      D1 and D2. The lower ``Pres`` wins, sequence 1 on a tie.
3      J13 and J23. The lower ``Pres`` wins, sequence 1 on a tie.
1      J12, with ``E1`` and ``E2`` the energies of its two users. If ``E2 > E1`` the
       desired user is sequence 2 with J12's second user as ``hd`` and its first as
       ``hi``. Otherwise the desired user is sequence 1, fitted by D1.
2      J12. If ``E1 > E2`` the desired user is sequence 1 with ``hd`` J12's first
       user and ``hi`` its second. Otherwise the desired user is sequence 2, by D2.
=====  ==========================================================================

With ``I`` equal to 1 or 2 a desired user on the interferer's sequence is
recognised by its larger fitted energy. A residual comparison would always
favour the joint fit, because its columns contain the desired-only fit's.
``Pres`` of the chosen fit seeds the covariance (below), and ``Ed``, the energy
of the chosen ``hd``, is the training energy. The header reports this ``Ed``
also when the stored taps are used.

Channel store and threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each carrier and timeslot has a 16-word entry in the channel store and a valid
bit. Word ``6u + 2m + p`` (``u`` 0 desired, 1 interferer, tap ``m``, branch pair
``p``) holds ``{im[2p+1], re[2p+1], im[2p], re[2p]}`` of that user's tap, 16 bits
each. The interferer's words hold zero after a D1 or D2 fit. Word 12 holds
``{32'd0, Ed}``. Word 13 holds the bit that the narrowing dropped from each
component: bit ``2(12u + 4m + β)`` for the real part and the next bit for the
imaginary part, the upper 16 bits zero. Words 14 and 15 are not written.

* ``Ed >= threshold``: the new ``hd`` is used and the entry is written back.
* ``Ed < threshold`` and the entry is valid: the stored desired taps are used,
  as ``(stored << 1) | dropped`` with the dropped bit from word 13, and
  nothing is written (header flag *kept*).
* ``Ed < threshold`` and the entry is not valid: the new ``hd`` is used and
  written back (header flag *weak*).

Write-back narrows each 17-bit component to 16 bits: the base revision stores
``h >>> 1`` (truncation) and keeps the dropped bit ``h & 1`` for word 13, so a
kept estimate comes back at full precision. The functional ECO stores
``sat16((h + 1) >>> 1)`` (round to nearest, saturating) and a dropped bit of
0, so a kept estimate is then the rounded one. The narrowing is one stage
that takes one component a cycle from the 17-bit estimate register, with a
free cycle before and after it, and gives both the 16-bit value and the
dropped bit. Because word 13 reads it, the bit that rounding needs reaches
the narrowing stage in the base netlist, and the ECO changes only that stage.
The valid bit is cleared when a write-back starts and set when it ends.

The channel used by the tracker and combiner is ``hu`` (17 bits), and
``hh = hu >>> 4`` (13 bits, branch-sample units).

Covariance tracker
------------------

``R`` is the Hermitian 4 by 4 interference-plus-noise covariance, held as 16
signed 32-bit values: the diagonal ``R00 .. R33`` and the upper triangle
``R01, R02, R03, R12, R13, R23`` as (re, im). Below the diagonal
``R_ij = conj(R_ji)``.

Covariance store entry (8 words, ``{high, low}`` halves of 32 bits):
``{R11, R00}``, ``{R33, R22}``, then ``{im, re}`` of ``R01, R02, R03, R12, R13, R23``.

Forgetting shift ``F = 3 + ff_shift`` (the carrier's two-bit setting), so
the forgetting factor is ``1 - 2**-F``. ``R`` is held scaled by ``2**F``.

Seed, at the start of each half of a burst: the stored entry if its valid bit
is set, else the identity times ``max(1, min(2**31 - 1, (Pres << F) >> 5))``
(header flag *cov identity*).

Update, once in every trellis step ``t`` of a half, from the best survivor
after the previous step (ages 3, 4 and 5 of its path, see the detector):

* forward half: ``k = t - 4``, symbols ``d_(t-4), d_(t-5), d_(t-6)``;
* backward half: ``k = t + 6``, symbols ``d_(t+6), d_(t+5), d_(t+4)``.

``e[β] = sat12(y_k[β] - sum over m of rot(hh_m[β], a_(k-m)))``, then for every
stored value

* ``R_ii = sat32(R_ii - (R_ii >>> F) + er_i**2 + ei_i**2)``,
* ``R_ij = sat32(R_ij - (R_ij >>> F) + conj(e_j)·e_i)`` for ``i < j``, that is
  re ``er_i·er_j + ei_i·ei_j`` and im ``ei_i·er_j - er_i·ei_j``.

The newest decision is not used because it reaches the combined stream only
through a small outer tap (flat channel: not at all), and three wrong decisions
in four would add the wanted signal to ``R`` and cancel it.

Snapshots: after the update of step ``n`` of a half (``n`` counts the half's
steps from 0) with ``n mod 16 = 15``, ``R`` is copied. The snapshot of block
``j`` (steps ``16j .. 16j + 15``) gives the weights of block ``j + 2``. Blocks 0
and 1 of both halves use the seed weights. After the last update of the
forward half, ``R`` is written back and the store entry's valid bit set.

Whitening combiner
------------------

Weights from a covariance ``R`` (seed or snapshot) and ``hh``:

#. ``mx = max(R00, R11, R22, R33)``, ``p`` the position of its leading one,
   ``sh = p - 13``. ``Rn = R >>> sh`` if ``sh >= 0``, else ``R << -sh``, then
   ``sat16`` on every component. ``δ = (max diag of Rn >> 8) + 1`` and
   ``A = Rn + δ·I``. Below the diagonal ``A_ij = conj(A_ji)`` is formed after
   the saturation, so its imaginary part can reach 32,768.
#. LDL^H with ``L`` unit lower triangular (Q12, complex) and ``D`` real, for
   ``j = 0 .. 3``:

   * ``D_j = max(1, A_jj - sum over k < j of ((((Lr_jk**2 + Li_jk**2) >>> 12) · D_k) >>> 12))``
   * ``inv_j = floor(2**30 / D_j)``
   * for ``i > j``: ``num = A_ij - sum over k < j of (((L_ik · conj(L_jk)) >>> 12) · D_k) >>> 12``
     and ``L_ij = sat18((num · inv_j) >>> 18)``.

#. For each tap ``l`` with ``b = hh_l``: ``v_i = sat20(b_i - ((sum over k < i of L_ik · v_k) >>> 12))``,
   ``u_i = sat24((v_i · inv_i) >>> 16)``, then from ``i = 3`` down,
   ``wr_i = sat24(u_i - ((sum over k > i of conj(L_ki) · wr_k) >>> 12))``.
#. ``G = sum over l, β of re(conj(wr_l[β]) · hh_l[β])``. ``ws = P(G) - 25`` if
   ``G > 0`` (``P`` the leading-one position), else 0.
   ``w_l[β] = sat18(wr_l[β] >>> ws)``, or ``sat18(wr_l[β] << -ws)`` when ``ws``
   is negative. The shift works both ways because without interference ``G`` is
   only about twice the channel energy (near ``2**21`` at usual input levels),
   and it places ``g_0`` in 2,048 to 4,095 at any level at which ``w`` does not
   saturate.
#. Effective taps ``g_n = sat16((sum over m - l = n, β of conj(w_l[β]) · hh_m[β]) >>> 14)``
   for ``n = -2 .. 2``.

Combined stream: ``z_k = sat16((sum over l, β of conj(w_l[β]) · y_(k+l)[β]) >>> 14)``,
so ``z_k = sum over n of g_n · d_(k-n)`` plus residual noise, with ``g_0`` the
main tap, nearly real (its imaginary part is kept).

The detector reads, for step ``t``, the observation ``z_(t-2)`` (forward) or
``z_(t+2)`` (backward) and the taps by symbol age ``f_0 .. f_4``:
``(g_-2, g_-1, g_0, g_1, g_2)`` forward and ``(g_2, g_1, g_0, g_-1, g_-2)``
backward. Age 0 is the symbol being decided.

Detector
--------

The trellis state is the two newest symbols, ``s = 4a + c`` with ``a`` the
index of the age-0 symbol and ``c`` that of age 1. Each state keeps a metric
``M(s)`` (16 bits unsigned, ``MAX = 65535``) and a survivor of ages 2 to 8 (7
symbol indices). The predecessors of ``(a, c)`` are ``(c, x)`` for ``x = 0..3``.

Step ``t`` (forward ``t = 121 .. 230``, backward ``t = 108`` down to ``-1``):

#. For every state ``s = (a, c)`` and predecessor ``p = (c, x)``, with the symbols
   ``sym_0 = a``, ``sym_1 = c``, ``sym_2 = x`` and ``sym_3, sym_4`` from ages 2 and 3
   of ``p``'s survivor: ``S = sum over i of rot(f_i, sym_i)``,
   ``er = sat13(zr - Sr)``, ``ei = sat13(zi - Si)``,
   ``bm = (er**2 + ei**2) >> 12``.
#. ``cand_x = M(p) - m + bm`` with ``m`` the smallest metric after the previous
   step. The winner is the smallest ``cand_x``, the lowest ``x`` on a tie.
   Candidates are compared before the clamp below.
   ``M'(s) = min(MAX, cand)``. The survivor of ``s`` is ``p``'s aged by one:
   ``p``'s ages 0 and 1 are ``c`` and ``x``, so the new age 2 is ``x`` and the new
   ages 3 to 8 are ``p``'s ages 2 to 7.
#. On a forced step every state whose transition differs from the tail dibit
   gets ``M'(s) = MAX``, its survivor chosen as above.
#. ``m`` for the next step is the smallest ``M'``. The best state is the
   lowest-numbered state holding it.

The dibit of a transition from the older symbol ``c`` to the newer ``a`` is
``q = (a - c) mod 4`` forward and ``q = (c - a) mod 4`` backward, where the
dibit index belongs to the later symbol in time. Forced steps: forward ``t =
229`` (``q_229 = 2``) and ``t = 230`` (``q_230 = 0``); backward ``t = 0``
(``q_1 = 0``) and ``t = -1`` (``q_0 = 2``).

Start of a half: ``M = 0`` for the known state and ``MAX`` elsewhere, every
survivor holding the known symbols, ``m = 0``. Forward: ages 0 to 8 are
``d_120`` down to ``d_112``. Backward: ages 0 to 8 are ``d_109`` up to ``d_117``.

Soft values
~~~~~~~~~~~

After step ``t`` each state's path gives a dibit at the decision delay of 8,
from its ages 7 and 8: ``q = (age7 - age8) mod 4`` forward, where age 7 is the
later symbol, and ``q = (age8 - age7) mod 4`` backward, where age 8 is. For each of the dibit's two bits, ``m0`` and ``m1`` are
the smallest ``M'`` over states whose dibit has that bit 0 or 1 (``MAX`` if
none). The soft value is ``clamp((m1 - m0) >>> 6, -31, 31)``, six bits, positive
for a 0 bit.

* Forward step ``t`` gives dibit ``b = t - 7`` (ages 7 and 8 are ``d_b`` and
  ``d_(b-1)``), output for ``b`` in 121 .. 223.
* Backward step ``t`` gives dibit ``b = t + 8`` (ages 8 and 7 are ``d_b`` and
  ``d_(b-1)``), output for ``b`` in 2 .. 109.
* After the last step of a half the remaining data dibits come from the final
  metrics and paths, in the same way: forward ``b = 224 .. 228`` from ages
  ``230 - b`` and ``231 - b``, backward ``b = 6`` down to ``2`` from ages ``b + 1``
  and ``b``.

Output words
~~~~~~~~~~~~

A burst leaves as one header word and 108 data words. Data word ``w`` holds
data bits ``4w .. 4w + 3``, so words 0 to 53 carry block 1 (dibits ``2 + 2w``
and ``3 + 2w``) and words 54 to 107 block 2 (dibits ``121 + 2(w - 54)`` and
``122 + 2(w - 54)``). A word leaves when both its dibits are known: the
backward half sends words 53 down to 0, then the forward half 54 up to 107.
Formats are in the interface document.

Sequencing and latencies
------------------------

One burst at a time is detected. Its chain runs the backward half first, then
the forward half, each from the seed. The step is ``16 / ACS_UNITS + 2`` cycles
(10 at two units): one state for each unit per cycle, then two cycles of
survivor feedback. An assertion in the detector holds every started step to
this length. The step latencies that the model must match are all given
above in steps (decision ages 3 to 5 for the update, a block of 16 steps and
one block of latency for the weights, a decision delay of 8); the cycle
schedule inside a step is free.

Stall: the detector starts a step, or a half's flush, only when the output
FIFO (4 words) has room for every word that it can produce, and otherwise waits
at the step boundary. The tracker and combiner advance only with the detector's
steps, so the three stay aligned however long ``soft_ready`` is low.

The estimator works on the next queued burst while the chain detects the
current one, so its time is hidden in the steady state. Once the next
burst's estimate is done, its seed covariance is read and its seed weights
computed while the current burst's forward half finishes, so that the next
burst starts with them ready. If both bursts have the same carrier and
timeslot, the seed is read only after the current burst's write-back.

Capture
-------

Capture keeps, for each carrier, its slot tag, the word count of the current
slot, the half it writes and whether it is armed. After a core reset a carrier
is not armed: capture writes nothing for it until its slot tag next changes,
so a burst is never queued from a slot entered part way.

At the first sample of a slot (the tag has changed) the slot's half is the
other one. If that half is busy at this moment the whole slot is dropped: no
word is written and nothing is queued, even if the half is freed later, and
the carrier's overrun flag is set. Otherwise words 0 to 495 are written at
``{half, word[8:0]}`` and word 496 queues the burst and sets the half's busy bit.
Later words of the slot are counted and neither written nor flagged. When the
tag changes again and the finished slot's count is not 510, its slot length
error flag is set (not for the first tag change after reset). The busy bit is
cleared when the chain has finished the burst.

The queue holds up to 16 bursts (carrier, timeslot, half), one for each busy
half, so it never overflows.

Units and their boundaries
--------------------------

=================  =================  ======================================================
unit               clock              boundary
=================  =================  ======================================================
``cap_``           ``clk_core``       sample ports in, slot-buffer writes and queue out
``sb_``            ``clk_core``       one wrapper per macro: write holding register, read
                                      data register
``rdm_``           gated              two requesters (chain first, then estimator) with
                                      valid and ready, never the same slot buffer in two
                                      consecutive cycles, two registered mux levels and the
                                      de-rotation, response valid with a requester tag
``sch_``           ``clk_core``       queue pop, configuration sampling, estimator and
                                      chain start, busy-bit release, root clock gate enable
``est_``           gated              fits, choice, threshold, channel store and its valid
                                      bits, result registers held until the chain takes them
``cov_``           gated              seed, update, snapshots, covariance store and its
                                      valid bits
``wcb_``           gated              weight engine, combined stream, taps by age, the
                                      chain's reads
``det_``           gated              trellis, soft values, output FIFO and words, header,
                                      step timing and stall
``reg_``           ``pclk`` and       APB bridge, registers, interrupt
                   ``clk_core``
=================  =================  ======================================================

Chain handshakes
~~~~~~~~~~~~~~~~

All signals below are on the gated clock and active high.

The scheduler starts the estimator with ``est_start`` and the burst's carrier,
timeslot, half, interferer setting and threshold. The estimator raises
``est_done`` with its results (desired sequence, ``hu``, ``Pres``, ``Ed``, *kept*
and *weak*) and holds them until ``est_take``. The scheduler pulses
``chain_start`` and ``est_take`` together once the estimator is done and the
previous burst has left the chain, with the burst descriptor (carrier,
timeslot, half, ``ff_shift`` and the estimator's results), which the chain's
units latch.

Between the detector and the combiner and tracker:

==================  ========  ==============================================================
signal              from      meaning
==================  ========  ==============================================================
``half_start``      det       pulse, a half begins; ``half_dir`` 1 backward, 0 forward
``z_valid``         wcb       ``z``, and the taps ``f_0 .. f_4`` by age, are ready for the
                              next step; held until ``step_go``
``step_go``         det       pulse, a step starts with the sampled ``z`` and taps;
                              ``best_sym`` carries ages 3, 4 and 5 of the best path after
                              the previous step (2 bits each, age 3 in bits 1:0)
``cov_idle``        cov       no update or write-back in progress
``chain_done``      det       pulse, the burst's last word is in the output FIFO and
                              ``cov_idle`` is high; the slot-buffer half is released
==================  ========  ==============================================================

The detector sends ``step_go`` only with ``z_valid`` high and room in the
output FIFO, and never sooner than ``STEP_CYCLES`` after the previous one. The
combiner takes the tracker's snapshot at block ends and holds ``z_valid`` low
until the weights that the next step needs are ready, so a late weight
computation stalls the chain instead of corrupting it.

Sizing and throughput
---------------------

The figures in this section and the five that follow are derived from the
planned cell counts, the kit's macro views and its Liberty data at the slow
(1.08 V, 125 C) and fast corners. None of them has been measured yet. The
measured figures are recorded in runs/ with the run that produced them, and
where the two differ the measured figure holds.

``ACS_UNITS`` in ``gardant_rx_pkg`` is the sizing parameter. It was planned
at 2 and is accepted from 1 to 4. The hand-off sheet estimated the design at
31,000 cells at two units, by this split:

===========================================  ======
unit                                         cells
===========================================  ======
detector (3,000 for each ACS unit)           9,000
whitening combiner                           6,000
joint estimator                              5,500
covariance tracker                           4,000
slot-buffer wrappers and read mux            2,500
register file                                2,200
capture and scheduler                        1,800
total                                        31,000
===========================================  ======

About 6,000 of these are flip-flops. Layout adds the hold cells (see Memories
and Clocks, resets and modes) and the clock tree. We count the cells at the
first synthesis and then set ``ACS_UNITS`` to the value in 1 to 4 that comes
nearest the plan. The burst bound follows the parameter (2,500 cycles at two
units or more, 4,400 at one).

The 31,000 was an estimate, and synthesis shows it far too low. The first
synthesis gave 115,693 cells at one unit, 121,949 at two and 132,589 at
three, so ``ACS_UNITS`` is 1. The step is then 18 cycles and the burst bound
4,400 cycles. The combiner and tracker then took their number of multipliers
from the same parameter, so that they keep pace with the step and no more,
and the frozen RTL synthesizes as follows (runs/first_synthesis.rst, section
Counts at one, two and three units at freeze):

============  =======  =========
ACS_UNITS     cells    registers
============  =======  =========
1             89,912   12,048
2             119,131  13,457
3             130,430  13,755
============  =======  =========

The planned size is therefore 90,000 cells at one unit, and the size limit
is twice that, 180,000 cells. The combiner and tracker (about 33,800 cells)
and the detector (about 11,900) take most of the difference from the
estimate.

Burst cycles
~~~~~~~~~~~~

A burst takes 220 trellis steps, 110 in each half, and a step takes
``16 / ACS_UNITS + 2`` cycles, rounded up. On top of the steps we allow 150
cycles a burst: 40 for the prologue of each half (the first slot-buffer reads
through the two-cycle wrapper and the two mux levels, and the first combined
sample and taps), 30 for the flush of each half (the last five dibits, up to
three output words and, after the forward half, the eight-word covariance
write-back) and 10 for the hand-over from ``chain_done`` to the next
``chain_start``.

=============  ==========  ===============  ==============  =======
``ACS_UNITS``  step        220 steps        with overhead   bound
=============  ==========  ===============  ==============  =======
1              18          3,960            4,110           4,400
2              10          2,200            2,350           2,500
3              8           1,760            1,910           2,500
4              6           1,320            1,470           2,500
=============  ==========  ===============  ==============  =======

At two units this leaves 150 cycles, or 6% of the bound. A data word leaves
every two steps, so the output port is busy in one cycle of 20 and
``soft_ready`` only stalls the chain when the decoder holds it low for more
than the four words of the output FIFO.

Latency of a full queue
~~~~~~~~~~~~~~~~~~~~~~~

All eight carriers complete a burst within a few cycles of each other. The
first burst's estimate cannot be hidden behind a previous burst, and we allow
600 cycles for it and 300 for its seed weights (covariance store read, the
LDL^H and the three tap solves). After that the bursts leave at the chain's
pace, so the last one has left after

``900 + 8 × 2,350 = 19,700`` cycles (195 us)

at two units, 49% of the 40,320 cycles (400 us) allowed. At the bound itself
it is ``900 + 8 × 2,500 = 20,900``. At one unit it is ``900 + 8 × 4,110 =
33,780``, and at that bound 36,100, or 90% of the limit, which is why one unit
is the smallest accepted.

A slot lasts 14.17 ms (1,428,000 cycles), so a full queue keeps the chain busy
for about 1.4% of the time.

Weight pace
~~~~~~~~~~~

The weights of block j serve block j + 2, and the engine takes the snapshot
of block j + 1 straight from the tracker's update pass, so every snapshot job
must end within one block for the chain to keep its pace. At two units a
block of 16 steps lasts 160 cycles. The snapshot's first word reaches the
engine two cycles after the update of the block's last step, and the step
that ends the next block can start only in the cycle after ``done`` has
closed the job, so a job may keep the engine busy for at most 155 cycles
(tests/README.rst, Pace at two ACS units). The seed jobs of the forward half
and of a prepared burst start when the last block of a half takes its
weights. They have that block's 14 steps and the turn of the half, since the
next half's first ``z`` also waits for its first five sample vectors.

A job's length depends on the data only through its four divides, one cycle
for each quotient step from the top bit that the pivot's length allows. From
two units the divider takes four quotient bits a cycle (at most 8 cycles, for
a pivot of 1) and the normalization takes all sixteen values in one cycle.
The longest job then has every pivot at its smallest, as from an all-zero
covariance, and takes 149 busy cycles against 146 to 147 for the model's
bursts (``make unit-engine`` and ``make unit-wcb2``). At one unit the block
lasts 288 cycles, and the divider takes two bits a cycle and the
normalization one value a cycle. At three and four units the block is
shorter again (128 and 96 cycles) and the engine does not keep pace.

Measured figures
~~~~~~~~~~~~~~~~

The workload run of the testbench drives one timeslot on all eight carriers,
with the eight bursts completed within a few cycles of each other and
``soft_ready`` held high. It measures both figures at the ports, from the
sample that completes a burst and from the burst's last data word.

============================  =====================================================  ======
line                          meaning                                                bound
============================  =====================================================  ======
``FIGURE burst_cycles N``     largest interval between the last data words of two    4,400
                              consecutive bursts of the timeslot (2,500 at two
                              units or more)
``FIGURE latency_cycles N``   largest time from a burst's completion to its last     40,320
                              data word
============================  =====================================================  ======

Memories
--------

================  =====================================  ================  ============  =========================
instance          macro                                  outline (um)      words used    contents
================  =====================================  ================  ============  =========================
``u_sb[0..7]``    ``RM_IHPSG13_1P_1024x64_c2_bm_bist``   784.48 x 336.46   992 of 1,024  slot buffer, two slots of
                                                                                         one carrier
``u_chs``         ``RM_IHPSG13_1P_512x64_c2_bm_bist``    784.48 x 191.34   416 of 512    channel store
``u_cvs``         ``RM_IHPSG13_1P_256x64_c2_bm_bist``    784.48 x 118.78   256 of 256    covariance store
================  =====================================  ================  ============  =========================

Every macro sits in ``sram_sp_wrap`` with ``A_DLY`` tied to 1, the bit mask
tied high and the BIST port tied off.

Slot buffer geometry
~~~~~~~~~~~~~~~~~~~~

A slot is 255 symbols at two samples a symbol, or 510 words, so one slot fits
a 512-word half and the address is ``{half, word[8:0]}``. Only words 0 to 495
are written. The half that holds slot n is needed again at the first word of
slot n + 2, which comes 14 + 510 = 524 words after the burst completed. A
carrier delivers 36,000 words a second, one every 2,800 cycles, so the half
is free again after about 1,467,000 cycles (14.6 ms). That is 36 times the
latency limit, and a slot is only dropped for overrun when the decoder holds
``soft_ready`` low for most of a slot.

The eight carriers together deliver one word in 350 cycles on average. The
burst-done word count, the 510-word check and the overrun rule are in section
Capture.

Read path
~~~~~~~~~

We read the macro timing from the kit's Liberty views of the three macros at
a clock slew of 0.15 ns and a 5 fF load. Clock to ``A_DOUT`` (rising, the
slower edge):

==========================  ========  ========
macro                       slow      fast
==========================  ========  ========
1024x64                     7.34 ns   2.71 ns
512x64                      6.47 ns   2.39 ns
256x64                      5.21 ns   1.92 ns
==========================  ========  ========

The slot-buffer read then leaves little of the period at the slow corner:

=============================================  ========
item                                           ns
=============================================  ========
period                                         9.92
setup uncertainty                              -0.30
clock to ``A_DOUT``, 1024x64                   -7.35
5% OCV derate on it                            -0.37
setup of a scan flip-flop                      -0.30
left for wire and logic                        1.60
=============================================  ========

The 8:1 read mux spans both channels, and the wire from the west end of a
channel to its east mouth is about 1.6 mm long on its own. The read data is
therefore registered in the wrapper, right at the macro's pin edge, and the
mux follows in two registered levels. A read started in cycle n has its data
in the wrapper register from cycle n + 2. The two stores have more margin but
use the same wrapper, so every macro has the same read latency.

The kit characterises the macros' fast view at -55 C and the standard cells'
at -40 C. The fast corner uses both as they are.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The same Liberty views give large hold times at the macro inputs, and setup
times that are negative or small. At a 0.15 ns clock slew and a 0.08 ns data
slew (rising data, the larger of the two edges):

===============================  =======  =======
pin                              slow     fast
===============================  =======  =======
``A_DIN``, ``A_BM``              1.03     0.38
``A_ADDR``                       0.91     0.40
``A_MEN``, ``A_WEN``, ``A_REN``  0.48     0.24
===============================  =======  =======

A scan flip-flop's clock to Q is 0.34 ns at slow and 0.16 ns at fast. The
capture writes launch from the ungated branch, like the macro clocks, so skew
gives them no help. With the 50 ps hold uncertainty the shortfall at
``A_DIN`` is about 0.74 ns at slow and 0.27 ns at fast. One
``sg13g2_dlygate4sd3_1`` gives 0.60 to 0.63 ns at slow and 0.28 to 0.29 ns at
fast, and its slower output edge lowers the ``A_DIN`` hold time to about
0.9 ns, so one cell covers most pins and the worst take a second one.

We count 767 pins that need a delay cell: 77 on each slot buffer (64 data, 10
address, 3 controls), 76 on the channel store and 75 on the covariance store.
The budget is 1,000 cells (about 0.016 mm2), placed in the channels along the
pin edges. Unusually for hold, the slow corner needs as much delay as the
fast one.

Release 1.0 closed with 1,426 hold cells on paths into the macros
(runs/closure.rst), and 1.0.1 with 1,400, over the budget. The registers
that drive the macro inputs stand in the rows at the pins, so almost no
wire covers the hold time, and the tree builder balanced the macro clock
pins against every other sink, which left them only 0.03 to 0.32 ns ahead
of those registers.

SRAM clock lead
~~~~~~~~~~~~~~~

From release 1.1 the macros are clocked early by design. We call the lead
of a macro the clock arrival at the registers that drive or take its pins
minus the arrival at its ``A_CLK``. The lead adds to every hold check at
the macro inputs and to the setup of the read, and it takes from the setup
of the write and from the hold at the read-data registers.

The register tree and the macro branch share nothing past the clock port,
so a check between them gets no common path credited back and sees the 5%
derate of both paths in full. A hold check at a macro input takes the early
arrival at the register and the late arrival at ``A_CLK``, and we call
their difference the hold lead. The write setup and the read hold take the
late arrival at the register and the early one at ``A_CLK``, the setup
lead. On the 1.1 layout the hold lead is about 0.21 ns (slow) and 0.09 ns
(fast) smaller than the difference of the two late arrivals, and the setup
lead about 0.10 and 0.04 ns larger. Each must stay in this band at both
corners:

=============================================  ========  ========
bound                                          slow      fast
=============================================  ========  ========
lowest hold lead (hold at the pins, no cell)   0.79 ns   0.33 ns
highest setup lead (write setup, read hold)    3.40 ns   1.70 ns
=============================================  ========  ========

The low edge is the largest input hold time, plus the 50 ps hold
uncertainty and the 0.03 ns margin that hold repair keeps, less a
flip-flop's clock to Q with the 5% early derate. At slow ``A_DIN`` binds
(1.03 + 0.05 + 0.03 - 0.95 x 0.34 = 0.79 ns), and at fast ``A_ADDR``
(0.40 + 0.05 + 0.03 - 0.95 x 0.16 = 0.33 ns). A pin whose register is that
far behind needs no delay cell even with no wire between them. The repair
margin counts because repair adds a cell wherever the slack is below it.

The high edge comes from the margins that the lead spends. In 1.0.1 the
worst SRAM write path had 3.46 ns of setup slack at slow and the worst
read-data register 1.74 ns of hold slack at fast, each at a lead of at
least 0.03 ns between the late arrivals. The setup lead was at least as
large, because the early arrival at ``A_CLK`` comes before its late one.
So the setup lead may grow to 3.49 ns at slow, where setup repair keeps no
margin, and to 1.77 - 0.03 = 1.74 ns at fast. The band keeps 0.09 and
0.04 ns of that in reserve. The write's setup at fast (about 7 ns) and the
read's hold at slow (4.9 ns) bind later. The read's setup gains what the
lead adds, so it sets no bound. The 3.0 ns insertion limit caps the
registers at the pins, and with the macro branch at about 1.0 ns the lead
could not pass 2.0 ns at slow anyway.

The clock-tree stage takes the ten macro clock pins off the port net
before it builds the register tree, and then hangs them on a branch of
their own whose root buffer is fed by the port net beside the clock pin.
The register tree reaches its sinks at 2.1 to 2.4 ns at slow and the branch
reaches the macros at about 1.0 ns. On the 1.1 layout the hold lead is 0.94
to 1.05 ns at slow and 0.37 to 0.42 ns at fast, and the setup lead at most
1.43 and 0.60 ns. At fast that leaves only 0.04 ns above the low edge.
``make own-checks`` reports both leads of every macro clock pin at each
corner and fails outside the band (runs/clock_budgets.rst).

The branch cannot be made much earlier. It crosses about 3 mm of wire from
the clock pin to the farthest pin edges, and the tree builder's branch took
1.05 to 1.5 ns at slow for every slew aim and buffer list tried
(runs/release_1_2.rst). The register tree's depth, however, moves by about
0.2 ns from one placement to the next. With the spare cells in place it
came out that much shallower, and the hold lead fell to 0.30 ns at fast,
below the band. From release 1.2 three ``sg13g2_buf_8`` stand between the
clock port and the register tree, ahead of the point where the branch
leaves, and add about 0.3 ns at slow and 0.13 ns at fast to every register
and none to the macros. On the release 1.2 layout the hold lead is at
least 1.05 ns at slow and 0.46 ns at fast, 0.26 and 0.13 ns above the low
edge, the setup lead at most 1.63 and 0.67 ns, and the insertion delay
2.525 ns at slow, 0.475 ns inside its limit (``make own-checks`` in the
release run, runs/release_1_2.rst). The buffers are dont_touch, so no
repair takes them away.

Clocks, resets and modes
------------------------

========  ==========  ==========================  ==============  ================================
clock     port        ``func``                    ``shift``       drives
========  ==========  ==========================  ==============  ================================
core      clk_core    9.92 ns (100.8 MHz)         40 ns           all but the APB side of the
                                                                  bridge
APB       pclk        20 ns (50 MHz),             40 ns           APB side of the bridge
                      asynchronous to clk_core
========  ==========  ==========================  ==============  ================================

Clock structure
~~~~~~~~~~~~~~~

``clk_core`` has an ungated branch and a gated one. The ungated branch
reaches the wrappers of the ten macros, capture, the scheduler and the
core side of the register file. The macro clock pins have a short branch
of their own from the clock port, so that they lead the registers at their
pins (section Memories, SRAM clock lead). The root clock gate ``u_cg_core`` (a
``sg13g2_slgcp_1``) feeds the processing units: read mux, estimator,
covariance tracker, combiner and detector. The scheduler opens it while a
burst is queued or in process and until the output FIFO is empty. Because the
chain is busy for about 1.4% of a slot, the gated branch is stopped nearly all
the time.

In idle the clock still runs on the ungated branch. Its wide banks load
rarely, and each has its own clock gate (a ``sg13g2_slgcp_1`` through
``clock_gate``, with the test enable of the modes below), written in the RTL:

=========================================  ==========  ===================================
bank                                       bits        gate enable
=========================================  ==========  ===================================
macro wrapper read register (ten)          64 each     read in the cycle before
slot-buffer write holding register (8)     74 each     read and write in one cycle
capture state of each carrier (8)          16 each     sample of that carrier
burst queue entries                        96          push
scheduler's start descriptor               42          pop
configuration and interrupt enables        312         register access
last headers and sent counts               384         burst sent
drop counts                                128         slot dropped
bridge read data, core side                32          register access
=========================================  ==========  ===================================

The gates are in the RTL because synthesis keeps every register under its
source name, which the sign-off register pairing needs, and then leaves a
kept register's enable as a multiplexer. Synthesis still infers gates where
an enable comes from a port (the capture input data, the APB side). What
takes the clock in idle is then the capture input and write registers, the
interrupt status, the scheduler's control, the synchronizers, the tree stub
and the gates' latches. This is how idle standard-cell power is meant to stay
under 15% of full load; the measured figure is in the README.

The macro clocks are taken ahead of the root gate. Read addresses, which
launch from the gated branch, therefore arrive at least one gate delay
(about 0.2 ns at slow) after the macro clock, which helps their hold check.

Insertion delay
~~~~~~~~~~~~~~~

``clk_core`` enters on the south edge at x 1,700, just east of the two
slot-buffer columns (which end at x 1,660) and at the west edge of the
processing logic. A pin at x 1,430, the middle of the long edge, would put
the trunk over ``u_sb[7]``, where Metal1 to Metal4 are blocked and Metal5
carries the macro's power straps, so we move it east of the columns. The
trunk then runs north through the logic region and crosses no macro. The
farthest sinks are the read-data registers at the west end of channel A
(about 1,640 um west and 1,530 um north, 3.2 mm of Manhattan wire) and the
logic in the north-east corner (about 1,160 um east and 2,040 um north,
3.2 mm). The limit is 3.0 ns at the slow corner. We plan the trunk on Metal5
with double width and spacing, repeated every 400 um by ``sg13g2_buf_16``,
which drives 400 um of that wire and the next buffer (about 0.1 pF) in about
0.17 ns:

=========================================  ========
stage                                      ns
=========================================  ========
input buffer at the pin                    0.20
trunk, 3.2 mm at 0.17 ns per 400 um        1.36
root clock gate (gated branch only)        0.20
three levels of local tree                 0.60
total                                      2.36
=========================================  ========

That leaves about 0.6 ns against the limit. Channel A is reached through
channel B and the 30 um gap between the two columns, or along the east
edge of the columns. From release 1.2 three ``sg13g2_buf_8`` between the
clock port and the register tree add about 0.3 ns at slow to every register
(Memories, SRAM clock lead). The latest register then sits at about 2.5 ns,
still 0.5 ns inside the limit.

Port budgets count from the mean clock arrival at the registers, so a
minimum input delay of zero asks only that a port register's clock lies
near that mean. Port registers therefore need no delay cells beyond those
for the spread of the tree, which the sign-off clock check holds to 300 ps
(500 ps with macros).

Resets
~~~~~~

``rst_core_n`` and ``presetn`` are asserted asynchronously and released
through the two-flop synchronizer ``reset_sync`` of their own domain. Either
can be asserted alone. What each does at the ports, and the minimum length of
each, are in the interface document's section Resets.

Modes
~~~~~

=========  ==============  ============  ===========  ===========================  ====================
mode       clocks          scan_en       test_mode    clock gates                  reset synchronizers
=========  ==============  ============  ===========  ===========================  ====================
func       9.92 and 20 ns  0             0            by their enables             in use
shift      both 40 ns      from tester   1            open through test enable     bypassed
=========  ==============  ============  ===========  ===========================  ====================

The mode ``shift`` covers capture as well. ``scan_en`` is high while the
chains shift and low for a capture cycle, and both are timed at 40 ns.

The test enable of every clock gate in the RTL is ``test_mode | scan_en``,
and the synchronized core reset opens it as well, so that every register
behind a gate sees its clock while its reset is asserted. The gates that
synthesis infers take ``scan_en`` alone, so they are open while shifting
and follow their own enables in a capture cycle. In
``test_mode`` the reset synchronizers pass the reset pins straight through,
so the tester controls both resets directly. The two clocks stay
asynchronous in ``shift``, and no chain mixes them.

Scan
~~~~

Every flip-flop of the function is a scan flip-flop, stitched in layout
into eight chains. The spare flip-flops (Floorplan, Spare cells) are plain
``sg13g2_dfrbpq_1`` with every pin tied, and stand in no chain.

======  ===========  ============================================
chain   clock        flip-flops (derived)
======  ===========  ============================================
0 to 6  clk_core     1,702 each, 1,697 in chain 6
7       pclk         139 (the APB side of the bridge)
======  ===========  ============================================

At 25 MHz a load of the longest chain takes about 68 us.

The tester works to one 40 ns cycle on both clocks and changes its inputs
early in the cycle, in the first quarter after the rising edge:

=====================================================  =============================================
port                                                   tester timing in each 40 ns cycle
=====================================================  =============================================
``scan_en``, ``scan_in``, ``rst_core_n``, ``presetn``  changes 0 to 10 ns after the rising edge
``scan_out``                                           sampled 10 ns before the next rising edge
``test_mode``                                          high throughout test
=====================================================  =============================================

As for every port, the times count from the mean arrival of the port's clock
at its flip-flops. ``scan_en`` enables the chains of both clocks, so the
window holds against each of them. Because the reset pins reach the
flip-flops directly in test mode, a reset that the tester releases in this
window must meet recovery and removal at every flip-flop that it clears.

Chain order
~~~~~~~~~~~

The chains are stitched twice in layout. After the first global placement
the flip-flops of each clock are ordered in tiles of 320 um, which are
visited in serpentine order, and inside a tile by clock gate, so that
placement already sees scan wires close to the final ones. After the clock
tree is built, the order is made again by clock branch. Inside a tile every
gate group forms one stretch, and its leaves (the tree buffers that drive
the clock pins) follow one another, latest first, so that a hop between two
leaves of one gate launches from the later one. Leaves whose arrivals fall
in one 30 ps step (the hold repair margin) go nearest first, and so do the
flip-flops of a leaf. From release 1.2 this replaces a nearest-first order
of the leaves, which left 9 hold cells on 6 such hops in a trial build
(runs/release_1_2.rst). The group that ended the previous tile starts the
tile and a group that the next tile shares ends it, so most hops between
tiles stay on one gate. The other groups follow by their
clock arrival at the fast corner, latest first. Chains 0 to 6 take equal
shares of the ``clk_core`` flip-flops in this order, and chain 7 takes the
``pclk`` ones.

A shift path is a Q pin wired to the next flip-flop's SCD pin. With the
kit's fast Liberty view of ``sg13g2_sdfrbpq_1`` at the clock slew of the
tree, a hop has this much room for clock skew before hold repair adds a
cell:

=======================================================  ========
item, fast corner                                        ns
=======================================================  ========
clock to Q, with the 5% early derate                     +0.15
SCD hold time (the view gives -0.10)                     +0.10
hold uncertainty                                         -0.05
hold slack of a hop between two flip-flops on one leaf   +0.20
margin that hold repair keeps                            -0.03
skew that a hop takes without a hold cell                0.17
=======================================================  ========

Skew here is the late clock of the capturing flip-flop less the early clock
of the launching one, once the common part of their clock paths is credited
back. We first planned the budget from an estimate of the skew (0.10 ns of
derate between two gate groups, whose paths part near the root, and up to
0.06 ns between the groups' mean arrivals). It assumed that a hop inside a
gate group or into an earlier-clocked group keeps its margin and that a hop
into a later group needs at most one hold cell, which gave one cell for each
of the 47 hops into a later group at the clock-tree stage of release 1.1,
and a budget of 50 hold cells on the shift paths.

``make scan-skew`` measures the skew of every hop on the final layout at
each corner in the shift mode, and reports it by kind of hop. A hop goes
into a later group when the capturing flip-flop's gate group has the later
mean arrival at that corner. On the final layout of release 1.1 it gives:

============================  ======  ================  ================  ================
hop                           hops,   skew at fast,     skew at slow,     hold cells on
                              fast    largest and mean  largest and mean  the links, fast
============================  ======  ================  ================  ================
on one leaf                   9,821   0.003, 0.000      0.003, 0.000      none
between leaves of one gate    2,084   0.099, 0.014      0.224, 0.035      3 on 1 hop
into an earlier gate group    69      0.089, 0.026      0.198, 0.073      6 on 5 hops
into a later gate group       66      0.138, 0.070      0.318, 0.153      21 on 14 hops
============================  ======  ================  ================  ================

At slow the groups fall into 70 earlier and 65 later hops, because the
groups' order is not quite the same at both corners. Every hop has at
least 0.095 ns of hold slack at fast and 0.355 ns at slow. Every skew at
fast lies within the 0.17 ns of the table above. The largest, 0.138 ns from
``u_sch.chain_prepare`` to ``u_wcb.prepared_burst``, comes closest: that
hop's clock to Q is 0.13 ns, and without its three hold cells (0.13 ns
together) its slack would be about 0.03 ns, at the repair margin. At slow a
hop between two flip-flops on one leaf has at least 0.503 ns of slack, well
above the largest skew of 0.318 ns.

The premise therefore holds for the skew of the routed tree but not for
the cells. Hold cells sit on hops of every kind between leaves, and a later
hop takes up to three. They are added by the repairs before the final
extraction, on estimated arrivals that move against each other by up to
0.06 ns when the wires are routed, wherever a hop's slack fell below the
0.03 ns margin there. The budget of 50 stays as a limit on the total,
32 on the release 1.1 layout, and the final stage fails above it (section
Timing in the layout).

A lock-up latch gives a hop half a shift period of hold room, and would pay
only on a hop whose skew exceeds what a delay cell covers, about 0.17 +
0.28 = 0.45 ns at fast with one ``sg13g2_dlygate4sd3_1``. The largest
routed skew is under a third of that, so no lock-up latch is used. A ``sg13g2_dllrq_1`` would also take 7.68 um of row where a hold cell
takes at most 4.32 um. The skew report is run again whenever the tree's
settings or the chain order change.

Timing in the layout
~~~~~~~~~~~~~~~~~~~~

From the clock tree on, every layout stage times both modes from the
committed constraint files, each at the slow and the fast corner, so four
scenes in one session. Repair after the tree, on the global routes and on
the extracted wires therefore meets hold at the shift paths and recovery
and removal of the reset pins in test mode, as sign-off checks them. Each
of those stages reports setup, hold, recovery and removal for every scene
and stops on any miss in the shift mode.

The layout reads the constraint files unchanged, with two differences:

- Placement is timed in the functional mode alone, at the slow corner,
  because no hold is repaired before the tree.
- The timing models are written from the functional file less
  ``set_driving_cell`` and ``set_load``, the boundary that the chip top
  provides (integration notes, section Hand-off views).

The final stage counts the hold cells by the path group of the worst
fast-corner hold path through each, and fails when more than 1,000 serve
paths into the SRAMs (section Memories, Hold at the macro inputs) or more
than 50 serve the shift paths. It then removes its database, so that the
next build runs it again.

Floorplan
---------

Outline
~~~~~~~

Utilization is standard cells and macros over the core area, as the flow's
core utilization counts it.

=================================================  ============
item                                               mm2
=================================================  ============
standard cells: about 6,000 scan flip-flops at     0.68
66 um2 and 27,000 other cells at 10.5 um2
macros: 8 x 0.2639 + 0.1501 + 0.0932               2.355
sum                                                3.035
core at 52%                                        5.84
=================================================  ============

At 1.4:1 the core is 2,860 by 2,040 um. Standard cells then fill about 20% of
the area left free by the macros, so the outline is set by the macros and
their channels, not by the cells. Counting cells alone over the free area
would give 2,266 by 1,619 um, in which the 784 um wide stores do not fit east
of the slot buffers (606 um is left) and the channels shrink to 127 um. The
exact outline is fixed from the synthesized area at RTL freeze.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL of commit f9d3cff synthesizes to 89,921 cells (runs/first_layout.rst)
with 3.652 mm2 of area, of which 2.355 mm2 are the ten macros, so the standard
cells take 1.297 mm2, nearly twice the 0.68 planned. At 52% the core is

``(1.297 + 2.355) / 0.52 = 7.023 mm2``, and at 1.4:1 that is 3,135.5 by
2,239.7 um.

The floorplan stage rounds the height up to whole rows (3.78 um) and the
width to whole sites (0.48 um), which gives a core of 3,138.2 by 2,241.5 um
in a die of 3,158.4 by 2,264.2 um with its margins. The 33 clock gates added to
the RTL after freeze (commit b8bee27, for idle power) raise the standard-cell
area to 1.300 mm2, and the rounded outline stays the same. The
channels between the slot-buffer rows grow with the core from the planned
337 um to about 440 um, and the pin positions scale with the edges.

Every macro has all its pins on one horizontal edge, on Metal2, spread over
its whole width (350 signal pins on a slot buffer, 139 to logic and the rest
to tie cells). Macros are therefore placed R0 or MX only, and facing pairs
share a channel.

Regions
~~~~~~~

Coordinates are from the core's lower left, in um, in the outline at freeze.
The slot buffers stand in two columns, x 100 to 885 and 934 to 1,719. The
read mux's first level joins carriers 0 and 1, 2 and 3, 4 and 5, and 6 and
7, bit by bit, so each such pair faces itself across a channel in one
column, and the mux cell of each bit lies between its two pins.

=========================================  ==================  ==========================
region                                     y                   orientation
=========================================  ==================  ==========================
row 1, ``u_sb[0]`` (west), ``u_sb[2]``     1,901 to 2,238      R0, pins down
channel A                                  1,467 to 1,901
row 2, ``u_sb[1]``, ``u_sb[3]``            1,130 to 1,467      MX, pins up
row 3, ``u_sb[4]``, ``u_sb[6]``            771 to 1,108        R0, pins down
channel B                                  336 to 771
row 4, ``u_sb[5]``, ``u_sb[7]``            0 to 336            MX, pins up
``u_chs``, x 2,354 to 3,138                2,049 to 2,241      R0, pins down
``u_cvs``, x 2,354 to 3,138                0 to 119            MX, pins up
=========================================  ==================  ==========================

Rows 2 and 3 stand back to back, 23 um apart, so each channel is about
435 um tall. Each channel carries four pin edges (1,400 signal pins) and
the wrappers and first mux level of four slot buffers. The registers that
take each SRAM's outputs, and those that hold its inputs, are placed in the
four rows beside the pins they serve before global placement, so the read
data leave each SRAM on a short wire with no buffer. Across the channel run
the write data, address and controls from capture and the 64 bits of the
first mux level. The pin edges, not the channel's width, are where routing
is tight.

Two vertical passages carry the wires between the channels past the macro
rows: the west corridor (x 0 to 100) and the gap between the columns (50 um).
The gap holds no cells beside the macros (a placement blockage), so all its
tracks are free for those wires. Capture lies in the corridor at mid-height,
beside the sample pins, and its wires to both channels run up and down
through it. At 60 um wide the corridor overflowed global routing at its
mouths, and at 30 um the column gap did (runs/closure.rst).

The processing logic takes x 1,719 to 3,138 between the two stores. The 2:1
mux level sits at the channels' east mouths, where the estimator and
combiner begin. The estimator lies under the channel store, the covariance
tracker over the covariance store, and the detector east of the combiner
with its output framing at the east edge. The register file lies under the
APB pins on the north edge, between the slot buffers and the channel store.
Placement aims at a density of the cells' area over the free rows plus
0.06, so the logic spreads over the whole region.

The functional ECO may add up to 150 cells of about 16 um2 and plans about
60, all in the narrowing stage that drives the channel store's write data.
Its room is a strip of three rows (11.3 um) under the store's 64 ``A_DIN``
pins, just outside the 15 um halo and as wide as the span of those pins
(x 2,357 to 3,135 in the outline at freeze, 8,821 um2 of rows). A
placement blockage keeps every placement and repair step out of it, and is
taken away before the last fill, so the strip holds only fill cells. The
floorplan check fails if less than 5,000 um2 of it is free.

Spare cells
~~~~~~~~~~~

The base carries spare cells so that a late change of the rounding patch's
size can be made on wafers held before the first metal, with only the metal
and via masks made again. Every spare has its inputs tied low through a tie
cell of its own and its outputs open. Spares are dont_touch and join no scan
chain. A change unties the inputs it needs and wires the spare in, in metal
and vias alone.

The kinds follow from the first sizing case, the rounding patch (Functional
ECO) synthesized with only the spare kinds allowed, by the metal
revision's own synthesis step. It maps onto 60 cells. A set adds one or two
to each kind the patch uses, so that one mapping does not use up a kind,
and a few of each kind that a change needs besides: XOR and XNOR for
arithmetic, multiplexers for selection, buffers for long nets, delay cells
for hold repair of the change's nets, tie cells for constants, and
flip-flops. Note that a tie spare stands with its output unconnected, so
sign-off counts it as an added cell once a change connects it. The metal
revision therefore takes its one constant from a spare ``nand2_1`` whose
inputs stay tied low.

==========================  ============  ======
kind                        patch cells   set
==========================  ============  ======
``sg13g2_inv_1``            11            13
``sg13g2_buf_1``            1             2
``sg13g2_buf_4``                          2
``sg13g2_nand2_1``          10            14
``sg13g2_nor2_1``           16            18
``sg13g2_xor2_1``           1             2
``sg13g2_xnor2_1``                        2
``sg13g2_a21oi_1``          14            16
``sg13g2_o21ai_1``          6             8
``sg13g2_mux2_1``                         6
``sg13g2_dlygate4sd3_1``                  4
``sg13g2_tiehi``            1             2
``sg13g2_tielo``                          2
``sg13g2_dfrbpq_1``                       4
sum                         60            95
==========================  ============  ======

There are ten sets. The first serves the rounding patch and stands at the
narrowing registers (region ``wb``, the channel-store write-back). The other
nine are the reserve for one more change of that size, one in each unit:
capture, scheduler, read mux, estimator, covariance tracker, combiner,
detector, output framing and register file. That gives 950 spares and 910
tie cells, 16,819.5 um2 in all, or 0.24% of the core.

Spare flip-flops have their clock tied low as well as their data and reset,
so they are not on the tree. On the tree each would be a sink that the tree
builder buffers and balances and that draws clock power every cycle while
serving nothing, and the leaf that a later register needs is not known until
the change is. With the clock and reset tied low, the flip-flop is no timing
endpoint and its output stays 0. A change that uses one joins its clock pin
to the nearest leaf net of the clock gate that the changed RTL puts the
register behind, not merely the nearest leaf, because most units sit behind
the root gate and a register on a free leaf would take one more edge after
the gate closes. That revision's sign-off lists the flip-flop as a change
to the tree. A spare multiplexer ahead of its data pin joins it to a scan
chain, since a plain flip-flop and a multiplexer make a scan flip-flop.

The spacing comes from the wire delay that a change's net may spend. We
allow 0.25 ns of wire at slow on each net that joins a spare to the fixed
logic, into the change and out of it, which is 0.5 ns on a path. Inside a
cluster the nets are a few tens of um long and cost about 20 ps each. The
rounding patch's deepest path runs through 18 spares, so it spends about
0.4 ns in wire inside its cluster and 0.5 ns at most outside, against the
1.7 ns of setup slack that the functional ECO left on the write into the
channel store. A x1 spare at slow adds about 4.3 ps per fF of load, and a
routed signal wire carries 0.194 fF/um (the kit's 0.173 fF/um at our 1.12
slow scale), which is 0.83 ps/um. The wire's own RC (2.07 ohm/um) adds
0.2 fs/um2 times the length squared, or 12 ps at 250 um. The reach is
therefore 250 um (Manhattan) from a change's pins to the spare that serves
it, and the metal revision's mapping fails when no spare of a kind lies
within it.

Each set stands as one cluster of 15 rows, 60 by 57 um, that its cells fill
to half, so that wires of the neighbouring cells can still pass through it.
The placement stage puts it, after the first global placement, at the free
spot nearest the median of its region's registers, which are found by name.
Clusters keep out of each macro with its halo and the four register rows
along its pins, where pin access is tight, out of the west corridor and the
column gap, which carry the wires between the channels, and out of the ECO
room. They may stand in the middle of channels A and B, because the read
mux and much of the detector are placed there and the channels are tight
only at their pin edges (Regions). A first build that kept the sets out of
the whole slot-buffer block put those two units' sets 470 and 1,265 um from
their registers. The stage reports the spares by kind and region and fails
when a count differs from the table above, a spare is not dont_touch, an
input is not on its tie net, an output drives a net, or a cell stands in a
keep-out.

Most units spread over far more than the reach, so one cluster serves the
middle of each, and a change elsewhere in a unit can take spares from
another unit's cluster within reach. The stage's report gives the share of
each region's registers within reach of its own cluster and of any cluster
(runs/release_1_2.rst). In the tracker and the combiner that share is only
a fifth or less, so a change there far from the clusters can't be made in
metal alone and needs a new base. The metal revision's mapping fails when a
patch cell's spare lies beyond the reach, so such a change is found before
any mask is made.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. Every macro's ``VDD!``
and ``VDDARRAY!`` join ``VDD``.

* Metal1 follow-pin rails feed the standard-cell rows.
* TopMetal1 stripes run north to south over the whole core and are the
  block's supply pins. Over the logic the rails reach them through via
  stacks.
* Metal5 stripes run east to west over each macro and cross its Metal4
  ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
* One Metal5 pair on each macro lies within 38 um of the pin edge, whatever
  the orientation, because 64 of the 68 ``VDD!`` shapes end 38.8 um from that
  edge. ``VDDARRAY!`` starts 45.5 um from it and ``VSS!`` runs the full
  height, so the other pairs can lie anywhere above.

TopMetal2 belongs to the chip. For the IR check the block is fed only where
the chip's TopMetal2 straps would cross our TopMetal1 stripes, taken as
horizontal pairs every 100 um. Feeding at those points rather than along
whole straps keeps our figure from being optimistic. The limit is 3% on each
rail for this partition, measured from the feed points down to the cell
rails. The drop above our TopMetal1 pins is the chip's own share.

Main sizes and margins
----------------------

All figures below are derived in the sections above. The last column names
the run that will measure each one.

========================  ===============  ==============  ========  ==========================================
item                      derived          limit           margin    measured by
========================  ===============  ==============  ========  ==========================================
core outline              2,860 x 2,040    1.4:1, 52%                floorplan check in CI
channel height            337 um                                     floorplan check, global routing overflow
cells                     90,000           180,000                   first synthesis cell count
burst cycles              4,110            4,400           7%        workload run, ``burst_cycles``
latency of a full queue   33,780 cycles    40,320          16%       workload run, ``latency_cycles``
slot-buffer read          1.60 ns left                               sign-off timing, slow corner
hold cells at the macros  767 pins         1,000 cells     23%       first full pass, hold at both corners
hold cells at the ports   about 350                                  first full pass, hold at both corners
clock insertion           2.4 ns           3.0 ns          0.6 ns    first clock-tree run, insertion script
IR drop                                    3% a rail                 sign-off grid and IR checks
ECO space                 about 5,000 um2  150 cells                 ECO run on the frozen database
spare cells               950, 910 ties                              placement stage's count, metal revision
spare reach               250 um           0.25 ns a net             metal revision's mapping and timing
========================  ===============  ==============  ========  ==========================================
