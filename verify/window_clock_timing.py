#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import Miss, need, run, settings, shown, unannotated

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
MODES = ("full", "park")
CORNERS = ("ss", "ff")
PORTS = range(8)
SESSION_TIMEOUT = 3600

NUMBER = r"(-?\d+\.\d|-?[Ii]nf)"
LINES = {
    "period": re.compile(rf"window (\w+) (\w+) period {NUMBER} budget {NUMBER}"),
    "mean": re.compile(rf"window (\w+) (\w+) mean_arrival {NUMBER}"),
    "slack": re.compile(rf"window (\w+) (\w+) port (\d) (budget|window|bare) (output|ready) (setup|hold) "
                        rf"slack {NUMBER} endpoint (\S+)"),
    "clock": re.compile(rf"window (\w+) (\w+) port (\d) clock (early|late) arrival {NUMBER}"),
}


def netlist_hash(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def session(mode, corner, files, libs, threads, scratch):
    env = dict(os.environ, MODE=mode, CORNER=corner, CORNER_LIBS=" ".join(libs[corner]),
               TOP_NETLIST=str(files["top_netlist"]), TOP_SPEF=str(files["top_spef"]),
               PORT_NETLIST=str(files["port_netlist"]), PORT_SPEF=str(files["port_spef"]))
    log = scratch / f"{mode}_{corner}.log"
    text = run(["sta", "-no_splash", "-threads", str(threads), "-exit", "verify/window_clock_timing.tcl"],
               log, SESSION_TIMEOUT, env)
    if "session complete" not in text:
        raise Miss(f"the {mode} {corner} session stopped early, log {shown(log)}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise Miss(f"the {mode} {corner} session reported {errors[0]}, log {shown(log)}")
    return text, log


def figures(mode, corner, text, log):
    """The session's figures by key; every line of the session's own report must parse, and once."""
    found = {}
    for line in text.splitlines():
        if not line.startswith("window "):
            continue
        for kind, pattern in LINES.items():
            match = pattern.fullmatch(line.strip())
            if match:
                break
        else:
            raise Miss(f"unparsed line in {shown(log)}: {line.strip()}")
        if match.group(1) != mode or match.group(2) != corner:
            raise Miss(f"line of another session in {shown(log)}: {line.strip()}")
        values = match.groups()[2:]
        if kind == "period":
            key, value = ("period",), (float(values[0]), float(values[1]))
        elif kind == "mean":
            key, value = ("mean",), float(values[0])
        elif kind == "slack":
            port, reference, direction, check, slack, endpoint = values
            key, value = (int(port), reference, direction, check), (float(slack), endpoint)
        else:
            port, edge, arrival = values
            key, value = (int(port), "clock", edge), float(arrival)
        if key in found:
            raise Miss(f"{' '.join(map(str, key))} given twice in {shown(log)}")
        found[key] = value

    expected = [("period",), ("mean",)]
    for port in PORTS:
        expected += [(port, "clock", edge) for edge in ("early", "late")]
        expected += [(port, reference, direction, check)
                     for reference in ("budget", "window", "bare")
                     for direction in ("output", "ready")
                     for check in ("setup", "hold")]
    missing = [key for key in expected if key not in found]
    if missing:
        raise Miss(f"no {' '.join(map(str, missing[0]))} in {shown(log)} ({len(missing)} figures missing)")
    # OpenSTA gives an infinite slack when no path of the kind is constrained.
    untimed = [key for key, value in found.items() if len(key) == 4 and abs(value[0]) > 1e9]
    if untimed:
        raise Miss(f"no path timed for {' '.join(map(str, untimed[0]))} in {shown(log)}")
    return found


def rows(found):
    """One row a port and its verdict against the window budget, counted from the forwarded clock."""
    period, budget = found[("period",)]
    table = []
    for port in PORTS:
        def slack(reference, direction, check):
            return found[(port, reference, direction, check)][0]

        row = {
            "clock_early": found[(port, "clock", "early")],
            "clock_late": found[(port, "clock", "late")],
            "latest": period - slack("bare", "output", "setup"),
            "earliest": slack("bare", "output", "hold"),
            "output_setup": slack("window", "output", "setup") - budget,
            "output_hold": slack("window", "output", "hold"),
            "budget_output_setup": slack("budget", "output", "setup"),
            "budget_output_hold": slack("budget", "output", "hold"),
            "ready_by": slack("bare", "ready", "setup"),
            "ready_until": -slack("bare", "ready", "hold"),
            "ready_setup": slack("window", "ready", "setup") - budget,
            "ready_hold": slack("window", "ready", "hold"),
            "budget_ready_setup": slack("budget", "ready", "setup"),
            "budget_ready_hold": slack("budget", "ready", "hold"),
        }
        judged = ("output_setup", "output_hold", "ready_setup", "ready_hold")
        row["misses"] = [name for name in judged if row[name] < 0]
        table.append((port, row))
    return table


def main():
    parser = argparse.ArgumentParser(description="Window ports of caryatid_lb against the forwarded win<i>_clk.")
    parser.add_argument("--top-netlist", type=Path, default=BUILD / "caryatid_lb/final/caryatid_lb.v")
    parser.add_argument("--top-spef", type=Path, default=BUILD / "caryatid_lb/final/caryatid_lb.spef")
    parser.add_argument("--port-netlist", type=Path, default=BUILD / "lb_port/final/lb_port.v")
    parser.add_argument("--port-spef", type=Path, default=BUILD / "lb_port/final/lb_port.spef")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads a session")
    parser.add_argument("--out", type=Path, default=BUILD / "checks" / "window", help="folder for the logs")
    arguments = parser.parse_args()

    try:
        files = {name: need(getattr(arguments, name).absolute(), name.replace("_", " "))
                 for name in ("top_netlist", "top_spef", "port_netlist", "port_spef")}
        config = settings(["SS_LIBS", "FF_LIBS", "SRAM_LIB"])
        for lib in config["SS_LIBS"] + config["FF_LIBS"] + config["SRAM_LIB"]:
            need(ROOT / lib, "Liberty file (make unpacks the platform's under build/flow/lib)")
    except Miss as miss:
        print(f"FAIL window clock timing cannot run: {miss}")
        return 1
    libs = {"ss": config["SS_LIBS"] + config["SRAM_LIB"], "ff": config["FF_LIBS"] + config["SRAM_LIB"]}
    for name, path in files.items():
        extra = f" ({netlist_hash(path)})" if name.endswith("netlist") else ""
        print(f"{name.replace('_', ' ')}: {shown(path)}{extra}")

    scratch = arguments.out.absolute()
    scratch.mkdir(parents=True, exist_ok=True)
    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pair: pool.submit(session, *pair, files, libs, arguments.threads, scratch) for pair in pairs}

    failed = False
    print("Times in ps after the win<i>_clk edge at the pin; margins against the 40% budget, after uncertainty.")
    print(f"{'mode':5} {'cnr':3} {'port':4} {'clk_early':>9} {'clk_late':>8} "
          f"{'latest':>7} {'earliest':>8} {'out_setup':>9} {'out_hold':>8} {'bud_setup':>9} {'bud_hold':>8} "
          f"{'ready_by':>8} {'rdy_until':>9} {'rdy_setup':>9} {'rdy_hold':>8} {'bud_setup':>9} {'bud_hold':>8}")
    for (mode, corner), future in futures.items():
        try:
            text, log = future.result()
            missing = unannotated(text)
            found = figures(mode, corner, text, log)
        except Miss as miss:
            print(f"{mode:5} {corner:3} FAIL {miss}")
            failed = True
            continue
        if missing:
            print(f"{mode:5} {corner:3} FAIL {missing}")
            failed = True
        period, budget = found[("period",)]
        print(f"{mode:5} {corner:3} period {period:.1f}, budget {budget:.1f}, "
              f"mean register arrival {found[('mean',)]:.1f}")
        for port, row in rows(found):
            verdict = "FAIL " + ",".join(row["misses"]) if row["misses"] else "pass"
            failed |= bool(row["misses"])
            print(f"{mode:5} {corner:3} {port:4} {row['clock_early']:9.1f} {row['clock_late']:8.1f} "
                  f"{row['latest']:7.1f} {row['earliest']:8.1f} {row['output_setup']:9.1f} {row['output_hold']:8.1f} "
                  f"{row['budget_output_setup']:9.1f} {row['budget_output_hold']:8.1f} "
                  f"{row['ready_by']:8.1f} {row['ready_until']:9.1f} {row['ready_setup']:9.1f} {row['ready_hold']:8.1f} "
                  f"{row['budget_ready_setup']:9.1f} {row['budget_ready_hold']:8.1f} {verdict}")

    print("window clock timing FAIL" if failed else "window clock timing PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
