#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : groups sign-off's instance power by cause
# ============================================================================

import argparse
import csv
import math
import pathlib
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Group names
SRAM = "SRAM macros"
CLOCK = "clock tree total"
FLOPS = "flip-flops"
LATCHES = "latches"
HOLD = "hold cells"
SPARES = "spare cells"
OTHER = "other logic"
GATES = "gates"
CLOCK_UNIT = "clock tree"
TOP_UNIT = "top-level (repair, port buffers)"
SPARE_UNIT = "spare banks"

# Sign-off instance names and masters
SRAM_KINDS = {"512x64": "window maps 512x64", "512x32": "pT tables 512x32"}
CLOCK_NAMES = [
    ("tree buffers", ("clkbuf_",)),
    ("trim buffers", ("clktrim_buffer_",)),
    ("delay buffers and loads", ("delaybuf_", "clkload")),
    ("stack buffers", ("stack_clock_buffer_",)),
    ("slew buffers", ("clock_slew_buffer_",)),
]
OTHER_NAMES = [
    ("repair buffers", ("rebuffer", "split", "wire", "max_length", "place", "fanout",
                        "load_slew", "cap_buffer_", "eco_drive_buffer_")),
    ("macro detour buffers", ("stack_place_buffer_", "stack_route_buffer_")),
    ("port buffers", ("input", "output")),
    ("hold-named cells", ("hold",)),
]
OTHER_REST = ["tie cells", "fill, antenna and tap cells", "rest"]
TAGS = {SRAM: "SRAM", CLOCK: "clock", OTHER: "other"}
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp_")
FLOP = re.compile(r"^sg13g2_s?df")
LATCH = re.compile(r"^sg13g2_dl[hl]")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)|tap", re.IGNORECASE)

# OpenSTA keeps power in single precision, so a row's parts may miss its total by a few parts in 10^8.
ROW_TOLERANCE = 1e-6
TABLE_TOLERANCE = 1e-9


def fail(message):
    sys.exit(f"FAIL  {message}")


# Rounding first keeps a sum a hair below zero from printing as -0.0000.
def milliwatts(watts):
    return f"{round(watts * 1e3, 4) + 0.0:.4f}"


def change(watts):
    return f"{round(watts * 1e3, 4) + 0.0:+.4f}"


def share(watts, total):
    return f"{round(100 * watts / total, 2) + 0.0:.2f} %"


def revision_of(path):
    return path.parent.parent.name if path.parent.name == "power" else path.stem


# Group and sub-group of one instance
def classify(name, master):
    if master.startswith("RM_IHPSG13"):
        size = re.search(r"\d+x\d+", master)
        kind = size.group(0) if size else master
        return SRAM, SRAM_KINDS.get(kind, kind)
    if name.startswith("spare_"):
        return SPARES, None
    for label, prefixes in CLOCK_NAMES:
        if name.startswith(prefixes):
            return CLOCK, label
    if CLOCK_GATE.match(master):
        return CLOCK, GATES
    if FLOP.match(master):
        return FLOPS, None
    if LATCH.match(master):
        return LATCHES, None
    if master.startswith("sg13g2_dlygate"):
        return HOLD, None
    for label, prefixes in OTHER_NAMES:
        if name.startswith(prefixes):
            return OTHER, label
    if master.startswith("sg13g2_tie"):
        return OTHER, "tie cells"
    if PHYSICAL.search(master) or name.upper().startswith("TAP"):
        return OTHER, "fill, antenna and tap cells"
    return OTHER, "rest"


# Unit and sub-split of one instance
def unit_of(name, group, part):
    # Clock gates stay in the unit they gate, so that the unit's sub-split shows them.
    if group == CLOCK and part != GATES:
        return CLOCK_UNIT, "other"
    if group == SPARES:
        return SPARE_UNIT, "flops" if re.search(r"_flop\d+$", name) else "other"
    first = name.split(".", 1)[0]
    unit = first if first.startswith("u_") else TOP_UNIT
    if group in (FLOPS, LATCHES):
        return unit, "flops"
    if part == GATES:
        return unit, "gates"
    return unit, "other"


# Read and check one table
def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text(errors="replace")
    lines = text.split("\n")
    if lines[0].rstrip("\r").split("\t") != HEADER:
        fail(f"{path} line 1: the header is {lines[0][:80]!r}, not {chr(9).join(HEADER)!r}")
    if not text.endswith("\n"):
        fail(f"{path} line {len(lines)}: the file ends without a newline, so it was cut short")

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.rstrip("\r").split("\t")
        if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
            fail(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}: {line[:80]!r}")
        try:
            internal, switching, leakage, total = (float(field) for field in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number: {line[:80]!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a power that is not finite: {line[:80]!r}")
        parts = internal + switching + leakage
        if not math.isclose(parts, total, rel_tol=ROW_TOLERANCE, abs_tol=1e-18):
            fail(f"{path} line {number}: internal, switching and leakage add up to {parts:.6g} W, "
                 f"the total is {total:.6g} W")
        if fields[0] in seen:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        seen.add(fields[0])
        rows.append((fields[0], fields[1], total))
    if not rows:
        fail(f"{path} holds no instances")
    return rows


# Totals by group and by unit
def breakdown(path):
    rows = read_table(path)
    groups = {}
    units = {}
    for name, master, watts in rows:
        group, part = classify(name, master)
        groups.setdefault((group, part), []).append(watts)
        unit, split = unit_of(name, group, part)
        units.setdefault(unit, {"flops": [], "gates": [], "other": []})[split].append(watts)

    total = math.fsum(watts for _, _, watts in rows)
    figures = {
        "revision": revision_of(path),
        "path": path,
        "cells": len(rows),
        "total": total,
        "groups": {key: (len(values), math.fsum(values)) for key, values in groups.items()},
        "units": {unit: {split: (len(values), math.fsum(values)) for split, values in splits.items()}
                  for unit, splits in units.items()},
    }

    # Both tables against the total
    for title, sums in (("groups", figures["groups"].values()),
                        ("units", [split for splits in figures["units"].values() for split in splits.values()])):
        cells = sum(count for count, _ in sums)
        watts = math.fsum(value for _, value in sums)
        if cells != len(rows) or not math.isclose(watts, total, rel_tol=TABLE_TOLERANCE):
            fail(f"{path}: the {title} hold {cells} cells and {milliwatts(watts)} mW, "
                 f"the table {len(rows)} cells and {milliwatts(total)} mW")
    return figures


# Rows of the group table, parents before their parts
def group_rows(figures):
    groups = figures["groups"]
    layout = [
        (SRAM, sorted({part for group, part in groups if group == SRAM}, key=lambda part: -groups[(SRAM, part)][1])),
        (CLOCK, [label for label, _ in CLOCK_NAMES] + [GATES]),
        (FLOPS, None),
        (LATCHES, None),
        (HOLD, None),
        (SPARES, None),
        (OTHER, [label for label, _ in OTHER_NAMES] + OTHER_REST),
    ]
    rows = []
    for group, parts in layout:
        if parts is None:
            if group in (LATCHES, SPARES) and (group, None) not in groups:
                continue
            rows.append((group, "", groups.get((group, None), (0, 0.0))))
            continue
        found = [groups.get((group, part), (0, 0.0)) for part in parts]
        rows.append((group, "", (sum(count for count, _ in found), math.fsum(watts for _, watts in found))))
        rows.extend((part, group, sums) for part, sums in zip(parts, found))
    return rows


# Rows of the unit table, highest power first
def unit_rows(figures):
    rows = []
    for unit, splits in figures["units"].items():
        cells = sum(count for count, _ in splits.values())
        watts = math.fsum(value for _, value in splits.values())
        rows.append((unit, cells, watts, splits["flops"][1], splits["gates"][1], splits["other"][1]))
    return sorted(rows, key=lambda row: -row[2])


# reStructuredText simple table
def simple_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        text = [str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                for index, (cell, width) in enumerate(zip(cells, widths))]
        return "  ".join(text).rstrip()

    return "\n".join([rule, line(headings), rule] + [line(row) for row in rows] + [rule])


# Parts indented and tagged with their group, as a rendered table drops the indent
def label_of(label, parent):
    return f"   {TAGS[parent]}: {label}" if parent else label


# Single revision
def print_single(figures):
    total = figures["total"]
    print(f"Power by group, {figures['revision']}: {milliwatts(total)} mW in {figures['cells']} cells "
          f"({figures['path']})")
    print()
    rows = []
    for label, parent, (cells, watts) in group_rows(figures):
        rows.append((label_of(label, parent), cells, milliwatts(watts), share(watts, total)))
    rows.append(("total", figures["cells"], milliwatts(total), share(total, total)))
    print(simple_table(("group", "cells", "mW", "share"), rows))
    print()

    print(f"Power by unit, {figures['revision']}, in mW")
    print()
    units = unit_rows(figures)
    rows = [(unit, cells, milliwatts(watts), share(watts, total), milliwatts(flops), milliwatts(gates), milliwatts(other))
            for unit, cells, watts, flops, gates, other in units]
    sums = [math.fsum(row[index] for row in units) for index in (3, 4, 5)]
    rows.append(("total", figures["cells"], milliwatts(total), share(total, total), *(milliwatts(value) for value in sums)))
    print(simple_table(("unit", "cells", "mW", "share", "flops", "clock gates", "other"), rows))


# Two revisions side by side
def print_compare(before, after):
    names = (before["revision"], after["revision"])
    if names[0] == names[1]:
        names = ("before", "after")
    print(f"Power by group, {names[1]} against {names[0]}, in mW")
    print(f"({names[0]}: {before['path']}; {names[1]}: {after['path']})")
    print()
    old = {(label, parent): sums for label, parent, sums in group_rows(before)}
    rows = []
    for label, parent, (cells, watts) in group_rows(after):
        old_cells, old_watts = old.pop((label, parent), (0, 0.0))
        rows.append((label_of(label, parent), old_cells, cells, milliwatts(old_watts), milliwatts(watts), change(watts - old_watts)))
    for (label, parent), (old_cells, old_watts) in old.items():
        rows.append((label_of(label, parent), old_cells, 0, milliwatts(old_watts), milliwatts(0), change(-old_watts)))
    rows.append(("total", before["cells"], after["cells"], milliwatts(before["total"]), milliwatts(after["total"]),
                 change(after["total"] - before["total"])))
    print(simple_table(("group", f"{names[0]} cells", f"{names[1]} cells", f"{names[0]} mW", f"{names[1]} mW", "change"), rows))
    print()

    print(f"Power by unit, {names[1]} against {names[0]}, in mW")
    print()
    old = {row[0]: row for row in unit_rows(before)}
    new = {row[0]: row for row in unit_rows(after)}
    empty = (None, 0, 0.0, 0.0, 0.0, 0.0)
    order = sorted(set(old) | set(new), key=lambda unit: -new.get(unit, empty)[2])
    rows = []
    for unit in order:
        first, second = old.get(unit, empty), new.get(unit, empty)
        changes = [change(second[index] - first[index]) for index in (2, 3, 4, 5)]
        rows.append((unit, first[1], second[1], milliwatts(first[2]), milliwatts(second[2]), *changes))
    sums = [math.fsum(row[index] for row in new.values()) - math.fsum(row[index] for row in old.values()) for index in (3, 4, 5)]
    rows.append(("total", before["cells"], after["cells"], milliwatts(before["total"]), milliwatts(after["total"]),
                 change(after["total"] - before["total"]), *(change(value) for value in sums)))
    print(simple_table(("unit", f"{names[0]} cells", f"{names[1]} cells", f"{names[0]} mW", f"{names[1]} mW",
                        "change", "flops change", "gates change", "other change"), rows))


# Machine-readable rows
def write_csv(path, revisions):
    with path.open("w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["revision", "table", "row", "part_of", "cells", "mw", "flops_mw", "clock_gates_mw", "other_mw"])
        for figures in revisions:
            for label, parent, (cells, watts) in group_rows(figures):
                writer.writerow([figures["revision"], "group", label, parent, cells, f"{watts * 1e3:.6f}", "", "", ""])
            for unit, cells, watts, flops, gates, other in unit_rows(figures):
                writer.writerow([figures["revision"], "unit", unit, "", cells, f"{watts * 1e3:.6f}",
                                 f"{flops * 1e3:.6f}", f"{gates * 1e3:.6f}", f"{other * 1e3:.6f}"])
            writer.writerow([figures["revision"], "total", "total", "", figures["cells"], f"{figures['total'] * 1e3:.6f}", "", "", ""])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=pathlib.Path, help="sign-off's power/instances.tsv")
    parser.add_argument("--compare", type=pathlib.Path, metavar="OTHER.tsv", help="the table to compare against, as before")
    parser.add_argument("--csv", type=pathlib.Path, metavar="FILE", help="also write the rows as CSV")
    arguments = parser.parse_args()

    after = breakdown(arguments.table)
    if arguments.compare is None:
        print_single(after)
        revisions = [after]
    else:
        before = breakdown(arguments.compare)
        print_compare(before, after)
        revisions = [before, after]

    if arguments.csv is not None:
        write_csv(arguments.csv, revisions)


if __name__ == "__main__":
    main()
