import os
import re
import sys
from collections import defaultdict

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

# DOMAINS
# Each entry is name:root:chains, where the root is the clock port or the cell instance that the domain's
# clock comes from, for example core:clk_core:3 or pixel:u_pix_mux:1.
domains = []
for entry in os.environ["SCAN_CHAINS"].split():
    name, root, count = entry.split(":")
    domains.append((name, root, int(count)))
first_bit = int(os.environ["SCAN_FIRST_BIT"])
band = int(float(os.environ.get("SCAN_BAND", "5.4")) * dbu)

def domain_of_root(name):
    for domain, root, _ in domains:
        if name == root or name.startswith(root + "."):
            return domain
    return None

def clock_domain(net, seen=0):
    # Walk back from a clock pin through buffers, inverters and clock gates to a domain root.
    if net is None or seen > 16:
        return None
    for term in net.getBTerms():
        return domain_of_root(term.getName())
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        instance = iterm.getInst()
        found = domain_of_root(instance.getName())
        if found:
            return found
        master = instance.getMaster().getName()
        if master.startswith("ICG"):
            return clock_domain(instance.findITerm("CLK").getNet(), seen + 1)
        inputs = [t for t in instance.getITerms() if t.isInputSignal()]
        if len(inputs) == 1:
            return clock_domain(inputs[0].getNet(), seen + 1)
        sys.exit(f"scan_stitch: clock of {net.getName()} comes from {instance.getName()} ({master})")
    return None

# FLOPS BY DOMAIN
flops = defaultdict(list)
for instance in block.getInsts():
    if not instance.getMaster().getName().startswith("SDFH"):
        continue
    domain = clock_domain(instance.findITerm("CLK").getNet())
    if domain is None:
        sys.exit(f"scan_stitch: {instance.getName()} is on no scan domain")
    flops[domain].append(instance)

def center(instance):
    box = instance.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

def term_center(name):
    term = block.findBTerm(name)
    box = term.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2

def serpentine(members, downward):
    # Bands across the strip, walked away from the scan pins and alternating in x.
    bands = defaultdict(list)
    for instance in members:
        bands[center(instance)[1] // band].append(instance)
    order = []
    keys = sorted(bands, reverse=downward)
    for index, key in enumerate(keys):
        order += sorted(bands[key], key=lambda i: center(i)[0], reverse=bool(index % 2))
    return order

def order_chain(members, pins_on_top):
    # Down one half of the strip and back up the other, so that both ends are near the pins.
    members = sorted(members, key=lambda i: center(i)[0])
    half = len(members) // 2
    return serpentine(members[:half], pins_on_top) + serpentine(members[half:], not pins_on_top)

# STITCH
die = block.getDieArea()
chains = []
bit = first_bit
for domain, _, count in domains:
    members = sorted(flops[domain], key=lambda i: center(i)[0])
    if len(members) < count:
        sys.exit(f"scan_stitch: {len(members)} flops in {domain} for {count} chains")
    for index in range(count):
        strip = members[index * len(members) // count:(index + 1) * len(members) // count]
        pins_on_top = term_center(f"scan_in[{bit}]")[1] > (die.yMin() + die.yMax()) // 2
        order = order_chain(strip, pins_on_top)

        # A chain must not end on a synchronizer's first stage, which would time an asynchronous
        # capture straight to the scan output.
        position = len(order) - 1
        while position > 0 and re.search(r"\.u_stage1$", order[position].getName()):
            order[position - 1], order[position] = order[position], order[position - 1]
            position -= 1
        chains.append((bit, domain, order))
        bit += 1

def remove_tie(term):
    net = term.getNet()
    if net is None:
        return
    for iterm in list(net.getITerms()):
        if iterm.getInst().getMaster().getName().startswith("TIE"):
            tie = iterm.getInst()
            odb.dbInst_destroy(tie)
    term.disconnect()
    if not net.getITerms() and not net.getBTerms():
        odb.dbNet_destroy(net)

for bit, domain, order in chains:
    scan_in = block.findBTerm(f"scan_in[{bit}]")
    scan_out = block.findBTerm(f"scan_out[{bit}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"scan_stitch: no scan_in or scan_out bit {bit}")
    source = scan_in.getNet()
    if source is None:
        source = odb.dbNet_create(block, f"scan_in[{bit}]")
        scan_in.connect(source)
    for instance in order:
        instance.findITerm("SI").connect(source)
        source = instance.findITerm("QN").getNet()
        if source is None:
            source = odb.dbNet_create(block, instance.getName() + "_scan_qn")
            instance.findITerm("QN").connect(source)
    remove_tie(scan_out)
    scan_out.connect(source)

# REPORT
# The chain order is read by the scan shift simulation: one line a flop, from scan_in to scan_out.
with open(os.environ["REPORT"], "w") as handle:
    handle.write("# chain domain position instance\n")
    for bit, domain, order in chains:
        length = 0
        previous = term_center(f"scan_in[{bit}]")
        for instance in order:
            here = center(instance)
            length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
            previous = here
        handle.write(f"# chain {bit}: {domain}, {len(order)} flops, scan_in[{bit}] to scan_out[{bit}],"
                     f" {length / dbu:.0f} um between flops\n")
    for bit, domain, order in chains:
        for position, instance in enumerate(order):
            handle.write(f"{bit} {domain} {position} {instance.getName().replace(chr(92), '')}\n")
odb.write_db(database, os.environ["OUT_ODB"])
