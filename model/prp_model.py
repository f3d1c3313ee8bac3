"""Bit-exact reference model of the positioning reference processor datapath."""

import math
import re
from pathlib import Path

WINDOW_LAGS = 64
PASS_SAMPLES = 2048
PEERS_MAX = 8
PARTITIONS = 4
PROFILE_SLOTS = 32
LAGS_MIN = 24
LAGS_MAX = 40

SAMPLE_MAX = 7
SAMPLE_MIN = -8
ROTATED_LIMIT = 45
ACC_BITS = 18
SQUARE_BITS = 36
PROFILE_MAX = (1 << 32) - 1

REF_WORDS_PER_PEER = PASS_SAMPLES // 16
REF_PEERS_PER_RAM = 4
CAP_WORDS = PASS_SAMPLES // 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def read_lags(package_path):
    text = Path(package_path).read_text()
    match = re.search(r"localparam\s+int\s+LAGS\s*=\s*(\d+)\s*;", text)
    if not match:
        raise ValueError(f"no LAGS parameter in {package_path}")
    lags = int(match.group(1))
    if not LAGS_MIN <= lags <= LAGS_MAX:
        raise ValueError(f"LAGS {lags} outside {LAGS_MIN} to {LAGS_MAX}")
    return lags


# Quantizer and capture words

def quantize(value, shift):
    if not 0 <= shift <= 8:
        raise ValueError("shift must be 0 to 8")
    value = to_signed(value, 12) >> shift
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def sample_byte(i, q):
    return (to_unsigned(i, 4) << 4) | to_unsigned(q, 4)


def byte_sample(byte):
    return to_signed(byte >> 4, 4), to_signed(byte, 4)


def capture(fe_samples, shift):
    return [(quantize(i, shift), quantize(q, shift)) for i, q in fe_samples]


def pack_capture(samples):
    words = []
    for base in range(0, len(samples), 4):
        word = 0
        for position, (i, q) in enumerate(samples[base:base + 4]):
            word |= sample_byte(i, q) << (8 * position)
        words.append(word)
    return words


def unpack_capture(words):
    samples = []
    for word in words:
        for position in range(4):
            samples.append(byte_sample((word >> (8 * position)) & 0xFF))
    return samples


# Reference words

def pack_references(symbols):
    words = []
    for base in range(0, len(symbols), 16):
        word = 0
        for position, symbol in enumerate(symbols[base:base + 16]):
            word |= (symbol & 3) << (2 * position)
        words.append(word)
    return words


def unpack_references(words):
    return [(word >> (2 * position)) & 3 for word in words for position in range(16)]


def reference_location(peer, n):
    """(ram, word) of symbol n of a peer."""
    return peer // REF_PEERS_PER_RAM, (peer % REF_PEERS_PER_RAM) * REF_WORDS_PER_PEER + n // 16


# Rotator

def _table_entry(function, idx):
    return math.floor(127 * function(2 * math.pi * idx / 256) + 0.5)


COS_TABLE = tuple(_table_entry(math.cos, idx) for idx in range(256))
SIN_TABLE = tuple(_table_entry(math.sin, idx) for idx in range(256))


def phase(n, step):
    return (n * step) & 0xFFFF


def rotate(i, q, phase_value):
    idx = phase_value >> 8
    c = COS_TABLE[idx]
    s = SIN_TABLE[idx]
    return (i * c + q * s + 16) >> 5, (q * c - i * s + 16) >> 5


def rotate_pass(samples, step):
    return [rotate(i, q, phase(n, step)) for n, (i, q) in enumerate(samples)]


# Lag correlation

def _derotated_by_quadrant(rotated):
    """x'(n) * j^-k for k = 0..3, as (I, Q) lists."""
    plain = [(i, q) for i, q in rotated]
    return (
        plain,
        [(q, -i) for i, q in plain],
        [(-i, -q) for i, q in plain],
        [(-q, i) for i, q in plain],
    )


def correlate_lag(rotated, references, lag, quadrant_lists=None):
    if quadrant_lists is None:
        quadrant_lists = _derotated_by_quadrant(rotated)
    acc_i = 0
    acc_q = 0
    for n in range(lag, len(rotated)):
        add_i, add_q = quadrant_lists[references[n - lag]][n]
        acc_i += add_i
        acc_q += add_q
    return acc_i, acc_q


def correlate_window(rotated, references, lags):
    quadrant_lists = _derotated_by_quadrant(rotated)
    return [correlate_lag(rotated, references, lag, quadrant_lists) for lag in lags]


def lag_bank_pass(rotated, references, lag_base, lags):
    """Cycle-by-cycle lag bank: reference delay line with validity bits."""
    delay_line = [None] * lags
    acc = [[0, 0] for _ in range(lags)]
    for n, (i, q) in enumerate(rotated):
        index = n - lag_base
        entering = references[index] if index >= 0 else None
        delay_line = [entering] + delay_line[:-1]
        for cell in range(lags):
            k = delay_line[cell]
            if k is None:
                continue
            add_i, add_q = ((i, q), (q, -i), (-i, -q), (-q, i))[k]
            acc[cell][0] = to_signed(acc[cell][0] + add_i, ACC_BITS)
            acc[cell][1] = to_signed(acc[cell][1] + add_q, ACC_BITS)
    return [tuple(pair) for pair in acc]


# Power and profile store

def power(acc_i, acc_q):
    square = acc_i * acc_i + acc_q * acc_q
    if square >> SQUARE_BITS:
        raise OverflowError("sum of squares exceeds 36 bits")
    return square >> 4


def saturating_add(old, value):
    return min(PROFILE_MAX, old + value)


def profile_location(slot, lag):
    """(ram, word, high half) of one profile entry."""
    return slot >> 4, ((slot & 15) << 5) | (lag >> 1), lag & 1


def profile_address(slot, lag):
    return (slot << 6) | lag


class ProfileStore:
    """Two 512x64 profile SRAMs of one partition."""

    def __init__(self, fill=0):
        self.rams = [[fill | (fill << 32)] * 512 for _ in range(2)]

    def read(self, slot, lag):
        ram, word, high = profile_location(slot, lag)
        return (self.rams[ram][word] >> (32 * high)) & PROFILE_MAX

    def read_address(self, address):
        return self.read(address >> 6, address & 63)

    def write(self, slot, lag, value):
        ram, word, high = profile_location(slot, lag)
        shift = 32 * high
        kept = self.rams[ram][word] & ~(PROFILE_MAX << shift)
        self.rams[ram][word] = kept | ((value & PROFILE_MAX) << shift)

    def update(self, slot, lag, value, accumulate):
        if accumulate:
            value = saturating_add(self.read(slot, lag), value)
        self.write(slot, lag, value)

    def slot_profile(self, slot):
        return [self.read(slot, lag) for lag in range(WINDOW_LAGS)]


# Lag windows

def pass_count(lags):
    return -(-WINDOW_LAGS // lags)


def lag_bases(lags):
    return [min(index * lags, WINDOW_LAGS - lags) for index in range(pass_count(lags))]


def first_stored_lag(lag_base, lags):
    return -(-lag_base // lags) * lags


def stored_lags(lag_base, lags):
    return [lag for lag in range(lag_base, lag_base + lags) if lag >= first_stored_lag(lag_base, lags)]


def run_pass(store, rotated, references, slot, lag_base, lags, accumulate):
    window = list(range(lag_base, lag_base + lags))
    sums = correlate_window(rotated, references, window)
    first = first_stored_lag(lag_base, lags)
    for lag, (acc_i, acc_q) in zip(window, sums):
        if lag >= first:
            store.update(slot, lag, power(acc_i, acc_q), accumulate)


def peer_profile(rotated, references):
    """Power at every lag of the window, as all passes of one peer store it."""
    return [power(acc_i, acc_q) for acc_i, acc_q in correlate_window(rotated, references, range(WINDOW_LAGS))]


# First path

def combine(profiles):
    combined = []
    hypotheses = []
    for lag in range(WINDOW_LAGS):
        best = 0
        for partition in range(1, len(profiles)):
            if profiles[partition][lag] > profiles[best][lag]:
                best = partition
        combined.append(profiles[best][lag])
        hypotheses.append(best)
    return combined, hypotheses


def noise(combined):
    return sum(combined) >> 6


def threshold(noise_value, factor):
    if not 0 <= factor <= 255:
        raise ValueError("factor is 8 bits")
    return (noise_value * factor) >> 4


def first_bin(combined, threshold_value):
    for lag, value in enumerate(combined):
        if value > threshold_value:
            return lag
    return None


def first_path(combined, threshold_value):
    bin_index = first_bin(combined, threshold_value)
    if bin_index is None:
        return None
    if bin_index == 0:
        return 0
    below = combined[bin_index - 1]
    above = combined[bin_index]
    return 64 * (bin_index - 1) + (64 * (threshold_value - below)) // (above - below)


def detect(profiles, factor):
    combined, hypotheses = combine(profiles)
    noise_value = noise(combined)
    threshold_value = threshold(noise_value, factor)
    bin_index = first_bin(combined, threshold_value)
    return {
        "combined": combined,
        "hypotheses": hypotheses,
        "noise": noise_value,
        "threshold": threshold_value,
        "detected": bin_index is not None,
        "first_bin": bin_index,
        "hypothesis": hypotheses[bin_index] if bin_index is not None else None,
        "first_path": first_path(combined, threshold_value),
    }


# Range

def round_trip(start_time, first_path_value, cal_offset, tx_time, reply_delay):
    arrival = 64 * start_time + first_path_value - cal_offset
    return to_unsigned(arrival - 64 * tx_time - reply_delay, 32)


def range_value(round_trip_value):
    return to_signed(round_trip_value, 32) >> 1
