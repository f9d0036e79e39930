#!/usr/bin/env python3
# ============================================================================
# check_power.py : idle and quarter-load power against full load
# ============================================================================

import argparse
import collections
import json
import os
import re
import sys

from verdicts import Report

CLASSES = ("clock", "register", "combinational")
RUNS = ("idle", "quarter", "full")
LIMITS = {"idle": 0.15, "quarter": 0.40}


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
def read_run(report, label, folder, limits, top):
    """Power of one run by level and class, or None where it cannot be had."""
    paths = {key: os.path.join(folder, name) for key, name in (
        ("log", "sim.log"), ("activity", "activity.json"), ("tool", "power.log"),
        ("groups", "power/groups.json"), ("instances", "power/instances.json"),
        ("cells", "power/cells.tsv"), ("annotation", "power/unannotated.rpt"),
        ("parasitics", "power/parasitics.rpt"))}
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        report.judge("%s run" % label, False, "missing %s" % ", ".join(missing))
        return None

    # Bench
    log = open(paths["log"]).read()
    test = re.search(r"\] run (\w+), seed \d+, core period ([\d.]+) ns", log)
    window = [re.search(r"^FIGURE \w+_%s_ns (\d+)" % edge, log, re.M) for edge in ("from", "to")]
    failures = re.findall(r"^BENCH FAIL.*$", log, re.M)
    good = bool(test) and all(window) and not failures
    if not test:
        detail = "no bench run in %s" % paths["log"]
    elif not all(window):
        detail = "run %s never reached its window's end" % test.group(1)
    elif failures:
        detail = "run %s: %s" % (test.group(1), failures[0])
    else:
        detail = "run %s at %s ns, window %s to %s ns, no bench failure" % (
            test.group(1), test.group(2), window[0].group(1), window[1].group(1))
    report.judge("%s bench" % label, good, detail)

    # Tool
    text = open(paths["tool"]).read()
    errors = re.findall(r"^(?:\[ERROR.*|Error:.*)$", text, re.M)
    warnings = [line for line, code in re.findall(r"^(\[WARNING (\S+)\].*)$", text, re.M)
                if code not in limits["warnings"]]
    if errors:
        detail = errors[0]
    elif warnings:
        detail = "%d unexpected warnings, first %s" % (len(warnings), warnings[0])
    else:
        detail = "no error or unexpected warning"
    report.judge("%s power run" % label, not errors and not warnings, detail)

    # Parasitics
    drivers = re.findall(r"^driver (\S+) loads (\d+)$", open(paths["parasitics"]).read(), re.M)
    loaded = [name for name, loads in drivers if int(loads) > 0]
    report.judge("%s parasitics" % label, not loaded,
                 "%d drivers of loaded nets without parasitics%s, %d of dangling nets" % (
                     len(loaded), (", such as " + loaded[0]) if loaded else "", len(drivers) - len(loaded)))

    # Annotation
    text = open(paths["annotation"]).read()
    counts = dict((kind, int(count)) for kind, count in re.findall(r"^(\w+)\s+(\d+)$", text, re.M))
    if "unannotated" not in counts:
        report.judge("%s activity" % label, False, "no annotation counts in %s" % paths["annotation"])
        return None
    pins = sum(counts.values())
    share = counts.get("saif", 0) / max(1, pins)
    activity = json.load(open(paths["activity"]))
    report.judge("%s activity" % label, share >= limits["share"],
                 "%.2f%% of %d pins annotated by the simulation, %d of %d cell pins found on their nets" % (
                     100 * share, pins, activity["cell_pins_with_activity"], activity["cell_pins"]))

    # The activity must span the bench's window, which the simulation
    # closes a nanosecond late
    if all(window):
        span = int(window[1].group(1)) - int(window[0].group(1))
        length = activity["duration_s"] * 1e9
        report.judge("%s window" % label, abs(length - span) <= 2.0,
                     "activity over %.1f ns, bench window %d ns" % (length, span))

    # Cells and their power
    cells = {}
    for line in open(paths["cells"]):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            report.judge("%s cells" % label, False, "unparsed line in %s: %s" % (paths["cells"], line.strip()))
            return None
        cells[plain(fields[0])] = fields[1:]
    instances = json.load(open(paths["instances"]))
    groups = json.load(open(paths["groups"]))

    power = collections.defaultdict(float)
    stems = collections.defaultdict(lambda: [0.0, 0])
    unknown = 0
    for entry in instances:
        cell = cells.get(plain(entry["name"]))
        if cell is None or cell[1] not in CLASSES:
            unknown += 1
            continue
        level, kind = cell[0], cell[1]
        power[(level, kind)] += entry["internal"] + entry["switching"]
        power[(level, "leakage")] += entry["leakage"]
        place = top if level == top else "partitions"
        stem = stem_of(plain(entry["name"]), level)
        stems[(place, kind, stem)][0] += entry["total"]
        stems[(place, kind, stem)][1] += 1
    expected = sum(1 for cell in cells.values() if cell[1] in CLASSES)
    total = sum(power.values())
    reference = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
    good = unknown == 0 and len(instances) == expected and abs(total - reference) <= limits["sum"] * reference
    report.judge("%s cell sum" % label, good,
                 "%d standard cells, %.3f mW, against %.3f mW from the tool's groups less macros%s" % (
                     len(instances), total * 1e3, reference * 1e3,
                     (", %d cells unknown, %d expected" % (unknown, expected)) if unknown or len(instances) != expected
                     else ""))

    # Memories
    memories = collections.Counter(cell[2] for cell in cells.values() if re.match(limits["memories"], cell[2]))
    counted = sorted({cell[2] for cell in cells.values() if cell[2] in memories and cell[1] != "macro"})
    report.judge("%s memories left out" % label, bool(memories) and not counted,
                 ", ".join("%d %s" % (count, name) for name, count in sorted(memories.items())) +
                 (", but counted as standard cells: %s" % " ".join(counted) if counted else ""))
    return {"power": power, "total": total, "stems": stems, "activity": activity}


def stem_of(name, level):
    """Instance name less its level, indices and synthesis suffix."""
    if name.startswith(level + "/"):
        name = name[len(level) + 1:]
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"\[\d+\]", "[]", name)
    return re.sub(r"\d+", "#", name)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def print_levels(label, run, top):
    power = run["power"]
    levels = sorted({level for level, _ in power}, key=lambda level: (level != top, level))
    print("\n%s: standard cells by level, mW" % label)
    print("  %-12s %9s %9s %9s %9s %9s" % ("level", "clock", "register", "logic", "leakage", "total"))
    rows = [(level, [power[(level, kind)] for kind in CLASSES + ("leakage",)]) for level in levels]
    parts = [values for level, values in rows if level != top]
    if parts:
        rows.append(("partitions", [sum(column) for column in zip(*parts)]))
    rows.append(("all", [sum(power[(level, kind)] for level in levels) for kind in CLASSES + ("leakage",)]))
    for level, values in rows:
        print("  %-12s %9.3f %9.3f %9.3f %9.3f %9.3f" % ((level,) + tuple(v * 1e3 for v in values) +
                                                       (sum(values) * 1e3,)))
    print()


def traffic(run):
    """Descriptors and updates a thousand cycles, read from the port duties."""
    ports = run["activity"]["ports"]
    rates = {}
    for name in ("desc", "upd"):
        valid = ports.get(name + "_valid", {}).get("high_share")
        ready = ports.get(name + "_ready", {}).get("high_share")
        if valid is None or ready is None:
            return None
        rates[name] = (1000 * valid, ready < 0.999)
    return rates


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Judge idle and quarter-load power against full load.")
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "FOLDER"), default=[],
                        help="idle, quarter or full, and the folder of that run's results")
    parser.add_argument("--top", required=True)
    parser.add_argument("--min-share", type=float, default=0.98, help="least share of pins annotated")
    parser.add_argument("--sum-tolerance", type=float, default=0.02)
    parser.add_argument("--memories", default=r"fakeram|fakeregfile", help="masters left out, as a pattern")
    parser.add_argument("--expected-warnings", default="", help="codes of the power run's warnings that may stand")
    parser.add_argument("--groups", type=int, default=10, help="largest cell groups listed at idle")
    parser.add_argument("--other-run", nargs=2, action="append", metavar=("NAME", "FOLDER"), default=[],
                        help="a further load, reported against full load but not judged")
    args = parser.parse_args()

    report = Report()
    limits = {"share": args.min_share, "sum": args.sum_tolerance, "warnings": set(args.expected_warnings.split()),
              "memories": args.memories}
    folders = dict(args.run)
    runs = {}
    for label in RUNS:
        if label not in folders:
            report.judge("%s run" % label, False, "not given")
            continue
        runs[label] = read_run(report, label, folders[label], limits, args.top)

    for label in RUNS:
        if runs.get(label):
            print_levels(label, runs[label], args.top)

    # Traffic of each window
    rates = {label: traffic(run) for label, run in runs.items() if run}
    for label, rate in rates.items():
        if rate is None:
            report.judge("%s traffic" % label, False, "no descriptor or update port in the activity")
            continue
        report.note("%s traffic" % label, "%.0f descriptors and %.0f updates a thousand cycles%s" % (
            rate["desc"][0], rate["upd"][0],
            ", upper bounds since ready fell" if rate["desc"][1] or rate["upd"][1] else ""))
    if rates.get("idle"):
        busy = rates["idle"]["desc"][0] + rates["idle"]["upd"][0]
        bus = runs["idle"]["activity"]["ports"].get("ahb_hsel", {}).get("toggles")
        report.judge("idle traffic", busy == 0 and bus == 0,
                     "%.0f descriptors and updates a thousand cycles, bus select %s" % (
                         busy, "missing" if bus is None else "moved %d times" % bus))

    # Ratios
    full = runs.get("full")
    figures = []
    for label in ("idle", "quarter"):
        run = runs.get(label)
        if not run or not full or full["total"] <= 0:
            report.judge("%s/full" % label, False, "no figure")
            continue
        ratio = run["total"] / full["total"]
        figures.append("%s %.3f mW" % (label, run["total"] * 1e3))
        report.judge("%s/full" % label, ratio <= LIMITS[label],
                     "%.1f%% (%.3f of %.3f mW), limit %.0f%%" % (100 * ratio, run["total"] * 1e3,
                                                                 full["total"] * 1e3, 100 * LIMITS[label]))
    if full:
        figures.append("full %.3f mW" % (full["total"] * 1e3))

    # Further loads, read with the same checks and reported only
    for label, folder in args.other_run:
        run = read_run(report, label, folder, limits, args.top)
        if not run or not full or full["total"] <= 0:
            report.judge("%s/full" % label, False, "no figure")
            continue
        print_levels(label, run, args.top)
        rate = traffic(run)
        report.note("%s/full" % label, "%.1f%% (%.3f of %.3f mW), not judged%s" % (
            100 * run["total"] / full["total"], run["total"] * 1e3, full["total"] * 1e3,
            "" if rate is None else ", %.0f descriptors and %.0f updates a thousand cycles" % (
                rate["desc"][0], rate["upd"][0])))

    # Largest groups at idle
    if runs.get("idle"):
        idle = runs["idle"]
        print("\nidle: largest cell groups, the four partitions together")
        print("  %8s %6s %6s  %-10s %-13s %s" % ("mW", "share", "cells", "level", "class", "names"))
        for (place, kind, stem), (watts, count) in sorted(idle["stems"].items(),
                                                           key=lambda item: -item[1][0])[:args.groups]:
            print("  %8.3f %5.1f%% %6d  %-10s %-13s %s" % (watts * 1e3, 100 * watts / idle["total"], count,
                                                          place, kind, stem))
        print()

    print("power: %s; %s" % (", ".join(figures) or "no figures",
                             "targets met" if not report.failed else "%d checks failed" % report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
