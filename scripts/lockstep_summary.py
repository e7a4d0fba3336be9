#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep_summary.py  Figures and verdict of the lockstep runs
# ----------------------------------------------------------------------------

import argparse
import pathlib
import re
import sys

FIGURES = re.compile(r"^LOCKSTEP FIGURES test (\S+) seed (\d+) (.*)$")
EXIT = re.compile(r"^exit (\d+)$")

COLUMNS = [
    ("cycles", "Cycles"),
    ("frames", "Frames"),
    ("cut_frames", "Cut"),
    ("stream_errors", "Errors"),
    ("records", "Records"),
    ("valid_records", "Valid"),
    ("records_with_sum", "Sum"),
    ("cut_records", "CutRec"),
    ("writes", "Writes"),
    ("reads", "Reads"),
    ("id_reads", "IdReads"),
    ("config_reads", "CfgReads"),
    ("strobe_writes", "Strobed"),
    ("slverr", "SLVERR"),
    ("core_resets", "Core"),
    ("lite_resets", "Lite"),
    ("both_resets", "Both"),
    ("min_length_resets", "Min"),
    ("bist_runs", "BIST"),
    ("mismatches", "Mismatch"),
]


def read_log(path):
    figures = {}
    mismatches = []
    verdict = None
    status = None
    for line in path.read_text(errors="replace").splitlines():
        match = FIGURES.match(line)
        if match:
            words = match.group(3).split()
            figures.update({key: int(value) for key, value in zip(words[0::2], words[1::2])})
            figures["seed"] = int(match.group(2))
            figures["test"] = match.group(1)
        elif line.startswith("LOCKSTEP MISMATCH"):
            mismatches.append(line)
        elif line.startswith("LOCKSTEP PASS"):
            verdict = "pass"
        elif line.startswith("LOCKSTEP FAIL"):
            verdict = "fail"
        match = EXIT.match(line)
        if match:
            status = int(match.group(1))
    return figures, mismatches, verdict, status


def main():
    parser = argparse.ArgumentParser(description="Sum the lockstep runs")
    parser.add_argument("--expect-mismatch", action="store_true",
                        help="pass only if every run reports a mismatch")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    rows = []
    failed = []
    for name in args.logs:
        path = pathlib.Path(name)
        figures, mismatches, verdict, status = read_log(path)
        rows.append((path.stem, figures))
        if args.expect_mismatch:
            if not mismatches or verdict != "fail" or status in (None, 0):
                failed.append(f"{path.stem}: no mismatch reported")
            for line in mismatches[:6]:
                print(line)
        else:
            if verdict != "pass" or status != 0 or not figures:
                failed.append(f"{path.stem}: verdict {verdict}, exit {status}")
            for line in mismatches[:6]:
                print(line)

    # Table of the runs and their total
    width = max(len(name) for name, _ in rows + [("Total", {})])
    header = f"{'Run':<{width}}" + "".join(f" {title:>9}" for _, title in COLUMNS)
    print(header)
    total = {key: 0 for key, _ in COLUMNS}
    for name, figures in rows:
        print(f"{name:<{width}}" + "".join(f" {figures.get(key, 0):>9}" for key, _ in COLUMNS))
        for key, _ in COLUMNS:
            total[key] += figures.get(key, 0)
    print(f"{'Total':<{width}}" + "".join(f" {total[key]:>9}" for key, _ in COLUMNS))

    for line in failed:
        print(f"lockstep: {line}")
    if failed:
        sys.exit(1)
    if args.expect_mismatch:
        print(f"lockstep: every one of {len(rows)} runs reported a mismatch")
    else:
        print(f"lockstep: {len(rows)} runs, {total['cycles']} cycles, no mismatch")


if __name__ == "__main__":
    main()
