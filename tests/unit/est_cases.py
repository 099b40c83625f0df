#!/usr/bin/env python3
"""Cases of the joint estimator's unit testbench, computed by the reference model.

Writes one folder per case and cases.txt, the list that est_tb reads in order.
The channel store's entries and valid bits are carried from case to case as
the estimator holds them, so that the kept and weak cases follow from the order.
"""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import channel  # noqa: E402
import gardant_rx_model as model  # noqa: E402

MAX_THRESHOLD = 0xFFFFFFFF


def channel_y(seed, sequence, interferer_sequence=None, cir=3.0, kind="dispersive", backoff=6.0, snr=20.0):
    slot = channel.make_slot(seed=seed, sequence=sequence, snr_db=snr, kind=kind,
                             interferer_sequence=interferer_sequence, cir_db=cir, backoff_db=backoff)
    return model.branch_samples(slot["samples"])


def constant_y(values):
    """y with the midamble positions k = 112..120 taken from values[k - 112][beta]."""
    y = [[(0, 0)] * model.BRANCHES for _ in range(model.BURST_SYMBOLS)]
    for row, branches in enumerate(values):
        y[112 + row] = list(branches)
    return y


def aligned_y(name, unknown, flip):
    """Full-scale y that pushes one unknown of one fit towards saturation."""
    table = model.TABLES[name][unknown]
    values = []
    for re, im in table:
        # conj(PQ) direction, at full scale, so that PQ * y adds up
        yr = 2047 if re >= 0 else -2048
        yi = -2048 if im >= 0 else 2047
        if flip:
            yr, yi = -1 - yr, -1 - yi
        # branches 1 and 3 have the opposite sign
        values.append([(yr, yi), (-1 - yr, -1 - yi), (yr, yi), (-1 - yr, -1 - yi)])
    return constant_y(values)


def random_full_scale_y(rng):
    return constant_y([[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(4)]
                       for _ in range(9)])


def hex_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def write_lines(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << bits) - 1):0{digits}x}\n")


class Store:
    """Channel-store entries and valid bits as the estimator keeps them."""

    def __init__(self):
        self.entries = {}
        self.valid = set()

    def reset(self):
        self.valid.clear()


def write_case(root, name, y, interferer, carrier, timeslot, threshold, store, eco, abort=False):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    key = (carrier, timeslot)
    entry = store.entries.get(key, [0] * 16)
    fits, choice, decision = model.estimator(y, interferer, threshold, entry, key in store.valid, eco)

    responses = []
    for b in range(model.BURST_SYMBOLS):
        for phase in range(2):
            ant0 = hex_complex(y[b][phase], 12)
            ant1 = hex_complex(y[b][2 + phase], 12)
            responses.append((ant1 << 24) | ant0)
    write_lines(os.path.join(folder, "y.hex"), responses, 48)

    stats = []
    for fit_name in model.FIT_NAMES:
        users = fits[fit_name]["users"]
        units = [tap for user in users for tap in user]
        while len(units) < 6:
            units.append([(0, 0)] * model.BRANCHES)
        write_lines(os.path.join(folder, f"fit_{fit_name}.hex"),
                    [hex_complex(units[u][beta], 17) for u in range(6) for beta in range(model.BRANCHES)], 34)
        stats += [fits[fit_name]["pres"]] + fits[fit_name]["energy"]
    write_lines(os.path.join(folder, "fit_stats.hex"), stats, 32)

    write_lines(os.path.join(folder, "estimate.hex"),
                [choice["seq"] - 1, choice["pres"], choice["ed"], int(decision["kept"]), int(decision["weak"])], 32)
    write_lines(os.path.join(folder, "hu.hex"),
                [hex_complex(decision["hu"][m][beta], 17) for m in range(model.TAPS)
                 for beta in range(model.BRANCHES)], 34)
    written = decision["write"] or []
    write_lines(os.path.join(folder, "write.hex"), written + [0] * (14 - len(written)), 64)

    if abort:
        store.reset()
    elif written:
        stored = list(entry)
        stored[0:14] = written
        store.entries[key] = stored
        store.valid.add(key)
    return f"{name} {interferer} {carrier} {timeslot} {threshold:08x} {int(bool(written))} {int(abort)}\n", choice


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--seeds", type=int, default=3, help="channel seeds for each interferer setting")
    parser.add_argument("--eco", action="store_true", help="round the write-back as the functional ECO does")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    store = Store()
    lines = []
    rng = random.Random(7)

    def case(name, y, interferer, carrier, timeslot, threshold=0, abort=False):
        line, choice = write_case(args.out, name, y, interferer, carrier, timeslot, threshold, store, args.eco,
                                  abort)
        lines.append(line)
        return choice

    # each interferer setting with the desired user on either sequence
    settings = [
        (0, 1, None), (0, 2, None),
        (3, 1, 3), (3, 2, 3),
        (1, 2, 1), (1, 1, 1), (1, 1, None),
        (2, 1, 2), (2, 2, 2), (2, 2, None),
    ]
    for seed in range(1, args.seeds + 1):
        for index, (interferer, sequence, other) in enumerate(settings):
            y = channel_y(100 * seed + index, sequence, other)
            case(f"i{interferer}_d{sequence}_s{seed}_{index}", y, interferer, index % 8, seed % 4)

    # flat channel, strong interferer, and clipped samples
    case("flat_strong", channel_y(11, 1, 3, cir=-6.0, kind="flat"), 3, 2, 1)
    case("clipped", channel_y(12, 2, 1, cir=0.0, backoff=-12.0), 1, 3, 1)

    # ties: with y = 0 every fit is zero
    zero = constant_y([[(0, 0)] * 4 for _ in range(9)])
    for interferer in range(4):
        case(f"zero_i{interferer}", zero, interferer, 4, 3)

    # saturated estimates and large residuals
    extremes = (("J23", 1, 3, False), ("J23", 4, 3, True), ("J13", 2, 3, False), ("J13", 3, 3, True),
                ("J12", 1, 1, False), ("J12", 5, 2, True), ("D1", 1, 0, False), ("D2", 2, 0, True))
    for index, (name, unknown, interferer, flip) in enumerate(extremes):
        case(f"extreme_{name}_{unknown}", aligned_y(name, unknown, flip), interferer, 5, index % 4)
    for index in range(4):
        case(f"full_scale_{index}", random_full_scale_y(rng), index, 6, index)

    # threshold against the entry of carrier 0, timeslot 0
    case("threshold_write", channel_y(21, 1), 0, 0, 0)
    case("threshold_kept", channel_y(22, 2), 0, 0, 0, MAX_THRESHOLD)
    probe = model.estimator(channel_y(23, 1, 3), 3, 0, None, False)[1]
    case("threshold_equal", channel_y(23, 1, 3), 3, 0, 0, probe["ed"])
    probe = model.estimator(channel_y(24, 2), 0, 0, None, False)[1]
    case("threshold_above", channel_y(24, 2), 0, 0, 0, probe["ed"] + 1)
    case("threshold_weak", channel_y(25, 1), 0, 7, 0, MAX_THRESHOLD)

    # a reset during a write-back clears every valid bit
    case("reset_write", channel_y(26, 1), 0, 0, 0, 0, abort=True)
    case("after_reset", channel_y(27, 2), 0, 0, 0, MAX_THRESHOLD)

    with open(os.path.join(args.out, "cases.txt"), "w") as handle:
        handle.writelines(lines)
    print(f"wrote {len(lines)} cases to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
