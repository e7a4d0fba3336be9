#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_faults.py  Faulty copies of the LEFs and a Liberty
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def drop_tap(source, target, rail):
    # The last PORT of the rail's pin goes
    lines = Path(source).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.strip() == f"PIN {rail}")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == f"END {rail}")
    port = max(index for index in range(start, end) if lines[index].strip() == "PORT")
    close = next(index for index in range(port, end) if lines[index].strip() == "END")
    del lines[port:close + 1]
    Path(target).write_text("".join(lines))


def clock_as_signal(source, target, pin):
    lines = Path(source).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.strip() == f"PIN {pin}")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == f"END {pin}")
    uses = [index for index in range(start, end) if lines[index].strip() == "USE CLOCK ;"]
    if len(uses) != 1:
        raise SystemExit(f"views_faults: {pin} is not USE CLOCK in {source}")
    lines[uses[0]] = lines[uses[0]].replace("CLOCK", "SIGNAL")
    Path(target).write_text("".join(lines))


def shift_setup(source, target, pin, shift):
    # Every setup value of the pin falls by shift, which makes it optimistic
    text = Path(source).read_text()
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    body = text[start:end]

    def lower(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                        lambda number: f"{float(number.group(0)) - shift:.5f}", match.group(2))
        return match.group(1) + values

    timings = re.split(r"(?=timing\(\) \{)", body)
    changed = 0
    for index, timing in enumerate(timings):
        if "timing_type : setup_rising" in timing:
            timings[index], count = re.subn(r"(values\()([^;]*)", lower, timing)
            changed += count
    if not changed:
        raise SystemExit(f"views_faults: no setup arc on {pin}")
    Path(target).write_text(text[:start] + "".join(timings) + text[end:])


def change_delay(source, target, pin, change):
    # Each value of the pin's late clock-to-output tables, those without an
    # sdf_cond, goes through change
    text = Path(source).read_text()
    start = text.index(f'pin("{pin}")')
    end = text.index("\n    pin(", start + 1)
    body = text[start:end]

    def changed_values(match):
        values = re.sub(r"-?\d+\.?\d*(?:e-?\d+)?",
                        lambda number: f"{change(float(number.group(0))):.5f}", match.group(2))
        return match.group(1) + values

    timings = re.split(r"(?=timing\(\) \{)", body)
    changed = 0
    for index, timing in enumerate(timings):
        if "timing_type : rising_edge" in timing and "sdf_cond" not in timing:
            timings[index], count = re.subn(r"(cell_(?:rise|fall)\([^)]*\) \{\s*values\()([^;]*)",
                                            changed_values, timing)
            changed += count
    if not changed:
        raise SystemExit(f"views_faults: no late clock-to-output arc on {pin}")
    Path(target).write_text(text[:start] + "".join(timings) + text[end:])


def move_pin(source, target, pin, distance):
    # Every shape of the pin moves north
    lines = Path(source).read_text().splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.strip() == f"PIN {pin}")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == f"END {pin}")
    moved = 0
    for index in range(start, end):
        words = lines[index].split()
        if words and words[0] == "RECT":
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
            lines[index] = f"{indent}RECT {x0:.3f} {y0 + distance:.3f} {x1:.3f} {y1 + distance:.3f} ;\n"
            moved += 1
    if not moved:
        raise SystemExit(f"views_faults: {pin} has no shape in {source}")
    Path(target).write_text("".join(lines))


def rename_cell(source, target, name):
    # MACRO line and its END
    text = Path(source).read_text()
    found = re.search(r"^MACRO (\S+)\s*$", text, re.M)
    if found is None:
        raise SystemExit(f"views_faults: no MACRO in {source}")
    old = found.group(1)
    text = re.sub(rf"^MACRO {re.escape(old)}\s*$", f"MACRO {name}", text, flags=re.M)
    text = re.sub(rf"^END {re.escape(old)}\s*$", f"END {name}", text, flags=re.M)
    Path(target).write_text(text)


def cut_segment(source, target):
    # First resistor of the first net with three or more pins
    lines = Path(source).read_text().splitlines(keepends=True)
    pins = 0
    section = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            pins = 0
            section = None
        elif line.startswith(("*CONN", "*CAP", "*RES")):
            section = line.split()[0]
        elif section == "*CONN" and line.startswith(("*I", "*P")):
            pins += 1
        elif section == "*RES" and pins >= 3 and line.split()[:1] and line.split()[0].isdigit():
            del lines[index]
            Path(target).write_text("".join(lines))
            return line.split()[1]
    raise SystemExit(f"views_faults: no net of three pins in {source}")


def main():
    parser = argparse.ArgumentParser(description="Write faulty copies of the hand-off views.")
    parser.add_argument("--lef", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--rail", default="VSS")
    parser.add_argument("--clock-lef", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--renamed-lef", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--name", help="cell name of the renamed LEF")
    parser.add_argument("--lib", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--pin")
    parser.add_argument("--shift", type=float, help="ns")
    parser.add_argument("--arc-lib", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--arc-pin")
    parser.add_argument("--arc-scale", type=float)
    parser.add_argument("--moved-lef", nargs=2, metavar=("SOURCE", "TARGET"))
    parser.add_argument("--moved-pin")
    parser.add_argument("--move", type=float, help="um")
    parser.add_argument("--cut-spef", nargs=2, metavar=("SOURCE", "TARGET"))
    args = parser.parse_args()

    # Each copy needs its own options
    needs = {"lef": [], "clock_lef": [], "renamed_lef": ["name"], "lib": ["pin", "shift"],
             "arc_lib": ["arc_pin", "arc_scale"], "moved_lef": ["moved_pin", "move"], "cut_spef": []}
    for copy, options in needs.items():
        if getattr(args, copy) is not None:
            for option in options:
                if getattr(args, option) is None:
                    parser.error(f"--{copy.replace('_', '-')} needs --{option.replace('_', '-')}")
    if all(getattr(args, copy) is None for copy in needs):
        parser.error("no faulty copy asked for")

    done = []
    if args.lef:
        drop_tap(*args.lef, args.rail)
        done.append(f"{args.rail} lost a tap")
    if args.clock_lef:
        clock_as_signal(*args.clock_lef, args.clock)
        done.append(f"{args.clock} made USE SIGNAL")
    if args.renamed_lef:
        rename_cell(*args.renamed_lef, args.name)
        done.append(f"LEF cell renamed {args.name}")
    if args.lib:
        shift_setup(*args.lib, args.pin, args.shift)
        done.append(f"setup of {args.pin} lowered by {args.shift} ns")
    if args.arc_lib:
        change_delay(*args.arc_lib, args.arc_pin, lambda value: value * args.arc_scale)
        done.append(f"late clock-to-output of {args.arc_pin} scaled by {args.arc_scale}")
    if args.moved_lef:
        move_pin(*args.moved_lef, args.moved_pin, args.move)
        done.append(f"{args.moved_pin} moved {args.move} um north")
    if args.cut_spef:
        node = cut_segment(*args.cut_spef)
        done.append(f"segment from {node} taken out")
    print("views_faults: " + ", ".join(done))
    return 0


if __name__ == "__main__":
    sys.exit(main())
