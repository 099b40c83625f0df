"""Synthetic TETRA normal uplink bursts through 3-tap channels, as slot sample words."""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_tables  # noqa: E402

SLOT_SYMBOLS = 255
SLOT_WORDS = 510
BURST_FIRST_SYMBOL = 17
BURST_SYMBOLS = 231
DATA_BITS = 432
TAIL_BITS = (1, 1, 0, 0)
BRANCHES = 4
TAPS = 3

PROFILES = {
    "flat": (1.0, 0.0, 0.0),
    "dispersive": (0.5, 0.3, 0.2),
}


def random_bits(rng, count):
    return [int(bit) for bit in rng.integers(0, 2, count)]


def burst_bits(data_bits, sequence):
    """The 462 bits of a normal uplink burst: tail, block 1, training, block 2, tail."""
    training = [int(c) for c in gen_tables.TRAINING_BITS[sequence - 1]]
    return list(TAIL_BITS) + list(data_bits[:216]) + training + list(data_bits[216:]) + list(TAIL_BITS)


def dibits(bits):
    return [gen_tables.DIBIT_VALUE[(bits[2 * b], bits[2 * b + 1])] for b in range(len(bits) // 2)]


def modulate(bits, start_phase):
    """pi/4-DQPSK symbols of the burst, one per dibit, from the phase before the first symbol."""
    phase = start_phase
    symbols = []
    for q in dibits(bits):
        phase += np.pi / 4 * (1 + 2 * q)
        symbols.append(np.exp(1j * phase))
    return np.array(symbols)


def random_channel(rng, kind):
    """Per-branch symbol-spaced taps, shape (branches, taps), unit mean power per branch."""
    profile = np.array(PROFILES[kind])
    gains = (rng.standard_normal((BRANCHES, TAPS)) + 1j * rng.standard_normal((BRANCHES, TAPS))) / np.sqrt(2)
    return gains * np.sqrt(profile)


def received(symbols, taps):
    """Noise-free signal of each branch over the slot's symbols, shape (slot symbols, branches)."""
    transmitted = np.zeros(SLOT_SYMBOLS, dtype=complex)
    transmitted[BURST_FIRST_SYMBOL:BURST_FIRST_SYMBOL + len(symbols)] = symbols
    signal = np.zeros((SLOT_SYMBOLS, BRANCHES), dtype=complex)
    for beta in range(BRANCHES):
        for m in range(TAPS):
            signal[m:, beta] += taps[beta, m] * transmitted[:SLOT_SYMBOLS - m]
    return signal


def to_words(signal, backoff_db, scale=None):
    """Scale to 16-bit samples with the given peak back-off (or scale) and pack the slot's sample words."""
    if scale is None:
        peak = max(np.max(np.abs(signal.real)), np.max(np.abs(signal.imag)))
        scale = 32767.0 * 10 ** (-backoff_db / 20) / peak
    scaled = np.clip(np.round(signal * scale), -32768, 32767)
    words = []
    for i in range(SLOT_SYMBOLS):
        for phase in range(2):
            fields = (scaled[i, phase].real, scaled[i, phase].imag,
                      scaled[i, 2 + phase].real, scaled[i, 2 + phase].imag)
            word = 0
            for position, value in enumerate(fields):
                word |= (int(value) & 0xFFFF) << (16 * position)
            words.append(word)
    return words, scale


def make_slot(seed=1, sequence=1, snr_db=20.0, kind="dispersive", interferer_sequence=None,
              cir_db=0.0, backoff_db=6.0, interferer_kind=None, data_bits=None, rng=None,
              taps=None, interferer_taps=None, scale=None):
    """One slot of 510 sample words with a desired burst, an optional interferer and noise.

    snr_db is the desired signal's mean power per branch over the noise's, and
    cir_db the desired over the interferer's. Returns the samples and the
    transmitted bits and channels. Given taps (and interferer_taps, before the
    interferer's scaling) are used instead of new random channels, so that a
    static channel can be held over several slots, and a given scale holds
    the gain as well.
    """
    if rng is None:
        rng = np.random.default_rng(seed)
    if data_bits is None:
        data_bits = random_bits(rng, DATA_BITS)
    bits = burst_bits(data_bits, sequence)
    if taps is None:
        taps = random_channel(rng, kind)
    signal = received(modulate(bits, rng.uniform(0, 2 * np.pi)), taps)

    interferer = None
    if interferer_sequence is not None:
        interferer_bits = burst_bits(random_bits(rng, DATA_BITS), interferer_sequence)
        if interferer_taps is None:
            interferer_taps = random_channel(rng, interferer_kind or kind)
        scaled_taps = interferer_taps * 10 ** (-cir_db / 20)
        signal += received(modulate(interferer_bits, rng.uniform(0, 2 * np.pi)), scaled_taps)
        interferer = {"bits": interferer_bits, "taps": interferer_taps, "sequence": interferer_sequence}

    noise_power = 10 ** (-snr_db / 10)
    signal += np.sqrt(noise_power / 2) * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))

    words, scale = to_words(signal, backoff_db, scale)
    return {"samples": words, "data_bits": list(data_bits), "bits": bits, "sequence": sequence,
            "taps": taps, "interferer": interferer, "scale": scale}
