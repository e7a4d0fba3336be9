#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_timing_models.py  Timing model arcs against an earlier release
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from check_views import CORNERS, interpolate, numbers, read_liberty

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


# ---------------------------------------------------------------------------
# Arcs and their tables
# ---------------------------------------------------------------------------

def read_table(arguments, attributes, templates):
    # (variables, axes, values), values as rows along the first variable
    if arguments and arguments[0] != "scalar" and arguments[0] not in templates:
        raise ValueError(f"table template {arguments[0]} is not defined")
    template = templates.get(arguments[0], {}) if arguments else {}
    rows = [numbers(row) for row in attributes["values"][0]]
    variables = []
    axes = []
    for position in ("1", "2"):
        variable = template.get(f"variable_{position}")
        if variable is None:
            break
        index = attributes.get(f"index_{position}") or template.get(f"index_{position}")
        variables.append(variable)
        axes.append(numbers(index[0][0]))
    if len(variables) == 1 and len(rows) > 1:
        rows = [[row[0] for row in rows]]
    shape = [len(rows), len(rows[0])] if len(variables) == 2 else [len(rows[0])] if variables else []
    if shape != [len(axis) for axis in axes] or any(len(row) != len(rows[0]) for row in rows):
        raise ValueError(f"table of template {arguments} has values of shape {shape}, "
                         f"axes of {[len(axis) for axis in axes]}")
    return tuple(variables), axes, rows


def table_at(table, point):
    variables, axes, rows = table
    if len(variables) == 2:
        across = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
        return interpolate(axes[0], across, point[variables[0]])
    if len(variables) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    return rows[0][0]


def table_points(table):
    variables, axes, rows = table
    if len(variables) == 2:
        return [{variables[0]: x, variables[1]: y} for x in axes[0] for y in axes[1]]
    if len(variables) == 1:
        return [{variables[0]: x} for x in axes[0]]
    return [{}]


def read_arcs(path):
    # {(pin, related pin, timing type, sense, condition): {table: table}}
    liberty = read_liberty(path)
    pins = {name: attributes.get("direction", "") for name, (attributes, _) in liberty["pins"].items()}
    arcs = {}
    for pin, (_, children) in liberty["pins"].items():
        for kind, _, timing, tables in children:
            if kind != "timing":
                continue
            condition = " ".join(f"{name} {timing[name]}" for name in ("sdf_cond", "when") if name in timing)
            key = (pin, timing.get("related_pin", ""), timing.get("timing_type", "combinational"),
                   timing.get("timing_sense", ""), condition)
            if key in arcs:
                raise ValueError(f"{path}: two timing groups of {pin} share {key[1:]}")
            arcs[key] = {name: read_table(arguments, body, liberty["templates"])
                         for name, arguments, body, _ in tables if "values" in body}
    return pins, arcs


def arc_name(key):
    pin, related, timing_type, sense, condition = key
    name = f"{timing_type} {pin} from {related}"
    if sense:
        name += f" {sense}"
    if condition:
        name += f" {condition}"
    return name


def change(new, old):
    # Largest difference, new less old, over both tables' own points, with
    # each table read between points the way a timer reads it
    largest = 0.0
    for point in table_points(old) + table_points(new):
        difference = table_at(new, point) - table_at(old, point)
        if abs(difference) > abs(largest):
            largest = difference
    return largest


# ---------------------------------------------------------------------------
# Comparison of one corner
# ---------------------------------------------------------------------------

def compare(corner, new_path, old_path, release, tolerance):
    new_pins, new_arcs = read_arcs(new_path)
    old_pins, old_arcs = read_arcs(old_path)

    for name in sorted(set(old_pins) - set(new_pins)):
        fail(f"{corner}: pin {name} of release {release} is missing")
    for name in sorted(set(new_pins) - set(old_pins)):
        fail(f"{corner}: pin {name} is not in release {release}")
    for name in sorted(set(new_pins) & set(old_pins)):
        if new_pins[name] != old_pins[name]:
            fail(f"{corner}: pin {name} is {new_pins[name]}, {old_pins[name]} in release {release}")

    for key in sorted(set(old_arcs) - set(new_arcs)):
        fail(f"{corner}: arc {arc_name(key)} of release {release} is missing")
    for key in sorted(set(new_arcs) - set(old_arcs)):
        fail(f"{corner}: arc {arc_name(key)} is not in release {release}")

    compared = 0
    worst = {}
    largest = (0.0, None, None)
    for key in sorted(set(new_arcs) & set(old_arcs)):
        new_tables = new_arcs[key]
        old_tables = old_arcs[key]
        if set(new_tables) != set(old_tables):
            fail(f"{corner}: arc {arc_name(key)} has tables {sorted(new_tables)}, "
                 f"{sorted(old_tables)} in release {release}")
            continue
        arc_largest = (0.0, None)
        for table in sorted(new_tables):
            if new_tables[table][0] != old_tables[table][0]:
                fail(f"{corner}: {table} of {arc_name(key)} is indexed by {new_tables[table][0]}, "
                     f"{old_tables[table][0]} in release {release}")
                continue
            difference = change(new_tables[table], old_tables[table])
            if arc_largest[1] is None or abs(difference) > abs(arc_largest[0]):
                arc_largest = (difference, table)
        compared += 1
        difference, table = arc_largest
        if abs(difference) > tolerance + 1e-9:
            fail(f"{corner}: {table} of {arc_name(key)} changed by {difference * 1000:+.2f} ps "
                 f"against release {release}, over {tolerance * 1000:.0f} ps")
        group = worst.setdefault(key[2], {"count": 0, "difference": 0.0, "key": key, "table": table})
        group["count"] += 1
        if abs(difference) > abs(group["difference"]):
            group.update(difference=difference, key=key, table=table)
        if largest[1] is None or abs(difference) > abs(largest[0]):
            largest = (difference, key, table)

    print(f"{corner}: {len(new_pins)} pins and {compared} arcs compared with release {release}, "
          f"tolerance {tolerance * 1000:.0f} ps, largest change {largest[0] * 1000:+.2f} ps"
          + (f" in {largest[2]} of {arc_name(largest[1])}" if largest[1] else ""))
    for timing_type, group in sorted(worst.items()):
        print(f"  {timing_type:19s} {group['count']:4d} arcs, largest {group['difference'] * 1000:+7.2f} ps"
              f" in {group['table']} of {group['key'][0]}")


def main():
    parser = argparse.ArgumentParser(description="Compare the timing model's arcs with an earlier release's.")
    parser.add_argument("--views", required=True, type=Path, help="views of this release")
    parser.add_argument("--release-views", required=True, type=Path, help="views of the earlier release")
    parser.add_argument("--release", required=True, help="name of the earlier release")
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="Liberty of a corner in place of this release's own")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    args = parser.parse_args()

    libs = {corner: args.views / f"lib/wce_{corner}.lib" for corner in CORNERS}
    for entry in args.lib:
        corner, _, path = entry.partition("=")
        if corner not in libs:
            parser.error(f"unknown corner {corner}")
        libs[corner] = Path(path)

    for corner in CORNERS:
        try:
            compare(corner, libs[corner], args.release_views / f"lib/wce_{corner}.lib", args.release,
                    args.tolerance)
        except Exception as error:
            fail(f"{corner}: comparison could not run: {type(error).__name__}: {error}")

    if failures:
        print(f"compare_timing_models: FAIL, {len(failures)} faults")
        return 1
    print("compare_timing_models: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
