# =============================================================================
# snf_model.py : bit-exact reference model of the SNF block
# =============================================================================

import functools
import math
import pathlib
import re
from dataclasses import dataclass

import numpy as np

# The transform length follows the RTL package, so that the model and the
# design never disagree on it.
PACKAGE      = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "snf_pkg.sv"
FFT_LEN      = int(re.search(r"localparam int FFT_LEN\s*=\s*(\d+);", PACKAGE.read_text())[1])
WIRES        = 32
PARTS        = 4
PART_WIRES   = 8
GROUP_WIRES  = 16
SLOT_TICKS   = 16
PHASE_TICKS  = 4
FIRST_FINAL  = 255
HEADER_MARK  = 0x8000
ID_VALUE     = 0x534E4601
DRAIN_TICKS  = 40

# Largest pass-through error, in the scaled domain z x 2^h, with MASK_EN = 0.
# A full-scale impulse is the worst input, because the rounding errors of all
# bins then add up in one sample.
PASS_ERROR   = {256: 144, 128: 80}


# -----------------------------------------------------------------------------
# Number formats
# -----------------------------------------------------------------------------

def sat(x, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, x))


def sat16(x):
    return sat(x, 16)


def sat36(x):
    return sat(x, 36)


def rs1(x):
    return (x + 1) >> 1


def rr(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def bitrev(index, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (index & 1)
        index >>= 1
    return result


def log2_len(n):
    assert n in (128, 256)
    return n.bit_length() - 1


# numpy forms of the helpers, int64 throughout
def _sat16_array(x):
    return np.clip(x, -32768, 32767)


def _rs1_array(x):
    return (x + 1) >> 1


# -----------------------------------------------------------------------------
# Transform
# -----------------------------------------------------------------------------

BF2II_ORDER = (0, 2, 1, 3)


def twiddle(exponent, size):
    angle = 2.0 * math.pi * exponent / size
    cos_q14 = math.floor(16384.0 * math.cos(angle) + 0.5)
    sin_q14 = math.floor(16384.0 * math.sin(angle) + 0.5)
    return cos_q14, sin_q14


@functools.lru_cache(maxsize=None)
def twiddle_table(size):
    """(C, S) for every position m of a block of `size` elements."""
    quarter = size // 4
    cos_q14 = np.zeros(size, dtype=np.int64)
    sin_q14 = np.zeros(size, dtype=np.int64)
    for m in range(size):
        exponent = (m % quarter) * BF2II_ORDER[m // quarter]
        cos_q14[m], sin_q14[m] = twiddle(exponent, size)
    return cos_q14, sin_q14


def _scale(x, inverse):
    # The forward frame halves with rs1 and then saturates. The saturation
    # can only act when the block peak exceeds 16383 (h = 0), because the
    # scaled input otherwise keeps every part below 16400.
    if inverse:
        return _sat16_array(x)
    return _sat16_array(_rs1_array(x))


def _bf2i(re, im, size, inverse):
    re = re.reshape(-1, 2, size // 2)
    im = im.reshape(-1, 2, size // 2)
    a_re, b_re = re[:, 0], re[:, 1]
    a_im, b_im = im[:, 0], im[:, 1]
    out_re = np.stack((_scale(a_re + b_re, inverse), _scale(a_re - b_re, inverse)), axis=1)
    out_im = np.stack((_scale(a_im + b_im, inverse), _scale(a_im - b_im, inverse)), axis=1)
    return out_re.reshape(-1), out_im.reshape(-1)


def _bf2ii(re, im, size, inverse):
    re = re.reshape(-1, 2, 2, size // 4).copy()
    im = im.reshape(-1, 2, 2, size // 4).copy()

    # -j on the b operand of the upper half, exact in full width
    upper_re = re[:, 1, 1].copy()
    re[:, 1, 1] = im[:, 1, 1]
    im[:, 1, 1] = -upper_re

    a_re, b_re = re[:, :, 0], re[:, :, 1]
    a_im, b_im = im[:, :, 0], im[:, :, 1]
    out_re = np.stack((_scale(a_re + b_re, inverse), _scale(a_re - b_re, inverse)), axis=2)
    out_im = np.stack((_scale(a_im + b_im, inverse), _scale(a_im - b_im, inverse)), axis=2)
    return out_re.reshape(-1), out_im.reshape(-1)


def _rotate(re, im, size):
    cos_q14, sin_q14 = twiddle_table(size)
    re = re.reshape(-1, size)
    im = im.reshape(-1, size)
    out_re = _sat16_array((re * cos_q14 + im * sin_q14 + (1 << 13)) >> 14)
    out_im = _sat16_array((im * cos_q14 - re * sin_q14 + (1 << 13)) >> 14)
    return out_re.reshape(-1), out_im.reshape(-1)


def fft(frame, inverse, n=FFT_LEN):
    """Transform of n complex words, given as (re, im) pairs in natural order.

    Returns an (n, 2) int64 array in position order: row p holds bin or
    sample bitrev(p).
    """
    words = np.asarray(frame, dtype=np.int64).reshape(n, 2)
    re = words[:, 0].copy()
    im = words[:, 1].copy()

    size = n
    while size >= 4:
        re, im = _bf2i(re, im, size, inverse)
        re, im = _bf2ii(re, im, size, inverse)
        if size > 4:
            re, im = _rotate(re, im, size)
        size //= 4

    # odd length ends on one radix-2 step
    if size == 2:
        re, im = _bf2i(re, im, 2, inverse)

    return np.stack((re, im), axis=1)


def natural_order(positions, n=FFT_LEN):
    bits = log2_len(n)
    result = np.zeros_like(positions)
    for p in range(n):
        result[bitrev(p, bits)] = positions[p]
    return result


# -----------------------------------------------------------------------------
# Log power and gain
# -----------------------------------------------------------------------------

def log_power(re, im, h, n=FFT_LEN):
    power = int(re) * int(re) + int(im) * int(im)
    if power == 0:
        mantissa_log = 0
    else:
        exponent = power.bit_length() - 1
        fraction = ((power << 6) >> exponent) - 64
        mantissa_log = 64 * exponent + fraction
    level = mantissa_log + 128 * (log2_len(n) - h)
    return max(0, min(4095, level))


GAIN = tuple(math.floor(32768.0 * 2.0 ** (-fr / 128.0) + 0.5) for fr in range(128))


def attenuate(value, excess):
    shift = min(excess >> 7, 16)
    gain = GAIN[excess & 127]
    return rr((value * gain + (1 << 14)) >> 15, shift)


# -----------------------------------------------------------------------------
# Configuration and registers
# -----------------------------------------------------------------------------

REG_ID        = 0x000
REG_CTRL      = 0x004
REG_THRESH    = 0x008
REG_FE_CTRL   = 0x00C
REG_TRACK     = 0x010
REG_TICK_DROP = 0x020
REG_BLK_DROP  = 0x024
REG_BLOCKS    = 0x028
REG_MEDIAN    = 0x02C
REG_WIRE_BASE = 0x100

# address: (writable bits, default)
CONFIG_REGISTERS = {
    REG_CTRL:    (0x00000003, 0x00000003),
    REG_THRESH:  (0xFFFFFFFF, (30 << 16) | 60),
    REG_FE_CTRL: (0x00001F0F, (4 << 8) | 12),
    REG_TRACK:   (0x0073FF07, (3 << 20) | (192 << 8) | 3),
}
WIRE_BITS = 0xFFFF0FFF


def wire_address(wire):
    return REG_WIRE_BASE + 4 * wire


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.words = {address: default for address, (_, default) in CONFIG_REGISTERS.items()}
        for wire in range(WIRES):
            self.words[wire_address(wire)] = 0

    def write(self, address, data, strobe=0xF):
        """Returns the wire whose WIRE register was written, else None."""
        address &= 0xFFC
        if address in CONFIG_REGISTERS:
            bits = CONFIG_REGISTERS[address][0]
        elif REG_WIRE_BASE <= address < wire_address(WIRES):
            bits = WIRE_BITS
        else:
            return None
        byte_mask = sum(0xFF << (8 * b) for b in range(4) if strobe >> b & 1)
        old = self.words[address]
        self.words[address] = (old & ~byte_mask | data & byte_mask) & bits
        if address >= REG_WIRE_BASE:
            return (address - REG_WIRE_BASE) // 4
        return None

    def read(self, address):
        """Configuration and ID registers. Status reads are predicted by the caller."""
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        return self.words.get(address, 0)

    # fields
    def value(self, address, low, width):
        return self.words[address] >> low & ((1 << width) - 1)

    @property
    def mask_en(self):    return self.value(REG_CTRL, 0, 1)
    @property
    def track_en(self):   return self.value(REG_CTRL, 1, 1)
    @property
    def thr_hi(self):     return self.value(REG_THRESH, 0, 16)
    @property
    def thr_lo(self):     return self.value(REG_THRESH, 16, 16)
    @property
    def leak_shift(self): return self.value(REG_FE_CTRL, 0, 4)
    @property
    def median_min(self): return self.value(REG_FE_CTRL, 8, 5)
    @property
    def avg_shift(self):  return self.value(REG_TRACK, 0, 3)
    @property
    def mark_thr(self):   return self.value(REG_TRACK, 8, 10)
    @property
    def confirm(self):    return self.value(REG_TRACK, 20, 3)

    def pedestal(self, wire):
        return self.value(wire_address(wire), 0, 12)

    def beta(self, wire):
        return self.value(wire_address(wire), 16, 16)

    def block_config(self):
        return BlockConfig(self.mask_en, self.track_en, self.avg_shift, self.mark_thr, self.confirm)


@dataclass(frozen=True)
class BlockConfig:
    mask_en:   int = 1
    track_en:  int = 1
    avg_shift: int = 3
    mark_thr:  int = 192
    confirm:   int = 3


# -----------------------------------------------------------------------------
# Front end
# -----------------------------------------------------------------------------

def restore(sample, pedestal, beta, leak_shift, state):
    """One tick of one wire. Returns (y, new state)."""
    difference = sample - pedestal
    y = sat16(difference + ((state + (1 << 19)) >> 20))
    state = sat36(state - (state >> leak_shift) + beta * difference)
    return y, state


def signal_flag(y, flag, thr_hi, thr_lo):
    return int(abs(y) >= thr_lo) if flag else int(abs(y) >= thr_hi)


class FrontEnd:
    def __init__(self):
        self.reset()

    def reset(self):
        self.state = [0] * WIRES
        self.flags = [0] * WIRES
        self.medians = [0, 0]

    def clear_state(self, wire=None):
        wires = range(WIRES) if wire is None else [wire]
        for w in wires:
            self.state[w] = 0

    def tick(self, samples, registers):
        """Returns (z, flags, y) of the 32 wires for one accepted tick."""
        y = [0] * WIRES
        for w in range(WIRES):
            y[w], self.state[w] = restore(samples[w], registers.pedestal(w), registers.beta(w),
                                          registers.leak_shift, self.state[w])
            self.flags[w] = signal_flag(y[w], self.flags[w], registers.thr_hi, registers.thr_lo)

        z = [0] * WIRES
        for group in range(2):
            wires = range(GROUP_WIRES * group, GROUP_WIRES * (group + 1))
            self.medians[group] = median(
                [y[w] for w in wires], [self.flags[w] for w in wires],
                self.medians[group], registers.median_min)
            for w in wires:
                z[w] = sat16(y[w] - self.medians[group])
        return z, list(self.flags), y


# -----------------------------------------------------------------------------
# Median
# -----------------------------------------------------------------------------

def median(values, flags, previous, median_min):
    kept = sorted(v for v, f in zip(values, flags) if not f)
    count = len(kept)
    if count >= median_min and count >= 1:
        return kept[(count + 1) // 2 - 1]
    return previous


def median_search(values):
    """Lower median by the 16-step bitwise search of the median unit."""
    count = len(values)
    target = (count + 1) // 2
    result = 0
    for bit in range(15, -1, -1):
        trial_offset = result | ((1 << bit) - 1)
        trial = trial_offset - 32768
        at_or_below = sum(1 for v in values if v <= trial)
        if at_or_below < target:
            result |= 1 << bit
    return result - 32768


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------

def block_scale(samples):
    peak = max(abs(s) for s in samples)
    for h in range(15, -1, -1):
        if peak << h <= 16383:
            return h
    # A peak above 16383 leaves no scale that fits, and the block goes unscaled.
    return 0


class WireTracker:
    def __init__(self, n=FFT_LEN):
        self.bins = n // 2
        self.average = [0] * self.bins
        self.mark = [0] * self.bins
        self.count = [0] * self.bins
        self.primed = False

    def word(self, k):
        """The bin's 16-bit field of the spectra SRAM."""
        return self.average[k] | self.mark[k] << 12 | self.count[k] << 13


def neighbours(k, bins):
    low = k - 2 if k >= 2 else k + 2
    high = k + 2 if k <= bins - 3 else k - 2
    return low, high


def track(tracker, levels, flagged, config):
    """Tracker step of one block. Updates the tracker, returns the background."""
    bins = tracker.bins
    update = (not flagged) and config.track_en == 1

    # average
    if update:
        for k in range(bins):
            if tracker.primed:
                tracker.average[k] += (levels[k] - tracker.average[k]) >> config.avg_shift
            else:
                tracker.average[k] = levels[k]

    # background
    background = [0] * bins
    for k in range(bins):
        low, high = neighbours(k, bins)
        background[k] = (tracker.average[low] + tracker.average[high]) >> 1

    # marks and confirmation, from the second signal-free block on
    if update and tracker.primed:
        for k in range(bins):
            candidate = tracker.average[k] - background[k] > config.mark_thr
            tracker.mark[k] = int(candidate)
            if candidate:
                tracker.count[k] = min(tracker.count[k] + 1, 7)
            else:
                tracker.count[k] = max(tracker.count[k] - 1, 0)
    if update:
        tracker.primed = True

    return background


def mask(spectrum, levels, background, tracker, flagged, config):
    """Masked half spectrum (bins 0..N/2) and the number of masked bins."""
    masked = [tuple(int(p) for p in spectrum[k]) for k in range(len(spectrum))]
    count = 0
    if not config.mask_en:
        return masked, count

    # Bin 0 carries the block's mean, which a flagged block's pulse raises
    # legitimately, so it is tracked but never masked.
    for k in range(1, tracker.bins):
        if flagged:
            selected = tracker.count[k] >= config.confirm
        else:
            selected = tracker.mark[k] == 1
        excess = levels[k] - background[k]
        if selected and excess > 0:
            re, im = masked[k]
            masked[k] = (attenuate(re, excess), attenuate(im, excess))
            count += 1
    return masked, count


def hermitian_input(half, n=FFT_LEN):
    """Inverse frame input conj(Y[0..N-1]) from the masked bins 0..N/2."""
    spectrum = [None] * n
    for k in range(n // 2 + 1):
        spectrum[k] = half[k]
    for k in range(1, n // 2):
        re, im = half[k]
        spectrum[n - k] = (re, sat16(-im))
    return [(re, sat16(-im)) for re, im in spectrum]


@dataclass
class BlockResult:
    scale:      int
    flagged:    int
    masked:     int
    kept:       list
    spectrum:   np.ndarray = None
    levels:     list = None
    background: list = None
    inverse:    np.ndarray = None


def partition_block(samples, flagged, tracker, config, n=FFT_LEN):
    """One block of one wire: samples z of ticks E-N+1..E, oldest first."""
    assert len(samples) == n

    # scale
    h = block_scale(samples)
    frame = [(s << h, 0) for s in samples]

    # forward
    spectrum = natural_order(fft(frame, False, n), n)[: n // 2 + 1]
    levels = [log_power(re, im, h, n) for re, im in spectrum]

    # tracker and mask
    background = track(tracker, levels, flagged, config)
    half, count = mask(spectrum, levels, background, tracker, flagged, config)

    # inverse and kept samples
    inverse = natural_order(fft(hermitian_input(half, n), True, n), n)
    kept = [max(-32767, min(32767, rr(int(inverse[t, 0]), h))) for t in range(n // 4, 3 * n // 4)]

    return BlockResult(h, int(flagged), count, kept, spectrum, levels, background, inverse)


# -----------------------------------------------------------------------------
# Schedule and header
# -----------------------------------------------------------------------------

def final_offset(wire):
    return SLOT_TICKS * (wire % PART_WIRES) + PHASE_TICKS * (wire // PART_WIRES) + 3


def is_final_tick(wire, tick):
    return tick >= FIRST_FINAL and tick % 128 == final_offset(wire)


def pass_limit(h, n=FFT_LEN):
    """Largest |o - z| of a kept sample with MASK_EN = 0."""
    return math.floor(PASS_ERROR[n] / 2 ** h + 0.5)


def header(wire, flagged, gap, masked, sequence, scale):
    return (HEADER_MARK
            | wire << 16
            | flagged << 21
            | gap << 22
            | masked << 23
            | (sequence & 0xFFFF) << 32
            | scale << 48)


def sample_beats(samples):
    beats = []
    for b in range(len(samples) // 4):
        word = 0
        for j in range(4):
            word |= (samples[4 * b + j] & 0xFFFF) << (16 * j)
        beats.append(word)
    return beats


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------

KIND_WRITE      = 0
KIND_AXI_RESET  = 1
KIND_CORE_RESET = 2
KIND_READ       = 3

UNCHECKED = 1 << 31


@dataclass
class ExpectedBlock:
    segment:    int
    wire:       int
    final_tick: int
    sequence:   int
    gap:        int
    flagged:    int
    masked:     int
    scale:      int
    samples:    list
    halves:     list = None

    def beats(self):
        head = header(self.wire, self.flagged, self.gap, self.masked, self.sequence, self.scale)
        return [head] + sample_beats(self.samples)


@dataclass
class CaseResult:
    blocks:   list
    reads:    list
    segments: list
    z:        list
    flags:    list
    medians:  list
    counts:   list


def status_read(address, medians):
    """Expected value of a status register read, or None if unpredictable."""
    if address in (REG_TICK_DROP, REG_BLK_DROP):
        return 0
    if address == REG_MEDIAN:
        return (medians[0] & 0xFFFF) | (medians[1] & 0xFFFF) << 16
    return None


def run(ticks, events, n=FFT_LEN):
    """Model of the block over a tick stream with its events.

    ticks:  list of 32-sample lists (ADC codes), one per tick
    events: list of (kind, tick, address, data), sorted by tick
    Returns the expected blocks in output order and the expected read data.
    """
    registers = Registers()
    front = FrontEnd()
    pending = sorted(enumerate(events), key=lambda item: (item[1][1], item[0]))
    pending = [event for _, event in pending]

    # segment boundaries
    starts = [0] + sorted({e[1] for e in events if e[0] == KIND_CORE_RESET and e[1] > 0})
    ends = starts[1:] + [len(ticks)]
    segments = list(zip(starts, ends))

    blocks, reads = [], []
    z_all, flags_all, medians_all, counts_all = [], [], [], []
    position = 0
    for segment, (start, end) in enumerate(segments):
        front.reset()
        trackers = [WireTracker(n) for _ in range(WIRES)]
        sequence = [0] * WIRES
        history_z = [[] for _ in range(WIRES)]
        history_f = [[] for _ in range(WIRES)]
        length = end - start

        for tick in range(start, end):
            local = tick - start

            # events before this tick
            while position < len(pending) and pending[position][1] <= tick:
                kind, _, address, data = pending[position]
                position += 1
                if kind == KIND_WRITE:
                    wire = registers.write(address, data)
                    if wire is not None:
                        front.clear_state(wire)
                elif kind == KIND_AXI_RESET:
                    registers.reset()
                    front.clear_state()
                elif kind == KIND_READ:
                    if address & UNCHECKED:
                        value = None
                    elif address & 0xFFC in (REG_TICK_DROP, REG_BLK_DROP, REG_BLOCKS, REG_MEDIAN):
                        value = status_read(address & 0xFFC, front.medians)
                    else:
                        value = registers.read(address)
                    reads.append((tick, address & 0xFFC, value))

            # front end and medians
            z, flags, _ = front.tick(ticks[tick], registers)
            z_all.append(z)
            flags_all.append(flags)
            medians_all.append(tuple(front.medians))
            for w in range(WIRES):
                history_z[w].append(z[w])
                history_f[w].append(flags[w])
            counts_all.append(unflagged_counts(flags))

            # blocks that end at this tick
            config = registers.block_config()
            for w in range(WIRES):
                if not is_final_tick(w, local):
                    continue
                result = wire_block(history_z[w], history_f[w], local, trackers[w], config, n)
                if local + DRAIN_TICKS <= length - 1:
                    blocks.append(ExpectedBlock(
                        segment, w, local, sequence[w], int(sequence[w] == 0),
                        result.flagged, result.masked, result.scale, result.kept, result.halves))
                sequence[w] += 1

    return CaseResult(blocks, reads, segments, z_all, flags_all, medians_all, counts_all)


@dataclass
class WireBlock:
    flagged: int
    masked:  int
    scale:   int
    kept:    list
    halves:  list


def wire_block(history_z, history_f, final, tracker, config, n=FFT_LEN):
    """The output block of one wire at its final tick, at either FFT_LEN."""
    if n == 256:
        first = final - 255
        result = partition_block(history_z[first:final + 1], any(history_f[first:final + 1]),
                                 tracker, config, n)
        return WireBlock(result.flagged, result.masked, result.scale, result.kept, [result])

    # two 128-point blocks, ending 64 ticks apart, joined
    halves = []
    for end in (final - 64, final):
        first = end - 127
        halves.append(partition_block(history_z[first:end + 1], any(history_f[first:end + 1]),
                                      tracker, config, n))
    return WireBlock(int(halves[0].flagged or halves[1].flagged),
                     halves[0].masked + halves[1].masked,
                     halves[1].scale,
                     halves[0].kept + halves[1].kept,
                     halves)


def unflagged_counts(flags):
    return tuple(GROUP_WIRES - sum(flags[GROUP_WIRES * g:GROUP_WIRES * (g + 1)]) for g in range(2))
