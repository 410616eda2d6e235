#!/usr/bin/env python3
"""Decodes an ADC case with the reference receiver and checks it against its expected words."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eam_model as m  # noqa: E402
import eam_receiver as r  # noqa: E402

NONE_WORD = 0xFFFFFFFF
HEADER_WORDS = 8
STATION_WORDS = 8


def signed(word):
    return word - (1 << 32) if word & (1 << 31) else word


def level_report(data, ovr):
    magnitude = np.abs(data)
    print("ADC samples %d  rms %.0f  peak %d of %d  99.9%% %.0f  99.999%% %.0f  adc_ovr %d" % (
        data.size, np.sqrt(np.mean(data.astype(float) ** 2)), magnitude.max(), m.ADC_MAX,
        np.percentile(magnitude, 99.9), np.percentile(magnitude, 99.999), int(ovr.sum())))


def good_frames(sync, end_index):
    return [f for f in sync.frames if f["good"] and f["done_index"] <= end_index]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--name", default="workload")
    parser.add_argument("--expect", help="expected words, if not the case's own file")
    parser.add_argument("--specification", action="store_true",
                        help="the specification's timing metric and carrier loop instead of the recommended ones")
    args = parser.parse_args()

    data, ovr = m.read_adc(os.path.join(args.cases, args.name + ".adc.hex"))
    expect = m.read_hex(args.expect or os.path.join(args.cases, args.name + ".expect.hex"))
    level_report(data, ovr)

    count, retune = int(expect[1]), int(expect[3])
    stations = int(expect[0])
    rows = [expect[HEADER_WORDS + STATION_WORDS * i:HEADER_WORDS + STATION_WORDS * (i + 1)] for i in range(stations)]
    failures = []
    if count != data.size:
        failures.append("sample count %d, file holds %d" % (count, data.size))
    if int(expect[2]) != m.SYMBOL_CYCLES:
        failures.append("SYMBOL_CYCLES %d, model predicts %d" % (expect[2], m.SYMBOL_CYCLES))

    options = r.SPECIFICATION if args.specification else r.RECOMMENDED
    receiver = r.Receiver(data, [int(row[0]) for row in rows], options=options)
    if retune != NONE_WORD:
        receiver.retune(retune, 0, int(expect[4]))
    receiver.run(count)

    # stations 0 to 3
    for lane, row in enumerate(rows):
        word, station_id, alert_last, category, deadline, alert_first, offset = [int(v) for v in row[:7]]
        sync = receiver.history[0] if (lane == 0 and receiver.history) else receiver.lanes[lane]
        end = retune if (lane == 0 and retune != NONE_WORD) else count
        frames = good_frames(sync, end)
        bad = sum(1 for f in sync.frames if not f["good"])
        first = frames[0] if frames else None
        print("lane %d  %7.1f kHz  offset %+d Hz  id %04x  good %d bad %d  first at %s  alerts %s" % (
            lane, word / 2 ** 32 * m.ADC_HZ / 1e3, signed(offset), station_id, len(frames), bad,
            "-" if first is None else "%d (%.2f symbols)" % (first["done_index"], first["done_index"] / m.SYMBOL_ADC_SAMPLES),
            "".join(str(f["alert"]) for f in frames)))
        if deadline == NONE_WORD:
            continue
        if first is None or first["done_index"] > deadline:
            failures.append("lane %d: no good frame by %d" % (lane, deadline))
            continue
        if any(f["id"] != station_id for f in frames):
            failures.append("lane %d: station id" % lane)
        if first["alert"] != alert_first:
            failures.append("lane %d: first frame alert %d" % (lane, first["alert"]))
        if frames[-1]["alert"] != alert_last or frames[-1]["category"] != category:
            failures.append("lane %d: last frame alert %d category %02x" % (lane, frames[-1]["alert"], frames[-1]["category"]))

    # fifth station on lane 0
    if retune != NONE_WORD:
        sync = receiver.lanes[0]
        frames = good_frames(sync, count)
        deadline = retune + 10 * m.SYMBOL_ADC_SAMPLES
        first = frames[0] if frames else None
        print("fifth  %7.1f kHz  id %04x  good %d  first at %s (%.2f symbols after the retune)" % (
            expect[4] / 2 ** 32 * m.ADC_HZ / 1e3, expect[5], len(frames),
            "-" if first is None else first["done_index"],
            0 if first is None else (first["done_index"] - retune) / m.SYMBOL_ADC_SAMPLES))
        if first is None or first["done_index"] > deadline:
            failures.append("fifth station: no good frame by %d" % deadline)
        elif (first["id"], first["alert"], first["category"]) != tuple(int(v) for v in expect[5:8]):
            failures.append("fifth station: id %04x alert %d category %02x" % (first["id"], first["alert"], first["category"]))

    waits = [s["start_cycle"] - s["ready"] * m.ADC_DIVIDER
             for sync in receiver.history + receiver.lanes for s in sync.services[1:]]
    if waits:
        print("services %d, %d waited, longest wait %d cycles" % (len(waits), sum(w > 0 for w in waits), max(waits)))
    for failure in failures:
        print("FAIL " + failure)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
