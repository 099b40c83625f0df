Weight pace at two ACS units
============================

At ``ACS_UNITS`` 2 the chain waited at every weight-block boundary from
block 2 on. With ``soft_ready`` high, the data words of a half left 20
cycles apart except at the first word of each block, where the gap was 21 to
23 cycles, and a timeslot of eight carriers took up to 2,436 cycles a burst
against the bound of 2,500. At one unit, the released size, the gap is 36
cycles throughout and nothing waits.

Cause
-----

The snapshot of block j is taken at the update of the block's last step and
its weights serve block j + 2. The step that ends block j + 1 can start only
once that job has closed, so a job may be busy for at most 155 of the
block's 160 cycles (specification, Sizing and throughput, Weight pace). The
engine's job at two units took 158 to 163 busy cycles on ordinary bursts
and more with small pivots, because its four divides took two quotient bits
a cycle, 8 cycles for a 16-bit pivot and 16 for a pivot of 1, and its
normalization took four cycles.

Fix
---

From two units the divider takes four quotient bits a cycle (a parameter of
``wcb_divider``, set by the engine from ``ACS_UNITS``), and the engine
normalizes all sixteen values in one cycle. The divider's first two stages
serve both widths and the wider form adds two stages, so at one unit the
description elaborates as before.

Runs
----

All runs below were made on the working tree of d376525 with the fix, and
on the same tree with the divider and weight engine of d376525 for the
"before" column.

``make unit`` with the new runs ``wcb2`` (the combiner at two units with the
pace checks, in six runs: five single bursts, the first after a burst cut
short by a reset, and three store-seeded bursts of one carrier and
timeslot), ``engine`` (the weight engine alone at two units, 3,000
random jobs and the extreme ones, against the 155-cycle bound) and ``div``
(every divisor at both widths):

====================================================  ============  =========
figure                                                before        after
====================================================  ============  =========
longest job in ``wcb2``, busy cycles                  160           147
longest job in ``engine`` (all-zero covariance)       176           149
cycles of ``z_valid`` held low in a ``wcb2`` run      1 to 5 a job  none
``wcb2`` runs failed (of 6)                           6             0
``engine`` jobs over the bound (of 3,015)             3,015         0
longest divide at four bits a cycle (``div``)         not fitted    8 cycles
====================================================  ============  =========

On the old engine, 51 jobs of 156 to 160 busy cycles each held ``z_valid``
low for exactly B - 155 cycles, and 9 jobs of 155 held nothing, which
confirms the bound. The first ``z`` of the forward half in the
store-seeded run waited one cycle for its seed weights with its samples
ready (``PACE FAIL half 1: first z waited 1 cycles for its weights with its
samples ready``). With the fix the forward half's seed weights are ready 20
to 21 cycles before its samples.

Synthesis of the whole design (``make synth`` with the package copy at two
units, slow corner, ideal clocks, before repair):

============  =======  =========  ============  ==================
RTL           cells    registers  area (mm2)    worst slack (ns)
============  =======  =========  ============  ==================
before        118,470  13,457     3.988         -2.04
after         122,974  13,457     4.029         -1.95
============  =======  =========  ============  ==================

Area includes the ten macros. The synthesis estimate of the layout
(``estimate.txt``) puts the worst register path at +0.18 ns, from the
normalization shift through the sixteen lanes to ``loading``, where before
it was +0.19 ns, into the divider's remainder. The design at two units was
not laid out.

At one unit the synthesized netlist of the fixed RTL is byte for byte that
of d376525 (``cmp`` of the two ``gardant_rx.v``), so the base layout, the
ECO and the metal revision are unchanged. The release run of release 1.2.1
proves each revision's routed netlist equal to the changed RTL and signs off
all three.

Not checked
-----------

The top-level testbench was not run at two units, and the detector's own
timing at two units (its 10-cycle step) was not examined here. The seed job
of a prepared burst is covered by the store-seeded run, where it has the
write-back and the hand-over besides the forward half's last block.
