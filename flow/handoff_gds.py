import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--cells", nargs="*", default=[])
parser.add_argument("--lef")
parser.add_argument("--tech")
args = parser.parse_args()

# LAYOUT
layout = db.Layout()
layout.read(args.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"{args.gds}: top cells {' '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu} um")
if tops != [args.top]:
    sys.exit(f"expected the single top cell {args.top}")
top = layout.top_cell()
print(f"bounding box {top.dbbox()}")

names = {}
if args.tech:
    layer_map = re.search(r"<lefdef>.*?layer_map\((.*?)\)</layer-map>", open(args.tech).read(), re.S).group(1)
    for name, number, datatype in re.findall(r"'(\S+) : (\d+)/(\d+)'", layer_map):
        names[(int(number), int(datatype))] = name
layers = sorted((layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes())
print("layers " + " ".join(f"{number}/{datatype}" + (f" ({names[(number, datatype)]})" if (number, datatype) in names else "")
                           for number, datatype in layers))

# CELLS BELOW THE TOP
missing = []
for name in args.cells:
    cell = layout.cell(name)
    if cell is None:
        missing.append(name)
        continue
    count = sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
    content = f"{shapes} shapes, {len(list(cell.each_child_cell()))} child cells, bounding box {cell.dbbox()}"
    if shapes == 0 and cell.is_leaf():
        content = "empty (no shapes, no child cells)"
    print(f"cell {name}: {count} instances in {args.top}, {content}")
if missing:
    sys.exit(f"cells missing from {args.gds}: {' '.join(missing)}")

# METAL OUTSIDE THE ABSTRACT
# Drawn metal that lies neither under an obstruction nor under a pin of the LEF is open to the SoC's router.
if args.lef:
    obstructions = {}
    pins = {}
    target = None
    layer = None
    for line in open(args.lef):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            target = pins
        elif words[0] == "OBS":
            target = obstructions
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and target is not None:
            box = db.DBox(*(float(value) for value in words[1:5]))
            target.setdefault(layer, db.Region()).insert(box.to_itype(layout.dbu))
    die = db.Region(top.bbox())
    clash = 0
    metals = {name: key for key, name in names.items() if re.fullmatch(r"M\d+", name)}
    for name in sorted(metals, key=lambda name: int(name[1:])):
        index = layout.find_layer(*metals[name])
        covered = obstructions.get(name, db.Region())
        free = die - covered - pins.get(name, db.Region())
        metal = db.Region()
        if index is not None and not free.is_empty():
            metal = db.Region(top.begin_shapes_rec_touching(index, free.bbox())) & free
        print(f"{name}: obstruction {covered.merged().count()} rectangles, "
              f"open area {free.area() * layout.dbu ** 2:.1f} um2, drawn metal there {metal.count()} shapes "
              f"{metal.area() * layout.dbu ** 2:.3f} um2")
        clash += metal.count()
    if clash:
        sys.exit(f"{clash} drawn metal shapes lie outside the abstract's obstructions and pins")
