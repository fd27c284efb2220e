#!/usr/bin/env python3
import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat_timing as flat
from flat_timing import Miss

MODES = ("full", "park")
CORNERS = ("ss", "ff")
CORE_CLOCKS = {"full": "clk_isp", "park": "clk_park"}
PORTS = 8

# LIMITS IN PS
CORE_INSERTION = 595.0
CORE_SKEW = 100.0
PIXEL_INSERTION = 350.0
PIXEL_SKEW = 80.0

CLOCK_LINE = re.compile(r"clock (\w+) (\w+) (\w+) (\w+) sinks (\d+) unreached (\d+) "
                        r"min (\S+) max (\S+) skew (\S+) srams (\d+)(?: sram_min \S+ sram_max \S+ sram_offset (\S+))?")


def roots(mode, flat_design):
    core = CORE_CLOCKS[mode]
    if not flat_design:
        return [("core", core, "clk_core", None, CORE_SKEW), ("pixel", "clk_pix", "u_pix_mux.u_ao/Y", PIXEL_INSERTION, PIXEL_SKEW)]
    found = [("core", core, "u_clock_root.u_scan_mux.u_ao/Y", CORE_INSERTION, CORE_SKEW)]
    for port in range(PORTS):
        found.append((f"pixel{port}", f"clk_pix{port}", f"u_port{port}/u_pix_mux.u_ao/Y", PIXEL_INSERTION, PIXEL_SKEW))
    return found


def partition_session(mode, corner, database, spef, config):
    """OpenROAD on the partition's own database; its figures leave out the top's share of the core tree."""
    libs = config["SS_LIBS"] if corner == "ss" else config["FF_LIBS"]
    wires = (f"read_spef {spef}\n" if spef else
             f"source {config['PLATFORM_DIR'][0]}/setRC.tcl\n"
             f"set_wire_rc -clock -layer {config['CTS_WIRE_LAYER'][0]}\n"
             "estimate_parasitics -placement\n")
    script = flat.SCRATCH / f"port_{mode}_{corner}_clocks.tcl"
    script.write_text(
        f"read_db {database}\n"
        "suppress_message STA 1212\n"
        f"foreach lib {{{' '.join(libs)}}} {{ read_liberty $lib }}\n"
        + wires +
        "set ::clock_tree_built 1\n"
        f"read_sdc constraints/lb_port.{mode}.sdc\n"
        "source verify/clock_skew.tcl\n"
        "puts \"session complete\"\n")
    clock_roots = " ".join(" ".join(root[:3]) for root in roots(mode, False))
    env = dict(os.environ, MODE=mode, CORNER=corner, CLOCK_ROOTS=clock_roots, SRAM_NAME=config["SRAM_NAME"][0])
    log = flat.SCRATCH / f"port_{mode}_{corner}_clocks.log"
    text = flat.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                    log, flat.SESSION_TIMEOUT, env)
    if "session complete" not in text:
        raise Miss(f"the partition's {mode} {corner} session stopped early, log {log}")
    return text


def flat_session(mode, corner, views, libs, sram):
    clock_roots = " ".join(" ".join(root[:3]) for root in roots(mode, True))
    return flat.session(mode, corner, views, libs, 2, {"CLOCK_ROOTS": clock_roots, "SRAM_NAME": sram})


def judge(text, mode, corner, flat_design):
    """Print one row for each root and return whether every limit is met."""
    found = {}
    for line in text.splitlines():
        match = CLOCK_LINE.fullmatch(line.strip())
        if match and match.group(1) == mode and match.group(2) == corner:
            found[match.group(3)] = match
    good = True
    missing = flat.unannotated(text) if flat_design else 0
    if missing:
        print(f"{mode:5} {corner:3} FAIL parasitics missing on {missing} drivers")
        good = False
    for label, clock, root, insertion_limit, skew_limit in roots(mode, flat_design):
        match = found.get(label)
        if match is None:
            print(f"{mode:5} {corner:3} {label:8} FAIL no figures for {root}")
            good = False
            continue
        sinks, unreached = int(match.group(5)), int(match.group(6))
        high, skew = float(match.group(8)), float(match.group(9))
        offset = match.group(11) or "-"
        misses = []
        if insertion_limit is not None and high > insertion_limit:
            misses.append(f"insertion over {insertion_limit:.0f}")
        if skew > skew_limit:
            misses.append(f"skew over {skew_limit:.0f}")
        if unreached:
            misses.append(f"{unreached} sinks without {clock}")
        good &= not misses
        limits = f"{insertion_limit:.0f}/{skew_limit:.0f}" if insertion_limit else f"-/{skew_limit:.0f}"
        print(f"{mode:5} {corner:3} {label:8} {sinks:6} {high:8.1f} {skew:7.1f} {offset:>8} {limits:>8} "
              + (", ".join(misses) if misses else "pass"))
    return good


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew from the scan mux outputs.")
    parser.add_argument("level", choices=("lb_port", "caryatid_lb"),
                        help="lb_port: the partition alone; caryatid_lb: the top with every partition, flat")
    parser.add_argument("--database", type=Path, help="database of the level instead of its latest")
    parser.add_argument("--port", type=Path, help="partition database for the flat run")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, two threads each")
    arguments = parser.parse_args()
    flat_design = arguments.level == "caryatid_lb"

    try:
        config = flat.settings(["SS_LIBS", "FF_LIBS", "SRAM_LIB", "SRAM_NAME", "TAP_CELL", "FILL_CELLS",
                                "PLATFORM_DIR", "CTS_WIRE_LAYER"])
        flat.SCRATCH.mkdir(parents=True, exist_ok=True)
        if flat_design:
            top = arguments.database
            if top is None and not (flat.BUILD / "caryatid_lb" / "final" / "caryatid_lb.v").is_file():
                top = flat.latest_database("caryatid_lb")
            if top is not None and top.name == "place.odb":
                raise Miss(f"the top has no clock tree yet ({top})")
            views, libs = flat.flat_inputs(top, arguments.port)
            print(f"caryatid_lb: {views['caryatid_lb'][2]}\nlb_port: {views['lb_port'][2]}")
            task = lambda mode, corner: flat_session(mode, corner, views, libs, config["SRAM_NAME"][0])
        else:
            final = flat.BUILD / "lb_port" / "final" / "lb_port"
            spef = None
            if arguments.database:
                database = flat.need(arguments.database, "partition database")
            elif final.with_suffix(".odb").is_file() and final.with_suffix(".spef").is_file():
                database, spef = final.with_suffix(".odb"), final.with_suffix(".spef")
            else:
                database = flat.latest_database("lb_port")
            print(f"lb_port: {database}, " + ("extracted parasitics" if spef else "estimated wires"))
            task = lambda mode, corner: partition_session(mode, corner, database, spef, config)
    except Miss as miss:
        print(f"FAIL clock check cannot run: {miss}")
        return 1

    pairs = [(mode, corner) for mode in MODES for corner in CORNERS]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pair: pool.submit(task, *pair) for pair in pairs}

    good = True
    print("figures in ps from each root: insertion is the latest sink, sram offset the SRAM mean less the register mean")
    print(f"{'mode':5} {'cnr':3} {'root':8} {'sinks':>6} {'insert':>8} {'skew':>7} {'sram_off':>8} {'limits':>8}")
    for (mode, corner), future in futures.items():
        try:
            good &= judge(future.result(), mode, corner, flat_design)
        except Miss as miss:
            print(f"{mode:5} {corner:3} FAIL {miss}")
            good = False
    print(f"clock check {arguments.level} {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
