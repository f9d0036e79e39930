#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : flow settings and placed layout against floorplan targets
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

from verdicts import Report

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Requirements: full scan, chains by clock port and scan port bit
SCAN_CHAINS = {
    "fvt_part": {"core_clk": [0, 1, 2, 3, 4, 5, 6, 7]},
    "fvt_top":  {"core_clk": [0, 1, 2], "fabric_clk": [3]},
}

# The reset synchronizers' flops keep their asynchronous reset, which no
# ASAP7 scan flop has, so they are the only registers left off the chains
UNCHAINED = {
    "fvt_part": (),
    "fvt_top":  ("u_core_reset", "u_fabric_reset"),
}

# Requirements: starting utilization, channels, keep-out and layers. The
# 53% is stated to the whole percent, so every value from 52.5% to 53.5%
# meets it.
UTILIZATION           = 0.53
UTILIZATION_TOLERANCE = 0.005
CHANNEL_LIMIT         = 12.0
KEEPOUT_SIZE          = 40.0
KEEPOUT_LAYERS        = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
TOP_LAYER             = {"fvt_part": "M6", "fvt_top": "M7"}

# Requirements: top port sides, with the stretch of the edge that the design
# plan's Pins and macros section gives each interface
PIN_SIDES = [
    ("desc_*",       "left",   "channel"),
    ("vrd_*",        "right",  "channel"),
    ("upd_*",        "top",    "spine"),
    ("exp_*",        "top",    "spine"),
    ("ahb_*",        "bottom", "spine"),
    ("scan_*",       "bottom", "spine"),
    ("test_mode",    "bottom", "spine"),
    ("core_clk",     "bottom", "spine"),
    ("fabric_clk",   "bottom", "spine"),
    ("core_rst_n",   "bottom", "spine"),
    ("fabric_rst_n", "bottom", "spine"),
]
STRETCH_PARTS = {"channel": {"channel"}, "spine": {"spine", "spine_west", "spine_east"}}

# Design plan, Levels: partition copies, orientation and corner
PARTITIONS = {
    "u_part_nw": ("R0",   "west", "north"),
    "u_part_ne": ("MY",   "east", "north"),
    "u_part_sw": ("MX",   "west", "south"),
    "u_part_se": ("R180", "east", "south"),
}

# Design plan, Partition outline: a square outline, the SRAM row along the
# north edge, and the ports on the east edge's south half. Whole rows
# (0.27 um), whole sites (0.054 um) and the die height's step to the M4 pitch
# (0.048 um) leave a square outline of 131 um up to 0.32 um off square, so
# near-square is within 0.003 of 1.
PART_ASPECT           = 1.0
PART_ASPECT_TOLERANCE = 0.003
SRAM_MASTER           = "fakeram_256x128"
SRAM_ORIENTS          = ["MY", "R0", "MY", "R0"]
PORT_EDGE             = "right"
PORT_HALF             = "lower"

# Design plan, SRAM pin channel: judged to one site (0.054 um), the step of
# the rows that the channel holds
PIN_CHANNEL           = 15.0
PIN_CHANNEL_TOLERANCE = 0.054

# Design plan, Top outline: 6:5, which the plan gives as about 1.20 for its
# outline of 1.221, so it is read to one decimal (1.15 to 1.25). The
# keep-out is centred on the spine, 33 um south of the die centre.
TOP_ASPECT            = 1.2
TOP_ASPECT_TOLERANCE  = 0.05
KEEPOUT_SOUTH         = 33.0

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SKIPPED_CELLS = ("TAPCELL", "FILLER", "DECAP")
REGISTERS = re.compile(r"^(DFF|SDF|DHL|DLL)")
ROW_HEIGHT = 0.27


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_settings(path):
    """'set name value' lines of a flow settings file, braced values as flat lists."""
    lines = open(path).read().split("\n")
    settings = {}
    index = 0
    while index < len(lines):
        number = index + 1
        line = lines[index].strip()
        index += 1
        if not line or line.startswith("#"):
            continue
        match = re.match(r"set\s+(\w+)\s+(\S.*)$", line)
        if not match:
            raise ParseError("%s:%d: unparsed line: %s" % (path, number, line))
        name, value = match.groups()
        if value.startswith("{"):
            while value.count("{") > value.count("}"):
                if index >= len(lines):
                    raise ParseError("%s:%d: %s has no closing brace" % (path, number, name))
                value += " " + lines[index].strip()
                index += 1
            if value.count("{") != value.count("}") or not value.endswith("}"):
                raise ParseError("%s:%d: unparsed value of %s" % (path, number, name))
            value = re.sub(r"[{}]", " ", value).split()
        settings[name] = value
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


def section(text, name, path, required=True):
    """Entries of a DEF section, held to the count that its header declares."""
    match = re.search(r"^\s*%s\s+(\d+)\s*;(.*?)^\s*END %s" % (name, name), text, re.M | re.S)
    if not match:
        if required:
            raise ParseError("%s: no %s section" % (path, name))
        return 0, ""
    return int(match.group(1)), match.group(2)


def counted(entries, declared, name, path):
    if len(entries) != declared:
        raise ParseError("%s: %s declares %d entries, %d parsed" % (path, name, declared, len(entries)))
    return entries


def read_def(path):
    text = open(path).read()
    layout = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise ParseError("%s: no units or die area" % path)
    units = float(units.group(1))
    layout["die"] = [float(v) / units for v in die.groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    declared = len(re.findall(r"^ROW\s", text, re.M))
    if not rows or len(rows) != declared:
        raise ParseError("%s: %d rows, %d parsed" % (path, declared, len(rows)))
    layout["rows"] = rows

    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", body, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        entry = {"master": master, "placed": bool(place)}
        if place:
            entry.update(x=float(place.group(2)) / units, y=float(place.group(3)) / units,
                         orient=ORIENT[place.group(4)])
        components[name.replace("\\", "")] = entry
    layout["components"] = counted(components, declared, "COMPONENTS", path)

    declared, body = section(text, "PINS", path)
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET(.*?);", body, re.M | re.S):
        name, rest = match.groups()
        layer = re.search(r"LAYER\s+(\w+)", rest)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[name.replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "supply": "USE POWER" in rest or "USE GROUND" in rest}
    layout["pins"] = counted(pins, declared, "PINS", path)

    declared, body = section(text, "BLOCKAGES", path, required=False)
    blockages = []
    for match in re.finditer(r"^\s*-\s+(LAYER\s+(\w+)|PLACEMENT)(.*?);", body, re.M | re.S):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if not rect:
            raise ParseError("%s: blockage without a rectangle: %s" % (path, match.group(0).strip()))
        box = [float(v) / units for v in rect.groups()]
        kind = "placement" if match.group(1) == "PLACEMENT" else match.group(2)
        soft = "SOFT" in match.group(3) or "PARTIAL" in match.group(3)
        blockages.append({"kind": kind, "box": box, "soft": soft})
    layout["blockages"] = counted(blockages, declared, "BLOCKAGES", path)

    declared, body = section(text, "NETS", path)
    nets = {}
    wire_layers = set()
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", body, re.M | re.S):
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))
    layout["nets"] = counted(nets, declared, "NETS", path)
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
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + ROW_HEIGHT]


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def pin_edge(pin, die):
    if pin["x"] is None:
        return "unplaced"
    if abs(pin["x"] - die[0]) < 0.5:
        return "left"
    if abs(pin["x"] - die[2]) < 0.5:
        return "right"
    if abs(pin["y"] - die[1]) < 0.5:
        return "bottom"
    if abs(pin["y"] - die[3]) < 0.5:
        return "top"
    return "inside"


def utilization(layout, sizes, names=None):
    core = core_box(layout)
    area = 0.0
    for name, component in layout["components"].items():
        if component["master"].startswith(SKIPPED_CELLS) or (names is not None and name not in names):
            continue
        width, height = sizes[component["master"]]
        area += width * height
    return area / ((core[2] - core[0]) * (core[3] - core[1]))


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def judge_setting(report, settings, target, names, good, wanted):
    values = [settings.get(name) for name in names]
    shown = ", ".join("%s %s" % (name, " ".join(value) if isinstance(value, list) else value)
                      for name, value in zip(names, values) if value is not None)
    missing = [name for name, value in zip(names, values) if value is None]
    if missing:
        report.judge("settings " + target, False, "%s not set, target %s" % (" ".join(missing), wanted))
        return
    try:
        passed = good(*values)
    except (ValueError, TypeError, IndexError):
        passed = False
    report.judge("settings " + target, passed, "%s, target %s" % (shown, wanted))


def near(value, target, tolerance):
    return abs(float(value) - target) <= tolerance + 1e-9


def flat_chains(chains):
    return [word for clock, bits in chains.items() for word in [clock] + [str(bit) for bit in bits]]


def check_settings(report, settings, level):
    top = TOP_LAYER[level]
    if level == "fvt_part":
        judge_setting(report, settings, "utilization", ["utilization"],
                      lambda value: near(value, UTILIZATION, UTILIZATION_TOLERANCE),
                      "%.1f%% to %.1f%%" % (100 * (UTILIZATION - UTILIZATION_TOLERANCE),
                                            100 * (UTILIZATION + UTILIZATION_TOLERANCE)))
        judge_setting(report, settings, "aspect", ["aspect_ratio"],
                      lambda value: near(value, PART_ASPECT, PART_ASPECT_TOLERANCE),
                      "%.3f +- %.3f" % (PART_ASPECT, PART_ASPECT_TOLERANCE))
        judge_setting(report, settings, "SRAM master", ["sram_master"],
                      lambda value: value == SRAM_MASTER, SRAM_MASTER)
        judge_setting(report, settings, "SRAM orientations", ["sram_orients"],
                      lambda value: value == SRAM_ORIENTS, " ".join(SRAM_ORIENTS))
        judge_setting(report, settings, "pin channels", ["pin_channel"],
                      lambda value: near(value, PIN_CHANNEL, PIN_CHANNEL_TOLERANCE),
                      "%.3f +- %.3f um" % (PIN_CHANNEL, PIN_CHANNEL_TOLERANCE))
        judge_setting(report, settings, "port side", ["pin_edge", "pin_half"],
                      lambda edge, half: edge == PORT_EDGE and half == PORT_HALF,
                      "%s %s" % (PORT_EDGE, PORT_HALF))
    else:
        judge_setting(report, settings, "aspect", ["aspect_target"],
                      lambda value: near(value, TOP_ASPECT, TOP_ASPECT_TOLERANCE),
                      "%.2f +- %.2f" % (TOP_ASPECT, TOP_ASPECT_TOLERANCE))
        given = settings.get("partitions", [])
        places = {given[i]: tuple(given[i + 1:i + 4]) for i in range(0, len(given) - 3, 4)}
        wrong = [name for name, place in PARTITIONS.items() if places.get(name) != place]
        report.judge("settings partitions", "partitions" in settings and not wrong and len(places) == len(PARTITIONS),
                     "%d copies given%s, target %s" %
                     (len(places), (", %s differs" % wrong[0]) if wrong else "",
                      ", ".join("%s %s" % (name, place[0]) for name, place in PARTITIONS.items())))
        judge_setting(report, settings, "channel", ["channel_limit", "channel_width"],
                      lambda limit, width: float(limit) == CHANNEL_LIMIT and 0 < float(width) <= CHANNEL_LIMIT,
                      "limit %.0f um, width within it" % CHANNEL_LIMIT)
        judge_setting(report, settings, "keep-out size", ["keepout_size"],
                      lambda value: float(value) == KEEPOUT_SIZE, "%.0f um" % KEEPOUT_SIZE)
        judge_setting(report, settings, "keep-out position", ["keepout_south"],
                      lambda value: float(value) == KEEPOUT_SOUTH,
                      "%.0f um south of the die centre" % KEEPOUT_SOUTH)
        judge_setting(report, settings, "keep-out layers", ["keepout_layers"],
                      lambda value: sorted(value) == sorted(KEEPOUT_LAYERS), " ".join(KEEPOUT_LAYERS))

        given = settings.get("pin_sides", [])
        sides = {}
        for i in range(0, len(given) - 2, 3):
            sides.setdefault(given[i], []).append(tuple(given[i + 1:i + 3]))
        wrong = [pattern for pattern, edge, part in PIN_SIDES
                 if len(sides.get(pattern, [])) != 1 or sides[pattern][0][0] != edge
                 or sides[pattern][0][1] not in STRETCH_PARTS[part]]
        report.judge("settings port sides", "pin_sides" in settings and not wrong,
                     "%d patterns given%s, target %d interfaces on their edges" %
                     (len(sides), (", %s on %s" % (wrong[0], " ".join(" ".join(side) for side in sides.get(wrong[0], []))
                                                    or "no edge")) if wrong else "", len(PIN_SIDES)))

    judge_setting(report, settings, "routing layers", ["top_layer", "signal_layers"],
                  lambda layer, signal: layer == top and signal.split("-")[-1] == top, "up to %s" % top)
    wanted = flat_chains(SCAN_CHAINS[level])
    judge_setting(report, settings, "scan chains", ["scan_chains"],
                  lambda value: value == wanted, " ".join(wanted))


# ----------------------------------------------------------------------------
# Placed layout
# ----------------------------------------------------------------------------
def check_layers(report, layout, level):
    top = TOP_LAYER[level]
    pin_layers = {pin["layer"] for pin in layout["pins"].values()
                  if pin["layer"] and not pin["supply"]}
    used = pin_layers | layout["wire_layers"]
    above = [layer for layer in used if not layer.startswith("M") or layer_number(layer) > layer_number(top)]
    report.judge("routing layers", not above,
                 "signal pins and wires on %s, limit %s" % (" ".join(sorted(used)) or "no layer", top))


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


def check_scan(report, layout, level):
    expected = {bit: clock for clock, bits in SCAN_CHAINS[level].items() for bit in bits}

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
                    component = layout["components"].get(inst)
                    if component is None:
                        continue
                    if pin == "SI":
                        found.append(inst)
                    elif pin == "A" and re.match(r"(BUF|HB|INV)", component["master"]):
                        after.append(component.get("pin_nets", {}).get("Y"))
            if found:
                return found[0] if len(found) == 1 else None
            nets = [name for name in after if name]
            if not nets:
                return None
        return None

    chained = set()
    complete = 0
    for bit, clock in sorted(expected.items()):
        net = port_net.get("scan_in[%d]" % bit)
        flops = []
        step = follow(net, bit) if net else None
        while step not in (None, "end") and len(flops) <= len(layout["components"]):
            flops.append(step)
            step = follow(layout["components"][step].get("pin_nets", {}).get("QN"), bit)
        if step != "end" or not flops:
            report.judge("scan chain %d" % bit, False, "does not run from scan_in[%d] to scan_out[%d]" % (bit, bit))
            continue
        clocks = {clock_root(layout, layout["components"][inst]["pin_nets"].get("CLK"), drivers)
                  for inst in flops}
        last = flops[-1]
        good = clocks == {clock} and "stage1" not in last
        report.judge("scan chain %d" % bit, good,
                     "%d flops on %s, ends on %s, expected on %s" %
                     (len(flops), " ".join(sorted(str(c) for c in clocks)), last, clock))
        if good:
            complete += 1
            chained.update(flops)
    report.judge("scan chain count", complete == len(expected),
                 "%d of %d chains stitched whole" % (complete, len(expected)))

    # Full scan
    registers = [name for name, c in layout["components"].items() if REGISTERS.match(c["master"])]
    exempt = [name for name in registers if name not in chained and
              any(re.match(re.escape(prefix) + r"[./]", name) for prefix in UNCHAINED[level])]
    off = [name for name in registers if name not in chained and name not in exempt]
    report.judge("full scan", registers and not off,
                 "%d of %d registers on whole chains%s%s" %
                 (len(registers) - len(off) - len(exempt), len(registers),
                  (", %d in the reset synchronizers" % len(exempt)) if exempt else "",
                  (", %d off them such as %s" % (len(off), off[0])) if off else ""))


def check_partition(report, layout, sizes, floorplan):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    band = "%.1f%% to %.1f%%" % (100 * (UTILIZATION - UTILIZATION_TOLERANCE),
                                  100 * (UTILIZATION + UTILIZATION_TOLERANCE))

    # Starting utilization, with the scan flops
    if floorplan is None:
        report.judge("utilization at floorplan", False, "no floorplan DEF given")
        names = None
    else:
        value = utilization(floorplan, sizes)
        report.judge("utilization at floorplan", near(value, UTILIZATION, UTILIZATION_TOLERANCE),
                     "%.1f%%, target %s" % (100 * value, band))
        names = set(floorplan["components"])

    # The placed core holds the same start: placement's own buffers are left
    # out, and are shown apart
    value = utilization(layout, sizes, names)
    whole = utilization(layout, sizes)
    added = len(set(layout["components"]) - (names or set()))
    if names is None:
        detail = "%.1f%% of every cell, target %s" % (100 * value, band)
    else:
        detail = "%.1f%% of the floorplan's cells, target %s; %.1f%% with the %d cells added in placement" % \
                 (100 * value, band, 100 * whole, added)
    report.judge("utilization placed", near(value, UTILIZATION, UTILIZATION_TOLERANCE), detail)

    aspect = width / height
    report.judge("aspect", near(aspect, PART_ASPECT, PART_ASPECT_TOLERANCE),
                 "%.3f x %.3f um, %.4f, target %.3f +- %.3f" %
                 (width, height, aspect, PART_ASPECT, PART_ASPECT_TOLERANCE))

    # SRAM row: mirrored pairs along the north edge, pins facing a channel
    core = core_box(layout)
    srams = sorted((c for c in layout["components"].values() if c["master"] == SRAM_MASTER and c["placed"]),
                   key=lambda c: c["x"])
    orients = [c["orient"] for c in srams]
    report.judge("SRAM orientations", orients == SRAM_ORIENTS,
                 "%s west to east, expected %s" % (" ".join(orients) or "none", " ".join(SRAM_ORIENTS)))
    boxes = [box_of(c, sizes) for c in srams]
    north = all(core[3] - box[3] < 0.6 for box in boxes)
    report.judge("SRAM row on the north edge", north and len(boxes) == len(SRAM_ORIENTS),
                 "tops at %s um, core top %.2f um" % (" ".join("%.2f" % b[3] for b in boxes), core[3]))
    channels = [boxes[i + 1][0] - boxes[i][2] for i in range(0, len(boxes) - 1, 2)]
    report.judge("pin channels", len(channels) == 2 and
                 all(near(c, PIN_CHANNEL, PIN_CHANNEL_TOLERANCE) for c in channels),
                 "%s um, target %.3f +- %.3f um" %
                 (" ".join("%.3f" % c for c in channels), PIN_CHANNEL, PIN_CHANNEL_TOLERANCE))

    # Ports on the spine edge, south half
    signal = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    wrong = [name for name, pin in signal.items()
             if pin_edge(pin, die) != PORT_EDGE or pin["y"] > (die[1] + die[3]) / 2]
    report.judge("port side", signal and not wrong,
                 "%d ports, %d off the %s edge's %s half%s" %
                 (len(signal), len(wrong), PORT_EDGE, PORT_HALF, (", such as " + wrong[0]) if wrong else ""))


def check_top(report, layout, sizes):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.judge("aspect", near(aspect, TOP_ASPECT, TOP_ASPECT_TOLERANCE),
                 "%.3f x %.3f um, %.3f, target %.2f +- %.2f" %
                 (width, height, aspect, TOP_ASPECT, TOP_ASPECT_TOLERANCE))

    # Partition copies
    boxes = {}
    for name, (orient, column, row) in PARTITIONS.items():
        component = layout["components"].get(name)
        if component is None or not component["placed"]:
            report.judge("partition %s" % name, False, "missing or unplaced")
            continue
        box = box_of(component, sizes)
        boxes[(column, row)] = box
        corner = ((abs(box[0] - die[0]) < 0.01) if column == "west" else (abs(box[2] - die[2]) < 0.01)) and \
                 ((abs(box[1] - die[1]) < 0.01) if row == "south" else (abs(box[3] - die[3]) < 0.01))
        report.judge("partition %s" % name, component["orient"] == orient and corner,
                     "%s, %s in the %s%s corner, expected %s" %
                     (component["orient"], "placed" if corner else "not placed", row, column, orient))
    if len(boxes) != len(PARTITIONS):
        return

    channels = [boxes[(column, "north")][1] - boxes[(column, "south")][3] for column in ("west", "east")]
    spine = boxes[("east", "south")][0] - boxes[("west", "south")][2]
    report.judge("channel", all(0 < channel <= CHANNEL_LIMIT for channel in channels),
                 "%s um between the partition rows (west, east), limit %.0f um" %
                 (" and ".join("%.3f" % channel for channel in channels), CHANNEL_LIMIT))
    report.note("spine", "%.3f um" % spine)

    # Monitor keep-out
    centre_x = (boxes[("west", "south")][2] + boxes[("east", "south")][0]) / 2
    centre_y = (die[1] + die[3]) / 2 - KEEPOUT_SOUTH
    half = KEEPOUT_SIZE / 2
    keepout = [centre_x - half, centre_y - half, centre_x + half, centre_y + half]
    placement = [b for b in layout["blockages"] if b["kind"] == "placement" and not b["soft"]
                 and covers(b["box"], keepout)]
    report.judge("keep-out placement blockage", bool(placement),
                 "%.0f x %.0f um centred at (%.2f, %.2f)%s" %
                 (KEEPOUT_SIZE, KEEPOUT_SIZE, centre_x, centre_y, "" if placement else ", not blocked"))
    blocked = {b["kind"] for b in layout["blockages"] if b["kind"] != "placement" and covers(b["box"], keepout)}
    missing = [layer for layer in KEEPOUT_LAYERS if layer not in blocked]
    report.judge("keep-out routing blockages", not missing,
                 "layers %s blocked%s" % (" ".join(sorted(blocked)) or "none",
                                          (", missing " + " ".join(missing)) if missing else ""))
    inside = [name for name, c in layout["components"].items()
              if c["placed"] and overlap(box_of(c, sizes), keepout)]
    report.judge("keep-out free of cells", not inside,
                 "%d cells over it%s" % (len(inside), (", such as " + inside[0]) if inside else ""))

    # Port sides by interface
    stretches = {
        "channel": (boxes[("west", "south")][3], boxes[("west", "north")][1]),
        "spine": (boxes[("west", "south")][2], boxes[("east", "south")][0]),
    }
    signal = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    judged = set()
    for pattern, edge, part in PIN_SIDES:
        names = [name for name in signal if fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern)]
        judged.update(names)
        low, high = stretches[part]
        wrong = []
        for name in names:
            pin = signal[name]
            along = pin["y"] if edge in ("left", "right") else pin["x"]
            if pin_edge(pin, die) != edge or not low - 0.01 <= along <= high + 0.01:
                wrong.append(name)
        report.judge("ports %s" % pattern, names and not wrong,
                     "%d on the %s edge within the %s (%.1f to %.1f um)%s" %
                     (len(names) - len(wrong), edge, part, low, high,
                      (", %d elsewhere such as %s" % (len(wrong), wrong[0])) if wrong else ""))
    others = sorted(set(signal) - judged)
    report.judge("ports without a side", not others,
                 "%d%s" % (len(others), (", such as " + others[0]) if others else ""))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold flow settings and a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=["fvt_part", "fvt_top"])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan-def", help="DEF of the floorplan with scan flops, for its utilization")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings)
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef"))) + args.lef
        if not lefs:
            raise ParseError("no LEF in %s" % args.lef_dir)
        sizes = read_lef_sizes(lefs)
        layout = read_def(args.def_file)
        floorplan = read_def(args.floorplan_def) if args.floorplan_def else None
        for design in [layout] + ([floorplan] if floorplan else []):
            unknown = sorted({c["master"] for c in design["components"].values() if c["master"] not in sizes})
            if unknown:
                raise ParseError("no LEF for %s" % " ".join(unknown))
    except (OSError, ParseError, ValueError, KeyError, IndexError) as error:
        print("FAIL %s: the check could not run: %s" % (args.level, error))
        return 1

    report = Report()
    check_settings(report, settings, args.level)
    unplaced = [name for name, c in layout["components"].items() if not c["placed"]]
    report.judge("placement", not unplaced,
                 "%d components, %d unplaced" % (len(layout["components"]), len(unplaced)))
    if unplaced:
        print("%s: %d targets missed, and the layout is not judged while components are unplaced" %
              (args.level, report.failed))
        return 1
    if args.level == "fvt_part":
        check_partition(report, layout, sizes, floorplan)
    else:
        check_top(report, layout, sizes)
    check_layers(report, layout, args.level)
    check_scan(report, layout, args.level)

    print("%s: %s" % (args.level, "floorplan and scan targets met" if not report.failed
                      else "%d targets missed" % report.failed))
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
