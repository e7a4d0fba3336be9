#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_lines_table.py  Power of each line window and the frame
# ----------------------------------------------------------------------------

import argparse
import csv
import json
import re
import sys
from pathlib import Path

LINE_BEATS = 1024

GROUPS = (("Sequential", "sequential"), ("Clock", "clock tree"), ("Combinational", "combinational"),
          ("Macro", "SRAM macros"))


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError:
        fail(f"cannot read {path}")


def read_windows(path):
    text = read_text(path)
    facts = dict(re.findall(r"^(\w+_(?:ns|cycles))\s+(\S+)$", text, re.M))
    found = []
    for fields in re.findall(r"^window (.*)$", text, re.M):
        name, case, frame, line, start, end, cycles, line_start, line_end, what = fields.split()
        found.append({"name": name, "case": case, "frame": int(frame), "line": int(line), "start": float(start),
                      "end": float(end), "cycles": int(cycles), "line_start": float(line_start),
                      "line_end": float(line_end), "what": what.replace("_", " ")})
    return {key: float(value) for key, value in facts.items()}, found


# ---------------------------------------------------------------------------
# table: power of every window by group and unit, and the frame average
# ---------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def window_power(folder, units, flops):
    corner = Path(folder) / "slow"
    groups = json.loads(read_text(corner / "groups.json"))
    figures = {}
    for key, label in GROUPS:
        figures[("group", label)] = (groups[key]["internal"] + groups[key]["switching"]) * 1e3
    figures[("group", "leakage")] = groups["Total"]["leakage"] * 1e3
    total = groups["Total"]["total"] * 1e3

    kinds = {}
    masters = {}
    for row in read_text(corner / "instances.tsv").splitlines()[1:]:
        name, master, macro, clock = row.split("\t")
        kinds[plain(name)] = (macro == "1", clock == "1")
        masters[plain(name)] = master

    def unit_of(name):
        macro, clock = kinds.get(name, (False, False))
        if macro:
            return "SRAMs"
        # The units sit under the core, so the longest matching prefix wins
        parts = re.split(r"[./]", name)
        for depth in range(len(parts) - 1, 0, -1):
            head = ".".join(parts[:depth])
            if head in units:
                return head
        return "clock tree" if clock else "others"

    # A flop type that is not read by hand must draw no internal power (the
    # spare flops, whose clock is tied), or the sign-off reading misses it.
    by_unit = {unit: 0.0 for unit in list(units) + ["SRAMs", "clock tree", "others"]}
    missed = {}
    for entry in json.loads(read_text(corner / "instances.json")):
        name = plain(entry["name"])
        by_unit[unit_of(name)] += float(entry["total"]) * 1e3
        master = masters.get(name, "")
        if re.match(r"sg13g2_s?df", master) and master not in flops and float(entry["internal"]) > 0:
            number, power = missed.get(master, (0, 0.0))
            missed[master] = (number + 1, power + float(entry["internal"]) * 1e3)
    for master, (number, power) in missed.items():
        fail(f"{corner}: {number} registers of type {master} draw {power:.4f} mW of internal power "
             f"and are not read by hand")
    summed = sum(by_unit.values())
    if abs(summed - total) > 1e-3 * total:
        fail(f"{corner}: the instances add up to {summed:.4f} mW, the design to {total:.4f} mW")
    for unit, value in by_unit.items():
        figures[("unit", unit)] = value

    # Sign-off adds the flops' unconditioned groups (by duty less conditioned)
    extra = {unit: 0.0 for unit in by_unit}
    rows = read_text(Path(folder) / "registers.tsv").splitlines()
    header = rows[0].split("\t")
    for row in rows[1:]:
        fields = dict(zip(header, row.split("\t")))
        extra[unit_of(plain(fields["instance"]))] += float(fields["by_duty_mw"]) - float(fields["conditioned_mw"])
    added = sum(extra.values())
    signoff = {key: value for key, value in figures.items()}
    signoff[("group", "sequential")] += added
    for unit, value in extra.items():
        signoff[("unit", unit)] += value
    figures[("total", "total")] = total
    signoff[("total", "total")] = total + added
    figures[("total", "flop default groups")] = 0.0
    signoff[("total", "flop default groups")] = added
    return figures, signoff


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if re.fullmatch(r"[-0-9., /]+", str(cell))
                               else str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def table(args):
    facts, found = read_windows(args.windows)
    names = [w["name"] for w in found]
    for needed in ("idle", "window", "scan", "readout"):
        if needed not in names:
            fail(f"{args.windows} has no {needed} window, so the frame average cannot be formed")
    units = args.units.split(",")
    power = {w["name"]: window_power(Path(args.dir) / w["name"], units, args.flops.split()) for w in found}

    # Line kinds of the frame
    line_cycles = LINE_BEATS
    weights = {
        "window": args.stars * args.window_rows,
        "scan": facts["scan_cycles"] / line_cycles,
        "readout": facts["readout_cycles"] / line_cycles / args.coadd,
    }
    weights["idle"] = args.lines - sum(weights.values())
    if weights["idle"] < 0:
        fail(f"the line kinds take {sum(weights.values()) - weights['idle']:.1f} of {args.lines} lines")

    keys = list(power[names[0]][0])
    average = ({}, {})
    for reading in (0, 1):
        for key in keys:
            average[reading][key] = sum(weights[kind] * power[kind][reading][key] for kind in weights) / args.lines
    columns = names + ["frame"]
    readings = {name: power[name] for name in names}
    readings["frame"] = average

    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["window", "breakdown", "item", "router_mw", "signoff_mw"])
        for column in columns:
            for key in keys:
                writer.writerow([column, key[0], key[1], f"{readings[column][0][key]:.4f}",
                                 f"{readings[column][1][key]:.4f}"])

    def cell(column, key):
        if key == ("total", "flop default groups"):
            return f"{readings[column][1][key]:.2f}"
        return f"{readings[column][0][key]:.2f} / {readings[column][1][key]:.2f}"

    text = []
    text.append("Each window is listed below with the run and line that it was taken from. Frames and lines\n"
                "are counted from 0 in each run, and times are those of the RTL run.\n")
    rows = []
    for w in found:
        rows.append([w["name"], w["case"], w["frame"], w["line"], f"{w['line_start']:.3f}", f"{w['line_end']:.3f}",
                     f"{w['start']:.3f}", f"{w['end']:.3f}", w["cycles"], w["what"]])
    text.append(rst_table(["Window", "Run", "Frame", "Line", "Line start (ns)", "Line end (ns)",
                           "From (ns)", "To (ns)", "Cycles", "Kind"], rows))
    text.append("\nThe power of each window at the slow corner is given below by group and by unit, as the\n"
                "router reads it and, after the slash, as the sign-off reads it (mW). The sign-off reading adds\n"
                "the flops' internal-power groups without a condition, which the last row of the first table\n"
                "gives alone.\n")
    group_keys = [key for key in keys if key[0] in ("group", "total")]
    unit_keys = [key for key in keys if key[0] == "unit"] + [("total", "total")]
    header = ["Group"] + columns
    text.append(rst_table(header, [[key[1]] + [cell(c, key) for c in columns] for key in group_keys]))
    text.append("")
    header = ["Unit"] + columns
    text.append(rst_table(header, [[key[1]] + [cell(c, key) for c in columns] for key in unit_keys]))
    text.append(f"\nThe frame average weights each line kind by its share of a frame of {args.lines} lines.\n")
    rows = [[kind, f"{weight:.3f}", f"{100 * weight / args.lines:.3f}"] for kind, weight in weights.items()]
    text.append(rst_table(["Line kind", "Lines a frame", "Share (%)"], rows))
    text.append("")
    text.append(f"Clock period {facts['period_ns']:.3f} ns, pipeline depth {facts['depth_cycles']:.0f} cycles, "
                f"catalog scan {facts['scan_cycles']:.0f} cycles, readout and clear {facts['readout_cycles']:.0f} "
                f"cycles, {args.coadd} frame(s) a period, {args.stars} stars of {args.window_rows} lines each.")
    Path(args.rst).write_text("\n".join(text) + "\n")
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Power of each line window and the frame average.")
    parser.add_argument("--windows", required=True)
    parser.add_argument("--dir", required=True, help="folder with a subfolder for each window")
    parser.add_argument("--units", required=True, help="instance name prefixes, comma separated")
    parser.add_argument("--flops", required=True, help="register types read by hand, space separated")
    parser.add_argument("--lines", type=int, required=True)
    parser.add_argument("--stars", type=int, required=True)
    parser.add_argument("--window-rows", type=int, required=True)
    parser.add_argument("--coadd", type=int, required=True)
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    table(parser.parse_args())
    return 0


if __name__ == "__main__":
    sys.exit(main())
