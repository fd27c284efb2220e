import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

def um(value):
    return int(round(float(value) * dbu))

def snap(value, grid):
    return (value // grid) * grid

die = block.getDieArea()
core = block.getCoreArea()
center_x = (core.xMin() + core.xMax()) // 2
center_y = (core.yMin() + core.yMax()) // 2

# Partition origins sit on the M5 pitch and the site, SRAMs on the site and the row.
x_grid = um(os.environ["X_GRID"])
y_grid = um(os.environ["ROW_HEIGHT"])

report = []

def place(instance, x, y, orient):
    instance.setOrient(orient)
    instance.setLocation(x, y)
    instance.setPlacementStatus("FIRM")
    box = instance.getBBox()
    report.append(f"{instance.getName():<28} {orient:<3} x {box.xMin() / dbu:9.3f} {box.xMax() / dbu:9.3f}"
                  f"  y {box.yMin() / dbu:9.3f} {box.yMax() / dbu:9.3f}")

# PARTITIONS
# Four along each long edge, symmetric about the centre, outer edge at the die edge.
ports = {}
for instance in block.getInsts():
    match = re.fullmatch(r"u_port(\d)", instance.getName())
    if match and instance.getMaster().isBlock():
        ports[int(match.group(1))] = instance
if sorted(ports) != list(range(8)):
    sys.exit(f"place_macros: expected u_port0 to u_port7, found {sorted(ports)}")

port_master = ports[0].getMaster()
port_width = port_master.getWidth()
port_height = port_master.getHeight()
edge_margin = um(os.environ["PORT_EDGE_MARGIN"])
channel_max = um(os.environ["PORT_CHANNEL_MAX"])
row_space = core.dx() - 4 * port_width
# The partition is not a whole number of grid steps wide, so the step from one partition to the
# next is snapped, or every second one lands half an M5 pitch off the top's tracks.
step = snap(port_width + min(channel_max, row_space // 3), x_grid)
channel = step - port_width
if channel < 0:
    sys.exit("place_macros: four partitions do not fit across the core")
row_width = 4 * port_width + 3 * channel
row_left = snap(center_x - row_width // 2, x_grid)
north_y = snap(die.yMax() - edge_margin - port_height, y_grid)
south_y = -snap(-(die.yMin() + edge_margin), y_grid)
for column in range(4):
    x = row_left + column * step
    place(ports[column], x, north_y, "R0")
    place(ports[column + 4], x, south_y, "MX")
report.append(f"partition channel {channel / dbu:.3f} um, edge margin {edge_margin / dbu:.3f} um")

# SRAM BAND
# Banks 0 to 3 in the north row and 4 to 7 in the south row, half of each row on either side of the
# central column. Each bank's four SRAMs form two mirrored pairs whose pin edges face a shared channel.
srams = {}
for instance in block.getInsts():
    match = re.fullmatch(r"u_bank(\d)\.u_sram(\d)\.u_macro", instance.getName())
    if match and instance.getMaster().isBlock():
        srams[(int(match.group(1)), int(match.group(2)))] = instance
if len(srams) != 32:
    sys.exit(f"place_macros: expected 32 SRAMs, found {len(srams)}")

sram_master = srams[(0, 0)].getMaster()
sram_width = sram_master.getWidth()
sram_height = sram_master.getHeight()
pin_channel = um(os.environ["SRAM_PIN_CHANNEL"])
pair_gap = um(os.environ["SRAM_PAIR_GAP"])
row_gap = um(os.environ["SRAM_ROW_GAP"])
column_width = um(os.environ["CENTRAL_COLUMN_WIDTH"])
pair_width = 2 * sram_width + pin_channel
side_width = 4 * pair_width + 3 * pair_gap
if 2 * side_width + column_width > core.dx():
    sys.exit("place_macros: SRAM rows and central column do not fit across the core")

# The SRAM's pins are small M4 squares at its edge, and the row grid is not a multiple of the M4
# pitch, so each row moves away from the centre by whole rows until its pins sit on the M4 tracks.
m4 = database.getTech().findLayer("M4")
track_origin, track_count, track_step = block.findTrackGrid(m4).getGridPatternY(0)
pin_box = [box for pin in sram_master.findMTerm("clk").getMPins() for box in pin.getGeometry()][0]
pin_offset = (pin_box.yMin() + pin_box.yMax()) // 2

def on_tracks(y, direction):
    for step in range(track_step):
        if (y + pin_offset - track_origin) % track_step == 0:
            return y
        y += direction * y_grid
    sys.exit("place_macros: no row puts the SRAM pins on the M4 tracks")

north_sram_y = on_tracks(-snap(-(center_y + row_gap // 2), y_grid), 1)
south_sram_y = on_tracks(snap(center_y - row_gap // 2 - sram_height, y_grid), -1)
west_left = snap(center_x - column_width // 2 - side_width, x_grid)
east_left = -snap(-(center_x + column_width // 2), x_grid)

# The platform SRAM has its pins on its left edge, so MY turns them to the right.
for bank in range(8):
    y = north_sram_y if bank < 4 else south_sram_y
    side = (bank % 4) // 2
    left = west_left if side == 0 else east_left
    for pair in range(2):
        slot = 2 * (bank % 2) + pair
        pair_x = left + slot * (pair_width + pair_gap)
        place(srams[(bank, 2 * pair)], pair_x, y, "MY")
        place(srams[(bank, 2 * pair + 1)], pair_x + sram_width + pin_channel, y, "R0")
report.append(f"SRAM rows at y {south_sram_y / dbu:.3f} and {north_sram_y / dbu:.3f} um,"
              f" central column {(east_left - west_left - side_width) / dbu:.3f} um")

with open(os.environ["REPORT"], "w") as handle:
    handle.write("\n".join(report) + "\n")
odb.write_db(database, os.environ["OUT_ODB"])
