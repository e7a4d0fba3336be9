#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_timing.py  Timing of the filled block at both fill bounds
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import subprocess
import sys
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
MIX = HERE / "fill_timing_mix.py"
SESSION = HERE.parent / "flow" / "fill_timing.tcl"

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}", flush=True)


def modes_of(config):
    # Modes and their constraints, as the sign-off configuration lists them
    with open(config, "rb") as handle:
        modes = tomllib.load(handle).get("mode", [])
    if not modes:
        raise ValueError(f"{config} lists no [[mode]]")
    return [(mode["name"], mode["sdc"]) for mode in modes]


def mix(out, data, c_unit, clock=None, clock_nets=None, raise_net=None):
    command = [sys.executable, str(MIX), "--data", data, "--c-unit", c_unit, "--out", str(out)]
    if clock:
        command += ["--clock", clock, "--clock-nets", str(clock_nets)]
    if raise_net:
        command += ["--raise-net", *raise_net]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout.strip(), flush=True)
    if result.returncode != 0:
        raise RuntimeError(f"cannot write {out}")


def session(args, folder, name, spef, libs, sdc, early=""):
    # One timer session; its facts file ends with 'end' only when it finished
    facts = folder / f"{name}.tsv"
    facts.unlink(missing_ok=True)
    environment = dict(os.environ, FILL_TIMING_LEFS=" ".join(args.lefs), FILL_TIMING_LIBS=libs,
                       FILL_TIMING_DEF=args.def_file, FILL_TIMING_SPEF=str(spef), FILL_TIMING_SDC=" ".join(sdc),
                       FILL_TIMING_EARLY_SPEF=str(early),
                       FILL_TIMING_FACTS=str(facts), FILL_TIMING_REPORT=str(folder / f"{name}.rpt"),
                       FILL_TIMING_MACRO_PINS=" ".join(args.macro_pins))
    with open(folder / f"{name}.log", "w") as log:
        status = subprocess.run(args.openroad.split() + [str(SESSION)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment, cwd=args.root).returncode
    return read_facts(facts, status, folder / f"{name}.log")


def read_facts(path, status, log):
    facts = {"sink": [], "tree_slew": [], "clock_net": [], "unclocked": []}
    try:
        lines = path.read_text().splitlines()
    except OSError:
        lines = []
    if status != 0 or not lines or lines[-1] != "end":
        raise RuntimeError(f"the session of {path.name} did not finish (exit {status}, {log})")
    for line in lines[:-1]:
        key, *values = line.split("\t")
        if key in facts:
            facts[key].append(values)
        else:
            facts[key] = values
    for key in ("setup", "hold", "unannotated", "clock_path_limit", "max_slew", "max_capacitance", "max_fanout"):
        if key not in facts:
            raise RuntimeError(f"{path} has no line {key}")
    return facts


def arrivals(facts):
    by_clock = {}
    for clock, kind, arrival, pin in facts["sink"]:
        by_clock.setdefault(clock, []).append((float(arrival), pin, kind))
    return by_clock


def judge_session(label, facts, limits):
    unannotated, partial = (int(value) for value in facts["unannotated"])
    if unannotated or partial:
        fail(f"{label}: {unannotated} loaded nets without parasitics, {partial} partly annotated")
    for kind, pin in [(values[0], values[1]) for values in facts["unclocked"]]:
        fail(f"{label}: no clock reaches {kind} pin {pin}")
    for side in ("setup", "hold"):
        slack = float(facts[side][0])
        if slack < 0:
            fail(f"{label}: {side} slack {slack:+.3f} ns")
    if not limits:
        return
    for kind in ("max_slew", "max_capacitance", "max_fanout"):
        count, slack = facts[kind]
        if slack == "none":
            fail(f"{label}: no {kind} figure in the timer's report")
        elif int(count) > 0:
            fail(f"{label}: {count} pins break {kind} (worst slack {slack})")


def main():
    parser = argparse.ArgumentParser(description="Time the filled block at both fill bounds.")
    parser.add_argument("--config", required=True, help="sign-off configuration that lists the modes")
    parser.add_argument("--root", required=True, help="checkout the constraints are named from")
    parser.add_argument("--def", dest="def_file", required=True, help="layout that gives the netlist")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--lower", required=True, help="SPEF of the unfilled layout, as extracted")
    parser.add_argument("--upper", required=True, help="SPEF with the fill grounded, as extracted")
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "C_UNIT", "LIBS"))
    parser.add_argument("--modes", nargs="*", help="only these modes")
    parser.add_argument("--corner-only", nargs="*", help="only these corners")
    parser.add_argument("--raise-net", nargs=2, metavar=("NET", "FF"), help="faulty case: a net raised at the upper bound")
    parser.add_argument("--macro-pins", nargs="+", default=["CLK", "A_CLK", "B_CLK"])
    parser.add_argument("--macro-count", type=int, required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        modes = modes_of(args.config)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL cannot read the modes: {error}")
        return 1
    if args.modes:
        modes = [mode for mode in modes if mode[0] in args.modes]
    corners = {name: (c_unit, libs) for name, c_unit, libs in args.corner
               if not args.corner_only or name in args.corner_only}

    results = {}
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            # Both bounds at each corner's capacitance scale
            spefs = {}
            for corner, (c_unit, _) in corners.items():
                for bound, source in (("lower", args.lower), ("upper", args.upper)):
                    spefs[bound, corner] = folder / f"{bound}_{corner}.spef"
                raise_net = args.raise_net
                list(pool.map(lambda job: mix(*job), [
                    (spefs["lower", corner], args.lower, c_unit),
                    (spefs["upper", corner], args.upper, c_unit, None, None, raise_net)]))

            # Upper bound first, since its clock nets set the mix
            jobs = {}
            for mode, sdc in modes:
                for corner, (_, libs) in corners.items():
                    jobs[mode, corner, "upper"] = pool.submit(session, args, folder, f"{mode}_{corner}_upper",
                                                               spefs["upper", corner], libs, sdc)
            for mode, sdc in modes:
                for corner, (c_unit, libs) in corners.items():
                    upper_facts = folder / f"{mode}_{corner}_upper.tsv"
                    results[mode, corner, "upper"] = jobs[mode, corner, "upper"].result()
                    jobs[mode, corner, "lower"] = pool.submit(session, args, folder, f"{mode}_{corner}_lower",
                                                               spefs["lower", corner], libs, sdc)
                    mixed = folder / f"mixed_{mode}_{corner}.spef"
                    # The upper SPEF carries any faulty case's raised net to the mix
                    mix(mixed, args.lower, c_unit, str(spefs["upper", corner]), upper_facts)
                    jobs[mode, corner, "mixed"] = pool.submit(session, args, folder, f"{mode}_{corner}_mixed",
                                                               mixed, libs, sdc)
                    # Every early arrival without fill and every late one with it
                    jobs[mode, corner, "split"] = pool.submit(session, args, folder, f"{mode}_{corner}_split",
                                                               spefs["upper", corner], libs, sdc,
                                                               spefs["lower", corner])
            for key, job in jobs.items():
                results[key] = job.result()
    except RuntimeError as error:
        fail(str(error))
        print(f"fill_timing: FAIL, {len(faults)} faults")
        return 1

    # ------------------------------------------------------------------------
    # Judgement, one figure line per mode and corner
    # ------------------------------------------------------------------------

    lines = []
    for mode, _ in modes:
        for corner in corners:
            label = f"{mode} {corner}"
            lower = results[mode, corner, "lower"]
            upper = results[mode, corner, "upper"]
            mixed = results[mode, corner, "mixed"]
            split = results[mode, corner, "split"]
            judge_session(f"{label} lower bound", lower, limits=False)
            judge_session(f"{label} upper bound", upper, limits=True)
            judge_session(f"{label} clock upper, data lower", mixed, limits=False)
            judge_session(f"{label} early lower, late upper", split, limits=False)

            # Skew across the bounds, insertion and slew at the upper bound
            late = arrivals(upper)
            early = arrivals(lower)
            macro_pins = {pin for values in late.values() for _, pin, kind in values if kind == "macro"}
            if len(macro_pins) != args.macro_count:
                fail(f"{label}: found {len(macro_pins)} macro clock pins, expected {args.macro_count}")
            if not late or set(late) != set(early):
                fail(f"{label}: the bounds reach clocks {sorted(late)} and {sorted(early)}")
                continue
            skews = []
            for clock in sorted(late):
                latest = max(late[clock])
                earliest = min(early[clock])
                skew = latest[0] - earliest[0]
                skews.append(skew)
                if skew > args.max_skew:
                    fail(f"{label}: {clock} skew {skew:.3f} ns over {args.max_skew:.3f} ns "
                         f"(earliest {earliest[1]} without fill, latest {latest[1]} with fill)")
                over = [entry for entry in late[clock] if entry[0] > args.max_insertion]
                if over:
                    fail(f"{label}: {clock} insertion {latest[0]:.3f} ns over {args.max_insertion:.3f} ns "
                         f"at {latest[2]} pin {latest[1]}, {len(over)} sinks over")
            words = " ".join(upper["clock_path_limit"]).split()
            limit = {} if words == ["none"] else dict(zip(words[0::2], words[1::2]))
            worst_slew = max((float(slew), pin) for _, slew, pin in upper["tree_slew"])
            for clock, slew, pin in upper["tree_slew"]:
                if clock in limit and float(slew) > float(limit[clock]):
                    fail(f"{label}: {clock} slew {float(slew):.3f} ns over the SDC clock-path limit "
                         f"{float(limit[clock]):.3f} ns at {pin}")
            insertion = max(arrival for values in late.values() for arrival, _, _ in values)
            lines.append(
                f"fill_timing {mode:8} {corner:16} setup {float(upper['setup'][0]):+.3f} "
                f"(unfilled {float(lower['setup'][0]):+.3f})  hold {float(mixed['hold'][0]):+.3f} "
                f"(unfilled {float(lower['hold'][0]):+.3f}, filled {float(upper['hold'][0]):+.3f})  "
                f"split {float(split['setup'][0]):+.3f}/{float(split['hold'][0]):+.3f}  "
                f"skew {max(skews):.3f}  insertion {insertion:.3f}  clock slew {worst_slew[0]:.3f}  "
                f"limits {upper['max_slew'][0]}/{upper['max_capacitance'][0]}/{upper['max_fanout'][0]}")

    print()
    print("setup at the upper bound, hold with clock nets at the upper and data nets at the lower bound,")
    print("split setup/hold with every early arrival without fill and every late one with it,")
    print("skew from the earliest sink without fill to the latest with it, limits slew/cap/fanout broken")
    for line in lines:
        print(line)
    if faults:
        print(f"fill_timing: FAIL, {len(faults)} faults")
        return 1
    print("fill_timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
