#!/usr/bin/env python3
import argparse
import random
import re
import sys
import time
from pathlib import Path

import gate_netlist as gates
from gate_netlist import Miss, ROOT

EXTRA_BITS = 128    # pattern bits seen at each output beyond the chain's own length
SNAPSHOTS = 8       # last shift cycles after which every flop is read, so a stuck flop rarely matches by chance
PRINTED_MISSES = 12
PARTITIONS = 8
PORT_CHAINS = 4


# {bit: (domain, [instance, ...])}, checked against the report's own headers
def read_report(path):
    path = gates.need(path, "scan chain report")
    headers = {}
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"# chain (\d+): (\w+), (\d+) flops", line)
        if header:
            headers[int(header.group(1))] = int(header.group(3))
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Miss(f"{path}:{number}: cannot read '{line}'")
        bit, domain, position, name = int(fields[0]), fields[1], int(fields[2]), fields[3]
        members = chains.setdefault(bit, (domain, []))[1]
        if position != len(members):
            raise Miss(f"{path}:{number}: chain {bit} position {position} out of order")
        members.append(name)
    for bit, count in headers.items():
        found = len(chains.get(bit, ("", []))[1])
        if found != count:
            raise Miss(f"{path}: chain {bit} has {found} flops listed under a header of {count}")
    return chains


def scan_flops(netlist):
    return {name for name, (master, _) in gates.instances(netlist).items() if master.startswith("SDFH")}


def port_width(netlist, module, port):
    match = re.search(rf"module\s+{module}\b.*?\binput\s+\[(\d+):0\]\s*{port}\s*;", Path(netlist).read_text(), re.S)
    if not match:
        raise Miss(f"no input {port} on {module} in {netlist}")
    return int(match.group(1)) + 1


BENCH = """`timescale 1ns/1ps
module scan_shift_tb;
  reg clk_scan = 1'b0;
  reg clk_fast = 1'b0;
  reg shift = 1'b0;    // set at time 0, not tied: folding it took Verilator 13 minutes at the top
  reg [{top}:0] scan_in = {{{width}{{1'b0}}}};
  wire [{top}:0] scan_out;
  reg [{top}:0] pattern [0:{last}];
  integer edge_count;
  integer trace;
  integer snapshot;

  always #1.1111 clk_fast = ~clk_fast;    // functional clocks keep running during shift

{instance}

  task read_flops;
    begin
{snapshot_lines}
    end
  endtask

  initial begin
    shift = 1'b1;
    $readmemb("{patterns}", pattern);
    trace = $fopen("{trace}", "w");
    snapshot = $fopen("{snapshot}", "w");
    for (edge_count = 0; edge_count <= {last}; edge_count = edge_count + 1) begin
      scan_in = pattern[edge_count];
      #5 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
      $fwrite(trace, "%b\\n", scan_out);
      if (edge_count > {last} - {snapshots}) read_flops;
    end
    $fclose(trace);
    $fclose(snapshot);
    $finish;
  end
endmodule
"""

PORT_INSTANCE = """  lb_port dut (
    .clk_core (clk_scan), .clk_pix (clk_fast), .clk_scan (clk_scan),
    .rst_core_n (1'b1), .rst_pix_n (1'b1),
    .cam_valid (1'b0), .cam_data (24'd0), .cam_dtype (6'd0), .cam_frame_start (1'b0),
    .cam_frame_end (1'b0), .cam_line_start (1'b0), .cam_line_end (1'b0), .win_ready (1'b1),
    .bank_ret (128'd0), .bank_slot (3'd0), .bm_grant (1'b0), .bm_lines (4'd0), .bm_eof (1'b0),
    .bm_rd_width (8'd0), .bm_rd_ctrl (2'd0),
    .scan_mode (shift), .scan_en (shift), .scan_in (scan_in), .scan_out (scan_out)
  );"""

TOP_INSTANCE = """  caryatid_lb dut (
    .clk_isp (clk_fast), .clk_park (clk_fast), .clk_scan (clk_scan), .core_clk_sel (1'b0),
    .rst_core_n (1'b1),
{ports}
    .test_mode (shift), .scan_en (shift), .scan_in (scan_in), .scan_out (scan_out)
  );"""


def display(path):
    return path.split(".", 1)[1].replace("\\", "").replace(" ", "")


# On a miss, look for the length and polarity that the output does fit
def judge(bit, length, sent, seen, total):
    invert = length % 2
    start = length - 1
    wrong = [t for t in range(start, total) if seen[t] != str(int(sent[t - start]) ^ invert)]
    if not wrong:
        return None
    fits = []
    for trial in range(1, total - EXTRA_BITS // 2):
        for trial_invert in (0, 1):
            if all(seen[t] == str(int(sent[t - trial + 1]) ^ trial_invert) for t in range(trial - 1, total)):
                fits.append((trial, trial_invert))
    if fits:
        trial, trial_invert = fits[0]
        return (f"chain {bit}: output fits a chain of {trial} flops, {'inverted' if trial_invert else 'true'},"
                f" but the report lists {length}")
    first = wrong[0]
    return f"chain {bit}: broken, output {seen[first]} at edge {first} and {len(wrong)} of {total - start} bits wrong"


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain.")
    parser.add_argument("levels", nargs="*", default=["lb_port", "caryatid_lb"])
    parser.add_argument("--port", default="build/lb_port/place.odb", help="partition database or netlist")
    parser.add_argument("--port-report", default="build/lb_port/scan_chains.rpt")
    parser.add_argument("--top", default="build/caryatid_lb/place.odb", help="top database or netlist")
    parser.add_argument("--top-report", default="build/caryatid_lb/scan_chains.rpt")
    parser.add_argument("--scratch", default="build/verify/scan_shift")
    parser.add_argument("--simulator", choices=("icarus", "verilator"),
                        help="default: Icarus on the kit models for the partition, Verilator for the top")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    scratch = (ROOT / args.scratch).resolve()
    scratch.mkdir(parents=True, exist_ok=True)
    failed = False
    for level in args.levels:
        if level not in ("lb_port", "caryatid_lb"):
            raise Miss(f"unknown level {level}")
        try:
            misses = shift_level(level, args, scratch)
        except Miss as miss:
            misses = [str(miss)]
        for miss in misses[:PRINTED_MISSES]:
            print(f"MISS {level}: {miss}")
        if len(misses) > PRINTED_MISSES:
            print(f"MISS {level}: {len(misses) - PRINTED_MISSES} more")
        print(f"SCAN_SHIFT {level} {'FAIL' if misses else 'PASS'}")
        failed |= bool(misses)
    return 1 if failed else 0


def shift_level(level, args, scratch):
    started = time.time()
    work = scratch / level
    work.mkdir(parents=True, exist_ok=True)
    # Icarus would need about 25 minutes for the whole top, eight times the partition, so the top runs on
    # Verilator.
    simulator = args.simulator or ("icarus" if level == "lb_port" else "verilator")
    icarus = simulator == "icarus"
    port_source = gates.netlist_from(ROOT / args.port, work, "lb_port")
    port = gates.prepare(port_source, work / "lb_port.v", delayed_flops=icarus)
    port_chains = read_report(ROOT / args.port_report)
    netlists = [port]
    misses = []

    # EXPECTED CHAINS
    # scan_in bit: [hierarchical flop name, ...]
    chains = {}
    port_flops = scan_flops(port)
    width = port_width(port, "lb_port", "scan_in")
    listed = set()
    for bit in range(width):
        if bit not in port_chains:
            misses.append(f"partition chain {bit} is not in {args.port_report}")
            continue
        members = port_chains[bit][1]
        for name in members:
            if name not in port_flops:
                misses.append(f"partition chain {bit}: {name} is not a scan flop of the netlist")
            listed.add(name)
    unlisted = port_flops - listed
    if unlisted:
        misses.append(f"{len(unlisted)} partition scan flops are on no chain, first {sorted(unlisted)[0]}")
    if misses:
        return misses

    if level == "lb_port":
        source_text = f"{ROOT / args.port} ({gates.digest(ROOT / args.port)})"
        for bit in range(width):
            chains[bit] = [f"dut.{gates.escaped(name)}" for name in port_chains[bit][1]]
        instance = PORT_INSTANCE
    else:
        top_source = gates.netlist_from(ROOT / args.top, work, "caryatid_lb")
        top = gates.prepare(top_source, work / "caryatid_lb.v", delayed_flops=icarus)
        netlists.append(top)
        source_text = (f"{ROOT / args.top} ({gates.digest(ROOT / args.top)})"
                       f" with {ROOT / args.port} ({gates.digest(ROOT / args.port)})")
        width = port_width(top, "caryatid_lb", "scan_in")
        for partition in range(PARTITIONS):
            for chain in range(PORT_CHAINS):
                chains[PORT_CHAINS * partition + chain] = [
                    f"dut.u_port{partition}.{gates.escaped(name)}" for name in port_chains[chain][1]]
        top_report = ROOT / args.top_report
        top_chains = read_report(top_report) if top_report.is_file() else {}
        top_flops = scan_flops(top)
        listed = set()
        for bit in range(PARTITIONS * PORT_CHAINS, width):
            if bit not in top_chains:
                misses.append(f"top chain {bit} is not in {args.top_report}")
                continue
            for name in top_chains[bit][1]:
                if name not in top_flops:
                    misses.append(f"top chain {bit}: {name} is not a scan flop of the netlist")
                listed.add(name)
            chains[bit] = [f"dut.{gates.escaped(name)}" for name in top_chains[bit][1]]
        unlisted = top_flops - listed
        if unlisted:
            misses.append(f"{len(unlisted)} top scan flops are on no chain, first {sorted(unlisted)[0]}")
        ports = []
        for index in range(PARTITIONS):
            ports.append(f"    .clk_pix{index} (clk_fast), .rst_pix{index}_n (1'b1), .cam{index}_valid (1'b0),"
                         f" .win{index}_ready (1'b1),")
        instance = TOP_INSTANCE.format(ports="\n".join(ports))
    print(f"scan_shift: {level} on {source_text}, {simulator}")

    # PATTERNS
    longest = max(len(members) for members in chains.values())
    total = longest + EXTRA_BITS
    generator = random.Random(args.seed)
    sent = {bit: [generator.randint(0, 1) for _ in range(total)] for bit in range(width)}
    patterns = work / "patterns.mem"
    with open(patterns, "w") as handle:
        for t in range(total):
            handle.write("".join(str(sent[bit][t]) for bit in reversed(range(width))) + "\n")

    # BENCH
    # Flop by flop, only the level's own chains are read back, since the partition's are read at its level.
    own = range(width) if level == "lb_port" else range(PARTITIONS * PORT_CHAINS, width)
    snapshot_lines = []
    order = []
    for bit in sorted(set(chains) & set(own)):
        for position, path in enumerate(chains[bit]):
            snapshot_lines.append(f'      $fwrite(snapshot, "%b\\n", {path}.QN);')
            order.append((bit, position, path))
    bench = work / "scan_shift_tb.v"
    bench.write_text(BENCH.format(top=width - 1, width=width, last=total - 1, instance=instance,
                                  patterns=patterns, trace=work / "trace.txt", snapshot=work / "snapshot.txt",
                                  snapshot_lines="\n".join(snapshot_lines), snapshots=SNAPSHOTS))
    for stale in ("trace.txt", "snapshot.txt"):
        (work / stale).unlink(missing_ok=True)
    sources = [str(bench)] + [str(path) for path in netlists] + [str(gates.SRAM_MODEL)]
    if icarus:
        gates.need_tool("iverilog")
        gates.need_tool("vvp")
        wrappers = gates.flop_wrappers(netlists, work / "flop_wrappers.v")
        simulation = work / "scan_shift.vvp"
        gates.run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", str(wrappers)]
                  + sources + gates.kit_models(), work / "compile.log", args.timeout)
        gates.run(["vvp", "-n", str(simulation)], work / "run.log", args.timeout)
    else:
        verilator = gates.need_tool("verilator")
        models = gates.liberty_models(work)
        gates.run([verilator, "--binary", "--timing", "-j", "4", "--no-sched-zero-delay",
                   "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0", "--top-module", "scan_shift_tb",
                   "-Mdir", str(work / "obj"), "-o", "scan_shift"] + sources + [str(models)],
                  work / "compile.log", args.timeout)
        gates.run([str(work / "obj" / "scan_shift"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
                  work / "run.log", args.timeout)

    # OUTPUTS
    trace = (work / "trace.txt").read_text().split()
    if len(trace) != total:
        raise Miss(f"trace has {len(trace)} of {total} cycles")
    for bit in range(width):
        if bit not in chains:
            continue
        seen = [row[width - 1 - bit] for row in trace]
        miss = judge(bit, len(chains[bit]), sent[bit], seen, total)
        if miss:
            misses.append(miss)

    # FLOP BY FLOP
    snapshot = (work / "snapshot.txt").read_text().split()
    if len(snapshot) != SNAPSHOTS * len(order):
        raise Miss(f"snapshot has {len(snapshot)} of {SNAPSHOTS * len(order)} flop values")
    first_wrong = {}
    for index in range(SNAPSHOTS):
        last_edge = total - SNAPSHOTS + index
        values = snapshot[index * len(order):(index + 1) * len(order)]
        for (bit, position, path), value in zip(order, values):
            expected = str(sent[bit][last_edge - position] ^ ((position + 1) % 2))
            if value != expected and (bit not in first_wrong or position < first_wrong[bit][0]):
                first_wrong[bit] = (position, path, value, expected, last_edge)
    for bit, (position, path, value, expected, last_edge) in sorted(first_wrong.items()):
        misses.append(f"chain {bit}: first wrong flop at position {position} ({display(path)}),"
                      f" holds {value} after edge {last_edge}, expected {expected}")

    lengths = ", ".join(f"{bit}:{len(chains[bit])}" for bit in sorted(chains))
    print(f"scan_shift: {level}: {len(chains)} chains (bit:flops {lengths}), {total} shift cycles,"
          f" {time.time() - started:.0f} s")
    return misses


if __name__ == "__main__":
    sys.exit(gates.exit_on_miss(main)())
