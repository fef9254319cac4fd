#!/usr/bin/env python3
"""Testbench vector generator"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bfm_model as model
from bfm_model import Beat, Station, COMMITTED, ABANDONED, DROPPED

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUTPUT = os.path.join(ROOT, "tests", "cases")

SU_ONE, SU_TWO, MU_ONE, MU_TWO = (False, False), (False, True), (True, False), (True, True)
OUTCOME_CODES = {COMMITTED: 0, ABANDONED: 1, DROPPED: 2}

# MU phi codes on either side of every quadrant boundary (m = 2k + 1)
DIRECTED_PHI = sorted({0, 1, 2, 3, 126, 127, 128, 129, 509, 510, 511}
                      | set(range(253, 260)) | set(range(382, 386)))
DIRECTED_PSI = (0, 127)


class Source:
    """Seeded draws from getrandbits only, so the files do not depend on the Python version."""

    def __init__(self, seed):
        self.random = random.Random(seed)

    def bits(self, count):
        return self.random.getrandbits(count) if count else 0

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.random.getrandbits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, numerator, denominator):
        return self.below(denominator) < numerator


# Station tables and reports

def station_table(source, formats=None):
    formats = formats or {}
    aids = []
    while len(aids) < model.STATIONS:
        aid = source.between(1, 2007)
        if aid not in aids:
            aids.append(aid)
    table = []
    for entry, aid in enumerate(aids):
        mu, two_columns = formats.get(entry, (source.chance(1, 2), source.chance(1, 2)))
        table.append(Station(aid, True, mu, two_columns))
    return table


def unused_aid(source, table):
    while True:
        aid = source.between(1, 2007)
        if all(station.aid != aid for station in table):
            return aid


def random_tones(source, mu, two_columns, seen=None):
    widths = model.layout(mu, two_columns).field_widths
    seen = set() if seen is None else seen
    tones = []
    while len(tones) < model.TONES:
        codes = [source.bits(width) for width in widths]
        word = model.tone_word(codes, mu, two_columns)
        if word not in seen:
            seen.add(word)
            tones.append(codes)
    return tones


def directed_tones():
    widths = model.layout(True, True).field_widths
    tones = []
    for tone in range(model.TONES):
        codes = []
        for index, kind in enumerate(model.ANGLE_KINDS):
            if kind == model.PHI:
                codes.append(DIRECTED_PHI[(5 * tone + index) % len(DIRECTED_PHI)])
            else:
                codes.append(DIRECTED_PSI[(tone + index) % 2])
        assert all(code < (1 << width) for code, width in zip(codes, widths))
        tones.append(codes)
    return tones


def report_body(source, tones, mu, two_columns, **overrides):
    shape = model.layout(mu, two_columns)
    snr = [source.bits(8) for _ in range(shape.columns)]
    delta = [source.bits(8) for _ in range(model.TONES * shape.columns // 2)]
    body = model.build_body(tones, mu, two_columns, snr=snr, delta=delta,
                            token=source.bits(6), reserved=source.bits(4))
    if overrides:
        control = model.unpack_control(int.from_bytes(body[:5], "little"))
        control.update(overrides)
        field = model.pack_control(mu, two_columns, **control)
        body[:5] = field.to_bytes(5, "little")
    return body


def report(source, aid, fmt, tones=None, **overrides):
    mu, two_columns = fmt
    tones = tones or random_tones(source, mu, two_columns)
    body = report_body(source, tones, mu, two_columns, **overrides)
    return [model.header_beat(aid, len(body))] + model.body_beats(body)


def with_idle(beats, source, numerator, denominator, longest):
    return [beat._replace(idle=source.between(1, longest)) if source.chance(numerator, denominator)
            else beat for beat in beats]


# Cases

def case_workload():
    source = Source(0x5EED0001)
    table = station_table(source, {entry: MU_TWO for entry in range(4)})
    beats, expect = [], []
    seen = set()
    for entry in range(4):
        tones = random_tones(source, True, True, seen)
        beats += report(source, table[entry].aid, MU_TWO, tones)
        expect.append((COMMITTED, entry))
    return table, beats, expect


def case_mixed():
    source = Source(0x5EED0002)
    plan = [(3, SU_ONE), (8, SU_TWO), (0, MU_ONE), (10, MU_TWO), (6, MU_TWO)]
    table = station_table(source, dict(plan))
    beats, expect = [], []
    for number, (entry, fmt) in enumerate(plan):
        tones = directed_tones() if number == 4 else None
        frame = report(source, table[entry].aid, fmt, tones)

        # fill ignored header bits and the lanes that tkeep leaves out
        header = frame[0]
        reserved = source.bits(5) << 11 | source.bits(36) << 28
        frame[0] = header._replace(data=header.data | reserved, keep=source.bits(8))
        last = frame[-1]
        unused = ~model.keep_bits(last.keep) & ((1 << 64) - 1)
        frame[-1] = last._replace(data=last.data | (source.bits(64) & unused))

        beats += with_idle(frame, source, 1, 4, 6)
        expect.append((COMMITTED, entry))
    return table, beats, expect


def case_same_station():
    source = Source(0x5EED0003)
    table = station_table(source, {5: MU_TWO, 6: SU_TWO})
    beats = report(source, table[5].aid, MU_TWO)
    beats += report(source, table[5].aid, MU_TWO)
    beats += report(source, table[6].aid, SU_TWO)
    expect = [(COMMITTED, 5), (COMMITTED, 5), (COMMITTED, 6)]
    return table, beats, expect


def case_fill_truncate():
    source = Source(0x5EED0004)
    formats = {entry: (SU_ONE, SU_TWO, MU_ONE, MU_TWO)[entry % 4] for entry in range(model.STATIONS)}
    table = station_table(source, formats)
    beats, expect = [], []
    for entry in range(model.STATIONS):
        beats += report(source, table[entry].aid, formats[entry])
        expect.append((COMMITTED, entry))

    # cut station 2 short after 20 body beats
    frame = report(source, table[2].aid, formats[2])[:21]
    frame[-1] = frame[-1]._replace(last=1)
    beats += frame
    expect.append((ABANDONED, 2))

    for entry in (7, 2, 4, 4):
        beats += report(source, table[entry].aid, formats[entry])
        expect.append((COMMITTED, entry))
    return table, beats, expect


def case_malformed():
    source = Source(0x5EED0005)
    formats = {entry: (SU_ONE, MU_ONE, SU_TWO)[entry % 3] for entry in range(model.STATIONS)}
    formats[5] = MU_TWO
    table = station_table(source, formats)
    beats, expect = [], []

    def add(frame, outcome, entry):
        beats.extend(frame)
        expect.append((outcome, entry))

    def frame_of(entry, **overrides):
        return report(source, table[entry].aid, formats[entry], **overrides)

    # unknown AID
    add(report(source, unused_aid(source, table), SU_ONE), DROPPED, None)

    # HE MIMO Control fields out of range
    for entry, override in ((1, dict(nr_index=2)), (2, dict(bandwidth=1)), (3, dict(grouping=0)),
                            (4, dict(codebook=0)), (5, dict(feedback=2)), (6, dict(remaining=1)),
                            (7, dict(ru_end=35))):
        add(frame_of(entry, **override), DROPPED, entry)

    # body length field one byte short, body to match
    mu, two_columns = formats[8]
    body = report_body(source, random_tones(source, mu, two_columns), mu, two_columns)[:-1]
    add([model.header_beat(table[8].aid, len(body))] + model.body_beats(body), DROPPED, 8)

    # header beat with tlast
    add([model.header_beat(table[9].aid, model.layout(*formats[9]).body_bytes, last=1)], DROPPED, 9)

    # tkeep 0x0F on a middle body beat
    frame = frame_of(10)
    frame[12] = frame[12]._replace(keep=0x0F)
    add(frame, ABANDONED, 10)

    # tlast one beat late
    frame = frame_of(0)
    frame[-1] = frame[-1]._replace(last=0)
    frame.append(Beat(source.bits(64), 0xFF, 1, 0, 0))
    add(frame, ABANDONED, 0)

    # new header in the middle of a report
    add(frame_of(1)[:11], ABANDONED, 1)
    add(frame_of(2), COMMITTED, 2)

    # last beat one byte short of the length field
    frame = frame_of(4)
    frame[-1] = frame[-1]._replace(keep=frame[-1].keep >> 1)
    add(frame, ABANDONED, 4)

    add(frame_of(3), COMMITTED, 3)
    return table, beats, expect


def case_slot_reuse():
    source = Source(0x5EED0006)
    formats = {entry: (SU_TWO, MU_ONE, SU_ONE, MU_TWO)[entry % 4] for entry in range(model.STATIONS)}
    table = station_table(source, formats)
    beats, expect = [], []

    def add(entry, outcome=COMMITTED, body_beats=None):
        frame = report(source, table[entry].aid, formats[entry])
        if body_beats is not None:
            frame = frame[:body_beats + 1]
            frame[-1] = frame[-1]._replace(last=1)
        beats.extend(frame)
        expect.append((outcome, entry))

    # entries 0 to 10 take slots 0 to 10
    for entry in range(model.STATIONS):
        add(entry)

    # Each later report writes first into the slot that the commit or abandonment just
    # before it freed, and the repeats of entries 7 and 1 read their old matrices from the
    # slot that the previous commit filled.
    add(3)
    add(7)
    add(7)
    add(5, ABANDONED, body_beats=12)
    add(9)
    add(1)
    add(1)
    return table, beats, expect


CASES = (("workload", case_workload), ("mixed", case_mixed), ("same_station", case_same_station),
         ("fill_truncate", case_fill_truncate), ("malformed", case_malformed),
         ("slot_reuse", case_slot_reuse))

# cases whose bench reads back every committed matrix
WITH_COMMITS = ("slot_reuse",)


# Files

def rx_lines(beats):
    lines = ["%022x" % len(beats)]
    for beat in beats:
        if not 0 <= beat.idle <= 255:
            raise ValueError("idle count %d out of range" % beat.idle)
        value = beat.data | beat.keep << 64 | beat.last << 72 | beat.user << 73 | beat.idle << 80
        lines.append("%022x" % value)
    return lines


def cfg_lines(table):
    return ["%024x" % (station.cfg_word() | station.timing_word() << 32 | station.threshold_word() << 64)
            for station in table]


def report_lines(outcomes):
    lines = ["%010x" % len(outcomes)]
    for outcome in outcomes:
        entry = 15 if outcome.entry is None else outcome.entry
        slot = 15 if outcome.slot is None else outcome.slot
        lines.append("%010x" % (outcome.total | entry << 24 | slot << 28
                                | OUTCOME_CODES[outcome.status] << 32))
    return lines


def final_lines(store):
    lines = []
    for entry in range(model.STATIONS):
        present = store.matrix[entry] is not None
        slot = store.slot[entry] if present else 15
        lines.append("%048x" % (store.total[entry] | slot << 24 | present << 28))
        lines += ["%048x" % word for word in (store.matrix[entry] or [0] * model.TONES)]
    return lines


def commit_lines(table, beats):
    store, lines = model.Store(), []
    for frame in model.split_reports(beats):
        outcome = store.process(model.parse_report(frame, table))
        if outcome.status == COMMITTED:
            lines += ["%048x" % word for word in store.matrix[outcome.entry]]
    return lines


def write(folder, name, lines):
    path = os.path.join(folder, name)
    with open(path, "w", newline="\n") as handle:
        handle.write("\n".join(lines) + "\n")
    return os.path.getsize(path)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default=OUTPUT, help="output folder (default tests/cases)")
    folder = parser.parse_args().out
    os.makedirs(folder, exist_ok=True)
    total = 0
    for name, build in CASES:
        print("case %s: building" % name, flush=True)
        table, beats, expect = build()
        outcomes, store = model.run_stream(table, beats)

        # check the stream gives the outcomes it was built for
        got = [(outcome.status, outcome.entry) for outcome in outcomes]
        if got != expect:
            for index, (want, have) in enumerate(zip(expect, got)):
                if want != have:
                    print("  report %d: expected %s, model gives %s" % (index, want, have))
            raise SystemExit("case %s: outcomes differ from the plan (%d planned, %d parsed)"
                             % (name, len(expect), len(got)))

        size = write(folder, name + ".rx.mem", rx_lines(beats))
        size += write(folder, name + ".cfg.mem", cfg_lines(table))
        size += write(folder, name + ".reports.mem", report_lines(outcomes))
        size += write(folder, name + ".final.mem", final_lines(store))
        if name in WITH_COMMITS:
            size += write(folder, name + ".commits.mem", commit_lines(table, beats))
        total += size
        summary = ", ".join("%s %d" % (status, sum(o.status == status for o in outcomes))
                            for status in (COMMITTED, ABANDONED, DROPPED))
        slots = " ".join("-" if o.slot is None else str(o.slot) for o in outcomes)
        print("case %s: %d beats, %d reports (%s), slots %s, %d bytes"
              % (name, len(beats), len(outcomes), summary, slots, size), flush=True)
    print("wrote %s, %d bytes" % (folder, total))


if __name__ == "__main__":
    main()
