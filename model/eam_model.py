"""Reference model of the Nowcast-EAM received frame, transmitter and ADC."""

from dataclasses import dataclass, field

import numpy as np

# Rates
CORE_HZ = 119_070_000
ADC_DIVIDER = 32
ADC_HZ = CORE_HZ / ADC_DIVIDER
ADC_HZ_TWICE = 7_441_875
DECIMATION = 80
OFDM_HZ = ADC_HZ / DECIMATION

# Symbol and block
FFT_SIZE = 256
PREFIX = 14
SYMBOL_SAMPLES = FFT_SIZE + PREFIX
SYMBOL_ADC_SAMPLES = SYMBOL_SAMPLES * DECIMATION
SYMBOL_CORE_CYCLES = SYMBOL_ADC_SAMPLES * ADC_DIVIDER
BLOCK_SYMBOLS = 4
DATA_SUBCARRIERS = 128
BITS_PER_POINT = 4
CODED_BITS = BLOCK_SYMBOLS * DATA_SUBCARRIERS * BITS_PER_POINT
FRAME_BITS = CODED_BITS // 2

# Subcarrier plan
REFERENCE_COUNT = 17
REFERENCE_FIRST = 20
REFERENCE_STEP = 5
REFERENCE_NEGATIVE_M = (2, 3, 5, 8, 11, 13)
DATA_LOW = 21
DATA_HIGH = 99
MARKER_BIN = 103
HOST_BINS = 15

# SIS frame fields
ID_FIRST = 0
ALERT_BIT = 16
CATEGORY_FIRST = 17
PROGRAMME_FIRST = 24
CRC_FIRST = 1002
TAIL_FIRST = 1018
PROGRAMME_BITS = CRC_FIRST - PROGRAMME_FIRST

# Convolutional code
CONSTRAINT = 7
GENERATORS = (0o133, 0o171)

# ADC
ADC_BITS = 14
ADC_MAX = (1 << (ADC_BITS - 1)) - 1
ADC_MIN = -(1 << (ADC_BITS - 1))
ADC_OVR_BIT = 14

# Shared path service of one station symbol, in core cycles
# Selection and state load take 3 cycles, and the handover from the FFT to the
# equalizer plus the equalizer's done cycle take 3 more.
START_CYCLES = 3 + 3
TRACK_TERMS = 18
TRACK_CYCLES_PER_TERM = 2
TRACK_PIPELINE = 9
FFT_STAGES = 8
FFT_BUTTERFLIES_PER_STAGE = FFT_SIZE // 2
BUTTERFLY_CYCLES = 2
FFT_STAGE_DRAIN = 8
EQUALIZE_CYCLES = 535


def fft_cycles():
    return FFT_STAGES * (FFT_BUTTERFLIES_PER_STAGE * BUTTERFLY_CYCLES + FFT_STAGE_DRAIN)


def predict_symbol_cycles(start=START_CYCLES,
                          track=TRACK_TERMS * TRACK_CYCLES_PER_TERM + TRACK_PIPELINE,
                          fft=None,
                          equalize=EQUALIZE_CYCLES):
    if fft is None:
        fft = fft_cycles()
    return start + track + fft + equalize


SYMBOL_CYCLES = predict_symbol_cycles()

# Viterbi decode of one block, an estimate used only for timing
VITERBI_CYCLES = FRAME_BITS * 8 + (FRAME_BITS // 64) * 128 + 256


def frequency_word(frequency_hz):
    """Round f / f_adc * 2^32 for an integral frequency in Hz, ties up."""
    numerator = int(frequency_hz) * (1 << 33)
    return (2 * numerator + ADC_HZ_TWICE) // (2 * ADC_HZ_TWICE) & 0xFFFFFFFF


def reference_bins():
    return REFERENCE_FIRST + REFERENCE_STEP * np.arange(REFERENCE_COUNT)


def reference_signs():
    signs = np.ones(REFERENCE_COUNT, dtype=np.int64)
    signs[list(REFERENCE_NEGATIVE_M)] = -1
    return signs


def data_bins():
    """Bin k of data subcarrier d, for d = 0 to 127."""
    positive = [k for k in range(DATA_LOW, DATA_HIGH + 1) if k % REFERENCE_STEP != 0]
    negative = [-k for k in reversed(positive)]
    bins = np.array(negative + positive, dtype=np.int64)
    assert bins.size == DATA_SUBCARRIERS
    return bins


# Deterministic source

class BitSource:
    """PCG64 raw stream, whose output is fixed for a seed in every numpy release."""

    def __init__(self, seed):
        self.generator = np.random.PCG64(seed)

    def raw(self, count):
        return self.generator.random_raw(count).astype(np.uint64)

    def bits(self, count):
        return (self.raw(count) >> np.uint64(63)).astype(np.int64)

    def uniform(self, count):
        return (self.raw(count) >> np.uint64(11)).astype(np.float64) * 2.0 ** -53

    def normal(self, count):
        half = (count + 1) // 2
        u1 = 1.0 - self.uniform(half)
        u2 = self.uniform(half)
        radius = np.sqrt(-2.0 * np.log(u1))
        values = np.concatenate([radius * np.cos(2 * np.pi * u2), radius * np.sin(2 * np.pi * u2)])
        return values[:count]


# SIS frame and code

def crc16_ccitt(bits):
    register = 0xFFFF
    for bit in bits:
        feedback = ((register >> 15) & 1) ^ int(bit)
        register = (register << 1) & 0xFFFF
        if feedback:
            register ^= 0x1021
    return register


def build_frame(station_id, alert, category, programme):
    frame = np.zeros(FRAME_BITS, dtype=np.int64)
    frame[ID_FIRST:ID_FIRST + 16] = [(station_id >> i) & 1 for i in range(16)]
    frame[ALERT_BIT] = alert & 1
    frame[CATEGORY_FIRST:CATEGORY_FIRST + 7] = [(category >> i) & 1 for i in range(7)]
    frame[PROGRAMME_FIRST:CRC_FIRST] = programme
    crc = crc16_ccitt(frame[:CRC_FIRST])
    frame[CRC_FIRST:TAIL_FIRST] = [(crc >> (15 - i)) & 1 for i in range(16)]
    return frame


def parse_frame(bits):
    bits = np.asarray(bits, dtype=np.int64)
    station_id = int(sum(int(bits[ID_FIRST + i]) << i for i in range(16)))
    category = int(sum(int(bits[CATEGORY_FIRST + i]) << i for i in range(7)))
    return {
        "good": crc16_ccitt(bits[:TAIL_FIRST]) == 0,
        "id": station_id,
        "alert": int(bits[ALERT_BIT]),
        "category": category,
    }


def _parity(values):
    values = np.asarray(values, dtype=np.int64)
    result = np.zeros_like(values)
    for shift in range(CONSTRAINT):
        result ^= (values >> shift) & 1
    return result


def encoder_outputs(register):
    """Coded bit pair for a 7-bit register holding the newest input in bit 6."""
    register = np.asarray(register, dtype=np.int64)
    return _parity(register & GENERATORS[0]), _parity(register & GENERATORS[1])


def convolutional_encode(bits):
    coded = np.zeros(2 * len(bits), dtype=np.int64)
    register = 0
    for i, bit in enumerate(bits):
        register = ((int(bit) << 6) | (register >> 1)) & 0x7F
        first, second = encoder_outputs(register)
        coded[2 * i] = first
        coded[2 * i + 1] = second
    return coded


def interleave_position(j):
    j = np.asarray(j, dtype=np.int64)
    return 128 * (j % 16) + j // 16


def interleave(coded):
    block = np.zeros(CODED_BITS, dtype=coded.dtype)
    block[interleave_position(np.arange(CODED_BITS))] = coded
    return block


def deinterleave(block):
    return np.asarray(block)[interleave_position(np.arange(CODED_BITS))]


def map_points(block):
    """16-QAM points (in units of A) of the four symbols, shape (4, 128)."""
    bits = np.asarray(block, dtype=np.int64).reshape(BLOCK_SYMBOLS, DATA_SUBCARRIERS, BITS_PER_POINT)
    in_phase = (2 * bits[..., 0] - 1) * np.where(bits[..., 1] == 1, 1, 3)
    quadrature = (2 * bits[..., 2] - 1) * np.where(bits[..., 3] == 1, 1, 3)
    return in_phase + 1j * quadrature


def symbol_spectrum(points, symbol_in_block):
    """Bins k = -128 to 127 (index k mod 256) of one symbol, in units of A."""
    spectrum = np.zeros(FFT_SIZE, dtype=np.complex128)
    spectrum[data_bins() % FFT_SIZE] = points
    spectrum[reference_bins()] = 2 * reference_signs()
    spectrum[(-reference_bins()) % FFT_SIZE] = -2 * reference_signs()
    if symbol_in_block == 0:
        spectrum[MARKER_BIN] = 2
        spectrum[FFT_SIZE - MARKER_BIN] = 2
    return spectrum


def symbol_samples(spectrum):
    """270 baseband samples, prefix first, with bin k holding its phasor amplitude."""
    body = np.fft.ifft(spectrum) * FFT_SIZE
    return np.concatenate([body[FFT_SIZE - PREFIX:], body])


def block_bits(station_id, alert, category, programme):
    frame = build_frame(station_id, alert, category, programme)
    return frame, interleave(convolutional_encode(frame))


# Transmitter

@dataclass
class Station:
    name: str
    frequency_hz: int
    station_id: int
    category: int
    alert_first: int
    alert_last: int
    alert_rise_sample: int
    symbol_offset: int
    block_phase: int
    offset_hz: int = 0
    carrier: float = 1100.0
    modulation: float = 0.2
    audio_hz: float = 1000.0
    level: float = 16.0
    carrier_phase: float = 0.0
    audio_phase: float = 0.0
    seed: int = 1
    frames: dict = field(default_factory=dict)

    def symbol_start(self, s):
        """ADC sample index at which symbol s's prefix starts."""
        return self.symbol_offset + s * SYMBOL_ADC_SAMPLES

    def block_of(self, s):
        return (s - self.block_phase) // BLOCK_SYMBOLS, (s - self.block_phase) % BLOCK_SYMBOLS

    def block_start(self, block):
        return self.symbol_start(block * BLOCK_SYMBOLS + self.block_phase)

    def alert_of_block(self, block):
        if self.block_start(block) >= self.alert_rise_sample:
            return self.alert_last
        return self.alert_first


INTERPOLATION_SPAN = 20
INTERPOLATION_BETA = 8.0


def interpolation_table():
    """Windowed-sinc taps h(80 l + r), shape (2 * span + 1, 80), centred on l = span."""
    span = INTERPOLATION_SPAN
    offsets = (np.arange(-span, span + 1)[:, None] * DECIMATION + np.arange(DECIMATION)[None, :]).astype(np.float64)
    half = span * DECIMATION + 1
    inside = np.abs(offsets) < half
    window = np.zeros_like(offsets)
    window[inside] = np.i0(INTERPOLATION_BETA * np.sqrt(1.0 - (offsets[inside] / half) ** 2)) / np.i0(INTERPOLATION_BETA)
    return np.sinc(offsets / DECIMATION) * window


def station_frames(station, first_block, last_block):
    source = BitSource([station.seed, 0x5153])
    frames = {}
    for block in range(first_block, last_block + 1):
        programme = source.bits(PROGRAMME_BITS)
        alert = station.alert_of_block(block)
        frame, bits = block_bits(station.station_id, alert, station.category, programme)
        frames[block] = {"frame": frame, "bits": bits, "points": map_points(bits), "alert": alert,
                         "start": station.block_start(block)}
    return frames


def station_baseband(station, count, drift=0.0):
    """Complex baseband b(n) of a station at the ADC rate, in ADC counts.

    An ADC clock that is drift fast (a fraction, 300 ppm is 3e-4) takes sample n
    at n / (1 + drift) nominal sample periods of the transmitter's clock.
    """
    margin = (INTERPOLATION_SPAN + 2) * DECIMATION
    span_end = int(np.ceil(count / (1.0 + drift)))
    first_symbol = (-margin - station.symbol_offset) // SYMBOL_ADC_SAMPLES - 1
    last_symbol = (span_end + margin - station.symbol_offset) // SYMBOL_ADC_SAMPLES + 1
    first_block = station.block_of(first_symbol)[0]
    last_block = station.block_of(last_symbol)[0]
    station.frames = station_frames(station, first_block, last_block)

    stream = []
    for s in range(first_symbol, last_symbol + 1):
        block, position = station.block_of(s)
        points = station.frames[block]["points"][position]
        stream.append(symbol_samples(symbol_spectrum(points, position)))
    stream = np.concatenate(stream) * station.level
    stream_origin = station.symbol_start(first_symbol)
    digital = np.zeros(count, dtype=np.complex128)

    # interpolation by 80
    if drift == 0.0:
        relative = np.arange(count, dtype=np.int64) - stream_origin
        quotient = relative // DECIMATION
        remainder = relative % DECIMATION
        table = interpolation_table()
        for row, lag in enumerate(range(-INTERPOLATION_SPAN, INTERPOLATION_SPAN + 1)):
            digital += stream[quotient - lag] * table[row, remainder]
        n = np.arange(count, dtype=np.float64)
    else:
        n = np.arange(count, dtype=np.float64) / (1.0 + drift)
        relative = n - stream_origin
        quotient = np.floor(relative / DECIMATION).astype(np.int64)
        remainder = relative - quotient * DECIMATION
        for lag in range(-INTERPOLATION_SPAN, INTERPOLATION_SPAN + 1):
            digital += stream[quotient - lag] * interpolation_taps(lag * DECIMATION + remainder)

    # analog host
    envelope = station.carrier * (1.0 + station.modulation *
                                  np.cos(2 * np.pi * station.audio_hz / ADC_HZ * n + station.audio_phase))
    return envelope + digital


def interpolation_taps(offsets):
    """Windowed-sinc taps at any offsets in ADC samples, as interpolation_table() gives at whole ones."""
    half = INTERPOLATION_SPAN * DECIMATION + 1
    inside = np.abs(offsets) < half
    window = np.zeros_like(offsets)
    window[inside] = np.i0(INTERPOLATION_BETA * np.sqrt(1.0 - (offsets[inside] / half) ** 2)) / np.i0(INTERPOLATION_BETA)
    return np.sinc(offsets / DECIMATION) * window


def station_signal(station, count, drift=0.0):
    """Real ADC-rate signal Re(b(n) exp(j (2 pi (f + offset) t / f_adc + phase))), t = n / (1 + drift)."""
    baseband = station_baseband(station, count, drift)
    if drift == 0.0:
        n = np.arange(count, dtype=np.int64)
        cycles = (n * (2 * (station.frequency_hz + station.offset_hz))) % ADC_HZ_TWICE
        angle = 2 * np.pi * cycles.astype(np.float64) / ADC_HZ_TWICE + station.carrier_phase
    else:
        t = np.arange(count, dtype=np.float64) / (1.0 + drift)
        cycles = np.mod(t * ((station.frequency_hz + station.offset_hz) / ADC_HZ), 1.0)
        angle = 2 * np.pi * cycles + station.carrier_phase
    return baseband.real * np.cos(angle) - baseband.imag * np.sin(angle)


def quantize_adc(signal):
    values = np.rint(signal).astype(np.int64)
    ovr = (values > ADC_MAX) | (values < ADC_MIN)
    return np.clip(values, ADC_MIN, ADC_MAX), ovr.astype(np.int64)


# Files

def adc_words(data, ovr):
    return (ovr << ADC_OVR_BIT) | (data & ((1 << ADC_BITS) - 1))


def write_hex(path, words, digits, comment):
    mask = (1 << (4 * digits)) - 1
    lines = ["// " + comment] + ["%0*x" % (digits, int(w) & mask) for w in words]
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return np.array(words, dtype=np.int64)


def read_adc(path):
    words = read_hex(path)
    data = words & ((1 << ADC_BITS) - 1)
    data = np.where(data >= (1 << (ADC_BITS - 1)), data - (1 << ADC_BITS), data)
    ovr = (words >> ADC_OVR_BIT) & 1
    return data, ovr
