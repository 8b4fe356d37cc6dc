# Road-height estimator reference model

import argparse
import copy
import sys
from dataclasses import dataclass, field

SYNC_PATTERN = 0xA5C3
TYPE_FRAME = 0x01
PACKET_PAYLOAD = 20
PACKET_BEATS = 1 + PACKET_PAYLOAD

STRIP_COLUMNS = 40
PIXEL_ROW_BEATS = 20
BAND_COLUMNS = 48
BAND_ROW_BEATS = 24
BAND_SLOTS = 5
BANK_WORDS = 128
INVALID_COST = 17

FLAG_MATCH = 1
FLAG_EDGE = 2
FLAG_SATURATED = 4
FLAG_PACKET_ERROR = 8

# Census ring, bit 0 first
RING = (
    (-2, -2), (-1, -2), (0, -2), (1, -2),
    (2, -2), (2, -1), (2, 0), (2, 1),
    (2, 2), (1, 2), (0, 2), (-1, 2),
    (-2, 2), (-2, 1), (-2, 0), (-2, -1),
)

# Sub-row offset in sixteenths, row a, column b
SUBROW_TABLE = (
    (0, -8, -8, -8, -8, -8, -8, -8),
    (8, 0, -3, -4, -5, -5, -6, -6),
    (8, 3, 0, -2, -3, -3, -4, -4),
    (8, 4, 2, 0, -1, -2, -3, -3),
    (8, 5, 3, 1, 0, -1, -2, -2),
    (8, 5, 3, 2, 1, 0, -1, -1),
    (8, 6, 4, 3, 2, 1, 0, -1),
    (8, 6, 4, 3, 2, 1, 1, 0),
)


# Arithmetic helpers

def rnd(x, k):
    return (x + (1 << (k - 1))) >> k


def sat(x, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    value = min(max(x, low), high)
    return value, value != x


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# Sizes of one search half-range

@dataclass(frozen=True)
class Sizes:
    half_range: int = 3

    def __post_init__(self):
        if self.half_range not in (2, 3, 4):
            raise ValueError(f"search half-range {self.half_range} is not 2, 3 or 4")

    @property
    def candidates(self):
        return 2 * self.half_range + 1

    @property
    def banks(self):
        return 2 * self.half_range + 2

    @property
    def band_rows(self):
        return BAND_SLOTS * self.banks

    @property
    def window_half(self):
        return (self.band_rows - 2) // 2


# Coefficient set, reset values

@dataclass
class Coefficients:
    strips: int = 1
    rows: int = 8
    band_offset: int = 0
    h00: int = 16384
    h01: int = 0
    h02: int = 0
    h10: int = 0
    h11: int = 16384
    h12: int = 0
    h20: int = 0
    h21: int = 0
    h22: int = 16384
    ex: int = 0
    ey: int = 0
    kscale: int = 4096
    hscale: int = 4096
    gain: list = field(default_factory=lambda: [128] * 16)
    conf_min: int = 64
    oa: int = 0
    oja: int = 0
    ob: int = 0
    ojb: int = 0

    @property
    def width(self):
        return STRIP_COLUMNS * self.strips

    @property
    def frame_beats(self):
        return self.strips * 2 * self.rows * PIXEL_ROW_BEATS


# Packets

@dataclass
class Frame:
    index: int
    coefficients: Coefficients
    packet_error: bool
    first_beat: int
    pixels: list = field(default_factory=list)


@dataclass
class PacketEvent:
    beat: int
    kind: str
    error: bool


def header_word(packet_type=TYPE_FRAME, length=PACKET_PAYLOAD):
    return (SYNC_PATTERN << 16) | ((packet_type & 0xFF) << 8) | (length & 0xFF)


def geometry_word(strips, rows, band_offset):
    return (strips & 0x1F) | ((rows & 0x1FF) << 8) | ((band_offset & 0x1F) << 24)


def frame_packet(co, junk=None):
    """Header and 20 payload beats carrying co. junk(mask) gives bits for the ignored positions."""
    fill = junk or (lambda mask: 0)
    u16 = lambda value: value & 0xFFFF
    pair = lambda low, high: u16(low) | (u16(high) << 16)
    payload = [
        geometry_word(co.strips, co.rows, co.band_offset) | fill(0xE0FE00E0),
        pair(co.h00, co.h01),
        pair(co.h10, co.h11),
        (co.h02 & 0xFFFFFF) | fill(0xFF000000),
        (co.h12 & 0xFFFFFF) | fill(0xFF000000),
        pair(co.h20, co.h21),
        u16(co.h22) | fill(0xFFFF0000),
        pair(co.ex, co.ey),
        pair(co.kscale, co.hscale),
    ]
    payload += [(co.gain[2 * i] & 0x1FF) | ((co.gain[2 * i + 1] & 0x1FF) << 16) | fill(0xFE00FE00)
                for i in range(8)]
    payload += [
        (co.conf_min & 0xFF) | fill(0xFFFFFF00),
        pair(co.oa, co.oja),
        pair(co.ob, co.ojb),
    ]
    return [header_word()] + payload


def geometry_in_range(beat):
    strips = beat & 0x1F
    rows = (beat >> 8) & 0x1FF
    offset = signed(beat >> 24, 5)
    return 1 <= strips <= 16 and rows >= 8 and offset != -16


def packet_fault(header, geometry):
    """Fault of a packet from its header and payload beat 0, or None for a good packet."""
    if (header >> 16) & 0xFFFF != SYNC_PATTERN:
        return "bad sync"
    if (header >> 8) & 0xFF != TYPE_FRAME:
        return "wrong type"
    if header & 0xFF != PACKET_PAYLOAD:
        return "wrong length"
    if not geometry_in_range(geometry):
        return "geometry out of range"
    return None


def write_payload(shadow, index, beat):
    """Write payload beat index (0 to 19) of a good packet into the shadow set."""
    low16 = signed(beat, 16)
    high16 = signed(beat >> 16, 16)
    if index == 0:
        shadow.strips = beat & 0x1F
        shadow.rows = (beat >> 8) & 0x1FF
        shadow.band_offset = signed(beat >> 24, 5)
    elif index == 1:
        shadow.h00, shadow.h01 = low16, high16
    elif index == 2:
        shadow.h10, shadow.h11 = low16, high16
    elif index == 3:
        shadow.h02 = signed(beat, 24)
    elif index == 4:
        shadow.h12 = signed(beat, 24)
    elif index == 5:
        shadow.h20, shadow.h21 = low16, high16
    elif index == 6:
        shadow.h22 = low16
    elif index == 7:
        shadow.ex, shadow.ey = low16, high16
    elif index == 8:
        shadow.kscale = beat & 0xFFFF
        shadow.hscale = (beat >> 16) & 0xFFFF
    elif index <= 16:
        shadow.gain[2 * (index - 9)] = beat & 0x1FF
        shadow.gain[2 * (index - 9) + 1] = (beat >> 16) & 0x1FF
    elif index == 17:
        shadow.conf_min = beat & 0xFF
    elif index == 18:
        shadow.oa, shadow.oja = low16, high16
    elif index == 19:
        shadow.ob, shadow.ojb = low16, high16
    else:
        raise ValueError(f"payload beat {index} is past the packet")


def parse_luma(luma):
    """Split a luma stream from reset into frames. Returns (frames, events).

    A stream whose first packet is bad stops: it gives no frame, and its last
    event is "stopped" at the beat of that packet.
    """
    shadow = Coefficients()
    good_taken = False
    frames = []
    events = []
    position = 0

    while position + PACKET_BEATS <= len(luma):
        header = luma[position]
        payload = luma[position + 1:position + PACKET_BEATS]
        fault = packet_fault(header, payload[0])

        # load the shadow set from a good packet only
        if fault is None:
            for index, beat in enumerate(payload):
                write_payload(shadow, index, beat)
            good_taken = True
            events.append(PacketEvent(position, "good", False))
        else:
            events.append(PacketEvent(position, fault, True))
            if not good_taken:
                events.append(PacketEvent(position, "stopped", False))
                break

        # count the frame's pixels with the shadow set
        first = position + PACKET_BEATS
        co = copy.deepcopy(shadow)
        frames.append(Frame(len(frames), co, fault is not None, first,
                            luma[first:first + co.frame_beats]))
        position = first + co.frame_beats

    return frames, events


# Grid and census

def strip_grid(frame, strip):
    """Grid values of one strip, g[y][xl]. Pixels not yet received read as 0."""
    rows = frame.coefficients.rows
    strip_first = strip * 2 * rows * PIXEL_ROW_BEATS
    pixels = frame.pixels

    def pixel(row, column):
        index = strip_first + row * PIXEL_ROW_BEATS + column // 4
        if index >= len(pixels):
            return 0
        return (pixels[index] >> (8 * (column % 4))) & 0xFF

    grid = []
    for y in range(rows):
        line = []
        for xl in range(STRIP_COLUMNS):
            total = (pixel(2 * y, 2 * xl) + pixel(2 * y, 2 * xl + 1)
                     + pixel(2 * y + 1, 2 * xl) + pixel(2 * y + 1, 2 * xl + 1))
            line.append(rnd(total, 2))
        grid.append(line)
    return grid


def census_code(grid, xl, y):
    """Census of grid point (xl, y) of a strip grid. Returns (code, edge)."""
    rows = len(grid)
    centre = grid[y][xl]
    code = 0
    for bit, (dx, dy) in enumerate(RING):
        column = min(max(xl + dx, 0), STRIP_COLUMNS - 1)
        row = min(max(y + dy, 0), rows - 1)
        if grid[row][column] > centre:
            code |= 1 << bit
    edge = xl < 2 or xl > STRIP_COLUMNS - 3 or y < 2 or y > rows - 3
    return code, edge


# Warp

@dataclass
class Warp:
    u: int
    v: int
    wraw: int
    wq: int
    valid: bool
    saturated: bool
    rw: int = None
    xw: int = None
    yw: int = None
    yi: int = None
    d: int = None
    dmag: int = None
    rd: int = None
    rds: int = None
    slope: int = None


def reciprocal_w(wq):
    return (1 << 28) // wq


def reciprocal_d(dmag):
    return (1 << 20) // dmag


def warp_point(co, x, y):
    """Warp of frame grid point (x, y) with coefficient set co."""
    u = co.h00 * x + co.h01 * y + co.h02
    v = co.h10 * x + co.h11 * y + co.h12
    wraw = co.h20 * x + co.h21 * y + co.h22 * 1024
    wq = rnd(wraw, 10)
    if not 4096 <= wq <= 65535:
        return Warp(u, v, wraw, wq, valid=False, saturated=True)

    # position in sixteenths
    rw = reciprocal_w(wq)
    xw, xw_sat = sat(rnd(u * rw, 24), 16)
    yw, yw_sat = sat(rnd(v * rw, 24), 16)
    yi = rnd(yw, 4)

    # row distance to the epipole
    d = yw - co.ey
    dmag = min(max(abs(d), 1), 65535)
    rd = reciprocal_d(dmag)
    rds = -rd if d < 0 else rd

    # epipolar slope
    slope, slope_sat = sat(rnd((xw - co.ex) * rds, 12), 12)

    return Warp(u, v, wraw, wq, True, xw_sat or yw_sat or slope_sat,
                rw, xw, yw, yi, d, dmag, rd, rds, slope)


# Band columns

def column_offset(co, strip, row):
    """Band column offset c(j, r) in whole grid columns."""
    a = co.oa + strip * co.oja
    b = co.ob + strip * co.ojb
    return sat(rnd((a << 8) + row * b, 14), 8)[0]


def band_first_column(co, strip, row):
    return STRIP_COLUMNS * strip - 4 + column_offset(co, strip, row)


def band_column(co, strip, row, column):
    return column - band_first_column(co, strip, row)


def band_row_columns(co, strip, row):
    """Frame columns of one band row, band column 0 first."""
    first = band_first_column(co, strip, row)
    return list(range(first, first + BAND_COLUMNS))


def band_row(co, strip, row, entry):
    """The 24 prev beats of one band row. entry(column) gives the entry of a frame column."""
    words = [entry(column) for column in band_row_columns(co, strip, row)]
    return [words[2 * i] | (words[2 * i + 1] << 32) for i in range(BAND_ROW_BEATS)]


# Candidates

@dataclass
class Candidate:
    k: int
    row: int
    column: int
    valid: bool
    band_column: int = None


def band_window(co, sizes, y):
    return y + co.band_offset - sizes.window_half, y + co.band_offset + sizes.window_half


def candidates(co, sizes, warp, strip, y):
    """Candidates k = -H to H of a point in strip strip, row y."""
    result = []
    window_low, window_high = band_window(co, sizes, y)
    for k in range(-sizes.half_range, sizes.half_range + 1):
        if not warp.valid:
            result.append(Candidate(k, None, None, False))
            continue
        row = warp.yi + k
        column = rnd(16 * warp.xw + k * warp.slope, 8)
        in_band = None
        if 0 <= row <= co.rows - 1:
            in_band = band_column(co, strip, row, column)
        valid = (in_band is not None
                 and window_low <= row <= window_high
                 and 0 <= column <= co.width - 1
                 and 0 <= in_band <= BAND_COLUMNS - 1)
        result.append(Candidate(k, row, column, valid, in_band))
    return result


# Band storage

def running_count(base, row):
    return base + row


def band_location(count, column_in_band, sizes):
    """Bank, slot, word address and half (0 low, 1 high) of one band entry."""
    bank = count % sizes.banks
    slot = (count // sizes.banks) % BAND_SLOTS
    address = BAND_ROW_BEATS * slot + column_in_band // 2
    return bank, slot, address, column_in_band % 2


class BandStore:
    """Banks filled from the previous-band stream by running row count."""

    def __init__(self, sizes, prev):
        self.sizes = sizes
        self.prev = prev
        self.memory = [[None] * BANK_WORDS for _ in range(sizes.banks)]
        self.tag = [[None] * BAND_SLOTS for _ in range(sizes.banks)]
        self.rows_written = 0

    def resident(self, count):
        return BAND_ROW_BEATS * (count + 1) <= len(self.prev)

    def fill(self, count, floor):
        # write rows up to count, each only once retirement accepts it
        while self.rows_written <= count:
            n = self.rows_written
            if n > floor + self.sizes.band_rows - 1:
                raise AssertionError(f"band row {n} written past retirement floor {floor}")
            bank, slot, _, _ = band_location(n, 0, self.sizes)
            for i in range(BAND_ROW_BEATS):
                self.memory[bank][BAND_ROW_BEATS * slot + i] = self.prev[BAND_ROW_BEATS * n + i]
            self.tag[bank][slot] = n
            self.rows_written += 1

    def read(self, count, column_in_band):
        bank, slot, address, half = band_location(count, column_in_band, self.sizes)
        if self.tag[bank][slot] != count:
            raise AssertionError(f"band row {count} not resident (slot holds {self.tag[bank][slot]})")
        word = self.memory[bank][address]
        return (word >> (32 * half)) & 0xFFFFFFFF


def entry_fields(entry):
    """Census, ratio r and weight w of a band entry."""
    return (entry >> 16) & 0xFFFF, signed(entry >> 4, 12), entry & 0xF


# Search

@dataclass
class Search:
    costs: list
    match: bool
    kb: int = None
    c0: int = None
    cm: int = None
    cp: int = None
    a: int = None
    b: int = None
    t: int = None
    p: int = None
    c2: int = None
    conf: int = 0


def subrow_offset(a, b):
    return SUBROW_TABLE[a][b]


def search(census, prev_census, half_range):
    """Search over candidate census codes, k = -H to H (None where invalid).

    A point whose candidate 0 is invalid has no match, whatever the others hold.
    """
    ks = range(-half_range, half_range + 1)
    costs = []
    for code in prev_census:
        costs.append(INVALID_COST if code is None else bin(census ^ code).count("1"))
    if prev_census[half_range] is None:
        return Search(costs, False)

    def cost(k):
        if k < -half_range or k > half_range:
            return INVALID_COST
        return costs[k + half_range]

    kb = min(ks, key=lambda k: (cost(k), abs(k), k))
    c0 = cost(kb)

    # sub-row offset and parallax
    cm = cost(kb - 1)
    cp = cost(kb + 1)
    a = min(cm - c0, 7)
    b = min(cp - c0, 7)
    t = subrow_offset(a, b)
    p = 16 * kb + t

    # confidence from the runner-up
    c2 = min(cost(k) for k in ks if k != kb)
    conf = 8 * (16 - c0) + 8 * min(c2 - c0, 15)
    return Search(costs, True, kb, c0, cm, cp, a, b, t, p, c2, conf)


# Triangulation, filter and height

def triangulate(p, rds, kscale):
    return sat(rnd(p * rds * kscale, 22), 12)


@dataclass
class FilterResult:
    geff: int
    r1: int
    w1: int
    saturated: bool


def filter_update(m, r0, w0, conf, gain, conf_min):
    geff = (min(gain[w0], 256) * conf + 128) >> 8
    r1, r1_sat = sat(r0 + rnd((m - r0) * geff, 8), 12)
    if conf >= conf_min:
        w1 = min(w0 + 1, 15)
    else:
        w1 = max(w0 - 1, 0)
    return FilterResult(geff, r1, w1, r1_sat)


def height(r1, rds, hscale):
    return sat(rnd(r1 * rds * hscale, 21), 16)


# Result word

def pack_result(h, conf, flags, census, r1, w1):
    return ((unsigned(h, 16) << 48) | (conf << 40) | (flags << 32)
            | (census << 16) | (unsigned(r1, 12) << 4) | w1)


def unpack_result(word):
    return {
        "h": signed(word >> 48, 16),
        "conf": (word >> 40) & 0xFF,
        "flags": (word >> 32) & 0xFF,
        "census": (word >> 16) & 0xFFFF,
        "r1": signed(word >> 4, 12),
        "w1": word & 0xF,
    }


# One point

@dataclass
class PointResult:
    word: int
    c_index: int = None
    b_index: int = None
    frame: int = None
    strip: int = None
    x: int = None
    y: int = None
    census: int = 0
    edge: bool = False
    warp: Warp = None
    search: Search = None
    m: int = None
    filter: FilterResult = None
    h: int = 0
    saturated: bool = False
    packet_error: bool = False

    @property
    def match(self):
        return self.search is not None and self.search.match


def process_point(co, sizes, strip, xl, y, grid, read_entry, packet_error=False):
    """Result of point (xl, y) of strip strip. read_entry(row, column) gives a band entry."""
    x = STRIP_COLUMNS * strip + xl
    census, edge = census_code(grid, xl, y)
    warp = warp_point(co, x, y)
    cands = candidates(co, sizes, warp, strip, y)

    # candidate entries
    entries = [read_entry(c.row, c.column) if c.valid else None for c in cands]
    prev_census = [None if e is None else entry_fields(e)[0] for e in entries]
    found = search(census, prev_census, sizes.half_range)

    saturated = warp.saturated
    m = None
    update = None
    h = 0
    if found.match:
        # triangulate, filter and convert the best candidate
        _, r0, w0 = entry_fields(entries[found.kb + sizes.half_range])
        m, m_sat = triangulate(found.p, warp.rds, co.kscale)
        update = filter_update(m, r0, w0, found.conf, co.gain, co.conf_min)
        h, h_sat = height(update.r1, warp.rds, co.hscale)
        saturated = saturated or m_sat or update.saturated or h_sat
        conf, r1, w1 = found.conf, update.r1, update.w1
    else:
        conf, r1, w1 = 0, 0, 0

    flags = ((FLAG_MATCH if found.match else 0) | (FLAG_EDGE if edge else 0)
             | (FLAG_SATURATED if saturated else 0)
             | (FLAG_PACKET_ERROR if packet_error else 0))
    word = pack_result(h, conf, flags, census, r1, w1)
    return PointResult(word, strip=strip, x=x, y=y, census=census, edge=edge, warp=warp,
                       search=found, m=m, filter=update, h=h, saturated=saturated,
                       packet_error=packet_error)


# Schedule indices

def census_beat(frame, strip, xl, y):
    """Luma beat index that completes the census window of a point."""
    rows = frame.coefficients.rows
    pixel_row = 2 * min(y + 2, rows - 1) + 1
    beat = min(xl + 2, STRIP_COLUMNS - 1) // 2
    return frame.first_beat + (strip * 2 * rows + pixel_row) * PIXEL_ROW_BEATS + beat


def residency_count(co, sizes, base, y):
    return base + min(co.rows - 1, y + co.band_offset + sizes.window_half)


def retirement_floor(co, sizes, base, y):
    return base + max(0, y + co.band_offset - sizes.window_half)


def band_beat(count):
    """Prev beat index of the last beat of band row count (-1 when no row is needed)."""
    return BAND_ROW_BEATS * count + BAND_ROW_BEATS - 1 if count >= 0 else -1


# Whole stream

def run_stream(luma, prev, half_range=3):
    """Results of a luma and a prev stream from reset, in output order.

    Points are produced while their census window and band rows are in the
    streams given; the first point that lacks either ends the list.
    """
    sizes = Sizes(half_range)
    frames, _ = parse_luma(luma)
    band = BandStore(sizes, prev)
    results = []
    base = 0

    for frame in frames:
        co = frame.coefficients
        for strip in range(co.strips):
            grid = strip_grid(frame, strip)

            def read_entry(row, column, strip_base=base, strip=strip, co=co):
                return band.read(running_count(strip_base, row), band_column(co, strip, row, column))

            for y in range(co.rows):
                count = residency_count(co, sizes, base, y)
                for xl in range(STRIP_COLUMNS):
                    c_index = census_beat(frame, strip, xl, y)
                    if c_index >= len(luma) or not band.resident(count):
                        return results
                    band.fill(count, retirement_floor(co, sizes, base, y))
                    point = process_point(co, sizes, strip, xl, y, grid, read_entry,
                                          frame.packet_error)
                    point.c_index = c_index
                    point.b_index = band_beat(count)
                    point.frame = frame.index
                    results.append(point)
            base += co.rows
    return results


# Hex files

def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on a luma and a prev stream.")
    parser.add_argument("luma", help="luma beats, 32-bit hex per line")
    parser.add_argument("prev", help="prev beats, 64-bit hex per line")
    parser.add_argument("--half-range", type=int, default=3, help="SEARCH_HALF_RANGE (2 to 4)")
    args = parser.parse_args()

    results = run_stream(read_hex(args.luma), read_hex(args.prev), args.half_range)
    for point in results:
        b_index = point.b_index & 0xFFFFFFFF
        sys.stdout.write(f"{point.word:016x}{point.c_index:08x}{b_index:08x}\n")


if __name__ == "__main__":
    main()
