#!/usr/bin/env python3
"""Copy a VCD with only the signals at and below one scope.

Usage: vcd_design.py IN.vcd OUT.vcd SCOPE [END]   (SCOPE as power_top.tb.dut)

The testbench's own variables (reals, strings, wide constants) stop the
timer's VCD reader, and the simulator traces every level or none. With END,
in the dump's time units, the copy ends there: Verilator goes on writing
value changes after $dumpoff until the simulation ends.
"""

import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    source, target, scope = sys.argv[1:4]
    end = int(sys.argv[4]) if len(sys.argv) == 5 else None
    wanted = scope.split(".")
    path = []
    kept = set()
    signals = 0
    with open(source) as vcd, open(target, "w") as out:
        for line in vcd:
            words = line.split()
            if words[:1] == ["$scope"]:
                path.append(words[2])
                if path[: len(wanted)] == wanted or wanted[: len(path)] == path:
                    out.write(line)
            elif words[:1] == ["$upscope"]:
                if path[: len(wanted)] == wanted or wanted[: len(path)] == path:
                    out.write(line)
                path.pop()
            elif words[:1] == ["$var"]:
                if path[: len(wanted)] == wanted:
                    kept.add(words[3])
                    signals += 1
                    out.write(line)
            else:
                out.write(line)
                if words[:1] == ["$enddefinitions"]:
                    break

        # value changes: 0id, 1id, xid, zid, bVALUE id, rVALUE id
        for line in vcd:
            head = line[:1]
            if not line.strip():
                continue
            if end is not None and head == "#" and int(line[1:]) > end:
                out.write(f"#{end}\n")
                break
            if head in "01xzXZ" and line[1:].strip() in kept:
                out.write(line)
            elif head in "bBrR":
                if line.split()[1] in kept:
                    out.write(line)
            elif head in "01xzXZbBrR":
                continue
            else:
                out.write(line)
    if not signals:
        sys.exit(f"no signals under {scope} in {source}")
    print(f"{signals} signals under {scope}")


if __name__ == "__main__":
    main()
