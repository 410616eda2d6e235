#!/usr/bin/env python3
"""Writes the ADC workloads and their expected results for the testbench."""

import argparse
import os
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


def adc_stream(count):
    total = np.zeros(count)
    for station in STATIONS:
        total += m.station_signal(station, count)
    total += NOISE_RMS * m.BitSource([SEED, 0x4E01]).normal(count)
    return m.quantize_adc(total)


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


if __name__ == "__main__":
    main()
