#!/usr/bin/env python3
"""Write the testbench's case files: sample slots, run scripts and expected words."""

import argparse
import os
import sys

import numpy

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import channel  # noqa: E402
import gardant_rx_model as model  # noqa: E402

SLOT_WORDS = 510
DONE_WORD = 496
DATA_WORDS = 108
CARRIERS = 8
LIBRARY_SLOTS = 17
NO_LIBRARY = 0xFF

# script operations, as the testbench decodes them
OP_WRITE = 0x01
OP_READ = 0x02
OP_SLOT = 0x03
OP_FEED = 0x04
OP_DRAIN = 0x05
OP_WAIT = 0x06
OP_RESET = 0x07
OP_READY = 0x08
OP_MARK = 0x09
OP_FIGURES = 0x0A
OP_WAIT_RX = 0x0B
OP_HOOK = 0x0C
OP_PULSE = 0x0D
OP_MODE = 0x0E
OP_LATENCY = 0x0F
OP_END = 0xFF

# testbench procedures
HOOK_ACCESS_IN_CORE_RESET = 1
HOOK_RESET_SWEEP = 2
HOOK_IRQ_LEVEL = 3
HOOK_APB_RESET = 4
HOOK_BOTH_RESETS = 5
HOOK_STAT_BUSY = 6
HOOK_RANDOM_START = 7
HOOK_RELEASE_SAMPLES = 8
HOOK_IRQ_AFTER_APB_RESET = 9
RESET_APB = 1
RESET_CORE = 2
RESET_BOTH = 3

# operations that take no clock cycle in the testbench
ZERO_TIME = (OP_SLOT, OP_READY, OP_MARK, OP_FIGURES, OP_PULSE, OP_MODE, OP_LATENCY)

# registers
ADDR_ID = 0x000
ID_VALUE = 0x47525801
ADDR_IRQ = 0x004
ADDR_IRQEN = 0x008
ADDR_STAT = 0x00C


def cfg_address(carrier):
    return 0x100 + 0x10 * carrier


def thr_address(carrier):
    return 0x104 + 0x10 * carrier


def last_address(carrier):
    return 0x108 + 0x10 * carrier


def cnt_address(carrier):
    return 0x10C + 0x10 * carrier


# Reset timing at the sample port, in core cycles. A sample driven after
# edge x is taken at edge x + 1, and samples are taken again from the third
# edge after the core reset rises. Where a sample is taken just before the
# reset falls is left open, so no burst may complete there.
ASSERT_UNSURE = 5
RELEASE_EDGES = 3

# tag of the single samples sent just after a reset release
RELEASE_TAG = 0

# A reset held for its minimum (5 pclk and 11 core edges, then 2 ns) rises
# 11 to 14 core edges after it fell.
MINIMUM_CORE_EDGES = (11, 14)

# A slot whose first sample comes this many cycles after the last data word
# of the burst held in its half is always written.
HALF_FREE_CYCLES = 64

# slot library

# (desired sequence, interferer sequence, carrier to interferer dB, SNR dB,
#  channel profile, interferer setting, forgetting shift)
CASES = [
    (1, 3, 3.0, 20.0, "dispersive", 3, 0),
    (2, 3, 3.0, 20.0, "dispersive", 3, 1),
    (1, 1, 6.0, 20.0, "dispersive", 1, 2),
    (2, 1, 6.0, 20.0, "dispersive", 1, 3),
    (2, 2, 6.0, 20.0, "dispersive", 2, 0),
    (1, 2, 6.0, 20.0, "dispersive", 2, 1),
    (1, 3, 0.0, 15.0, "flat", 3, 2),
    (2, None, 0.0, 25.0, "dispersive", 0, 3),
]

# Slot 16 holds full-scale random samples and no burst. Its residual power
# is large enough to reach the upper bits of Pres and of the identity seed.
NOISE_SLOT = 16
NOISE_CONFIG = (0, 1)

# first (dibit 2) and last (dibit 228) data dibits of each library slot, so
# that both ends of both halves see every final state
EDGE_DIBITS = [(0, 0), (1, 1), (2, 2), (3, 3), (0, 2), (1, 3), (2, 0), (3, 1)]

DIBIT_BITS = {0: (0, 0), 1: (0, 1), 2: (1, 1), 3: (1, 0)}


def make_library():
    slots = []
    for index in range(NOISE_SLOT):
        case = index % len(CASES)
        sequence, interferer, cir, snr, kind, _, _ = CASES[case]
        # the second slot without an interferer uses the other sequence
        if index == 15:
            sequence = 1
        rng = numpy.random.default_rng(7100 + index)
        bits = [int(bit) for bit in rng.integers(0, 2, 432)]
        first, last = EDGE_DIBITS[(index + index // 8) % 8]
        bits[0:2] = DIBIT_BITS[first]
        bits[430:432] = DIBIT_BITS[last]
        slot = channel.make_slot(sequence=sequence, snr_db=snr, kind=kind,
                                 interferer_sequence=interferer, cir_db=cir, data_bits=bits,
                                 rng=rng)
        slot["case"] = case
        slots.append(slot)
    rng = numpy.random.default_rng(7120)
    high = rng.integers(0, 1 << 63, SLOT_WORDS, dtype=numpy.uint64)
    low = rng.integers(0, 2, SLOT_WORDS)
    slots.append({"samples": [2 * int(h) + int(b) for h, b in zip(high, low)], "case": None})
    return slots


def library_config(index):
    """Interferer setting and forgetting shift that suit a library slot."""
    if index == NOISE_SLOT:
        return NOISE_CONFIG
    _, _, _, _, _, interferer, ff_shift = CASES[index % len(CASES)]
    return interferer, ff_shift


# runs

class Carrier:
    def __init__(self):
        self.tag = 0
        self.library = NO_LIBRARY
        self.count = 0
        self.gap = 2
        self.word = 0
        self.last = -1000
        self.slot = -1
        self.seen_tag = None
        self.capturing = False
        self.dropped = False
        self.unsure = []
        self.half = None
        self.busy = [False, False]


class Run:
    """One run's script, kept in step with the reference model.

    The feed is replayed cycle by cycle exactly as the testbench arbitrates
    it, so the generator knows the order in which bursts complete, which is
    the order in which the chain takes them.
    """

    def __init__(self, name, library, eco=False):
        self.name = name
        self.eco = eco
        self.library = library
        self.script = []
        self.records = []
        self.stores = model.Stores()
        self.config = {c: [0, 0, 0] for c in range(CARRIERS)}
        self.carriers = [Carrier() for _ in range(CARRIERS)]
        self.slots = 0
        self.segment = 0
        self.cycle = 0
        self.queued = []
        self.pulse = None
        self.sent = [0] * CARRIERS
        self.test_mode = False
        self.record_halves = []

    # script words

    def emit(self, op, value=0, background=False):
        """One script word. Operations that take time move the replay on by
        more than any gap between samples, except a feed, which is replayed."""
        self.script.append((op << 56) | value)
        if op not in ZERO_TIME and op != OP_FEED and not background:
            self.cycle += 1000

    def write(self, address, data, in_burst=False):
        """A configuration write. With in_burst the carrier's queued bursts
        have already been taken from the queue, so the write does not touch
        them."""
        carrier = (address - 0x100) >> 4
        if 0x100 <= address < 0x180 and (address & 0xF) in (0x0, 0x4):
            if not in_burst and any(queued == carrier for queued in self.queued):
                raise ValueError(f"{self.name}: configuration of carrier {carrier} written "
                                 "while its burst is queued")
            if address & 0xF == 0:
                self.config[carrier][0] = data & 3
                self.config[carrier][1] = (data >> 4) & 3
            else:
                self.config[carrier][2] = data
        self.emit(OP_WRITE, (address << 32) | data)

    def read(self, address, expected, mask=0xFFFFFFFF):
        self.emit(OP_READ, (address << 32) | expected)
        self.script.append(mask)

    def configure(self, carrier, interferer, ff_shift, threshold):
        self.write(cfg_address(carrier), interferer | (ff_shift << 4))
        self.write(thr_address(carrier), threshold)

    def configure_library(self, carrier, index, threshold=0):
        interferer, ff_shift = library_config(index)
        self.configure(carrier, interferer, ff_shift, threshold)

    def slot(self, carrier, tag, library=None, count=SLOT_WORDS, gap=2, dropped=False):
        state = self.carriers[carrier]
        if state.seen_tag is not None and state.word > 0 and tag == state.tag:
            raise ValueError(f"{self.name}: carrier {carrier} slot keeps tag {tag}")
        index = NO_LIBRARY if library is None else library
        self.emit(OP_SLOT, (carrier << 48) | (tag << 40) | (index << 32) | (count << 16) | gap)
        state.tag = tag
        state.library = index
        state.count = count
        state.gap = gap
        state.word = 0
        state.slot = self.slots
        state.dropped = dropped
        state.capturing = False
        self.slots += 1
        return state.slot

    def feed(self, mask, upto):
        self.emit(OP_FEED, (mask << 40) | upto)
        next_carrier = 0
        while True:
            pick = None
            left = False
            for k in range(CARRIERS):
                c = (next_carrier + k) % CARRIERS
                state = self.carriers[c]
                if mask >> c & 1 and state.word < min(upto, state.count):
                    left = True
                    if pick is None and self.cycle - state.last >= state.gap:
                        pick = c
            if not left:
                break
            if pick is not None:
                self.sample(pick, self.cycle)
                state = self.carriers[pick]
                state.word += 1
                state.last = self.cycle
                next_carrier = (pick + 1) % CARRIERS
            self.cycle += 1
        self.check_pulse_end()

    def sample(self, carrier, cycle):
        """Capture as the specification gives it, for a sample driven in this cycle."""
        state = self.carriers[carrier]
        if self.pulse is not None:
            asserted, earliest, latest = self.pulse
            if cycle > asserted and not self.pulse_applied:
                self.apply_reset()
                self.pulse_applied = True
            if asserted - ASSERT_UNSURE < cycle <= asserted:
                if state.word == DONE_WORD and state.capturing:
                    raise ValueError(f"{self.name}: burst of carrier {carrier} completes as "
                                     "the reset asserts")
            elif asserted < cycle < earliest + RELEASE_EDGES:
                return
            elif cycle < latest + RELEASE_EDGES:
                state.unsure.append(state.tag)
                return
        if state.seen_tag is None:
            if any(tag != state.tag for tag in state.unsure):
                raise ValueError(f"{self.name}: carrier {carrier} changes slot close to the "
                                 "reset release")
            state.unsure = []
            state.seen_tag = state.tag
            state.capturing = False
            return
        if state.word == 0 and state.tag != state.seen_tag:
            self.start_slot(carrier, state)
        if state.word == DONE_WORD and state.capturing and state.library != NO_LIBRARY:
            self.queue_burst(carrier, state)

    def start_slot(self, carrier, state):
        # A half counts as busy from its burst's completion until a drain,
        # since the chain's own timing is not replayed. The script marks the
        # slots that it knows to be dropped, and the replay holds it to that.
        state.half = 0 if state.half is None else 1 - state.half
        if state.busy[state.half] and not state.dropped:
            raise ValueError(f"{self.name}: slot {state.slot} of carrier {carrier} may find its "
                             "half busy")
        if state.dropped and not state.busy[state.half]:
            raise ValueError(f"{self.name}: slot {state.slot} of carrier {carrier} is marked "
                             "dropped but its half is free")
        state.capturing = not state.dropped
        state.seen_tag = state.tag

    def queue_burst(self, carrier, state):
        interferer, ff_shift, threshold = self.config[carrier]
        samples = self.library[state.library]["samples"]
        result = model.process_burst(samples, carrier, state.tag, interferer, ff_shift,
                                     threshold, self.stores, self.eco)
        descriptor = 0xD0000000 | (state.slot << 16) | (self.segment << 8)
        self.records.append([descriptor, result["header"]] + result["words"])
        self.queued.append(carrier)
        self.sent[carrier] += 1
        state.busy[state.half] = True
        self.record_halves.append((carrier, state.half))

    def apply_reset(self):
        self.stores.reset()
        self.sent = [0] * CARRIERS
        self.segment += 1
        self.queued = []
        for state in self.carriers:
            state.seen_tag = None
            state.capturing = False
            state.unsure = []
            state.half = None
            state.busy = [False, False]

    def check_pulse_end(self):
        if self.pulse is not None and self.cycle >= self.pulse[2] + RELEASE_EDGES:
            if not self.pulse_applied:
                self.apply_reset()
            self.pulse = None

    # time

    def drain(self, extra=100):
        self.emit(OP_DRAIN, extra)
        self.queued = []
        for state in self.carriers:
            state.busy = [False, False]

    def wait(self, cycles):
        self.emit(OP_WAIT, cycles)

    def reset(self, length):
        self.emit(OP_RESET, length)
        self.apply_reset()

    def pulse_reset(self, delay, length=0):
        """Core reset beside the next feed, asserted after 'delay' cycles and
        held for 'length' (0 for the minimum)."""
        self.emit(OP_PULSE, (delay << 32) | length)
        self.start_pulse(delay, (length, length) if length else MINIMUM_CORE_EDGES)

    def start_pulse(self, delay, edges):
        # The testbench's reset falls after the edge that follows its delay
        # and rises after 'edges' more edges.
        start = self.cycle
        self.pulse = (start + delay, start + delay + edges[0], start + delay + edges[1])
        self.pulse_applied = False

    def wait_record(self, record, words):
        self.emit(OP_WAIT_RX, (record << 32) | words)

    def wait_release(self, record):
        """Wait until a burst has left whole and its half is free again."""
        self.wait_record(record, DATA_WORDS + 1)
        self.wait(HALF_FREE_CYCLES)
        carrier, half = self.record_halves[record]
        self.carriers[carrier].busy[half] = False
        if carrier in self.queued:
            self.queued.remove(carrier)

    def mode(self, test_mode):
        """test_mode from here on, changed while no reset is released."""
        self.emit(OP_MODE, int(test_mode))
        self.test_mode = test_mode

    def latency(self, record, header, last):
        """Check that a burst received whole left its header and its last
        data word exactly so many cycles after its completing sample."""
        self.emit(OP_LATENCY, (record << 32) | (header << 16) | last)

    def ready(self, mode):
        self.emit(OP_READY, mode)

    def mark(self, which):
        self.emit(OP_MARK, which)

    def figures(self):
        self.emit(OP_FIGURES)

    def hook(self, which, argument=0):
        self.emit(OP_HOOK, (argument << 8) | which)

    def access_in_core_reset(self):
        self.hook(HOOK_ACCESS_IN_CORE_RESET)
        self.apply_reset()

    def reset_sweep(self, kind):
        self.hook(HOOK_RESET_SWEEP, kind)
        if kind & RESET_CORE:
            self.apply_reset()

    def irq_level(self, level):
        self.hook(HOOK_IRQ_LEVEL, level)

    def apb_reset(self, delay):
        """APB reset of minimum length beside the next feed or wait."""
        self.emit(OP_HOOK, (delay << 8) | HOOK_APB_RESET, background=True)

    def both_resets(self, delay):
        """Both resets of minimum length beside the next feed, timed as a core reset pulse."""
        self.emit(OP_HOOK, (delay << 8) | HOOK_BOTH_RESETS, background=True)
        self.start_pulse(delay, MINIMUM_CORE_EDGES)

    def random_start(self, cycles):
        """Random traffic for some cycles, then both resets."""
        self.hook(HOOK_RANDOM_START, cycles)
        self.apply_reset()

    def release_samples(self, edges):
        """Minimum core reset, then one sample of each carrier in 'edges' at
        that rising edge after the release. Functional mode takes samples
        from the third edge and test mode from the first."""
        argument = 0
        for carrier, edge in edges.items():
            argument |= edge << (3 * carrier)
        self.hook(HOOK_RELEASE_SAMPLES, argument)
        self.apply_reset()
        for carrier, edge in edges.items():
            if edge >= (1 if self.test_mode else RELEASE_EDGES):
                state = self.carriers[carrier]
                state.tag = RELEASE_TAG
                state.seen_tag = RELEASE_TAG
                state.library = NO_LIBRARY
                state.word = 1

    def irq_after_apb_reset(self):
        self.hook(HOOK_IRQ_AFTER_APB_RESET)

    def stat_busy(self, low, high):
        self.hook(HOOK_STAT_BUSY, (high << 8) | low)

    def prelude(self, mask, tag=3):
        """A few samples under a first tag, so that the next slot starts at a tag change."""
        for c in range(CARRIERS):
            if mask >> c & 1:
                self.slot(c, tag, None, count=4)
        self.feed(mask, 4)

    # output

    def write_files(self, folder):
        self.emit(OP_END)
        with open(os.path.join(folder, f"{self.name}.cmd.hex"), "w") as handle:
            handle.write(f"// {self.name} run script, written by tests/gen_cases.py\n")
            for word in self.script:
                handle.write(f"{word:016x}\n")
        with open(os.path.join(folder, f"{self.name}.exp.hex"), "w") as handle:
            handle.write(f"// {self.name} expected bursts, written by tests/gen_cases.py\n")
            for record in self.records:
                for word in record:
                    handle.write(f"{word:08x}\n")
            handle.write("ffffffff\n")


def all_carriers():
    return (1 << CARRIERS) - 1


# workload: one timeslot of all eight carriers, fed round robin so that the
# eight bursts complete within eight cycles, then the next slot's early words
def run_workload(library, eco):
    run = Run("workload", library, eco)
    for c in range(CARRIERS):
        run.configure_library(c, c)
    run.prelude(all_carriers())
    for c in range(CARRIERS):
        run.slot(c, 0, c)
    run.feed(all_carriers(), 40)
    run.mark(0)
    run.feed(all_carriers(), 340)
    run.mark(1)
    run.read(ADDR_STAT, 0, 0x1F1)
    run.feed(all_carriers(), SLOT_WORDS)
    for c in range(CARRIERS):
        run.slot(c, 1, 8 + c)
    run.feed(all_carriers(), 40)
    run.mark(2)
    run.feed(all_carriers(), 340)
    run.mark(3)
    run.feed(all_carriers(), 400)
    run.drain()
    run.figures()
    check_last_and_count(run)
    return run


def check_last_and_count(run):
    last = {}
    for record in run.records:
        last[(record[1] >> 28) & 7] = record[1]
    for c, header in last.items():
        run.read(last_address(c), header)
        run.read(cnt_address(c), run.sent[c])


# channels: every case of the library twice on one timeslot, so the second
# round is seeded from the stored covariance
def run_channels(library, eco):
    run = Run("channels", library, eco)
    for c in range(CARRIERS):
        run.configure_library(c, c)
    run.prelude(all_carriers(), tag=0)
    for c in range(CARRIERS):
        run.slot(c, 1, 8 + c)
    run.feed(all_carriers(), SLOT_WORDS)
    for c in range(CARRIERS):
        run.slot(c, 2, None, count=20)
    run.feed(all_carriers(), 20)
    run.drain()
    for c in range(CARRIERS):
        run.slot(c, 1, c)
    run.feed(all_carriers(), SLOT_WORDS)
    for c in range(CARRIERS):
        run.slot(c, 2, None, count=20)
    run.feed(all_carriers(), 20)
    run.drain()

    # full-scale noise and no burst, so the residual power is large
    run.configure_library(0, NOISE_SLOT)
    run.slot(0, 3, NOISE_SLOT)
    run.feed(0x01, SLOT_WORDS)
    run.slot(0, 0, None, count=4)
    run.feed(0x01, 4)
    run.drain()
    check_last_and_count(run)
    return run


# ready: the decoder stalls at random, for hundreds of cycles at a time
def run_ready(library, eco):
    run = Run("ready", library, eco)
    for c in range(CARRIERS):
        run.configure_library(c, 8 + c)
    run.ready(1)
    run.prelude(all_carriers())
    for c in range(CARRIERS):
        run.slot(c, 2, 8 + c)
    run.feed(all_carriers(), SLOT_WORDS)

    # Each carrier's next slot is written while the chain detects that
    # carrier's burst and reads the same slot buffer. Uneven gaps between
    # the samples let the writes meet the reads in every phase. From carrier
    # 1 on, the previous carrier writes a filler slot into the half that its
    # burst has just left, in the cycles between, so the write that a read
    # holds back is followed by a write to another buffer and address.
    gaps = (2, 7, 5, 3, 2, 3, 5, 3)
    first = len(run.records) - CARRIERS
    for c in range(CARRIERS):
        run.wait_record(first + c, 1)
        run.slot(c, 3, c, gap=gaps[c])
        mask = 1 << c
        if c > 0:
            run.wait_release(first + c - 1)
            run.slot(c - 1, 0, None, count=FILLER_WORDS)
            mask |= 1 << (c - 1)
        run.feed(mask, SLOT_WORDS)
    run.drain()
    return run


# companion slots carry no burst, so they end before the completing word
FILLER_WORDS = 480


# IRQ fields: burst done, overrun and slot length error, by carrier
IRQ_FIELDS = 0x00FFFFFF
DONE_BITS = 0x000000FF
OVERRUN_BIT = 8
LENGTH_BIT = 16


# overrun and slot length
def run_overrun(library, eco):
    run = Run("overrun", library, eco)
    for c in range(CARRIERS):
        run.configure_library(c, c)
    run.write(ADDR_IRQEN, 0)
    run.prelude(all_carriers())
    length_flag = 1 << (LENGTH_BIT + 3)
    flags = IRQ_FIELDS & ~DONE_BITS

    # Slots of 505 words (a burst), 300 words (none) and 515 words (a
    # burst). Each is flagged when the next one starts, but not the first
    # slot after reset.
    run.slot(3, 0, 3, count=505)
    run.feed(0x08, 505)
    run.drain()
    run.read(ADDR_IRQ, 0, flags)
    run.slot(3, 1, None, count=300)
    run.feed(0x08, 4)
    run.wait(20)
    run.read(ADDR_IRQ, length_flag, flags)
    run.write(ADDR_IRQ, length_flag)
    run.read(ADDR_IRQ, 0, flags)
    run.feed(0x08, 300)
    run.slot(3, 2, 11, count=515)
    run.feed(0x08, 4)
    run.wait(20)
    run.read(ADDR_IRQ, length_flag, flags)
    run.write(ADDR_IRQ, length_flag)
    run.feed(0x08, 515)
    run.drain()
    run.read(ADDR_IRQ, 0, flags)
    run.slot(3, 3, None, count=4)
    run.feed(0x08, 4)
    run.wait(20)
    run.read(ADDR_IRQ, length_flag, flags)
    run.write(ADDR_IRQ, IRQ_FIELDS)
    run.read(ADDR_IRQ, 0, IRQ_FIELDS)

    # Eight bursts are queued, carrier 7's last. Carrier 7 then sends two
    # more slots. The first lands in its free half, and the second finds the
    # other half still busy and is dropped whole, though that half is freed
    # while the slot's words are still arriving. Carrier 3's four-word slot
    # ends here and is flagged.
    for c in range(CARRIERS):
        run.slot(c, 0, c)
    run.feed(all_carriers(), SLOT_WORDS)
    victim = len(run.records) - 1
    run.slot(7, 1, 8)
    run.feed(0x80, SLOT_WORDS)
    run.slot(7, 2, 9, dropped=True)
    run.feed(0x80, 100)
    run.wait(20)
    run.read(ADDR_IRQ, (1 << (OVERRUN_BIT + 7)) | length_flag, flags)
    run.write(ADDR_IRQ, IRQ_FIELDS)
    run.wait_record(victim, DATA_WORDS + 1)
    run.wait(300)
    run.feed(0x80, SLOT_WORDS)
    run.drain()
    run.slot(7, 3, 10)
    run.feed(0x80, SLOT_WORDS)
    run.slot(7, 0, None, count=4)
    run.feed(0x80, 4)
    run.drain()

    # Whether the dropped slot's later words raise the overrun flag again is
    # left open, so carrier 7's flag is not read here.
    run.read(ADDR_IRQ, 0, flags & ~(1 << (OVERRUN_BIT + 7)))
    run.write(ADDR_IRQ, IRQ_FIELDS)

    # With the decoder stalled, two slots of every carrier fill both halves
    # and the queue (one burst may be in the chain and one in the estimator).
    # The next slot of every carrier is then dropped whole.
    run.ready(2)
    for tag in (2, 3):
        for c in range(CARRIERS):
            run.slot(c, tag, 8 * (tag - 2) + c)
        run.feed(all_carriers(), SLOT_WORDS)
    run.wait(20)
    run.stat_busy(14, 16)
    for c in range(CARRIERS):
        run.slot(c, 0, None, dropped=True)
    run.feed(all_carriers(), 40)
    run.wait(20)
    run.read(ADDR_IRQ, 0xFF << OVERRUN_BIT, 0xFF << OVERRUN_BIT)
    run.ready(0)
    run.feed(all_carriers(), SLOT_WORDS)

    # The following short slots take the halves of the last eight bursts,
    # which are still queued behind the first eight.
    for c in range(CARRIERS):
        run.slot(c, 1, None, count=4, dropped=True)
    run.feed(all_carriers(), 4)
    run.drain()
    for c in range(CARRIERS):
        dropped = 3 if c == 7 else 2
        run.read(cnt_address(c), (dropped << 16) | run.sent[c])
    return run


# stores: the energy threshold, then core resets around the write-backs
def run_stores(library, eco):
    run = Run("stores", library, eco)

    # Carrier 0 is always below its threshold (weak, then kept), carrier 1
    # sits exactly on it and carrier 2 one below it (weak, then kept or not
    # as its second burst's energy falls).
    run.configure_library(0, 0, threshold=0xFFFFFFFF)
    run.configure_library(1, 1, threshold=library_energy(library, 1))
    run.configure_library(2, 2, threshold=library_energy(library, 2) + 1)
    run.prelude(0x07)
    for c in range(3):
        run.slot(c, 0, c)
    run.feed(0x07, SLOT_WORDS)
    for c in range(3):
        run.slot(c, 1, None, count=4)
    run.feed(0x07, 4)
    run.drain()
    for c in range(3):
        run.slot(c, 0, 8 + c)
    run.feed(0x07, SLOT_WORDS)
    for c in range(3):
        run.slot(c, 1, None, count=4)
    run.feed(0x07, 4)
    run.drain()

    # A core reset soon after a burst completes falls in the channel store's
    # write-back, and one among the last words in the covariance store's.
    # The next burst on the same carrier and timeslot must find both entries
    # invalid (weak, identity seed). The one after it must find the entries
    # that burst wrote back whole (kept, seeded from the store).
    carrier = 4
    mask = 1 << carrier
    run.configure_library(carrier, 12, threshold=0xFFFFFFFF)
    run.prelude(mask)
    run.slot(carrier, 1, 12)
    run.feed(mask, SLOT_WORDS)
    delays = [("done", 10), ("done", 60), ("done", 150), ("done", 300), ("done", 600),
              ("last", 0), ("last", 4), ("last", 8), ("last", 14)]
    for step, (anchor, delay) in enumerate(delays):
        if anchor == "last":
            run.wait_record(len(run.records) - 1, DATA_WORDS - 2)
        run.wait(delay)
        run.reset(24)
        run.slot(carrier, 3, None, count=4)
        run.feed(mask, 4)
        run.slot(carrier, 1, 12 + (2 * step + 1) % 4)
        run.feed(mask, SLOT_WORDS)
        run.slot(carrier, 2, None, count=4)
        run.feed(mask, 4)
        run.drain()
        run.slot(carrier, 1, 12 + (2 * step + 2) % 4)
        run.feed(mask, SLOT_WORDS)
    run.slot(carrier, 2, None, count=4)
    run.feed(mask, 4)
    run.drain()
    return run


def library_energy(library, index):
    interferer, ff_shift = library_config(index)
    result = model.process_burst(library[index]["samples"], 0, 0, interferer, ff_shift, 0,
                                 model.Stores())
    return result["ed"]


# align: core reset released at many words of a slot
def run_align(library, eco):
    run = Run("align", library, eco)
    for c in range(CARRIERS):
        run.configure_library(c, 8 + c)
    run.prelude(all_carriers(), tag=0)

    # Stagger the carriers so that, when the reset is released, the next
    # word of each is one of these.
    targets = [1, 5, 34, 200, 496, 497, 509, 512]
    delay, length = 40, 24
    release = delay + length
    for c in range(CARRIERS):
        run.slot(c, 1, 8 + c)
    for c, target in enumerate(targets):
        words_during = -(-(release + RELEASE_EDGES - c) // 8)
        start = max(0, target - words_during)
        if start > 0:
            run.feed(1 << c, start)
    run.pulse_reset(delay, length)
    run.feed(all_carriers(), SLOT_WORDS)
    for c in range(CARRIERS):
        run.slot(c, 2, c)
    run.feed(all_carriers(), SLOT_WORDS)
    for c in range(CARRIERS):
        run.slot(c, 3, None, count=4)
    run.feed(all_carriers(), 4)
    run.drain()
    return run


# apb: register map, W1C, the interrupt, configuration sampling, access
# during core reset and every reset across a transfer
def run_apb(library, eco):
    run = Run("apb", library, eco)
    fields = IRQ_FIELDS

    # reset values
    run.read(ADDR_ID, ID_VALUE)
    run.read(ADDR_IRQ, 0, fields)
    run.read(ADDR_IRQEN, 0, fields)
    run.read(ADDR_STAT, 0, 0x1F1)
    for c in range(CARRIERS):
        run.read(cfg_address(c), 0, 0x33)
        run.read(thr_address(c), 0)
        run.read(cnt_address(c), 0)
    run.irq_level(0)

    # read and write registers
    run.write(ADDR_IRQEN, 0xFFFFFFFF)
    run.read(ADDR_IRQEN, fields, fields)
    run.write(ADDR_IRQEN, 0)
    run.read(ADDR_IRQEN, 0, fields)
    thresholds = [(0x01234567 * (c + 1)) ^ 0xA5A5A5A5 for c in range(CARRIERS)]
    for c in range(CARRIERS):
        run.write(cfg_address(c), 0xFFFFFFC0 | (c & 3) | (((c + 1) & 3) << 4))
        run.write(thr_address(c), thresholds[c])
    for c in range(CARRIERS):
        run.read(cfg_address(c), (c & 3) | (((c + 1) & 3) << 4), 0x33)
        run.read(thr_address(c), thresholds[c])

    # unlisted addresses read 0 and ignore writes, and read-only registers
    # ignore writes, all without an error
    unlisted = [0x010, 0x0FC, 0x180, 0x1F0, 0x7FC, 0xFFC]
    for address in unlisted + [ADDR_ID, ADDR_STAT, last_address(1), cnt_address(1)]:
        run.write(address, 0xFFFFFFFF)
    for address in unlisted:
        run.read(address, 0)
    run.read(ADDR_ID, ID_VALUE)
    run.read(ADDR_STAT, 0, 0x1F1)
    run.read(cnt_address(1), 0)
    run.read(ADDR_IRQEN, 0, fields)
    for c in range(CARRIERS):
        run.read(cfg_address(c), (c & 3) | (((c + 1) & 3) << 4), 0x33)
        run.read(thr_address(c), thresholds[c])

    # one burst on carrier 2: status, W1C and the interrupt line
    for c in range(CARRIERS):
        run.configure_library(c, c)
    run.prelude(0xFF)
    run.slot(2, 0, 2)
    run.feed(0x04, SLOT_WORDS)
    run.drain()
    header = run.records[-1][1]
    run.read(ADDR_IRQ, 1 << 2, fields)
    run.irq_level(0)
    run.write(ADDR_IRQEN, 1 << 2)
    run.irq_level(1)
    run.write(ADDR_IRQ, 0)
    run.write(ADDR_IRQ, 1 << 3)
    run.read(ADDR_IRQ, 1 << 2, fields)
    run.irq_level(1)
    run.write(ADDR_IRQ, 1 << 2)
    run.read(ADDR_IRQ, 0, fields)
    run.irq_level(0)
    run.read(last_address(2), header)
    run.read(cnt_address(2), 1)
    run.read(ADDR_STAT, 0, 0x1F1)

    # A configuration write while carrier 2's burst is in the chain applies
    # from its next burst. Four bursts queued at once show in STAT.
    run.slot(2, 1, 10)
    run.feed(0x04, SLOT_WORDS)
    run.wait_record(len(run.records) - 1, 1)
    run.write(cfg_address(2), 0x21, in_burst=True)
    run.write(thr_address(2), 0, in_burst=True)
    run.drain()
    for c in (2, 4, 5, 6):
        run.slot(c, 2 if c == 2 else 0, 8 + c)
    run.feed(0x74, SLOT_WORDS)
    run.stat_busy(1, 4)
    run.drain()
    run.read(ADDR_STAT, 0, 0x1F1)
    run.read(cnt_address(2), 3)

    # transfers while the core is in reset, with the interrupt line high
    run.irq_level(1)
    run.access_in_core_reset()

    # each reset in every core cycle of a read and a write
    for kind in (RESET_APB, RESET_CORE, RESET_BOTH):
        run.reset_sweep(kind)

    # the block still works
    run.prelude(0x01)
    run.slot(0, 1, 0)
    run.feed(0x01, SLOT_WORDS)
    run.slot(0, 2, None, count=4)
    run.feed(0x01, 4)
    run.drain()
    run.read(last_address(0), run.records[-1][1])
    run.read(cnt_address(0), 1)
    return run


# resets: each reset alone and both together, at minimum length, in
# mid-traffic
def run_resets(library, eco):
    run = Run("resets", library, eco)
    for c in range(CARRIERS):
        run.configure_library(c, c)
    run.random_start(8000)
    run.prelude(0x0F)

    # APB reset alone while samples arrive and bursts leave: nothing in the
    # core may notice
    for c in range(4):
        run.slot(c, 0, c)
    run.feed(0x0F, 300)
    run.apb_reset(100)
    run.feed(0x0F, SLOT_WORDS)
    run.wait_record(1, 40)
    run.apb_reset(0)
    run.drain()

    # core reset alone, first while a burst leaves and then in the middle of
    # a slot, from where capture must wait for the next slot
    for c in range(4):
        run.slot(c, 1, 4 + c)
    run.feed(0x0F, SLOT_WORDS)
    run.wait_record(len(run.records) - 3, 40)
    run.reset(0)
    run.prelude(0x0F, tag=0)
    for c in range(4):
        run.slot(c, 2, 8 + c)
    run.feed(0x0F, 200)
    run.pulse_reset(100)
    run.feed(0x0F, SLOT_WORDS)
    for c in range(4):
        run.slot(c, 3, 12 + c)
    run.feed(0x0F, SLOT_WORDS)
    for c in range(4):
        run.slot(c, 0, None, count=4)
    run.feed(0x0F, 4)
    run.drain()

    # both resets together, while a burst leaves and samples arrive
    for c in range(4):
        run.slot(c, 1, c)
    run.feed(0x0F, SLOT_WORDS)
    for c in range(4):
        run.slot(c, 2, None, count=100)
    run.wait_record(len(run.records) - 3, 60)
    run.both_resets(20)
    run.feed(0x0F, 100)
    for c in range(4):
        run.slot(c, 3, 4 + c)
    run.feed(0x0F, SLOT_WORDS)
    for c in range(4):
        run.slot(c, 0, None, count=4)
    run.feed(0x0F, 4)
    run.drain()

    # each kind across the cycles of a transfer between the clocks
    for kind in (RESET_APB, RESET_CORE, RESET_BOTH):
        run.reset_sweep(kind)
    run.prelude(0x0F, tag=2)
    for c in range(4):
        run.slot(c, 1, 8 + c)
    run.feed(0x0F, SLOT_WORDS)
    for c in range(4):
        run.slot(c, 2, None, count=4)
    run.feed(0x0F, 4)
    run.drain()
    return run


# testmode: the reset synchronizers are bypassed in test mode. After a
# core reset a sample of carriers 0, 1 and 2 is sent at the first, second
# and third rising edge after the release, and carrier 3 sends none. Where
# the sample is taken, the next slot is a change of tag and its burst is
# queued: carrier 2 alone in functional mode, carriers 0 to 2 in test mode.
# The APB reset is checked the same way through the interrupt line.
def run_testmode(library, eco):
    run = Run("testmode", library, eco)
    for c in range(4):
        run.configure_library(c, 4 + c)
    run.write(ADDR_IRQEN, DONE_BITS)
    for test_mode in (False, True):
        run.mode(test_mode)
        run.release_samples({0: 1, 1: 2, 2: 3})
        for c in range(4):
            run.slot(c, 1, 4 + c + 8 * test_mode)
        run.feed(0x0F, SLOT_WORDS)
        for c in range(4):
            run.slot(c, 2, None, count=4)
        run.feed(0x0F, 4)
        run.drain()
        run.read(ADDR_IRQ, 0x4 if not test_mode else 0x7, DONE_BITS)
        run.irq_after_apb_reset()
        run.read(ADDR_IRQ, 0x4 if not test_mode else 0x7, DONE_BITS)
    return run


# Latency of a burst that meets an empty queue and an idle chain, by library
# slot: core cycles from the edge that takes the completing sample to the
# edges that move the header and the last data word, with soft_ready high and
# the estimate written back. The interface leaves latency free, so these are
# the RTL's own figures, and a change to the timing of the scheduler, the
# estimator or the chain must update them.
LATENCY = {0: (1226, 5675), 1: (1661, 6110)}

# A burst that completes while the root clock gate is still open after the
# previous one (its tail of 15 cycles) is taken from the queue one cycle
# sooner than one that has to open the gate.
GATE_TAIL_SAVING = 1
TAIL_GAP = 4


# timing: latency of single bursts on an idle chain, and of one that
# completes in the clock gate's tail
def run_timing(library, eco):
    run = Run("timing", library, eco)
    for c in range(2):
        run.configure_library(c, c)
    run.prelude(0x03)

    # Carrier 0's burst leaves alone. Meanwhile carrier 1's slot is fed up to
    # its completing word, which then follows carrier 0's last data word by
    # a few cycles.
    run.slot(0, 0, 0)
    run.feed(0x01, SLOT_WORDS)
    run.slot(1, 0, 1)
    run.feed(0x02, DONE_WORD)
    run.wait_record(0, DATA_WORDS + 1)
    run.wait(TAIL_GAP)
    run.feed(0x02, SLOT_WORDS)
    run.drain()
    run.latency(0, *LATENCY[0])
    header, last = LATENCY[1]
    run.latency(1, header - GATE_TAIL_SAVING, last - GATE_TAIL_SAVING)

    # the same samples on carrier 1 once the gate has stopped
    run.slot(1, 1, 1)
    run.feed(0x02, SLOT_WORDS)
    run.drain()
    run.latency(2, header, last)
    return run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--eco", action="store_true",
                        help="expected words of the functional ECO (rounded channel write-back)")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    library = make_library()
    with open(os.path.join(args.out, "slots.hex"), "w") as handle:
        handle.write("// sample slots, written by tests/gen_cases.py\n")
        for slot in library:
            for word in slot["samples"]:
                handle.write(f"{word:016x}\n")

    runs = [run_workload, run_channels, run_ready, run_overrun, run_stores, run_apb, run_align,
            run_resets, run_testmode, run_timing]
    for build in runs:
        run = build(library, args.eco)
        run.write_files(args.out)
        print(f"{run.name}: {len(run.records)} bursts, {len(run.script)} script words")

    for index, slot in enumerate(library[:NOISE_SLOT]):
        interferer, ff_shift = library_config(index)
        result = model.process_burst(slot["samples"], 0, 0, interferer, ff_shift, 0,
                                     model.Stores())
        soft = model.data_bits_from_words(result["words"])
        errors = sum(1 for value, bit in zip(soft, slot["data_bits"]) if (value < 0) != bool(bit))
        print(f"slot {index:2d}: case {slot['case']}, sequence {slot['sequence']} found "
              f"{result['seq']}, {errors} of 432 bits wrong")
    return 0


if __name__ == "__main__":
    sys.exit(main())
