#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

import inspect
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wce_model as model
from wce_model import Config, Engine, Entry, Frame, Record, Slot, Star, Table, TableEntry

ONE = 131071
IDENTITY = [ONE, 0, 0, 0, ONE, 0, 0, 0, ONE]
CONFIG = Config(frame_lines=64, coadd_frames=1, threshold=0, focal=2048,
                center_x=16384, center_y=512, miss_limit=2)

# Set by --wrong to show that a bad hand value is caught
BILINEAR_EXPECTED = 57600


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def plus_star(background=10, peak=1000, side=500, centre=(8, 8)):
    block = [[background] * 16 for _ in range(16)]
    cy, cx = centre
    block[cy][cx] += peak
    for dy, dx in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        block[cy + dy][cx + dx] += side
    return block


def check_centroid(block, threshold, expected):
    result = model.centroid(block, threshold)
    assert result == expected, f"centroid {result} != {expected}"


# ----------------------------------------------------------------------------
# Predictor
# ----------------------------------------------------------------------------

def test_rotation():
    # 131071 * 1000 / 2^17 = 999.992, 131071 * 131000 / 2^17 = 130999.0005
    assert model.rotate(IDENTITY, (1000, -1000, 131000)) == [999, -1000, 130999]


def test_rotation_saturates():
    # 3 * 131071^2 / 2^17 = 393210, and -2 * 131071 = -262142
    rows = [ONE, ONE, ONE, -131072, -131072, 0, 0, 0, 1]
    assert model.rotate(rows, (ONE, ONE, ONE)) == [131071, -131072, 0]


def test_projection():
    # 32768 * 999 / 130999 = 249.9, 32768 * 1000 / 130999 = 250.1
    assert model.project(CONFIG, (999, -1000, 130999)) == (16384 + 249, 512 - 250)


def test_projection_rejects():
    assert model.project(CONFIG, (5, 5, 0)) is None
    assert model.project(CONFIG, (5, 5, -3)) is None
    assert model.project(CONFIG, (ONE, 0, ONE)) is None
    assert model.project(CONFIG, (0, 0, 7)) == (16384, 512)


def test_brightest_list_ties_on_index(slots):
    catalog = [Entry(0, 0, ONE, 9), Entry(4, 0, ONE, 5), Entry(8, 0, ONE, 5), Entry(0, 0, -ONE, 1)]
    config = Config(frame_lines=64, cat_count=4, center_x=16384, center_y=512)
    prediction = model.scan(config, IDENTITY, catalog, slots)
    assert prediction.brightest == [1, 2, 0]
    assert 3 not in prediction.positions


def test_brightest_list_length(slots):
    # Two entries more than slots, magnitude falling with index, the dimmest two left out
    catalog = [Entry(40 * index, 0, ONE, 100 - index) for index in range(slots + 2)]
    config = Config(frame_lines=64, cat_count=slots + 2, center_x=16384, center_y=512)
    prediction = model.scan(config, IDENTITY, catalog, slots)
    assert prediction.brightest == list(range(slots + 1, 1, -1)), f"brightest {prediction.brightest}"
    assert len(prediction.positions) == slots + 2


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

def test_window_limits():
    # x0 = floor(pos / 16) - 8 and the whole footprint inside
    assert model.window(CONFIG, (16 * 2039 + 5, 16 * 8), (0, 0)) == ((2031, 0, 5, 0), True)
    assert model.window(CONFIG, (16 * 2040, 16 * 8), (0, 0))[1] is False
    assert model.window(CONFIG, (16 * 8, 16 * 55 + 15), (0, 0)) == ((0, 47, 0, 15), True)
    assert model.window(CONFIG, (16 * 8 - 1, 16 * 30), (0, 0)) == ((-1, 22, 15, 0), False)


def test_residual_saturates(count):
    slots = [Slot(occupied=True, index=0, cur=(20, 20), prev=(100, -100))]
    slots += [Slot() for _ in range(count - 1)]
    records = [Record(valid=True, cx=255, cy=0)] + [Record(empty=True)] * (count - 1)
    prediction = model.Prediction({0: (16 * 1000, 16 * 30)}, [])
    table = model.settle(CONFIG, slots, records, prediction)
    assert table.offsets[0] == (128, -128)
    assert table.slots[0].miss == 0


def test_release_after_miss_limit(count):
    slots = [Slot(occupied=True, index=7, cur=(16, 0), prev=(16, 0), miss=1)]
    slots += [Slot() for _ in range(count - 1)]
    records = [Record(low=True)] + [Record(empty=True)] * (count - 1)
    prediction = model.Prediction({7: (16 * 500, 16 * 30)}, [7])
    table = model.settle(CONFIG, slots, records, prediction)
    slot = table.slots[0]
    assert (slot.occupied, slot.index, slot.new, table.offsets[0]) == (True, 7, True, (0, 0))


def test_table_order(count):
    # The last slot shares a row with slot 1 and follows it
    slots = [Slot(occupied=True, index=number) for number in range(3)]
    slots += [Slot() for _ in range(count - 4)]
    slots += [Slot(occupied=True, index=9)]
    positions = {0: (16 * 300, 16 * 30), 1: (16 * 100, 16 * 20), 2: (16 * 200, 16 * 21), 9: (16 * 50, 16 * 20)}
    table = model.build_table(CONFIG, slots, [(0, 0)] * count, positions)
    assert [entry.slot for entry in table.entries] == [1, count - 1, 2, 0]


# ----------------------------------------------------------------------------
# Pixel path
# ----------------------------------------------------------------------------

def test_bilinear():
    # fx = 4, fy = 8: 96 * 100 + 32 * 200 + 96 * 300 + 32 * 400
    result = model.bilinear(4, 8, 100, 200, 300, 400)
    assert result == BILINEAR_EXPECTED, f"bilinear {result} != {BILINEAR_EXPECTED}"
    assert model.bilinear(15, 15, 4095, 4095, 4095, 4095) == 1048320


def test_overlap_ownership(count):
    last = count - 1
    table = Table([TableEntry(2, 100, 10, 0, 0), TableEntry(last, 109, 10, 0, 0)], {2, last})
    pixels = [[1] * model.LINE_PIXELS for _ in range(64)]
    sums = model.empty_set(count)
    formed = model.accumulate(table, pixels, 64, sums)
    assert formed == {2: 256, last: 128}
    assert sums[last][0][7] == 0 and sums[last][0][8] == 256


def test_sum_wraps():
    table = Table([TableEntry(0, 0, 0, 0, 0)], {0})
    pixels = [[4095] * model.LINE_PIXELS for _ in range(64)]
    sums = model.empty_set(12)
    sums[0][0][0] = 0xFFFFFFFF
    model.accumulate(table, pixels, 64, sums)
    assert sums[0][0][0] == 4095 * 256 - 1


# ----------------------------------------------------------------------------
# Centroid and records
# ----------------------------------------------------------------------------

def test_symmetric_star():
    # M0 = 60 * 3000, MX = MY = 60 * 8 * 3000, MZERO = 180000 / 256
    check_centroid(plus_star(), 2999, (128, 128, False, False, 703))


def test_low_threshold():
    check_centroid(plus_star(), 3000, (0, 0, True, False, 703))


def test_outside():
    # T = 1100, B = 100, M0 = 40400, MX = 60000 - 192000, MY = 528000 - 192000
    block = [[0] * 16 for _ in range(16)]
    block[8][0] = 100
    block[8][1] = 1000
    check_centroid(block, 0, (0, 133, False, True, 157))


def test_wrong_position_is_caught():
    # The same star one pixel to the right must not pass as centred
    try:
        check_centroid(plus_star(centre=(8, 9)), 0, (128, 128, False, False, 703))
    except AssertionError:
        return
    raise AssertionError("a star one pixel off passed as centred")


def test_record_packing():
    record = Record(cx=0x12, cy=0x34, valid=True, mzero=0x1ABCDE, slot=0xA, index=0x155, period=0x2A)
    assert record.pack() == 0xAAAB5ABCDE013412
    assert model.unpack(record.pack()) == record
    last = Record(empty=True, slot=15, period=0x3F)
    assert last.pack() == 0xFC01_E000_0040_0000, f"slot 15 record {last.pack():016x}"


def test_cut_record_code():
    measured = Record(cx=0x91, cy=0x7C, valid=True, dropped=True, mzero=0x1234, slot=7, index=0x1A2, period=5)
    # PERIOD 5, INDEX 0x1A2, SLOT 7 and DROPPED, with bits 22 to 16 clear
    word = model.cut_record(measured).pack()
    assert word == 0x1744_E000_0080_0000, f"cut record {word:016x}"
    assert model.unpack(word).cut and not measured.cut
    flagged = [Record(empty=True), Record(low=True), Record(edge=True), Record(overlap=True),
               Record(stream=True), Record(outside=True, index=3)]
    assert not any(record.cut for record in flagged)


def test_cut_readout_suffix(count):
    records = [Record(valid=True, cx=100 + slot, slot=slot, index=slot) for slot in range(count)]
    assert model.cut_readout(records, None) == records
    assert model.cut_readout(records, count) == records
    cut = model.cut_readout(records, 5)
    assert cut[:5] == records[:5]
    assert all(record.cut and record.index == slot and record.cx == 0 for slot, record in enumerate(cut) if slot >= 5)


# ----------------------------------------------------------------------------
# Scheduler after memory BIST
# ----------------------------------------------------------------------------

def cut_settle(first, count):
    # Slot 0 valid, slot 1 low with one miss, slot 2 valid but cut at first = 2
    slots = [Slot(occupied=True, index=number, cur=(16, -16), prev=(16, -16), miss=1) for number in range(3)]
    slots += [Slot() for _ in range(count - 3)]
    records = [Record(valid=True, cx=160, cy=120, slot=0, index=0),
               Record(low=True, slot=1, index=1),
               Record(valid=True, cx=96, cy=144, slot=2, index=2)]
    records += [Record(empty=True, slot=slot) for slot in range(3, count)]
    prediction = model.Prediction({number: (16 * (300 + 100 * number), 16 * 30) for number in range(3)}, [])
    return model.settle(CONFIG, slots, model.cut_readout(records, first), prediction)


def test_cut_keeps_offsets_and_misses(count):
    table = cut_settle(2, count)
    assert table.offsets[:3] == [(48, -24), (16, -16), (16, -16)]
    assert [(slot.occupied, slot.miss) for slot in table.slots[:3]] == [(True, 0), (True, 1), (True, 1)]


def test_uncut_readout_counts_misses(count):
    # MISS_LIMIT = 2: the second miss of slot 1 releases it
    table = cut_settle(None, count)
    assert table.offsets[:3] == [(48, -24), (0, 0), (-16, 0)]
    assert [(slot.occupied, slot.miss) for slot in table.slots[:3]] == [(True, 0), (False, 0), (True, 0)]


# ----------------------------------------------------------------------------
# Frames and periods
# ----------------------------------------------------------------------------

def test_engine_centres_a_star(slots):
    config = Config(frame_lines=64, coadd_frames=1, cat_count=1, threshold=100, focal=2048,
                    center_x=16 * 1000, center_y=16 * 30, miss_limit=4)
    catalog = [Entry(0, 0, ONE, 3)]
    psf = [255 - 6 * d if d < 40 else 0 for d in range(64)]
    engine = Engine(config, catalog, psf, slots)
    for number in range(3):
        engine.run_frame(Frame(stars=[Star(16 * 1000, 16 * 30, 2000)], background=50,
                               commit=IDENTITY if number < 2 else None))
    records = engine.finish()
    assert len(records) == 3 * slots
    assert all(record.empty for record in records[:slots])
    first = records[slots]
    assert (first.index, first.cx, first.cy, first.valid, first.period) == (0, 128, 128, True, 1)
    assert all(record.empty for record in records[slots + 1:2 * slots])
    assert [record.slot for record in records[slots:2 * slots]] == list(range(slots))


def test_engine_bist_cut(slots):
    config = Config(frame_lines=64, coadd_frames=1, cat_count=1, threshold=100, focal=2048,
                    center_x=16 * 1000, center_y=16 * 30, miss_limit=1)
    catalog = [Entry(0, 0, ONE, 3)]
    psf = [255 - 6 * d if d < 40 else 0 for d in range(64)]

    def run(first_cut):
        engine = Engine(config, catalog, psf, slots)
        for number in range(4):
            engine.run_frame(Frame(stars=[Star(16 * 1002, 16 * 30, 2000 if number < 3 else 0)],
                                   background=50, commit=IDENTITY))
        engine.bist(first_cut)
        engine.commit(IDENTITY)
        lost = engine.commit_lost
        engine.catalog_loaded()
        for number in range(2):
            engine.run_frame(Frame(stars=[Star(16 * 1002, 16 * 30, 2000)], background=50, commit=IDENTITY))
        return engine, lost, engine.finish()

    # Period 3 measures a dark star: released without a cut, kept with one
    engine, lost, records = run(0)
    assert lost and engine.bist_cut
    assert all(record.cut for record in records[3 * slots:4 * slots])
    assert engine.slots[0].occupied and engine.slots[0].cur == (32, 0)
    assert records[5 * slots].valid and records[5 * slots].cx == 128

    engine, lost, records = run(None)
    assert lost and not engine.bist_cut
    assert records[3 * slots].low and not any(record.cut for record in records)
    assert records[5 * slots].valid and records[5 * slots].cx == 160


def test_engine_bist_swap_pending(slots):
    config = Config(frame_lines=64, coadd_frames=1, cat_count=1, threshold=100, focal=2048,
                    center_x=16 * 1000, center_y=16 * 30, miss_limit=1)
    catalog = [Entry(0, 0, ONE, 3)]
    psf = [255 - 6 * d if d < 40 else 0 for d in range(64)]

    def star_frame(held=False, commit=IDENTITY):
        return Frame(stars=[Star(16 * 1002, 16 * 30, 2000)], background=50, commit=commit, held=held)

    # Period 2 is held on the port, period 3 waits for its swap at the BIST
    engine = Engine(config, catalog, psf, slots)
    for number in range(2):
        engine.run_frame(star_frame())
    engine.run_frame(star_frame(commit=None))
    engine.run_frame(star_frame(held=True, commit=None))
    assert engine.swap_pending and engine.readout_busy
    engine.bist(1)
    engine.catalog_loaded()
    for number in range(3):
        engine.run_frame(star_frame())
    records = engine.finish()

    # Period 3 leaves cut after the dropped frame, and counts no miss
    assert engine.bist_cut and engine.dropped_frames == 1
    assert records[2 * slots].valid and all(record.cut for record in records[2 * slots + 1:3 * slots])
    assert all(record.cut for record in records[3 * slots:4 * slots])
    assert records[4 * slots].dropped and records[4 * slots].valid
    assert records[5 * slots].valid and records[5 * slots].cx == 128 and engine.slots[0].occupied


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main(arguments):
    global BILINEAR_EXPECTED
    if "--wrong" in arguments:
        BILINEAR_EXPECTED = 57601
    # A test that takes the slot count runs once for each level
    runs = []
    for name, test in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        if inspect.signature(test).parameters:
            runs += [(f"{name}[{count}]", test, (count,)) for count in model.LEVELS.values()]
        else:
            runs.append((name, test, ()))
    failed = 0
    for name, test, values in runs:
        try:
            test(*values)
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
