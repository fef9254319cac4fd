"""Dalhousie-BFM reference model"""

import math
from collections import namedtuple

STATIONS = 11
SLOTS = 12
TONES = 64

PHI, PSI = "phi", "psi"
ANGLE_NAMES = ("phi11", "phi21", "phi31", "psi21", "psi31", "psi41",
               "phi22", "phi32", "psi32", "psi42")
ANGLE_KINDS = tuple(PHI if name.startswith(PHI) else PSI for name in ANGLE_NAMES)

# phi and psi field widths
CODEBOOK = {False: (6, 4), True: (9, 7)}

Q_MIN, Q_MAX = -2048, 2047
TOTAL_MAX = (1 << 24) - 1


# Sine table and angles

def build_sine_table():
    table = []
    for k in range(257):
        exact = 2048 * math.sin(k * math.pi / 512)
        # Refuse near-ties, where double precision could pick the wrong side.
        fraction = exact - math.floor(exact)
        if abs(fraction - 0.5) < 1e-6:
            raise ValueError("sine table entry %d is too close to a tie" % k)
        table.append(int(math.floor(exact + 0.5)))
    return table


SINE_TABLE = build_sine_table()


def sin_cos(m):
    quadrant, rest = divmod(m & 1023, 256)
    near, far = SINE_TABLE[rest], SINE_TABLE[256 - rest]
    sine, cosine = ((near, far), (far, -near), (-near, -far), (-far, near))[quadrant]
    return min(sine, Q_MAX), min(cosine, Q_MAX)


def decode_angle(code, kind, mu):
    phi_bits, psi_bits = CODEBOOK[mu]
    width = phi_bits if kind == PHI else psi_bits
    if not 0 <= code < (1 << width):
        raise ValueError("%s code %d does not fit %d bits" % (kind, code, width))
    m = 2 * code + 1
    return m if mu else 8 * m


def decode_tone(codes, mu):
    return [decode_angle(code, kind, mu) for code, kind in zip(codes, ANGLE_KINDS)]


# Rotation arithmetic

def round_step(v):
    magnitude = (abs(v) + 1024) >> 11
    result = -magnitude if v < 0 else magnitude
    return max(Q_MIN, min(Q_MAX, result))


def givens(matrix, i, l, m, columns=(0, 1)):
    sine, cosine = sin_cos(m)
    for c in columns:
        upper, lower = matrix[i][c], matrix[l][c]
        matrix[i][c] = [round_step(cosine * upper[part] - sine * lower[part]) for part in (0, 1)]
        matrix[l][c] = [round_step(sine * upper[part] + cosine * lower[part]) for part in (0, 1)]


def phase(matrix, r, m):
    sine, cosine = sin_cos(m)
    for c in (0, 1):
        real, imag = matrix[r][c]
        matrix[r][c] = [round_step(real * cosine - imag * sine),
                        round_step(real * sine + imag * cosine)]


def reconstruct(angles, two_columns):
    """Rebuild V(r, c) as matrix[r-1][c-1] = [I, Q] from angle values m."""
    phi11, phi21, phi31, psi21, psi31, psi41 = angles[:6]
    matrix = [[[0, 0], [0, 0]] for _ in range(4)]

    if two_columns:
        phi22, phi32, psi32, psi42 = angles[6:10]

        # set column 2 from psi42
        sine, cosine = sin_cos(psi42)
        matrix[1][1] = [cosine, 0]
        matrix[3][1] = [sine, 0]

        # rotate rows 2 and 3
        givens(matrix, 1, 2, psi32)

        # apply D2
        phase(matrix, 1, phi22)
        phase(matrix, 2, phi32)

    # set column 1 from psi41, rotate column 2
    sine, cosine = sin_cos(psi41)
    matrix[0][0] = [cosine, 0]
    matrix[3][0] = [sine, 0]
    givens(matrix, 0, 3, psi41, columns=(1,))

    # rotate rows 1 and 3, then rows 1 and 2
    givens(matrix, 0, 2, psi31)
    givens(matrix, 0, 1, psi21)

    # apply D1
    phase(matrix, 0, phi11)
    phase(matrix, 1, phi21)
    phase(matrix, 2, phi31)
    return matrix


# Stored word

def pack_word(matrix):
    word = 0
    for c in range(2):
        for r in range(4):
            entry = 4 * c + r
            real, imag = matrix[r][c]
            word |= ((real & 0xFFF) | (imag & 0xFFF) << 12) << (24 * entry)
    return word


def signed12(value):
    value &= 0xFFF
    return value - 4096 if value & 0x800 else value


def unpack_word(word):
    matrix = [[None, None] for _ in range(4)]
    for c in range(2):
        for r in range(4):
            entry = (word >> (24 * (4 * c + r))) & 0xFFFFFF
            matrix[r][c] = [signed12(entry), signed12(entry >> 12)]
    return matrix


def components(word):
    return [signed12(word >> (12 * n)) for n in range(16)]


def tone_distance(new_word, old_word):
    return sum(abs(a - b) for a, b in zip(components(new_word), components(old_word)))


def tone_word(codes, mu, two_columns):
    return pack_word(reconstruct(decode_tone(codes, mu), two_columns))


# Report layout

Layout = namedtuple("Layout", "columns field_widths tone_bits body_bytes angle_words beats last_keep")


def layout(mu, two_columns):
    columns = 2 if two_columns else 1
    phi_bits, psi_bits = CODEBOOK[mu]
    count = 10 if two_columns else 6
    widths = [phi_bits if kind == PHI else psi_bits for kind in ANGLE_KINDS[:count]]
    tone_bits = sum(widths)
    angle_end = 5 + columns + TONES * tone_bits // 8
    delta_bytes = TONES * columns * 4 // 8 if mu else 0
    body = angle_end + delta_bytes
    return Layout(columns, widths, tone_bits, body, -(-angle_end // 8),
                  1 + -(-body // 8), keep_mask(body))


def keep_mask(length):
    rest = length % 8
    return (1 << rest) - 1 if rest else 0xFF


def keep_bits(keep):
    return sum(0xFF << (8 * lane) for lane in range(8) if keep >> lane & 1)


def expected_length(field):
    """Body length implied by a valid HE MIMO Control field, or None."""
    values = unpack_control(field)
    required = dict(nr_index=3, bandwidth=2, grouping=1, codebook=1, remaining=0,
                    first_segment=1, ru_start=0, ru_end=36)
    if any(values[name] != value for name, value in required.items()):
        return None
    if values["nc_index"] > 1 or values["feedback"] > 1:
        return None
    return layout(values["feedback"] == 1, values["nc_index"] == 1).body_bytes


# HE MIMO Control field

CONTROL_FIELDS = (("nc_index", 0, 3), ("nr_index", 3, 3), ("bandwidth", 6, 2),
                  ("grouping", 8, 1), ("codebook", 9, 1), ("feedback", 10, 2),
                  ("remaining", 12, 3), ("first_segment", 15, 1), ("ru_start", 16, 7),
                  ("ru_end", 23, 7), ("token", 30, 6), ("reserved", 36, 4))


def pack_control(mu, two_columns, token=0, reserved=0, **overrides):
    values = dict(nc_index=int(two_columns), nr_index=3, bandwidth=2, grouping=1,
                  codebook=1, feedback=int(mu), remaining=0, first_segment=1,
                  ru_start=0, ru_end=36, token=token, reserved=reserved)
    values.update(overrides)
    field = 0
    for name, low, width in CONTROL_FIELDS:
        field |= (values[name] & ((1 << width) - 1)) << low
    return field


def unpack_control(field):
    return {name: (field >> low) & ((1 << width) - 1) for name, low, width in CONTROL_FIELDS}


# Report encoder

Beat = namedtuple("Beat", "data keep last user idle")


def pack_angles(tones, mu, two_columns):
    widths = layout(mu, two_columns).field_widths
    stream, position = 0, 0
    for codes in tones:
        for code, width in zip(codes, widths):
            if not 0 <= code < (1 << width):
                raise ValueError("angle code %d does not fit %d bits" % (code, width))
            stream |= code << position
            position += width
    return stream.to_bytes(position // 8, "little")


def unpack_angles(body, mu, two_columns):
    shape = layout(mu, two_columns)
    start = 5 + shape.columns
    stream = int.from_bytes(bytes(body[start:start + TONES * shape.tone_bits // 8]), "little")
    tones, position = [], 0
    for _ in range(TONES):
        codes = []
        for width in shape.field_widths:
            codes.append((stream >> position) & ((1 << width) - 1))
            position += width
        tones.append(codes)
    return tones


def build_body(tones, mu, two_columns, snr=None, delta=None, token=0, reserved=0):
    shape = layout(mu, two_columns)
    body = bytearray(pack_control(mu, two_columns, token, reserved).to_bytes(5, "little"))
    body += bytes(snr if snr is not None else [0] * shape.columns)
    body += pack_angles(tones, mu, two_columns)
    if mu:
        body += bytes(delta if delta is not None else [0] * (TONES * shape.columns // 2))
    if len(body) != shape.body_bytes:
        raise ValueError("body of %d bytes, expected %d" % (len(body), shape.body_bytes))
    return body


def header_beat(aid, length, reserved=0, keep=0xFF, last=0, idle=0):
    data = (aid & 0x7FF) | (length & 0xFFF) << 16 | reserved
    return Beat(data, keep, last, 1, idle)


def body_beats(body):
    count = -(-len(body) // 8)
    beats = []
    for index in range(count):
        chunk = bytes(body[8 * index:8 * index + 8])
        keep = keep_mask(len(body)) if index == count - 1 else 0xFF
        beats.append(Beat(int.from_bytes(chunk, "little"), keep, int(index == count - 1), 0, 0))
    return beats


def build_report(aid, tones, mu, two_columns, **body_options):
    body = build_body(tones, mu, two_columns, **body_options)
    return [header_beat(aid, len(body))] + body_beats(body)


# Station table

class Station:
    def __init__(self, aid, enable=True, mu=True, two_columns=True,
                 interval=0xFFFF, lifetime=0xFFFF, threshold=0xFFFFFF):
        self.aid, self.enable, self.mu, self.two_columns = aid, enable, mu, two_columns
        self.interval, self.lifetime, self.threshold = interval, lifetime, threshold

    def cfg_word(self):
        return (self.aid & 0x7FF) | self.enable << 12 | self.mu << 13 | self.two_columns << 14

    def timing_word(self):
        return (self.interval & 0xFFFF) | (self.lifetime & 0xFFFF) << 16

    def threshold_word(self):
        return self.threshold & 0xFFFFFF


def match_station(table, aid):
    for index, station in enumerate(table):
        if station.enable and station.aid == aid:
            return index
    return None


# Receive stream parser

DROPPED, ABANDONED, COMMITTED = "dropped", "abandoned", "committed"

Parsed = namedtuple("Parsed", "entry accepted ok reason mu two_columns words")


def split_reports(beats):
    """Group beats by header. Beats ahead of the first header are discarded."""
    reports = []
    for beat in beats:
        if beat.user:
            reports.append([beat])
        elif reports:
            reports[-1].append(beat)
    return reports


def parse_report(beats, table):
    header, rest = beats[0], beats[1:]
    entry = match_station(table, header.data & 0x7FF)
    length = (header.data >> 16) & 0xFFF

    def dropped(reason):
        return Parsed(entry, False, False, reason, None, None, None)

    # checks at the header
    if entry is None:
        return dropped("unknown AID")
    if header.last:
        return dropped("header beat with tlast")
    if not rest:
        return dropped("first body beat is a header")
    field = rest[0].data & ((1 << 40) - 1)
    implied = expected_length(field)
    if implied is None:
        return dropped("HE MIMO Control field")
    if implied != length:
        return dropped("body length")

    # frame ends at tlast, later beats are discarded
    values = unpack_control(field)
    mu, two_columns = values["feedback"] == 1, values["nc_index"] == 1
    shape = layout(mu, two_columns)
    frame = []
    for beat in rest:
        frame.append(beat)
        if beat.last:
            break
    expected = shape.beats - 1

    # checks on the body
    reason = None
    if not frame[-1].last:
        reason = "cut short by a header" if len(frame) < expected else "no tlast at the end"
    elif len(frame) < expected:
        reason = "tlast early"
    elif len(frame) > expected:
        reason = "tlast late"
    if reason is None:
        for index, beat in enumerate(frame):
            want = shape.last_keep if index == expected - 1 else 0xFF
            if beat.keep != want:
                reason = "tkeep 0x%02X on body beat %d" % (beat.keep, index)
                break

    # buffer words, zero words after an early end
    words = [beat.data for beat in frame[:shape.angle_words]]
    words += [0] * (shape.angle_words - len(words))
    return Parsed(entry, True, reason is None, reason, mu, two_columns, words)


def report_tones(parsed):
    body = b"".join(word.to_bytes(8, "little") for word in parsed.words)
    return unpack_angles(body, parsed.mu, parsed.two_columns)


# Store and slots

Outcome = namedtuple("Outcome", "status entry slot total reason")


class Store:
    def __init__(self):
        self.slot = [None] * STATIONS
        self.matrix = [None] * STATIONS
        self.total = [0] * STATIONS

    def free_slot(self):
        held = {slot for slot in self.slot if slot is not None}
        return min(set(range(SLOTS)) - held)

    def change_total(self, entry, words):
        old = self.matrix[entry] or [0] * TONES
        return min(TOTAL_MAX, sum(tone_distance(new, previous) for new, previous in zip(words, old)))

    def process(self, parsed):
        if not parsed.accepted:
            return Outcome(DROPPED, parsed.entry, None, 0, parsed.reason)
        slot = self.free_slot()
        words = [tone_word(codes, parsed.mu, parsed.two_columns) for codes in report_tones(parsed)]
        total = self.change_total(parsed.entry, words)
        if not parsed.ok:
            return Outcome(ABANDONED, parsed.entry, None, 0, parsed.reason)
        self.slot[parsed.entry] = slot
        self.matrix[parsed.entry] = words
        self.total[parsed.entry] = total
        return Outcome(COMMITTED, parsed.entry, slot, total, None)


def run_stream(table, beats):
    store = Store()
    outcomes = [store.process(parse_report(report, table)) for report in split_reports(beats)]
    return outcomes, store


# Descriptors

NDPA, NDP, TRIGGER = 1, 2, 3


def descriptor_words(table, entries, token):
    """Words of one sounding round as (data, first, last), NDPA, NDP and trigger in turn."""
    entries = sorted(entries)
    mask = sum(1 << entry for entry in entries)
    station_words = []
    for entry in entries:
        station = table[entry]
        station_words.append((station.aid & 0x7FF) | station.mu << 12 | station.two_columns << 13
                             | 1 << 14 | 1 << 15 | 2 << 16 | entry << 24)
    words = []
    for kind, stations in ((NDPA, station_words), (NDP, []), (TRIGGER, station_words)):
        count = 1 + len(stations)
        header = kind | count << 8 | (token & 0x3F) << 16 | mask << 24
        descriptor = [header] + stations
        for index, data in enumerate(descriptor):
            words.append((data, int(index == 0), int(index == count - 1)))
    return words


# Register reset values

def register_reset(engines=2):
    values = {
        0x00: (engines & 3) | 11 << 4 | 12 << 8,
        0x01: 0,
        0x02: 1061,
        0x03: 100,
        0x04: 0,
        0x05: 0,
        0x08: 0, 0x09: 0, 0x0A: 0, 0x0B: 0, 0x0C: 0,
    }
    for entry in range(STATIONS):
        base = 0x10 + 4 * entry
        values[base] = 0
        values[base + 1] = 0
        values[base + 2] = 0xFFFFFF
        values[base + 3] = 15 << 24 | 1 << 29
    return values
