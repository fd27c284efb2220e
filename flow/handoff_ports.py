"""Compares each level's timing models, read with their boundary SDC, with its netlist, port group by port group.

  python3 flow/handoff_ports.py [--tolerance PS] [--table FILE] [--unjudged CHECK:CORNER[:outputs]]...
                                [--netlist-only LEVEL:GROUP]... FOLDER LEVEL_MODE_CORNER...

FOLDER holds NAME_model.txt and NAME_netlist.txt for each NAME, as flow/handoff_ports.tcl writes them. A port
group is the ports of one name without bit index and port number (win<i>_ready, scan_in). The run fails when
a group misses through the model while the netlist meets it, when the model reads more than the tolerance
above the netlist, or when a report is missing, cut short, holds a line it does not parse, or times other
ports or groups than its twin. A check at a corner named unjudged is tabulated only, at every port or, with
':outputs', where the group's worst ports are outputs (a report marks them 'out'), and a group named
netlist-only may be timed through the netlist alone.
"""
import argparse
import re
import sys
from pathlib import Path

CHECKS = ("setup", "hold")
# Output ports of every report read, for checks that are not judged at outputs
OUTPUTS = set()


def group_of(port):
    name = re.sub(r"\[\d+\]$", "", port)
    return re.sub(r"(?<=[a-z])\d+(?=_|$)", "<i>", name)


def read_report(path):
    """{(port, check): slack or None}, or raises ValueError with the reason."""
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    slacks, count = {}, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 5 and fields[4] == "out" and fields[0] == "port":
            OUTPUTS.add(fields[1])
            fields = fields[:4]
        if len(fields) == 4 and fields[0] == "port" and fields[2] in CHECKS:
            try:
                value = None if fields[3] == "none" else float(fields[3])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed slack: {line}") from None
            slacks[(fields[1], fields[2])] = value
        elif len(fields) == 3 and fields[0] == "complete" and fields[2] == "ports" and fields[1].isdigit():
            count = int(fields[1])
        else:
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
    if count is None:
        raise ValueError(f"{path} ends before its last line")
    if not slacks or len(slacks) != 2 * count:
        raise ValueError(f"{path} holds {len(slacks)} slacks for {count} ports")
    return slacks


def worst_by_group(slacks):
    """{(group, check): (slack, port)} over the timed ports, and the set of groups that have any port."""
    worst, groups = {}, set()
    for (port, check), slack in slacks.items():
        group = group_of(port)
        groups.add(group)
        if slack is None:
            continue
        key = (group, check)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, port)
    return worst, groups


def split_name(name):
    """LEVEL, MODE and CORNER of LEVEL_MODE_CORNER; the level may hold underscores."""
    parts = name.split("_")
    if len(parts) < 3:
        raise ValueError(f"{name} is not LEVEL_MODE_CORNER")
    return "_".join(parts[:-2]), parts[-2], parts[-1]


def compare(name, model, netlist, tolerance, unjudged=(), netlist_only=()):
    """Rows of the table and the failures of one level, mode and corner."""
    level, _, corner = split_name(name)
    rows, failures = [], []
    if set(model) != set(netlist):
        only = sorted(set(model) ^ set(netlist))
        failures.append(f"{name}: the model and the netlist time other ports, e.g. {only[0][0]} {only[0][1]}")
        return rows, failures
    model_worst, groups = worst_by_group(model)
    netlist_worst, _ = worst_by_group(netlist)
    for group in sorted(groups):
        for check in CHECKS:
            key = (group, check)
            if key not in model_worst and key not in netlist_worst:
                continue
            if (key in model_worst) != (key in netlist_worst):
                if key in netlist_worst and (level, group) in netlist_only:
                    slack, port = netlist_worst[key]
                    rows.append((name, group, check, None, slack, None, "netlist only", "", port))
                    continue
                side = "model" if key in model_worst else "netlist"
                failures.append(f"{name} {group} {check}: timed through the {side} alone")
                continue
            model_slack, model_port = model_worst[key]
            netlist_slack, netlist_port = netlist_worst[key]
            difference = model_slack - netlist_slack
            if model_slack < 0 <= netlist_slack:
                verdict = "FAIL model misses"
            elif difference > tolerance:
                verdict = "FAIL optimistic"
            else:
                verdict = "ok"
            outputs = all(port in OUTPUTS for port in (model_port, netlist_port))
            if verdict != "ok" and ((check, corner) in unjudged or outputs and (check, corner, "outputs") in unjudged):
                verdict = "not judged"
            elif verdict != "ok":
                failures.append(f"{name} {group} {check}: model {model_slack:+.1f} ps ({model_port}), "
                                f"netlist {netlist_slack:+.1f} ps ({netlist_port}): {verdict[5:]}")
            rows.append((name, group, check, model_slack, netlist_slack, difference, verdict, model_port, netlist_port))
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tolerance", type=float, default=1.0, help="model slack allowed above the netlist's (ps)")
    parser.add_argument("--table", type=Path, help="file for the table, written whether the run passes or not")
    parser.add_argument("--unjudged", action="append", default=[], metavar="CHECK:CORNER[:outputs]",
                        help="a check at a corner, at every port or at the outputs alone, that is tabulated but never fails")
    parser.add_argument("--netlist-only", action="append", default=[], metavar="LEVEL:GROUP",
                        help="a port group that only the netlist times")
    parser.add_argument("folder", type=Path)
    parser.add_argument("names", nargs="+", help="LEVEL_MODE_CORNER of each pair of reports")
    args = parser.parse_args()

    unjudged = {tuple(item.split(":", 2)) for item in args.unjudged}
    netlist_only = {tuple(item.split(":", 1)) for item in args.netlist_only}
    rows, failures = [], []
    for name in args.names:
        try:
            model = read_report(args.folder / f"{name}_model.txt")
            netlist = read_report(args.folder / f"{name}_netlist.txt")
        except ValueError as error:
            failures.append(f"{name}: {error}")
            continue
        found, failed = compare(name, model, netlist, args.tolerance, unjudged, netlist_only)
        rows += found
        failures += failed

    lines = [f"Model against netlist, worst slack of each port group (ps); tolerance {args.tolerance:.1f} ps",
             f"not judged: {' '.join(sorted(args.unjudged)) or '-'}; netlist only: {' '.join(sorted(args.netlist_only)) or '-'}",
             f"{'view':24} {'group':18} {'check':5} {'model':>9} {'netlist':>9} {'diff':>7}  {'verdict':18} worst port (model, netlist)"]

    def number(value, width):
        return f"{'-':>{width}}" if value is None else f"{value:+{width}.1f}"

    for name, group, check, model_slack, netlist_slack, difference, verdict, model_port, netlist_port in rows:
        ports = model_port if model_port in (netlist_port, "") else f"{model_port}, {netlist_port}"
        ports = ports or netlist_port
        lines.append(f"{name:24} {group:18} {check:5} {number(model_slack, 9)} {number(netlist_slack, 9)} "
                     f"{number(difference, 7)}  {verdict:18} {ports}")
    passed = sum(not row[6].startswith("FAIL") for row in rows)
    lines.append(f"{passed} passed, {len(failures)} failed")
    text = "\n".join(lines) + "\n"
    if args.table:
        args.table.write_text(text)
    print(text, end="")
    for failure in failures:
        print(f"handoff_ports.py: {failure}", file=sys.stderr)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
