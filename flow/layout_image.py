# ============================================================================
# layout_image.py : layout and congestion pictures with KLayout
# ============================================================================
import csv
import sys

import pya

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def_file = globals().get("def")
lef_files = globals().get("lefs", "").split()
image_file = globals().get("image")
heatmap_file = globals().get("heatmap")
cells_file = globals().get("cells")
if not def_file or not image_file or not lef_files:
    sys.stderr.write("layout_image.py needs def, lefs and image\n")
    sys.exit(1)

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK"
config.produce_regions = True
config.region_layer = "REGIONS"
config.produce_labels = False
config.produce_pin_names = False
config.produce_lef_labels = False

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(def_file, options, True)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()

# Cell and pin names would cover the picture at this scale, so the layout is
# flattened and its texts dropped.
top.flatten(True)
for layer in layout.layer_indexes():
    shapes = top.shapes(layer)
    for text in list(shapes.each(pya.Shapes.STexts)):
        shapes.erase(text)
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")

# ----------------------------------------------------------------------------
# Layer styles
# ----------------------------------------------------------------------------
styles = {
    "OUTLINE": ("#808080", 1, 1),
    "PLACEMENT_BLK": ("#e0a000", 2, 1),
    "REGIONS": ("#00a050", 2, 2),
    "Metal1": ("#4060ff", 1, 1),
    "Metal2": ("#c04040", 1, 1),
    "Metal3": ("#40a040", 1, 1),
    "Metal4": ("#c0a0e0", 0, 1),
    "Metal5": ("#a040c0", 1, 1),
    "TopMetal1": ("#ff8000", 1, 1),
}
shown = {"OUTLINE", "PLACEMENT_BLK", "REGIONS", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
if heatmap_file or globals().get("placement"):
    shown = {"OUTLINE"}

iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    layer_name = (info.name or str(info)) if info else ""
    base = layer_name.split(".")[0].split("/")[0]
    visible = base in shown and not layer_name.endswith("VIA")
    node.visible = visible
    if base in styles:
        color, pattern, width = styles[base]
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = pattern
        node.width = width
    iterator.next()

# ----------------------------------------------------------------------------
# Standard cells
# ----------------------------------------------------------------------------
# The DEF reader gives standard cells no outline, so their boxes come from a
# list that the flow writes.
# Small-wheel input registers are red, candidate output registers orange and
# spare cells green.
cell_kinds = {"cell": (999, 0x3050a0), "small_wheel": (997, 0xe02020), "output": (998, 0xf08000),
              "spare": (996, 0x10c040)}
if cells_file and not heatmap_file:
    cell_layers = {kind: layout.layer(pya.LayerInfo(number, 0, kind.upper())) for kind, (number, _) in cell_kinds.items()}
    with open(cells_file) as stream:
        for row in csv.reader(stream):
            box = pya.DBox(*[float(value) for value in row[:4]])
            kind = row[4] if len(row) > 4 else "cell"
            top.shapes(cell_layers[kind]).insert(box.to_itype(layout.dbu))
    for kind, (number, color) in cell_kinds.items():
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0" % number
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.begin_layers(), properties)

# ----------------------------------------------------------------------------
# Heat map
# ----------------------------------------------------------------------------
# Bins are drawn in eight steps from blue (empty) to red (at or over 100%).
if heatmap_file:
    colors = ["#2040ff", "#2090ff", "#20c0c0", "#20c060", "#a0d020", "#f0c020", "#f07020", "#e02020"]
    layers = [layout.layer(pya.LayerInfo(1000 + step, 0, "HEAT%d" % step)) for step in range(8)]
    dbu = layout.dbu
    outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
    die = None
    for shape in top.shapes(outline).each():
        polygon = shape.polygon
        if polygon is not None and (die is None or polygon.area() > die.area()):
            die = polygon
    with open(heatmap_file) as stream:
        for row in csv.DictReader(stream):
            value = float(row["value (%)"])
            step = min(7, int(value / 12.5))
            box = pya.DBox(float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])).to_itype(dbu)
            if die is not None and not die.inside(box.center()):
                continue
            top.shapes(layers[step]).insert(box)
    for step, layer in enumerate(layers):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0" % (1000 + step)
        properties.fill_color = int(colors[step][1:], 16)
        properties.frame_color = int(colors[step][1:], 16)
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.save_image(image_file, 1400, 1200)
