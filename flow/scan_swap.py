import fnmatch
import os
import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["IN_ODB"])
block = database.getChip().getBlock()
excluded = os.environ.get("SCAN_EXCLUDE", "").split()
enable_port = os.environ.get("SCAN_ENABLE_PORT", "scan_en")

# SCAN ENABLE NET
enable_term = block.findBTerm(enable_port)
if enable_term is None:
    sys.exit(f"scan_swap: no port {enable_port}")
enable_net = enable_term.getNet()
if enable_net is None:
    enable_net = odb.dbNet_create(block, enable_port)
    enable_term.connect(enable_net)

# SWAP PLAN
# SDFH has the same QN-only output as DFFHQN, so D, CLK and QN carry over and only SE and SI are new.
flop_pattern = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")
masters = {}
for library in database.getLibs():
    for master in library.getMasters():
        masters[master.getName()] = master

swaps = []
kept = []
for instance in block.getInsts():
    match = flop_pattern.match(instance.getMaster().getName())
    if not match:
        continue
    if any(fnmatch.fnmatchcase(instance.getName(), pattern) for pattern in excluded):
        kept.append(instance.getName())
        continue
    scan_name = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    if scan_name not in masters:
        sys.exit(f"scan_swap: no scan master {scan_name} for {instance.getName()}")
    swaps.append((instance, masters[scan_name]))

# SWAP
for instance, scan_master in swaps:
    name = instance.getName()
    nets = {term.getMTerm().getName(): term.getNet() for term in instance.getITerms()}
    replacement = odb.dbInst_create(block, scan_master, name + "__scan")
    for pin in ("CLK", "D", "QN"):
        if nets.get(pin) is not None:
            replacement.findITerm(pin).connect(nets[pin])
    replacement.findITerm("SE").connect(enable_net)
    odb.dbInst_destroy(instance)
    replacement.rename(name)

left = [i.getName() for i in block.getInsts()
        if flop_pattern.match(i.getMaster().getName()) and i.getName() not in kept]
if left:
    sys.exit(f"scan_swap: {len(left)} flops not swapped, first {left[0]}")

with open(os.environ["REPORT"], "w") as handle:
    handle.write(f"swapped {len(swaps)} flops to SDFH, scan enable on {enable_port}\n")
    handle.write(f"kept {len(kept)} flops off scan\n")
    for name in sorted(kept):
        handle.write(f"  kept {name}\n")
odb.write_db(database, os.environ["OUT_ODB"])
