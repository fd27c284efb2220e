#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build"
SCRATCH = BUILD / "checks" / "vt"
LEVELS = ("lb_port", "caryatid_lb")
STAGES = ("eco2", "eco", "route", "groute", "cts", "place")
SLVT_LIMIT_PCT = 35.0
TIMEOUT = 900

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

COUNT_SCRIPT = """read_db $::env(DATABASE)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  dict incr counts "[$master getName] [$master getType]"
}
dict for {key count} $counts {
  puts "master $key $count"
}
puts "count complete"
"""


class Miss(Exception):
    pass


def database_of(level):
    """The newest database of a level, the final one included."""
    found = [BUILD / level / "final" / f"{level}.odb"] + [BUILD / level / f"{stage}.odb" for stage in STAGES]
    found = [database for database in found if database.is_file()]
    if not found:
        raise Miss(f"{level}: no final, routed, clock tree or placed database under {BUILD / level}")
    return max(found, key=lambda database: database.stat().st_mtime)


def masters(database):
    """{(master, type): instances} of a database, read by OpenROAD."""
    if not database.is_file():
        raise Miss(f"no database at {database}")
    SCRATCH.mkdir(parents=True, exist_ok=True)
    script = SCRATCH / "count.tcl"
    script.write_text(COUNT_SCRIPT)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                capture_output=True, text=True, timeout=TIMEOUT,
                                env={**os.environ, "DATABASE": str(database)})
    except subprocess.TimeoutExpired:
        raise Miss(f"openroad timed out after {TIMEOUT} s on {database}")
    except FileNotFoundError:
        raise Miss("no openroad on PATH")
    if result.returncode != 0 or "count complete" not in result.stdout:
        raise Miss(f"openroad could not count {database}: {(result.stderr or result.stdout).strip()[-300:]}")
    found = Counter()
    for line in result.stdout.splitlines():
        if line.startswith("master "):
            fields = line.split()
            if len(fields) != 4 or not fields[3].isdigit():
                raise Miss(f"cannot read '{line}'")
            found[fields[1], fields[2]] += int(fields[3])
    return found


def shares(found):
    """Cells per flavour; taps, fill, end caps and macros are left out."""
    flavours = Counter()
    for (master, kind), count in found.items():
        if kind in PHYSICAL_TYPES or kind.startswith("BLOCK") or kind == "PAD":
            continue
        match = FLAVOUR.search(master)
        if match is None:
            raise Miss(f"{master} ({kind}) has no threshold flavour suffix")
        flavours[FLAVOURS[match.group(1)]] += count
    if not flavours:
        raise Miss("no standard cells found")
    return flavours


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells at each level.")
    parser.add_argument("--database", action="append", default=[], metavar="LEVEL=ODB",
                        help="database of a level instead of its latest")
    arguments = parser.parse_args()

    chosen = {}
    for item in arguments.database:
        level, _, path = item.partition("=")
        if level not in LEVELS or not path:
            print(f"FAIL cannot read --database {item}: expected LEVEL=ODB with LEVEL in {', '.join(LEVELS)}")
            return 1
        chosen[level] = Path(path)

    good = True
    print(f"{'level':12} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT_%':>7}  database")
    for level in LEVELS:
        try:
            database = chosen.get(level) or database_of(level)
            flavours = shares(masters(database))
        except Miss as miss:
            print(f"{level:12} FAIL {miss}")
            good = False
            continue
        total = sum(flavours.values())
        share = 100.0 * flavours["SLVT"] / total
        verdict = "pass" if share <= SLVT_LIMIT_PCT else f"FAIL over {SLVT_LIMIT_PCT:.0f}%"
        good &= share <= SLVT_LIMIT_PCT
        print(f"{level:12} {total:8} {flavours['SLVT']:7} {flavours['LVT']:7} {flavours['RVT']:7} "
              f"{share:7.1f}  {database.relative_to(ROOT) if database.is_relative_to(ROOT) else database} {verdict}")
    print(f"SLVT share {'PASS' if good else 'FAIL'}")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
