import pya

# Placed cells coloured by the unit that they belong to, macros as outlines, with a legend below the die.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.instance_property_name = "name"
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
source = pya.Layout()
source.read(globals()["def"], options)
top = source.top_cell()

# UNITS
units = {}
boxes = []
for instance in top.each_inst():
    name = str(instance.property("name") or "").replace("\\", "")
    if not name:
        continue
    box = instance.bbox()
    if instance.cell.bbox().width() * instance.cell.bbox().height() > 1e8:
        unit = "macro"
    elif "." in name:
        unit = name.split(".")[0]
    elif name.startswith(("TAP_", "PHY_")):
        unit = "taps"
    else:
        unit = "buffers and glue"
    units[unit] = units.get(unit, 0) + 1
    boxes.append((unit, box))

palette = [0x3b6fb6, 0xd9822b, 0x3a9a4a, 0xc0392b, 0x8e5ea2, 0x16a0a0, 0xb5651d,
           0xd4ac0d, 0x5d6d7e, 0xe377c2, 0x7f8c3a, 0x2c3e50, 0xa93226, 0x1f618d]
named = sorted((u for u in units if u not in ("macro", "taps", "buffers and glue")), key=lambda u: -units[u])
# Numbered copies (u_bank0 to u_bank7) share a colour.
groups = {}
for unit in named:
    groups.setdefault(unit.rstrip("0123456789"), []).append(unit)
colors = {}
for index, group in enumerate(groups):
    for unit in groups[group]:
        colors[unit] = palette[index % len(palette)]
colors["buffers and glue"] = 0xa0a0a0
colors["taps"] = 0xd0d0d0
colors["macro"] = 0x202020

# DRAWING
layout = pya.Layout()
layout.dbu = source.dbu
cell = layout.create_cell("placed")
layers = {}
for unit in colors:
    layers[unit] = layout.layer(len(layers) + 1, 0, unit)
for unit, box in boxes:
    cell.shapes(layers[unit]).insert(box)

die = top.bbox()
legend_y = die.bottom - die.height() // 12
step = die.width() // max(1, len(groups) + 2)
text_size = max(die.height() // 40, 1)
legend = [(group.rstrip("_"), groups[group][0]) for group in groups] + [("buffers and glue", "buffers and glue")]
if "macro" in units:
    legend.append(("macros", "macro"))
for index, (label, unit) in enumerate(legend):
    x = die.left + index * step
    cell.shapes(layers[unit]).insert(pya.Box(x, legend_y, x + text_size, legend_y + text_size))
    cell.shapes(layers[unit]).insert(pya.Text(label, pya.Trans(x + 2 * text_size, legend_y)))
cell.shapes(layers["macro"]).insert(pya.Box(die.left, die.bottom, die.left + 1, die.top))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("default-text-size", "14")
index = view.show_layout(layout, True)
view.clear_layers()
for unit, layer in layers.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@{index + 1}"
    node.fill_color = colors[unit]
    node.frame_color = colors[unit] if unit != "macro" else 0x000000
    node.dither_pattern = 1 if unit == "macro" else 0
    node.width = 2 if unit == "macro" else 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_box(pya.DBox(die.left * source.dbu - 2, (legend_y - text_size) * source.dbu,
                       die.right * source.dbu + 2, die.top * source.dbu + 2))
width = 2000
height = int(width * (die.top - legend_y + 2 * text_size) / die.width())
view.save_image(image, width, max(400, height))
print("units: " + ", ".join(f"{u} {n}" for u, n in sorted(units.items(), key=lambda item: -item[1])))
