#!/usr/bin/env python3
# ============================================================================
# frozen_toml.py : frozen table of the ECO's sign-off
# ============================================================================

import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"frozen_toml: {message}")


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] table of the ECO's sign-off configuration.")
    parser.add_argument("--patch", required=True, help="patch description that eco_patch.py wrote")
    parser.add_argument("--swept", required=True, help="start cells that the ECO removed, one a line")
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    swept = [line.strip() for line in open(args.swept) if line.strip()]
    start_cells = set()
    for line in open(args.start):
        match = re.match(r"\s*- (\S+) \S+ (\+ SOURCE \w+ )?\+ (PLACED|FIXED|LOCKED|FIRM|COVER)", line)
        if match:
            start_cells.add(match.group(1).replace("\\", ""))
    for name in swept:
        if name not in start_cells:
            fail(f"swept cell {name} is not in the start")
    if not patch["added"]:
        fail("the patch adds no register")

    # New registers by their bus, with the bit left open
    def bus(name):
        base = re.sub(r"\$\w+$", "", name)
        if base.count("[") > 1:
            base = re.sub(r"\[\d+\]$", "", base)
        return base + "*"

    buses = sorted(set(bus(name) for name in patch["added"]))
    for bus in buses:
        if any(cell.startswith(bus.rstrip("*")) for cell in start_cells):
            fail(f"pattern {bus} also matches a start cell")
    if any(cell.startswith("eco1_") for cell in start_cells):
        fail("a start cell already carries the prefix eco1_")

    lines = [
        "# Written by eco/frozen_toml.py from the ECO's patch and sweep; not edited",
        "",
        "[frozen]",
        'start  = "build/pnr/fvt_top/final.def"',
        'keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]',
        'reason = "ECO 1 adds counter 7. Its registers, the copied cones, two leaf clock gates with their buffers and '
        'the repair buffers are new, and the replaced cones of the read data, error and counters\' gate enable '
        'registers were swept. The repair kept every start cell\'s master."',
        "except = [",
        "  # counter 7's registers, new, with new clock sinks",
    ]
    lines += [f"  {quoted(bus)}," for bus in buses]
    lines += [
        "  # the copied cones, the new clock gates and their buffers, and the repair's buffers",
        '  "eco1_*",',
        f"  # {len(swept)} start cells of the replaced cones, swept once dead",
    ]
    lines += [f"  {quoted(name)}," for name in swept]
    lines += ["]", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"frozen_toml: {len(buses)} register patterns, {len(swept)} swept cells")


if __name__ == "__main__":
    main()
