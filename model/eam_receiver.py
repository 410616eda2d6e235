"""Reference receiver: lanes, sync, FFT, equalizer, demapper, deinterleaver, Viterbi and SIS check."""

from dataclasses import dataclass, field

import numpy as np

import eam_model as m

# Lane
NCO_PHASE_BITS = 18
NCO_AMPLITUDE = 32767
MIXER_SHIFT = 12
CIC_ORDER = 5
CIC_RATIO = 20
CIC_SHIFT = 22
HALFBAND_TAPS = (11, 23)
HALFBAND_FRACTION = 15
HALFBAND_PASS_HZ = 19_000.0

# Sync
ACQUIRE_SAMPLES = 512
ACQUIRE_POSITIONS = 242
ACQUIRE_SECOND = 135
READY_LOOKAHEAD = 257
RING_DEPTH = 512
LOOP_SCALE = 14
LOOP_INTEGRATOR_SHIFT = 4
LOOP_ERROR_LIMIT = 1 << 15
WEIGHT_BITS = 8
SOFT_LIMIT = 7


def saturate(values, bits):
    limit = 1 << (bits - 1)
    return np.clip(values, -limit, limit - 1)


def round_shift(values, shift):
    return (values + (1 << (shift - 1))) >> shift


def leading_one(value):
    value = int(abs(value))
    return value.bit_length() - 1 if value else 0


# Filters

def design_halfband(taps, pass_fraction, iterations=200):
    """Minimax half-band by Lawson's reweighting; returns the odd taps h(1), h(3), ... as floats."""
    count = (taps + 1) // 4
    stop = np.linspace(np.pi * (1 - 2 * pass_fraction), np.pi, 2000)
    basis = 2 * np.cos(np.outer(stop, 2 * np.arange(count) + 1))
    target = -0.5 * np.ones(stop.size)
    weights = np.ones(stop.size) / stop.size
    for _ in range(iterations):
        root = np.sqrt(weights)
        solution = np.linalg.lstsq(basis * root[:, None], target * root, rcond=None)[0]
        error = np.abs(basis @ solution - target)
        weights = weights * error
        weights /= weights.sum()
    return solution


def halfband_coefficients(taps, rate_hz):
    """Full symmetric 16-bit taps (Q15, centre 16384) of one half-band stage."""
    odd = np.rint(design_halfband(taps, HALFBAND_PASS_HZ / rate_hz) * (1 << HALFBAND_FRACTION)).astype(np.int64)
    # The tap next to the centre takes the rounding so that the DC gain is exactly one.
    odd[0] = (1 << (HALFBAND_FRACTION - 2)) - int(np.sum(odd[1:]))
    half = taps // 2
    coefficients = np.zeros(taps, dtype=np.int64)
    coefficients[half] = 1 << (HALFBAND_FRACTION - 1)
    for i, value in enumerate(odd):
        coefficients[half + 2 * i + 1] = value
        coefficients[half - 2 * i - 1] = value
    return coefficients


CIC_RATE_HZ = m.ADC_HZ / CIC_RATIO
HALFBAND_ONE = halfband_coefficients(HALFBAND_TAPS[0], CIC_RATE_HZ)
HALFBAND_TWO = halfband_coefficients(HALFBAND_TAPS[1], CIC_RATE_HZ / 2)


def cic_kernel():
    kernel = np.ones(1, dtype=np.int64)
    for _ in range(CIC_ORDER):
        kernel = np.convolve(kernel, np.ones(CIC_RATIO, dtype=np.int64))
    return kernel


COSINE = np.rint(NCO_AMPLITUDE * np.cos(2 * np.pi * np.arange(1 << NCO_PHASE_BITS) / (1 << NCO_PHASE_BITS))).astype(np.int64)
SINE = np.rint(NCO_AMPLITUDE * np.sin(2 * np.pi * np.arange(1 << NCO_PHASE_BITS) / (1 << NCO_PHASE_BITS))).astype(np.int64)


class Lane:
    """NCO, mixer, CIC and half-band stages of one lane, computed as far as asked."""

    def __init__(self, adc, enable_index, word):
        self.adc = np.asarray(adc, dtype=np.int64)
        self.enable_index = enable_index
        length = len(self.adc) - enable_index
        self.mixed_i = np.zeros(length, dtype=np.int64)
        self.mixed_q = np.zeros(length, dtype=np.int64)
        self.mixed_end = 0
        self.phase = 0
        self.increment = word & 0xFFFFFFFF
        self.changes = []
        self.cic = cic_kernel()
        cic_blocks = -(-self.cic.size // CIC_RATIO)
        padded = np.zeros(cic_blocks * CIC_RATIO, dtype=np.int64)
        padded[:self.cic.size] = self.cic
        # kernel matrix: lag block l, phase r multiplies z(20 (q - l) + r)
        self.cic_matrix = padded.reshape(cic_blocks, CIC_RATIO)[:, ::-1]
        self.cic_blocks = cic_blocks
        self.first = np.zeros(length // CIC_RATIO + 1, dtype=np.int64)
        self.first_q = np.zeros_like(self.first)
        self.first_end = 0
        self.second = np.zeros(length // (2 * CIC_RATIO) + 1, dtype=np.int64)
        self.second_q = np.zeros_like(self.second)
        self.second_end = 0
        self.output = np.zeros(length // m.DECIMATION + 1, dtype=np.int64)
        self.output_q = np.zeros_like(self.output)
        self.output_end = 0

    def change_increment(self, adc_index, increment):
        self.changes.append((adc_index - self.enable_index, increment & 0xFFFFFFFF))

    def _mix(self, end):
        while self.mixed_end < end:
            stop = end
            while self.changes and self.changes[0][0] <= self.mixed_end:
                self.increment = self.changes.pop(0)[1]
            if self.changes:
                stop = min(stop, self.changes[0][0])
            count = stop - self.mixed_end
            steps = np.arange(count, dtype=np.uint64)
            phases = (np.uint64(self.phase) + np.uint64(self.increment) * steps) & np.uint64(0xFFFFFFFF)
            index = (phases >> np.uint64(32 - NCO_PHASE_BITS)).astype(np.int64)
            x = self.adc[self.enable_index + self.mixed_end:self.enable_index + stop]
            self.mixed_i[self.mixed_end:stop] = saturate(round_shift(x * COSINE[index], MIXER_SHIFT), 18)
            self.mixed_q[self.mixed_end:stop] = saturate(round_shift(-x * SINE[index], MIXER_SHIFT), 18)
            self.phase = (self.phase + self.increment * count) & 0xFFFFFFFF
            self.mixed_end = stop

    def _cic(self, end):
        start = self.first_end
        if end <= start:
            return
        self._mix(end * CIC_RATIO)
        for source, target in ((self.mixed_i, self.first), (self.mixed_q, self.first_q)):
            blocks = source[:end * CIC_RATIO].reshape(end, CIC_RATIO)
            total = np.zeros(end - start, dtype=np.int64)
            for lag in range(self.cic_blocks):
                low = start - lag
                rows = np.arange(low, end - lag)
                valid = rows >= 0
                part = np.zeros(end - start, dtype=np.int64)
                part[valid] = blocks[rows[valid]] @ self.cic_matrix[lag]
                total += part
            target[start:end] = saturate(round_shift(total, CIC_SHIFT), 18)
        self.first_end = end

    @staticmethod
    def _halfband(source, target, coefficients, start, end, bits):
        taps = coefficients.size
        total = np.zeros(end - start, dtype=np.int64)
        outputs = np.arange(start, end)
        for i in range(taps):
            index = 2 * outputs + 1 - i
            valid = index >= 0
            total[valid] += coefficients[i] * source[index[valid]]
        target[start:end] = saturate(round_shift(total, HALFBAND_FRACTION), bits)

    def baseband(self, end):
        """Lane output samples 0 to end - 1, as complex integers."""
        if end > self.output_end:
            self._cic(4 * end)
            if 2 * end > self.second_end:
                for source, target in ((self.first, self.second), (self.first_q, self.second_q)):
                    self._halfband(source, target, HALFBAND_ONE, self.second_end, 2 * end, 18)
                self.second_end = 2 * end
            for source, target in ((self.second, self.output), (self.second_q, self.output_q)):
                self._halfband(source, target, HALFBAND_TWO, self.output_end, end, 16)
            self.output_end = end
        return self.output[:end] + 1j * self.output_q[:end]

    def available_at(self, count):
        """ADC sample index at which the lane's counter reaches count."""
        return self.enable_index + m.DECIMATION * count


# Decoder

def viterbi_decode(soft):
    """Soft values in code order (positive for a 1) to 1024 bits, from and to state 0."""
    steps = len(soft) // 2
    states = np.arange(64)
    next_bit = states >> 5
    predecessor = [((states & 31) << 1) | x for x in (0, 1)]
    outputs = [m.encoder_outputs((next_bit << 6) | p) for p in predecessor]
    signs = [(2 * a - 1, 2 * b - 1) for a, b in outputs]
    metric = np.full(64, -1e9)
    metric[0] = 0.0
    decisions = np.zeros((steps, 64), dtype=np.int64)
    for i in range(steps):
        first, second = soft[2 * i], soft[2 * i + 1]
        candidates = [metric[predecessor[x]] + signs[x][0] * first + signs[x][1] * second for x in (0, 1)]
        choose = candidates[1] > candidates[0]
        decisions[i] = choose
        metric = np.where(choose, candidates[1], candidates[0])
    bits = np.zeros(steps, dtype=np.int64)
    state = 0
    for i in range(steps - 1, -1, -1):
        bits[i] = state >> 5
        state = ((state & 31) << 1) | decisions[i, state]
    return bits


def demap(received, estimate):
    """Soft values c0 to c3 of each data subcarrier, shape (128, 4)."""
    z = received * np.conj(estimate)
    power = (estimate.real ** 2 + estimate.imag ** 2).astype(np.int64)
    shift = np.array([leading_one(p) - 2 for p in power])
    values = []
    for axis in (np.rint(z.real).astype(np.int64), np.rint(z.imag).astype(np.int64)):
        values.append(axis)
        values.append(power - np.abs(axis))
    soft = np.stack(values, axis=1)
    scaled = np.where(shift[:, None] >= 0, soft >> np.maximum(shift, 0)[:, None],
                      soft << np.maximum(-shift, 0)[:, None])
    return np.clip(scaled, -SOFT_LIMIT, SOFT_LIMIT)


def interpolation_weights():
    return [int(round((1 << WEIGHT_BITS) * j / m.REFERENCE_STEP)) for j in range(m.REFERENCE_STEP)]


def equalize(spectrum):
    """Estimate per data subcarrier from the references of one symbol."""
    references = m.reference_bins()
    signs = m.reference_signs()
    weights = interpolation_weights()
    estimate = np.zeros(m.DATA_SUBCARRIERS, dtype=np.complex128)
    for side, sign in ((1, 1), (-1, -1)):
        known = spectrum[(side * references) % m.FFT_SIZE] * (sign * signs)
        for d, k in enumerate(m.data_bins()):
            if np.sign(k) != side:
                continue
            offset = abs(k) - m.REFERENCE_FIRST
            low, j = divmod(offset, m.REFERENCE_STEP)
            value = ((1 << WEIGHT_BITS) - weights[j]) * known[low] + weights[j] * known[low + 1]
            estimate[d] = np.floor(value.real / (1 << WEIGHT_BITS) + 0.5) + 1j * np.floor(value.imag / (1 << WEIGHT_BITS) + 0.5)
    return estimate


def cp_metric(samples, starts, kind="prefix"):
    """Prefix metric at window starts t from g = sum r(t - 14 + n) conj(r(t + 242 + n)),
    n = 0 to 13: abs(Re g) + abs(Im g) for kind "prefix", and for kind "energy"
    max + min / 2 of abs(Re g) and abs(Im g) less half the energy of both runs."""
    values = []
    if kind == "difference":
        samples = samples - np.concatenate([samples[:1], samples[:-1]])
        kind = "energy"
    for t in starts:
        head = samples[t - m.PREFIX:t]
        tail = samples[t + m.FFT_SIZE - m.PREFIX:t + m.FFT_SIZE]
        total = np.sum(head * np.conj(tail))
        real, imag = abs(total.real), abs(total.imag)
        if kind == "energy":
            value = max(real, imag) + 0.5 * min(real, imag)
            value -= 0.5 * float(np.sum(np.abs(head) ** 2 + np.abs(tail) ** 2))
        else:
            value = real + imag
        values.append(value)
    return np.array(values)


def sum_shift(samples, shift):
    total = np.sum(samples)
    return complex(int(total.real) >> shift, int(total.imag) >> shift)


@dataclass
class LaneSync:
    lane: Lane
    station: int
    mode: str = "acquire"
    acquire_base: int = 0
    first_search: tuple = None
    next_start: int = 0
    carrier: complex = 0j
    integrator: int = 0
    correction: int = 0
    symbol_index: int = 3
    block_lock: bool = False
    replace: bool = True
    slipped: bool = False
    estimate: np.ndarray = None
    block: np.ndarray = None
    restart_index: int = 0
    services: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    slips: int = 0
    votes: int = 0
    anchor: complex = None


SPECIFICATION = {"metric": "prefix", "backoff": 0, "loop": "carrier", "votes": 1}
RECOMMENDED = {"metric": "difference", "backoff": 4, "loop": "quadrant", "votes": 2}


class Receiver:
    """The sync and demodulator serving every lane, driven by the lanes' sample counts.

    The options select the specification's algorithms or the alternatives studied
    against them: metric "prefix", "energy" (the correlation less the energy of
    both runs) or "difference" (the energy metric on first differences r(u) -
    r(u - 1), which removes the carrier and most of the audio), a window back-off
    in samples, loop "carrier" (Im(C)), "quadrant" (C turned by the quarter turn
    of the first service's C), "anchor" (C against the first service's C) or
    "frequency" (C against the previous service's C), and the count of same-way
    timing votes that moves the window.
    """

    def __init__(self, adc, words, enable_index=0, options=None):
        self.options = dict(SPECIFICATION)
        self.options.update(options or {})
        self.adc = np.asarray(adc, dtype=np.int64)
        self.lanes = [LaneSync(Lane(self.adc, enable_index, w), i, restart_index=enable_index)
                      for i, w in enumerate(words)]
        self.words = list(words)
        self.server_free = 0
        self.retunes = []
        self.history = []
        self.log = []

    def retune(self, adc_index, lane, word):
        self.retunes.append((adc_index, lane, word))
        self.retunes.sort()

    # events

    def _event_time(self, sync):
        lane = sync.lane
        if sync.mode == "acquire":
            count = sync.acquire_base + ACQUIRE_SAMPLES + (ACQUIRE_SECOND if sync.first_search else 0)
            return lane.available_at(count)
        return lane.available_at(sync.next_start + READY_LOOKAHEAD + self.options["backoff"])

    def run(self, end_index):
        while True:
            times = [self._event_time(s) for s in self.lanes]
            lane_index = int(np.argmin(times))
            time = times[lane_index]
            if self.retunes and self.retunes[0][0] <= time:
                self._apply_retune(*self.retunes.pop(0))
                continue
            if time >= end_index:
                break
            sync = self.lanes[lane_index]
            if sync.mode == "acquire":
                self._search(sync)
            else:
                self._service(sync, time)

    def _apply_retune(self, adc_index, lane_index, word):
        sync = self.lanes[lane_index]
        lane = sync.lane
        lane.changes = [c for c in lane.changes if c[0] < adc_index - lane.enable_index]
        lane.change_increment(adc_index, word)
        self.words[lane_index] = word
        count = -(-(adc_index - lane.enable_index) // m.DECIMATION)
        self.history.append(sync)
        self.lanes[lane_index] = LaneSync(lane, lane_index, acquire_base=count, restart_index=adc_index)

    def _search(self, sync):
        count = sync.acquire_base + ACQUIRE_SAMPLES + (ACQUIRE_SECOND if sync.first_search else 0)
        samples = sync.lane.baseband(count)
        window = samples[count - ACQUIRE_SAMPLES:count]
        carrier = sum_shift(window, 9)
        cancelled = samples - carrier
        base = count - ACQUIRE_SAMPLES
        starts = np.arange(base + m.PREFIX, base + m.PREFIX + ACQUIRE_POSITIONS)
        metric = cp_metric(cancelled, starts, self.options["metric"])
        best = int(np.argmax(metric))
        result = (float(metric[best]), int(starts[best]), carrier)
        if sync.first_search is None:
            sync.first_search = result
            return
        peak = max(sync.first_search, result, key=lambda r: r[0])
        start = peak[1] - self.options["backoff"]
        while start - m.PREFIX - 1 < count - RING_DEPTH:
            start += m.SYMBOL_SAMPLES
        sync.next_start = start
        sync.carrier = result[2]
        sync.mode = "track"
        sync.replace = True
        sync.block_lock = False
        sync.estimate = np.zeros(m.DATA_SUBCARRIERS, dtype=np.complex128)
        sync.block = np.zeros(m.CODED_BITS, dtype=np.int64)
        self.log.append(("acquired", sync.station, sync.lane.available_at(count), start, peak[0]))

    def _service(self, sync, ready_index):
        lane = sync.lane
        ready = ready_index * m.ADC_DIVIDER
        start_cycle = max(ready, self.server_free)
        end_cycle = start_cycle + m.SYMBOL_CYCLES
        self.server_free = end_cycle

        samples = lane.baseband(sync.next_start + READY_LOOKAHEAD + self.options["backoff"])
        cancelled = samples - sync.carrier

        # symbol timing
        backoff = self.options["backoff"]
        candidates = np.array([sync.next_start - 1, sync.next_start, sync.next_start + 1])
        metric = cp_metric(cancelled, candidates + backoff, self.options["metric"])
        direction = int(np.argmax(metric)) - 1
        if direction == 0:
            sync.votes -= int(np.sign(sync.votes))
        else:
            sync.votes += direction
        best = sync.next_start
        if abs(sync.votes) >= self.options["votes"]:
            best += int(np.sign(sync.votes))
            sync.votes = 0
        sync.slipped = best != sync.next_start
        sync.slips += int(sync.slipped)
        sync.next_start = best

        # FFT and canceller
        window = samples[best:best + m.FFT_SIZE]
        spectrum = np.fft.fft(window - sync.carrier) / m.FFT_SIZE
        spectrum = np.rint(spectrum.real) + 1j * np.rint(spectrum.imag)
        sync.carrier = sum_shift(window, 8)

        # carrier-phase loop
        loop = self.options["loop"]
        if loop == "carrier":
            detector = sync.carrier
        elif loop == "quadrant":
            if sync.anchor is None:
                sync.anchor = 1j ** -int(np.round(np.angle(sync.carrier) / (np.pi / 2)))
            detector = sync.carrier * sync.anchor
        else:
            if sync.anchor is None:
                sync.anchor = sync.carrier
            detector = sync.carrier * np.conj(sync.anchor)
            if loop == "frequency":
                sync.anchor = sync.carrier
        error = (int(detector.imag) << LOOP_SCALE) >> leading_one(detector.real)
        error = max(-LOOP_ERROR_LIMIT, min(LOOP_ERROR_LIMIT, error))
        if loop == "frequency":
            sync.integrator += error
            sync.correction = sync.integrator
        else:
            sync.integrator += error >> LOOP_INTEGRATOR_SHIFT
            sync.correction = sync.integrator + error
        apply_index = -(-end_cycle // m.ADC_DIVIDER) + 1
        lane.change_increment(apply_index, self.words[sync.station] + sync.correction)

        # block timing
        marker = abs(spectrum[m.MARKER_BIN]) ** 2 + abs(spectrum[-m.MARKER_BIN]) ** 2
        reference = abs(spectrum[m.REFERENCE_FIRST]) ** 2 + abs(spectrum[-m.REFERENCE_FIRST]) ** 2
        is_marker = marker > reference / 2
        if is_marker:
            sync.symbol_index = 0
            sync.block_lock = True
        else:
            sync.symbol_index = (sync.symbol_index + 1) % m.BLOCK_SYMBOLS

        # equalizer
        fresh = equalize(spectrum)
        if sync.replace or sync.slipped:
            sync.estimate = fresh
        else:
            total = sync.estimate + fresh
            sync.estimate = np.floor(total.real / 2) + 1j * np.floor(total.imag / 2)
        sync.replace = False
        received = spectrum[m.data_bins() % m.FFT_SIZE]
        soft = demap(received, sync.estimate)

        record = {"ready": ready_index, "start_cycle": start_cycle, "end_cycle": end_cycle,
                  "window": best, "slipped": sync.slipped, "marker": bool(is_marker),
                  "symbol_index": sync.symbol_index, "block_lock": sync.block_lock,
                  "correction": sync.correction, "carrier": sync.carrier}
        sync.services.append(record)

        if sync.block_lock:
            s = sync.symbol_index
            positions = 512 * s + 4 * np.arange(m.DATA_SUBCARRIERS)[:, None] + np.arange(4)[None, :]
            sync.block[positions] = soft
            if s == m.BLOCK_SYMBOLS - 1:
                self._decode(sync, end_cycle)
        sync.next_start += m.SYMBOL_SAMPLES

    def _decode(self, sync, end_cycle):
        coded_soft = m.deinterleave(sync.block)
        bits = viterbi_decode(coded_soft)
        fields = m.parse_frame(bits)
        hard = (coded_soft > 0).astype(np.int64)
        raw_errors = int(np.sum(hard != m.convolutional_encode(bits)))
        done_cycle = end_cycle + m.VITERBI_CYCLES
        fields.update({"done_index": -(-done_cycle // m.ADC_DIVIDER), "raw_errors": raw_errors,
                       "bits": bits, "window": sync.services[-1]["window"],
                       "soft_zero": int(np.sum(coded_soft == 0))})
        sync.frames.append(fields)
