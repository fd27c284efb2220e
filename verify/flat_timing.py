#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SCRATCH = BUILD / "checks" / "flat"
STAGES = ("eco2", "eco", "route", "groute", "cts", "place")
MODES = ("full", "park", "shift")
CORNERS = ("ss", "ff")
SESSION_TIMEOUT = 3600


class Miss(Exception):
    pass


def settings(names):
    """Flow settings as lists, read from the Makefile so that library lists are kept in one place."""
    rule = "settings:\n" + "".join(f"\t@echo '{name}=$({name})'\n" for name in names)
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "Makefile", "-f", "-", "settings"],
                            input=rule, text=True, capture_output=True, cwd=ROOT)
    if result.returncode != 0:
        raise Miss(f"make could not give the flow settings: {result.stderr.strip()}")
    values = dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)
    found = {name: values.get(name, "").split() for name in names}
    empty = [name for name, value in found.items() if not value]
    if empty:
        raise Miss(f"no value for {' '.join(empty)} in the flow settings")
    return found


def need(path, what):
    path = Path(path)
    if not path.is_file():
        raise Miss(f"no {what} at {path}")
    return path


def run(command, log, timeout, env=None):
    # With both levels' final files the scratch folder has not been made yet.
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT, env=env)
        except subprocess.TimeoutExpired:
            raise Miss(f"{command[0]} timed out after {timeout} s, log {log}")
    if result.returncode != 0:
        raise Miss(f"{command[0]} exited {result.returncode}, log {log}")
    return Path(log).read_text(errors="replace")


def shown(path):
    path = Path(path)
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def latest_database(level):
    """The newest database of a level's stages, so that a stage left over from an earlier run is passed over."""
    found = [BUILD / level / f"{stage}.odb" for stage in STAGES]
    found = [database for database in found if database.is_file()]
    if not found:
        raise Miss(f"{level}: no final netlist and no database of {', '.join(STAGES)}")
    return max(found, key=lambda database: database.stat().st_mtime)


def final_views(level):
    """The final netlist and SPEF of a level, or None while they are missing or older than a stage database."""
    final = BUILD / level / "final" / level
    netlist, spef = final.with_suffix(".v"), final.with_suffix(".spef")
    if not (netlist.is_file() and spef.is_file()):
        return None
    try:
        newest = latest_database(level)
    except Miss:
        return netlist, spef
    if min(netlist.stat().st_mtime, spef.stat().st_mtime) < newest.stat().st_mtime:
        print(f"{level}: final files are older than {shown(newest)}, so they are not used")
        return None
    return netlist, spef


def level_views(level, database, config):
    """Netlist, parasitics and their origin for a level: the final files, or else written from a database."""
    final = None if database else final_views(level)
    if final:
        return *final, "final netlist, extracted parasitics"

    database = need(database, f"{level} database") if database else latest_database(level)
    SCRATCH.mkdir(parents=True, exist_ok=True)
    name = f"{level}_{database.stem}"
    netlist = SCRATCH / f"{name}.v"
    spef = SCRATCH / f"{name}.spef"
    if not (netlist.is_file() and spef.is_file() and netlist.stat().st_mtime > database.stat().st_mtime):
        physical = " ".join(config["TAP_CELL"] + config["FILL_CELLS"])
        script = SCRATCH / f"{name}_views.tcl"
        # Clock wires are estimated on the layer that the tree was sized for, as the flow does.
        script.write_text(
            f"read_db {database}\n"
            f"foreach lib {{{' '.join(config['SS_LIBS'])}}} {{ read_liberty $lib }}\n"
            f"source {config['PLATFORM_DIR'][0]}/setRC.tcl\n"
            f"set_wire_rc -clock -layer {config['CTS_WIRE_LAYER'][0]}\n"
            f"estimate_parasitics -placement -spef_file {spef}\n"
            f"write_verilog -remove_cells {{{physical}}} {netlist}\n")
        run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
            SCRATCH / f"{name}_views.log", SESSION_TIMEOUT)
        need(netlist, f"netlist written from {database}")
        need(spef, f"parasitics estimated on {database}")
    return netlist, spef, f"estimated wires (placement) on {shown(database)}"


def flat_inputs(top_database=None, port_database=None):
    config = settings(["SS_LIBS", "FF_LIBS", "SRAM_LIB", "TAP_CELL", "FILL_CELLS", "PLATFORM_DIR",
                       "CTS_WIRE_LAYER"])
    for lib in config["SS_LIBS"] + config["FF_LIBS"] + config["SRAM_LIB"]:
        need(ROOT / lib, "Liberty file (make unpacks the platform's under build/flow/lib)")
    views = {level: level_views(level, database, config)
             for level, database in (("caryatid_lb", top_database), ("lb_port", port_database))}
    libs = {"ss": config["SS_LIBS"] + config["SRAM_LIB"], "ff": config["FF_LIBS"] + config["SRAM_LIB"]}
    return views, libs


def session(mode, corner, views, libs, threads, extra_env=None):
    """One OpenSTA session of the flat design at one mode and corner; returns its log."""
    env = dict(os.environ, MODE=mode, CORNER=corner,
               CORNER_LIBS=" ".join(libs[corner]),
               TOP_NETLIST=str(views["caryatid_lb"][0]), TOP_SPEF=str(views["caryatid_lb"][1]),
               PORT_NETLIST=str(views["lb_port"][0]), PORT_SPEF=str(views["lb_port"][1]),
               **(extra_env or {}))
    log = SCRATCH / f"{mode}_{corner}{'_clocks' if extra_env else ''}.log"
    text = run(["sta", "-no_splash", "-threads", str(threads), "-exit", "verify/flat_timing.tcl"], log, SESSION_TIMEOUT, env)
    if "session complete" not in text:
        raise Miss(f"the {mode} {corner} session stopped early, log {log}")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise Miss(f"the {mode} {corner} session reported {errors[0]}, log {log}")
    return text


def unannotated(text):
    """A note on the drivers that the session found without parasitics, in full or in part, or None."""
    counts = re.findall(r"^Found (\d+) (?:unannotated|partially unannotated) drivers", text, re.M)
    if len(counts) != 2:
        raise Miss("no parasitic annotation report in the session's log")
    total = sum(int(count) for count in counts)
    if not total:
        return None
    drivers = re.findall(r"^ (\S+)$", text.split("Found ", 1)[1], re.M)
    return f"parasitics missing on {total} drivers ({', '.join(drivers[:3])} ...)"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of caryatid_lb with every copy of lb_port.")
    parser.add_argument("--top", type=Path, help="top database instead of the final netlist")
    parser.add_argument("--port", type=Path, help="partition database instead of the final netlist")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, two threads each")
    arguments = parser.parse_args()

    try:
        views, libs = flat_inputs(arguments.top, arguments.port)
    except Miss as miss:
        print(f"FAIL flat timing cannot run: {miss}")
        return 1
    for level, (netlist, spef, origin) in views.items():
        print(f"{level}: {origin}\n  netlist {shown(netlist)}\n  parasitics {shown(spef)}")

    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pair: pool.submit(session, *pair, views, libs, 2) for pair in pairs}

    failed = False
    print(f"{'mode':6} {'corner':6} {'check':6} {'WNS_ps':>9} {'TNS_ps':>11}")
    for (mode, corner), future in futures.items():
        try:
            text = future.result()
            missing = unannotated(text)
        except Miss as miss:
            print(f"{mode:6} {corner:6} FAIL {miss}")
            failed = True
            continue
        if missing:
            print(f"{mode:6} {corner:6} FAIL {missing}")
            failed = True
        expected = ("setup", "hold") if corner == "ss" else ("hold",)
        found = {}
        for line in text.splitlines():
            match = re.fullmatch(rf"timing {mode} {corner} (setup|hold) wns (\S+) tns (\S+)", line.strip())
            if match:
                found[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        for check in expected:
            if check not in found:
                print(f"{mode:6} {corner:6} {check:6} FAIL no result in {SCRATCH / f'{mode}_{corner}.log'}")
                failed = True
                continue
            worst, total = found[check]
            # OpenSTA gives an infinite slack when no path of the kind is constrained.
            if abs(worst) > 1e9:
                print(f"{mode:6} {corner:6} {check:6} FAIL no {check} path timed")
                failed = True
                continue
            verdict = "pass" if worst >= 0 else "FAIL"
            failed |= worst < 0
            print(f"{mode:6} {corner:6} {check:6} {worst:9.1f} {total:11.1f} {verdict}")

    estimated = [level for level, view in views.items() if not view[2].startswith("final")]
    if estimated:
        print(f"figures of {' and '.join(estimated)} rest on estimated wires, not on extracted parasitics")
    print("flat timing FAIL" if failed else "flat timing PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
