#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
from pathlib import Path

import gate_netlist as gates
from gate_netlist import Miss, ROOT

SCAN_MUX = "u_clock_root.u_scan_mux.u_ao"
ISP_GATE = "u_clock_root.u_switch.u_gate_isp.u_icg"
PARK_GATE = "u_clock_root.u_switch.u_gate_park.u_icg"


def pin_net(cells, instance, pin):
    if instance not in cells:
        raise Miss(f"no instance {instance} in the top netlist")
    net = cells[instance][1].get(pin)
    if not net:
        raise Miss(f"pin {pin} of {instance} is not connected")
    return net.lstrip("\\")


def reference(net):
    if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
        return net
    return "dut." + gates.escaped(net)


def main():
    parser = argparse.ArgumentParser(description="Gate-level FULL-PARK-FULL mode-switch simulation.")
    parser.add_argument("--top", default="build/caryatid_lb/synth/caryatid_lb.v",
                        help="top netlist (.v) or database (.odb)")
    parser.add_argument("--port", default="build/lb_port/synth/lb_port.v",
                        help="partition netlist (.v) or database (.odb)")
    parser.add_argument("--scratch", default="build/verify/mode_switch")
    parser.add_argument("--plusargs", default="", help="extra plusargs, for example +corrupt_pixel")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    scratch = (ROOT / args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    verilator = gates.need_tool("verilator")
    started = time.time()

    # NETLISTS
    top_source = gates.netlist_from(ROOT / args.top, scratch, "caryatid_lb")
    port_source = gates.netlist_from(ROOT / args.port, scratch, "lb_port")
    top = gates.prepare(top_source, scratch / "caryatid_lb.v")
    port = gates.prepare(port_source, scratch / "lb_port.v")
    gates.need(gates.SRAM_MODEL, "SRAM model")

    # PROBES
    cells = gates.instances(top)
    clock_net = pin_net(cells, SCAN_MUX, "Y")
    isp_net = pin_net(cells, ISP_GATE, "ENA")
    park_net = pin_net(cells, PARK_GATE, "ENA")
    (scratch / "mode_switch_probe.svh").write_text(
        f"wire probe_core_clock = {reference(clock_net)};\n"
        f"wire probe_isp_enable = {reference(isp_net)};\n"
        f"wire probe_park_enable = {reference(park_net)};\n")
    print(f"mode_switch: top {ROOT / args.top} ({gates.digest(ROOT / args.top)})")
    print(f"mode_switch: partition {ROOT / args.port} ({gates.digest(ROOT / args.port)})")
    print(f"mode_switch: core clock probed on net {clock_net} ({SCAN_MUX}/Y)")

    # BUILD
    models = gates.liberty_models(scratch)
    binary = scratch / "obj" / "mode_switch"
    # The model runs in seconds, so the C++ is compiled without optimization to save minutes of build.
    command = [verilator, "--binary", "--timing", "-j", "4", "--no-sched-zero-delay",
               "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
               "--timescale", "1ps/10fs", "--top-module", "mode_switch_tb",
               "-I" + str(scratch), "-Mdir", str(scratch / "obj"), "-o", "mode_switch",
               str(ROOT / "verify" / "mode_switch_tb.sv"), str(top), str(port),
               str(gates.SRAM_MODEL), str(models)]
    stamp = hashlib.sha256(" ".join(command).encode())
    for path in command[-5:] + [str(scratch / "mode_switch_probe.svh")]:
        stamp.update(Path(path).read_bytes())
    stamp_file = scratch / "obj" / "stamp"
    if binary.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp.hexdigest():
        print("mode_switch: model is up to date")
    else:
        stamp_file.unlink(missing_ok=True)
        gates.run(command, scratch / "build.log", args.build_timeout)
        stamp_file.write_text(stamp.hexdigest())
    built = time.time()

    # RUN
    log = scratch / "run.log"
    gates.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"] + args.plusargs.split(),
              log, args.run_timeout)
    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("MISS", "NOTE", "PORT", "CORE CLOCK", "MODE_SWITCH")):
            print(line)
    print(f"mode_switch: build {built - started:.0f} s, run {time.time() - built:.0f} s, log {log}")
    summary = re.search(r"^MODE_SWITCH (PASS|FAIL)", text, re.M)
    if summary is None:
        raise Miss(f"no summary line in {log}")
    return 0 if summary.group(1) == "PASS" else 1


if __name__ == "__main__":
    sys.exit(gates.exit_on_miss(main)())
