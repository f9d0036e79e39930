#!/usr/bin/env python3
# ============================================================================
# check_port_clock.py : clock skew and insertion at the partition ports
# ============================================================================

import argparse
import os
import re
import sys

GROUPS_PARTITION = ("partition_inputs", "partition_outputs")
GROUPS = GROUPS_PARTITION + ("top_inputs", "top_outputs", "all_registers")


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_report(path):
    """Clock lines of a session report, which must be complete."""
    if not os.path.exists(path):
        raise ParseError("%s missing" % path)
    report = {"groups": {}, "pins": {}, "complete": False}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key == "port_clock":
            where = None if words[1] in GROUPS else words[1]
            rest = words[2:] if where else words[1:]
            group = rest[0]
            fields = dict(zip(rest[1::2], rest[2::2]))
            report["groups"][(where, group)] = {name: float(value) for name, value in fields.items()}
        elif key in ("clock_pin", "clock_port"):
            where = words[1] if key == "clock_pin" else None
            rest = words[2:] if where else words[1:]
            report["pins"][where] = {name: float(value) for name, value in zip(rest[0::2], rest[1::2])}
        elif key == "annotation":
            fields = dict(zip(words[1::2], words[2::2]))
            report["unannotated"] = int(fields["unannotated"])
        elif key == "complete":
            report["complete"] = True
    if not report["complete"]:
        raise ParseError("%s is not complete" % path)
    return report


def liberty_insertion(path, clock):
    """Cell rise tables of the clock pin's min and max clock tree paths, with
    their input transition index."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    unit = re.search(r"time_unit\s*:\s*\"1(ps|ns)\"", text)
    if not unit:
        raise ParseError("%s: time unit is neither 1ps nor 1ns" % path)
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", match.group(2))
        if index:
            templates[match.group(1)] = [float(v) for v in index.group(1).split(",")]
    pin = re.search(r"\bpin\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(clock), text)
    if not pin:
        raise ParseError("%s: no pin %s" % (path, clock))

    # The pin's group, by its braces
    depth = 0
    for end in range(pin.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    group = text[pin.end():end]

    tables = {}
    for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", group):
        depth = 0
        for stop in range(timing.end() - 1, len(group)):
            depth += {"{": 1, "}": -1}.get(group[stop], 0)
            if depth == 0:
                break
        body = group[timing.end():stop]
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        rise = re.search(r"cell_rise\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", body, re.S)
        if not rise:
            raise ParseError("%s: %s has no cell_rise" % (path, kind.group(1)))
        values = re.search(r"values\s*\(\s*\"([^\"]*)\"", rise.group(2))
        index = re.search(r"index_1\s*\(\s*\"([^\"]*)\"", rise.group(2))
        axis = [float(v) for v in index.group(1).split(",")] if index else templates.get(rise.group(1))
        if not values or axis is None:
            raise ParseError("%s: %s table unread" % (path, kind.group(1)))
        numbers = [float(v) for v in values.group(1).split(",")]
        if len(numbers) != len(axis):
            raise ParseError("%s: %s table and index differ in length" % (path, kind.group(1)))
        tables[kind.group(1)[:3]] = ([scale * v for v in axis], [scale * v for v in numbers])
    if set(tables) != {"min", "max"}:
        raise ParseError("%s: pin %s states no min and max clock tree path" % (path, clock))
    return tables


def lookup(table, slew):
    """Linear in the input transition, also beyond the table's ends."""
    axis, values = table
    if len(axis) == 1:
        return values[0]
    i = 0
    while i < len(axis) - 2 and slew > axis[i + 1]:
        i += 1
    return values[i] + (values[i + 1] - values[i]) * (slew - axis[i]) / (axis[i + 1] - axis[i])


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", action="append", default=[], help="CORNER=REPORT of the routed partition")
    parser.add_argument("--flat", action="append", default=[], help="CORNER=REPORT of a flat session")
    parser.add_argument("--lib", action="append", required=True, help="CORNER=LIBERTY of the partition")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--limit", type=float, required=True, help="skew allowed between port registers, ps")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    summary = []

    def judge(name, good, detail):
        lines.append("%-4s %-40s %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            failures.append(name)

    def pairs(entries):
        return [entry.split("=", 1) for entry in entries]

    libraries = dict(pairs(args.lib))
    tables = {}
    for corner, path in libraries.items():
        try:
            tables[corner] = liberty_insertion(path, args.clock)
        except (ParseError, OSError, ValueError) as error:
            judge("Liberty, " + corner, False, str(error))

    # Routed partition alone: spread at its port registers, and each
    # register against the insertion that its Liberty view states
    for corner, path in pairs(args.partition):
        lines.append("")
        try:
            report = read_report(path)
            port = report["pins"][None]
            groups = [report["groups"][(None, group)] for group in GROUPS_PARTITION]
            every = report["groups"][(None, "all_registers")]
        except (ParseError, KeyError, ValueError, IndexError) as error:
            judge("partition, " + corner, False, "unread: %s" % error)
            continue
        low = min(group["mid_min"] for group in groups)
        high = max(group["mid_max"] for group in groups)
        count = sum(int(group["count"]) for group in groups)
        judge("partition %s, annotation" % corner, report.get("unannotated") == 0,
              "%s drivers with loads and no parasitics" % report.get("unannotated"))
        judge("partition %s, port register skew" % corner, high - low <= args.limit,
              "%.1f ps over %d registers, insertion %.1f to %.1f ps, limit %.0f ps" %
              (high - low, count, low, high, args.limit))
        lines.append("     every register: insertion %.1f to %.1f ps (early %.1f, late %.1f), %d registers" %
                     (every["mid_min"], every["mid_max"], every["early_min"], every["late_max"], every["count"]))
        if corner not in tables:
            judge("partition %s, Liberty insertion" % corner, False, "no Liberty view for this corner")
            continue
        least = lookup(tables[corner]["min"], port["slew"])
        most = lookup(tables[corner]["max"], port["slew"])
        middle = (least + most) / 2
        deviation = max(abs(high - middle), abs(low - middle))
        judge("partition %s, Liberty insertion" % corner, deviation <= args.limit,
              "view states %.1f to %.1f ps (middle %.1f) at %.1f ps slew, port registers %.1f ps off, limit %.0f ps" %
              (least, most, middle, port["slew"], deviation, args.limit))
        summary.append("%s: partition skew %.1f ps, insertion %.1f to %.1f ps, view %.1f ps" %
                       (corner, high - low, low, high, middle))

    # Flat: for each copy, every top port register against every partition
    # port register of the same direction
    for corner, path in pairs(args.flat):
        lines.append("")
        try:
            report = read_report(path)
        except (ParseError, ValueError, IndexError) as error:
            judge("flat, " + corner, False, "unread: %s" % error)
            continue
        judge("flat %s, annotation" % corner, report.get("unannotated") == 0,
              "%s drivers with loads and no parasitics" % report.get("unannotated"))
        copies = sorted(where for where in report["pins"] if where)
        if not copies:
            judge("flat, " + corner, False, "no partition clock pin in %s" % path)
            continue
        worst = 0.0
        for instance in copies:
            try:
                pin = report["pins"][instance]
                group = {name: report["groups"][(instance, name)] for name in
                         ("partition_inputs", "partition_outputs", "top_inputs", "top_outputs")}
            except KeyError as error:
                judge("flat %s %s" % (corner, instance), False, "no figures for %s" % error)
                continue
            pin_middle = (pin["early"] + pin["late"]) / 2
            skews = []
            for top, part in (("top_inputs", "partition_inputs"), ("top_outputs", "partition_outputs")):
                skew = max(group[part]["mid_max"] - group[top]["mid_min"],
                           group[top]["mid_max"] - group[part]["mid_min"])
                skews.append(skew)
            low = min(group[name]["mid_min"] for name in GROUPS_PARTITION) - pin_middle
            high = max(group[name]["mid_max"] for name in GROUPS_PARTITION) - pin_middle
            view = ""
            if corner in tables:
                middle = (lookup(tables[corner]["min"], pin["slew"]) + lookup(tables[corner]["max"], pin["slew"])) / 2
                view = ", view %.1f ps" % middle
            judge("flat %s %s, top to partition" % (corner, instance), max(skews) <= args.limit,
                  "skew %.1f ps in, %.1f ps out, limit %.0f ps; pin at %.1f ps, insertion %.1f to %.1f ps%s" %
                  (skews[0], skews[1], args.limit, pin_middle, low, high, view))
            worst = max(worst, max(skews))
        summary.append("%s flat: top to partition skew %.1f ps at worst" % (corner, worst))

    if not args.partition and not args.flat:
        judge("sessions", False, "none given")

    verdict = "FAIL" if failures else "PASS"
    head = "port clock %s: %s" % (verdict, "; ".join(summary) if summary else "nothing measured")
    if failures:
        head += " (failed: %s)" % "; ".join(failures)
    with open(args.report, "w") as channel:
        channel.write(head + "\n\n")
        channel.write("Port registers are the registers behind the partition's inputs and ahead of its\n"
                      "outputs, the clock, mode and scan ports left out. Each register's arrival is the\n"
                      "midpoint of its early and late arrival. The routed partition counts from its clock\n"
                      "port; a flat session counts from the top's clock source. Skew is allowed up to\n"
                      "%.0f ps between any two port registers, and between a top register and a partition\n"
                      "register on one interface.\n" % args.limit)
        channel.write("\n".join(lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
