#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the bench case files from the model
# ----------------------------------------------------------------------------

import copy
import dataclasses
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wce_model as model
from wce_model import Config, Engine, Entry, Frame, Star, scan

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ----------------------------------------------------------------------------
# Register map and script operations
# ----------------------------------------------------------------------------

REG_CTRL         = 0x004
REG_CMD          = 0x008
REG_STATUS       = 0x00C
REG_FRAME_LINES  = 0x014
REG_COADD_FRAMES = 0x018
REG_CAT_COUNT    = 0x01C
REG_THRESHOLD    = 0x020
REG_FOCAL        = 0x024
REG_CENTER_X     = 0x028
REG_CENTER_Y     = 0x02C
REG_MISS_LIMIT   = 0x030
REG_PERIODS      = 0x038
REG_DROPPED      = 0x03C
REG_ATT          = 0x040
REG_BEATS        = 0x070
REG_CAT_ADDR     = 0x080
REG_CAT_DATA_LO  = 0x084
REG_CAT_DATA_HI  = 0x088

CMD_COMMIT     = 0x1
CMD_CAT_LOADED = 0x4

STATUS_READY        = 1 << 0
STATUS_SCAN_BUSY    = 1 << 1
STATUS_CAT_VALID    = 1 << 2
STATUS_SWAP_PENDING = 1 << 6
STATUS_TABLE_LATE   = 1 << 9
STATUS_OVERRUN      = 1 << 10
STATUS_STREAM_ERR   = 1 << 11
STATUS_COMMIT_LOST  = 1 << 13
STATUS_BIST_CUT     = 1 << 14

OP_END          = 0x00
OP_WRITE        = 0x01
OP_READ         = 0x02
OP_WAIT         = 0x03
OP_FRAME        = 0x04
OP_PSF          = 0x05
OP_EXPECT       = 0x06
OP_LINES        = 0x07
OP_WAIT_RECORDS = 0x08
OP_WAIT_STATUS  = 0x09
OP_CATALOG      = 0x0A
OP_WAIT_FRAMES  = 0x0B
OP_READY        = 0x0C
OP_PEAK         = 0x0D
OP_TRUNC        = 0x0E
OP_BIST_CUT     = 0x0F
OP_BIST_SWAP    = 0x10

READY_ALWAYS = 0
READY_HOLD   = 1

COMMIT_DELAY = 256
LATE_COMMIT  = 55000
FRAME_LINES  = 64


class Script:

    def __init__(self, name):
        self.name = name
        self.words = []

    def op(self, code, arg, *data):
        self.words.append((code << 24) | (arg & 0xFFFFFF))
        self.words.extend(word & 0xFFFFFFFF for word in data)

    def write(self, address, data):
        self.op(OP_WRITE, address, data)

    def read(self, address, expected, mask=0xFFFFFFFF):
        self.op(OP_READ, address, expected, mask)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def frame(self, frame):
        header = (frame.vblank & 0xFF) << 24 | (frame.hblank & 0xFF) << 16 | frame.background & 0xFFF
        pairs = []
        for star in frame.stars:
            pairs.append(star.sx & 0x3FFFF)
            pairs.append((star.amp & 0xFFF) << 18 | star.sy & 0x3FFFF)
        if frame.lines is None:
            self.op(OP_FRAME, len(frame.stars), header, *pairs)
        else:
            self.op(OP_TRUNC, len(frame.stars), header, frame.lines & 0xFFF, *pairs)

    def psf(self, table):
        self.op(OP_PSF, len(table), *table)

    def expect(self, word):
        self.op(OP_EXPECT, 0, word >> 32, word & 0xFFFFFFFF)

    def lines(self, count):
        self.op(OP_LINES, count)

    def wait_records(self, count):
        self.op(OP_WAIT_RECORDS, count)

    def wait_status(self, mask, value):
        self.op(OP_WAIT_STATUS, 0, mask, value)

    def catalog(self, entries):
        data = []
        for entry in entries:
            word = entry.pack()
            data.append(word & 0xFFFFFFFF)
            data.append(word >> 32)
        self.op(OP_CATALOG, len(entries), *data)

    def wait_frames(self, count):
        self.op(OP_WAIT_FRAMES, count)

    def ready(self, pattern):
        self.op(OP_READY, pattern)

    def peak(self, frame_number, line, first_beat, last_beat, coadd_frames, windows):
        # One word per window of the peak frame: slot, y0 and x0
        words = [(entry.slot & 0xF) << 24 | (entry.y0 & 0xFFF) << 12 | entry.x0 & 0xFFF for entry in windows]
        self.op(OP_PEAK, len(windows) << 16 | (coadd_frames & 0xFF) << 8 | frame_number & 0xFF,
                (line & 0xFFF) << 20 | (first_beat & 0x3FF) << 10 | last_beat & 0x3FF, *words)

    def bist_cut(self, period, branches, code=OP_BIST_CUT):
        # Memory BIST during the readout of a period, with the expected records
        # from that period on for a cut at each slot and for no cut
        count = len(branches[0])
        data = []
        for branch in branches:
            for record in branch:
                word = record.pack()
                data.append(word >> 32)
                data.append(word & 0xFFFFFFFF)
        self.op(code, count << 8 | period, *data)

    def bist_swap(self, period, branches):
        # As bist_cut, with the next period waiting for its swap
        self.bist_cut(period, branches, OP_BIST_SWAP)

    def end(self):
        self.op(OP_END, 0)

    def save(self):
        if len(self.words) > 65536:
            raise ValueError(f"{self.name}: script of {len(self.words)} words is too long")
        path = os.path.join(CASE_DIR, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by model/gen_cases.py, do not edit by hand\n")
            for word in self.words:
                handle.write(f"{word:08x}\n")
        return path


# ----------------------------------------------------------------------------
# Attitudes
# ----------------------------------------------------------------------------

Q17 = 1 << 17


def quantize(matrix):
    return [model.clamp(round(value * Q17), model.VEC_MIN, model.VEC_MAX)
            for row in matrix for value in row]


def multiply(left, right):
    return [[sum(left[i][k] * right[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def rotation(about_x=0.0, about_y=0.0, about_z=0.0):
    ax, ay, az = (math.radians(angle) for angle in (about_x, about_y, about_z))
    rx = [[1, 0, 0], [0, math.cos(ax), -math.sin(ax)], [0, math.sin(ax), math.cos(ax)]]
    ry = [[math.cos(ay), 0, math.sin(ay)], [0, 1, 0], [-math.sin(ay), 0, math.cos(ay)]]
    rz = [[math.cos(az), -math.sin(az), 0], [math.sin(az), math.cos(az), 0], [0, 0, 1]]
    return multiply(rz, multiply(ry, rx))


IDENTITY = quantize([[1, 0, 0], [0, 1, 0], [0, 0, 1]])

# ----------------------------------------------------------------------------
# Catalog vectors aimed at chosen positions
# ----------------------------------------------------------------------------


def camera_to_catalog(attitude, direction):
    matrix = [[attitude[3 * i + j] / Q17 for j in range(3)] for i in range(3)]
    vector = [sum(matrix[i][j] * direction[i] for i in range(3)) for j in range(3)]
    return [model.clamp(round(value * Q17), model.VEC_MIN, model.VEC_MAX) for value in vector]


def direction_for(config, px, py):
    dx = (px - config.center_x) / (16 * config.focal)
    dy = (py - config.center_y) / (16 * config.focal)
    norm = math.sqrt(dx * dx + dy * dy + 1)
    return [dx / norm, dy / norm, 1 / norm]


def aim(config, attitude, px, py, mag):
    vector = camera_to_catalog(attitude, direction_for(config, px, py))

    def miss(candidate):
        position = model.predict(config, attitude, Entry(*candidate, mag))
        if position is None:
            return None
        return position[0] - px, position[1] - py

    # Newton steps on the two lateral components
    for _ in range(20):
        error = miss(vector)
        if error == (0, 0):
            return Entry(*vector, mag)
        base = error
        step = 64
        columns = []
        for axis in range(2):
            probe = list(vector)
            probe[axis] += step
            moved = miss(probe)
            columns.append(((moved[0] - base[0]) / step, (moved[1] - base[1]) / step))
        (a, c), (b, d) = columns
        det = a * d - b * c
        du = (-base[0] * d + base[1] * b) / det
        dv = (-a * base[1] + c * base[0]) / det
        vector[0] += round(du)
        vector[1] += round(dv)

    # Local search for the exact position
    for radius in range(1, 6):
        for du in range(-radius, radius + 1):
            for dv in range(-radius, radius + 1):
                probe = [vector[0] + du, vector[1] + dv, vector[2]]
                if miss(probe) == (0, 0):
                    return Entry(*probe, mag)
    raise ValueError(f"cannot aim a catalog vector at ({px}, {py})")


def filler(config, attitude, rng, kind, mag):
    # Rejected, off-view and dim in-view entries around the chosen stars
    if kind == "behind":
        direction = [rng.uniform(-1, 1), rng.uniform(-1, 1), -rng.uniform(0.05, 1)]
    elif kind == "wide":
        direction = [rng.choice((-1, 1)) * rng.uniform(1.05, 3), rng.uniform(-1, 1), 1]
    elif kind == "off":
        px = rng.uniform(-4000, 36000)
        py = rng.choice((rng.uniform(-3000, -16), rng.uniform(16 * config.frame_lines, 6000)))
        direction = direction_for(config, px, py)
    else:
        px = rng.uniform(0, 32767)
        py = rng.uniform(0, 16 * config.frame_lines - 1)
        direction = direction_for(config, px, py)
    norm = math.sqrt(sum(value * value for value in direction))
    return Entry(*camera_to_catalog(attitude, [value / norm for value in direction]), mag)


# ----------------------------------------------------------------------------
# Point-spread table
# ----------------------------------------------------------------------------

def gaussian_psf(sigma=12.8, support=40):
    return [round(255 * math.exp(-d * d / (2 * sigma * sigma))) if d < support else 0
            for d in range(model.PSF_TAPS)]


# ----------------------------------------------------------------------------
# Common case flow
# ----------------------------------------------------------------------------

def configure(script, config, attitude):
    script.ready(READY_ALWAYS)
    script.wait_status(STATUS_READY, STATUS_READY)
    script.lines(config.frame_lines)
    script.write(REG_FRAME_LINES, config.frame_lines)
    script.write(REG_COADD_FRAMES, config.coadd_frames)
    script.write(REG_CAT_COUNT, config.cat_count)
    script.write(REG_THRESHOLD, config.threshold)
    script.write(REG_FOCAL, config.focal)
    script.write(REG_CENTER_X, config.center_x)
    script.write(REG_CENTER_Y, config.center_y)
    script.write(REG_MISS_LIMIT, config.miss_limit)
    write_attitude(script, attitude)


def write_attitude(script, attitude):
    for number, value in enumerate(attitude):
        script.write(REG_ATT + 4 * number, value & 0x3FFFF)


def commit(script, attitude, written):
    script.wait_status(STATUS_SCAN_BUSY, 0)
    if attitude != written:
        write_attitude(script, attitude)
    script.write(REG_CMD, CMD_COMMIT)
    return attitude


def check_status(script, engine):
    expected = STATUS_READY | STATUS_CAT_VALID
    if engine.overrun:
        expected |= STATUS_OVERRUN
    if engine.stream_err:
        expected |= STATUS_STREAM_ERR
    if engine.commit_lost:
        expected |= STATUS_COMMIT_LOST
    mask = (STATUS_READY | STATUS_SCAN_BUSY | STATUS_CAT_VALID | STATUS_SWAP_PENDING
            | STATUS_OVERRUN | STATUS_STREAM_ERR | STATUS_COMMIT_LOST)
    script.read(REG_STATUS, expected, mask)
    script.read(REG_PERIODS, engine.periods)
    script.read(REG_DROPPED, engine.dropped_frames, 0xFFFF)
    script.read(REG_BEATS, engine.beats, 0x1FFFFF)


def expect_all(script, records):
    for record in records:
        script.expect(record.pack())


def peak_beats(table):
    # Beats that carry every window footprint of the peak line
    first_beat = min(entry.x0 for entry in table.entries) // 2
    last_beat = max(entry.x0 + 16 for entry in table.entries) // 2
    return first_beat, last_beat


def standard_case(name, slots, config, catalog, psf, frames, start_attitude, hooks=None, peak=None, later=None):
    # Hooks add operations before or after the commit of a frame (1 = first).
    # A later phase changes settings with the stream stopped and plays its own frames.
    # The peak is (frame number, line), and its beats follow the windows of that frame.
    first = dataclasses.replace(config)
    engine = Engine(config, catalog, psf, slots)
    tables = []
    for frame in frames:
        tables.append(engine.table)
        engine.run_frame(frame)
    settled = len(engine.records)
    later_frames = []
    if later is not None:
        later["model"](config)
        later_frames = later["frames"](config)
        for frame in later_frames:
            engine.run_frame(frame)
    records = engine.finish()

    script = Script(case_name(name, slots))
    configure(script, first, start_attitude)
    script.catalog(catalog)
    script.write(REG_CMD, CMD_CAT_LOADED)
    script.psf(psf)
    expect_all(script, records)
    if peak is not None:
        peak_frame, peak_line = peak
        peak_table = tables[peak_frame - 1]
        script.peak(peak_frame, peak_line, *peak_beats(peak_table), first.coadd_frames,
                    peak_table.entries)
    script.write(REG_CTRL, 1)
    for frame in frames:
        script.frame(frame)

    written = start_attitude
    hooks = hooks or {}
    for number, frame in enumerate(frames, start=1):
        if number > 1:
            script.wait_frames(number - 1)
        if number in hooks and "before" in hooks[number]:
            hooks[number]["before"](script)
        script.wait(COMMIT_DELAY)
        if frame.commit is not None:
            written = commit(script, frame.commit, written)
        if number in hooks and "after" in hooks[number]:
            hooks[number]["after"](script)

    if later_frames:
        script.wait_frames(len(frames))
        script.wait_records(settled)
        script.wait_status(STATUS_SCAN_BUSY, 0)
        script.write(REG_CTRL, 0)
        later["script"](script, config)
        script.write(REG_CTRL, 1)
        for frame in later_frames:
            script.frame(frame)
        for number, frame in enumerate(later_frames, start=len(frames) + 1):
            script.wait_frames(number - 1)
            script.wait(COMMIT_DELAY)
            if frame.commit is not None:
                written = commit(script, frame.commit, written)

    script.wait_records(len(records))
    check_status(script, engine)
    script.end()
    return script, engine, records


# ----------------------------------------------------------------------------
# Workload
# ----------------------------------------------------------------------------

def workload(slots):
    config = Config(frame_lines=FRAME_LINES, coadd_frames=2, cat_count=512, threshold=1000,
                    focal=2048, center_x=16 * 1024, center_y=16 * 32, miss_limit=4)
    attitude = quantize(rotation(about_x=3.0, about_y=-2.0, about_z=20.0))
    rng = random.Random(1)
    psf = gaussian_psf()

    # Every window side by side at y0 = 0, brightness order scrambled against x
    base_x0 = 600
    order = {12: [5, 0, 9, 3, 7, 10, 1, 6, 11, 2, 4, 8],
             16: [5, 0, 13, 9, 3, 15, 7, 10, 1, 14, 6, 11, 2, 12, 4, 8]}[slots]
    indices = sorted(rng.sample(range(512), slots))
    chosen = {}
    for column in range(slots):
        x0 = base_x0 + 17 * column
        px = 16 * (x0 + 8) + (5 * column) % 16
        py = 16 * 8 + (3 * column + 1) % 16
        chosen[indices[column]] = (px, py, 10 + order[column], column)

    # The dimmest chosen class is shared by dim in-view entries of higher index
    tie_mag = 10 + max(order)
    tie_index = max(index for index, value in chosen.items() if value[2] == tie_mag)
    catalog = []
    kinds = ["behind", "wide", "off", "dim"]
    for index in range(512):
        if index in chosen:
            px, py, mag, _ = chosen[index]
            catalog.append(aim(config, attitude, px, py, mag))
        elif index > tie_index and index % 37 == 0:
            catalog.append(filler(config, attitude, rng, "dim", tie_mag))
        elif index % 101 == 50:
            catalog.append(Entry(model.VEC_MAX, model.VEC_MAX, model.VEC_MAX, 3))
        else:
            kind = kinds[index % 4]
            catalog.append(filler(config, attitude, rng, kind, rng.randrange(tie_mag + 1, 1024)))

    # Image stars a few sixteenths off their predictions
    frames = []
    for number in range(6):
        stars = []
        for index, (px, py, mag, column) in chosen.items():
            stars.append(Star(px + (column % 5 - 2) * 3 + number % 2, py + (column % 3 - 1) * 2 - number % 3,
                              2600 + 90 * column))
        frames.append(Frame(stars=stars, background=180 + number, hblank=0, vblank=4 + number % 5,
                            commit=attitude if number < 5 else None))

    # Peak window in line 1 of the first frame of the third period. The commit
    # of that frame starts a plain scan, and the readout of the second period
    # runs at its start.
    peak_frame, peak_line = 5, 1
    script, engine, records = standard_case("workload", slots, config, catalog, psf, frames, attitude,
                                            peak=(peak_frame, peak_line))
    require(all(record.valid for record in records[slots:]), "workload: every star record valid")
    require(len(engine.table.entries) == slots and all(entry.y0 == 0 for entry in engine.table.entries),
            "workload: every window at y0 = 0")
    require(frames[peak_frame - 1].commit is not None and (peak_frame - 1) % config.coadd_frames == 0,
            "workload: a plain scan and a readout in the peak frame")
    return script, engine, records


# ----------------------------------------------------------------------------
# Shared pieces of the smaller cases
# ----------------------------------------------------------------------------

def case_name(name, slots):
    # Cases of the 12-slot level keep their names, the others carry their level
    return name if slots == model.LEVELS["wce"] else f"{name}_s{slots}"


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def record_of(records, slots, period, slot):
    return records[slots * period + slot]


def small_config(**changes):
    values = dict(frame_lines=FRAME_LINES, coadd_frames=1, threshold=1000, focal=2048,
                  center_x=16 * 1024, center_y=16 * 32, miss_limit=4)
    values.update(changes)
    return Config(**values)


def position(x0, y0, fx=0, fy=0):
    return 16 * (x0 + 8) + fx, 16 * (y0 + 8) + fy


def place(config, attitude, targets, rng, extra=4):
    # targets: (px, py, mag) per catalog index, followed by rejected entries
    catalog = [aim(config, attitude, px, py, mag) for px, py, mag in targets]
    for number in range(extra):
        kind = ("behind", "wide", "off", "off")[number % 4]
        catalog.append(filler(config, attitude, rng, kind, rng.randrange(0, 1024)))
    config.cat_count = len(catalog)
    return catalog


def predicted(config, attitude, entry):
    return model.predict(config, attitude, entry)


def star_at(config, attitude, entry, dx, dy, amp):
    px, py = predicted(config, attitude, entry)
    return Star(px + dx, py + dy, amp)


# ----------------------------------------------------------------------------
# Overlap
# ----------------------------------------------------------------------------

def overlap(slots):
    config = small_config(miss_limit=4)
    attitude = IDENTITY
    rng = random.Random(2)
    psf = gaussian_psf()

    # Window origins by slot (slot = brightness rank), group 1 from slot 8
    origins = [
        (885, 25, 3, 9),     # 0 bottom right corner inside slot 6, the next table entry
        (300, 20, 0, 0),     # 1 shares columns 315 and 316 with slot 3
        (100, 10, 5, 2),     # 2 owns the columns it shares with slots 5 and 11
        (315, 20, 8, 4),     # 3
        (505, 15, 11, 6),    # 4 first in the table at y0 = 15
        (109, 10, 2, 13),    # 5 half left out behind slot 2
        (900, 30, 1, 3),     # 6 triple overlap with group 1 slots 8 and 10, loses slot 0's corner
        (708, 12, 12, 1),    # 7 group 0 window under group 1 slot 9
        (906, 30, 15, 0),    # 8
        (700, 5, 4, 12),     # 9
        (912, 31, 9, 10),    # 10
        (100, 10, 5, 2),     # 11 same footprint as slot 2, forms no output
    ]
    if slots == 16:
        origins += [
            (1400, 12, 7, 5),    # 12 owns the corner it shares with slot 13
            (1410, 14, 3, 11),   # 13
            (1600, 38, 10, 2),   # 14 owns the columns it shares with the last table entry
            (1612, 41, 4, 8),    # 15 last table entry, group 1
        ]
    targets = [(*position(*origin), 10 + slot) for slot, origin in enumerate(origins)]
    catalog = place(config, attitude, targets, rng)

    frames = []
    for number in range(3):
        stars = []
        for slot, entry in enumerate(catalog[:slots]):
            stars.append(star_at(config, attitude, entry, (slot % 3 - 1) * 5 + number, (slot % 4 - 2) * 4,
                                 1800 + 120 * slot))
        frames.append(Frame(stars=stars, background=150, hblank=number * 3, vblank=4 + 2 * number,
                            commit=attitude if number < 2 else None))
    result = standard_case("overlap", slots, config, catalog, psf, frames, attitude)
    flagged = {slot for slot in range(slots) if record_of(result[2], slots, 1, slot).overlap}
    expected = {3, 5, 6, 7, 8, 10, 11} | ({13, 15} if slots == 16 else set())
    require(flagged == expected, f"overlap: flagged slots {sorted(flagged)}")
    table = result[1].table.entries
    corner = [entry.slot for entry in table].index(0)
    require(table[corner + 1].slot == 6, "overlap: slot 0's corner pixel owned by the entry before slot 6")
    require(slots == 12 or table[15].slot == 15, "overlap: slot 15 is the last table entry")
    return result


# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------

def edges(slots):
    config = small_config(miss_limit=0)
    attitude = quantize(rotation(about_x=-1.5, about_y=4.0, about_z=-7.0))
    rng = random.Random(3)
    psf = gaussian_psf()

    # Origins at zero offset and the image offset in pixels
    layout = [
        ((0, 0, 6, 3), (0, 0)),          # top left corner
        ((3, 34, 0, 0), (-4, 0)),        # steered to x0 = -1
        ((-1, 46, 4, 0), (0, 0)),        # one column beyond the left edge
        ((2028, 2, 0, 0), (4, 0)),       # steered to x0 = 2032
        ((2031, 30, 9, 2), (0, 0)),      # right edge
        ((2031, 47, 12, 1), (0, 0)),     # bottom right corner
        ((2032, 16, 0, 3), (0, 0)),      # one column beyond the right edge
        ((300, -1, 2, 15), (0, 0)),      # one row above the frame
        ((500, 48, 0, 0), (0, 0)),       # one row below the frame
        ((800, 2, 0, 0), (0, -3)),       # steered to y0 = -1
        ((1000, 45, 0, 0), (0, 2)),      # steered to y0 = 47, still in view
        ((1600, 3, 0, 0), (0, -3)),      # steered to y0 = 0, still in view
    ]
    if slots == 16:
        layout += [
            ((0, 47, 3, 0), (0, 0)),         # bottom left corner
            ((1800, 0, 0, 5), (0, 0)),       # top edge
            ((1400, 45, 0, 0), (0, 3)),      # steered to y0 = 48
            ((-2, 20, 0, 0), (0, 0)),        # two columns beyond the left edge
        ]
    targets = [(*position(*origin), 30 + number) for number, (origin, _) in enumerate(layout)]

    # Predicted just outside the frame, never in the list
    targets.append((-8, 16 * 20, 1))
    targets.append((16 * 900, 16 * FRAME_LINES + 4, 2))
    catalog = place(config, attitude, targets, rng)

    frames = []
    for number in range(4):
        stars = []
        for index, (_, (dx, dy)) in enumerate(layout):
            stars.append(star_at(config, attitude, catalog[index], 16 * dx, 16 * dy, 2500 + 40 * index))
        frames.append(Frame(stars=stars, background=300 - 10 * number, hblank=1, vblank=6,
                            commit=attitude if number < 3 else None))

    # Two tall frames with the optical centre moved down, so every window lies below row 512
    shift = 520

    def move_down(settings):
        settings.frame_lines = FRAME_LINES + shift
        settings.center_y += 16 * shift

    # A small roll puts windows of the left edge above slot 7
    rolled = quantize(rotation(about_x=-1.5, about_y=4.0, about_z=-7.5))

    def tall_frames(settings):
        tall = []
        for number in range(2):
            stars = [star_at(settings, rolled, catalog[index], 16 * dx, 16 * dy, 2500 + 40 * index)
                     for index, (_, (dx, dy)) in enumerate(layout)]
            tall.append(Frame(stars=stars, background=250, hblank=0, vblank=5,
                              commit=rolled if number == 0 else None))
        return tall

    def write_down(script, settings):
        script.lines(settings.frame_lines)
        script.write(REG_FRAME_LINES, settings.frame_lines)
        script.write(REG_CENTER_Y, settings.center_y)

    later = {"model": move_down, "frames": tall_frames, "script": write_down}
    result = standard_case("edges", slots, config, catalog, psf, frames, attitude, later=later)
    records = result[2]
    tall_table = result[1].table.entries
    require(len(tall_table) >= 8 and all(entry.y0 >= 512 for entry in tall_table)
            and tall_table[0].slot not in (4, 7), "edges: windows of the tall frames below row 512")
    wide = slots == 16
    require({slot for slot in range(slots) if record_of(records, slots, 1, slot).edge}
            == {2, 6, 7, 8} | ({15} if wide else set()), "edges: windows beyond the edges at zero offset")
    require({slot for slot in range(slots) if record_of(records, slots, 3, slot).edge}
            == {1, 2, 3, 6, 7, 8, 9} | ({14, 15} if wide else set()), "edges: windows steered beyond the edges")
    require(all(record_of(records, slots, 3, slot).valid for slot in (0, 4, 5, 10, 11) + ((12, 13) if wide else ())),
            "edges: windows on the edges and steered onto them")
    return result


# ----------------------------------------------------------------------------
# Back-pressure
# ----------------------------------------------------------------------------

def backpressure(slots):
    config = small_config(miss_limit=4)
    attitude = IDENTITY
    rng = random.Random(4)
    psf = gaussian_psf()

    origins = [(150, 10, 3, 5), (420, 30, 0, 0), (800, 20, 9, 12), (1200, 40, 14, 2),
               (1650, 5, 6, 8), (1900, 25, 0, 11)]
    targets = [(*position(*origin), 40 + number) for number, origin in enumerate(origins)]
    catalog = place(config, attitude, targets, rng)

    # Frames 3 and 4 end with the readout held, 4 and 5 are dropped
    held = {3, 4}
    frames = []
    for number in range(1, 7):
        stars = []
        for index in range(len(origins)):
            dx = 32 if index == 1 else (index % 3 - 1) * 3
            stars.append(star_at(config, attitude, catalog[index], dx + number, -2 * (index % 2), 2000 + 300 * index))
        frames.append(Frame(stars=stars, background=220, hblank=0, vblank=5,
                            commit=attitude if number in (1, 2, 3, 5) else None, held=number in held))

    def hold(script):
        script.wait_records(slots)
        script.ready(READY_HOLD)

    def release(script):
        script.ready(READY_ALWAYS)
        script.wait_records(2 * slots)

    hooks = {2: {"after": hold}, 5: {"before": release}}
    result = standard_case("backpressure", slots, config, catalog, psf, frames, attitude, hooks)
    engine, records = result[1], result[2]
    require(engine.dropped_frames == 2 and engine.overrun, "backpressure: two frames dropped")
    require(all(record.dropped for record in records[3 * slots:]), "backpressure: DROPPED on the next period")
    require(not any(record.dropped for record in records[:3 * slots]), "backpressure: DROPPED only once")
    require(abs(record_of(records, slots, 3, 1).cx - 128) <= 6, "backpressure: star steered across the overrun")
    return result


# ----------------------------------------------------------------------------
# Stream error
# ----------------------------------------------------------------------------

def stream(slots):
    config = small_config(miss_limit=4)
    attitude = quantize(rotation(about_x=0.8, about_y=-0.5, about_z=2.0))
    rng = random.Random(5)
    psf = gaussian_psf()

    # Frame 3 stops after line 26, the centre row of the first window
    cut = 27
    origins = [(600, 18, 0, 0), (1000, 2, 5, 7), (1400, 40, 11, 3), (250, 10, 2, 14)]
    targets = [(*position(*origin), 20 + number) for number, origin in enumerate(origins)]
    catalog = place(config, attitude, targets, rng)

    frames = []
    for number in range(1, 6):
        stars = [star_at(config, attitude, catalog[index], 4 * index - 6, 2 * index - 3, 2400 + 350 * index)
                 for index in range(len(origins))]
        frames.append(Frame(stars=stars, background=260, hblank=2, vblank=4,
                            lines=cut if number == 3 else None,
                            commit=attitude if number < 5 else None))
    result = standard_case("stream", slots, config, catalog, psf, frames, attitude)
    records = result[2]
    require(all(record.stream and not record.valid for record in records[2 * slots:3 * slots]),
            "stream: the truncated period is flagged")
    require(not any(record.stream for record in records[3 * slots:]), "stream: the next period is clean")
    return result


# ----------------------------------------------------------------------------
# Tracking
# ----------------------------------------------------------------------------

def aim_twice(config, first, second, px, py, mag):
    # Exact whole-pixel position under both attitudes, so both centroids are exact
    start = aim(config, first, px, py, mag)
    for dz in range(0, 4000):
        for sign in (1, -1):
            vz = start.vz - sign * dz
            for du in range(-6, 7):
                for dv in range(-6, 7):
                    entry = Entry(start.vx + du, start.vy + dv, vz, mag)
                    if model.predict(config, first, entry) != (px, py):
                        continue
                    moved = model.predict(config, second, entry)
                    if moved is not None and moved[0] % 16 == 0 and moved[1] % 16 == 0:
                        return entry
    raise ValueError("no vector on whole pixels under both attitudes")


def tracking(slots):
    config = small_config(coadd_frames=4, miss_limit=2)
    before = IDENTITY
    after = quantize(rotation(about_y=0.336))
    rng = random.Random(6)
    psf = gaussian_psf()

    # Main stars, one per slot and all in view before the step
    S, R, V, L, B = 0, 1, 2, 3, slots
    layout = {
        S: ((1000, 20), 20),
        R: ((1500, 30), 21),
        V: ((2022, 25), 33),
        L: ((700, 10), 35),
    }
    columns = [150, 280, 420, 560, 840, 1180, 1350, 480]
    rows    = [5, 35, 20, 44, 28, 8, 30, 22]
    mags    = [22, 23, 24, 25, 26, 27, 32, 34]
    for number, (x0, y0, mag) in enumerate(zip(columns, rows, mags)):
        layout[4 + number] = ((x0, y0), mag)

    # Four more at 16 slots, ranked between magnitudes 27 and 32, so that V
    # and L again hold the third last and the last slot
    if slots == 16:
        for number, (x0, y0, mag) in enumerate(zip([1100, 1800, 620, 1250], [40, 38, 30, 46], [28, 29, 30, 31])):
            layout[12 + number] = ((x0, y0), mag)
    catalog = []
    for index in range(slots):
        (x0, y0), mag = layout[index]
        px, py = position(x0, y0, (3 * index) % 16 if index != S else 0, (7 * index) % 16 if index != S else 0)
        if index == S:
            catalog.append(aim_twice(config, before, after, px, py, mag))
        else:
            catalog.append(aim(config, before, px, py, mag))

    # The entering star lies just left of the frame before the step
    catalog.append(aim(config, before, -16, 16 * 25 + 4, 25))
    for number in range(5):
        catalog.append(filler(config, before, rng, ("behind", "wide", "off", "dim", "off")[number],
                              900 + number))
    first_count = len(catalog)

    # Late entrant N, then padding that lengthens the scans of the last phase
    N = len(catalog)
    catalog.append(aim(config, after, *position(1700, 12, 5, 9), 40))
    while len(catalog) < 512:
        catalog.append(filler(config, after, rng, ("off", "wide")[len(catalog) % 2], 950 + len(catalog) % 64))
    config.cat_count = first_count

    # Conditions the case relies on
    def window_of(attitude, index, offset=(0, 0)):
        return model.window(config, model.predict(config, attitude, catalog[index]), offset)

    assert model.predict(config, before, catalog[B])[0] < 0
    assert window_of(after, B)[1]
    assert window_of(before, V)[1] and not window_of(after, V)[1]
    assert model.in_view(config, model.predict(config, after, catalog[V]))
    assert all(window_of(before, index)[1] and (index == V or window_of(after, index)[1]) for index in range(slots))

    # Image offsets in pixels per frame (1 = first)
    def image_offset(index, number):
        if index == S:
            return 4, -4
        if index == R:
            if number <= 12:
                return 4, 0
            return (-8, 0) if number <= 18 else (-2, 0)
        if index == B:
            return 2, 1
        return (index % 3 - 1) * 0.25, (index % 2) * 0.5

    # Last phase: a plain table taken at a period boundary (frames 20 and 21),
    # then S and R leave the catalog and are released after 14 misses (frame 39)
    LATE_FRAME, SPLIT_FRAME, LAST_FRAME = 20, 24, 40
    STAGED_FRAME = 8
    JUMP_STAR, JUMP_FRAME = 8, 27

    def brightness(index, number):
        if index == JUMP_STAR and number == JUMP_FRAME + 1:
            return 0
        return 700 + 100 * (index % 7)

    frames = []
    for number in range(1, LAST_FRAME + 1):
        attitude = before if number < 10 else after
        committed = after if number >= 9 else before
        stars = []
        shown = list(range(slots)) + [B] + ([N] if number >= LATE_FRAME else [])
        for index in shown:
            position_now = model.predict(config, attitude, catalog[index])
            dx, dy = image_offset(index, number)
            if index == JUMP_STAR and number >= JUMP_FRAME:
                dx += 1
            stars.append(Star(position_now[0] + round(16 * dx), position_now[1] + round(16 * dy),
                              brightness(index, number)))
        frames.append(Frame(stars=stars, background=240, hblank=0, vblank=4 + number % 3,
                            commit=committed if number not in (19, LATE_FRAME + 1, LAST_FRAME) else None,
                            late=number == LATE_FRAME))

    # Rejected copies of S and R
    gone = {index: Entry(catalog[index].vx, catalog[index].vy, -catalog[index].vz, catalog[index].mag)
            for index in (S, R)}

    # Model run with COADD_FRAMES = 1 from frame 17 on, 2 from frame 20 and 1 from frame 24
    engine = Engine(config, list(catalog), psf, slots)
    records_before = {}
    for number, frame in enumerate(frames, start=1):
        if number == 17:
            config.coadd_frames = 1
        if number == LATE_FRAME:
            config.coadd_frames = 2
            config.cat_count = len(catalog)
            config.miss_limit = 14
        if number == SPLIT_FRAME:
            config.coadd_frames = 1
            for index, entry in gone.items():
                engine.catalog[index] = entry
        records_before[number] = len(engine.records)
        engine.run_frame(frame)
    records = engine.finish()

    # Steering, release and entry as intended
    def track(period, slot):
        return record_of(records, slots, period, slot)

    require(track(1, 0).index == S and (track(1, 0).cx, track(1, 0).cy) == (192, 64), "tracking: S measured")
    require((track(3, 0).cx, track(3, 0).cy) == (128, 128), "tracking: S centred after steering")
    last, vacated = slots - 1, slots - 3
    require(L not in scan(config, after, catalog, slots).brightest and all(track(p, last).index == L and track(p, last).valid
            for p in range(1, 7)), "tracking: L keeps its slot outside the list")
    require(track(2, vacated).edge and track(4, vacated).index == V and track(5, vacated).index == B,
            "tracking: V released")
    require(track(5, vacated).valid and track(5, vacated).cx == 160, "tracking: B enters at zero offset")
    require(track(3, 1).low and track(5, 1).low and track(6, 1).index == R and track(6, 1).valid
            and abs(track(6, 1).cx - 96) <= 1, "tracking: R released and back at zero offset")

    # Last phase as intended
    periods = len(records) // slots
    require(periods == 26, f"tracking: {periods} periods")
    require(all(track(p, 0).index == S and track(p, 0).edge for p in range(10, 25))
            and all(track(p, 1).index == R and track(p, 1).edge for p in range(10, 25)),
            "tracking: S and R kept through 14 misses")
    require(track(25, 0).index == V and track(25, 0).edge and track(25, 1).index == N and track(25, 1).valid,
            "tracking: S and R released, V and the late entrant filled")
    jump = JUMP_STAR - 2
    require(track(12, jump).valid and track(12, jump).cx == 144 and track(13, jump).low
            and all(track(p, jump).valid and track(p, jump).cx == 128 for p in range(15, 26)),
            "tracking: star steered across its dark period")

    script = Script(case_name("tracking", slots))
    config_start = small_config(coadd_frames=4, miss_limit=2, cat_count=first_count)
    configure(script, config_start, before)
    script.catalog(catalog)
    script.write(REG_CMD, CMD_CAT_LOADED)
    script.psf(psf)
    expect_all(script, records)
    script.write(REG_CTRL, 1)
    for frame in frames[:16]:
        script.frame(frame)

    # Settings change between periods, with the stream stopped
    def restart(number, changes, last):
        script.wait_frames(number - 1)
        script.wait_records(records_before[number])
        script.wait_status(STATUS_SCAN_BUSY, 0)
        script.write(REG_CTRL, 0)
        changes()
        script.write(REG_CTRL, 1)
        for later in frames[number - 1:last]:
            script.frame(later)

    def to_single():
        script.write(REG_COADD_FRAMES, 1)

    def to_pairs():
        script.write(REG_COADD_FRAMES, 2)
        script.write(REG_CAT_COUNT, len(catalog))
        script.write(REG_MISS_LIMIT, 14)
        script.write(REG_STATUS, STATUS_TABLE_LATE)

    def to_misses():
        script.write(REG_COADD_FRAMES, 1)
        script.write(REG_CAT_ADDR, S)
        for index in (S, R):
            word = gone[index].pack()
            script.write(REG_CAT_DATA_LO, word & 0xFFFFFFFF)
            script.write(REG_CAT_DATA_HI, word >> 32)

    written = before
    for number, frame in enumerate(frames, start=1):
        if number == 17:
            restart(number, to_single, LATE_FRAME - 1)
        elif number == LATE_FRAME:
            restart(number, to_pairs, SPLIT_FRAME - 1)
        elif number == SPLIT_FRAME:
            restart(number, to_misses, LAST_FRAME)
        elif number > 1:
            script.wait_frames(number - 1)

        # The long scan of this commit ends in the next frame, which closes the period
        if number == LATE_FRAME:
            script.wait(LATE_COMMIT)
            written = commit(script, frame.commit, written)
            script.wait_frames(number)
            script.wait(64)
            script.read(REG_STATUS, STATUS_TABLE_LATE, STATUS_TABLE_LATE)
            script.write(REG_STATUS, STATUS_TABLE_LATE)
            script.wait_frames(number + 1)
            script.wait(64)
            script.read(REG_STATUS, 0, STATUS_TABLE_LATE)
            continue

        script.wait(COMMIT_DELAY)
        if frame.commit is not None:
            written = commit(script, frame.commit, written)

        # The attitude of the step is written while the last scan before it
        # runs, which must still rotate by the committed one
        if number == STAGED_FRAME:
            write_attitude(script, after)
            script.read(REG_STATUS, STATUS_SCAN_BUSY, STATUS_SCAN_BUSY)
            written = after

    script.wait_records(len(records))
    check_status(script, engine)
    script.end()
    return script, engine, records


# ----------------------------------------------------------------------------
# Memory BIST during a readout
# ----------------------------------------------------------------------------

def bist_cut(slots):
    config = small_config(frame_lines=32, center_y=16 * 16, miss_limit=1)
    attitude = IDENTITY
    rng = random.Random(7)
    psf = gaussian_psf()

    # One star per slot, slot order by brightness
    spacing = 165 if slots == 12 else 120
    origins = [(60 + spacing * slot, 3 + (5 * slot) % 11, (3 * slot) % 16, (7 * slot) % 16) for slot in range(slots)]
    targets = [(*position(*origin), 20 + slot) for slot, origin in enumerate(origins)]
    catalog = place(config, attitude, targets, rng)

    # Image offsets in sixteenths, and the step that the cut readout measures
    def offset(slot):
        return 24 + 4 * (slot % 3), -20 + 8 * (slot % 4)

    def step(slot):
        return 16 + 2 * (slot % 4), -12 + 3 * (slot % 5)

    # The cut readout is that of period 3 (frame 4). Slots 0 and 10 are dark
    # in it, so MISS_LIMIT = 1 releases them unless the readout is cut.
    period = 3
    dark = {0, 10}

    def frame(number, commit):
        stars = []
        for slot in range(slots):
            dx, dy = offset(slot)
            if number >= period + 1:
                dx += step(slot)[0]
                dy += step(slot)[1]
            amp = 0 if number == period + 1 and slot in dark else 1800 + 60 * slot
            stars.append(star_at(config, attitude, catalog[slot], dx, dy, amp))
        return Frame(stars=stars, background=230, hblank=0, vblank=6, commit=attitude if commit else None)

    before = [frame(number, True) for number in range(1, period + 2)]
    after = [frame(number, number == period + 2) for number in range(period + 2, period + 4)]

    engine = Engine(config, list(catalog), psf, slots)
    for item in before:
        engine.run_frame(item)
    require(engine.readout_busy and len(engine.records) == slots * (period + 1),
            "bist_cut: readout of the last frame in progress")

    # One branch per first cut slot, the last without a cut
    branches = []
    for first in range(slots + 1):
        branch = copy.deepcopy(engine)
        branch.bist(first if first < slots else None)
        branch.catalog_loaded()
        for item in after:
            branch.run_frame(item)
        records = branch.finish()
        branches.append(records[slots * period:])
    engine = branch
    records = engine.records
    uncut = branches[slots]

    # Conditions the case relies on
    require(all(record_of(records, slots, p, slot).valid for p in (1, 2) for slot in range(slots)),
            "bist_cut: every star measured before the cut readout")
    require(all(record_of(records, slots, period, slot).low == (slot in dark)
                and record_of(records, slots, period, slot).valid == (slot not in dark) for slot in range(slots)),
            "bist_cut: only the dark stars are invalid in the cut readout")
    require(all(branch[slot].cut == (slot >= first) for first, branch in enumerate(branches)
                for slot in range(slots)), "bist_cut: cut suffixes")
    steered = 2 * slots
    for first, branch in enumerate(branches[:slots]):
        for slot in range(slots):
            # Next windows differ from the uncut readout where the cut kept an offset or a slot
            if slot >= first or slot in dark:
                require(branch[steered + slot] != uncut[steered + slot],
                        f"bist_cut: cut at {first} leaves slot {slot} steered as without a cut")
            else:
                require(branch[steered + slot] == uncut[steered + slot],
                        f"bist_cut: cut at {first} changes slot {slot}, read before the cut")
    require(all(uncut[steered + slot].cx == 128 for slot in range(slots) if slot not in dark),
            "bist_cut: measured steps steer the windows onto the stars")
    require(all(uncut[steered + slot].index == slot for slot in range(slots)),
            "bist_cut: released stars refill their own slots")

    script = Script(case_name("bist_cut", slots))
    configure(script, config, attitude)
    script.catalog(catalog)
    script.write(REG_CMD, CMD_CAT_LOADED)
    script.psf(psf)
    expect_all(script, records[:slots * period])
    script.write(REG_CTRL, 1)
    for item in before:
        script.frame(item)
    written = attitude
    for number, item in enumerate(before, start=1):
        if number > 1:
            script.wait_frames(number - 1)
        script.wait(COMMIT_DELAY)
        written = commit(script, item.commit, written)

    # The catalog is invalid after memory BIST and is loaded again
    script.bist_cut(period, branches)
    script.catalog(catalog)
    script.write(REG_CMD, CMD_CAT_LOADED)
    for item in after:
        script.frame(item)
    for number, item in enumerate(after, start=len(before) + 1):
        script.wait_frames(number - 1)
        script.wait(COMMIT_DELAY)
        if item.commit is not None:
            written = commit(script, item.commit, written)
    script.wait_records(len(records))
    check_status(script, engine)
    script.read(REG_STATUS, 0, STATUS_BIST_CUT)
    script.end()
    return script, engine, records


# ----------------------------------------------------------------------------
# Memory BIST while a period waits for its swap
# ----------------------------------------------------------------------------

def bist_swap(slots):
    config = small_config(frame_lines=32, center_y=16 * 16, miss_limit=4)
    attitude = IDENTITY
    rng = random.Random(8)
    psf = gaussian_psf()

    # One star per slot, each imaged off its prediction
    spacing = 165 if slots == 12 else 120
    origins = [(60 + spacing * slot, 3 + (5 * slot) % 11, (3 * slot) % 16, (7 * slot) % 16) for slot in range(slots)]
    targets = [(*position(*origin), 20 + slot) for slot, origin in enumerate(origins)]
    catalog = place(config, attitude, targets, rng)

    def frame(commit, held=False):
        stars = [star_at(config, attitude, catalog[slot], 24 + 4 * (slot % 3), -20 + 8 * (slot % 4), 1800 + 60 * slot)
                 for slot in range(slots)]
        return Frame(stars=stars, background=230, hblank=0, vblank=6, commit=attitude if commit else None,
                     held=held)

    # Two periods with commits, then two frames without: the readout of
    # period 2 is held on the port, so period 3 ends with its swap pending
    period = 2
    before = [frame(True), frame(True), frame(False), frame(False, held=True)]
    after = [frame(True) for _ in range(3)]

    engine = Engine(config, list(catalog), psf, slots)
    for item in before:
        engine.run_frame(item)
    require(engine.swap_pending and engine.readout_busy and len(engine.records) == slots * (period + 1),
            "bist_swap: period 3 waits for its swap behind the held readout")
    first_records = engine.records[:slots * period]

    # One branch per first cut slot of period 2, the last without a cut.
    # MISS_LIMIT 1 after the BIST would release every slot at one counted miss.
    branches = []
    engines = []
    for first in range(slots + 1):
        branch = copy.deepcopy(engine)
        branch.bist(first if first < slots else None)
        branch.catalog_loaded()
        branch.config.miss_limit = 1
        for item in after:
            branch.run_frame(item)
        records = branch.finish()
        branches.append(records[slots * period:])
        engines.append(branch)
    engine = engines[3]
    records = engine.records

    # Conditions the case relies on
    require(all(record_of(records, slots, 1, slot).valid for slot in range(slots)),
            "bist_swap: every star measured before the held readout")
    require(all(branch[slots + slot].cut for branch in branches for slot in range(slots)),
            "bist_swap: the waiting period is cut in every branch")
    require(engine.dropped_frames == 1 and all(record.dropped for record in records[4 * slots:5 * slots]),
            "bist_swap: the frame that ends the wait is dropped")
    require(all(record_of(records, slots, 5, slot).valid and record_of(records, slots, 5, slot).index == slot
                for slot in range(slots)), "bist_swap: every slot tracked after the BIST")
    require(all((record_of(records, slots, 5, slot).cx == 128) == (slot < 3) for slot in range(slots)),
            "bist_swap: the slots measured before the cut are steered onto their stars")

    script = Script(case_name("bist_swap", slots))
    configure(script, config, attitude)
    script.catalog(catalog)
    script.write(REG_CMD, CMD_CAT_LOADED)
    script.psf(psf)
    expect_all(script, first_records)
    script.write(REG_CTRL, 1)
    for item in before:
        script.frame(item)
    written = attitude
    for number, item in enumerate(before, start=1):
        if item.commit is None:
            continue
        if number > 1:
            script.wait_frames(number - 1)
        script.wait(COMMIT_DELAY)
        written = commit(script, item.commit, written)

    # The catalog is invalid after memory BIST and is loaded again
    script.bist_swap(period, branches)
    script.write(REG_MISS_LIMIT, 1)
    script.catalog(catalog)
    script.write(REG_CMD, CMD_CAT_LOADED)
    for item in after:
        script.frame(item)
    for number, item in enumerate(after, start=len(before) + 1):
        script.wait_frames(number - 1)
        script.wait(COMMIT_DELAY)
        written = commit(script, item.commit, written)
    script.wait_records(len(records))
    check_status(script, engine)
    script.read(REG_STATUS, STATUS_BIST_CUT, STATUS_BIST_CUT)
    script.end()
    return script, engine, records


CASES = {
    "workload": workload,
    "overlap": overlap,
    "edges": edges,
    "tracking": tracking,
    "backpressure": backpressure,
    "stream": stream,
    "bist_cut": bist_cut,
    "bist_swap": bist_swap,
}


def main(names):
    os.makedirs(CASE_DIR, exist_ok=True)
    for slots in model.LEVELS.values():
        for name in names or CASES:
            script, engine, records = CASES[name](slots)
            path = script.save()
            valid = sum(record.valid for record in records)
            print(f"{script.name:18s} {len(script.words):6d} words  {len(records):3d} records  {valid:3d} valid  "
                  f"{os.path.relpath(path)}")


if __name__ == "__main__":
    main(sys.argv[1:])
