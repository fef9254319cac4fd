"""Reference model tests"""

import math
import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bfm_model as model
from bfm_model import ABANDONED, COMMITTED, DROPPED, Beat, Station

SU_ONE, SU_TWO, MU_ONE, MU_TWO = (False, False), (False, True), (True, False), (True, True)
FORMATS = (SU_ONE, SU_TWO, MU_ONE, MU_TWO)
AIDS = (17, 302, 555, 790, 1024, 1187, 1366, 1501, 1690, 1843, 2007)


def nearest(x):
    magnitude = math.floor(abs(x) + 0.5)
    return magnitude if x >= 0 else -magnitude


def direct_sin_cos(m):
    clamp = lambda value: max(-2048, min(2047, value))
    angle = m * math.pi / 512
    return clamp(nearest(2048 * math.sin(angle))), clamp(nearest(2048 * math.cos(angle)))


def table(formats=None):
    formats = formats or {}
    return [Station(aid, True, *formats.get(entry, MU_TWO)) for entry, aid in enumerate(AIDS)]


def random_tones(rng, fmt):
    widths = model.layout(*fmt).field_widths
    return [[rng.getrandbits(width) for width in widths] for _ in range(model.TONES)]


def frame(rng, entry, fmt, **body_options):
    return model.build_report(AIDS[entry], random_tones(rng, fmt), *fmt, **body_options)


def outcomes_of(beats, stations=None):
    outcomes, _ = model.run_stream(stations or table(), beats)
    return [(outcome.status, outcome.entry) for outcome in outcomes]


# Sine and cosine

def test_sine_table_has_no_near_ties():
    margin = min(abs((2048 * math.sin(k * math.pi / 512)) % 1 - 0.5) for k in range(257))
    assert margin > 1e-6
    assert model.SINE_TABLE[0] == 0 and model.SINE_TABLE[256] == 2048
    assert len(model.SINE_TABLE) == 257


@pytest.mark.parametrize("m, sine, cosine", [
    (0, 0, 2047), (256, 2047, 0), (512, 0, -2048), (768, -2048, 0), (511, 13, -2048)])
def test_sin_cos_spot_values(m, sine, cosine):
    assert direct_sin_cos(m) == (sine, cosine)
    assert model.sin_cos(m) == (sine, cosine)


def test_sin_cos_folding_matches_direct_rounding():
    for m in range(1024):
        assert model.sin_cos(m) == direct_sin_cos(m), m


def test_directed_mu_phi_codes():
    # code 255 is the case named in the Arithmetic section
    assert model.decode_angle(255, model.PHI, True) == 511
    assert model.sin_cos(511)[1] == -2048

    # angles either side of each quadrant boundary
    for m in [255] + list(range(509, 516)) + list(range(765, 772)) + list(range(1019, 1024)):
        assert model.sin_cos(m) == direct_sin_cos(m), m
    assert model.sin_cos(767) == (-2048, -13)
    assert model.sin_cos(769) == (-2048, 13)
    assert model.sin_cos(1023) == (-13, 2047)

    # psi extremes
    assert model.sin_cos(model.decode_angle(0, model.PSI, True)) == (13, 2047)
    assert model.sin_cos(model.decode_angle(127, model.PSI, True)) == (2047, 13)


def test_angle_decoding():
    assert model.decode_angle(0, model.PHI, False) == 8
    assert model.decode_angle(63, model.PHI, False) == 1016
    assert model.decode_angle(15, model.PSI, False) == 248
    assert model.decode_angle(511, model.PHI, True) == 1023
    assert model.decode_angle(127, model.PSI, True) == 255
    with pytest.raises(ValueError):
        model.decode_angle(16, model.PSI, False)
    with pytest.raises(ValueError):
        model.decode_angle(128, model.PSI, True)


# Rounding

@pytest.mark.parametrize("v, result", [
    (0, 0), (1023, 0), (1024, 1), (-1023, 0), (-1024, -1),
    (3071, 1), (3072, 2), (-3071, -1), (-3072, -2),
    (2047 * 2048 + 1023, 2047), (2047 * 2048 + 1024, 2047), (2 * 2048 * 2048, 2047),
    (-2048 * 2048, -2048), (-2048 * 2048 - 1024, -2048), (-2 * 2048 * 2048, -2048)])
def test_rounding(v, result):
    assert model.round_step(v) == result


# Matrix reconstruction

HAND_ANGLES = [256, 512, 768, 128, 128, 128, 256, 512, 128, 128]


def test_two_column_hand_case():
    # worked step by step from cos = sin = 1448 at m = 128
    expected = [[[0, 724], [724, 0]],
                [[-724, 0], [0, -724]],
                [[0, -1024], [0, 1448]],
                [[1448, 0], [1024, 0]]]
    assert model.reconstruct(HAND_ANGLES, True) == expected


def test_one_column_hand_case():
    expected = [[[0, 724], [0, 0]],
                [[-724, 0], [0, 0]],
                [[0, -1024], [0, 0]],
                [[1448, 0], [0, 0]]]
    assert model.reconstruct(HAND_ANGLES[:6], False) == expected


def test_column_one_does_not_depend_on_column_two():
    rng = random.Random(11)
    for _ in range(200):
        angles = [rng.getrandbits(10) for _ in range(10)]
        two = model.reconstruct(angles, True)
        one = model.reconstruct(angles[:6], False)
        assert [row[0] for row in two] == [row[0] for row in one]
        assert all(row[1] == [0, 0] for row in one)


def test_stored_word_layout():
    matrix = [[[0, 0], [0, 0]] for _ in range(4)]
    matrix[2][1] = [-1, 5]
    assert model.pack_word(matrix) == (0xFFF | 5 << 12) << (24 * 6)

    rng = random.Random(12)
    for _ in range(100):
        matrix = [[[rng.randint(-2048, 2047), rng.randint(-2048, 2047)] for _ in range(2)]
                  for _ in range(4)]
        assert model.unpack_word(model.pack_word(matrix)) == matrix


def test_tone_distance():
    matrix = [[[0, 0], [0, 0]] for _ in range(4)]
    matrix[0][0] = [-2048, 2047]
    matrix[3][1] = [100, -100]
    assert model.tone_distance(model.pack_word(matrix), 0) == 2048 + 2047 + 200
    assert model.tone_distance(0, model.pack_word(matrix)) == 2048 + 2047 + 200


# Report layout

@pytest.mark.parametrize("fmt, tone_bits, body, words, beats, keep", [
    (SU_ONE, 30, 246, 31, 32, 0x3F), (SU_TWO, 50, 407, 51, 52, 0x7F),
    (MU_ONE, 48, 422, 49, 54, 0x3F), (MU_TWO, 80, 711, 81, 90, 0x7F)])
def test_report_layout(fmt, tone_bits, body, words, beats, keep):
    shape = model.layout(*fmt)
    assert (shape.tone_bits, shape.body_bytes, shape.angle_words, shape.beats, shape.last_keep) \
        == (tone_bits, body, words, beats, keep)

    beat_list = model.build_report(AIDS[0], random_tones(random.Random(13), fmt), *fmt)
    assert len(beat_list) == beats
    assert beat_list[-1].keep == keep and beat_list[-1].last == 1
    assert all(beat.keep == 0xFF and not beat.last for beat in beat_list[1:-1])


def test_mu_two_column_body_is_89_words():
    assert -(-model.layout(*MU_TWO).body_bytes // 8) == 89


def test_angle_bit_order():
    tones = [[0] * 6 for _ in range(model.TONES)]
    tones[0][0] = 0b100101
    tones[0][3] = 0b1011
    body = model.build_body(tones, *SU_ONE)

    # phi11 from bit 0 of byte 6, psi21 from bit 18 of the stream
    assert body[6] == 0b100101
    assert body[8] == 0b1011 << 2
    assert sum(body[6:]) == body[6] + body[8]


def test_control_field():
    field = model.pack_control(True, True, token=0x2A, reserved=0x5)
    assert field == 1 | 3 << 3 | 2 << 6 | 1 << 8 | 1 << 9 | 1 << 10 | 1 << 15 | 36 << 23 \
        | 0x2A << 30 | 0x5 << 36
    assert model.expected_length(field) == 711
    assert model.expected_length(model.pack_control(False, False)) == 246


# Receive stream

def test_parser_round_trip():
    rng = random.Random(14)
    for fmt in FORMATS:
        tones = random_tones(rng, fmt)
        snr = [rng.getrandbits(8) for _ in range(model.layout(*fmt).columns)]
        beats = model.build_report(AIDS[3], tones, *fmt, snr=snr, token=rng.getrandbits(6))
        parsed = model.parse_report(beats, table())
        assert parsed.accepted and parsed.ok
        assert (parsed.entry, parsed.mu, parsed.two_columns) == (3, fmt[0], fmt[1])
        assert model.report_tones(parsed) == tones


@pytest.mark.parametrize("override", [
    dict(nc_index=2), dict(nr_index=2), dict(bandwidth=1), dict(grouping=0), dict(codebook=0),
    dict(feedback=2), dict(remaining=1), dict(first_segment=0), dict(ru_start=1), dict(ru_end=35)])
def test_control_field_drops(override):
    beats = frame(random.Random(15), 4, SU_TWO)
    field = model.pack_control(False, True, **override)
    assert model.expected_length(field) is None
    beats[1] = beats[1]._replace(data=(beats[1].data >> 40) << 40 | field)
    assert outcomes_of(beats) == [(DROPPED, 4)]


def test_header_drops():
    rng = random.Random(16)
    good = frame(rng, 5, SU_ONE)

    # unknown AID, or an entry that is not enabled
    beats = [good[0]._replace(data=good[0].data & ~0x7FF | 1000)] + good[1:]
    assert outcomes_of(beats) == [(DROPPED, None)]
    stations = table()
    stations[5].enable = False
    assert outcomes_of(good, stations) == [(DROPPED, None)]

    # length field one byte off
    for delta in (-1, 1):
        beats = [good[0]._replace(data=good[0].data + (delta << 16))] + good[1:]
        assert outcomes_of(beats) == [(DROPPED, 5)]

    # header beat with tlast and its body, then a header followed at once by a header
    beats = [good[0]._replace(last=1)] + good[1:] + good
    assert outcomes_of(beats) == [(DROPPED, 5), (COMMITTED, 5)]
    assert outcomes_of([good[0]] + good) == [(DROPPED, 5), (COMMITTED, 5)]

    # lowest enabled entry wins for a shared AID
    stations = table()
    stations[8].aid = AIDS[5]
    assert outcomes_of(good, stations) == [(COMMITTED, 5)]


def test_body_abandons():
    rng = random.Random(17)
    good = frame(rng, 6, MU_ONE)
    after = frame(rng, 7, SU_ONE)

    middle = list(good)
    middle[20] = middle[20]._replace(keep=0x0F)
    last_keep = good[:-1] + [good[-1]._replace(keep=0xFF)]
    early = good[:30]
    early[-1] = early[-1]._replace(last=1)
    late = good[:-1] + [good[-1]._replace(last=0), Beat(0, 0xFF, 1, 0, 0)]
    no_end = good[:-1] + [good[-1]._replace(last=0)]
    cut = good[:25]

    for beats in (middle, last_keep, early, late, no_end, cut):
        assert outcomes_of(beats + after) == [(ABANDONED, 6), (COMMITTED, 7)]
    assert outcomes_of(good + after) == [(COMMITTED, 6), (COMMITTED, 7)]


def test_beats_outside_a_report_are_discarded():
    good = frame(random.Random(18), 2, SU_ONE)
    stray = [Beat(0x1234, 0xFF, 0, 0, 0), Beat(0, 0xFF, 1, 0, 0)]
    assert outcomes_of(stray + good + stray) == [(COMMITTED, 2)]


# Store and slots

def test_slot_allocation_order():
    rng = random.Random(19)
    abandoned = frame(rng, 2, SU_ONE)[:10]
    plan = [frame(rng, 0, SU_ONE), frame(rng, 1, SU_ONE), frame(rng, 0, SU_ONE), abandoned,
            frame(rng, 2, SU_ONE), frame(rng, 1, SU_ONE), frame(rng, 3, SU_ONE)]
    outcomes, store = model.run_stream(table(), sum(plan, []))
    assert [outcome.slot for outcome in outcomes] == [0, 1, 2, None, 0, 3, 1]
    assert store.slot[:4] == [2, 3, 0, 1]


def test_eleven_stations_leave_one_slot_free():
    rng = random.Random(20)
    beats = sum((frame(rng, entry, SU_ONE) for entry in range(model.STATIONS)), [])
    outcomes, store = model.run_stream(table(), beats)
    assert [outcome.slot for outcome in outcomes] == list(range(11))
    assert store.free_slot() == 11

    # a report for a station already holding a matrix takes slot 11 and frees its old one
    outcomes, store = model.run_stream(table(), beats + frame(rng, 4, SU_ONE))
    assert outcomes[-1].slot == 11 and store.free_slot() == 4


def test_change_total_against_previous_matrix():
    rng = random.Random(21)
    first = frame(rng, 5, MU_TWO)
    second = frame(rng, 5, MU_TWO)
    words = [[model.tone_word(codes, True, True)
              for codes in model.report_tones(model.parse_report(beats, table()))]
             for beats in (first, second)]
    change = sum(model.tone_distance(new, old) for new, old in zip(words[1], words[0]))
    outcomes, store = model.run_stream(table(), first + second + first)

    # against zeros, then against the report before
    assert outcomes[0].total == sum(model.tone_distance(word, 0) for word in words[0])
    assert [outcome.total for outcome in outcomes[1:]] == [change, change]
    assert [outcome.slot for outcome in outcomes] == [0, 1, 0]
    assert store.matrix[5] == words[0] and store.total[5] == change

    # the same report twice in a row changes nothing
    outcomes, _ = model.run_stream(table(), first + first)
    assert outcomes[1].total == 0


def test_abandoned_report_keeps_previous_matrix():
    rng = random.Random(22)
    good = frame(rng, 9, SU_TWO)
    bad = frame(rng, 9, SU_TWO)
    bad[-1] = bad[-1]._replace(keep=0xFF)
    outcomes, store = model.run_stream(table(), good + bad)
    assert (outcomes[1].status, outcomes[1].slot, outcomes[1].total) == (ABANDONED, None, 0)
    assert store.slot[9] == 0 and store.total[9] == outcomes[0].total


# Descriptors and registers

def test_round_descriptors():
    stations = table({2: SU_TWO, 5: MU_ONE})
    words = model.descriptor_words(stations, [5, 2], 0x27)
    mask = 1 << 2 | 1 << 5
    station_2 = AIDS[2] | 0 << 12 | 1 << 13 | 3 << 14 | 2 << 16 | 2 << 24
    station_5 = AIDS[5] | 1 << 12 | 0 << 13 | 3 << 14 | 2 << 16 | 5 << 24
    assert words == [
        (1 | 3 << 8 | 0x27 << 16 | mask << 24, 1, 0), (station_2, 0, 0), (station_5, 0, 1),
        (2 | 1 << 8 | 0x27 << 16 | mask << 24, 1, 1),
        (3 | 3 << 8 | 0x27 << 16 | mask << 24, 1, 0), (station_2, 0, 0), (station_5, 0, 1)]


def test_full_round_word_count():
    words = model.descriptor_words(table(), range(model.STATIONS), 63)
    headers = [data for data, first, _ in words if first]
    assert [(data >> 8) & 0xF for data in headers] == [12, 1, 12]
    assert all((data >> 24) & 0x7FF == 0x7FF for data in headers)


def test_register_reset_values():
    values = model.register_reset(engines=2)
    assert values[0x00] == 0x0CB2
    assert values[0x02] == 1061 and values[0x03] == 100
    assert values[0x12] == 0xFFFFFF and values[0x3A] == 0xFFFFFF
    assert values[0x13] == 0x2F000000 and values[0x3B] == 0x2F000000
    assert max(values) == 0x3B


# Committed vectors

def test_slot_reuse_case_writes_each_freed_slot():
    import gen_cases
    stations, beats, _ = gen_cases.case_slot_reuse()
    outcomes, store = model.run_stream(stations, beats)
    assert [outcome.slot for outcome in outcomes] == [*range(12), 3, 7, None, 3, 9, 1]
    assert (store.slot[1], store.slot[3], store.slot[7], store.slot[9]) == (1, 11, 7, 3)


def test_committed_cases_match_the_generator(tmp_path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    subprocess.run([sys.executable, os.path.join(root, "model", "gen_cases.py"), "--out",
                    str(tmp_path)], check=True, capture_output=True)
    committed = os.path.join(root, "tests", "cases")
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(committed) if name.endswith(".mem"))
    for name in names:
        with open(os.path.join(committed, name), "rb") as handle:
            assert handle.read() == (tmp_path / name).read_bytes(), name
