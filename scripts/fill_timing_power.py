#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fill_timing_power.py  Peak power, drop and current at the fill's upper bound
# ----------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CURRENT_CHECK = Path(__file__).with_name("check_current_density.py")

faults = []


def fail(message):
    faults.append(message)
    print(f"FAIL {message}")


def total_mw(folder):
    # Total power of one reading of the peak window (groups.json, watts)
    path = Path(folder) / "groups.json"
    groups = json.loads(path.read_text())
    return 1000.0 * float(groups["Total"]["total"])


def main():
    parser = argparse.ArgumentParser(description="Scale drop and current density by the fill's upper bound.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--lower", required=True, help="power reading of the unfilled layout")
    parser.add_argument("--upper", required=True, help="power reading with the fill grounded")
    parser.add_argument("--signoff", required=True, help="the level's sign-off run")
    parser.add_argument("--peak", required=True, help="report of make peak-power")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drop-limit", type=float, required=True, help="percent of the supply")
    parser.add_argument("--current-limit", type=float, required=True, help="share of the DC limit")
    parser.add_argument("--out", required=True, help="current density report")
    args = parser.parse_args()

    try:
        lower = total_mw(args.lower)
        upper = total_mw(args.upper)
        report = json.loads((Path(args.signoff) / "report.json").read_text())
        drop_pct = float(report["figures"]["ir_drop_pct"])
        power_mw = float(report["figures"]["power_mw"])
        peak = Path(args.peak).read_text()
        scale = float(re.search(rf"^grid_scale_{args.level} (\S+)$", peak, re.M).group(1))
        load_mw = float(re.search(r"^grid_load_mw (\S+)$", peak, re.M).group(1))
    except (OSError, KeyError, TypeError, ValueError, AttributeError) as error:
        print(f"FAIL cannot read the power readings: {error!r}")
        print("fill_power: FAIL")
        return 1
    for check in ("power", "ir"):
        if report["checks"].get(check, {}).get("status") != "pass":
            fail(f"the {check} check of {args.signoff} did not pass")

    # Drop and current are linear in the load, so both move by the ratio,
    # and the load never falls below the unfilled one.
    ratio = upper / lower
    load_scale = scale * max(ratio, 1.0)
    drop = drop_pct * load_scale
    print(f"peak power without fill      {lower:8.3f} mW  (router's reading, slow corner)")
    print(f"peak power, fill grounded    {upper:8.3f} mW")
    print(f"ratio                        {ratio:8.4f}")
    print(f"sign-off peak power          {power_mw:8.3f} mW, drop {drop_pct:.3f}% at it")
    print(f"shared load                  {load_mw:8.3f} mW, scale {scale:.4f} without fill")
    print(f"load with fill               {load_mw * max(ratio, 1.0):8.3f} mW, scale {load_scale:.4f}")
    print(f"static drop at load          {drop:8.3f} %  (limit {args.drop_limit}%)")
    if drop > args.drop_limit:
        fail(f"static drop {drop:.3f}% with fill at {args.level}'s share of the load, over {args.drop_limit}%")

    command = [sys.executable, str(CURRENT_CHECK), "--ir-dir", str(Path(args.signoff) / "ir"),
               "--def", args.def_file, "--scale", f"{load_scale:.4f}", "--fraction", str(args.current_limit)]
    with open(args.out, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    text = Path(args.out).read_text()
    rows = re.findall(r"^(\S+)\s+(\S+)\s+\d+\s+\d+\s+[\d.]+\s+[\d.]+\s+([\d.]+)%", text, re.M)
    if rows:
        net, layer, share = max(rows, key=lambda row: float(row[2]))
        print(f"current density at load      {float(share):8.1f} %  of the DC limit, {net} {layer} "
              f"(limit {100 * args.current_limit:.0f}%)")
    for line in re.findall(r"^(?:FAIL|check_current_density: ERROR) (.*)$", text, re.M):
        fail(f"current density: {line}")
    if status != 0 or not rows or not re.search(r"^check_current_density: PASS$", text, re.M):
        fail(f"the current density check did not pass (exit {status}, {args.out})")

    print(f"fill_power: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
