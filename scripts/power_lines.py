#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_lines.py  Line windows of the bench runs
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

LINE_BEATS = 1024

# Nets of the RTL that tell the line kinds apart, in the scope that --scope
# names: the shared core of this tree's RTL, the top of an earlier release's
NETS = ("core_clk", "pix_valid", "pix_sof", "pix_eol", "cfg_enable", "sts_ready", "pred_busy", "sched_busy",
        "even_hit", "odd_hit", "form_a", "form_b", "form_slot", "rd_en", "clr_en", "sts_mbist_busy")

# Two readout cycles further apart than this belong to different readouts
READOUT_GAP = 64


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError:
        fail(f"cannot read {path}")


# ---------------------------------------------------------------------------
# RTL dump, sampled at each rising edge of core_clk
# ---------------------------------------------------------------------------

def read_dump(path, scope_name):
    codes = {}
    scope = []
    step_ps = None
    samples = {net: bytearray() for net in NETS if net != "form_slot"}
    slots = []
    edges = []
    units = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
    try:
        handle = open(path)
    except OSError:
        fail(f"cannot read {path}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                if "$end" not in line:
                    line += " " + next(handle)
                found = re.search(r"(\d+)\s*(fs|ps|ns|us)", line)
                step_ps = int(found.group(1)) * units[found.group(2)]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and "/".join(scope) == scope_name and words[4] in NETS:
                codes.setdefault(words[3], []).append(words[4])
            elif words[0] == "$enddefinitions":
                break
        missing = sorted(set(NETS) - {net for names in codes.values() for net in names})
        if missing:
            fail(f"{path}: no net {', '.join(missing)} in {scope_name}")

        state = {net: "x" for net in NETS}
        time = 0
        changes = []

        def settle():
            # A rising edge samples every net as it was before the edge
            for code, value in changes:
                if value == "1" and "core_clk" in codes[code] and state["core_clk"] == "0":
                    edges.append(time * step_ps)
                    for net, series in samples.items():
                        series.append(state[net] == "1")
                    slot = state["form_slot"]
                    slots.append(int(slot, 2) if re.fullmatch(r"[01]+", slot) else -1)
                    break
            for code, value in changes:
                for net in codes[code]:
                    state[net] = value

        for line in handle:
            head = line[0]
            if head == "#":
                settle()
                changes = []
                time = int(line[1:])
            elif head in "bB":
                value, code = line[1:].split()
                if code in codes:
                    changes.append((code, value))
            elif head in "01xzXZ":
                code = line[1:].strip()
                if code in codes:
                    changes.append((code, head.lower()))
        settle()
    return edges, samples, slots


def clock_period(edges):
    return round(edges[1] - edges[0])


def find_lines(samples):
    lines = []
    frame = -1
    line = 0
    first = None
    for edge in range(len(samples["pix_valid"])):
        if not samples["pix_valid"][edge]:
            continue
        if samples["pix_sof"][edge]:
            frame += 1
            line = 0
            first = edge
        elif first is None:
            first = edge
        if samples["pix_eol"][edge]:
            if frame >= 0:
                lines.append({"frame": frame, "line": line, "first": first, "last": edge})
            line += 1
            first = None
    return lines


def count(samples, nets, start, end):
    series = [samples[net] for net in nets]
    return sum(1 for edge in range(start, end) if any(values[edge] for values in series))


def describe(samples, slots, line, depth):
    # Hits and formed pixels of the line's own beats at stage 1, the rest
    # over the line's window, which starts depth cycles after its first beat
    stage_one = (line["first"] + 1, line["last"] + 2)
    window = (line["first"] + depth, line["first"] + depth + LINE_BEATS)
    formed = {slots[edge] for edge in range(*stage_one) if samples["form_a"][edge] or samples["form_b"][edge]}
    return {
        "hits": count(samples, ("even_hit", "odd_hit"), *stage_one),
        "slots": sorted(formed),
        "scan": count(samples, ("pred_busy", "sched_busy"), *window),
        "readout": count(samples, ("rd_en", "clr_en"), *window),
        "bist": count(samples, ("sts_mbist_busy",), *window),
        "enabled": sum(1 for edge in range(*window) if samples["cfg_enable"][edge] and samples["sts_ready"][edge]),
    }


def kind_of(facts):
    kinds = []
    if facts["bist"]:
        kinds.append("memory BIST")
    if len(facts["slots"]) == 1:
        kinds.append("window")
    elif facts["slots"]:
        kinds.append(f"{len(facts['slots'])} windows")
    elif facts["hits"]:
        kinds.append("footprint top row")
    if facts["scan"] == LINE_BEATS:
        kinds.append("catalog scan")
    elif facts["scan"]:
        kinds.append("scan start or end")
    if facts["readout"]:
        kinds.append("readout")
    if facts["enabled"] < LINE_BEATS:
        kinds.append("not enabled")
    return ", ".join(kinds) or "idle"


def stretch(samples, nets, edge, gap):
    # First and last edge of the activity around edge, across gaps shorter
    # than gap cycles
    series = [samples[net] for net in nets]
    active = [any(values[k] for values in series) for k in range(len(series[0]))]
    if not active[edge]:
        return None
    start = edge
    while True:
        back = next((k for k in range(start - 1, max(start - 1 - gap, -1), -1) if active[k]), None)
        if back is None:
            break
        start = back
    end = edge
    while True:
        ahead = next((k for k in range(end + 1, min(end + 1 + gap, len(active))) if active[k]), None)
        if ahead is None:
            break
        end = ahead
    return start, end


def figure(text, name, path):
    values = re.findall(rf"^FIGURE {name} (\S+)\s*$", text, re.M)
    if len(values) != 1:
        fail(f"{path} holds {len(values)} lines FIGURE {name}, not one")
    return float(values[0])


def bench_passed(text, path):
    failed = re.search(r"^BENCH FAIL.*$", text, re.M)
    if failed:
        fail(f"{path}: {failed.group(0)}")
    if not re.search(r"^BENCH PASS\s*$", text, re.M):
        fail(f"{path}: no BENCH PASS")


# ---------------------------------------------------------------------------
# windows: the line of each kind, from the RTL runs
# ---------------------------------------------------------------------------

def windows(args):
    runs = {}
    picks = []
    for pick in args.pick:
        match = re.fullmatch(r"(\w+)=(\w+)((?::\d+)*)", pick)
        if not match:
            fail(f"pick '{pick}' is not NAME=CASE[:FRAME[:LINE]]")
        name, case, place = match.group(1), match.group(2), [int(v) for v in match.group(3).split(":")[1:]]
        picks.append((name, case, place))
        runs.setdefault(case, None)

    for case in runs:
        log_path = Path(args.rtl_dir) / f"{case}.log"
        log = read_text(log_path)
        bench_passed(log, log_path)
        edges, samples, slots = read_dump(Path(args.rtl_dir) / f"{case}.vcd", args.scope)
        lines = find_lines(samples)
        for line in lines:
            line.update(describe(samples, slots, line, args.depth))
            line["kind"] = kind_of(line)
        runs[case] = {"log": log, "log_path": log_path, "edges": edges, "samples": samples, "lines": lines,
                      "period": clock_period(edges)}

    depth = args.depth
    chosen = []
    facts = {}
    for name, case, place in picks:
        run = runs[case]
        edges, samples, lines, period = run["edges"], run["samples"], run["lines"], run["period"]
        by_place = {(line["frame"], line["line"]): line for line in lines}
        quarter = period / 4

        def edge_time(edge):
            return edges[edge]

        if name in ("peak_bench", "peak"):
            start_ns = figure(run["log"], f"{args.figures}_start_ns", run["log_path"])
            end_ns = figure(run["log"], f"{args.figures}_end_ns", run["log_path"])
            first = min(range(len(edges)), key=lambda k: abs(edges[k] - start_ns * 1e3))
            after = min(range(len(edges)), key=lambda k: abs(edges[k] - end_ns * 1e3))
            line = next((l for l in lines if l["first"] <= first <= l["last"]), None)
            if line is None:
                fail(f"{name}: the peak window of the {case} run lies on no line")
            if name == "peak":
                # The edges that take the peak beats, moved to the edges that
                # write their sums
                start = edge_time(first + depth) - quarter
                end = edge_time(after + depth) - quarter
                window = (start / 1e3, end / 1e3, after - first)
            else:
                window = (start_ns, end_ns, after - first)
            chosen.append((name, case, line, window, "peak beats, moved" if name == "peak" else "peak beats"))
            continue

        if name == "readout":
            if len(place) != 1:
                fail(f"{name}: give the frame as readout=CASE:FRAME")
            frame = [l for l in lines if l["frame"] == place[0]]
            if not frame:
                fail(f"{name}: the {case} run has no frame {place[0]}")
            begin = next((k for k in range(frame[0]["first"], frame[-1]["last"] + 1)
                          if samples["rd_en"][k] or samples["clr_en"][k]), None)
            if begin is None:
                fail(f"{name}: no readout in frame {place[0]} of the {case} run")
            span = stretch(samples, ("rd_en", "clr_en"), begin, READOUT_GAP)
            cycles = span[1] - span[0] + 1
            first = span[0] + (cycles - LINE_BEATS) // 2
            for nets, what in ((("even_hit", "odd_hit", "form_a", "form_b"), "pixel hits"),
                               (("pred_busy", "sched_busy"), "catalog scan"), (("sts_mbist_busy",), "memory BIST")):
                busy = count(samples, nets, first, first + LINE_BEATS)
                if busy:
                    fail(f"{name}: {busy} cycles of {what} in the readout window of frame {place[0]} of {case}")
            line = next((l for l in lines if l["first"] <= first <= l["last"] + 1), frame[0])
            facts["readout_cycles"] = cycles
            window = ((edge_time(first) - quarter) / 1e3, (edge_time(first + LINE_BEATS) - quarter) / 1e3, LINE_BEATS)
            chosen.append((name, case, line, window, f"readout of {cycles} cycles"))
            continue

        if len(place) != 2:
            fail(f"{name}: give the line as {name}=CASE:FRAME:LINE")
        line = by_place.get(tuple(place))
        if line is None:
            fail(f"{name}: the {case} run has no frame {place[0]} line {place[1]}")
        neighbours = [by_place.get((place[0], place[1] + step)) for step in (-1, 1)]
        if None in neighbours:
            fail(f"{name}: frame {place[0]} line {place[1]} of {case} is a frame's first or last line")
        wanted = {"idle": lambda l: l["kind"] == "idle",
                  "window": lambda l: l["kind"] == "window" and l["slots"] == line["slots"],
                  "scan": lambda l: l["kind"] == "catalog scan"}.get(name)
        if wanted is None:
            fail(f"{name} is not a line kind (idle, window, scan, readout, peak, peak_bench)")
        for candidate in [line] + neighbours:
            if not wanted(candidate):
                fail(f"{name}: frame {candidate['frame']} line {candidate['line']} of {case} is "
                     f"'{candidate['kind']}', so frame {place[0]} line {place[1]} is no {name} line "
                     f"in steady state")
        if name == "scan":
            span = stretch(samples, ("pred_busy", "sched_busy"), line["first"] + depth, 1)
            facts["scan_cycles"] = span[1] - span[0] + 1
        first = line["first"] + depth
        window = ((edge_time(first) - quarter) / 1e3, (edge_time(first + LINE_BEATS) - quarter) / 1e3, LINE_BEATS)
        chosen.append((name, case, line, window, line["kind"]))

    period = runs[picks[0][1]]["period"]
    for needed in ("scan_cycles", "readout_cycles"):
        if needed not in facts:
            fail(f"no {needed.split('_')[0]} window, so the frame's {needed.replace('_', ' ')} are not known")

    with open(args.out, "w") as out:
        out.write(f"period_ns      {period / 1e3:.3f}\n")
        out.write(f"depth_cycles   {depth}\n")
        out.write(f"scan_cycles    {facts['scan_cycles']}\n")
        out.write(f"readout_cycles {facts['readout_cycles']}\n")
        for name, case, line, (start, end, cycles), what in chosen:
            run = runs[case]
            line_start = run["edges"][line["first"]] / 1e3
            line_end = (run["edges"][line["last"]] + run["period"]) / 1e3
            out.write(f"window {name} {case} {line['frame']} {line['line']} {start:.3f} {end:.3f} {cycles} "
                      f"{line_start:.3f} {line_end:.3f} {what.replace(' ', '_')}\n")

    # Every line of each run, by stretches of one kind
    with open(args.report, "w") as report:
        for case, run in runs.items():
            report.write(f"Run {case}: {len(run['lines'])} lines\n")
            stretch_start = None
            lines = run["lines"]
            for index, line in enumerate(lines):
                nxt = lines[index + 1] if index + 1 < len(lines) else None
                if stretch_start is None:
                    stretch_start = line
                if nxt is None or nxt["frame"] != line["frame"] or nxt["kind"] != line["kind"] \
                   or nxt["slots"] != line["slots"]:
                    slots = f" slots {','.join(map(str, line['slots']))}" if line["slots"] else ""
                    report.write(f"  frame {line['frame']:3d} lines {stretch_start['line']:4d} to {line['line']:4d}  "
                                 f"from {run['edges'][stretch_start['first']] / 1e3:12.3f} ns  {line['kind']}{slots}\n")
                    stretch_start = None
            report.write("\n")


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
# check: the netlist run of one window
# ---------------------------------------------------------------------------

def check(args):
    _, found = read_windows(args.windows)
    window = next((w for w in found if w["name"] == args.name), None)
    if window is None:
        fail(f"{args.windows} has no window {args.name}")
    rtl = read_text(args.rtl_log)
    bench_passed(rtl, args.rtl_log)
    gate = read_text(args.netlist_log)
    failed = re.search(r"^BENCH FAIL.*$", gate, re.M)
    if failed:
        fail(f"{args.netlist_log}: {failed.group(0)}")
    opened = re.search(r"^POWER DUMP from (\S+) ns", gate, re.M)
    closed = re.search(r"^POWER DUMP to (\S+) ns", gate, re.M)
    if not opened or not closed:
        fail(f"{args.netlist_log}: the dump did not open and close")
    if float(opened.group(1)) >= window["start"] or float(closed.group(1)) <= window["end"]:
        fail(f"{args.netlist_log}: the dump from {opened.group(1)} to {closed.group(1)} ns does not hold "
             f"window {args.name} from {window['start']} to {window['end']} ns")
    # The netlist run and the RTL run that placed the window come from one
    # testbench, so every figure that the netlist run prints is held to the
    # RTL run's of the same name, and the peak windows' own figures must be
    # there.
    names = set(re.findall(r"^FIGURE (\w+) ", gate, re.M))
    if args.name.startswith("peak"):
        names |= {f"{args.figures}_start_ns", f"{args.figures}_end_ns"}
    for name in sorted(names):
        gate_value = figure(gate, name, args.netlist_log)
        rtl_value = figure(rtl, name, args.rtl_log)
        if gate_value != rtl_value:
            fail(f"FIGURE {name} is {gate_value} in {args.netlist_log} and {rtl_value} in {args.rtl_log}")
    print(f"window {args.name} {window['start']:.3f} {window['end']:.3f} ns dumped by {args.netlist_log}")


def main():
    parser = argparse.ArgumentParser(description="Line windows of the bench runs.")
    commands = parser.add_subparsers(dest="command", required=True)

    pick = commands.add_parser("windows", help="find each window in the RTL runs")
    pick.add_argument("--rtl-dir", required=True, help="folder with CASE.vcd and CASE.log of each RTL run")
    pick.add_argument("--depth", type=int, required=True, help="cycles from a beat's input edge to its sum write")
    pick.add_argument("--pick", action="append", required=True, help="NAME=CASE[:FRAME[:LINE]]")
    pick.add_argument("--out", required=True)
    pick.add_argument("--report", required=True, help="file for the line kinds of every run")
    pick.add_argument("--figures", default="peak", help="bench figures NAME_start_ns and NAME_end_ns of the peak")
    pick.add_argument("--scope", default="power_dump/bench/dut/u_core", help="dump scope of the nets")

    verify = commands.add_parser("check", help="check the netlist run of one window")
    verify.add_argument("--windows", required=True)
    verify.add_argument("--name", required=True)
    verify.add_argument("--rtl-log", required=True)
    verify.add_argument("--netlist-log", required=True)
    verify.add_argument("--figures", default="peak", help="bench figures NAME_start_ns and NAME_end_ns of the peak")

    args = parser.parse_args()
    {"windows": windows, "check": check}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
