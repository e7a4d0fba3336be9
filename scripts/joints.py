#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# joints.py  Net list, result check and bad cases of the joints stage
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
import tomllib

# A split that the extraction reads at a stated point lies where a pin's
# via meets several wire ends. The via stays, since the pin has no other
# access there, and the Metal2 runs that reach the point from north and
# south are kept out, from beyond the via's landing and the layer's
# spacing (0.15 + 0.21 um) to 0.8 um away, 0.2 um wide.
SPLIT_LAYER = "Metal2"
SPLIT_NEAR = 0.36
SPLIT_FAR = 0.8
SPLIT_HALF_WIDTH = 0.1


def fail(message):
    print(f"FAIL joints: {message}")
    return 1


# ---------------------------------------------------------------------------
# Nets to route again
# ---------------------------------------------------------------------------

def nets(args):
    boxes = []
    half = args.keep_out
    with open(args.pieces) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) < 4 or words[2] == "no":
                return fail(f"{words[0]} is in pieces, with no place for the joint")
            x, y = float(words[2]), float(words[3])
            for sign in (1, -1):
                near, far = y + sign * SPLIT_NEAR, y + sign * SPLIT_FAR
                boxes.append((words[0], SPLIT_LAYER, x - SPLIT_HALF_WIDTH, min(near, far),
                              x + SPLIT_HALF_WIDTH, max(near, far)))
    with open(args.listed) as handle:
        for line in handle:
            if not line.strip():
                continue
            name = line.split()[0]
            found = False
            for match in re.finditer(r"(Metal\d) patch \(([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)\)", line):
                boxes.append((name, match.group(1), *map(float, match.groups()[1:])))
                found = True
            for match in re.finditer(r"(Metal\d) joint at \(([-0-9.]+), ([-0-9.]+)\)", line):
                x, y = float(match.group(2)), float(match.group(3))
                boxes.append((name, match.group(1), x - half, y - half, x + half, y + half))
                found = True
            if not found:
                return fail(f"{name}: no shape to keep out in '{line.strip()}'")
    with open(args.out, "w") as handle:
        for box in boxes:
            handle.write("%s %s %.3f %.3f %.3f %.3f\n" % box)
    names = sorted({box[0] for box in boxes})
    with open(args.names, "w") as handle:
        handle.writelines(name + "\n" for name in names)
    print(f"joints: {len(names)} nets to route again")
    return 0


# ---------------------------------------------------------------------------
# Result against the start
# ---------------------------------------------------------------------------

def sections(path):
    """DEF text by section, and each net's entry"""
    with open(path) as handle:
        text = handle.read()
    parts = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path} has no {name} section")
        parts[name] = match.group(1)
    entries = {}
    for entry in re.split(r"(?m)^(?=\s*- )", parts["NETS"]):
        match = re.match(r"\s*- (\S+)", entry)
        if match:
            entries[re.sub(r"\\(.)", r"\1", match.group(1))] = entry
    return text, parts, entries


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def compare(args):
    with open(args.names) as handle:
        rerouted = sorted(line.strip() for line in handle if line.strip())
    try:
        with open(args.config, "rb") as handle:
            frozen = tomllib.load(handle).get("frozen", {})
        _, start, start_nets = sections(args.start)
        _, final, final_nets = sections(args.final)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        return fail(str(error))

    # The fill stage's shapes stand in the same list under the name fill
    exceptions = [name for name in frozen.get("except", []) if name != "fill"]

    status = 0
    if not rerouted:
        if sha256(args.start) != sha256(args.final):
            status = fail("no net was routed again, but the final DEF differs from the start")
        if exceptions:
            status = fail(f"{args.config} lists frozen exceptions {exceptions}, but no net changed")
        print(f"joints: final DEF equal to the start ({sha256(args.final)[:16]})")
        return status

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        if start[name] != final[name]:
            status = fail(f"the {name} section changed")
    if set(start_nets) != set(final_nets):
        status = fail("the nets differ in name")
    changed = sorted(name for name in start_nets if start_nets[name] != final_nets.get(name))
    if changed != rerouted:
        status = fail(f"nets changed {changed[:5]}, nets rerouted {rerouted[:5]}")
    excepted = sorted(exceptions)
    if excepted != rerouted:
        status = fail(f"{args.config} lists frozen exceptions {excepted}, the stage rerouted {rerouted}")
    print(f"joints: {len(changed)} nets changed, every cell, pin and supply wire as at the start")
    return status


# ---------------------------------------------------------------------------
# Bad cases for the listing
# ---------------------------------------------------------------------------

def cases(args):
    with open(args.def_file) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    stop = text.index("\nEND NETS")
    for entry in re.finditer(r"(?ms)^ *- (\S+) (.*?);\n", text[start:stop]):
        name, body = entry.group(1), entry.group(2)
        if "tie_" in name or "+ USE SIGNAL" not in body:
            continue
        points = re.findall(r"\( (\d+) (\d+) \)", body)
        if args.kind == "patch":
            # A Metal2 run whose lower end is a point that other paths share
            pattern = r"NEW Metal2 \( (\d+) (\d+) \) \( \* (\d+) \)\n"
            for match in re.finditer(pattern, body):
                x, y0, y1 = map(int, match.groups())
                if y1 - y0 < 2000 or points.count((str(x), str(y0))) < 3:
                    continue
                new = (f"NEW Metal2 ( {x} {y0 + 420} ) ( * {y1} )\n"
                       f"      NEW Metal2 ( {x} {y0} ) RECT ( -100 0 100 520 )\n")
                break
            else:
                continue
        else:
            # A Metal3 run whose east end is a point that other paths share
            pattern = r"NEW Metal3 \( (\d+) (\d+) \) \( (\d+) \* \)\n"
            for match in re.finditer(pattern, body):
                x0, y, x1 = map(int, match.groups())
                if x1 - x0 < 2000 or points.count((str(x1), str(y))) < 3:
                    continue
                if (str(x1 + 480), str(y)) in points:
                    continue
                new = f"NEW Metal3 ( {x0} {y} ) ( {x1 + 480} * )\n"
                break
            else:
                continue
        at = start + entry.start(2) + match.start()
        out = text[:at] + new + text[at + len(match.group(0)):]
        with open(args.out, "w") as handle:
            handle.write(out)
        print(name)
        return 0
    return fail(f"no net in {args.def_file} suits the {args.kind} case")


def main():
    parser = argparse.ArgumentParser(description="Joints stage steps")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("nets")
    step.add_argument("--pieces", required=True)
    step.add_argument("--listed", required=True)
    step.add_argument("--keep-out", type=float, required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--names", required=True)
    step = steps.add_parser("compare")
    step.add_argument("--start", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--names", required=True)
    step.add_argument("--config", required=True)
    step = steps.add_parser("cases")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--kind", choices=("patch", "inside"), required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"nets": nets, "compare": compare, "cases": cases}[args.step](args)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        sys.exit(fail(str(error)))
