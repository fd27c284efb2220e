import fnmatch
import os
import re
import sys
from collections import defaultdict

import odb

# DATABASE
# Without CHECK_ODB the newest database of the level is checked, the final one included.
level = os.environ["LEVEL"]
level_dir = os.environ["LEVEL_DIR"]
path = os.environ.get("CHECK_ODB")
if not path:
    stages = [f"{level_dir}/final/{level}.odb"] + [f"{level_dir}/{stage}.odb" for stage in ("eco2", "eco", "route", "groute", "cts", "place")]
    stages = [stage for stage in stages if os.path.isfile(stage)]
    if not stages:
        sys.exit(f"FAIL no database of {level} under {level_dir}")
    path = max(stages, key=os.path.getmtime)
if not os.path.isfile(path):
    sys.exit(f"FAIL no database at {path}")
print(f"database {path}")
database = odb.dbDatabase.create()
odb.read_db(database, path)
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()

def um(value):
    return int(round(float(value) * dbu))

results = []

def check(name, failures):
    failures = list(failures)
    results.append((name, failures))

def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)

def boxes_of(term):
    return [box for pin in term.getBPins() for box in pin.getBoxes()]

def side_of(box):
    sides = []
    if box.yMax() == die.yMax():
        sides.append("N")
    if box.yMin() == die.yMin():
        sides.append("S")
    if box.xMin() == die.xMin():
        sides.append("W")
    if box.xMax() == die.xMax():
        sides.append("E")
    return sides

instances = list(block.getInsts())
macros = [i for i in instances if i.getMaster().isBlock()]
cells = [i for i in instances if not i.getMaster().isBlock()]

# UTILIZATION
# Every instance counts, the SRAMs and partitions at the top included, but fill does not.
low, high = (float(v) for v in os.environ["UTILIZATION_RANGE"].split())
areas = defaultdict(int)
for instance in instances:
    master = instance.getMaster()
    if master.getType() != "CORE_SPACER":
        areas["macros" if master.isBlock() else "cells"] += master.getWidth() * master.getHeight()
utilization = sum(areas.values()) / (core.dx() * core.dy())
check(f"utilization {100 * utilization:.1f}% within {100 * low:.0f}% to {100 * high:.0f}% "
      f"({areas['cells'] / dbu ** 2:.0f} um2 of cells and {areas['macros'] / dbu ** 2:.0f} um2 of macros "
      f"over {core.dx() * core.dy() / dbu ** 2:.0f} um2 of core)",
      [] if low <= utilization <= high else [f"utilization {utilization:.3f}"])

# PLACEMENT
unplaced = [i.getName() for i in instances if not i.isPlaced()]
check("every instance placed", unplaced[:5])

# SUPPLY PINS
failures = []
for instance in instances:
    for iterm in instance.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                failures.append(f"{instance.getName()}/{iterm.getMTerm().getName()} not on a {kind.lower()} net")
check("every supply pin on a supply net", failures[:5] + ([f"... {len(failures) - 5} more"] if len(failures) > 5 else []))

# ROUTING LAYERS
bottom_name, top_name = os.environ["ROUTE_LAYERS"].split()
top_layer = tech.findLayer(top_name)
failures = []
if block.getMaxRoutingLayer() != top_layer.getRoutingLevel():
    failures.append(f"maximum routing layer level {block.getMaxRoutingLayer()}, expected {top_name}")
if block.getMinRoutingLayer() != tech.findLayer(bottom_name).getRoutingLevel():
    failures.append(f"minimum routing layer level {block.getMinRoutingLayer()}, expected {bottom_name}")
supply_layer = os.environ["SUPPLY_LAYER"]
for term in block.getBTerms():
    supply = term.getSigType() in ("POWER", "GROUND")
    for box in boxes_of(term):
        layer = box.getTechLayer()
        if supply and layer.getName() != supply_layer:
            failures.append(f"{term.getName()} on {layer.getName()}, expected {supply_layer}")
        if not supply and layer.getRoutingLevel() > top_layer.getRoutingLevel():
            failures.append(f"{term.getName()} on {layer.getName()}")
check(f"routing layers {bottom_name} to {top_name}, supply pins on {supply_layer}", failures[:5])

# KEEP-OUTS
blockages = [b.getBBox() for b in block.getBlockages()]
keepout = um(os.environ["IO_KEEPOUT"])
pin_sides = {side for term in block.getBTerms() for box in boxes_of(term) for side in side_of(box)}
failures = []
margins = {"N": die.yMax() - core.yMax(), "S": core.yMin() - die.yMin(),
           "W": core.xMin() - die.xMin(), "E": die.xMax() - core.xMax()}
for side in sorted(pin_sides):
    if margins[side] < keepout:
        failures.append(f"rows within {margins[side] / dbu:.2f} um of the pins on the {side} edge")
for row in block.getRows():
    box = row.getBBox()
    if box.yMax() > core.yMax() or box.yMin() < core.yMin() or box.xMin() < core.xMin() or box.xMax() > core.xMax():
        failures.append(f"row {row.getName()} outside the core")
halo = um(os.environ["MACRO_HALO"])
for macro in macros:
    box = macro.getBBox()
    if not any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo and
               b.xMax() >= box.xMax() + halo and b.yMax() >= box.yMax() + halo for b in blockages):
        failures.append(f"no keep-out around {macro.getName()}")
for cell in cells:
    if cell.getMaster().getType() in ("CORE_WELLTAP", "ENDCAP"):
        continue
    box = cell.getBBox()
    for blockage in blockages:
        if box.xMin() < blockage.xMax() and box.xMax() > blockage.xMin() and \
           box.yMin() < blockage.yMax() and box.yMax() > blockage.yMin():
            failures.append(f"{cell.getName()} inside a keep-out")
            break
    if len(failures) > 5:
        break
check(f"io keep-out of {keepout / dbu:.2f} um at pin edges, keep-outs at macros, no cell inside", failures[:8])

# PINS ON TRACKS
def on_track(box):
    layer = box.getTechLayer()
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    vertical = layer.getDirection() == "VERTICAL"
    position = (box.xMin() + box.xMax()) // 2 if vertical else (box.yMin() + box.yMax()) // 2
    tracks = grid.getGridX() if vertical else grid.getGridY()
    return position in set(tracks)

failures = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    if not term.getBPins():
        failures.append(f"{term.getName()} has no pin")
        continue
    for box in boxes_of(term):
        if not on_track(box):
            failures.append(f"{term.getName()} off track")
check("signal pins placed on tracks", failures[:5])

if level == "lb_port":
    # PIN SIDES
    outer = re.compile(r"(cam_|win_|stat_|scan_).*|clk_pix|clk_scan|rst_pix_n")
    inner = re.compile(r"(bank_|bm_).*|clk_core|rst_core_n")
    layer = os.environ["PIN_LAYER"]
    failures = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        want = "N" if outer.fullmatch(name) else "S" if inner.fullmatch(name) else None
        for box in boxes_of(term):
            if want is None or side_of(box) != [want]:
                failures.append(f"{name} on {side_of(box)}, expected {want}")
            if box.getTechLayer().getName() != layer:
                failures.append(f"{name} on {box.getTechLayer().getName()}")
    check("outer pins on the top edge, inner pins on the bottom edge", failures[:8])
else:
    # PARTITIONS
    ports = {int(m.group(1)): i for i in macros if (m := re.fullmatch(r"u_port(\d)", i.getName()))}
    failures = []
    channels = []
    if sorted(ports) != list(range(8)):
        failures.append(f"partitions {sorted(ports)}")
    else:
        edge_margin = um(os.environ["PORT_EDGE_MARGIN"])
        channel_max = um(os.environ["PORT_CHANNEL_MAX"])
        for row, orient, indices in (("north", "R0", range(4)), ("south", "MX", range(4, 8))):
            row_boxes = [ports[i].getBBox() for i in indices]
            for index in indices:
                instance = ports[index]
                box = instance.getBBox()
                if instance.getOrient() != orient:
                    failures.append(f"{instance.getName()} is {instance.getOrient()}, expected {orient}")
                gap = die.yMax() - box.yMax() if row == "north" else box.yMin() - die.yMin()
                if gap > edge_margin + um(0.27) or gap < 0:
                    failures.append(f"{instance.getName()} outer edge {gap / dbu:.2f} um from the die edge")
                if instance.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                    failures.append(f"{instance.getName()} is {instance.getPlacementStatus()}")
            for left, right in zip(row_boxes, row_boxes[1:]):
                channel = right.xMin() - left.xMax()
                channels.append(f"{channel / dbu:.2f}")
                if channel < 0 or channel > channel_max:
                    failures.append(f"{row} channel {channel / dbu:.2f} um")
    check("partitions: north R0 and south MX, west to east, channels at most "
          f"{os.environ['PORT_CHANNEL_MAX']} um ({', '.join(channels)} um), outer edges at the die edge", failures)

    # SRAMS
    srams = {}
    for instance in macros:
        match = re.fullmatch(r"u_bank(\d)\.u_sram(\d)\.u_macro", instance.getName())
        if match:
            srams[(int(match.group(1)), int(match.group(2)))] = instance
    failures = [] if len(srams) == 32 else [f"{len(srams)} SRAMs"]
    center_x = (die.xMin() + die.xMax()) // 2
    center_y = (die.yMin() + die.yMax()) // 2
    pin_channel = um(os.environ["SRAM_PIN_CHANNEL"])
    sram_boxes = [i.getBBox() for i in srams.values()]
    for (bank, index), instance in sorted(srams.items()):
        box = instance.getBBox()
        north = box.yMin() >= center_y
        if north != (bank < 4):
            failures.append(f"{instance.getName()} in the wrong row")
        if box.xMax() > center_x and box.xMin() < center_x:
            failures.append(f"{instance.getName()} across the central column")
        orient = instance.getOrient()
        if orient not in ("R0", "MY"):
            failures.append(f"{instance.getName()} is {orient}")
            continue
        # The pin edge is the left edge at R0 and the right edge at MY; a partner faces it across the channel.
        pin_x = box.xMin() if orient == "R0" else box.xMax()
        partner = [b for b in sram_boxes if (b.xMax() == pin_x - pin_channel if orient == "R0"
                                               else b.xMin() == pin_x + pin_channel) and b.yMin() == box.yMin()]
        if not partner:
            failures.append(f"{instance.getName()} has no partner across a {pin_channel / dbu:.0f} um pin channel")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first].getBBox(), macros[second].getBBox()
            if a.xMin() < b.xMax() and a.xMax() > b.xMin() and a.yMin() < b.yMax() and a.yMax() > b.yMin():
                failures.append(f"{macros[first].getName()} overlaps {macros[second].getName()}")
    for instance in macros:
        box = instance.getBBox()
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
            failures.append(f"{instance.getName()} outside the core")
    check("SRAMs: banks 0 to 3 north, 4 to 7 south, mirrored pairs facing pin channels, no overlap", failures[:8])

    # TOP PORTS
    failures = []
    for term in block.getBTerms():
        name = term.getName()
        match = re.fullmatch(r"(cam|win|clk_pix|rst_pix)(\d)(_.*)?", name)
        if not match:
            continue
        port = int(match.group(2))
        if port not in ports:
            continue
        span = ports[port].getBBox()
        want = "N" if port < 4 else "S"
        for box in boxes_of(term):
            if side_of(box) != [want] or not span.xMin() <= box.xMin() <= span.xMax():
                failures.append(f"{name} not on the {want} edge outside u_port{port}")
    for side, names in (("N", os.environ["TOP_NORTH_CENTER"].split()), ("S", os.environ["TOP_SOUTH_CENTER"].split())):
        for name in names:
            term = block.findBTerm(name)
            if term is None:
                continue
            for box in boxes_of(term):
                if side_of(box) != [side] or abs((box.xMin() + box.xMax()) // 2 - center_x) > um(os.environ["CENTER_PIN_SPAN"]):
                    failures.append(f"{name} not at the centre of the {side} edge")
    check("camera and window ports outside their partition, clocks and test ports at the edge centres", failures[:8])

    # CLOCK ROOT
    failures = []
    width, height = (um(v) for v in os.environ["CLOCK_ROOT_REGION"].split())
    # Legalization may push a cell a few rows out of the window, so the test allows a 10 um rim.
    rim = um(10)
    for instance in instances:
        if fnmatch.fnmatchcase(instance.getName(), os.environ["CLOCK_ROOT_CELLS"]):
            box = instance.getBBox()
            if abs((box.xMin() + box.xMax()) // 2 - center_x) > width // 2 + rim or \
               abs((box.yMin() + box.yMax()) // 2 - center_y) > height // 2 + rim:
                failures.append(f"{instance.getName()} away from the die centre")
    check("clock root cells at the die centre", failures[:5])

    # STRIPS OUTSIDE THE PARTITIONS
    # A net from a top cell between a partition's outer edge and the die edge to a pin right across
    # the partition, past its inner edge, can only be routed over the partition.
    middle = (die.yMin() + die.yMax()) // 2
    strips = []
    for instance in ports.values():
        box = instance.getBBox()
        strips.append((box, "south" if box.yMax() < middle else "north"))

    def strip_of(x, y):
        for box, side in strips:
            if box.xMin() <= x <= box.xMax() and (y < box.yMin() if side == "south" else y > box.yMax()):
                return box, side
        return None

    def beyond(box, side, x, y):
        across = y > box.yMax() if side == "south" else y < box.yMin()
        return across and box.xMin() <= x <= box.xMax()

    failures = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        points = []
        for iterm in net.getITerms():
            found, x, y = iterm.getAvgXY()
            points.append((iterm.getInst(), x, y))
        for term in net.getBTerms():
            found, x, y = term.getFirstPinLocation()
            points.append((None, x, y))
        for instance, x, y in points:
            if instance is None or instance.getMaster().isBlock():
                continue
            strip = strip_of(x, y)
            if strip and any(other is not instance and beyond(*strip, other_x, other_y) for other, other_x, other_y in points):
                failures.append(f"{net.getName()} from {instance.getName()} at ({x / dbu:.1f}, {y / dbu:.1f}) um")
                break
    check("no net from a cell outside a partition's outer edge to a pin past its inner edge",
          failures[:8] + ([f"... {len(failures) - 8} more"] if len(failures) > 8 else []))

    # M7 RESERVE
    m7 = tech.findLayer("M7")
    covered = 0
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() == m7 and box.yMax() - box.yMin() >= die.dy():
            covered += box.xMax() - box.xMin()
    share = covered / die.dx()
    wanted = float(os.environ["M7_RESERVE_SHARE"])
    check(f"M7 reserve {100 * share:.1f}% of the tracks",
          [] if abs(share - wanted) < 0.02 else [f"M7 reserve {share:.3f}, expected {wanted:.3f}"])

    # M7 RESERVE LEFT FREE
    # A via counts by its outline on M7, because its enclosure sits on that layer.
    bands = [o.getBBox() for o in block.getObstructions()
             if o.getBBox().getTechLayer() == m7 and o.getBBox().yMax() - o.getBBox().yMin() >= die.dy()]

    def on_m7(layer, via):
        return via.getTopLayer() == m7 or via.getBottomLayer() == m7 if via else layer == m7

    def in_band(box):
        return any(box.xMin() < band.xMax() and box.xMax() > band.xMin() for band in bands)

    failures = []
    routed = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            routed += 1
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path_shape = odb.dbWirePathShape()
            while paths.getNextPath(odb.dbWirePath()):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    via = (shape.getTechVia() or shape.getVia()) if shape.isVia() else None
                    if on_m7(shape.getTechLayer(), via) and in_band(shape):
                        failures.append(f"{net.getName()} on M7 at x {shape.xMin() / dbu:.3f} um in a reserved band")
        for swire in net.getSWires():
            for box in swire.getWires():
                via = (box.getTechVia() or box.getBlockVia()) if box.isVia() else None
                if on_m7(box.getTechLayer(), via) and in_band(box):
                    failures.append(f"{net.getName()} strap on M7 at x {box.xMin() / dbu:.3f} um in a reserved band")
    if os.environ.get("CHECK_ROUTED") and not routed:
        failures.append("the database holds no routed wire, so the reserve cannot be checked")
    check(f"M7 reserve free of wires and straps ({routed} routed nets)",
          failures[:5] + ([f"... {len(failures) - 5} more"] if len(failures) > 5 else []))

# SCAN CHAINS
domains = []
for entry in os.environ["SCAN_CHAINS"].split():
    name, root, count = entry.split(":")
    domains.append((name, root, int(count)))
first_bit = int(os.environ["SCAN_FIRST_BIT"])
excluded = os.environ.get("SCAN_EXCLUDE", "").split()

def domain_of_root(name):
    for domain, root, _ in domains:
        if name == root or name.startswith(root + "."):
            return domain
    return None

def clock_domain(net):
    # The trace walks back through buffers and clock gates; a clock tree may hold long delay chains.
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        for term in net.getBTerms():
            return domain_of_root(term.getName())
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        instance = drivers[0]
        found = domain_of_root(instance.getName())
        if found:
            return found
        if instance.getMaster().getName().startswith("ICG"):
            net = instance.findITerm("CLK").getNet()
            continue
        inputs = [t for t in instance.getITerms() if t.isInputSignal()]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None

def next_scan_inputs(net, depth=0):
    # Scan inputs on a net, looking through the buffers that placement and repair added.
    found = []
    if net is None or depth > 20:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        instance = iterm.getInst()
        master = instance.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(instance)
        elif re.match(r"(BUF|HB|INV)", master):
            output = instance.getFirstOutput()
            found += next_scan_inputs(output.getNet() if output else None, depth + 1)
    return found

def reaches_port(net, name, depth=0):
    if net is None or depth > 20:
        return False
    if any(t.getName() == name for t in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        instance = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|HB|INV)", instance.getMaster().getName()):
            output = instance.getFirstOutput()
            if output and reaches_port(output.getNet(), name, depth + 1):
                return True
    return False

failures = []
on_chain = {}
bit = first_bit
chain_lengths = []
for domain, _, count in domains:
    for _ in range(count):
        scan_in = block.findBTerm(f"scan_in[{bit}]")
        scan_out = block.findBTerm(f"scan_out[{bit}]")
        if scan_in is None or scan_out is None:
            failures.append(f"chain {bit} has no ports")
            bit += 1
            continue
        net = scan_in.getNet()
        chain = []
        while True:
            following = next_scan_inputs(net)
            if len(following) != 1:
                if not reaches_port(net, f"scan_out[{bit}]"):
                    failures.append(f"chain {bit} breaks after {len(chain)} flops ({len(following)} scan inputs)")
                break
            instance = following[0]
            if instance.getName() in on_chain:
                failures.append(f"chain {bit} loops at {instance.getName()}")
                break
            on_chain[instance.getName()] = bit
            chain.append(instance)
            net = instance.findITerm("QN").getNet()
            if reaches_port(net, f"scan_out[{bit}]"):
                break
        for instance in chain:
            actual = clock_domain(instance.findITerm("CLK").getNet())
            if actual != domain:
                failures.append(f"chain {bit} ({domain}) holds {instance.getName()} of {actual}")
                break
        if chain and re.search(r"\.u_stage1$", chain[-1].getName()):
            failures.append(f"chain {bit} ends on the synchronizer stage {chain[-1].getName()}")
        driver = scan_out.getNet()
        if driver is not None and any(i.getInst().getMaster().getName().startswith("TIE") for i in driver.getITerms()):
            failures.append(f"scan_out[{bit}] still tied")
        chain_lengths.append(len(chain))
        bit += 1

for instance in instances:
    master = instance.getMaster().getName()
    if master.startswith("SDFH") and instance.getName() not in on_chain:
        failures.append(f"{instance.getName()} on no chain")
    if master.startswith("DFFHQN") and not any(fnmatch.fnmatchcase(instance.getName(), p) for p in excluded):
        failures.append(f"{instance.getName()} not swapped to a scan flop")
expected = sum(count for _, _, count in domains)
check(f"{expected} scan chains of {chain_lengths} flops, each on one clock domain, every scan flop on a chain",
      failures[:8] + ([f"... {len(failures) - 8} more"] if len(failures) > 8 else []))

# SUMMARY
passed = sum(1 for _, failures in results if not failures)
for name, failures in results:
    print(("PASS " if not failures else "FAIL ") + name)
    for failure in failures:
        print("     " + failure)
print(f"{passed} passed, {len(results) - passed} failed")
sys.exit(0 if passed == len(results) else 1)
