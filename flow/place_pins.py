import os
import re
import sys
from collections import defaultdict

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
level = os.environ["LEVEL"]

def um(value):
    return int(round(float(value) * dbu))

die = block.getDieArea()
edge_layer = tech.findLayer(os.environ["PIN_LAYER"])
side_layer = tech.findLayer(os.environ["PIN_SIDE_LAYER"])
depth = um(os.environ["PIN_DEPTH"])

def track_grid(layer):
    grid = block.findTrackGrid(layer)
    if layer.getDirection() == "VERTICAL":
        origin, count, step = grid.getGridPatternX(0)
    else:
        origin, count, step = grid.getGridPatternY(0)
    return origin, step

def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)

placed = {}

def put(term, side, position):
    # Pins sit on a routing track of their layer, at the die edge.
    layer = edge_layer if side in ("N", "S") else side_layer
    origin, step = track_grid(layer)
    position = origin + int(round((position - origin) / step)) * step
    half = layer.getWidth() // 2
    if side == "N":
        box = (position - half, die.yMax() - depth, position + half, die.yMax())
    elif side == "S":
        box = (position - half, die.yMin(), position + half, die.yMin() + depth)
    elif side == "W":
        box = (die.xMin(), position - half, die.xMin() + depth, position + half)
    else:
        box = (die.xMax() - depth, position - half, die.xMax(), position + half)
    key = (layer.getName(), side, position)
    if key in placed:
        sys.exit(f"place_pins: {term.getName()} and {placed[key]} on one track")
    placed[key] = term.getName()
    for pin in list(term.getBPins()):
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")

def spread(terms, side, low, high):
    if not terms:
        return
    pitch = (high - low) / len(terms)
    for index, term in enumerate(terms):
        put(term, side, int(low + (index + 0.5) * pitch))

terms = {term.getName(): term for term in block.getBTerms()}
report = []

if level == "lb_port":
    # PARTITION EDGES
    # The outer edge is the top edge in the partition's own frame; the inner edge faces the SRAM band.
    outer = re.compile(r"(cam_|win_|stat_|scan_).*|clk_pix|clk_scan|rst_pix_n")
    inner = re.compile(r"(bank_|bm_).*|clk_core|rst_core_n")
    outer_order = ["clk_pix", "rst_pix_n", "cam_", "win_", "stat_", "scan_", "clk_scan"]
    groups = defaultdict(list)
    for name, term in terms.items():
        base = bit_key(name)[0]
        if outer.fullmatch(name):
            group = next(g for g in outer_order if base == g or (g.endswith("_") and base.startswith(g)))
            groups[("outer", group)].append(term)
        elif inner.fullmatch(name):
            groups[("inner", base)].append(term)
        else:
            sys.exit(f"place_pins: {name} belongs to neither edge")

    outer_terms = []
    for group in outer_order:
        outer_terms += sorted(groups.get(("outer", group), []), key=lambda t: bit_key(t.getName()))

    # Request and return bits of one word position run side by side, with the control pins and
    # clk_core in the middle of the edge.
    request = sorted(groups.pop(("inner", "bank_req"), []), key=lambda t: bit_key(t.getName())[1])
    ret = sorted(groups.pop(("inner", "bank_ret"), []), key=lambda t: bit_key(t.getName())[1])
    word = min(len(ret), len(request))
    lanes = []
    for bit in range(word):
        lanes += [request[bit], ret[bit]]
    control = request[word:] + ret[word:]
    for (edge, base), members in sorted(groups.items(), key=lambda item: item[0][1]):
        if edge == "inner" and base not in ("clk_core", "rst_core_n"):
            control += sorted(members, key=lambda t: bit_key(t.getName()))
    middle = len(control) // 2
    control = control[:middle] + [terms["clk_core"], terms["rst_core_n"]] + control[middle:]
    half = len(lanes) // 2
    inner_terms = lanes[:half] + control + lanes[half:]

    inset = um(os.environ["PIN_CORNER_INSET"])
    spread(outer_terms, "N", die.xMin() + inset, die.xMax() - inset)
    spread(inner_terms, "S", die.xMin() + inset, die.xMax() - inset)
    report.append(f"outer edge (top): {len(outer_terms)} pins on {edge_layer.getName()}")
    report.append(f"inner edge (bottom): {len(inner_terms)} pins on {edge_layer.getName()}")
    report.append("outer order: " + " ".join(t.getName() for t in outer_terms[:3]) + " ... "
                  + " ".join(t.getName() for t in outer_terms[-3:]))
    report.append("inner order: " + " ".join(t.getName() for t in inner_terms[:4]) + " ... "
                  + " ".join(t.getName() for t in inner_terms[-4:]))
else:
    # TOP PORTS
    # A port that reaches one partition pin, directly or through buffers, is placed at the die edge
    # right outside that pin.
    def partition_pin(net, depth_left=3):
        if net is None:
            return None
        for iterm in net.getITerms():
            instance = iterm.getInst()
            if instance.getMaster().isBlock() and instance.getName().startswith("u_port"):
                return iterm
        if depth_left == 0:
            return None
        for iterm in net.getITerms():
            instance = iterm.getInst()
            master = instance.getMaster()
            if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", master.getName()):
                output = instance.getFirstOutput()
                found = partition_pin(output.getNet() if output else None, depth_left - 1)
                if found:
                    return found
        # Outputs are traced back to their driver.
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                instance = iterm.getInst()
                if re.match(r"(BUF|INV|HB)", instance.getMaster().getName()):
                    source = instance.findITerm("A")
                    found = partition_pin(source.getNet() if source else None, depth_left - 1)
                    if found:
                        return found
        return None

    north_center = os.environ["TOP_NORTH_CENTER"].split()
    south_center = os.environ["TOP_SOUTH_CENTER"].split()
    center_group = {"N": [], "S": []}
    west = []
    mirrored = []
    for name in sorted(terms, key=bit_key):
        term = terms[name]
        base = bit_key(name)[0]
        if base in north_center:
            center_group["N"].append(term)
            continue
        if base in south_center or name in south_center:
            center_group["S"].append(term)
            continue
        iterm = partition_pin(term.getNet())
        if iterm is None:
            west.append(term)
            continue
        instance = iterm.getInst()
        box = iterm.getBBox()
        position = (box.xMin() + box.xMax()) // 2
        side = "N" if instance.getOrient() == "R0" else "S"
        put(term, side, position)
        mirrored.append(f"{name} -> {instance.getName()}/{iterm.getMTerm().getName()}")

    # Top clocks and test ports sit in the middle channel of each partition row, so they reach the
    # central column straight down.
    center_x = (die.xMin() + die.xMax()) // 2
    channel = um(os.environ["CENTER_PIN_SPAN"])
    for side in ("N", "S"):
        spread(center_group[side], side, center_x - channel // 2, center_x + channel // 2)
    if west:
        spread(west, "W", die.yMin() + die.dy() // 3, die.yMax() - die.dy() // 3)
    report.append(f"{len(mirrored)} ports outside partition pins")
    report.append("north centre: " + " ".join(t.getName() for t in center_group["N"]))
    report.append("south centre: " + " ".join(t.getName() for t in center_group["S"]))
    report.append("west edge: " + " ".join(t.getName() for t in west))
    report += mirrored[:4] + ["..."]

unplaced = [name for name, term in terms.items() if not term.getBPins()]
if unplaced:
    sys.exit(f"place_pins: unplaced ports {unplaced[:5]}")
with open(os.environ["REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")
odb.write_db(database, os.environ["OUT_ODB"])
