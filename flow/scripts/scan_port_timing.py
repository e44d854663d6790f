#!/usr/bin/env python3
"""Scan port timing of the block's Liberty views, for the integration notes.

    scan_port_timing.py VIEWS_FOLDER [LOAD_FF]

For each corner (ss, tt, ff) it reads moorhen_det_<corner>.lib (max) and
moorhen_det_<corner>_min.lib (min) and prints the largest scan_in hold
constraint (min view, any input slew), and the earliest (min view) and
latest (max view) scan_out arrival at the given load (10 fF by default),
each against the edge of its related clock at the block's clock pin.

It stops with an error when a view, a scan pin or one of its tables is
missing, so that a table is never printed from part of the views.
"""
import re
import sys


def blocks(text, head):
    """(name, body) of each group whose header matches head, e.g. pin("...")"""
    found = []
    for match in re.finditer(head, text):
        start = text.index("{", match.end() - 1)
        depth = 0
        for index in range(start, len(text)):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1), text[start + 1:index]))
                    break
        else:
            raise ValueError(f"unbalanced braces after {match.group(0)}")
    return found


def tables(timing, kind):
    """(index, values) of each table of that kind in one timing() group"""
    result = []
    for name, body in blocks(timing, rf"\b({kind})\([^)]*\)\s*\{{"):
        index = re.search(r'index_1\("([^"]*)"\)', body)
        values = re.search(r'values\("([^"]*)"\)', body)
        if not index or not values:
            raise ValueError(f"{kind} table without index_1 or values")
        xs = [float(x) for x in index.group(1).split(",")]
        ys = [float(y) for y in values.group(1).split(",")]
        if len(xs) != len(ys):
            raise ValueError(f"{kind} table with {len(xs)} indices and {len(ys)} values")
        result.append((xs, ys))
    return result


def at(xs, ys, x):
    """Linear interpolation, inside the table only"""
    if not xs[0] <= x <= xs[-1]:
        raise ValueError(f"load {x} outside the table {xs[0]} to {xs[-1]}")
    for (x0, y0), (x1, y1) in zip(zip(xs, ys), zip(xs[1:], ys[1:])):
        if x0 <= x <= x1:
            return y0 + (y1 - y0) * (x - x0) / (x1 - x0)
    raise ValueError("interpolation failed")


def timings(text, prefix):
    """{pin: [timing body, ...]} of the pins whose name starts with prefix"""
    pins = {}
    for name, body in blocks(text, r'pin\("([^"]*)"\)\s*\{'):
        if name.startswith(prefix + "["):
            pins[name] = [t for _, t in blocks(body, r"\b(timing)\(\)\s*\{")]
    if not pins:
        raise ValueError(f"no {prefix} pins")
    return pins


def related(timing):
    match = re.search(r'related_pin\s*:\s*"([^"]*)"', timing)
    if not match:
        raise ValueError("timing group without related_pin")
    return match.group(1)


def corner_figures(folder, corner, load):
    max_text = open(f"{folder}/moorhen_det_{corner}.lib").read()
    min_text = open(f"{folder}/moorhen_det_{corner}_min.lib").read()

    hold = None
    for pin, groups in timings(min_text, "scan_in").items():
        holds = [t for t in groups if re.search(r"timing_type\s*:\s*hold_rising", t)]
        if len(holds) != 1:
            raise ValueError(f"{corner}: {pin} has {len(holds)} hold arcs")
        values = [y for _, ys in tables(holds[0], "rise_constraint|fall_constraint") for y in ys]
        if len(values) == 0:
            raise ValueError(f"{corner}: {pin} hold arc without tables")
        worst = (max(values), pin, related(holds[0]))
        hold = worst if hold is None or worst > hold else hold

    def arrivals(text):
        found = []
        for pin, groups in timings(text, "scan_out").items():
            edges = [t for t in groups if re.search(r"timing_type\s*:\s*rising_edge", t)]
            if len(edges) != 1:
                raise ValueError(f"{corner}: {pin} has {len(edges)} clock-to-output arcs")
            delays = tables(edges[0], "cell_rise|cell_fall")
            if len(delays) != 2:
                raise ValueError(f"{corner}: {pin} has {len(delays)} delay tables, expected 2")
            for xs, ys in delays:
                found.append((at(xs, ys, load), pin, related(edges[0])))
        return found

    earliest = min(arrivals(min_text))
    latest = max(arrivals(max_text))
    return hold, earliest, latest


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    folder = sys.argv[1]
    load = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    print(f"Scan port timing of the views in {folder}, scan_out at {load:g} fF")
    print(f"{'corner':8}{'scan_in hold, up to':36}{'scan_out earliest':36}{'scan_out latest':36}")
    for corner in ("ss", "tt", "ff"):
        try:
            figures = corner_figures(folder, corner, load)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL {corner}: {error}")
        cells = [f"{value:7.1f} ps {pin} ({clock})" for value, pin, clock in figures]
        print(f"{corner.upper():8}" + "".join(f"{cell:36}" for cell in cells))


if __name__ == "__main__":
    main()
