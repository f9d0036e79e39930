#!/usr/bin/env python3
# ============================================================================
# check_shares.py : Vt and clock gating shares, partition utilization
# ============================================================================

import argparse
import re
import sys

PHYSICAL_CLASSES = ("SPACER", "WELLTAP")
VT_SUFFIX = {"_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_R": "RVT"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# LEF: class, size and pin directions of each master, site sizes
# ----------------------------------------------------------------------------
def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"class": None, "size": None, "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "CLASS" and macro is not None and pin is None and macro["class"] is None:
                macro["class"] = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
                macro["pins"][pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) == 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] in masters and masters[words[1]] is macro:
                    macro = None
                elif words[1] == site:
                    site = None
    for name, macro in masters.items():
        if macro["size"] is None or macro["class"] is None:
            raise ParseError("LEF master %s has no size or class" % name)
    return masters, sites


# ----------------------------------------------------------------------------
# Structural Verilog as the router writes it
# ----------------------------------------------------------------------------
def read_verilog(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name, _, body = match.groups()
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout", "wire"):
                continue
            if keyword == "assign":
                found = re.match(r"assign (\S+) = (\S+)$", statement)
                if not found:
                    raise ParseError("%s: unread assignment '%s'" % (path, statement[:80]))
                assigns.append(found.groups())
                continue
            found = re.match(r"(\S+) (\\\S+|\S+) \((.*)\)$", statement)
            if not found:
                raise ParseError("%s: unread statement '%s'" % (path, statement[:80]))
            master, instance, body_text = found.groups()
            connections = {}
            if body_text.strip():
                for part in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body_text):
                    connections[part.group(1)] = part.group(2).strip()
                if not connections:
                    raise ParseError("%s: unread connections of %s" % (path, instance))
            instances.append((instance, master, connections))
        modules[name] = {"instances": instances, "assigns": assigns}
    if not modules:
        raise ParseError("%s: no module" % path)
    return modules


# ----------------------------------------------------------------------------
# Counts of one level
# ----------------------------------------------------------------------------
def vt_of(master):
    for suffix, vt in VT_SUFFIX.items():
        if master.endswith(suffix):
            return vt
    return None


def count_level(module, masters, modules):
    counts = {"cells": 0, "physical": 0, "LVT": 0, "RVT": 0, "SLVT": 0, "macros": 0,
              "flops": 0, "gated": 0, "ungated_port": 0, "ungated_other": 0, "children": {}}

    drivers = {}
    for instance, master, connections in module["instances"]:
        lef = masters.get(master)
        if lef is None:
            if master in modules:
                counts["children"][master] = counts["children"].get(master, 0) + 1
                continue
            raise ParseError("instance %s of unknown master %s" % (instance, master))
        for pin, net in connections.items():
            if lef["pins"].get(pin) == "OUTPUT":
                drivers[net] = (instance, master, connections)
    aliases = dict(module["assigns"])

    # Clock root of a net: a clock gate's output, or whatever ends the walk
    # back through the tree's buffers and inverters
    def root(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in aliases:
                net = aliases[net]
                continue
            driver = drivers.get(net)
            if driver is None:
                return "port"
            _, master, connections = driver
            if master.startswith("ICG") and connections.get("GCLK") == net:
                return "gate"
            if TREE_CELL.match(master) and "A" in connections:
                net = connections["A"]
                continue
            return "other"
        return "other"

    for instance, master, connections in module["instances"]:
        lef = masters.get(master)
        if lef is None:
            continue
        if lef["class"].startswith("BLOCK"):
            counts["macros"] += 1
            continue
        if lef["class"].split()[-1] in PHYSICAL_CLASSES:
            counts["physical"] += 1
            continue
        vt = vt_of(master)
        if vt is None:
            raise ParseError("standard cell %s of %s has no Vt in its name" % (instance, master))
        counts["cells"] += 1
        counts[vt] += 1
        if FLOP.match(master):
            if "CLK" not in connections:
                raise ParseError("flop %s has no clock connection" % instance)
            counts["flops"] += 1
            where = root(connections["CLK"])
            counts["gated" if where == "gate" else "ungated_" + where] += 1
    return counts


def add(total, counts, times):
    for key, value in counts.items():
        if key != "children":
            total[key] = total.get(key, 0) + times * value


# ----------------------------------------------------------------------------
# DEF: components and core area
# ----------------------------------------------------------------------------
def read_def_utilization(path, masters, sites):
    scale = None
    rows = []
    area = 0.0
    components = 0
    section = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and len(words) >= 4:
            scale = float(words[3])
        elif words[0] == "ROW":
            rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            section = None
        elif section == "components" and words[0] == "-":
            master = masters.get(words[2])
            if master is None:
                raise ParseError("%s: component %s of unknown master %s" % (path, words[1], words[2]))
            if master["class"].split()[-1] in PHYSICAL_CLASSES:
                continue
            area += master["size"][0] * master["size"][1]
            components += 1
    if scale is None or not rows or not components:
        raise ParseError("%s: no units, rows or components" % path)
    x_low = min(x for _, x, _, _, _ in rows) / scale
    y_low = min(y for _, _, y, _, _ in rows) / scale
    x_high = max(x + count * step for _, x, _, count, step in rows) / scale
    site = sites.get(rows[0][0])
    if site is None:
        raise ParseError("%s: rows of unknown site %s" % (path, rows[0][0]))
    y_high = max(y for _, _, y, _, _ in rows) / scale + site[1]
    core = (x_high - x_low) * (y_high - y_low)
    return {"area": area, "core": core, "components": components, "utilization": area / core}


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="LEVEL=NETLIST, the top's first; copies of another level count in the chip")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--partition", required=True, help="the level whose utilization is judged")
    parser.add_argument("--floorplan-def", required=True, help="the partition's DEF at the floorplan, with scan flops")
    parser.add_argument("--routed-def", required=True, help="the partition's routed DEF")
    parser.add_argument("--utilization", type=float, required=True, help="utilization target at the floorplan")
    parser.add_argument("--slvt-limit", type=float, required=True, help="most SLVT cells, percent")
    parser.add_argument("--gated-target", type=float, required=True, help="fewest flops behind clock gates, percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []

    def judge(name, good, detail):
        lines.append("%-4s %-40s %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            failures.append(name)

    try:
        masters, sites = read_lef(args.lef)
        levels = []
        modules = {}
        for entry in args.level:
            name, _, path = entry.partition("=")
            found = read_verilog(path)
            if name not in found:
                raise ParseError("%s has no module %s" % (path, name))
            modules.update(found)
            levels.append(name)
        counts = {name: count_level(modules[name], masters, modules) for name in levels}
        floorplan = read_def_utilization(args.floorplan_def, masters, sites)
        routed = read_def_utilization(args.routed_def, masters, sites)
    except (ParseError, OSError, ValueError, IndexError) as error:
        print("shares FAIL: %s" % error)
        with open(args.report, "w") as channel:
            channel.write("FAIL %s\n" % error)
        return 1

    # The chip is the first level with every copy of the others it holds
    chip = {}
    add(chip, counts[levels[0]], 1)
    for child, times in counts[levels[0]]["children"].items():
        if child not in counts:
            failures.append("netlist of %s" % child)
            lines.append("FAIL %-40s %s" % ("netlist of " + child, "not given, so the chip is incomplete"))
            continue
        add(chip, counts[child], times)
    wholes = [(name, counts[name]) for name in levels]
    if len(levels) > 1:
        wholes.append(("chip", chip))

    lines.append("")
    lines.append("%-10s %8s %8s %8s %8s %8s %8s %8s %8s" %
                 ("level", "cells", "LVT", "RVT", "SLVT", "flops", "gated", "physical", "macros"))
    for name, each in wholes:
        lines.append("%-10s %8d %8d %8d %8d %8d %8d %8d %8d" %
                     (name, each["cells"], each["LVT"], each["RVT"], each["SLVT"], each["flops"],
                      each["gated"], each["physical"], each["macros"]))
    lines.append("")

    summary = []
    for name, each in wholes:
        if not each["cells"] or not each["flops"]:
            judge("cells of " + name, False, "no standard cells or no flops")
            continue
        slvt = 100.0 * each["SLVT"] / each["cells"]
        gated = 100.0 * each["gated"] / each["flops"]
        judge("SLVT share of " + name, slvt <= args.slvt_limit,
              "%.1f%% of %d cells, limit %.0f%%" % (slvt, each["cells"], args.slvt_limit))
        judge("gated flops of " + name, gated >= args.gated_target,
              "%.1f%% of %d flops (%d ungated from the clock port, %d behind other cells), target %.0f%%" %
              (gated, each["flops"], each["ungated_port"], each["ungated_other"], args.gated_target))
        summary.append("%s SLVT %.1f%% gated %.1f%%" % (name, slvt, gated))

    target = 100.0 * args.utilization
    value = 100.0 * floorplan["utilization"]
    judge("floorplan utilization of " + args.partition, abs(value - target) <= 0.5,
          "%.1f%%, %.1f of %.1f um2, target %.0f%%" % (value, floorplan["area"], floorplan["core"], target))
    routed_value = 100.0 * routed["utilization"]
    lines.append("NOTE %-40s %.1f%%, %.1f of %.1f um2" %
                 ("routed utilization of " + args.partition, routed_value, routed["area"], routed["core"]))
    summary.append("%s utilization %.1f%% floorplan, %.1f%% routed" % (args.partition, value, routed_value))

    verdict = "FAIL" if failures else "PASS"
    head = "shares %s: %s" % (verdict, "; ".join(summary))
    if failures:
        head += " (missed: %s)" % "; ".join(failures)
    with open(args.report, "w") as channel:
        channel.write(head + "\n\n")
        channel.write("Standard cells exclude fill, decap and tap cells (LEF classes %s) and macros.\n"
                      "A flop is gated where its clock pin is reached from a clock gate's output\n"
                      "through buffers and inverters only. Utilization is standard cells and\n"
                      "macros over the core area.\n" % " and ".join(PHYSICAL_CLASSES))
        channel.write("\n".join(lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
