import math
import sys
from collections import deque
from functools import lru_cache
from typing import NamedTuple

import numpy as np

CHIRP_LENGTH = 256
KEPT_BINS = 128
STAGES = 8
GROUPS = 32
BANKS = 8
BANK_WORDS = 256
SLOTS = 8
CHANNELS = 4
LANES = 8

WINDOW_MIN = -32760
WINDOW_MAX = 32759
TWIDDLE_ONE = 1 << 14
RADIX_EXPONENT = {1: 4, 2: 3, 3: 2}

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF


def saturate(values, width):
    high = (1 << (width - 1)) - 1
    return np.clip(values, -high - 1, high)


def bitrev(value, bits):
    return int(format(value, f"0{bits}b")[::-1], 2)


def bit(value, index):
    return (value >> index) & 1


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def check_range(samples, low, high):
    array = np.asarray(samples, dtype=np.int64)
    if array.shape != (CHIRP_LENGTH, 2):
        raise ValueError(f"expected {CHIRP_LENGTH} samples of (I, Q), got shape {array.shape}")
    if array.min() < low or array.max() > high:
        raise ValueError(f"sample outside [{low}, {high}]")
    return array


# sample words
# a block of samples is an integer array of shape (n, 2), column 0 I and column 1 Q

def to_words(samples):
    array = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    return (((array[:, 1] & MASK16) << 16) | (array[:, 0] & MASK16)).tolist()


def signed16(value):
    value &= MASK16
    return value - 0x10000 if value & 0x8000 else value


def from_words(words):
    return np.array([[signed16(word), signed16(word >> 16)] for word in words], dtype=np.int64)


def as_complex(samples):
    array = np.asarray(samples)
    return array[:, 0] + 1j * array[:, 1]


# excision flags

THRESHOLD_RESET = 0xFFFF
GUARD_RESET = 0
GUARD_MAX = 7
EXCISE_COUNT_MAX = 0xFFFFFF


def excise_flags(samples, threshold=THRESHOLD_RESET):
    """Flag of each sample: |I| or |Q| above the threshold, with |-32768| = 32768."""
    samples = check_range(samples, -32768, 32767)
    if not 0 <= threshold <= MASK16:
        raise ValueError("threshold must be 16 bits unsigned")
    return (np.abs(samples) > threshold).any(axis=1)


def guard_mask(flags, guard=GUARD_RESET):
    """Samples within guard of a flagged sample of the same chirp."""
    flags = np.asarray(flags, dtype=bool)
    if flags.shape != (CHIRP_LENGTH,):
        raise ValueError(f"expected {CHIRP_LENGTH} flags")
    if not 0 <= guard <= GUARD_MAX:
        raise ValueError(f"guard must be 0 to {GUARD_MAX}")
    zeroed = flags.copy()
    for shift in range(1, guard + 1):
        zeroed[shift:] |= flags[:-shift]
        zeroed[:-shift] |= flags[shift:]
    return zeroed


# dc removal

def chirp_mean(samples, flags=None):
    """Rounded mean over 256 samples, with 0 in place of each flagged sample."""
    array = np.asarray(samples, dtype=np.int64)
    if flags is not None:
        array = np.where(np.asarray(flags, dtype=bool)[:, None], 0, array)
    sums = array.sum(axis=0)
    return (sums + 128) >> 8


def dc_remove(samples, flags=None):
    samples = check_range(samples, -32768, 32767)
    return saturate(samples - chirp_mean(samples, flags), 16)


# excision

class Excision(NamedTuple):
    flags: np.ndarray
    zeroed: np.ndarray
    mean: np.ndarray
    window_input: np.ndarray

    @property
    def count(self):
        return int(self.zeroed.sum())


def excise(samples, threshold=THRESHOLD_RESET, guard=GUARD_RESET):
    """One chirp from ingest to the window input, with the settings it took at its first sample."""
    flags = excise_flags(samples, threshold)
    zeroed = guard_mask(flags, guard)
    centred = dc_remove(samples, flags)
    window_input = np.where(zeroed[:, None], 0, centred)
    return Excision(flags, zeroed, chirp_mean(samples, flags), window_input)


# window

def hann_coefficients():
    """c[i] = floor(4095 * (0.5 - 0.5 * cos(2 pi (i + 0.5) / 256)) + 0.5) for i in 0..127."""
    return [math.floor(4095 * (0.5 - 0.5 * math.cos(2 * math.pi * (i + 0.5) / 256)) + 0.5)
            for i in range(KEPT_BINS)]


def rectangular_coefficients():
    return [4095] * KEPT_BINS


def table_words(coefficients):
    return [coefficients[2 * j] | (coefficients[2 * j + 1] << 12) for j in range(KEPT_BINS // 2)]


def table_coefficients(words):
    coefficients = []
    for word in words:
        coefficients += [word & 0xFFF, (word >> 12) & 0xFFF]
    return coefficients


def window(samples, table):
    samples = check_range(samples, -32768, 32767)
    half = np.asarray(table, dtype=np.int64)
    if half.shape != (KEPT_BINS,) or half.min() < 0 or half.max() > 4095:
        raise ValueError("window table must hold 128 coefficients of 12 bits")
    coefficient = np.concatenate([half, half[::-1]])
    return (samples * coefficient[:, None] + 2048) >> 12


# fft exponents and twiddles

def rotation_stage(i, j, radix_exponent):
    return min(radix_exponent * math.ceil((j + 1) / radix_exponent), 7 - i)


@lru_cache(maxsize=None)
def exponents(radix_exponent):
    """Row t holds e_t(p) for positions p = 0..255; rows 0 and 8 are zero."""
    table = np.zeros((STAGES + 1, CHIRP_LENGTH), dtype=np.int64)
    for p in range(CHIRP_LENGTH):
        for i in range(7):
            for j in range(7 - i):
                stage = rotation_stage(i, j, radix_exponent)
                table[stage, p] += (bit(p, i) * bit(p, 7 - j)) << (i + j)
    table %= CHIRP_LENGTH
    table.flags.writeable = False
    return table


@lru_cache(maxsize=None)
def twiddle_table():
    angles = [2 * math.pi * e / CHIRP_LENGTH for e in range(CHIRP_LENGTH)]
    cosine = np.array([round_half_away(TWIDDLE_ONE * math.cos(a)) for a in angles], dtype=np.int64)
    sine = np.array([round_half_away(TWIDDLE_ONE * math.sin(a)) for a in angles], dtype=np.int64)
    cosine.flags.writeable = False
    sine.flags.writeable = False
    return cosine, sine


def is_general(exponent):
    return np.asarray(exponent) % 64 != 0


# fft arithmetic

def rnd2(values):
    return (values + 1) >> 1


def butterfly(values, stage):
    distance = 1 << (STAGES - stage)
    blocks = values.reshape(-1, 2, distance, 2)
    top = blocks[:, 0]
    bottom = blocks[:, 1]
    return np.stack([rnd2(top + bottom), rnd2(top - bottom)], axis=1).reshape(-1, 2)


QUARTER_COSINE = np.array([1, 0, -1, 0])
QUARTER_SINE = np.array([0, 1, 0, -1])


def rotate(values, exponent, width, twiddles=None):
    cosine, sine = twiddle_table() if twiddles is None else twiddles
    values = np.asarray(values, dtype=np.int64)
    exponent = np.asarray(exponent, dtype=np.int64) % CHIRP_LENGTH
    re = values[:, 0]
    im = values[:, 1]

    c = cosine[exponent]
    s = sine[exponent]
    general = np.stack([(re * c + im * s + 8192) >> 14, (im * c - re * s + 8192) >> 14], axis=1)

    # exponents 0, 64, 128 and 192 swap and negate without rounding or saturation
    c = QUARTER_COSINE[exponent // 64]
    s = QUARTER_SINE[exponent // 64]
    quarter = np.stack([re * c + im * s, im * c - re * s], axis=1)

    return np.where(is_general(exponent)[..., None], saturate(general, width), quarter)


def check_width(values, width, stage):
    high = (1 << (width - 1)) - 1
    if values.min() < -high - 1 or values.max() > high:
        raise OverflowError(f"stage {stage} output exceeds {width} bits")


def fft_radix(samples, radix_exponent, twiddles=None):
    """Fixed-point recipe for radix-2^K; returns stage 8 saturated to 16 bits, in position order."""
    values = check_range(samples, WINDOW_MIN, WINDOW_MAX)
    exponent = exponents(radix_exponent)
    for stage in range(1, STAGES + 1):
        width = 16 if stage == 1 else 17
        values = butterfly(values, stage)
        if stage < STAGES:
            values = rotate(values, exponent[stage], width, twiddles)
        check_width(values, width, stage)
    return saturate(values, 16)


def fft(samples, fft_multipliers=1, twiddles=None):
    if fft_multipliers not in RADIX_EXPONENT:
        raise ValueError("FFT_MULTIPLIERS must be 1, 2 or 3")
    return fft_radix(samples, RADIX_EXPONENT[fft_multipliers], twiddles)


def fft_radix_float(samples, radix_exponent):
    """The same recipe in double precision: exact halving and exact rotations."""
    values = as_complex(np.asarray(samples, dtype=np.float64))
    exponent = exponents(radix_exponent)
    for stage in range(1, STAGES + 1):
        distance = 1 << (STAGES - stage)
        blocks = values.reshape(-1, 2, distance)
        values = np.stack([blocks[:, 0] + blocks[:, 1], blocks[:, 0] - blocks[:, 1]], axis=1).reshape(-1) / 2
        values = values * np.exp(-2j * np.pi * exponent[stage] / CHIRP_LENGTH)
    return values


BIT_REVERSED = np.array([bitrev(p, STAGES) for p in range(CHIRP_LENGTH)])


def bins_from_positions(outputs):
    return np.asarray(outputs)[BIT_REVERSED]


def reference_bins(windowed):
    return np.fft.fft(as_complex(np.asarray(windowed, dtype=np.float64))) / CHIRP_LENGTH


def error_bound(radix_exponent):
    """Worst-case error magnitude of one bin against reference_bins while no stage saturates."""
    exponent = exponents(radix_exponent)
    rounding = 0.5 * math.sqrt(2)
    twiddle_error = rounding / TWIDDLE_ONE
    bound = 0.0
    for stage in range(1, STAGES + 1):
        bound += rounding
        if is_general(exponent[stage]).any():
            bound = bound * (1 + twiddle_error) + rounding + 46330 * twiddle_error
    return bound


def fft_error(windowed, radix_exponent, twiddles=None):
    outputs = bins_from_positions(fft_radix(windowed, radix_exponent, twiddles))
    return np.abs(as_complex(outputs) - reference_bins(windowed)).max()


def fft_within_bound(windowed, radix_exponent, twiddles=None):
    return fft_error(windowed, radix_exponent, twiddles) <= error_bound(radix_exponent)


# lane chirp

def chirp_bins(window_input, table, fft_multipliers=1):
    outputs = fft(window(window_input, table), fft_multipliers)
    return bins_from_positions(outputs)[:KEPT_BINS]


def lane_chirp(samples, table, fft_multipliers=1, threshold=THRESHOLD_RESET, guard=GUARD_RESET):
    return chirp_bins(excise(samples, threshold, guard).window_input, table, fft_multipliers)


# corner turn

def pack_word(bins, group):
    """128-bit word of bins group, group+32, group+64, group+96 of one chirp (bins in bin order)."""
    bins = np.asarray(bins, dtype=np.int64)
    words = to_words(bins[[group, group + 32, group + 64, group + 96]])
    return sum(word << (32 * k) for k, word in enumerate(words))


def writer_words(outputs):
    """Words in write order from the FFT output in position order, as (group, word)."""
    outputs = np.asarray(outputs, dtype=np.int64)
    words = []
    for j in range(GROUPS):
        even = outputs[8 * j:8 * j + 8:2]
        ordered = to_words(even[[0, 2, 1, 3]])
        words.append((bitrev(j, 5), sum(word << (32 * k) for k, word in enumerate(ordered))))
    return words


def bank_address(tile, chan, slot, group):
    return (slot + group) % BANKS, (tile << 7) | (chan << 5) | group


def new_banks():
    return [[0] * BANK_WORDS for _ in range(BANKS)]


def write_chirp(banks, tile, chan, slot, bins):
    for group in range(GROUPS):
        bank, address = bank_address(tile, chan, slot, group)
        banks[bank][address] = pack_word(bins, group)


def doppler_vector(banks, tile, chan, bin):
    """Eight 32-bit samples {Q, I} of one bin, chirp slot 0 first."""
    group = bin % GROUPS
    quarter = bin // GROUPS
    address = (tile << 7) | (chan << 5) | group
    row = [(banks[bank][address] >> (32 * quarter)) & MASK32 for bank in range(BANKS)]
    return [row[(slot + group) % BANKS] for slot in range(SLOTS)]


def response_beats(vector):
    return [vector[2 * beat] | (vector[2 * beat + 1] << 32) for beat in range(4)]


def response_data(vector):
    return sum(word << (32 * slot) for slot, word in enumerate(vector))


# lane behaviour

FREE = "free"
FILLING = "filling"
HELD = "held"

FRAMING = 1
DROPPED = 2
DMA = 4

COUNTER_MAX = 0xFFFF


class Request(NamedTuple):
    lane: int
    tile: int
    chan: int
    bin: int
    last: bool
    tag: int


class Response(NamedTuple):
    lane: int
    tag: int
    vector: list
    error: bool

    @property
    def data(self):
        return response_data(self.vector)


class LaneModel:
    """Tile ownership, framing, DMA and excision rules of one lane at chirp level.

    Banks and the window table survive reset(), as in the design. The excision settings in force when
    receive_chirp() is called are the chirp's own, so a write in mid-chirp is modelled by calling the write
    after that chirp.
    """

    def __init__(self, table=None, fft_multipliers=1):
        self.table = list(hann_coefficients() if table is None else table)
        self.fft_multipliers = fft_multipliers
        self.banks = new_banks()
        self.reset()

    def reset(self):
        self.tiles = [FREE, FREE]
        self.frame_count = 0
        self.frame_channels = set()
        self.bad_periods = set()
        self.error_status = 0
        self.dropped_tiles = 0
        self.framing_errors = 0
        self.dma_errors = 0
        self.tile_done = 0
        self.error_events = 0
        self.period = None
        self.last_period = None
        self.period_dropped = False
        self.period_chirps = 0
        self.excise_threshold = THRESHOLD_RESET
        self.excise_guard = GUARD_RESET
        self.excise_counts = [0] * CHANNELS
        self.last_excision = None

    # excision registers

    def write_excise_threshold(self, value):
        self.excise_threshold = value & MASK16

    def write_excise_guard(self, value):
        self.excise_guard = value & GUARD_MAX

    def clear_excise_count(self, chan):
        self.excise_counts[chan] = 0

    def count_excised(self, chan, count):
        self.excise_counts[chan] = min(self.excise_counts[chan] + count, EXCISE_COUNT_MAX)

    def raise_error(self, bit):
        self.error_status |= bit
        self.error_events += 1

    def clear_errors(self, mask):
        self.error_status &= ~mask

    def lane_status(self):
        status = 0
        for tile in range(2):
            status |= (self.tiles[tile] == HELD) << tile
            status |= (self.tiles[tile] == FILLING) << (tile + 2)
        status |= (self.period is not None and self.period_dropped) << 4
        return status | ((self.frame_count & MASK16) << 16)

    # ingest

    def framing_error(self):
        self.framing_errors = min(self.framing_errors + 1, COUNTER_MAX)
        self.raise_error(FRAMING)
        self.bad_periods.add(self.frame_count // SLOTS)

    def end_frame(self, inside_chirp=False):
        """A frame end; inside_chirp marks one on a sample that is not the 256th of a chirp."""
        # one offending sample counts once, whichever cases it meets
        if inside_chirp or len(self.frame_channels) < CHANNELS:
            self.framing_error()
        self.frame_count += 1
        self.frame_channels = set()

    def receive_chirp(self, chan, samples, frame_end=False):
        if chan in self.frame_channels:
            self.framing_error()
        self.frame_channels.add(chan)
        period, slot = divmod(self.frame_count, SLOTS)
        excision = excise(samples, self.excise_threshold, self.excise_guard)
        self.last_excision = excision
        self.count_excised(chan, excision.count)
        bins = chirp_bins(excision.window_input, self.table, self.fft_multipliers)
        if frame_end:
            self.end_frame()
        self.write(period, slot, chan, bins, frame_end and slot == SLOTS - 1)

    # writer

    def write(self, period, slot, chan, bins, closes):
        if period != self.period:
            self.close_period()
            self.skip_periods(period)
            self.open_period(period)

        if not self.period_dropped:
            write_chirp(self.banks, period % 2, chan, slot, bins)
            self.period_chirps += 1

        if closes:
            self.close_period()

    def skip_periods(self, period):
        """Periods that ended with no chirp close with this chirp, each counted as dropped."""
        skipped = period - (0 if self.last_period is None else self.last_period + 1)
        if skipped > 0:
            self.dropped_tiles = min(self.dropped_tiles + skipped, COUNTER_MAX)
            self.raise_error(DROPPED)

    def open_period(self, period):
        tile = period % 2
        self.period = period
        self.last_period = period
        self.period_chirps = 0
        self.period_dropped = self.tiles[tile] == HELD
        if not self.period_dropped:
            self.tiles[tile] = FILLING

    def close_period(self):
        if self.period is None:
            return
        good = (not self.period_dropped and self.period_chirps == SLOTS * CHANNELS
                and self.period not in self.bad_periods)
        if not self.period_dropped:
            self.tiles[self.period % 2] = HELD if good else FREE
        if good:
            self.tile_done += 1
        else:
            self.dropped_tiles = min(self.dropped_tiles + 1, COUNTER_MAX)
            self.raise_error(DROPPED)
        self.period = None

    # dma reader

    def serve(self, tile, chan, bin, last):
        """Returns (vector, error) for one request, in request order."""
        if self.tiles[tile] != HELD:
            self.dma_errors = min(self.dma_errors + 1, COUNTER_MAX)
            self.raise_error(DMA)
            return [0] * SLOTS, True
        vector = doppler_vector(self.banks, tile, chan, bin)
        if last:
            self.tiles[tile] = FREE
        return vector, False


class TopModel:
    """Read merge and sequencer over eight lanes.

    A request is accepted only while its own lane's queue has room. Each lane answers its
    requests in order when serve() is called, and response() merges the lanes round-robin.
    """

    QUEUE_DEPTH = 4

    def __init__(self, table=None, fft_multipliers=1):
        self.lanes = [LaneModel(table, fft_multipliers) for _ in range(LANES)]
        self.reset()

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.requests = [deque() for _ in range(LANES)]
        self.responses = [deque() for _ in range(LANES)]
        self.next_lane = 0
        self.tile_count = 0
        self.tile_reports = [0] * LANES
        self.seen_tiles = [0] * LANES
        self.seen_errors = [0] * LANES
        self.irq_status = 0
        self.error_lanes = 0

    # sequencer

    def collect_events(self):
        for index, lane in enumerate(self.lanes):
            self.tile_reports[index] += lane.tile_done - self.seen_tiles[index]
            self.seen_tiles[index] = lane.tile_done
            if lane.error_events != self.seen_errors[index]:
                self.error_lanes |= 1 << index
                self.irq_status |= 2
            self.seen_errors[index] = lane.error_events
        while min(self.tile_reports) > 0:
            self.tile_reports = [count - 1 for count in self.tile_reports]
            self.tile_count += 1
            self.irq_status |= 1

    def receive_chirp(self, lane, chan, samples, frame_end=False):
        self.lanes[lane].receive_chirp(chan, samples, frame_end)
        self.collect_events()

    # read merge

    def request_ready(self, lane):
        return len(self.requests[lane]) < self.QUEUE_DEPTH

    def request(self, lane, tile, chan, bin, last, tag):
        if not self.request_ready(lane):
            return False
        self.requests[lane].append(Request(lane, tile, chan, bin, last, tag))
        return True

    def serve(self, lane, count=None):
        queue = self.requests[lane]
        for _ in range(len(queue) if count is None else min(count, len(queue))):
            request = queue.popleft()
            vector, error = self.lanes[lane].serve(request.tile, request.chan, request.bin, request.last)
            self.responses[lane].append(Response(lane, request.tag, vector, error))
        self.collect_events()

    def serve_all(self):
        for lane in range(LANES):
            self.serve(lane)

    def response(self):
        for offset in range(LANES):
            lane = (self.next_lane + offset) % LANES
            if self.responses[lane]:
                self.next_lane = (lane + 1) % LANES
                return self.responses[lane].popleft()
        return None


# measurement

def tone(amplitude, frequency, phase=0.0):
    n = np.arange(CHIRP_LENGTH)
    wave = amplitude * np.exp(1j * (2 * np.pi * frequency * n / CHIRP_LENGTH + phase))
    return quantize(wave)


def quantize(wave):
    samples = np.stack([np.round(wave.real), np.round(wave.imag)], axis=1)
    return np.clip(samples, -32768, 32767).astype(np.int64)


def measurement_inputs(kind, count=32, seed=1):
    generator = np.random.RandomState(seed)
    inputs = []
    for _ in range(count):
        frequency = generator.uniform(1, 127)
        phase = generator.uniform(0, 2 * np.pi)
        if kind == "full-scale tone":
            inputs.append(tone(32767, frequency, phase))
        elif kind == "-20 dBFS tone":
            inputs.append(tone(32767 / 10, frequency, phase))
        else:
            inputs.append(generator.randint(-32768, 32768, size=(CHIRP_LENGTH, 2)).astype(np.int64))
    return inputs


def sqnr_db(radix_exponent, inputs, table=None):
    table = hann_coefficients() if table is None else table
    signal = 0.0
    error = 0.0
    for samples in inputs:
        windowed = window(dc_remove(samples), table)
        reference = reference_bins(windowed)
        outputs = as_complex(bins_from_positions(fft_radix(windowed, radix_exponent)))
        signal += np.sum(np.abs(reference) ** 2)
        error += np.sum(np.abs(outputs - reference) ** 2)
    return 10 * math.log10(signal / error)


# self test

def self_checks():
    generator = np.random.RandomState(7)
    windowed = generator.randint(-20000, 20000, size=(CHIRP_LENGTH, 2))
    cosine, sine = twiddle_table()
    swapped = (cosine.copy(), sine.copy())
    swapped[0][16], swapped[1][16] = sine[16], cosine[16]
    extremes = np.array([[32767, -32768]] * CHIRP_LENGTH)

    checks = {}
    for k in (1, 2, 3, 4):
        float_error = np.abs(bins_from_positions(fft_radix_float(windowed, k)) - reference_bins(windowed)).max()
        checks[f"exponent rule, K={k}"] = float_error < 1e-9
        checks[f"error bound, K={k}"] = fft_within_bound(windowed, k)
    checks["corrupted twiddle detected"] = not fft_within_bound(windowed, 4, swapped)
    checks["window bounds"] = all(
        window(extremes, [w] * KEPT_BINS).min() >= WINDOW_MIN and window(extremes, [w] * KEPT_BINS).max() <= WINDOW_MAX
        for w in range(4096))
    checks["flush gives zero bins"] = not lane_chirp(np.zeros((CHIRP_LENGTH, 2)), hann_coefficients()).any()
    checks["doppler banks distinct"] = all(
        len({bank_address(0, 0, slot, group)[0] for slot in range(SLOTS)}) == BANKS for group in range(GROUPS))
    return checks


def main():
    kinds = ["full-scale tone", "-20 dBFS tone", "noise"]
    rows = [("1", 4), ("2", 3), ("3", 2), ("radix-2", 1)]
    inputs = {kind: measurement_inputs(kind) for kind in kinds}

    print("SQNR in dB against a double-precision FFT of the window output / 256")
    print("Hann-like window, 32 inputs of each kind, all 256 bins")
    print()
    print(f"{'FFT_MULTIPLIERS':<16}{'K':>3}" + "".join(f"{kind:>18}" for kind in kinds))
    for label, k in rows:
        figures = "".join(f"{sqnr_db(k, inputs[kind]):>18.1f}" for kind in kinds)
        print(f"{label:<16}{k:>3}{figures}")
    print()

    checks = self_checks()
    failed = [name for name, passed in checks.items() if not passed]
    for name in failed:
        print(f"FAIL {name}")
    print(f"self-test: {len(checks) - len(failed)} of {len(checks)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
