#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_targets.py  Release power against the baseline's
# ----------------------------------------------------------------------------

import argparse
import csv
import sys
from pathlib import Path

# Window, bound as a share of the baseline's router reading
TARGETS = [("peak", 0.85), ("idle", 0.70)]
REPORTED = ["peak_bench", "peak", "idle", "window", "scan", "readout", "frame"]

# Windows that both releases must take at the same place of the same run.
# Each release's runs come from its own RTL and testbench, whose lines may
# start some cycles apart, so a place is the run, frame and line, the
# window's cycles and its bounds in clock cycles from the edge that takes
# the line's first beat, to the nearest edge (a bench prints its window in
# whole ns).
SAME_PLACE = ["peak_bench", "peak", "idle"]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_totals(path):
    totals = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle):
                if row.get("breakdown") == "total" and row.get("item") == "total":
                    totals[row["window"]] = (float(row["router_mw"]), float(row["signoff_mw"]))
    except (OSError, KeyError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    missing = [window for window in REPORTED if window not in totals]
    if missing:
        fail(f"{path} has no total for {', '.join(missing)}")
    return totals


def read_places(path):
    # windows.txt: period_ns, then lines "window NAME RUN FRAME LINE FROM TO
    # CYCLES LINE_FROM LINE_TO KIND" with times in ns
    places = {}
    period = None
    try:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["period_ns"]:
                period = float(words[1])
            if words[:1] != ["window"]:
                continue
            if len(words) != 11:
                fail(f"{path}: cannot read '{line}'")
            if not period:
                fail(f"{path}: no period_ns before '{line}'")
            start, end, line_start = float(words[5]), float(words[6]), float(words[8])
            places[words[1]] = (words[2], words[3], words[4], words[7], str(round((start - line_start) / period)),
                                str(round((end - line_start) / period)))
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {path}: {error}")
    missing = [window for window in SAME_PLACE if window not in places]
    if missing:
        fail(f"{path} has no window {', '.join(missing)}")
    return places


def main():
    parser = argparse.ArgumentParser(description="Check the power targets against the baseline.")
    parser.add_argument("--release", required=True, help="power_lines.csv of the release")
    parser.add_argument("--baseline", required=True, help="power_lines.csv of the earlier release")
    args = parser.parse_args()

    release = read_totals(args.release)
    baseline = read_totals(args.baseline)

    print(f"{'window':11} {'baseline':>17} {'release':>17} {'change':>8}   router / sign-off (mW)")
    for window in REPORTED:
        old_router, old_signoff = baseline[window]
        new_router, new_signoff = release[window]
        change = 100.0 * (new_router - old_router) / old_router
        print(f"{window:11} {old_router:7.2f} / {old_signoff:7.2f} {new_router:7.2f} / {new_signoff:7.2f} "
              f"{change:7.1f}%")

    faults = 0
    for window, share in TARGETS:
        bound = share * baseline[window][0]
        value = release[window][0]
        verdict = "ok" if value <= bound else "FAIL"
        faults += verdict == "FAIL"
        print(f"{verdict:4} {window} {value:.2f} mW against at most {bound:.2f} mW "
              f"({share:.2f} of {baseline[window][0]:.2f})")

    # The two testbenches name the band window differently, so a release
    # that took the other figures would read another window.
    release_places = read_places(Path(args.release).with_name("windows.txt"))
    baseline_places = read_places(Path(args.baseline).with_name("windows.txt"))
    for window in SAME_PLACE:
        if release_places[window] != baseline_places[window]:
            faults += 1
            print(f"FAIL window {window} is {' '.join(release_places[window])} in the release and "
                  f"{' '.join(baseline_places[window])} in the baseline (run, frame, line, cycles, from and to "
                  f"in cycles from the line's first beat)")

    if faults:
        fail(f"{faults} faults")
    print("power_targets: PASS")


if __name__ == "__main__":
    main()
