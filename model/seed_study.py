#!/usr/bin/env python3
"""Bits lost with the stored covariance seed and the identity seed, against an interferer new in every frame."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import gardant_rx_model as model  # noqa: E402

INTERFERER_SETTING = 3
FF_SHIFT = 1
THRESHOLD = 0
INTERFERER_SEQUENCE = 3
WANTED_LEVEL = 700.0
CIR_DB = 6.0
NOISE_LEVEL = 3.0
BRANCH_SHIFT = 4
LOSS_LIMIT = 4
SEEDS = ("stored", "identity")
SEED_SYMBOLS = 2 * model.BLOCK_STEPS
BLOCK_BITS = 216


def lost_bits(result, data_bits):
    """Hard-decision bits lost, in all and within SEED_SYMBOLS symbols of the training sequence."""
    soft = model.data_bits_from_words(result["words"])
    total = 0
    near = 0
    for index, (value, bit) in enumerate(zip(soft, data_bits)):
        if (value < 0) != bool(bit):
            total += 1
            symbols_away = (BLOCK_BITS - 1 - index if index < BLOCK_BITS else index - BLOCK_BITS) // 2
            near += symbols_away < SEED_SYMBOLS
    return total, near


def run_slot_chain(seed, carrier, timeslot, frames):
    """Bits lost in each frame of one carrier and timeslot, for both seeds."""
    rng = np.random.default_rng([seed, carrier, timeslot])
    sequence = 1 + timeslot % 2
    scale = WANTED_LEVEL * (1 << BRANCH_SHIFT)
    snr_db = 20 * math.log10(WANTED_LEVEL / NOISE_LEVEL)
    stores = model.Stores()
    rows = []

    for frame in range(1, frames + 1):
        slot = channel.make_slot(rng=rng, sequence=sequence, snr_db=snr_db, kind="dispersive",
                                 interferer_sequence=INTERFERER_SEQUENCE, cir_db=CIR_DB, scale=scale)

        # Both seeds see the same samples. The identity run starts each burst
        # from empty stores, as after a reset, so its seed is the identity scaled by Pres.
        stored = model.process_burst(slot["samples"], carrier, timeslot, INTERFERER_SETTING, FF_SHIFT,
                                     THRESHOLD, stores)
        identity = model.process_burst(slot["samples"], carrier, timeslot, INTERFERER_SETTING, FF_SHIFT,
                                       THRESHOLD, model.Stores())

        # header flag against the seed asked for
        if stored["identity"] != (frame == 1) or not identity["identity"]:
            raise RuntimeError(f"carrier {carrier} timeslot {timeslot} frame {frame}: cov identity flag "
                               f"{int(stored['identity'])} (stored run), {int(identity['identity'])} (identity run)")

        results = {"stored": stored, "identity": identity}
        counts = {name: lost_bits(result, slot["data_bits"]) for name, result in results.items()}
        rows.append({"carrier": carrier, "timeslot": timeslot, "frame": frame, "sequence": sequence,
                     "found": {name: result["seq"] for name, result in results.items()},
                     "lost": {name: count[0] for name, count in counts.items()},
                     "near": {name: count[1] for name, count in counts.items()}})
    return rows


def summary(rows, seed_name):
    lost = [row["lost"][seed_name] for row in rows]
    worst = max(rows, key=lambda row: row["lost"][seed_name])
    return {"bursts": len(lost), "over": sum(1 for value in lost if value > LOSS_LIMIT),
            "worst": worst, "total": sum(lost), "near": sum(row["near"][seed_name] for row in rows),
            "wrong_sequence": sum(1 for row in rows if row["found"][seed_name] != row["sequence"])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1, help="random seed of the channels, bits and noise")
    parser.add_argument("--frames", type=int, default=6, help="frames of each carrier and timeslot")
    parser.add_argument("--carriers", type=int, default=8, choices=range(1, 9), metavar="1..8")
    parser.add_argument("--timeslots", type=int, default=2, choices=range(1, 5), metavar="1..4")
    args = parser.parse_args()

    print(f"interferer setting {INTERFERER_SETTING}, forgetting shift {FF_SHIFT}, wanted {WANTED_LEVEL:.0f} units "
          f"on sequence 1 (even timeslots) or 2 (odd), interferer on sequence {INTERFERER_SEQUENCE} "
          f"{CIR_DB:.0f} dB below, noise {NOISE_LEVEL:.0f} units")
    print(f"seed {args.seed}, {args.carriers} carriers, {args.timeslots} timeslots, {args.frames} frames, "
          f"both channels new in every frame")

    # bursts from frame 2 on
    rows = []
    for carrier in range(args.carriers):
        for timeslot in range(args.timeslots):
            rows += [row for row in run_slot_chain(args.seed, carrier, timeslot, args.frames) if row["frame"] >= 2]
    if not rows:
        print("FAIL no bursts from frame 2 on")
        return 1

    # bits lost by frame
    print()
    print(f"{'frame':>5}  {'bursts':>6}  {'stored: >4':>10}  {'worst':>5}  {'total':>5}  "
          f"{'identity: >4':>12}  {'worst':>5}  {'total':>5}")
    for frame in range(2, args.frames + 1):
        in_frame = [row for row in rows if row["frame"] == frame]
        stored = summary(in_frame, "stored")
        identity = summary(in_frame, "identity")
        print(f"{frame:>5}  {len(in_frame):>6}  {stored['over']:>10}  {stored['worst']['lost']['stored']:>5}  "
              f"{stored['total']:>5}  {identity['over']:>12}  {identity['worst']['lost']['identity']:>5}  "
              f"{identity['total']:>5}")
    print()

    for seed_name in SEEDS:
        result = summary(rows, seed_name)
        worst = result["worst"]
        print(f"{seed_name} seed: {result['bursts']} bursts, {result['over']} lost more than {LOSS_LIMIT} bits, "
              f"worst {worst['lost'][seed_name]} (carrier {worst['carrier']} timeslot {worst['timeslot']} "
              f"frame {worst['frame']}), total {result['total']} of {432 * result['bursts']} bits "
              f"({result['near']} within {SEED_SYMBOLS} symbols of the training sequence), "
              f"wrong sequence in {result['wrong_sequence']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
