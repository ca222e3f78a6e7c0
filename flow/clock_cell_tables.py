#!/usr/bin/env python3
"""Print the delay and output slew of the clock tree's cells at the slow
corner as a Tcl dict, for flow/clock_balance.tcl.

usage: clock_cell_tables.py INPUT_SLEW_PS LIBERTY... -- CELL...
"""
import bisect
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, name):
    start = text.find('cell ("%s")' % name)
    if start < 0:
        start = text.find("cell (%s)" % name)
    if start < 0:
        return None
    end = text.find("\n  cell (", start + 10)
    return text[start:end]


def table(body, related, kind):
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        segment = body[match.end():match.end() + 8000]
        pin = re.search(r'related_pin\s*:\s*"?(\w+)"?', segment)
        if not pin or pin.group(1) != related:
            continue
        at = segment.find(kind)
        if at < 0:
            continue
        part = segment[at:at + 3000]
        index_1 = [float(x) for x in re.search(r'index_1\s*\(\s*"([^"]+)"', part).group(1).split(",")]
        index_2 = [float(x) for x in re.search(r'index_2\s*\(\s*"([^"]+)"', part).group(1).split(",")]
        values = re.search(r"values\s*\((.*?)\)\s*;", part, re.S).group(1)
        rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]+)"', values)]
        return index_1, index_2, rows
    raise SystemExit("clock_cell_tables: no %s from %s" % (kind, related))


def lookup(data, slew, load):
    index_1, index_2, rows = data

    def position(axis, value):
        k = min(max(bisect.bisect(axis, value) - 1, 0), len(axis) - 2)
        return k, (value - axis[k]) / (axis[k + 1] - axis[k])

    a, fa = position(index_1, slew)
    b, fb = position(index_2, load)
    return (rows[a][b] * (1 - fa) * (1 - fb) + rows[a][b + 1] * (1 - fa) * fb
            + rows[a + 1][b] * fa * (1 - fb) + rows[a + 1][b + 1] * fa * fb)


def main():
    arguments = sys.argv[1:]
    split = arguments.index("--")
    slew = float(arguments[0])
    texts = [read(path) for path in arguments[1:split]]
    loads = [1, 2, 4, 6, 8, 12, 16, 24, 32, 48, 64, 96, 128]
    for cell in arguments[split + 1:]:
        body = next((b for b in (cell_body(t, cell) for t in texts) if b), None)
        if body is None:
            raise SystemExit("clock_cell_tables: no cell %s" % cell)
        related = "CLK" if cell.startswith("ICG") else "A"
        delay = table(body, related, "cell_rise")
        transition = table(body, related, "rise_transition")
        delays = " ".join("%.2f" % lookup(delay, slew, load) for load in loads)
        slews = " ".join("%.2f" % lookup(transition, slew, load) for load in loads)
        print("dict set ::clock_cell_table %s {{%s} {%s} {%s}}" % (cell, " ".join(str(x) for x in loads), delays, slews))


main()
