#!/usr/bin/env python3
import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import flat_timing as flat
from flat_timing import Miss

MODES = ("full", "park", "shift")
CORNERS = ("ss", "ff")
PORTS = 8

# Clocks of the core and pixel roots by mode, flat and in the partition alone.
FLAT_CLOCKS = {"full": ("clk_isp", "clk_pix"), "park": ("clk_park", "clk_pix"), "shift": ("clk_scan", "clk_scan")}
PORT_CLOCKS = {"full": ("clk_isp", "clk_pix"), "park": ("clk_park", "clk_pix"), "shift": ("clk_scan_core", "clk_scan")}

# LIMITS IN PS
CORE_INSERTION = 595.0
CORE_SKEW = 100.0
PIXEL_INSERTION = 350.0
PIXEL_SKEW = 80.0

CLOCK_LINE = re.compile(r"clock (\w+) (\w+) (\w+) (\w+) sinks (\d+) unreached (\d+) "
                        r"min (\S+) max (\S+) skew (\S+) srams (\d+)(?: sram_min \S+ sram_max \S+ sram_offset (\S+))?")
SLEW_LINE = re.compile(r"slew (\w+) (\w+) pins (\d+) over (\d+) worst (\S+) at (\S+)")


def roots(mode, flat_design):
    """Label, clock, root pin, insertion limit and skew limit of each tree; SHIFT has no limits."""
    core, pixel = (FLAT_CLOCKS if flat_design else PORT_CLOCKS)[mode]
    if flat_design:
        found = [("core", core, "u_clock_root.u_scan_mux.u_ao/Y", CORE_INSERTION, CORE_SKEW)]
        for port in range(PORTS):
            clock = pixel if mode == "shift" else f"{pixel}{port}"
            found.append((f"pixel{port}", clock, f"u_port{port}/u_pix_mux.u_ao/Y", PIXEL_INSERTION, PIXEL_SKEW))
    else:
        found = [("core", core, "clk_core", None, CORE_SKEW), ("pixel", pixel, "u_pix_mux.u_ao/Y", PIXEL_INSERTION, PIXEL_SKEW)]
    if mode == "shift":
        found = [(label, clock, root, None, None) for label, clock, root, _, _ in found]
    return found


def slew_limit(levels, mode):
    """The tightest clock-path slew limit in ps that the mode's SDCs set, and the files read for it."""
    pending = [flat.ROOT / "constraints" / f"{level}.{mode}.sdc" for level in levels]
    read, limits = [], []
    while pending:
        path = flat.need(pending.pop(0), "SDC")
        read.append(flat.shown(path))
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["source"] and len(words) == 2 and words[1].startswith("constraints/"):
                pending.append(flat.ROOT / words[1])
            if "set_max_transition" not in line or line.lstrip().startswith("#") or "-data_path" in words:
                continue
            values = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
            if words[0] != "set_max_transition" or len(values) != 1 or \
               not re.search(r"\[(current_design|all_clocks|get_clocks [^]]+)\]", line):
                raise Miss(f"cannot read '{line.strip()}' in {flat.shown(path)}")
            limits.append(float(values[0]))
    return (min(limits) if limits else None), read


def partition_session(mode, corner, database, spef, config, slew):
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
        # As in the flat sessions (verify/flat_timing.tcl): OpenSTA passes no rising edge through an ICG
        # whose SE is held at 1, and SHIFT holds scan_en at 1, so the tree is measured with scan_en free.
        + ("unset_case_analysis [get_ports scan_en]\nsta::worst_slack_cmd max\n" if mode == "shift" else "")
        + "source verify/clock_skew.tcl\n"
        "puts \"session complete\"\n")
    clock_roots = " ".join(" ".join(root[:3]) for root in roots(mode, False))
    env = dict(os.environ, MODE=mode, CORNER=corner, CLOCK_ROOTS=clock_roots, SRAM_NAME=config["SRAM_NAME"][0],
               **({"CLOCK_SLEW_LIMIT": str(slew)} if slew else {}))
    log = flat.SCRATCH / f"port_{mode}_{corner}_clocks.log"
    text = flat.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                    log, flat.SESSION_TIMEOUT, env)
    if "session complete" not in text:
        raise Miss(f"the partition's {mode} {corner} session stopped early, log {log}")
    return text


def flat_session(mode, corner, views, libs, sram, slew):
    clock_roots = " ".join(" ".join(root[:3]) for root in roots(mode, True))
    return flat.session(mode, corner, views, libs, 2, {"CLOCK_ROOTS": clock_roots, "SRAM_NAME": sram,
                                                       **({"CLOCK_SLEW_LIMIT": str(slew)} if slew else {})})


def judge(text, mode, corner, flat_design, slew):
    """Print one row for each root and one for the clock-path slew; return whether every limit is met."""
    found = {}
    for line in text.splitlines():
        match = CLOCK_LINE.fullmatch(line.strip())
        if match and match.group(1) == mode and match.group(2) == corner:
            found[match.group(3)] = match
    good = True
    missing = flat.unannotated(text) if flat_design else None
    if missing:
        print(f"{mode:5} {corner:3} FAIL {missing}")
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
        if skew_limit is not None and skew > skew_limit:
            misses.append(f"skew over {skew_limit:.0f}")
        if unreached:
            misses.append(f"{unreached} sinks without {clock}")
        good &= not misses
        limits = "/".join(f"{limit:.0f}" if limit else "-" for limit in (insertion_limit, skew_limit))
        print(f"{mode:5} {corner:3} {label:8} {sinks:6} {high:8.1f} {skew:7.1f} {offset:>8} {limits:>8} "
              + (", ".join(misses) if misses else "pass" if skew_limit else "no limit"))

    match = next((m for m in map(SLEW_LINE.fullmatch, map(str.strip, text.splitlines()))
                  if m and m.group(1) == mode and m.group(2) == corner), None)
    if match is None:
        print(f"{mode:5} {corner:3} slew     FAIL no clock-path slew figures")
        return False
    pins, over, worst = int(match.group(3)), int(match.group(4)), float(match.group(5))
    if not pins:
        print(f"{mode:5} {corner:3} slew     FAIL no clock pin found")
        return False
    verdict = "no limit" if slew is None else f"{over} pins over {slew:.0f}, FAIL" if over else "pass"
    print(f"{mode:5} {corner:3} slew     {pins:6} pins, worst {worst:.1f} at {match.group(6)}: {verdict}")
    for line in text.splitlines():
        if line.startswith("slew over "):
            print(f"{'':10}{line}")
    return good and (slew is None or over == 0)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew from the scan mux outputs.")
    parser.add_argument("level", choices=("lb_port", "caryatid_lb"),
                        help="lb_port: the partition alone; caryatid_lb: the top with every partition, flat")
    parser.add_argument("--database", type=Path, help="database of the level instead of its latest")
    parser.add_argument("--port", type=Path, help="partition database for the flat run")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, two threads each")
    parser.add_argument("--slew-limit", type=float, help="clock-path slew bound in ps, applied where tighter than the SDC's")
    arguments = parser.parse_args()
    flat_design = arguments.level == "caryatid_lb"

    try:
        config = flat.settings(["SS_LIBS", "FF_LIBS", "SRAM_LIB", "SRAM_NAME", "TAP_CELL", "FILL_CELLS",
                                "PLATFORM_DIR", "CTS_WIRE_LAYER"])
        flat.SCRATCH.mkdir(parents=True, exist_ok=True)
        if flat_design:
            top = arguments.database
            if top is None and not flat.final_views("caryatid_lb"):
                top = flat.latest_database("caryatid_lb")
            if top is not None and top.name == "place.odb":
                raise Miss(f"the top has no clock tree yet ({top})")
            views, libs = flat.flat_inputs(top, arguments.port)
            for level, (netlist, spef, origin) in views.items():
                print(f"{level}: {origin}\n  netlist {flat.shown(netlist)}\n  parasitics {flat.shown(spef)}")
            task = lambda mode, corner, slew: flat_session(mode, corner, views, libs, config["SRAM_NAME"][0], slew)
        else:
            final = None if arguments.database else flat.final_views("lb_port")
            if arguments.database:
                database, spef = flat.need(arguments.database, "partition database"), None
            elif final and final[0].with_suffix(".odb").is_file():
                database, spef = final[0].with_suffix(".odb"), final[1]
            else:
                database, spef = flat.latest_database("lb_port"), None
            print(f"lb_port: {flat.shown(database)}, " + (f"parasitics {flat.shown(spef)}" if spef else "estimated wires"))
            task = lambda mode, corner, slew: partition_session(mode, corner, database, spef, config, slew)

        levels = ("caryatid_lb", "lb_port") if flat_design else ("lb_port",)
        slews = {}
        for mode in arguments.modes:
            limit, read = slew_limit(levels, mode)
            if arguments.slew_limit and (limit is None or arguments.slew_limit < limit):
                limit = arguments.slew_limit
                print(f"clock-path slew in {mode}: limit {limit:.0f} ps from the command line")
            elif limit is None:
                print(f"clock-path slew in {mode}: no set_max_transition in {', '.join(map(str, read))}, so no limit")
            else:
                print(f"clock-path slew in {mode}: limit {limit:.0f} ps from the SDCs")
            slews[mode] = limit
    except Miss as miss:
        print(f"FAIL clock check cannot run: {miss}")
        return 1

    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {pair: pool.submit(task, *pair, slews[pair[0]]) for pair in pairs}

    good = True
    print("figures in ps from each root: insertion is the latest sink, sram offset the SRAM mean less the register mean")
    print(f"{'mode':5} {'cnr':3} {'root':8} {'sinks':>6} {'insert':>8} {'skew':>7} {'sram_off':>8} {'limits':>8}")
    for (mode, corner), future in futures.items():
        try:
            good &= judge(future.result(), mode, corner, flat_design, slews[mode])
        except Miss as miss:
            print(f"{mode:5} {corner:3} FAIL {miss}")
            good = False
    print(f"clock check {arguments.level} {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
