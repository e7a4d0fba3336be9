#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_targets.py  Release power against the baseline's
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import sys

# Window, bound as a share of the baseline's router reading
TARGETS = [("peak", 0.85), ("idle", 0.70)]
REPORTED = ["peak_bench", "peak", "idle", "window", "scan", "readout", "frame"]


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


def main():
    parser = argparse.ArgumentParser(description="Check the power targets against the baseline.")
    parser.add_argument("--release", required=True, help="power_lines.csv of the release")
    parser.add_argument("--baseline", required=True, help="power_lines.csv of the earlier release")
    parser.add_argument("--signoff", required=True, help="report.json of the release's sign-off run")
    args = parser.parse_args()

    release = read_totals(args.release)
    baseline = read_totals(args.baseline)
    try:
        report = json.load(open(args.signoff))
        signoff_mw = float(report["figures"]["power_mw"])
        power_status = report["checks"]["power"]["status"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        fail(f"cannot read the power of {args.signoff}: {error}")
    if power_status != "pass":
        fail(f"{args.signoff}: the power check did not pass")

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

    # The release's hand reading of the bench's own window must agree with
    # the sign-off command's, or the two runs read different layouts.
    hand_mw = release["peak_bench"][1]
    if abs(hand_mw - signoff_mw) > 0.01 * signoff_mw:
        faults += 1
        print(f"FAIL the sign-off reading of the bench's window is {hand_mw:.2f} mW by hand and "
              f"{signoff_mw:.2f} mW in {args.signoff}")

    if faults:
        fail(f"{faults} faults")
    print("power_targets: PASS")


if __name__ == "__main__":
    main()
