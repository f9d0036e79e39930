#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

from verdicts import Report

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SKIPPED_CELLS = ("TAPCELL", "FILLER", "DECAP")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    """Plain 'set name value' lines of a flow settings file, braces kept as lists."""
    text = open(path).read()
    settings = {}
    position = 0
    pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = re.sub(r"[{}]", " ", text[start + 1:end]).split()
            position = end + 1
        else:
            end = text.index("\n", start)
            value = text[start:end].strip()
            position = end
        settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END %s" % (name, name), text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    layout = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    layout["die"] = die

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    layout["rows"] = rows

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        entry = {"master": master, "placed": bool(place)}
        if place:
            entry.update(x=float(place.group(2)) / units, y=float(place.group(3)) / units,
                         orient=ORIENT[place.group(4)])
        components[name.replace("\\", "")] = entry
    layout["components"] = components

    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", section(text, "PINS"), re.M | re.S):
        name, rest = match.groups()
        layer = re.search(r"LAYER\s+(\w+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "supply": "USE POWER" in rest or "USE GROUND" in rest}
    layout["pins"] = pins

    blockages = []
    for match in re.finditer(r"^\s*-\s+(LAYER\s+(\w+)|PLACEMENT)(.*?);", section(text, "BLOCKAGES"), re.M | re.S):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        box = [float(v) / units for v in rect.groups()]
        kind = "placement" if match.group(1) == "PLACEMENT" else match.group(2)
        soft = "SOFT" in match.group(3) or "PARTIAL" in match.group(3)
        blockages.append({"kind": kind, "box": box, "soft": soft})
    layout["blockages"] = blockages

    nets = {}
    wire_layers = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
    layout["nets"] = nets
    layout["wire_layers"] = wire_layers
    return layout


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner, margin=0.01):
    return (outer[0] <= inner[0] + margin and outer[1] <= inner[1] + margin and
            outer[2] >= inner[2] - margin and outer[3] >= inner[3] - margin)


def core_box(layout):
    rows = layout["rows"]
    return [min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27]


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def pin_edge(pin, die):
    if abs(pin["x"] - die[0]) < 0.5:
        return "left"
    if abs(pin["x"] - die[2]) < 0.5:
        return "right"
    if abs(pin["y"] - die[1]) < 0.5:
        return "bottom"
    if abs(pin["y"] - die[3]) < 0.5:
        return "top"
    return "inside"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def utilization(layout, sizes):
    core = core_box(layout)
    area = 0.0
    for component in layout["components"].values():
        if component["master"].startswith(SKIPPED_CELLS):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_layers(report, layout, settings):
    top = layer_number(settings["top_layer"])
    pin_layers = {pin["layer"] for pin in layout["pins"].values()
                  if pin["layer"] and not pin["supply"]}
    above = sorted(layer for layer in pin_layers | layout["wire_layers"]
                   if layer.startswith("M") and layer_number(layer) > top)
    report.judge("routing layers", not above,
                 "signal pins and wires on %s, limit %s" %
                 (" ".join(sorted(pin_layers | layout["wire_layers"])), settings["top_layer"]))


def clock_root(layout, net, drivers):
    seen = set()
    while net not in seen:
        seen.add(net)
        for inst, pin in layout["nets"].get(net, []):
            if inst == "PIN":
                return pin
        driver = drivers.get(net)
        if not driver:
            return None
        inst = layout["components"][driver]
        master = inst["master"]
        pins = inst["pin_nets"]
        if master.startswith("ICG"):
            net = pins.get("CLK")
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = pins.get("A")
        else:
            return None
    return None


def check_scan(report, layout, settings):
    # Chains by clock port, as the flow's settings give them
    expected = {}
    domain = None
    for word in re.sub(r"[{}]", " ", " ".join(settings["scan_chains"])).split():
        if word.isdigit():
            expected[int(word)] = domain
        else:
            domain = word

    drivers = {}
    port_net = {}
    for name, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = name
                continue
            component = layout["components"].get(inst)
            if component is None:
                continue
            component.setdefault("pin_nets", {})[pin] = name
            if pin in OUTPUT_PINS:
                drivers[name] = inst
    if not any(pin == "SI" for connections in layout["nets"].values() for _, pin in connections):
        report.note("scan chains", "not stitched, not judged")
        return

    # The next scan input or scan output on a net, through repair buffers
    # and inverter pairs
    def follow(net, bit):
        nets = [net]
        for _ in range(16):
            found = []
            after = []
            for name in nets:
                for inst, pin in layout["nets"].get(name, []):
                    if inst == "PIN" and pin == "scan_out[%d]" % bit:
                        return "end"
                    if pin == "SI":
                        found.append(inst)
                    elif pin == "A" and re.match(r"(BUF|HB|INV)", layout["components"][inst]["master"]):
                        after.append(layout["components"][inst]["pin_nets"].get("Y"))
            if found:
                return found[0] if len(found) == 1 else None
            nets = [name for name in after if name]
            if not nets:
                return None
        return None

    complete = 0
    for bit, clock in sorted(expected.items()):
        net = port_net.get("scan_in[%d]" % bit)
        flops = []
        step = follow(net, bit) if net else None
        while step not in (None, "end") and len(flops) <= len(layout["components"]):
            flops.append(step)
            step = follow(layout["components"][step]["pin_nets"].get("QN"), bit)
        if step != "end" or not flops:
            report.judge("scan chain %d" % bit, False, "does not run from scan_in[%d] to scan_out[%d]" % (bit, bit))
            continue
        clocks = {clock_root(layout, layout["components"][inst]["pin_nets"].get("CLK"), drivers)
                  for inst in flops}
        last = flops[-1]
        good = clocks == {clock} and "stage1" not in last
        report.judge("scan chain %d" % bit, good,
                     "%d flops on %s, ends on %s" % (len(flops), " ".join(sorted(str(c) for c in clocks)), last))
        complete += good
    report.judge("scan chain count", complete == len(expected),
                 "%d of %d chains stitched whole" % (complete, len(expected)))


def check_partition(report, layout, sizes, settings, floorplan):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Utilization at the floorplan, with the scan flops
    target = float(settings["utilization"])
    if floorplan is not None:
        value = utilization(floorplan, sizes)
        report.judge("utilization at floorplan", abs(value - target) <= 0.01,
                     "%.1f%%, target %.0f%%" % (100 * value, 100 * target))
    value = utilization(layout, sizes)
    report.judge("utilization placed", abs(value - target) <= 0.03,
                 "%.1f%%, target %.0f%% before placement buffers" % (100 * value, 100 * target))

    aspect = width / height
    report.judge("aspect", abs(aspect - float(settings["aspect_ratio"])) <= 0.05,
                 "%.3f x %.3f um, %.3f" % (width, height, aspect))

    # SRAM row: mirrored pairs along the north edge, pins facing a channel
    core = core_box(layout)
    srams = sorted((c for c in layout["components"].values() if c["master"] == settings["sram_master"]),
                   key=lambda c: c["x"])
    orients = [c["orient"] for c in srams]
    report.judge("SRAM orientations", orients == settings["sram_orients"],
                 "%s west to east, expected %s" % (" ".join(orients), " ".join(settings["sram_orients"])))
    boxes = [box_of(c, sizes) for c in srams]
    north = all(core[3] - box[3] < 0.6 for box in boxes)
    report.judge("SRAM row on the north edge", north and len(boxes) == 4,
                 "tops at %s um, core top %.2f um" % (" ".join("%.2f" % b[3] for b in boxes), core[3]))
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(0, len(boxes) - 1, 2)]
    target = float(settings["pin_channel"])
    report.judge("pin channels", len(channels) == 2 and all(abs(c - target) <= 1.0 for c in channels),
                 "%s um, target %.0f um" % (" ".join("%.2f" % c for c in channels), target))

    # Ports on the spine edge, lower half
    signal = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    wrong = [name for name, pin in signal.items()
             if pin_edge(pin, die) != settings["pin_edge"] or pin["y"] > (die[1] + die[3]) / 2]
    report.judge("port side", not wrong,
                 "%d ports, %d off the %s edge's lower half%s" %
                 (len(signal), len(wrong), settings["pin_edge"], (", such as " + wrong[0]) if wrong else ""))


def check_top(report, layout, sizes, settings):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.judge("aspect", abs(aspect - float(settings["aspect_target"])) <= 0.05,
                 "%.3f x %.3f um, %.3f, target %s" % (width, height, aspect, settings["aspect_target"]))

    # Partition copies
    places = settings["partitions"]
    boxes = {}
    for index in range(0, len(places), 4):
        name, orient, column, row = places[index:index + 4]
        component = layout["components"].get(name)
        if component is None or not component["placed"]:
            report.judge("partition %s" % name, False, "missing or unplaced")
            continue
        box = box_of(component, sizes)
        boxes[(column, row)] = box
        corner = ((abs(box[0] - die[0]) < 0.01) if column == "west" else (abs(box[2] - die[2]) < 0.01)) and \
                 ((abs(box[1] - die[1]) < 0.01) if row == "south" else (abs(box[3] - die[3]) < 0.01))
        report.judge("partition %s" % name, component["orient"] == orient and corner,
                     "%s in the %s%s corner, expected %s" % (component["orient"], row, column, orient))
    if len(boxes) != 4:
        return

    channel = boxes[("west", "north")][1] - boxes[("west", "south")][3]
    spine = boxes[("east", "south")][0] - boxes[("west", "south")][2]
    limit = float(settings["channel_limit"])
    report.judge("channel", 0 < channel <= limit,
                 "%.3f um between the partition rows, limit %.0f um" % (channel, limit))
    report.note("spine", "%.3f um" % spine)

    # Monitor keep-out
    size = float(settings["keepout_size"])
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2 - float(settings["keepout_south"])
    keepout = [centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2]
    placement = [b for b in layout["blockages"] if b["kind"] == "placement" and not b["soft"]
                 and covers(b["box"], keepout)]
    report.judge("keep-out placement blockage", bool(placement),
                 "%.0f x %.0f um centred at (%.2f, %.2f)" % (size, size, centre_x, centre_y))
    blocked = {b["kind"] for b in layout["blockages"] if b["kind"] != "placement" and covers(b["box"], keepout)}
    missing = [layer for layer in settings["keepout_layers"] if layer not in blocked]
    report.judge("keep-out routing blockages", not missing,
                 "layers %s blocked%s" % (" ".join(sorted(blocked)), (", missing " + " ".join(missing)) if missing else ""))
    inside = [name for name, c in layout["components"].items()
              if c["placed"] and c["master"] in sizes and overlap(box_of(c, sizes), keepout)]
    report.judge("keep-out free of cells", not inside,
                 "%d cells over it%s" % (len(inside), (", such as " + inside[0]) if inside else ""))

    # Port sides by interface
    memories = [box_of(c, sizes) for c in layout["components"].values()
                if c["master"] == settings["regfile_master"] and c["placed"]]
    stretches = {
        "channel": (boxes[("west", "south")][3], boxes[("west", "north")][1]),
        "spine": (boxes[("west", "south")][2], boxes[("east", "south")][0]),
        "spine_west": (boxes[("west", "south")][2], min(b[0] for b in memories)),
        "spine_east": (max(b[2] for b in memories), boxes[("east", "south")][0]),
    }
    sides = settings["pin_sides"]
    for index in range(0, len(sides), 3):
        pattern, edge, part = sides[index:index + 3]
        regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?$")
        names = [name for name, pin in layout["pins"].items() if regex.match(name) and not pin["supply"]]
        low, high = stretches[part]
        wrong = []
        for name in names:
            pin = layout["pins"][name]
            along = pin["y"] if edge in ("left", "right") else pin["x"]
            if pin_edge(pin, die) != edge or not low - 0.01 <= along <= high + 0.01:
                wrong.append(name)
        report.judge("ports %s" % pattern, names and not wrong,
                     "%d on the %s edge within the %s (%.1f to %.1f um)%s" %
                     (len(names) - len(wrong), edge, part.replace("_", " "), low, high,
                      (", %d elsewhere such as %s" % (len(wrong), wrong[0])) if wrong else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["fvt_part", "fvt_top"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="DEF of the floorplan with scan flops, for its utilization")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef)
    layout = read_def(args.def_file)
    floorplan = read_def(args.floorplan_def) if args.floorplan_def else None

    unknown = sorted({c["master"] for c in layout["components"].values() if c["master"] not in sizes})
    if unknown:
        raise SystemExit("FAIL views: no LEF for %s" % " ".join(unknown))
    unplaced = [name for name, c in layout["components"].items() if not c["placed"]]

    report = Report()
    report.judge("placement", not unplaced,
                 "%d components, %d unplaced" % (len(layout["components"]), len(unplaced)))
    if args.level == "fvt_part":
        check_partition(report, layout, sizes, settings, floorplan)
    else:
        check_top(report, layout, sizes, settings)
    check_layers(report, layout, settings)
    check_scan(report, layout, settings)

    print("%s: %s" % (args.level, "floorplan and scan targets met" if not report.failed
                      else "%d targets missed" % report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
