#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# peak_power.py  Peak power shared by both levels, and grid scales
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import sys
from pathlib import Path

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff(level, folder, def_file):
    # Bench window's reading, drop and currents of the level's own layout
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        power_mw = float(report["figures"]["power_mw"])
        drop_pct = float(report["figures"]["ir_drop_pct"])
        statuses = {check: report["checks"][check]["status"] for check in ("power", "ir")}
        hashes = report["inputs"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{level}: cannot read the power and drop of {path}: {error!r}")
        return None
    for check, status in statuses.items():
        if status != "pass":
            fail(f"{level}: the {check} check of {path} did not pass ({status})")
            return None
    if def_file not in hashes:
        fail(f"{level}: {path} does not name {def_file}")
        return None
    try:
        if sha256(def_file) != hashes[def_file]:
            fail(f"{level}: {path} was run on another layout than {def_file}")
            return None
    except OSError as error:
        fail(f"{level}: cannot hash {def_file}: {error}")
        return None
    return power_mw, drop_pct


def read_lines(level, folder):
    # Sign-off readings of the bench window and the moved one, by hand
    path = Path(folder) / "power_lines.csv"
    totals = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("breakdown") == "total" and row.get("item") == "total":
                    totals[row["window"]] = float(row["signoff_mw"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"{level}: cannot read {path}: {error!r}")
        return None
    missing = [window for window in ("peak_bench", "peak") if window not in totals]
    if missing:
        fail(f"{level}: {path} has no total for {', '.join(missing)}")
        return None

    # Place of the moved window in the run, for the stimulus
    windows = Path(folder) / "windows.txt"
    moved = None
    try:
        for line in windows.read_text().splitlines():
            words = line.split()
            if len(words) >= 7 and words[:2] == ["window", "peak"]:
                moved = (words[2], words[5], words[6])
    except OSError as error:
        fail(f"{level}: cannot read {windows}: {error}")
        return None
    if moved is None:
        fail(f"{level}: {windows} has no peak window")
        return None
    return totals["peak_bench"], totals["peak"], moved


def main():
    parser = argparse.ArgumentParser(description="Give the peak power shared by both levels.")
    parser.add_argument("--levels", nargs="+", required=True, help="every level that must give a figure")
    parser.add_argument("--level", nargs=4, action="append", default=[],
                        metavar=("NAME", "SIGNOFF_RUN", "POWER_LINES", "DEF"))
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--drop-limit", type=float, required=True, help="percent of the supply")
    args = parser.parse_args()

    figures = {}
    for name, signoff, lines, def_file in args.level:
        signoff_figures = read_signoff(name, signoff, def_file)
        line_figures = read_lines(name, lines)
        if signoff_figures is None or line_figures is None:
            continue
        bench_mw, drop_pct = signoff_figures
        hand_mw, moved_mw, moved = line_figures

        # The hand reading of the bench's window must agree with the sign-off
        # command's, or the two read different layouts or activities.
        if abs(hand_mw - bench_mw) > 0.01 * bench_mw:
            fail(f"{name}: the sign-off reading of the bench's window is {hand_mw:.2f} mW by hand and "
                 f"{bench_mw:.2f} mW in {signoff}")
            continue
        if moved_mw > bench_mw:
            figure, source = moved_mw, "moved window, sign-off reading"
        else:
            figure, source = bench_mw, "sign-off run, bench window"
        figures[name] = {"bench": bench_mw, "moved": moved_mw, "figure": figure, "source": source,
                         "drop": drop_pct, "stimulus": moved}

    missing = [name for name in args.levels if name not in figures]
    if missing:
        fail(f"levels {', '.join(missing)} have no figure")
        print(f"peak_power: FAIL, {len(faults)} faults")
        return 1

    shared_level = max(figures, key=lambda name: figures[name]["figure"])
    shared_mw = figures[shared_level]["figure"]
    load_mw = args.factor * shared_mw

    print(f"{'level':9} {'bench window':>13} {'moved window':>13} {'figure':>9}   source (mW, slow corner)")
    for name, level in figures.items():
        print(f"{name:9} {level['bench']:13.3f} {level['moved']:13.3f} {level['figure']:9.3f}   {level['source']}")
    print()
    for name, level in figures.items():
        case, start, end = level["stimulus"]
        print(f"peak_mw_{name} {level['figure']:.3f} ({level['source']})")
        print(f"moved_window_{name} {case} {start} {end}")
    print(f"grid_peak_mw {shared_mw:.3f} ({shared_level}, {figures[shared_level]['source']})")
    print(f"grid_load_mw {load_mw:.3f}")

    # Drop and currents scale linearly from each sign-off run's own load
    for name, level in figures.items():
        scale = load_mw / level["bench"]
        drop = level["drop"] * scale
        print(f"grid_scale_{name} {scale:.4f}")
        print(f"ir_drop_pct_at_load_{name} {drop:.3f}")
        if drop > args.drop_limit:
            fail(f"{name}: static drop {drop:.3f}% at {load_mw:.2f} mW, over {args.drop_limit}%")

    if faults:
        print(f"peak_power: FAIL, {len(faults)} faults")
        return 1
    print("peak_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
