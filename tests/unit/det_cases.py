#!/usr/bin/env python3
"""Detector-only cases in the model's dump format, with chosen z and taps."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.getcwd(), "model"))

import gardant_rx_model as model  # noqa: E402


def pick(rng, kind):
    if kind == "ties":
        return (0, 0)
    if kind == "coarse":
        values = (-32768, -16384, -4096, 0, 4096, 16384, 32767)
        return (rng.choice(values), rng.choice(values))
    if kind == "edge":
        band = (4094, 4095, 4096, 4097, -4095, -4096, -4097, -4098)
        return (rng.choice(band), rng.choice(band))
    if kind == "spread":
        return (rng.randint(-1500, 1500), rng.randint(-1500, 1500))
    if kind == "extreme":
        values = (-32768, 32767, -32768, 0)
        return (rng.choice(values), rng.choice(values))
    return (rng.randint(-3000, 3000), rng.randint(-3000, 3000))


def run_half(forward, sequence, rng, kind, trace):
    trellis = model.initial_trellis(model.known_ages(sequence, forward))
    steps = model.FORWARD_STEPS if forward else model.BACKWARD_STEPS
    forced = model.FORCED[forward]
    soft = {}
    for t in steps:
        z = pick(rng, kind)
        if kind == "edge":
            f = [(rng.randint(-2, 2), rng.randint(-2, 2))] + [(0, 0)] * 4
        else:
            f = [pick(rng, kind) for _ in range(5)]
        best_ages = model.path(trellis, trellis["best"])[3:6]
        trellis = model.trellis_step(trellis, z, f, forced.get(t), forward)
        b = t - 7 if forward else t + 8
        soft[b] = model.soft_values(trellis, 7, 8) if forward else model.soft_values(trellis, 8, 7)
        trace["z"].append(z)
        trace["taps"].append(f)
        trace["best_sym"].append(best_ages[0] | (best_ages[1] << 2) | (best_ages[2] << 4))
        trace["metrics"].append(list(trellis["metrics"]))
        trace["min"].append(trellis["min"])
    if forward:
        flush = [(b, 230 - b, 231 - b) for b in range(224, 229)]
    else:
        flush = [(b, b + 1, b) for b in range(6, 1, -1)]
    for b, later_age, earlier_age in flush:
        soft[b] = model.soft_values(trellis, later_age, earlier_age)
    return soft


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kind", choices=("ties", "coarse", "extreme", "small", "edge", "spread"), required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sequence", type=int, choices=(1, 2), default=1)
    parser.add_argument("--carrier", type=int, default=5)
    parser.add_argument("--timeslot", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)
    soft = {}
    for half, forward in (("backward", False), ("forward", True)):
        trace = {"z": [], "taps": [], "best_sym": [], "metrics": [], "min": []}
        soft.update(run_half(forward, args.sequence, rng, args.kind, trace))
        model.write_hex(args.out, f"{half}_z.hex", [model.hex_complex(z, 16) for z in trace["z"]], 32)
        model.write_hex(args.out, f"{half}_taps.hex",
                        [model.hex_complex(f, 16) for taps in trace["taps"] for f in taps], 32)
        model.write_hex(args.out, f"{half}_best_sym.hex", trace["best_sym"], 8)
        model.write_hex(args.out, f"{half}_metrics.hex", [m for row in trace["metrics"] for m in row], 16)
        model.write_hex(args.out, f"{half}_min.hex", trace["min"], 16)

    kept = rng.randint(0, 1)
    weak = rng.randint(0, 1)
    identity = rng.randint(0, 1)
    ed = rng.getrandbits(32)
    header = model.header_word(args.carrier, args.timeslot, args.sequence, kept, weak, identity, ed)
    words = [header] + [model.data_word(index, soft) for index in model.emission_order()]
    model.write_hex(args.out, "words.hex", words, 32)
    model.write_hex(args.out, "estimate.hex", [args.sequence, 0, ed, kept, weak, identity], 32)
    print(f"wrote {args.out}: header {header:08x}")


if __name__ == "__main__":
    main()
