# ============================================================================
# mask_changes.py : drawn layers that differ between two GDS files
# ============================================================================
# klayout -zz -r scripts/mask_changes.py -rd before=A.gds -rd after=B.gds
#     -rd map=sg13g2.map -rd output=REPORT
# Every layer of either file is compared whole, through the hierarchy, by
# XOR. A layer is named from the kit's stream map where it has a name.
import sys

import pya

before_file = globals().get("before")
after_file = globals().get("after")
map_file = globals().get("map")
output_file = globals().get("output")
if not all([before_file, after_file, map_file, output_file]):
    sys.stderr.write("mask_changes.py needs before, after, map and output\n")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
names = {}
with open(map_file) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
            key = (int(fields[2]), int(fields[3]))
            names.setdefault(key, fields[0] if key[1] == 0 else "%s %s" % (fields[0], fields[1]))


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.stderr.write("mask_changes.py: %s has %d top cells\n" % (path, len(tops)))
        sys.exit(1)
    return layout, tops[0]


before_layout, before_top = read(before_file)
after_layout, after_top = read(after_file)
if before_layout.dbu != after_layout.dbu:
    sys.stderr.write("mask_changes.py: the two files have other database units\n")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
store = pya.DeepShapeStore()
layers = sorted({(info.layer, info.datatype) for layout in (before_layout, after_layout)
                 for info in layout.layer_infos()})
rows = []
for number, datatype in layers:
    regions = []
    for layout, top in ((before_layout, before_top), (after_layout, after_top)):
        index = layout.find_layer(number, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(top.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * before_layout.dbu ** 2
    polygons = difference.count()
    rows.append((number, datatype, names.get((number, datatype), "-"), polygons, area))

changed = [row for row in rows if row[3] > 0]
with open(output_file, "w") as report:
    report.write("Drawn layers of %s against %s, by XOR through the hierarchy\n" % (after_file, before_file))
    report.write("%-6s %-9s %-24s %12s %14s\n" % ("layer", "datatype", "name", "XOR shapes", "XOR um2"))
    for number, datatype, name, polygons, area in rows:
        report.write("%-6d %-9d %-24s %12d %14.3f\n" % (number, datatype, name, polygons, area))
    report.write("%d of %d layers differ: %s\n" % (len(changed), len(rows),
                 ", ".join(row[2] if row[2] != "-" else "%d/%d" % row[:2] for row in changed) or "none"))
