#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# ----------------------------------------------------------------------------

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


def test_brightest_list_ties_on_index():
    catalog = [Entry(0, 0, ONE, 9), Entry(4, 0, ONE, 5), Entry(8, 0, ONE, 5), Entry(0, 0, -ONE, 1)]
    config = Config(frame_lines=64, cat_count=4, center_x=16384, center_y=512)
    prediction = model.scan(config, IDENTITY, catalog)
    assert prediction.brightest == [1, 2, 0]
    assert 3 not in prediction.positions


# ----------------------------------------------------------------------------
# Scheduler
# ----------------------------------------------------------------------------

def test_window_limits():
    # x0 = floor(pos / 16) - 8 and the whole footprint inside
    assert model.window(CONFIG, (16 * 2039 + 5, 16 * 8), (0, 0)) == ((2031, 0, 5, 0), True)
    assert model.window(CONFIG, (16 * 2040, 16 * 8), (0, 0))[1] is False
    assert model.window(CONFIG, (16 * 8, 16 * 55 + 15), (0, 0)) == ((0, 47, 0, 15), True)
    assert model.window(CONFIG, (16 * 8 - 1, 16 * 30), (0, 0)) == ((-1, 22, 15, 0), False)


def test_residual_saturates():
    slots = [Slot(occupied=True, index=0, cur=(20, 20), prev=(100, -100))]
    slots += [Slot() for _ in range(model.N_STARS - 1)]
    records = [Record(valid=True, cx=255, cy=0)] + [Record(empty=True)] * (model.N_STARS - 1)
    prediction = model.Prediction({0: (16 * 1000, 16 * 30)}, [])
    table = model.settle(CONFIG, slots, records, prediction)
    assert table.offsets[0] == (128, -128)
    assert table.slots[0].miss == 0


def test_release_after_miss_limit():
    slots = [Slot(occupied=True, index=7, cur=(16, 0), prev=(16, 0), miss=1)]
    slots += [Slot() for _ in range(model.N_STARS - 1)]
    records = [Record(low=True)] + [Record(empty=True)] * (model.N_STARS - 1)
    prediction = model.Prediction({7: (16 * 500, 16 * 30)}, [7])
    table = model.settle(CONFIG, slots, records, prediction)
    slot = table.slots[0]
    assert (slot.occupied, slot.index, slot.new, table.offsets[0]) == (True, 7, True, (0, 0))


def test_table_order():
    slots = [Slot(occupied=True, index=number) for number in range(3)]
    slots += [Slot() for _ in range(model.N_STARS - 3)]
    positions = {0: (16 * 300, 16 * 30), 1: (16 * 100, 16 * 20), 2: (16 * 200, 16 * 20)}
    table = model.build_table(CONFIG, slots, [(0, 0)] * model.N_STARS, positions)
    assert [entry.slot for entry in table.entries] == [1, 2, 0]


# ----------------------------------------------------------------------------
# Pixel path
# ----------------------------------------------------------------------------

def test_bilinear():
    # fx = 4, fy = 8: 96 * 100 + 32 * 200 + 96 * 300 + 32 * 400
    result = model.bilinear(4, 8, 100, 200, 300, 400)
    assert result == BILINEAR_EXPECTED, f"bilinear {result} != {BILINEAR_EXPECTED}"
    assert model.bilinear(15, 15, 4095, 4095, 4095, 4095) == 1048320


def test_overlap_ownership():
    table = Table([TableEntry(2, 100, 10, 0, 0), TableEntry(5, 109, 10, 0, 0)], {2, 5})
    pixels = [[1] * model.LINE_PIXELS for _ in range(64)]
    sums = model.empty_set()
    formed = model.accumulate(table, pixels, 64, sums)
    assert formed == {2: 256, 5: 128}
    assert sums[5][0][7] == 0 and sums[5][0][8] == 256


def test_sum_wraps():
    table = Table([TableEntry(0, 0, 0, 0, 0)], {0})
    pixels = [[4095] * model.LINE_PIXELS for _ in range(64)]
    sums = model.empty_set()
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


# ----------------------------------------------------------------------------
# Frames and periods
# ----------------------------------------------------------------------------

def test_engine_centres_a_star():
    config = Config(frame_lines=64, coadd_frames=1, cat_count=1, threshold=100, focal=2048,
                    center_x=16 * 1000, center_y=16 * 30, miss_limit=4)
    catalog = [Entry(0, 0, ONE, 3)]
    psf = [255 - 6 * d if d < 40 else 0 for d in range(64)]
    engine = Engine(config, catalog, psf)
    for number in range(3):
        engine.run_frame(Frame(stars=[Star(16 * 1000, 16 * 30, 2000)], background=50,
                               commit=IDENTITY if number < 2 else None))
    records = engine.finish()
    slots = model.N_STARS
    assert len(records) == 3 * slots
    assert all(record.empty for record in records[:slots])
    first = records[slots]
    assert (first.index, first.cx, first.cy, first.valid, first.period) == (0, 128, 128, True, 1)
    assert all(record.empty for record in records[slots + 1:2 * slots])
    assert [record.slot for record in records[slots:2 * slots]] == list(range(slots))


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main(arguments):
    global BILINEAR_EXPECTED
    if "--wrong" in arguments:
        BILINEAR_EXPECTED = 57601
    failed = 0
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
