#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_fill_def.py  Filled DEF against the unfilled DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import hashlib
import os
import re
import sys

SHOWN = 10
FILL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
NUMBER = re.compile(r"^-?\d+$")

faults = []


def fault(text):
    faults.append(text)
    print(f"FAIL {text}")


# ---------------------------------------------------------------------------
# FILLS section
# ---------------------------------------------------------------------------

def points(words, start):
    """Points ( x y ) from words[start] on, with the index after them."""
    found = []
    index = start
    while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
        if not (NUMBER.match(words[index + 1]) and NUMBER.match(words[index + 2])):
            return None, index
        found.append((int(words[index + 1]), int(words[index + 2])))
        index += 4
    return found, index


def read_fills(header, lines, first_line, layers, die):
    """Rectangles by layer from the section's lines, with every fault named."""
    rects = collections.defaultdict(list)
    declared = header.split()
    if len(declared) != 3 or not NUMBER.match(declared[1]) or declared[2] != ";":
        fault(f"line {first_line}: FILLS header is not read: {header.strip()}")
        declared = None
    statements = 0
    for statement in fill_statements(lines):
        statements += 1
        if statement[-1] != ";":
            fault(f"FILLS section ends inside a statement: {' '.join(statement[:12])}")
            break
        statement = statement[:-1]
        shown = " ".join(statement[:16])
        if len(statement) < 3 or statement[0] != "-":
            fault(f"fill statement is not read: {shown}")
            continue
        if statement[1] == "VIA":
            fault(f"via fill {statement[2]} is not a rectangle on a metal layer: {shown}")
            continue
        if statement[1] != "LAYER":
            fault(f"fill statement is not read: {shown}")
            continue
        layer = statement[2]
        if layer not in layers:
            fault(f"fill on {layer}, which is not one of {' '.join(layers)}: {shown}")
            continue
        index = 3
        shapes = 0
        broken = False
        while index < len(statement):
            word = statement[index]
            if word == "+" and index + 1 < len(statement) and statement[index + 1] == "OPC":
                index += 2
            elif word == "+" and index + 2 < len(statement) and statement[index + 1] == "MASK" \
                    and NUMBER.match(statement[index + 2]):
                index += 3
            elif word == "RECT":
                corners, after = points(statement, index + 1)
                if corners is None or len(corners) != 2:
                    fault(f"fill RECT is not read: {shown}")
                    broken = True
                    break
                (x1, y1), (x2, y2) = corners
                box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if box[0] == box[2] or box[1] == box[3]:
                    fault(f"fill RECT on {layer} has no area: {shown}")
                elif die and (box[0] < die[0] or box[1] < die[1] or box[2] > die[2] or box[3] > die[3]):
                    fault(f"fill RECT on {layer} leaves the die area: {shown}")
                rects[layer].append(box)
                shapes += 1
                index = after
            elif word == "POLYGON":
                fault(f"fill POLYGON on {layer} is not a rectangle: {shown}")
                broken = True
                break
            else:
                fault(f"fill statement is not read at '{word}': {shown}")
                broken = True
                break
        if shapes == 0 and not broken:
            fault(f"fill statement holds no RECT: {shown}")
    if declared and int(declared[1]) != statements:
        fault(f"FILLS declares {declared[1]} fills but holds {statements}")
    return rects, statements


def fill_statements(lines):
    """Word lists of each statement, ending in ';' unless the section ends first."""
    words = []
    for line in lines:
        for word in line.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split():
            words.append(word)
            if word == ";":
                yield words
                words = []
    if words:
        yield words


# ---------------------------------------------------------------------------
# Line by line comparison
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Filled DEF equal to the unfilled DEF outside its FILLS section")
    parser.add_argument("--def", dest="def_file", required=True, help="filled DEF")
    parser.add_argument("--reference", required=True, help="unfilled DEF")
    parser.add_argument("--layers", nargs="+", default=FILL_LAYERS, help="layers that may hold fill")
    parser.add_argument("--record", help="SHA-256 recorded for the unfilled DEF")
    parser.add_argument("--record-name", default="the record", help="what the recorded hash belongs to")
    args = parser.parse_args()

    for path in (args.def_file, args.reference):
        if not os.path.isfile(path):
            print(f"FAIL cannot read {path}")
            print("check_fill_def: FAIL")
            return 1

    digest = hashlib.sha256()
    section = None
    owner = None
    die = None
    differing = []
    comments = []
    fills = None
    fill_count = 0
    number = 0
    reference_number = 0
    with open(args.def_file, "rb") as filled, open(args.reference, "rb") as reference:
        while True:
            line = filled.readline()
            number += 1

            # Comment lines carry the writer's stamp, not the layout, so
            # they are listed and left out of the comparison
            if line.startswith(b"#"):
                comments.append(("filled", number, line))
                continue

            # Fill section of the filled DEF, skipped in the comparison
            if line.startswith(b"FILLS "):
                if fills is not None:
                    fault(f"line {number}: a second FILLS section")
                first = number
                body = []
                for body_line in filled:
                    number += 1
                    if body_line.startswith(b"END FILLS"):
                        break
                    body.append(body_line.decode("ascii", "replace"))
                else:
                    fault(f"FILLS section from line {first} has no END FILLS")
                fills, fill_count = read_fills(line.decode("ascii", "replace"), body, first, args.layers, die)
                continue

            expected = reference.readline()
            digest.update(expected)
            if expected:
                reference_number += 1
            while expected.startswith(b"#"):
                comments.append(("unfilled", reference_number, expected))
                expected = reference.readline()
                digest.update(expected)
                if expected:
                    reference_number += 1
            if not line and not expected:
                break
            if expected.startswith(b"FILLS "):
                fault(f"unfilled DEF line {reference_number}: the unfilled DEF already holds a FILLS section")
            if expected.startswith(b"DIEAREA"):
                values = [int(word) for word in expected.split() if NUMBER.match(word.decode())]
                if len(values) == 4:
                    die = (min(values[0], values[2]), min(values[1], values[3]),
                           max(values[0], values[2]), max(values[1], values[3]))
            if expected[:1].isalpha():
                section = expected.split()[0].decode()
                owner = None
            elif expected.lstrip().startswith(b"- "):
                owner = expected.split()[1].decode()
            if line != expected:
                differing.append((number, reference_number, section, owner, line, expected))
                if not line or not expected:
                    break

        # The rest of the longer file goes into the hash, and the count
        rest = reference.read()
        digest.update(rest)

    for side, line_number, text in comments[:SHOWN]:
        print(f"comment, {side} line {line_number}, not compared: {text.decode('ascii', 'replace').rstrip()}")

    # Every line outside the fill
    for filled_line, reference_line, section_name, owner_name, line, expected in differing[:SHOWN]:
        where = f"{section_name} {owner_name}" if owner_name else f"{section_name or 'header'}"
        if not line:
            fault(f"{where}: the filled DEF ends at line {filled_line - 1}, "
                  f"the unfilled DEF goes on at line {reference_line}")
        elif not expected:
            fault(f"{where}: the filled DEF goes on at line {filled_line} after the unfilled DEF ends")
        else:
            fault(f"{where}: line {filled_line} differs from unfilled line {reference_line}")
            print(f"     filled   {line.decode('ascii', 'replace').rstrip()}")
            print(f"     unfilled {expected.decode('ascii', 'replace').rstrip()}")
    if len(differing) > SHOWN:
        print(f"... {len(differing) - SHOWN} more lines")
    if differing:
        fault(f"{len(differing)} lines outside the FILLS section differ from the unfilled DEF")
    if fills is None:
        fault("the filled DEF has no FILLS section")
        fills = {}

    # Fill per layer
    print()
    print(f"{'layer':<10} {'fills':>9} {'area_um2':>14}")
    total = 0
    for layer in args.layers:
        count = len(fills.get(layer, []))
        area = sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in fills.get(layer, [])) / 1e6
        total += count
        print(f"{layer:<10} {count:>9} {area:>14.1f}")
    print(f"{'total':<10} {total:>9}   in {fill_count} statements")
    print()
    print(f"lines compared    {reference_number} of the unfilled DEF, {len(differing)} differ")

    # The hash is a record, the comparison above is the verdict
    sha = digest.hexdigest()
    print(f"unfilled DEF      {args.reference}")
    print(f"sha256            {sha}")
    if args.record:
        verdict = "matches" if sha == args.record.lower() else "does not match"
        print(f"record            {verdict} {args.record_name} ({args.record})")

    if faults:
        print(f"check_fill_def: FAIL {len(faults)} faults")
        return 1
    print("check_fill_def: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
