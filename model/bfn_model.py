#!/usr/bin/env python3
# Naiad-BFN reference model

import argparse
import sys

FEEDS = 128
PORTS = 8
SAMPLES = 8
FRAME_BEATS = 8
ID_VALUE = 0x42464E02

# Register addresses
ADDR_ID = 0x0000
ADDR_CONFIG = 0x0004
ADDR_CONTROL = 0x0010
ADDR_STATUS = 0x0014
ADDR_FRAMING_ERRORS = 0x0018
ADDR_CLIP = 0x001C
ADDR_SHIFT = 0x0400
ADDR_PEAK = 0x0800
ADDR_WEIGHT = 0x8000

OKAY = 0
ERROR = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack16(i, q):
    return ((q & 0xFF) << 8) | (i & 0xFF)


def unpack16(word):
    return signed(word, 8), signed(word >> 8, 8)


def pack24(i, q):
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def round_half_even(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate12(value):
    return max(-2048, min(2047, value))


def scale(value, shift):
    return saturate12(round_half_even(value, shift))


# Saturation is judged on the rounded value, so -2048.5 rounding to -2048 is not clipped
def clipped(value, shift):
    rounded = round_half_even(value, shift)
    return saturate12(rounded) != rounded


def port_of(feed):
    return feed % PORTS


def peak_bits(value):
    if value < 0:
        value = -value - 1
    return value.bit_length()


def complex_product(beam, weight):
    a_i, a_q = unpack16(beam)
    w_i, w_q = unpack16(weight)
    return a_i * w_i - a_q * w_q, a_i * w_q + a_q * w_i


def check_beams(beams):
    if beams not in (24, 28, 32):
        raise ValueError("B must be 24, 28 or 32, not %d" % beams)


class Engine:
    """Transaction-level model: data path, registers, pages and framing."""

    def __init__(self, beams):
        check_beams(beams)
        self.beams = beams
        self.tile_beams = beams // 4
        # Weights have no reset value: None marks a word never written
        self.weights = [[[None] * beams for _ in range(FEEDS)] for _ in range(2)]
        self.core_reset()

    # Core reset keeps the weights

    def core_reset(self):
        self.shifts = [[0] * FEEDS for _ in range(2)]
        self.active_page = 0
        self.peaks = [0] * FEEDS
        self.clip = 0
        self.framing_errors = 0
        self.beat_count = 0
        self.discarding = False
        self.block_beats = []

    @property
    def shadow_page(self):
        return 1 - self.active_page

    # Data path

    def feed_sum(self, page, feed, sample):
        total_i = 0
        total_q = 0
        for beam in range(self.beams):
            weight = self.weights[page][feed][beam]
            if weight is None:
                # A weight never written is unknown, so its beam must be zero
                if sample[beam] != 0:
                    raise ValueError("weight %d,%d of page %d never written" % (feed, beam, page))
                continue
            product_i, product_q = complex_product(sample[beam], weight)
            total_i += product_i
            total_q += product_q
        return total_i, total_q

    def compute_block(self, samples, page=None):
        """Return the port beats, the per-feed peaks and the per-feed
        saturated sample counts of one block.

        samples is a list of eight lists of B packed beam words. The beats
        hold, for each port, 64 pairs (48-bit data, last) in output order.
        """
        if page is None:
            page = self.active_page
        if len(samples) != SAMPLES:
            raise ValueError("a block has eight samples")
        scaled = [[0] * FEEDS for _ in range(SAMPLES)]
        block_peaks = [0] * FEEDS
        saturations = [0] * FEEDS
        for time, sample in enumerate(samples):
            for feed in range(FEEDS):
                total_i, total_q = self.feed_sum(page, feed, sample)
                shift = self.shifts[page][feed]
                scaled[time][feed] = pack24(scale(total_i, shift), scale(total_q, shift))
                peak = max(peak_bits(total_i), peak_bits(total_q))
                block_peaks[feed] = max(block_peaks[feed], peak)
                if clipped(total_i, shift) or clipped(total_q, shift):
                    saturations[feed] += 1
        ports = []
        for port in range(PORTS):
            beats = []
            for time in range(SAMPLES):
                for beat in range(FRAME_BEATS):
                    low = port + 16 * beat
                    data = (scaled[time][low + 8] << 24) | scaled[time][low]
                    beats.append((data, beat == FRAME_BEATS - 1))
            ports.append(beats)
        for feed in range(FEEDS):
            self.peaks[feed] = max(self.peaks[feed], block_peaks[feed])
            if saturations[feed]:
                self.clip |= 1 << port_of(feed)
        return ports, block_peaks, saturations

    # Beam stream

    def sample_beats(self, sample):
        beats = []
        for first in range(0, self.beams, 4):
            data = 0
            for lane in range(4):
                data |= (sample[first + lane] & 0xFFFF) << (16 * lane)
            beats.append(data)
        return beats

    def block_beats_of(self, samples):
        data = []
        for sample in samples:
            data.extend(self.sample_beats(sample))
        return [(word, index == len(data) - 1) for index, word in enumerate(data)]

    def samples_of(self, beats):
        per_sample = self.beams // 4
        samples = []
        for time in range(SAMPLES):
            sample = []
            for word in beats[time * per_sample:(time + 1) * per_sample]:
                for lane in range(4):
                    sample.append((word >> (16 * lane)) & 0xFFFF)
            samples.append(sample)
        return samples

    def accept_beat(self, data, last):
        """Take one beam beat; return the samples of a completed block or None."""
        block_length = 2 * self.beams
        if self.discarding:
            if last:
                self.discarding = False
                self.beat_count = 0
            return None
        self.block_beats.append(data)
        position = self.beat_count
        self.beat_count += 1
        if position == block_length - 1:
            beats = self.block_beats
            self.block_beats = []
            self.beat_count = 0
            if last:
                return self.samples_of(beats)
            self.count_framing_error()
            self.discarding = True
            return None
        if last:
            self.block_beats = []
            self.beat_count = 0
            self.count_framing_error()
        return None

    def count_framing_error(self):
        self.framing_errors = min(self.framing_errors + 1, 0xFFFF)

    # Register interface

    def decode(self, address):
        """Return (name, index) of a mapped word address, or None."""
        if address == ADDR_ID:
            return "id", 0
        if address == ADDR_CONFIG:
            return "config", 0
        if address == ADDR_CONTROL:
            return "control", 0
        if address == ADDR_STATUS:
            return "status", 0
        if address == ADDR_FRAMING_ERRORS:
            return "framing_errors", 0
        if address == ADDR_CLIP:
            return "clip", 0
        if ADDR_SHIFT <= address < ADDR_SHIFT + 4 * FEEDS:
            return "shift", (address - ADDR_SHIFT) // 4
        if ADDR_PEAK <= address < ADDR_PEAK + 4 * FEEDS:
            return "peak", (address - ADDR_PEAK) // 4
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + 128 * FEEDS:
            offset = address - ADDR_WEIGHT
            beam = (offset % 128) // 4
            if beam < self.beams:
                return "weight", (offset // 128, beam)
        return None

    def config_value(self):
        return (FEEDS << 16) | (self.tile_beams << 8) | self.beams

    def access(self, write, address, data=0, size=2):
        """One AHB transfer; return (response, read data)."""
        if size != 2 or address & 3:
            return ERROR, 0
        decoded = self.decode(address & 0xFFFF)
        if decoded is None:
            return ERROR, 0
        name, index = decoded
        read_only = name in ("id", "config", "status", "peak", "clip")
        if write and read_only:
            return ERROR, 0
        if not write and name == "control":
            return ERROR, 0
        if write:
            self.write_register(name, index, data & 0xFFFFFFFF)
            return OKAY, 0
        return OKAY, self.read_register(name, index)

    def write_register(self, name, index, data):
        if name == "control":
            if data & 1:
                self.active_page ^= 1
        elif name == "framing_errors":
            self.framing_errors = 0
        elif name == "shift":
            self.shifts[self.shadow_page][index] = data & 0xF
        elif name == "weight":
            feed, beam = index
            self.weights[self.shadow_page][feed][beam] = data & 0xFFFF

    def read_register(self, name, index):
        if name == "id":
            return ID_VALUE
        if name == "config":
            return self.config_value()
        if name == "status":
            # The model is untimed: no block is ever in flight here
            return self.active_page
        if name == "framing_errors":
            return self.framing_errors
        if name == "shift":
            return self.shifts[self.shadow_page][index]
        if name == "peak":
            value = self.peaks[index]
            self.peaks[index] = 0
            return value
        if name == "clip":
            value = self.clip
            self.clip = 0
            return value
        if name == "weight":
            feed, beam = index
            value = self.weights[self.shadow_page][feed][beam]
            if value is None:
                raise ValueError("weight %d,%d read before it was written" % (feed, beam))
            return value
        raise ValueError(name)

    def load_shadow(self, weights, shifts):
        """Write a set into the shadow page and bank, as software would. A
        weight of None is left unwritten."""
        for feed in range(FEEDS):
            for beam in range(self.beams):
                if weights[feed][beam] is not None:
                    self.access(True, ADDR_WEIGHT + 128 * feed + 4 * beam, weights[feed][beam])
            self.access(True, ADDR_SHIFT + 4 * feed, shifts[feed])

    def swap(self):
        self.access(True, ADDR_CONTROL, 1)


# Known answers

def self_test(beams):
    failures = []

    def expect(what, seen, wanted):
        if seen != wanted:
            failures.append("%s: got %r, expected %r" % (what, seen, wanted))

    expect("rhe 2.5", round_half_even(5, 1), 2)
    expect("rhe 3.5", round_half_even(7, 1), 4)
    expect("rhe -2.5", round_half_even(-5, 1), -2)
    expect("rhe -3.5", round_half_even(-7, 1), -4)
    expect("rhe 0.5 at shift 15", round_half_even(1 << 14, 15), 0)
    expect("rhe 1.5 at shift 15", round_half_even(3 << 14, 15), 2)
    expect("rhe -0.5 at shift 15", round_half_even(-(1 << 14), 15), 0)
    expect("rhe -1.5 at shift 15", round_half_even(-(3 << 14), 15), -2)
    expect("rhe below a tie", round_half_even(11, 2), 3)
    expect("983040 at shift 10", scale(983040, 10), 960)
    expect("983040 at shift 11", scale(983040, 11), 480)
    expect("sat high", scale(2048, 0), 2047)
    expect("sat low", scale(-2049, 0), -2048)
    expect("round into sat", scale(4095, 1), 2047)
    expect("-4097 at shift 1", (scale(-4097, 1), clipped(-4097, 1)), (-2048, False))
    expect("-6145 at shift 1", (scale(-6145, 1), clipped(-6145, 1)), (-2048, True))
    expect("4095 at shift 1", (scale(4095, 1), clipped(4095, 1)), (2047, True))
    expect("4093 at shift 1", (scale(4093, 1), clipped(4093, 1)), (2046, False))
    expect("-4099 at shift 1", (scale(-4099, 1), clipped(-4099, 1)), (-2048, True))
    expect("2047 at shift 0", clipped(2047, 0), False)
    expect("-2049 at shift 0", clipped(-2049, 0), True)
    expect("-(2^21) at shift 15", (scale(-(1 << 21), 15), clipped(-(1 << 21), 15)), (-64, False))
    expect("peak 0", peak_bits(-1), 0)
    expect("peak of -1024", peak_bits(-1024), 10)
    expect("peak of 1024", peak_bits(1024), 11)
    expect("largest product", complex_product(pack16(-128, -128), pack16(-128, -128)), (0, 32768))
    expect("peak of the largest sum", peak_bits(32 * 32768), 21)

    engine = Engine(beams)
    ones = [[pack16(1, 0)] * beams for _ in range(FEEDS)]
    engine.load_shadow(ones, [0] * FEEDS)
    engine.swap()
    samples = [[pack16(1, 0)] * beams for _ in range(SAMPLES)]
    ports, block_peaks, saturations = engine.compute_block(samples)
    expect("ones", {data for beats in ports for data, _ in beats}, {(pack24(beams, 0) << 24) | pack24(beams, 0)})
    expect("ones peak", set(block_peaks), {peak_bits(beams)})
    expect("ones saturate nothing", (sum(saturations), engine.clip), (0, 0))

    beats = engine.block_beats_of(samples)
    expect("block length", len(beats), 2 * beams)
    expect("tlast count", sum(last for _, last in beats), 1)
    blocks = [engine.accept_beat(data, last) for data, last in beats]
    expect("framing passes a good block", blocks[-1], samples)
    engine.accept_beat(0, True)
    expect("early tlast counted", engine.framing_errors, 1)
    for data, _ in beats:
        engine.accept_beat(data, False)
    engine.accept_beat(0, False)
    engine.accept_beat(0, True)
    expect("missing tlast counted once", engine.framing_errors, 2)
    expect("realigned", engine.accept_beat(beats[0][0], False), None)

    expect("config", engine.access(False, ADDR_CONFIG), (OKAY, (128 << 16) | (beams // 4) << 8 | beams))
    expect("control read", engine.access(False, ADDR_CONTROL)[0], ERROR)
    expect("byte access", engine.access(False, ADDR_ID, size=0)[0], ERROR)
    expect("misaligned", engine.access(False, ADDR_SHIFT + 2)[0], ERROR)
    if beams < 32:
        expect("weight beyond B", engine.access(False, ADDR_WEIGHT + 4 * beams)[0], ERROR)
    expect("peak read clears", [engine.access(False, ADDR_PEAK)[1] for _ in range(2)], [peak_bits(beams), 0])

    # Port 5 saturates through feed 13 (row 1) and port 2 through feed 114 on Q alone, while
    # feed 6 stays in range at shift 2
    shifts = [0] * FEEDS
    shifts[13] = 1
    shifts[6] = 2
    clip_weights = [[pack16(0, 0)] * beams for _ in range(FEEDS)]
    clip_weights[13] = [pack16(2, 0)] * beams
    clip_weights[114] = [pack16(0, 1)] * beams
    clip_weights[6] = [pack16(1, 0)] * beams
    engine.load_shadow(clip_weights, shifts)
    engine.swap()
    large = [[pack16(127, 0)] * beams for _ in range(SAMPLES)]
    engine.compute_block(large)
    expect("id", engine.access(False, ADDR_ID), (OKAY, ID_VALUE))
    expect("clip write", engine.access(True, ADDR_CLIP, 0xFF)[0], ERROR)
    expect("clip read clears", [engine.access(False, ADDR_CLIP)[1] for _ in range(2)], [0x24, 0])
    engine.compute_block(large)
    engine.core_reset()
    expect("core reset clears clip", engine.access(False, ADDR_CLIP), (OKAY, 0))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Naiad-BFN reference model")
    parser.add_argument("beams", type=int, choices=(24, 28, 32), help="B, the number of beams")
    arguments = parser.parse_args()
    failures = self_test(arguments.beams)
    for failure in failures:
        print("model: %s" % failure)
    print("model B=%d: %s" % (arguments.beams, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
