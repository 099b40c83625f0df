#!/usr/bin/env python3
"""Bit-exact reference model of the Gardant-RX receiver chain."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tables  # noqa: E402

SLOT_WORDS = 510
BURST_FIRST_SYMBOL = 17
BURST_SYMBOLS = 231
BRANCHES = 4
TAPS = 3
METRIC_MAX = 65535
BLOCK_STEPS = 16

FORWARD_STEPS = list(range(121, 231))
BACKWARD_STEPS = list(range(108, -2, -1))

UPPER_PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))
FIT_NAMES = ("J13", "J23", "J12", "D1", "D2")

TABLES = gen_tables.all_tables()


# integer and complex helpers, a complex value being a tuple (re, im)

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(high, max(low, value))


def usat(value, bits):
    return min((1 << bits) - 1, max(0, value))


def csat(x, bits):
    return (sat(x[0], bits), sat(x[1], bits))


def cshift(x, bits):
    return (x[0] >> bits, x[1] >> bits)


def cadd(x, y):
    return (x[0] + y[0], x[1] + y[1])


def csub(x, y):
    return (x[0] - y[0], x[1] - y[1])


def cmul(x, y):
    return (x[0] * y[0] - x[1] * y[1], x[0] * y[1] + x[1] * y[0])


def conj_mul(x, y):
    """conj(x) * y."""
    return (x[0] * y[0] + x[1] * y[1], x[0] * y[1] - x[1] * y[0])


def rot(x, a):
    """x * j**a."""
    a &= 3
    if a == 0:
        return x
    if a == 1:
        return (-x[1], x[0])
    if a == 2:
        return (-x[0], -x[1])
    return (x[1], -x[0])


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def leading_one(value):
    return value.bit_length() - 1


# training symbols

def training_symbol_map(sequence):
    """Symbol indices d_109 .. d_120 of a training sequence, keyed by b."""
    return {109 + i: a for i, a in enumerate(gen_tables.training_symbols(sequence))}


TRAINING = {sequence: training_symbol_map(sequence) for sequence in (1, 2, 3)}


# de-rotation

def derotate(x, b):
    """Branch sample of one antenna's 16-bit sample x of burst symbol b."""
    m = b % 8
    r = m >> 1
    xr, xi = x
    if r == 0:
        x1 = (xr, xi)
    elif r == 1:
        x1 = (xi, sat(-xr, 16))
    elif r == 2:
        x1 = (sat(-xr, 16), sat(-xi, 16))
    else:
        x1 = (sat(-xi, 16), xr)
    if m & 1:
        x2 = (sat(((x1[0] + x1[1]) * 181) >> 8, 16), sat(((x1[1] - x1[0]) * 181) >> 8, 16))
    else:
        x2 = x1
    return (x2[0] >> 4, x2[1] >> 4)


def unpack_word(word):
    """Antenna 0 and antenna 1 samples of a 64-bit sample word."""
    fields = [signed(word >> (16 * i), 16) for i in range(4)]
    return (fields[0], fields[1]), (fields[2], fields[3])


def branch_samples(words):
    """y[b][beta] for the 231 burst symbols, from the 510 (or at least 496) slot words."""
    y = []
    for b in range(BURST_SYMBOLS):
        first = 2 * (b + BURST_FIRST_SYMBOL)
        ant0_p0, ant1_p0 = unpack_word(words[first])
        ant0_p1, ant1_p1 = unpack_word(words[first + 1])
        y.append([derotate(ant0_p0, b), derotate(ant0_p1, b),
                  derotate(ant1_p0, b), derotate(ant1_p1, b)])
    return y


# joint estimator

def fit(name, y):
    """hfit[u][m][beta] of one fit: the users' taps, 17 bits."""
    table = TABLES[name]
    units = []
    for u in range(len(table)):
        taps = []
        for beta in range(BRANCHES):
            total = (0, 0)
            for row, coefficient in enumerate(table[u]):
                total = cadd(total, cmul(coefficient, y[112 + row][beta]))
            taps.append(csat(cshift(total, 10), 17))
        units.append(taps)
    users = [units[0:3]]
    if len(units) == 6:
        users.append(units[3:6])
    return users


def energy(taps):
    total = 0
    for m in range(TAPS):
        for beta in range(BRANCHES):
            hr, hi = taps[m][beta]
            total += (hr >> 4) ** 2 + (hi >> 4) ** 2
    return usat(total, 32)


def zero_taps():
    return [[(0, 0)] * BRANCHES for _ in range(TAPS)]


def residual_power(y, desired, desired_sequence, interferer, interferer_sequence):
    a = TRAINING[desired_sequence]
    c = TRAINING[interferer_sequence] if interferer_sequence else None
    total = 0
    for k in range(112, 121):
        for beta in range(BRANCHES):
            e = y[k][beta]
            for m in range(TAPS):
                e = csub(e, rot(cshift(desired[m][beta], 4), a[k - m]))
                if c is not None:
                    e = csub(e, rot(cshift(interferer[m][beta], 4), c[k - m]))
            total += e[0] ** 2 + e[1] ** 2
    return usat(total, 32)


FIT_SEQUENCES = {"J13": (1, 3), "J23": (2, 3), "J12": (1, 2), "D1": (1, None), "D2": (2, None)}


def all_fits(y):
    """Every fit's taps, residual power and user energies."""
    fits = {}
    for name in FIT_NAMES:
        users = fit(name, y)
        first, second = FIT_SEQUENCES[name]
        other = users[1] if len(users) == 2 else zero_taps()
        fits[name] = {
            "users": users,
            "pres": residual_power(y, users[0], first, other, second),
            "energy": [energy(users[0]), energy(other)],
        }
    return fits


def choose_hypothesis(fits, interferer):
    """Desired sequence, hd, hi, Pres and Ed by the carrier's interferer setting."""
    def take(name, desired_user, sequence):
        entry = fits[name]
        users = entry["users"]
        hd = users[desired_user]
        hi = users[1 - desired_user] if len(users) == 2 else zero_taps()
        return {"seq": sequence, "hd": hd, "hi": hi, "pres": entry["pres"],
                "ed": entry["energy"][desired_user], "fit": name}

    if interferer == 0 or interferer == 3:
        first, second = ("D1", "D2") if interferer == 0 else ("J13", "J23")
        if fits[second]["pres"] < fits[first]["pres"]:
            return take(second, 0, 2)
        return take(first, 0, 1)

    e1, e2 = fits["J12"]["energy"]
    if interferer == 1:
        if e2 > e1:
            return take("J12", 1, 2)
        return take("D1", 0, 1)
    if e1 > e2:
        return take("J12", 0, 1)
    return take("D2", 0, 2)


# channel store

def narrow(value, eco):
    """16-bit stored component and the bit that the narrowing drops."""
    if eco:
        return sat((value + 1) >> 1, 16), 0
    return value >> 1, value & 1


def pack_channel_entry(hd, hi, ed, eco):
    """The 14 written words of a channel-store entry."""
    words = []
    dropped = 0
    for user_index, user in enumerate((hd, hi)):
        for m in range(TAPS):
            for pair in range(2):
                word = 0
                for lane, beta in enumerate((2 * pair, 2 * pair + 1)):
                    re, im = user[m][beta]
                    stored_re, dropped_re = narrow(re, eco)
                    stored_im, dropped_im = narrow(im, eco)
                    word |= (stored_re & 0xFFFF) << (32 * lane)
                    word |= (stored_im & 0xFFFF) << (32 * lane + 16)
                    index = 2 * (12 * user_index + 4 * m + beta)
                    dropped |= dropped_re << index
                    dropped |= dropped_im << (index + 1)
                words.append(word)
    words.append(ed & 0xFFFFFFFF)
    words.append(dropped)
    return words


def unpack_desired(entry):
    """Stored desired taps with their dropped bits, 17 bits each."""
    dropped = entry[13]
    taps = []
    for m in range(TAPS):
        branch = []
        for beta in range(BRANCHES):
            word = entry[2 * m + beta // 2]
            lane = beta % 2
            index = 2 * (4 * m + beta)
            re = (signed(word >> (32 * lane), 16) << 1) | ((dropped >> index) & 1)
            im = (signed(word >> (32 * lane + 16), 16) << 1) | ((dropped >> (index + 1)) & 1)
            branch.append((re, im))
        taps.append(branch)
    return taps


def channel_decision(choice, threshold, entry, valid, eco=False):
    """hu, flags and the entry to write back (None when nothing is written)."""
    if choice["ed"] >= threshold:
        return {"hu": choice["hd"], "kept": False, "weak": False,
                "write": pack_channel_entry(choice["hd"], choice["hi"], choice["ed"], eco)}
    if valid:
        hu = unpack_desired(entry)
        return {"hu": hu, "kept": True, "weak": False, "write": None}
    return {"hu": choice["hd"], "kept": False, "weak": True,
            "write": pack_channel_entry(choice["hd"], choice["hi"], choice["ed"], eco)}


def estimator(y, interferer, threshold, entry, valid, eco=False):
    fits = all_fits(y)
    choice = choose_hypothesis(fits, interferer)
    decision = channel_decision(choice, threshold, entry, valid, eco)
    return fits, choice, decision


# covariance

def identity_covariance(value):
    return {"d": [value] * BRANCHES, "u": {pair: (0, 0) for pair in UPPER_PAIRS}}


def copy_covariance(r):
    return {"d": list(r["d"]), "u": dict(r["u"])}


def covariance_element(r, i, j):
    if i == j:
        return (r["d"][i], 0)
    if i < j:
        return r["u"][(i, j)]
    re, im = r["u"][(j, i)]
    return (re, -im)


def pack_covariance(r):
    """The 8 words of a covariance-store entry."""
    def pair(high, low):
        return ((high & 0xFFFFFFFF) << 32) | (low & 0xFFFFFFFF)
    words = [pair(r["d"][1], r["d"][0]), pair(r["d"][3], r["d"][2])]
    for key in UPPER_PAIRS:
        re, im = r["u"][key]
        words.append(pair(im, re))
    return words


def unpack_covariance(words):
    def halves(word):
        return signed(word, 32), signed(word >> 32, 32)
    r00, r11 = halves(words[0])
    r22, r33 = halves(words[1])
    upper = {key: halves(words[2 + index]) for index, key in enumerate(UPPER_PAIRS)}
    return {"d": [r00, r11, r22, r33], "u": upper}


def seed_covariance(pres, forgetting_shift, entry, valid):
    """Seed R and the cov identity flag."""
    if valid:
        return unpack_covariance(entry), False
    value = max(1, min((1 << 31) - 1, (pres << forgetting_shift) >> 5))
    return identity_covariance(value), True


def covariance_error(y_k, hh, symbols):
    """e[beta] from the branch samples of symbol k and the decisions d_k, d_(k-1), d_(k-2)."""
    e = []
    for beta in range(BRANCHES):
        value = y_k[beta]
        for m in range(TAPS):
            value = csub(value, rot(hh[m][beta], symbols[m]))
        e.append(csat(value, 12))
    return e


def covariance_update(r, e, forgetting_shift):
    f = forgetting_shift
    diagonal = []
    for i in range(BRANCHES):
        value = r["d"][i]
        diagonal.append(sat(value - (value >> f) + e[i][0] ** 2 + e[i][1] ** 2, 32))
    upper = {}
    for i, j in UPPER_PAIRS:
        re, im = r["u"][(i, j)]
        product = conj_mul(e[j], e[i])
        upper[(i, j)] = (sat(re - (re >> f) + product[0], 32), sat(im - (im >> f) + product[1], 32))
    return {"d": diagonal, "u": upper}


# whitening combiner

def normalize_covariance(r):
    """A = Rn + delta I, with the normalizing shift sh and delta."""
    mx = max(r["d"])
    shift = (leading_one(mx) if mx > 0 else 0) - 13

    def normalize(value):
        return sat(value >> shift if shift >= 0 else value << -shift, 16)

    diagonal = [normalize(value) for value in r["d"]]
    upper = {key: (normalize(re), normalize(im)) for key, (re, im) in r["u"].items()}
    delta = (max(diagonal) >> 8) + 1
    return {"d": [value + delta for value in diagonal], "u": upper}, shift, delta


def ldl(a):
    """L (Q12, keyed (i, j) for i > j), D and inv of A = L D L^H."""
    lower = {}
    d = [0] * BRANCHES
    inv = [0] * BRANCHES
    for j in range(BRANCHES):
        total = 0
        for k in range(j):
            lr, li = lower[(j, k)]
            total += (((lr * lr + li * li) >> 12) * d[k]) >> 12
        d[j] = max(1, a["d"][j] - total)
        inv[j] = (1 << 30) // d[j]
        for i in range(j + 1, BRANCHES):
            num = covariance_element(a, i, j)
            for k in range(j):
                product = cshift(conj_mul(lower[(j, k)], lower[(i, k)]), 12)
                num = csub(num, ((product[0] * d[k]) >> 12, (product[1] * d[k]) >> 12))
            lower[(i, j)] = csat(((num[0] * inv[j]) >> 18, (num[1] * inv[j]) >> 18), 18)
    return lower, d, inv


def solve(lower, inv, b):
    """Unscaled weight wr of one tap, A^-1 b by forward and back substitution."""
    v = []
    for i in range(BRANCHES):
        total = (0, 0)
        for k in range(i):
            total = cadd(total, cmul(lower[(i, k)], v[k]))
        v.append(csat(csub(b[i], cshift(total, 12)), 20))
    u = [csat(((v[i][0] * inv[i]) >> 16, (v[i][1] * inv[i]) >> 16), 24) for i in range(BRANCHES)]
    w = [None] * BRANCHES
    for i in range(BRANCHES - 1, -1, -1):
        total = (0, 0)
        for k in range(i + 1, BRANCHES):
            total = cadd(total, conj_mul(lower[(k, i)], w[k]))
        w[i] = csat(csub(u[i], cshift(total, 12)), 24)
    return w


def scale_weights(raw, hh):
    """w, the gain G and the shift ws."""
    gain = 0
    for l in range(TAPS):
        for beta in range(BRANCHES):
            gain += conj_mul(raw[l][beta], hh[l][beta])[0]
    scale = leading_one(gain) - 25 if gain > 0 else 0
    w = []
    for l in range(TAPS):
        if scale >= 0:
            w.append([csat(cshift(value, scale), 18) for value in raw[l]])
        else:
            w.append([csat((value[0] << -scale, value[1] << -scale), 18) for value in raw[l]])
    return w, gain, scale


def effective_taps(w, hh):
    """g_-2 .. g_2."""
    g = []
    for n in range(-2, 3):
        total = (0, 0)
        for l in range(TAPS):
            m = l + n
            if 0 <= m < TAPS:
                for beta in range(BRANCHES):
                    total = cadd(total, conj_mul(w[l][beta], hh[m][beta]))
        g.append(csat(cshift(total, 14), 16))
    return g


def weights(r, hh):
    """Weights w and effective taps g of a covariance R and channel hh, with intermediates."""
    a, shift, delta = normalize_covariance(r)
    lower, d, inv = ldl(a)
    raw = [solve(lower, inv, hh[l]) for l in range(TAPS)]
    w, gain, scale = scale_weights(raw, hh)
    return {"shift": shift, "delta": delta, "d": d, "inv": inv, "lower": lower,
            "raw": raw, "gain": gain, "scale": scale, "w": w, "g": effective_taps(w, hh)}


def combined_sample(w, y, k):
    total = (0, 0)
    for l in range(TAPS):
        for beta in range(BRANCHES):
            total = cadd(total, conj_mul(w[l][beta], y[k + l][beta]))
    return csat(cshift(total, 14), 16)


def taps_by_age(g, forward):
    return list(g) if forward else list(reversed(g))


# detector

def transition_dibit(a, c, forward):
    return (a - c) % 4 if forward else (c - a) % 4


def dibit_bits(q):
    return (1 if q in (2, 3) else 0, 1 if q in (1, 2) else 0)


def initial_trellis(known_ages):
    """Metrics, survivors and m at the start of a half; known_ages holds ages 0 to 8."""
    known_state = 4 * known_ages[0] + known_ages[1]
    metrics = [METRIC_MAX] * 16
    metrics[known_state] = 0
    survivors = [tuple(known_ages[2:9])] * 16
    return {"metrics": metrics, "survivors": survivors, "min": 0, "best": known_state}


def path(trellis, state):
    return (state >> 2, state & 3) + trellis["survivors"][state]


def trellis_step(trellis, z, f, forced_dibit, forward):
    metrics = trellis["metrics"]
    survivors = trellis["survivors"]
    previous_min = trellis["min"]
    new_metrics = [0] * 16
    new_survivors = [None] * 16
    for state in range(16):
        a, c = state >> 2, state & 3
        head = cadd(rot(f[0], a), rot(f[1], c))
        best_candidate = None
        best_x = 0
        for x in range(4):
            p = 4 * c + x
            older = survivors[p]
            total = cadd(head, cadd(rot(f[2], x), cadd(rot(f[3], older[0]), rot(f[4], older[1]))))
            er = sat(z[0] - total[0], 13)
            ei = sat(z[1] - total[1], 13)
            candidate = metrics[p] - previous_min + ((er * er + ei * ei) >> 12)
            if best_candidate is None or candidate < best_candidate:
                best_candidate = candidate
                best_x = x
        new_metrics[state] = min(METRIC_MAX, best_candidate)
        winner = survivors[4 * c + best_x]
        new_survivors[state] = (best_x,) + winner[:6]
        if forced_dibit is not None and transition_dibit(a, c, forward) != forced_dibit:
            new_metrics[state] = METRIC_MAX
    minimum = min(new_metrics)
    return {"metrics": new_metrics, "survivors": new_survivors, "min": minimum,
            "best": new_metrics.index(minimum)}


def soft_values(trellis, later_age, earlier_age):
    """Soft values of B1 and B2 of the dibit between two ages of every path."""
    lowest = [[METRIC_MAX, METRIC_MAX], [METRIC_MAX, METRIC_MAX]]
    for state in range(16):
        ages = path(trellis, state)
        bits = dibit_bits((ages[later_age] - ages[earlier_age]) % 4)
        metric = trellis["metrics"][state]
        for index in range(2):
            lowest[index][bits[index]] = min(lowest[index][bits[index]], metric)
    return tuple(max(-31, min(31, (lowest[index][1] - lowest[index][0]) >> 6)) for index in range(2))


FORCED = {True: {229: 2, 230: 0}, False: {0: 0, -1: 2}}


# one half of a burst

def known_ages(sequence, forward):
    d = TRAINING[sequence]
    if forward:
        return [d[120 - age] for age in range(9)]
    return [d[109 + age] for age in range(9)]


def run_half(forward, known, y, hh, seed, seed_weights, forgetting_shift, track=True, trace=None):
    """Detect one half from the seed; soft values by dibit and the final R."""
    steps = FORWARD_STEPS if forward else BACKWARD_STEPS
    r = copy_covariance(seed)
    trellis = initial_trellis(known)
    block_weights = {0: seed_weights, 1: seed_weights}
    snapshots = {}
    soft = {}
    forced = FORCED[forward]

    for n, t in enumerate(steps):
        block = n // BLOCK_STEPS
        if block not in block_weights:
            block_weights[block] = weights(snapshots[block - 2], hh)
        current = block_weights[block]

        z = combined_sample(current["w"], y, t - 2 if forward else t + 2)
        f = taps_by_age(current["g"], forward)
        best_ages = path(trellis, trellis["best"])[3:6]

        trellis = trellis_step(trellis, z, f, forced.get(t), forward)

        if track:
            if forward:
                k = t - 4
                symbols = best_ages
            else:
                k = t + 6
                symbols = tuple(reversed(best_ages))
            r = covariance_update(r, covariance_error(y[k], hh, symbols), forgetting_shift)
        if n % BLOCK_STEPS == BLOCK_STEPS - 1:
            snapshots[block] = copy_covariance(r)

        b = t - 7 if forward else t + 8
        pair = soft_values(trellis, 7, 8) if forward else soft_values(trellis, 8, 7)
        soft[b] = pair

        if trace is not None:
            trace["z"].append(z)
            trace["taps"].append(f)
            trace["best_sym"].append(best_ages[0] | (best_ages[1] << 2) | (best_ages[2] << 4))
            trace["r"].append(pack_covariance(r))
            trace["metrics"].append(list(trellis["metrics"]))
            trace["min"].append(trellis["min"])
            trace["soft"].append((b, pair))

    # flush
    if forward:
        flush = [(b, 230 - b, 231 - b) for b in range(224, 229)]
    else:
        flush = [(b, b + 1, b) for b in range(6, 1, -1)]
    for b, later_age, earlier_age in flush:
        pair = soft_values(trellis, later_age, earlier_age)
        soft[b] = pair
        if trace is not None:
            trace["soft"].append((b, pair))

    if trace is not None:
        trace["snapshots"] = [pack_covariance(snapshots[j]) for j in sorted(snapshots)]
        trace["weights"] = [block_weights[j] for j in sorted(block_weights)]
    return soft, r


# output words

def data_word(index, soft):
    if index < 54:
        first = 2 + 2 * index
    else:
        first = 121 + 2 * (index - 54)
    values = soft[first] + soft[first + 1]
    word = index << 24
    for position, value in enumerate(values):
        word |= (value & 0x3F) << (6 * position)
    return word


def header_word(carrier, timeslot, sequence, kept, weak, identity, ed):
    return ((1 << 31) | (carrier << 28) | (timeslot << 26) | ((sequence - 1) << 25)
            | (int(kept) << 24) | (int(weak) << 23) | (int(identity) << 22) | ((ed >> 16) & 0xFFFF))


def emission_order():
    return list(range(53, -1, -1)) + list(range(54, 108))


# stores

class Stores:
    """Channel and covariance store entries and their valid bits, by (carrier, timeslot)."""

    def __init__(self):
        self.channel = {}
        self.channel_valid = {}
        self.covariance = {}
        self.covariance_valid = {}

    def reset(self):
        self.channel_valid = {}
        self.covariance_valid = {}


# burst

def process_burst(words, carrier, timeslot, interferer, ff_shift, threshold, stores,
                  eco=False, matched_filter=False, trace=None):
    """Header word, the 108 data words in emission order and the updated stores."""
    key = (carrier, timeslot)
    y = branch_samples(words)

    # estimator and channel store
    fits, choice, decision = estimator(y, interferer, threshold, stores.channel.get(key),
                                       stores.channel_valid.get(key, False), eco)
    if decision["write"] is not None:
        stored = list(stores.channel.get(key, [0] * 16))
        stored[0:14] = decision["write"]
        stores.channel[key] = stored
        stores.channel_valid[key] = True
    hu = decision["hu"]
    hh = [[cshift(value, 4) for value in branch] for branch in hu]

    # seed
    forgetting_shift = 3 + ff_shift
    seed, identity = seed_covariance(choice["pres"], forgetting_shift, stores.covariance.get(key),
                                     stores.covariance_valid.get(key, False))
    # A diagnostic only: R held at the identity gives a plain matched filter.
    if matched_filter:
        seed = identity_covariance(1 << 20)
    seed_weights = weights(seed, hh)

    # both halves
    traces = None
    if trace is not None:
        traces = {half: {"z": [], "taps": [], "best_sym": [], "r": [], "metrics": [], "min": [], "soft": []}
                  for half in ("backward", "forward")}
    soft = {}
    backward_soft, _ = run_half(False, known_ages(choice["seq"], False), y, hh, seed,
                                 seed_weights, forgetting_shift, not matched_filter,
                                 traces["backward"] if traces else None)
    forward_soft, final_r = run_half(True, known_ages(choice["seq"], True), y, hh, seed,
                                      seed_weights, forgetting_shift, not matched_filter,
                                      traces["forward"] if traces else None)
    soft.update(backward_soft)
    soft.update(forward_soft)

    # write-back
    stores.covariance[key] = pack_covariance(final_r)
    stores.covariance_valid[key] = True

    header = header_word(carrier, timeslot, choice["seq"], decision["kept"], decision["weak"],
                         identity, choice["ed"])
    data = [data_word(index, soft) for index in emission_order()]

    if trace is not None:
        trace.update({"y": y, "fits": fits, "choice": choice, "decision": decision, "hu": hu,
                      "seed": seed, "seed_weights": seed_weights, "identity": identity,
                      "halves": traces, "final_r": final_r, "soft": soft})
    return {"header": header, "words": data, "soft": soft, "seq": choice["seq"],
            "kept": decision["kept"], "weak": decision["weak"], "identity": identity,
            "ed": choice["ed"], "pres": choice["pres"]}


def data_bits_from_words(words):
    """The 432 soft values in data-bit order, from data words in any order."""
    values = [None] * 432
    for word in words:
        index = (word >> 24) & 0x7F
        for position in range(4):
            values[4 * index + position] = signed(word >> (6 * position), 6)
    return values


# stream

def process_stream(events, config, eco=False):
    """Process slots in completion order with persistent stores.

    events is a list of dictionaries: {"kind": "slot", "carrier", "timeslot",
    "samples", optional "dropped"} or {"kind": "reset"}. When every event has a
    "time" (for a slot, when its word 496 arrives) they are taken in that
    order, otherwise in list order. config maps a carrier to (interferer,
    ff_shift, threshold), or an event carries its own "config". Returns one
    result per processed burst, with its carrier and timeslot, and the stores.
    """
    if all("time" in event for event in events):
        events = sorted(events, key=lambda event: event["time"])
    stores = Stores()
    results = []
    for event in events:
        if event["kind"] == "reset":
            stores.reset()
            continue
        if event.get("dropped"):
            continue
        interferer, ff_shift, threshold = event.get("config") or config[event["carrier"]]
        result = process_burst(event["samples"], event["carrier"], event["timeslot"],
                               interferer, ff_shift, threshold, stores, eco)
        result["carrier"] = event["carrier"]
        result["timeslot"] = event["timeslot"]
        results.append(result)
    return results, stores


# dump

def hex_complex(value, bits):
    mask = (1 << bits) - 1
    return ((value[1] & mask) << bits) | (value[0] & mask)


def write_hex(folder, name, values, bits):
    digits = (bits + 3) // 4
    with open(os.path.join(folder, name), "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << bits) - 1):0{digits}x}\n")


def dump_burst(folder, words, carrier, timeslot, interferer, ff_shift, threshold, stores, eco=False):
    """Write one burst's intermediate values as hex files, one value per line.

    samples.hex        510 lines, the slot's sample words (64 bits)
    y.hex              462 lines, line 2b+phase: {ant1_im, ant1_re, ant0_im, ant0_re} of symbol b, 12 bits each
    fit_NAME.hex       per fit, line 4u+beta: {im, re} of unknown u (0 to 5, or 0 to 2), 17 bits each
    fit_stats.hex      per fit in the order J13 J23 J12 D1 D2, three lines: Pres, E of the first user, E of the second (32 bits)
    estimate.hex       desired sequence (1 or 2), Pres, Ed, kept, weak, cov identity (32 bits each)
    hu.hex             12 lines, line 4m+beta: {im, re} of hu, 17 bits each
    seed_r.hex         8 lines, the seed R in covariance-store word order (64 bits)
    HALF_z.hex         110 lines, line n: {im, re} of z read by step n, 16 bits each (HALF is backward or forward)
    HALF_taps.hex      550 lines, line 5n+i: {im, re} of f_i for step n, 16 bits each
    HALF_best_sym.hex  110 lines, line n: best_sym at step_go of step n, ages 3, 4, 5 in bits 1:0, 3:2, 5:4
    HALF_r.hex         880 lines, line 8n+word: R after the update of step n, covariance-store word order (64 bits)
    HALF_metrics.hex   1760 lines, line 16n+s: M'(s) after step n (16 bits)
    HALF_min.hex       110 lines, line n: smallest M' after step n (16 bits)
    HALF_soft.hex      115 lines, step n then the five flush dibits: {b[7:0], soft B1[5:0], soft B2[5:0]}
    HALF_snapshots.hex 8 lines per snapshot, blocks 0 to 5 in order (64 bits)
    HALF_w.hex         12 lines per block j = 0..6, line 12j+4l+beta: {im, re} of w, 18 bits each
    HALF_g.hex         5 lines per block, line 5j+n+2: {im, re} of g_n, 16 bits each
    HALF_ldl.hex       18 lines per block: sh, delta, D_0..D_3, inv_0..inv_3, L_10 L_20 L_30 L_21 L_31 L_32 as {im, re} 18 bits each, G, ws (48 bits)
    HALF_wr.hex        12 lines per block, line 12j+4l+beta: {im, re} of the unscaled weight, 24 bits each
    words.hex          109 lines, the header word then the data words in emission order (32 bits)
    channel_entry.hex  16 lines, the channel-store entry after the burst (64 bits)
    covariance_entry.hex 8 lines, the covariance-store entry after the burst (64 bits)
    """
    os.makedirs(folder, exist_ok=True)
    trace = {}
    result = process_burst(words, carrier, timeslot, interferer, ff_shift, threshold, stores, eco,
                           trace=trace)
    y = trace["y"]

    write_hex(folder, "samples.hex", words[:SLOT_WORDS], 64)
    rsp = []
    for b in range(BURST_SYMBOLS):
        for phase in range(2):
            ant0 = hex_complex(y[b][phase], 12)
            ant1 = hex_complex(y[b][2 + phase], 12)
            rsp.append((ant1 << 24) | ant0)
    write_hex(folder, "y.hex", rsp, 48)

    stats = []
    for name in FIT_NAMES:
        entry = trace["fits"][name]
        units = [tap for user in entry["users"] for tap in user]
        write_hex(folder, f"fit_{name}.hex", [hex_complex(units[u][beta], 17)
                                              for u in range(len(units)) for beta in range(BRANCHES)], 34)
        stats += [entry["pres"], entry["energy"][0], entry["energy"][1]]
    write_hex(folder, "fit_stats.hex", stats, 32)

    choice = trace["choice"]
    decision = trace["decision"]
    write_hex(folder, "estimate.hex", [choice["seq"], choice["pres"], choice["ed"], int(decision["kept"]),
                                       int(decision["weak"]), int(trace["identity"])], 32)
    write_hex(folder, "hu.hex", [hex_complex(trace["hu"][m][beta], 17)
                                 for m in range(TAPS) for beta in range(BRANCHES)], 34)
    write_hex(folder, "seed_r.hex", pack_covariance(trace["seed"]), 64)

    for half, half_trace in trace["halves"].items():
        write_hex(folder, f"{half}_z.hex", [hex_complex(z, 16) for z in half_trace["z"]], 32)
        write_hex(folder, f"{half}_taps.hex", [hex_complex(f, 16) for taps in half_trace["taps"] for f in taps], 32)
        write_hex(folder, f"{half}_best_sym.hex", half_trace["best_sym"], 8)
        write_hex(folder, f"{half}_r.hex", [word for entry in half_trace["r"] for word in entry], 64)
        write_hex(folder, f"{half}_metrics.hex", [m for row in half_trace["metrics"] for m in row], 16)
        write_hex(folder, f"{half}_min.hex", half_trace["min"], 16)
        write_hex(folder, f"{half}_soft.hex", [(b << 12) | ((s1 & 0x3F) << 6) | (s2 & 0x3F)
                                               for b, (s1, s2) in half_trace["soft"]], 20)
        write_hex(folder, f"{half}_snapshots.hex", [word for entry in half_trace["snapshots"] for word in entry], 64)
        w_lines, g_lines, ldl_lines, raw_lines = [], [], [], []
        for block in half_trace["weights"]:
            w_lines += [hex_complex(block["w"][l][beta], 18) for l in range(TAPS) for beta in range(BRANCHES)]
            g_lines += [hex_complex(g, 16) for g in block["g"]]
            raw_lines += [hex_complex(block["raw"][l][beta], 24) for l in range(TAPS) for beta in range(BRANCHES)]
            ldl_lines += [block["shift"], block["delta"]] + block["d"] + block["inv"]
            ldl_lines += [hex_complex(block["lower"][key], 18) for key in ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2))]
            ldl_lines += [block["gain"], block["scale"]]
        write_hex(folder, f"{half}_w.hex", w_lines, 36)
        write_hex(folder, f"{half}_g.hex", g_lines, 32)
        write_hex(folder, f"{half}_ldl.hex", ldl_lines, 48)
        write_hex(folder, f"{half}_wr.hex", raw_lines, 48)

    write_hex(folder, "words.hex", [result["header"]] + result["words"], 32)
    key = (carrier, timeslot)
    write_hex(folder, "channel_entry.hex", stores.channel.get(key, [0] * 16), 64)
    write_hex(folder, "covariance_entry.hex", stores.covariance[key], 64)
    return result


# end-to-end checks

def hard_errors(result, data_bits):
    soft = data_bits_from_words(result["words"])
    return sum(1 for value, bit in zip(soft, data_bits) if (value < 0) != bool(bit))


def static_channel_run(seed, frames, interferer, matched_filter=False, **scenario):
    """Bit errors of consecutive frames of one carrier and timeslot over a static channel."""
    import channel
    import numpy as np

    rng = np.random.default_rng(seed)
    first = channel.make_slot(rng=rng, **scenario)
    held_interferer = first["interferer"]["taps"] if first["interferer"] else None
    stores = Stores()
    errors = []
    for frame in range(frames):
        slot = first
        if frame > 0:
            slot = channel.make_slot(rng=rng, taps=first["taps"], interferer_taps=held_interferer,
                                     scale=first["scale"], **scenario)
        result = process_burst(slot["samples"], 0, 0, interferer, 0, 0, stores,
                               matched_filter=matched_filter)
        errors.append(hard_errors(result, slot["data_bits"]))
    return errors


def run_checks(seeds):
    """Decoding checks on synthetic bursts; returns the number of failed checks."""
    import time
    import channel

    failures = 0
    bits = 432 * seeds

    # no interferer, dispersive channel
    start = time.time()
    errors = 0
    for seed in range(seeds):
        slot = channel.make_slot(seed=seed, snr_db=20.0, kind="dispersive")
        errors += hard_errors(process_burst(slot["samples"], 0, 0, 0, 0, 0, Stores()), slot["data_bits"])
    per_burst = (time.time() - start) / seeds
    passed = errors == 0
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} 20 dB, dispersive, no interferer: {errors} errors in {bits} bits"
          f" ({per_burst:.3f} s a burst)")

    # co-channel interferer on sequence 3, flat channel
    scenario = dict(snr_db=15.0, kind="flat", interferer_sequence=3, cir_db=0.0)
    frames = 4
    tracked = [0] * frames
    matched = [0] * frames
    for seed in range(seeds):
        for frame, value in enumerate(static_channel_run(seed, frames, 3, **scenario)):
            tracked[frame] += value
        for frame, value in enumerate(static_channel_run(seed, frames, 3, matched_filter=True, **scenario)):
            matched[frame] += value
    rates = ", ".join(f"{value / bits:.4f}" for value in tracked)
    steady_rate = (tracked[2] + tracked[3]) / (2 * bits)
    matched_rate = sum(matched) / (frames * bits)
    passed = steady_rate <= 1e-3 and matched_rate >= 10 * max(steady_rate, 1e-4)
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} 15 dB, flat, 0 dB interferer on sequence 3: bit error rate by frame"
          f" {rates} (identity seed first), {matched_rate:.4f} with R held at the identity")

    # interferer setting 1, desired user on sequence 1
    found = []
    for seed in range(seeds):
        for interferer_sequence in (None, 1):
            slot = channel.make_slot(seed=seed, sequence=1, snr_db=20.0, interferer_sequence=interferer_sequence,
                                     cir_db=10.0)
            found.append(process_burst(slot["samples"], 0, 0, 1, 0, 0, Stores())["seq"])
    passed = all(sequence == 1 for sequence in found)
    failures += not passed
    print(f"{'PASS' if passed else 'FAIL'} interferer setting 1, desired on sequence 1: sequence 1 found in"
          f" {found.count(1)} of {len(found)} bursts")
    return failures


# command line

def main():
    import channel

    parser = argparse.ArgumentParser(description="Gardant-RX reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump", help="write one burst's intermediate values")
    dump.add_argument("--seed", type=int, default=1)
    dump.add_argument("--out", default="/var/cache/gardant_rx/work/model/dump")
    dump.add_argument("--interferer", type=int, default=0, choices=(0, 1, 2, 3),
                      help="carrier's interferer setting")
    dump.add_argument("--interferer-sequence", type=int, default=None, choices=(1, 2, 3),
                      help="sequence of a transmitted co-channel interferer (none by default)")
    dump.add_argument("--cir", type=float, default=0.0, help="carrier to interferer ratio, dB")
    dump.add_argument("--snr", type=float, default=20.0, help="signal to noise ratio per branch, dB")
    dump.add_argument("--channel", choices=("flat", "dispersive"), default="dispersive")
    dump.add_argument("--sequence", type=int, default=1, choices=(1, 2), help="desired training sequence")
    dump.add_argument("--ff-shift", type=int, default=0, choices=(0, 1, 2, 3))
    dump.add_argument("--threshold", type=int, default=0)
    dump.add_argument("--backoff", type=float, default=6.0, help="peak back-off from full scale, dB")
    dump.add_argument("--carrier", type=int, default=0)
    dump.add_argument("--timeslot", type=int, default=0)
    dump.add_argument("--eco", action="store_true", help="round the channel-store write-back")
    dump.add_argument("--bursts", type=int, default=1,
                      help="consecutive bursts of the carrier and timeslot, seeds SEED and up, "
                           "sharing the stores, written into OUT/b0, OUT/b1 and so on")
    check = commands.add_parser("check", help="decode synthetic bursts and check the bit errors")
    check.add_argument("--seeds", type=int, default=10)
    args = parser.parse_args()

    if args.command == "check":
        return 1 if run_checks(args.seeds) else 0

    if args.bursts < 1:
        parser.error("--bursts must be 1 or more")
    stores = Stores()
    for burst in range(args.bursts):
        folder = args.out if args.bursts == 1 else os.path.join(args.out, f"b{burst}")
        slot = channel.make_slot(seed=args.seed + burst, sequence=args.sequence, snr_db=args.snr,
                                 kind=args.channel, interferer_sequence=args.interferer_sequence,
                                 cir_db=args.cir, backoff_db=args.backoff)
        result = dump_burst(folder, slot["samples"], args.carrier, args.timeslot, args.interferer,
                            args.ff_shift, args.threshold, stores, args.eco)
        soft = data_bits_from_words(result["words"])
        errors = sum(1 for value, bit in zip(soft, slot["data_bits"]) if (value < 0) != bool(bit))
        with open(os.path.join(folder, "case.txt"), "w") as handle:
            handle.write(" ".join(sys.argv[1:]) + "\n")
            handle.write(f"burst {burst}, sequence found {result['seq']}, hard-decision errors {errors} of 432\n")
        print(f"wrote {folder}: sequence {result['seq']}, header {result['header']:08x}, "
              f"hard-decision errors {errors} of 432")
    return 0


if __name__ == "__main__":
    sys.exit(main())
