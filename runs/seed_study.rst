Covariance seed against an interferer that changes every frame
==============================================================

Each burst's covariance tracking starts from the entry stored at the end of
the same carrier and timeslot's previous burst, one TDMA frame (56.7 ms)
earlier. Without a valid entry, as after a reset, it starts from the identity
scaled by ``Pres`` (specification, Covariance tracker). Blocks 0 and 1 of
each half, the 32 trellis steps next to the training sequence, take their
weights from that seed. The stored entry describes the previous frame's
interference, so we ran the model against an interferer whose channel is new
in every frame to see what the stored seed costs there.

Case and command
----------------

The run used the bit-exact model of commit d376525 and took 9 s on one core::

    python3 model/seed_study.py

The defaults are the case below (seed 1, 8 carriers, 2 timeslots, 6 frames).

=========================  ==========================================================
setting                    value
=========================  ==========================================================
CFG                        interferer sequence 3, ``ff_shift`` 1 (``F`` = 4)
THR                        0, so every burst uses its own channel estimate
wanted user                sequence 1 in timeslot 0, sequence 2 in timeslot 1,
                           700 branch-sample units RMS per branch on average
interferer                 sequence 3, 6 dB below the wanted user
noise                      3 branch-sample units RMS
channels                   three taps of mean power 0.5, 0.3 and 0.2 on each of the
                           four branches, Rayleigh, drawn afresh for both users in
                           every frame
=========================  ==========================================================

We let the wanted user's channel change as well, because a terminal at
50 km/h moves 0.79 m in a frame, about one wavelength at 400 MHz, so its
channel is not correlated from one frame to the next either. A separate
count on the run's 96 slots put the wanted level of a burst between 467 and
1,118 units RMS (median 727), and 25 of the 195,840 sample components at full
scale.

Every burst goes through the model twice on the same samples, once with the
stores carried from frame to frame as the design does and once from empty
stores as after a reset. Bits lost are the hard decisions of the 432 data
bits that differ from the sent bits, counted from frame 2 on. The script
checks the header's *cov identity* flag of every burst (0 in the stored run
from frame 2 on, 1 in the identity run) and exits 1 on a mismatch, when no
burst from frame 2 on is counted, or when the model fails. We saw it exit 1
with ``--frames 1`` and with the model's seed forced to the identity in the
stored run.

Results
-------

The script's table and summary lines:

.. code-block:: text

    frame  bursts  stored: >4  worst  total  identity: >4  worst  total
        2      16           7     28    142             0      4      4
        3      16           9     48    216             1     12     16
        4      16           7     70    231             2     38     50
        5      16           6     60    177             1     12     18
        6      16           7     38    115             0      2      2

    stored seed: 80 bursts, 36 lost more than 4 bits, worst 70 (carrier 6 timeslot 0 frame 4), total 881 of 34560 bits (763 within 32 symbols of the training sequence), wrong sequence in 0
    identity seed: 80 bursts, 4 lost more than 4 bits, worst 38 (carrier 4 timeslot 1 frame 4), total 90 of 34560 bits (64 within 32 symbols of the training sequence), wrong sequence in 0

==================================================  ===========  =============
seed 1, frames 2 to 6                               stored seed  identity seed
==================================================  ===========  =============
bursts                                              80           80
bursts with more than 4 bits lost                   36           4
worst burst, bits lost of 432                       70           38
bits lost in all                                    881          90
bits lost within 32 symbols of the training         763          64
==================================================  ===========  =============

Seeds 2 and 3 (``--seed 2``, ``--seed 3``) gave the same picture. The stored
seed had 40 and 48 bursts over 4 bits, worst 42 and 69, and 695 and 1,098
bits lost. The identity seed had 7 and 5 bursts over 4 bits, worst 20 and 12,
and 86 and 45 bits lost.

What it means
-------------

Against an interferer that is new in every frame the stored seed loses about
ten times the bits of the identity seed, and close to half of its bursts lose
more than 4 bits. Most of the loss (763 of 881 bits) lies in the 32 symbols
next to the training sequence, where blocks 0 and 1 use the seed weights. The
stored entry is dominated by last frame's interferer, so we read this as the
weights suppressing a direction that no longer holds the interference, taking
wanted signal with it, while the new interferer passes. The identity seed
gives a matched filter of ``hu`` instead, which keeps the wanted user's full
gain. Further out the stored seed still loses 118 bits against 26. Blocks 2
and 3 take their weights from the snapshots of blocks 0 and 1, and these still
hold part of the old entry (with ``F`` = 4 it decays only to 0.36 in 16
updates).

No register lets software start one carrier from the identity, so in this
revision only a core reset, which clears the valid bits of every carrier,
brings the identity seed back.

Not checked
-----------

The RTL was not run on this case. The figures hold for the RTL as far as the
model is bit-exact, and the top-level testbench's ``channels`` run compares
bursts seeded from the stored entry with the model word for word. A wanted
channel held over the frames, an interferer that changes slowly, other
interferer levels, other forgetting shifts, a threshold above 0 (kept channel
estimates) and the effect on the soft bits and the channel decoder were not
run. Only three seeds were run.
