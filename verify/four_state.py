#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time

import gate_netlist as gates
from gate_netlist import Miss, ROOT

BENCH = ROOT / "verify" / "four_state_tb.sv"
HOLD_FLOP = re.compile(r"^u_reset\.core_hold\b")


def simulate(name, sources, defines, args, scratch, run_ps):
    work = scratch / name
    work.mkdir(parents=True, exist_ok=True)
    simulation = work / "four_state.vvp"
    started = time.time()
    gates.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "four_state_tb"]
              + [f"-D{define}" for define in defines] + [str(BENCH)] + [str(path) for path in sources],
              work / "compile.log", args.timeout)
    log = work / "run.log"
    gates.run(["vvp", "-n", str(simulation), f"+run_ps={run_ps}"] + args.plusargs.split(), log, args.timeout)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("MISS", "FOUR_STATE")):
            print(f"{name}: {line}")
    summary = re.search(r"^FOUR_STATE (PASS|FAIL)", text, re.M)
    if summary is None:
        raise Miss(f"{name}: no summary line in {log}")
    print(f"{name}: {time.time() - started:.0f} s, log {log}")
    return summary.group(1) == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation: no unknown control output after reset.")
    parser.add_argument("targets", nargs="*", default=["rtl", "netlist"])
    parser.add_argument("--top", default="build/caryatid_lb/synth/caryatid_lb.v", help="top netlist or database")
    parser.add_argument("--port", default="build/lb_port/synth/lb_port.v", help="partition netlist or database")
    parser.add_argument("--scratch", default="build/verify/four_state")
    parser.add_argument("--rtl-run-ns", type=int, default=3000)
    parser.add_argument("--netlist-run-ns", type=int, default=1000)
    parser.add_argument("--plusargs", default="", help="extra plusargs, for example +force_x")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        gates.need_tool(tool)
    scratch = (ROOT / args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    gates.need(gates.SRAM_MODEL, "SRAM model")
    passed = True
    for target in args.targets:
        if target == "rtl":
            design = json.loads(gates.need(ROOT / "design.json", "design file list").read_text())
            sources = [gates.need(ROOT / path, "RTL file") for path in design["files"]]
            sources += [gates.SRAM_MODEL] + gates.kit_models()
            passed &= simulate("rtl", sources, [], args, scratch, args.rtl_run_ns * 1000)
        elif target == "netlist":
            work = scratch / "netlist"
            work.mkdir(parents=True, exist_ok=True)
            top = gates.prepare(gates.netlist_from(ROOT / args.top, work, "caryatid_lb"),
                                work / "caryatid_lb.v", delayed_flops=True)
            port = gates.prepare(gates.netlist_from(ROOT / args.port, work, "lb_port"),
                                 work / "lb_port.v", delayed_flops=True)
            print(f"netlist: {ROOT / args.top} ({gates.digest(ROOT / args.top)})"
                  f" with {ROOT / args.port} ({gates.digest(ROOT / args.port)})")
            hold = [name for name in gates.instances(port) if HOLD_FLOP.match(name)]
            if len(hold) != 1:
                raise Miss(f"no single hold flop u_reset.core_hold in {port}")
            wrappers = gates.flop_wrappers([top, port], work / "flop_wrappers.v")
            sources = [top, port, wrappers, gates.SRAM_MODEL] + gates.kit_models()
            defines = [f"FORCE_X_TARGET=dut.u_port5.{gates.escaped(hold[0])}.QN"]
            passed &= simulate("netlist", sources, defines, args, scratch, args.netlist_run_ns * 1000)
        else:
            raise Miss(f"unknown target {target}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(gates.exit_on_miss(main)())
