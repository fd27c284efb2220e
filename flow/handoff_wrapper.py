import re
import sys

netlist, level, output = sys.argv[1:]

# PORTS OF THE HAND-OFF NETLIST
text = open(netlist).read()
module = re.search(rf"^module {level}\b.*?^endmodule", text, re.M | re.S)
if module is None:
    sys.exit(f"no module {level} in {netlist}")
ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", module.group(0), re.M)

# WRAPPER
names = [name for _, _, name in ports]
with open(output, "w") as handle:
    handle.write(f"module {level}_wrapper ({', '.join(names)});\n")
    for direction, width, name in ports:
        handle.write(f"  {direction} {width or ''}{name};\n")
    connections = ", ".join(f".{name}({name})" for name in names)
    handle.write(f"  {level} u_{level} ({connections});\nendmodule\n")
