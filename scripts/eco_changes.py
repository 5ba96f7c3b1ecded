# ============================================================================
# eco_changes.py : cells that an ECO added, removed, resized or moved
# ============================================================================
# Run with OpenROAD's Python:
#   openroad -python -no_init -exit scripts/eco_changes.py -- START.odb FINAL.odb REPORT
#
# Counts every instance of the final database against the start database,
# by name: added, removed, resized (another master) and moved (another place
# or orientation). Cells with a function are counted apart from the
# physical-only ones: antenna diodes (LEF class CORE ANTENNACELL), fill
# (CORE SPACER) and taps and end caps (CORE WELLTAP, ENDCAP), so that the
# sign-off's frozen figures can stand beside the whole count. The report
# ends with the totals against the ECO's limit of 2,000 cells: cells with
# a function, and those with the diodes, taps and end caps. Fill is given
# apart: the ECO takes the base's fill out and puts it back, cell for cell
# where nothing moved, with new fill cells in the gaps that it leaves.
import os
import sys

import odb

KINDS = (("function", "cells with a function"), ("diode", "antenna diodes"),
         ("tap", "taps and end caps"), ("fill", "fill cells"))
LIMIT = 2000


def kind_of(master_type):
    if master_type == "CORE_ANTENNACELL":
        return "diode"
    if master_type == "CORE_SPACER":
        return "fill"
    if master_type == "CORE_WELLTAP" or master_type.startswith("ENDCAP"):
        return "tap"
    return "function"


def instances(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no block")
    cells = {}
    for inst in chip.getBlock().getInsts():
        master = inst.getMaster()
        cells[inst.getName()] = (master.getName(), tuple(inst.getLocation()), str(inst.getOrient()),
                                 kind_of(str(master.getType())))
    return cells


def main(argv):
    if "--" in argv:
        argv = argv[argv.index("--") + 1:]
    else:
        argv = argv[1:]
    if len(argv) != 3:
        sys.stderr.write("usage: eco_changes.py -- START.odb FINAL.odb REPORT\n")
        return 2
    start_path, final_path, report = argv
    start = instances(start_path)
    final = instances(final_path)
    counts = {kind: {"added": 0, "removed": 0, "resized": 0, "moved": 0} for kind, _ in KINDS}
    masters = {kind: {} for kind, _ in KINDS}
    for name, (master, place, orient, kind) in final.items():
        if name not in start:
            counts[kind]["added"] += 1
            masters[kind][master] = masters[kind].get(master, 0) + 1
            continue
        old_master, old_place, old_orient, _ = start[name]
        if old_master != master:
            counts[kind]["resized"] += 1
        elif old_place != place or old_orient != orient:
            counts[kind]["moved"] += 1
    for name, (master, _, _, kind) in start.items():
        if name not in final:
            counts[kind]["removed"] += 1
    lines = [f"start: {os.path.basename(start_path)} ({len(start)} cells)",
             f"final: {os.path.basename(final_path)} ({len(final)} cells)"]
    totals = {}
    for kind, label in KINDS:
        figures = counts[kind]
        totals[kind] = sum(figures.values())
        lines.append(f"{label}: {figures['added']} added, {figures['removed']} removed, "
                     f"{figures['resized']} resized, {figures['moved']} moved; total {totals[kind]}")
        if masters[kind] and kind != "fill":
            added = ", ".join(f"{count} {master}" for master, count in sorted(masters[kind].items()))
            lines.append(f"  added: {added}")
    physical = totals["function"] + totals["diode"] + totals["tap"]
    lines.append(f"cells with a function: {totals['function']} of {LIMIT}")
    lines.append(f"with antenna diodes, taps and end caps: {physical} of {LIMIT}")
    lines.append(f"fill cells (apart): {totals['fill']}")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sys.stdout.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    try:
        status = main(sys.argv)
    except Exception as error:
        sys.stderr.write(f"eco_changes.py: {error}\n")
        status = 2
    sys.stdout.flush()
    os._exit(status)
