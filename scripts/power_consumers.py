#!/usr/bin/env python3
# ============================================================================
# power_consumers.py : power check results split by clock tree and level
# ============================================================================
"""Power check results by clock tree, registers and logic, for each level.

A clock cell or register belongs to the free tree, to the group of the RTL's
clock gate above it, or to the leaf gates that hang on the free tree.
Free-tree buffers that drive a single buffer are counted as balancing delay.
"""

import argparse
import collections
import json
import re
import sys

CLOCK_IN = {"A", "CLK", "clk", "wclk", "rclk", "core_clk"}
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^(){},]*?)\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    text = open(path).read()
    body = text[text.find(");") + 2:]
    cells = {}
    for master, name, pins in STATEMENT.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        cells[name] = (master, dict(PIN.findall(pins)))
    if not cells:
        fail(f"no cells read from {path}")
    return cells


def is_gate(master):
    return master.startswith("ICG")


def is_repeater(master):
    return re.match(r"(BUF|INV|HB)", master) is not None


def clock_loads(cells):
    """Cells and pins on each net that a clock could drive."""
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in CLOCK_IN and net:
                loads[net].append((name, pin))
    return loads


def clock_trees(cells, clock_port):
    """Tree of every clock cell and sink, from the clock port."""
    loads = clock_loads(cells)
    tree = {}
    balancing = set()
    depth = {}
    queue = collections.deque([(clock_port, "free", 0)])
    seen = set()
    while queue:
        net, group, level = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if is_repeater(master) and pin == "A":
                tree[name] = group
                depth[name] = level + 1
                output = pins.get("Y")
                following = loads.get(output, [])
                if group == "free" and len(following) == 1 and is_repeater(cells[following[0][0]][0]):
                    balancing.add(name)
                queue.append((output, group, level + 1))
            elif is_gate(master) and pin == "CLK":
                if group == "free":
                    own = name if not name.startswith("clockgate") else "free leaf gates"
                else:
                    own = group
                tree[name] = own
                depth[name] = level + 1
                queue.append((pins.get("GCLK"), own, level + 1))
            else:
                tree[name] = group
                depth[name] = level + 1
    return tree, balancing, depth


def group_label(group):
    if group in ("free", "free leaf gates"):
        return group
    return group.split(".")[0]


def read_results(run, folder):
    """Classes of cells.tsv and the entries of instances.json of one run."""
    kinds = {}
    try:
        lines = open(f"{folder}/power/cells.tsv").readlines()
        entries = json.load(open(f"{folder}/power/instances.json"))
    except OSError as error:
        fail(f"{run}: {error.filename} cannot be read")
    except ValueError as error:
        fail(f"{run}: instances.json does not parse ({error})")
    for line in lines:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            fail(f"{run}: unparsed line in cells.tsv: {line.strip()}")
        kinds[fields[0]] = fields[2]
    return kinds, entries


def consumers(run, folder, trees, copies, partition, top):
    """Level, local name, entry and consumer of every standard cell of a run."""
    kinds, entries = read_results(run, folder)
    for entry in entries:
        name, power = entry["name"].replace("\\", ""), entry["total"] * 1e3
        if name in kinds and kinds[name] == "macro":
            continue
        copy, _, local = name.partition("/")
        if copy in copies:
            level = partition
        else:
            local, level = name, top
        cells, tree, balancing, _ = trees[level]
        if local not in cells:
            if kinds.get(name) in ("combinational", None) and power == 0.0:
                continue
            fail(f"{run}: {name} not in the {level} netlist")
        master = cells[local][0]
        kind = kinds.get(name)
        if kind is None:
            fail(f"{run}: {name} has no class in cells.tsv")
        if local in tree and (is_repeater(master) or is_gate(master)):
            group = group_label(tree[local])
            part = "clock, balancing buffers" if local in balancing else f"clock, {group}"
        elif kind == "register":
            group = group_label(tree.get(local, "unclocked"))
            part = f"registers, {group}"
        elif kind == "clock":
            part = "clock, other"
        else:
            part = "logic"
        yield level, local, entry, part


def read_levels(items, clock, partition, top):
    """Netlist and clock tree of each level, and the partition's copies."""
    netlists = dict(item.split("=", 1) for item in items)
    trees = {}
    for level, path in netlists.items():
        cells = read_netlist(path)
        trees[level] = (cells,) + clock_trees(cells, clock)
        tree = trees[level][1]
        sinks = sum(1 for name in tree if not is_repeater(cells[name][0]) and not is_gate(cells[name][0]))
        if sinks == 0:
            fail(f"{level}: no clock sinks found from {clock}")

    top_cells = trees[top][0]
    copies = [name for name, (master, _) in top_cells.items() if master == partition]
    return trees, copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--partition", default="fvt_part")
    parser.add_argument("--top", default="fvt_top")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=DIR")
    parser.add_argument("--json", help="write the table as JSON too")
    args = parser.parse_args()

    trees, copies = read_levels(args.netlist, args.clock, args.partition, args.top)

    result = {}
    for item in args.run:
        run, folder = item.split("=", 1)
        table = collections.defaultdict(float)
        total = 0.0
        for level, _, entry, part in consumers(run, folder, trees, copies, args.partition, args.top):
            power = entry["total"] * 1e3
            total += power
            table[(level, part)] += power
        result[run] = {"total": total, "rows": {f"{level}|{part}": value for (level, part), value in table.items()}}

    runs = [item.split("=", 1)[0] for item in args.run]
    keys = sorted({key for run in runs for key in result[run]["rows"]})
    print(f"{'level':10s} {'consumer':42s}" + "".join(f"{run:>10s}" for run in runs))
    for key in keys:
        level, part = key.split("|")
        print(f"{level:10s} {part:42s}" + "".join(f"{result[run]['rows'].get(key, 0.0):10.3f}" for run in runs))
    print(f"{'all':10s} {'standard cells':42s}" + "".join(f"{result[run]['total']:10.3f}" for run in runs))
    if args.json:
        json.dump(result, open(args.json, "w"), indent=1)


if __name__ == "__main__":
    main()
