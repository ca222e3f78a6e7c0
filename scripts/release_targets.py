#!/usr/bin/env python3
"""Check the clock tree and power targets of release 1.3 against the reports
of a run: the own checks' logs, the clock power tables and the flow's clock
arrival reports. Prints one line a target and a result line, and exits 1 on
a miss or on any report or line that is missing or unreadable.

usage: release_targets.py [OWN_DIR] [FLOW_DIR]
"""
import re
import sys

OWN = sys.argv[1] if len(sys.argv) > 1 else "build/own"
FLOW = sys.argv[2] if len(sys.argv) > 2 else "build/flow"

# release 1.2 (run 14) figures that the targets count against
RUN14_CELL_POWER_MW = 34.675
RUN14_CLOCK_POWER_MW = 16.860
RUN14_SKEW_PS = 59.4
RUN14_MEMORY_HOLD_BUFFERS = 4677
RUN14_IDLE_RATIO = 0.032
RUN14_HOLD_SHARE_PCT = 8.21
INSERTION_TARGET_PS = 330.0
SKEW_LIMIT_PS = 80.0
LEAD_RANGE_PS = (10.0, 30.0)

results = []


def fail(text):
    print("release_targets: FAIL %s" % text)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))


def find(pattern, text, path):
    match = re.search(pattern, text, re.M)
    if not match:
        fail("no line matching '%s' in %s" % (pattern, path))
    return match


def target(name, value, passed, limit):
    results.append(passed)
    print("  %-50s %12s  %-4s  %s" % (name, value, "met" if passed else "MISS", limit))


def arrivals(path):
    text = read(path)
    insertion = find(r"^insertion_max (\S+) insertion_min (\S+) skew (\S+)", text, path)
    tiles = {m.group(1): float(m.group(2)) for m in re.finditer(r"^tile (\S+) flops \d+ min \S+ mean (\S+)", text, re.M)}
    leads = [(m.group(1), float(m.group(2))) for m in re.finditer(r"^memory (\S+) tile \S+ arrival \S+ lead (\S+)", text, re.M)]
    if not tiles or len(leads) != 14:
        fail("%s lists %d tiles and %d memories, expected 14 memories" % (path, len(tiles), len(leads)))
    return float(insertion.group(1)), float(insertion.group(3)), leads


# power under the workload at TT and hold buffers by endpoint
path = OWN + "/clock_tree_power.txt"
text = read(path)
cells = float(find(r"^standard cells\s+(\S+)\s*$", text, path).group(1))
clock = float(find(r"^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)\s*$", text, path).group(1))
memory_holds = int(find(r"^memory inputs\s+(\d+)", text, path).group(1))
target("standard-cell power under the workload, mW", "%.3f" % cells,
       cells <= 0.9 * RUN14_CELL_POWER_MW, "at most %.1f" % (0.9 * RUN14_CELL_POWER_MW))
target("clock network power under the workload, mW", "%.3f" % clock,
       clock <= 0.75 * RUN14_CLOCK_POWER_MW, "at most %.3f" % (0.75 * RUN14_CLOCK_POWER_MW))
target("hold buffers on memory inputs", memory_holds,
       memory_holds < RUN14_MEMORY_HOLD_BUFFERS, "fewer than %d" % RUN14_MEMORY_HOLD_BUFFERS)

# skew and insertion at SS on the final database, from the own clock check
path = OWN + "/clock_tree.log"
line = find(r"^clock_tree: \S+ clk at slow corner: skew (\S+) ps .*insertion (\S+) ps", read(path), path)
skew, insertion = float(line.group(1)), float(line.group(2))
target("insertion delay at SS, final, ps", "%.1f" % insertion, insertion <= INSERTION_TARGET_PS, "at most %.0f" % INSERTION_TARGET_PS)
target("skew at SS, final, ps", "%.1f" % skew, skew <= min(SKEW_LIMIT_PS, RUN14_SKEW_PS), "at most %.1f" % RUN14_SKEW_PS)

# the routed tree before the ECO, on the routed database's extraction
latest, spread, _ = arrivals(FLOW + "/clock_tree_eco_before.txt")
target("insertion delay at SS, routed before the ECO, ps", "%.1f" % latest, latest <= INSERTION_TARGET_PS, "at most %.0f" % INSERTION_TARGET_PS)
target("skew at SS, routed before the ECO, ps", "%.1f" % spread, spread <= min(SKEW_LIMIT_PS, RUN14_SKEW_PS), "at most %.1f" % RUN14_SKEW_PS)

# memory leads over their tile's mean register arrival, on the ECO's
# extraction; the swap stage after it changes no clock cell
_, _, leads = arrivals(FLOW + "/clock_tree_eco.txt")
low = min(lead for name, lead in leads)
high = max(lead for name, lead in leads)
target("memory leads at SS, ps", "%.1f..%.1f" % (low, high),
       LEAD_RANGE_PS[0] <= low and high <= LEAD_RANGE_PS[1], "%.0f to %.0f" % LEAD_RANGE_PS)

# the ECO sized clock cells only
path = FLOW + "/eco.log"
line = find(r"^eco clock cells: (\d+) before, (\d+) after", read(path), path)
target("clock cells added or removed by the ECO", int(line.group(2)) - int(line.group(1)),
       line.group(1) == line.group(2), "none")

# idle ratio and hold buffer share from the own checks
path = OWN + "/power/power.log"
ratio = float(find(r"^idle_power: \S+ idle/workload (\S+)", read(path), path).group(1))
target("idle over workload power", "%.3f" % ratio, ratio <= RUN14_IDLE_RATIO, "at most %.3f" % RUN14_IDLE_RATIO)
path = OWN + "/hold_share.log"
share = float(find(r"^hold_share: \S+ hold buffers (\S+)% of cell area", read(path), path).group(1))
target("hold buffers, percent of cell area", "%.2f" % share, share <= RUN14_HOLD_SHARE_PCT, "at most %.2f" % RUN14_HOLD_SHARE_PCT)

missed = results.count(False)
print("release_targets: %s %d of %d targets met" % ("PASS" if not missed else "FAIL", len(results) - missed, len(results)))
sys.exit(1 if missed else 0)
