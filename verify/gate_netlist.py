import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
KIT_MODELS = PLATFORM / "verilog" / "stdcell"
LIBERTY = PLATFORM / "lib" / "NLDM"
SRAM_MODEL = ROOT / "sim" / "fakeram_256x128.v"

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)\b")
FLOP = re.compile(r"^\s*(SDFH|DFFHQN)x\d_ASAP7_75t_R(?=\s)", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


class Miss(Exception):
    pass


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Miss(f"no {what} at {path}")
    return path


def need_tool(name):
    found = shutil.which(name)
    if found is None:
        raise Miss(f"no {name} on PATH")
    return found


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Miss(f"{Path(command[0]).name} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise Miss(f"{Path(command[0]).name} exited {result.returncode}, log {log}\n" + "\n".join(tail))


# NETLISTS

def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def netlist_from(source, scratch, name):
    source = need(source, f"{name} netlist or database")
    if source.suffix != ".odb":
        return source
    need_tool("openroad")
    target = Path(scratch) / f"{name}_from_odb.v"
    script = Path(scratch) / f"{name}_write_verilog.tcl"
    script.write_text(f"read_db {source}\nwrite_verilog {target}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
        Path(scratch) / f"{name}_write_verilog.log", 300)
    return need(target, f"netlist written from {source}")


# The kit has Verilog models of the R flavour only, so every other threshold flavour is mapped to its
# functional twin. A partition netlist keeps no parameters, so the top's override on it is dropped.
def prepare(source, target, delayed_flops=False):
    lines = Path(source).read_text().splitlines(keepends=True)
    out = []
    skipping = False
    for line in lines:
        if skipping:
            if line.strip().endswith(");"):
                skipping = False
            continue
        match = INSTANCE.match(line)
        if match and PHYSICAL_ONLY.match(match.group(1)):
            skipping = not line.strip().endswith(");")
            continue
        out.append(FLAVOUR.sub("_ASAP7_75t_R", line))
    text = "".join(out)
    text = re.sub(r"\blb_port\s+#\(\s*\.RETURN_DEPTH\([^)]*\)\s*\)", "lb_port", text)
    if delayed_flops:
        text = FLOP.sub(lambda match: match.group(0) + "_q", text)
    Path(target).write_text(text)
    return Path(target)


# At zero delay a flop behind a clock gate or more clock buffers sees the edge in a later delta cycle
# and captures data launched by that same edge. These wrappers give every flop 10 ps from clock to
# output, so all flops sample before any output moves, while clock paths stay at zero delay.
def flop_wrappers(netlists, target):
    masters = set()
    for netlist in netlists:
        masters |= set(re.findall(r"^\s*(\w+)_q\s", Path(netlist).read_text(), re.M))
    text = "`timescale 1ps/1ps\n"
    for master in sorted(masters):
        if master.startswith("SDF"):
            pins = ["D", "SE", "SI", "CLK"]
        elif master.startswith("DFFHQN"):
            pins = ["D", "CLK"]
        else:
            raise Miss(f"no wrapper for flip-flop {master}")
        text += (f"\nmodule {master}_q (QN, {', '.join(pins)});\n"
                 f"  output QN;\n  input {', '.join(pins)};\n  wire qn;\n"
                 f"  {master} u_cell (.QN(qn), {', '.join(f'.{pin}({pin})' for pin in pins)});\n"
                 "  assign #10 QN = qn;\nendmodule\n")
    Path(target).write_text(text)
    return Path(target)


# instance name without escape: (master, {pin: net})
def instances(netlist):
    text = Path(netlist).read_text()
    found = {}
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);",
                             text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        found[name.lstrip("\\")] = (master, pins)
    return found


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# CELL MODELS

def kit_models():
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(files) < 5:
        raise Miss(f"kit cell models missing under {KIT_MODELS}")
    return [str(path) for path in files]


# Verilator cannot read the kit's UDP models, so Yosys writes functional models from the Liberty. The
# clock gates have no function there, and their latch is written here with SE ORed in ahead of it.
def liberty_models(scratch):
    need_tool("yosys")
    scratch = Path(scratch)
    sources = [need(LIBERTY / "asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "sequential Liberty")]
    for family, stamp in (("AO", "211120"), ("OA", "211120"), ("INVBUF", "220122"), ("SIMPLE", "211120")):
        sources.append(need(LIBERTY / f"asap7sc7p5t_{family}_RVT_TT_nldm_{stamp}.lib.gz", f"{family} Liberty"))
    script = scratch / "cells.ys"
    models = scratch / "cells_liberty.v"
    script.write_text("".join(f"read_liberty -ignore_miss_func {path}\n" for path in sources)
                      + f"write_verilog -noattr {models}\n")
    run(["yosys", "-q", str(script)], scratch / "cells.log", 300)

    with open(sources[0]) as handle:
        clock_gates = re.findall(r"cell\s*\((ICG\w+)\)", handle.read())
    if not clock_gates:
        raise Miss("no clock gate cells in the sequential Liberty")
    text = models.read_text()
    for name in clock_gates:
        text += (f"\nmodule {name}(CLK, ENA, SE, GCLK);\n"
                 "  input CLK, ENA, SE;\n  output GCLK;\n  reg open;\n"
                 "  always @(CLK or ENA or SE)\n    if (!CLK)\n      open = ENA | SE;\n"
                 "  assign GCLK = CLK & open;\nendmodule\n")
    models.write_text(text)
    return models


def exit_on_miss(function):
    def wrapper():
        try:
            return function()
        except Miss as miss:
            print(f"{Path(sys.argv[0]).stem}: FAIL: {miss}")
            return 2
    return wrapper
