# ----------------------------------------------------------------------------
# wce_model.py  Bit-exact reference model of the engine
# ----------------------------------------------------------------------------

import copy
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes and limits
# ----------------------------------------------------------------------------

# Slot count of each level
LEVELS = {"wce": 12, "wce_s16": 16}

LINE_PIXELS  = 2048
LINE_BEATS   = 1024
WINDOW       = 16
FOOTPRINT    = 17
VEC_MIN      = -131072
VEC_MAX      = 131071
Q_LIMIT      = 32768
OFFSET_LIMIT = 128
SUM_MASK     = 0xFFFFFFFF
MZERO_MAX    = (1 << 21) - 1
PIXEL_MAX    = 4095
PSF_TAPS     = 64


def sat18(value):
    return max(VEC_MIN, min(VEC_MAX, value))


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

@dataclass
class Config:
    frame_lines:  int = 64
    coadd_frames: int = 1
    cat_count:    int = 0
    threshold:    int = 0
    focal:        int = 2048
    center_x:     int = 0x4000
    center_y:     int = 0x4000
    miss_limit:   int = 4


# ----------------------------------------------------------------------------
# Catalog entries
# ----------------------------------------------------------------------------

@dataclass
class Entry:
    vx:  int
    vy:  int
    vz:  int
    mag: int

    def pack(self):
        return ((self.vx & 0x3FFFF)
                | (self.vy & 0x3FFFF) << 18
                | (self.vz & 0x3FFFF) << 36
                | (self.mag & 0x3FF) << 54)


# ----------------------------------------------------------------------------
# Predictor
# ----------------------------------------------------------------------------

def rotate(attitude, vector):
    return [sat18((attitude[3 * j] * vector[0]
                   + attitude[3 * j + 1] * vector[1]
                   + attitude[3 * j + 2] * vector[2]) >> 17)
            for j in range(3)]


def project(config, rotated):
    r0, r1, r2 = rotated
    if r2 <= 0:
        return None
    qx = (16 * config.focal * abs(r0)) // r2
    qy = (16 * config.focal * abs(r1)) // r2
    if qx >= Q_LIMIT or qy >= Q_LIMIT:
        return None
    px = config.center_x + (qx if r0 >= 0 else -qx)
    py = config.center_y + (qy if r1 >= 0 else -qy)
    return px, py


def predict(config, attitude, entry):
    return project(config, rotate(attitude, (entry.vx, entry.vy, entry.vz)))


def in_view(config, position):
    px, py = position
    return 0 <= px < Q_LIMIT and 0 <= py < 16 * config.frame_lines


@dataclass
class Prediction:
    positions: dict
    brightest: list


def scan(config, attitude, catalog, slots):
    positions = {}
    candidates = []
    for index in range(min(config.cat_count, len(catalog))):
        entry = catalog[index]
        position = predict(config, attitude, entry)
        if position is None:
            continue
        positions[index] = position
        if in_view(config, position):
            candidates.append((entry.mag, index))
    candidates.sort()
    return Prediction(positions, [index for _, index in candidates[:slots]])


# ----------------------------------------------------------------------------
# Scheduler state
# ----------------------------------------------------------------------------

@dataclass
class Slot:
    occupied: bool = False
    index:    int = 0
    cur:      tuple = (0, 0)
    prev:     tuple = (0, 0)
    miss:     int = 0
    new:      bool = False


@dataclass
class TableEntry:
    slot: int
    x0:   int
    y0:   int
    fx:   int
    fy:   int


@dataclass
class Table:
    entries:  list = field(default_factory=list)
    occupied: set = field(default_factory=set)
    settle:   bool = False
    slots:    list = None
    offsets:  list = None


def window(config, position, offset):
    pos_x = position[0] + offset[0]
    pos_y = position[1] + offset[1]
    x0 = (pos_x >> 4) - 8
    y0 = (pos_y >> 4) - 8
    entry = (x0, y0, pos_x & 15, pos_y & 15)
    inside = (x0 >= 0 and x0 + 16 <= LINE_PIXELS - 1
              and y0 >= 0 and y0 + 16 <= config.frame_lines - 1)
    return entry, inside


def build_table(config, slots, offsets, positions):
    entries = []
    occupied = set()
    for number, slot in enumerate(slots):
        if not slot.occupied:
            continue
        occupied.add(number)
        if slot.index not in positions:
            continue
        (x0, y0, fx, fy), inside = window(config, positions[slot.index], offsets[number])
        if inside:
            entries.append(TableEntry(number, x0, y0, fx, fy))
    entries.sort(key=lambda entry: (entry.y0, entry.slot))
    return Table(entries, occupied)


def settle(config, slots, records, prediction):
    settled = copy.deepcopy(slots)
    offsets = [slot.cur for slot in slots]
    cut = records is not None and any(record.cut for record in records)

    # Kept slots
    for number, slot in enumerate(settled):
        if not slot.occupied:
            continue
        record = records[number] if records is not None else None
        if slot.new:
            pass
        elif record is not None and record.valid:
            offsets[number] = (clamp(slot.prev[0] + record.cx - 128, -OFFSET_LIMIT, OFFSET_LIMIT),
                               clamp(slot.prev[1] + record.cy - 128, -OFFSET_LIMIT, OFFSET_LIMIT))
            slot.miss = 0
        else:
            # A readout cut by memory BIST measured nothing, so no slot counts a
            # miss there. A count already at a lowered MISS_LIMIT still releases.
            if not cut:
                slot.miss += 1
            if config.miss_limit != 0 and slot.miss >= config.miss_limit:
                slot.occupied = False
                slot.miss = 0
                offsets[number] = (0, 0)
        slot.new = False

    # Fill from the brightest-N list
    held = {slot.index for slot in settled if slot.occupied}
    for index in prediction.brightest:
        if index in held:
            continue
        free = [number for number, slot in enumerate(settled) if not slot.occupied]
        if not free:
            break
        slot = settled[free[0]]
        slot.occupied = True
        slot.index = index
        slot.miss = 0
        slot.new = True
        offsets[free[0]] = (0, 0)
        held.add(index)

    table = build_table(config, settled, offsets, prediction.positions)
    table.settle = True
    table.slots = settled
    table.offsets = offsets
    return table


# ----------------------------------------------------------------------------
# Sensor image
# ----------------------------------------------------------------------------

@dataclass
class Star:
    sx:  int
    sy:  int
    amp: int


def image(frame_lines, background, stars, psf):
    light = [[0] * LINE_PIXELS for _ in range(frame_lines)]
    for star in stars:
        for y in range(frame_lines):
            dy = abs(16 * y - star.sy)
            if dy >= PSF_TAPS:
                continue
            row = light[y]
            for x in range(max(0, (star.sx - PSF_TAPS) // 16), min(LINE_PIXELS, (star.sx + PSF_TAPS) // 16 + 2)):
                dx = abs(16 * x - star.sx)
                if dx >= PSF_TAPS:
                    continue
                row[x] += (star.amp * psf[dx] * psf[dy]) >> 16
    return [[min(PIXEL_MAX, background + value) for value in row] for row in light]


# ----------------------------------------------------------------------------
# Cutter, shifter and accumulator
# ----------------------------------------------------------------------------

def weights(fx, fy):
    return ((16 - fx) * (16 - fy), fx * (16 - fy), (16 - fx) * fy, fx * fy)


def bilinear(fx, fy, p00, p01, p10, p11):
    w00, w01, w10, w11 = weights(fx, fy)
    return w00 * p00 + w01 * p01 + w10 * p10 + w11 * p11


def owners(table):
    owner = {}
    for order, entry in enumerate(table.entries):
        for row in range(entry.y0, entry.y0 + FOOTPRINT):
            for column in range(entry.x0, entry.x0 + FOOTPRINT):
                owner.setdefault((row, column), order)
    return owner


def accumulate(table, pixels, lines_sent, sums):
    owner = owners(table)
    formed = {}
    for order, entry in enumerate(table.entries):
        count = 0
        block = sums[entry.slot]
        for wy in range(WINDOW):
            row = entry.y0 + wy
            if row + 1 >= lines_sent:
                break
            for wx in range(WINDOW):
                column = entry.x0 + wx
                if (owner[(row, column)] != order or owner[(row, column + 1)] != order
                        or owner[(row + 1, column)] != order or owner[(row + 1, column + 1)] != order):
                    continue
                out = bilinear(entry.fx, entry.fy,
                               pixels[row][column], pixels[row][column + 1],
                               pixels[row + 1][column], pixels[row + 1][column + 1])
                block[wy][wx] = (block[wy][wx] + out) & SUM_MASK
                count += 1
        formed[entry.slot] = count
    return formed


def empty_set(slots):
    return [[[0] * WINDOW for _ in range(WINDOW)] for _ in range(slots)]


# ----------------------------------------------------------------------------
# Centroid unit and records
# ----------------------------------------------------------------------------

@dataclass
class Record:
    cx:      int = 0
    cy:      int = 0
    valid:   bool = False
    edge:    bool = False
    overlap: bool = False
    stream:  bool = False
    low:     bool = False
    outside: bool = False
    empty:   bool = False
    dropped: bool = False
    mzero:   int = 0
    slot:    int = 0
    index:   int = 0
    period:  int = 0

    def pack(self):
        return ((self.cx & 0xFF)
                | (self.cy & 0xFF) << 8
                | int(self.valid) << 16
                | int(self.edge) << 17
                | int(self.overlap) << 18
                | int(self.stream) << 19
                | int(self.low) << 20
                | int(self.outside) << 21
                | int(self.empty) << 22
                | int(self.dropped) << 23
                | (self.mzero & MZERO_MAX) << 24
                | (self.slot & 0xF) << 45
                | (self.index & 0x1FF) << 49
                | (self.period & 0x3F) << 58)

    @property
    def cut(self):
        return not (self.valid or self.edge or self.overlap or self.stream
                    or self.low or self.outside or self.empty)


def unpack(word):
    return Record(cx=word & 0xFF, cy=(word >> 8) & 0xFF,
                  valid=bool(word >> 16 & 1), edge=bool(word >> 17 & 1),
                  overlap=bool(word >> 18 & 1), stream=bool(word >> 19 & 1),
                  low=bool(word >> 20 & 1), outside=bool(word >> 21 & 1),
                  empty=bool(word >> 22 & 1), dropped=bool(word >> 23 & 1),
                  mzero=(word >> 24) & MZERO_MAX, slot=(word >> 45) & 0xF,
                  index=(word >> 49) & 0x1FF, period=(word >> 58) & 0x3F)


def moments(block):
    total = first_x = first_y = border = 0
    for wy in range(WINDOW):
        for wx in range(WINDOW):
            value = block[wy][wx]
            total += value
            first_x += wx * value
            first_y += wy * value
            if wy in (0, WINDOW - 1) or wx in (0, WINDOW - 1):
                border += value
    m0 = 60 * total - 256 * border
    mx = 60 * first_x - 1920 * border
    my = 60 * first_y - 1920 * border
    return m0, mx, my


def centroid(block, threshold):
    m0, mx, my = moments(block)
    low = m0 <= 60 * threshold
    if low:
        cx = cy = 0
        outside = False
    else:
        cx = clamp((16 * mx) // m0, 0, 255)
        cy = clamp((16 * my) // m0, 0, 255)
        outside = mx < 0 or mx >= 16 * m0 or my < 0 or my >= 16 * m0
    mzero = 0 if m0 <= 0 else min(m0 // 256, MZERO_MAX)
    return cx, cy, low, outside, mzero


def make_record(slot, occupied, index, block, threshold, edge, overlap, stream, dropped, period):
    record = Record(slot=slot, stream=stream, dropped=dropped, period=period & 0x3F)
    if not occupied:
        record.empty = True
        return record
    record.cx, record.cy, record.low, record.outside, record.mzero = centroid(block, threshold)
    record.index = index
    record.edge = edge
    record.overlap = overlap
    record.valid = not (edge or overlap or stream or record.low or record.outside)
    return record


def cut_record(record):
    # CX, CY and MZERO of a cut record hold no measurement and are left at 0
    return Record(dropped=record.dropped, slot=record.slot, index=record.index,
                  period=record.period)


def cut_readout(records, first):
    if first is None:
        return list(records)
    return [cut_record(record) if record.slot >= first else record for record in records]


# ----------------------------------------------------------------------------
# Frame description
# ----------------------------------------------------------------------------

@dataclass
class Frame:
    stars:      list = field(default_factory=list)
    background: int = 0
    hblank:     int = 0
    vblank:     int = 4
    lines:      int = None
    commit:     list = None
    held:       bool = False
    late:       bool = False


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

@dataclass
class BlockedScan:
    prediction: Prediction
    discard:    bool = False


class Engine:

    def __init__(self, config, catalog, psf, slot_count):
        self.config = config
        self.catalog = catalog
        self.psf = psf
        self.slot_count = slot_count

        # Scheduler and cutter
        self.slots = [Slot() for _ in range(slot_count)]
        self.table = Table()
        self.shadow = None
        self.blocked = None
        self.pending = None

        # Accumulator sets
        self.sums = [empty_set(slot_count), empty_set(slot_count)]
        self.active = 0

        # Period state
        self.frame_count = 0
        self.swap_pending = False
        self.readout_busy = False
        self.readout = None
        self.readout_first = 0
        self.latest = None
        self.snapshot = [(False, 0)] * slot_count
        self.edge = [False] * slot_count
        self.overlap = [False] * slot_count
        self.stream = False
        self.dropped = False
        self.next_dropped = False
        self.next_stream = False

        # Counters and status
        self.periods = 0
        self.dropped_frames = 0
        self.beats = 0
        self.table_late = False
        self.overrun = False
        self.stream_err = False
        self.commit_lost = False
        self.bist_cut = False
        self.swap_cut = False
        self.catalog_valid = True

        self.records = []
        self.frames = 0

    # ------------------------------------------------------------------------
    # Scans
    # ------------------------------------------------------------------------

    def plain_table(self, prediction):
        return build_table(self.config, self.slots, [slot.cur for slot in self.slots],
                           prediction.positions)

    def commit(self, attitude, late=False):
        if self.blocked is not None or not self.catalog_valid:
            self.commit_lost = True
            return
        prediction = scan(self.config, attitude, self.catalog, self.slot_count)
        settling = self.swap_pending or self.frame_count == self.config.coadd_frames - 1
        if late:
            # The table is completed only after this frame ends
            if settling:
                raise ValueError("a late commit is modelled only for a plain scan")
            self.pending = self.plain_table(prediction)
        elif settling and self.readout_busy:
            self.blocked = BlockedScan(prediction)
        elif settling:
            self.shadow = settle(self.config, self.slots, self.latest, prediction)
        else:
            self.shadow = self.plain_table(prediction)

    def finish_readout(self):
        self.readout_busy = False
        self.latest = self.readout
        if self.blocked is not None:
            blocked = self.blocked
            self.blocked = None
            if not blocked.discard:
                self.shadow = settle(self.config, self.slots, self.latest, blocked.prediction)

    # ------------------------------------------------------------------------
    # Period end
    # ------------------------------------------------------------------------

    def swap(self):
        finished = self.sums[self.active]
        number = self.periods
        self.periods += 1
        records = []
        for slot in range(self.slot_count):
            occupied, index = self.snapshot[slot]
            records.append(make_record(slot, occupied, index, finished[slot],
                                       self.config.threshold, self.edge[slot],
                                       self.overlap[slot], self.stream, self.dropped,
                                       number))
        if self.swap_cut:
            records = cut_readout(records, 0)
            self.bist_cut = True
            self.swap_cut = False
        self.sums[self.active] = empty_set(self.slot_count)
        self.active ^= 1
        self.readout = records
        self.readout_busy = True
        self.readout_first = len(self.records)
        self.records.extend(records)

        # Next period flags
        self.edge = [False] * self.slot_count
        self.overlap = [False] * self.slot_count
        self.stream = self.next_stream
        self.dropped = self.next_dropped
        self.next_stream = False
        self.next_dropped = False

    def keep_slots(self):
        # Slots kept over a boundary without a settle table are no longer new
        for slot in self.slots:
            slot.prev = slot.cur
            slot.new = False

    def hand_over(self, boundary):
        if self.shadow is not None:
            table = self.shadow
            self.shadow = None
            self.table = table
            if table.settle:
                for number, slot in enumerate(table.slots):
                    slot.prev = self.slots[number].cur
                    slot.cur = table.offsets[number] if slot.occupied else (0, 0)
                self.slots = table.slots
            elif boundary:
                self.keep_slots()
            return
        self.table_late = True
        if boundary:
            self.keep_slots()
            if self.blocked is not None:
                self.blocked.discard = True

    # ------------------------------------------------------------------------
    # Memory BIST
    # ------------------------------------------------------------------------

    def bist(self, first_cut=None):
        # Memory BIST between frames. first_cut is the first slot of the
        # readout in progress whose sums the BIST takes, None if it takes none.
        if self.readout_busy and first_cut is not None and first_cut < self.slot_count:
            self.readout = cut_readout(self.readout, first_cut)
            self.records[self.readout_first:] = self.readout
            self.bist_cut = True
        # A period that waits for its swap loses its sums as well, so its
        # readout after the BIST is cut in every slot
        if self.swap_pending:
            self.swap_cut = True
        self.sums = [empty_set(self.slot_count), empty_set(self.slot_count)]
        self.catalog_valid = False

    def catalog_loaded(self):
        self.catalog_valid = True

    # ------------------------------------------------------------------------
    # One frame of the stream
    # ------------------------------------------------------------------------

    def run_frame(self, frame):
        config = self.config
        self.frames += 1

        if self.readout_busy and not frame.held:
            self.finish_readout()

        dropped = self.swap_pending

        if frame.commit is not None:
            self.commit(frame.commit, frame.late)

        lines = config.frame_lines if frame.lines is None else frame.lines
        table = self.table
        formed = {}
        if not dropped:
            pixels = image(lines, frame.background, frame.stars, self.psf)
            formed = accumulate(table, pixels, lines, self.sums[self.active])

        # Abandoned frame
        if lines < config.frame_lines:
            self.stream_err = True
            if dropped:
                self.next_stream = True
            else:
                self.stream = True
            return

        self.beats = lines * LINE_BEATS

        # Frame flags
        if not dropped:
            for slot in table.occupied:
                if slot not in formed:
                    self.edge[slot] = True
                elif formed[slot] < WINDOW * WINDOW:
                    self.overlap[slot] = True
            self.frame_count += 1

        # Period end and swap
        boundary = False
        swapping = False
        if dropped:
            self.dropped_frames += 1
            self.overrun = True
            self.next_dropped = True
            if not self.readout_busy:
                self.swap_pending = False
                boundary = True
                swapping = True
        elif self.frame_count == config.coadd_frames:
            self.frame_count = 0
            boundary = True
            if self.readout_busy:
                self.swap_pending = True
            else:
                swapping = True

        if swapping:
            self.swap()
        self.hand_over(boundary)
        if self.pending is not None:
            self.shadow = self.pending
            self.pending = None
        if swapping:
            self.snapshot = [(slot.occupied, slot.index) for slot in self.slots]

    def finish(self):
        if self.readout_busy:
            self.finish_readout()
        return self.records
