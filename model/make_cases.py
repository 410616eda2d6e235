#!/usr/bin/env python3
"""Writes the ADC workloads and their expected results for the testbench."""

import argparse
import os
from dataclasses import replace
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eam_model as m  # noqa: E402

COMMAND = "python3 model/make_cases.py --out tests/cases"
SEED = 20_240_611
NOISE_RMS = 2.0

WORKLOAD_SAMPLES = 440_000
SHORT_SAMPLES = 20_000
RETUNE_INDEX = 220_000
COLD_START_INDEX = 0
DEADLINE_SYMBOLS = 10
NONE_WORD = 0xFFFFFFFF

# Lanes 0 to 3 start on the first four; lane 0 moves to the fifth at RETUNE_INDEX.
STATIONS = [
    m.Station("lane 0", 880_000, 0x1C3B, 0x11, 0, 0, 1 << 40, 7_300, 2, offset_hz=12,
              carrier_phase=0.7, audio_phase=1.1, seed=11),
    m.Station("lane 1", 1_150_000, 0x2D4E, 0x22, 0, 0, 1 << 40, 15_000, 1,
              carrier_phase=2.9, audio_phase=0.3, seed=12),
    m.Station("lane 2", 1_420_000, 0x3E51, 0x4C, 0, 1, 240_000, 15_000, 3,
              carrier_phase=4.4, audio_phase=2.5, seed=13),
    m.Station("lane 3", 1_690_000, 0x4F62, 0x65, 1, 1, 0, 3_100, 0,
              carrier_phase=5.6, audio_phase=4.0, seed=14),
    m.Station("fifth", 610_000, 0x6A75, 0x3A, 1, 1, 0, 11_700, 1, offset_hz=-6,
              carrier_phase=1.9, audio_phase=5.2, seed=15),
]


# Drift: the host's words are for the nominal f_adc, while the board's ADC
# clock runs 300 ppm fast or slow and the stations keep their own clocks. The
# nominal case has the same stations with adc_dclk exact, and the first
# block start of each, for the runs with the error on clk and the lane
# start runs, which need 263,400 samples.
DRIFT_PPM = (300, -300, 0)
DRIFT_SAMPLES = 220_000
NOMINAL_SAMPLES = 270_000
DRIFT_STATIONS = [
    m.Station("530 kHz", 530_000, 0x1A53, 0x13, 1, 1, 1 << 40, 7_300, 2,
              carrier_phase=0.4, audio_phase=1.7, seed=21),
    m.Station("1,030 kHz", 1_030_000, 0x2B03, 0x24, 0, 0, 1 << 40, 15_000, 1, carrier=791.0, level=8.3,
              carrier_phase=2.2, audio_phase=0.6, seed=22),
    m.Station("1,370 kHz", 1_370_000, 0x3C37, 0x35, 0, 0, 1 << 40, 11_700, 3,
              carrier_phase=3.9, audio_phase=2.8, seed=23),
    m.Station("1,700 kHz", 1_700_000, 0x4D70, 0x46, 1, 1, 1 << 40, 3_100, 0,
              carrier_phase=5.1, audio_phase=4.4, seed=24),
]

# Lanes started together: four stations on frequency with the same symbol
# timing and block phase, so that their lanes' first tracked services come
# one after another in the same symbol
TOGETHER_SAMPLES = 270_000
TOGETHER_STATIONS = [
    m.Station("620 kHz", 620_000, 0x1B62, 0x16, 0, 0, 1 << 40, 8_400, 2,
              carrier_phase=0.9, audio_phase=2.3, seed=41),
    m.Station("960 kHz", 960_000, 0x2C96, 0x27, 1, 1, 1 << 40, 8_400, 2,
              carrier_phase=3.4, audio_phase=0.2, seed=42),
    m.Station("1,280 kHz", 1_280_000, 0x3D28, 0x38, 0, 0, 1 << 40, 8_400, 2,
              carrier_phase=5.0, audio_phase=4.1, seed=43),
    m.Station("1,590 kHz", 1_590_000, 0x4E59, 0x49, 1, 1, 1 << 40, 8_400, 2,
              carrier_phase=1.6, audio_phase=5.6, seed=44),
]

# Phase steps: two stations on frequency, 640 samples apart in symbol timing,
# so that lanes started together at STEPS_HOLD_END take their first tracked
# windows 8 output samples apart and the second lane's first commit comes
# while the first lane's phase step waits
STEPS_SAMPLES = 220_000
STEPS_HOLD_END = 1_000
STEPS_STATIONS = [
    m.Station("1,480 kHz", 1_480_000, 0x1D48, 0x1A, 0, 0, 1 << 40, 13_000, 3,
              carrier_phase=0.0, audio_phase=3.0, seed=51),
    m.Station("1,660 kHz", 1_660_000, 0x2E66, 0x2B, 1, 1, 1 << 40, 13_640, 3,
              carrier_phase=0.0, audio_phase=1.2, seed=52),
]

# Recovery: lane 0's transmitter restarts 9,000 samples late with a new
# carrier phase, lane 1's station comes on the air 93,000 samples in, lane
# 2's first block starts 59,188 samples after its write, lane 3 retunes from
# one alert station to another (the header's station). After the clock stop
# the stream resumes 9,000 and 22,188 samples before blocks of lanes 0 and 2.
RECOVERY_SAMPLES = 850_000
RECOVERY_NOISE_RMS = 5.0
RESTART_INDEX = 200_000
RESTART_SHIFT = 9_000
RESTART_PHASE = 4.0
ON_AIR_INDEX = 93_000
COLD_BLOCK_INDEX = 62_188
COLD_PHASE = 0.225
RESUME_PHASE = 40_000
RECOVERY_STATIONS = [
    m.Station("700 kHz", 700_000, 0x5A17, 0x19, 0, 0, 1 << 40, 18_400, 1,
              carrier_phase=1.3, audio_phase=0.9, seed=31),
    m.Station("1,240 kHz", 1_240_000, 0x6B28, 0x2A, 0, 0, 1 << 40, 5_000, 1,
              carrier_phase=2.6, audio_phase=3.1, seed=32),
    m.Station("890 kHz", 890_000, 0x3C39, 0x33, 0, 0, 1 << 40, COLD_BLOCK_INDEX % m.SYMBOL_ADC_SAMPLES,
              COLD_BLOCK_INDEX // m.SYMBOL_ADC_SAMPLES, carrier=629.0, level=8.3,
              carrier_phase=COLD_PHASE, audio_phase=1.5, seed=33),
    m.Station("1,600 kHz", 1_600_000, 0x4D4A, 0x44, 1, 1, 1 << 40, 1_800, 2,
              carrier_phase=5.3, audio_phase=4.7, seed=34),
]
RETUNE_STATION = m.Station("1,420 kHz", 1_420_000, 0x2E5B, 0x55, 1, 1, 1 << 40, 13_300, 0,
                           carrier_phase=0.8, audio_phase=2.2, seed=35)


def adc_stream(count):
    total = np.zeros(count)
    for station in STATIONS:
        total += m.station_signal(station, count)
    total += NOISE_RMS * m.BitSource([SEED, 0x4E01]).normal(count)
    return m.quantize_adc(total)


def drift_name(ppm):
    return "drift_fast" if ppm > 0 else "drift_slow" if ppm < 0 else "drift_nominal"


def drift_samples(ppm):
    return DRIFT_SAMPLES if ppm else NOMINAL_SAMPLES


def drift_stream(ppm):
    count = drift_samples(ppm)
    total = np.zeros(count)
    for station in DRIFT_STATIONS:
        total += m.station_signal(station, count, ppm * 1.0e-6)
    total += NOISE_RMS * m.BitSource([SEED, 0x4E02, ppm & 0xFFFF]).normal(count)
    return m.quantize_adc(total)


def together_stream():
    total = np.zeros(TOGETHER_SAMPLES)
    for station in TOGETHER_STATIONS:
        total += m.station_signal(station, TOGETHER_SAMPLES)
    total += NOISE_RMS * m.BitSource([SEED, 0x4E04]).normal(TOGETHER_SAMPLES)
    return m.quantize_adc(total)


def steps_stream():
    total = np.zeros(STEPS_SAMPLES)
    for station in STEPS_STATIONS:
        total += m.station_signal(station, STEPS_SAMPLES)
    total += NOISE_RMS * m.BitSource([SEED, 0x4E05]).normal(STEPS_SAMPLES)
    return m.quantize_adc(total)


def recovery_stream():
    count = RECOVERY_SAMPLES
    index = np.arange(count)
    restarted = replace(RECOVERY_STATIONS[0], symbol_offset=RECOVERY_STATIONS[0].symbol_offset + RESTART_SHIFT,
                        carrier_phase=RESTART_PHASE)
    total = np.where(index < RESTART_INDEX, m.station_signal(RECOVERY_STATIONS[0], count),
                     m.station_signal(restarted, count))
    total += np.where(index < ON_AIR_INDEX, 0.0, m.station_signal(RECOVERY_STATIONS[1], count))
    for station in RECOVERY_STATIONS[2:] + [RETUNE_STATION]:
        total += m.station_signal(station, count)
    total += RECOVERY_NOISE_RMS * m.BitSource([SEED, 0x4E03]).normal(count)
    return m.quantize_adc(total)


def station_row(station, deadline, event):
    return [m.frequency_word(station.frequency_hz), station.station_id, station.alert_last, station.category,
            deadline, station.alert_first, station.offset_hz & 0xFFFFFFFF, event]


def block_end(station, block):
    return station.block_start(block + 1)


def frame_alerts(station, start, end):
    """Alert flag of the first frame decodable after start and of the last one finished by end."""
    deadline = start + DEADLINE_SYMBOLS * m.SYMBOL_ADC_SAMPLES
    blocks = sorted(b for b in station.frames if block_end(station, b) > start + m.SYMBOL_ADC_SAMPLES)
    early = {station.frames[b]["alert"] for b in blocks if station.block_start(b) < deadline}
    assert len(early) == 1, "alert changes before the first-frame deadline"
    latency = -(-(m.SYMBOL_CYCLES + m.VITERBI_CYCLES) // m.ADC_DIVIDER) + m.SYMBOL_ADC_SAMPLES // 10
    finished = [b for b in blocks if block_end(station, b) + latency <= end]
    last, previous = finished[-1], finished[-2]
    assert station.frames[last]["alert"] == station.frames[previous]["alert"], "alert changes at the end"
    return early.pop(), station.frames[last]["alert"]


def expect_words(count, retune, short):
    fifth = STATIONS[4]
    words = [4, count, m.SYMBOL_CYCLES, NONE_WORD if short else retune,
             m.frequency_word(fifth.frequency_hz), fifth.station_id, fifth.alert_last, fifth.category]
    for lane, station in enumerate(STATIONS[:4]):
        end = RETUNE_INDEX if lane == 0 else WORKLOAD_SAMPLES
        first, last = frame_alerts(station, COLD_START_INDEX, end)
        if short:
            deadline = NONE_WORD
            last = first
        else:
            deadline = COLD_START_INDEX + DEADLINE_SYMBOLS * m.SYMBOL_ADC_SAMPLES
        words += [m.frequency_word(station.frequency_hz), station.station_id, last, station.category,
                  deadline, first, station.offset_hz & 0xFFFFFFFF, 0]
    if not short:
        first, last = frame_alerts(fifth, RETUNE_INDEX, WORKLOAD_SAMPLES)
        assert first == last == fifth.alert_last
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    data, ovr = adc_stream(WORKLOAD_SAMPLES)
    words = m.adc_words(data, ovr)
    cases = (("workload", WORKLOAD_SAMPLES, False), ("short", SHORT_SAMPLES, True))
    for name, count, short in cases:
        m.write_hex(os.path.join(args.out, name + ".adc.hex"), words[:count], 4, COMMAND)
        expect = expect_words(count, RETUNE_INDEX, short)
        m.write_hex(os.path.join(args.out, name + ".expect.hex"), expect, 8, COMMAND)

    # Deadlines count from the lane's last restart (its LANE_CTRL write, the
    # transmitter's restart or the station coming on the air)
    deadline = DEADLINE_SYMBOLS * m.SYMBOL_ADC_SAMPLES
    for ppm in DRIFT_PPM:
        name = drift_name(ppm)
        data, ovr = drift_stream(ppm)
        m.write_hex(os.path.join(args.out, name + ".adc.hex"), m.adc_words(data, ovr), 4, COMMAND)
        expect = [len(DRIFT_STATIONS), drift_samples(ppm), m.SYMBOL_CYCLES, NONE_WORD, ppm & 0xFFFFFFFF, 0, 0, 0]
        for station in DRIFT_STATIONS:
            expect += station_row(station, deadline, 0 if ppm else station.block_start(0))
        m.write_hex(os.path.join(args.out, name + ".expect.hex"), expect, 8, COMMAND)

    data, ovr = together_stream()
    m.write_hex(os.path.join(args.out, "together.adc.hex"), m.adc_words(data, ovr), 4, COMMAND)
    expect = [len(TOGETHER_STATIONS), TOGETHER_SAMPLES, m.SYMBOL_CYCLES, NONE_WORD, 0, 0, 0, 0]
    for station in TOGETHER_STATIONS:
        expect += station_row(station, deadline, station.block_start(0))
    m.write_hex(os.path.join(args.out, "together.expect.hex"), expect, 8, COMMAND)

    data, ovr = steps_stream()
    m.write_hex(os.path.join(args.out, "steps.adc.hex"), m.adc_words(data, ovr), 4, COMMAND)
    expect = [len(STEPS_STATIONS), STEPS_SAMPLES, m.SYMBOL_CYCLES, STEPS_HOLD_END, 0, 0, 0, 0]
    for station in STEPS_STATIONS:
        expect += station_row(station, deadline, station.block_start(0))
    m.write_hex(os.path.join(args.out, "steps.expect.hex"), expect, 8, COMMAND)

    data, ovr = recovery_stream()
    m.write_hex(os.path.join(args.out, "recovery.adc.hex"), m.adc_words(data, ovr), 4, COMMAND)
    retune = RETUNE_STATION
    expect = [len(RECOVERY_STATIONS), RECOVERY_SAMPLES, m.SYMBOL_CYCLES, RESUME_PHASE,
              m.frequency_word(retune.frequency_hz), retune.station_id, retune.alert_last, retune.category]
    events = (RESTART_INDEX, ON_AIR_INDEX, COLD_BLOCK_INDEX, retune.block_start(0))
    for station, event in zip(RECOVERY_STATIONS, events):
        expect += station_row(station, deadline, event)
    m.write_hex(os.path.join(args.out, "recovery.expect.hex"), expect, 8, COMMAND)


if __name__ == "__main__":
    main()
