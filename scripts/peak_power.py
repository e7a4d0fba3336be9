#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# peak_power.py  Peak power shared by both levels, and grid scales
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CURRENT_CHECK = Path(__file__).with_name("check_current_density.py")
WINDOW_FIGURES = ("bench_peak_start_ns", "bench_peak_end_ns", "bench_peak_cycles")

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
    # Power, drop and window of the level's own layout
    path = Path(folder) / "report.json"
    try:
        report = json.loads(path.read_text())
        figures = report["figures"]
        power_mw = float(figures["power_mw"])
        drop_pct = float(figures["ir_drop_pct"])
        statuses = {check: report["checks"][check]["status"] for check in ("power", "ir")}
        hashes = report["inputs"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"{level}: cannot read the power and drop of {path}: {error!r}")
        return None
    for check, status in statuses.items():
        if status != "pass":
            fail(f"{level}: the {check} check of {path} did not pass ({status})")
            return None
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        fail(f"{level}: {path} has no {', '.join(missing)}, so its power is not known to be the peak window's")
        return None
    window = tuple(float(figures[name]) for name in WINDOW_FIGURES)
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
    return {"power": power_mw, "drop": drop_pct, "window": window, "signoff": Path(folder), "def": def_file}


def worst_share(text):
    # Highest share of the limit in the check's table, and where
    rows = re.findall(r"^(\S+)\s+(\S+)\s+\d+\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)%", text, re.M)
    if not rows:
        return None
    net, layer, share = max(rows, key=lambda row: float(row[2]))
    return float(share), f"{net} {layer}"


def main():
    parser = argparse.ArgumentParser(description="Give the peak power shared by both levels.")
    parser.add_argument("--levels", nargs="+", required=True, help="every level that must give a figure")
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("NAME", "SIGNOFF_RUN", "DEF"))
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("--drop-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--current-limit", type=float, required=True, help="share of the DC limit")
    parser.add_argument("--current-dir", required=True, help="folder for each level's current density report")
    args = parser.parse_args()

    figures = {}
    for name, signoff, def_file in args.level:
        level = read_signoff(name, signoff, def_file)
        if level is not None:
            figures[name] = level

    missing = [name for name in args.levels if name not in figures]
    if missing:
        fail(f"levels {', '.join(missing)} have no figure")
        print(f"peak_power: FAIL, {len(faults)} faults")
        return 1

    # The window is defined once in cycles, so the readings compare
    lengths = {name: level["window"][2] for name, level in figures.items()}
    if len(set(lengths.values())) > 1:
        fail("the peak windows differ in length: " +
             ", ".join(f"{name} {cycles:.0f} cycles" for name, cycles in lengths.items()))

    shared_level = max(figures, key=lambda name: figures[name]["power"])
    shared_mw = figures[shared_level]["power"]
    load_mw = args.factor * shared_mw

    print(f"{'level':9} {'power (mW)':>10} {'from (ns)':>12} {'to (ns)':>12} {'cycles':>7} {'drop (%)':>9}"
          f"   sign-off run, slow corner")
    for name, level in figures.items():
        start, end, cycles = level["window"]
        print(f"{name:9} {level['power']:10.3f} {start:12.0f} {end:12.0f} {cycles:7.0f} {level['drop']:9.3f}"
              f"   {level['signoff']}")
    print()
    for name, level in figures.items():
        start, end, cycles = level["window"]
        print(f"peak_mw_{name} {level['power']:.3f}")
        print(f"peak_window_{name} {start:.0f} {end:.0f} {cycles:.0f}")
    print(f"grid_peak_mw {shared_mw:.3f} ({shared_level})")
    print(f"grid_load_mw {load_mw:.3f}")

    # Drop and currents scale linearly from each sign-off run's own load
    scales = {}
    for name, level in figures.items():
        scales[name] = load_mw / level["power"]
        drop = level["drop"] * scales[name]
        print(f"grid_scale_{name} {scales[name]:.4f}")
        print(f"ir_drop_pct_at_load_{name} {drop:.3f}")
        if drop > args.drop_limit:
            fail(f"{name}: static drop {drop:.3f}% at {load_mw:.2f} mW, over {args.drop_limit}%")

    # Both levels' current checks run side by side
    Path(args.current_dir).mkdir(parents=True, exist_ok=True)
    runs = {}
    for name, level in figures.items():
        report = Path(args.current_dir) / f"current_density_{name}.rpt"
        command = [sys.executable, str(CURRENT_CHECK), "--ir-dir", str(level["signoff"] / "ir"),
                   "--def", level["def"], "--scale", f"{scales[name]:.4f}", "--fraction", str(args.current_limit)]
        handle = open(report, "w")
        runs[name] = (report, handle, subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT))
    for name, (report, handle, process) in runs.items():
        status = process.wait()
        handle.close()
        text = report.read_text()
        worst = worst_share(text)
        if worst:
            print(f"current_pct_at_load_{name} {worst[0]:.1f} ({worst[1]})")
        for line in re.findall(r"^(?:FAIL|check_current_density: ERROR) (.*)$", text, re.M):
            fail(f"{name}: current density: {line}")
        if status != 0 or worst is None or not re.search(r"^check_current_density: PASS$", text, re.M):
            fail(f"{name}: the current density check did not pass (exit {status}, {report})")

    print(f"shared figure set by {shared_level}")
    if faults:
        print(f"peak_power: FAIL, {len(faults)} faults")
        return 1
    print("peak_power: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
