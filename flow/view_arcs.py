"""Mends a partition's Liberty view, as written by write_timing_model, with the figures of view_arcs.tcl.

  python3 flow/view_arcs.py VIEW.lib VIEW.arcs latest|earliest

- Each setup and hold arc becomes a table over the constrained pin's slew: the written value plus the
  change that view_arcs.tcl measured at that slew with the SDC's derates (the top does not derate a
  check arc, and the writer times every input at 0 ps).
- Each clock-to-output arc is moved to give, at the SDC's load, the latest or the earliest arrival that
  view_arcs.tcl measured; the slope over the load stays the writer's. The writer gives the latest
  (some ps late), once for each clock of the clock pin. OpenSTA takes the first of arcs alike between
  two pins and drops the rest, so one view cannot carry both: the fast corner's view takes the earliest
  (hold binds there), the others the latest. The forwarded window clock, whose arcs carry both clock
  edges, is left as written.

The file is rewritten in place. Any arc that the figures do not cover, an arc kind that this script
does not know, or a figure for a pin that the view lacks stops it with an error.
"""
import re
import sys

CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
EDGES = ("rising_edge", "falling_edge")
TREE_PATHS = ("min_clock_tree_path", "max_clock_tree_path")
TEMPLATE = "view_data_slew"


def fail(message):
    sys.exit(f"view_arcs.py: {message}")


def read_figures(path):
    checks, spreads, slews = {}, {}, set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "check" and len(fields) == 7:
                port, clock, kind, rf, slew, delta = fields[1:]
                checks.setdefault((port, clock, kind, rf), {})[float(slew)] = float(delta)
                slews.add(float(slew))
            elif fields[0] == "out" and len(fields) == 7:
                port, clock, rf, latest, earliest, load = fields[1:]
                spreads[(port, clock, rf)] = (float(latest), float(earliest), float(load))
            else:
                fail(f"{path}:{number}: unparsed line: {line.strip()}")
    slews = sorted(slews)
    for key, table in checks.items():
        if sorted(table) != slews:
            fail(f"{key} has figures at {sorted(table)} ps, not at every slew {slews}")
    if not checks:
        fail(f"{path} holds no check figure")
    return checks, spreads, slews


def block_end(text, start):
    """Index just past the brace that closes the block whose opening brace is at or after start."""
    depth = 0
    i = text.index("{", start)
    while i < len(text):
        if text[i] == "{":
            depth += 1
        elif text[i] == "}":
            depth -= 1
            if depth == 0:
                return i + 1
        i += 1
    fail("unbalanced braces")


def numbers(values):
    return [float(v) for v in values.replace('"', " ").replace(",", " ").split()]


def fmt(values):
    return ", ".join(f"{v:.5f}" for v in values)


def mend_check(group, port, clock, kind, checks, slews, used):
    """A check group with scalar constraints becomes one with tables over the data slew."""
    out = group
    for rf in ("rise", "fall"):
        pattern = re.compile(rf + r'_constraint\(scalar\)\s*\{\s*values\("([^"]*)"\);\s*\}')
        match = pattern.search(out)
        if not match:
            if re.search(rf + r"_constraint\(", out):
                fail(f"{port} {kind} {rf}: a constraint that is not scalar")
            continue
        key = (port, clock, kind, rf)
        if key not in checks:
            fail(f"no figure for {key}")
        used.add(key)
        (value,) = numbers(match.group(1))
        table = [value + checks[key][slew] for slew in slews]
        replacement = f'{rf}_constraint({TEMPLATE}) {{\n          values("{fmt(table)}");\n        }}'
        out = out[: match.start()] + replacement + out[match.end():]
    return out


def interpolate(index, values, x):
    """Linear in the table, as STA reads it, and beyond its ends along the nearest segment."""
    i = 1
    while i < len(index) - 1 and index[i] < x:
        i += 1
    x0, x1, y0, y1 = index[i - 1], index[i], values[i - 1], values[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def set_delays(group, port, clock, spreads, used, which):
    """The group's delay tables moved so that, at the SDC's load, they give the measured latest
    (which = 0) or earliest (which = 1) arrival; the slope over the load stays the writer's."""
    out = group
    for rf in ("rise", "fall"):
        key = (port, clock, rf)
        pattern = re.compile(r'cell_' + rf + r'\([^)]*\)\s*\{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)')
        match = pattern.search(out)
        if not match:
            continue
        if key not in spreads:
            fail(f"no arrivals for {key}")
        used.add(key)
        index, values = numbers(match.group(1)), numbers(match.group(2))
        if len(index) != len(values) or len(index) < 2:
            fail(f"{key}: a delay table that is not one row over the load")
        arrival, load = spreads[key][which], spreads[key][2]
        offset = arrival - interpolate(index, values, load)
        table = [v + offset for v in values]
        if min(table) < 0:
            fail(f"{key}: a change before the clock")
        out = out[: match.start(2)] + fmt(table) + out[match.end(2):]
    return out


def mend(text, checks, spreads, slews, which):
    used_checks, used_spreads = set(), set()
    pieces, position, mended = [], 0, {"check": 0, "edge": 0, "other": 0, "clock_outputs": 0}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        if pin.start() < position:
            continue
        port = pin.group(1)
        end = block_end(text, pin.start())
        body = text[pin.start():end]
        groups = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            groups.append((timing.start(), block_end(body, timing.start())))
        new_body, cursor, edges = [], 0, {}
        for start, stop in groups:
            group = body[start:stop]
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            if not kind:
                fail(f"{port}: a timing group without timing_type")
            kind = kind.group(1)
            if kind in TREE_PATHS:
                # the clock pin's insertion delay, derated at the top like any delay
                mended["other"] += 1
                new_body.append(body[cursor:start])
                new_body.append(group)
                cursor = stop
                continue
            if not related:
                fail(f"{port}: a {kind} group without related_pin")
            related = related.group(1)
            if kind in CHECKS:
                group = mend_check(group, port, related, CHECKS[kind], checks, slews, used_checks)
                mended["check"] += 1
            elif kind in EDGES:
                edges.setdefault((related, kind), []).append(group)
            elif kind.startswith(("recovery", "removal", "setup", "hold", "min_pulse", "skew")):
                fail(f"{port} {related}: check arc {kind} is not handled")
            else:
                mended["other"] += 1
            new_body.append(body[cursor:start])
            new_body.append(group)
            cursor = stop
        replaced = {}
        # The writer gives one arc for each clock of the clock pin, all alike. A pin with a falling-edge
        # arc carries a clock (the forwarded window clock) and is left as written.
        if any(kind == "falling_edge" for _, kind in edges):
            mended["clock_outputs"] += 1
        else:
            for (related, kind), seen in edges.items():
                if any(other != seen[0] for other in seen[1:]):
                    fail(f"{port} {related} {kind}: the written arcs of the pin's clocks differ")
                moved = set_delays(seen[0], port, related, spreads, used_spreads, which)
                for group in seen:
                    replaced[group] = moved
                mended["edge"] += 1
        new_body = [replaced.get(piece, piece) for piece in new_body]
        new_body.append(body[cursor:])
        pieces.append(text[position:pin.start()])
        pieces.append("".join(new_body))
        position = end
    pieces.append(text[position:])
    missing = set(checks) - used_checks
    if missing:
        fail(f"{len(missing)} check figure(s) for pins or arcs that the view lacks, e.g. {sorted(missing)[0]}")
    out = "".join(pieces)
    template = (f"  lu_table_template({TEMPLATE}) {{\n    variable_1 : constrained_pin_transition;\n"
                f'    index_1("{fmt(slews)}");\n  }}\n')
    cell = re.search(r"\n\s*cell\s*\(", out)
    if not cell:
        fail("no cell group")
    out = out[: cell.start() + 1] + template + out[cell.start() + 1:]
    return out, mended, len(used_spreads), len(spreads)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("latest", "earliest"):
        fail("usage: view_arcs.py VIEW.lib VIEW.arcs latest|earliest")
    lib, arcs, change = sys.argv[1:]
    which = 0 if change == "latest" else 1
    checks, spreads, slews = read_figures(arcs)
    text = open(lib).read()
    if TEMPLATE in text:
        fail(f"{lib} is mended already")
    out, mended, used, total = mend(text, checks, spreads, slews, which)
    if mended["check"] == 0:
        fail(f"{lib}: no check arc mended")
    with open(lib, "w") as handle:
        handle.write(out)
    print(f"{lib}: {mended['check']} check arcs over slews {slews} ps, {mended['edge']} output arcs at the {change} change "
          f"({used} of {total} spreads used), {mended['clock_outputs']} clock outputs and {mended['other']} other arcs "
          "left as written")


if __name__ == "__main__":
    main()
