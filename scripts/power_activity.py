#!/usr/bin/env python3
# ============================================================================
# power_activity.py : net activity onto the pins of every cell
# ============================================================================

import argparse
import json
import re
import sys

# Ports whose duty gives the traffic of the window
TRAFFIC_PORTS = ("desc_valid", "desc_ready", "upd_valid", "upd_ready",
                 "vrd_valid", "vrd_ready", "exp_valid", "exp_ready", "ahb_hsel")


# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def escape(name):
    """The tool matches a divider inside a name only in its escaped form."""
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name.replace("/", "\\/"))


# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------
class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = {}
        self.children = {}


def read_saif(path):
    text = open(path).read()
    tokens = re.findall(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+", text)
    header = {}
    root = Scope("")
    stack = [root]
    position = 0

    def value_list(start):
        """Tokens up to the parenthesis that closes the one before start."""
        depth = 1
        index = start
        while depth:
            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
            index += 1
        return tokens[start:index - 1], index

    while position < len(tokens):
        token = tokens[position]
        if token == ")":
            if len(stack) > 1:
                stack.pop()
            position += 1
            continue
        if token != "(":
            raise SystemExit("FAIL activity: unexpected '%s' in %s" % (token, path))
        keyword = tokens[position + 1]
        if keyword == "SAIFILE":
            position += 2
        elif keyword == "INSTANCE":
            scope = Scope(unescape(tokens[position + 2]))
            stack[-1].children[scope.name] = scope
            stack.append(scope)
            position += 3
        elif keyword in ("NET", "PORT"):
            body, position = value_list(position + 2)
            index = 0
            while index < len(body):
                if body[index] != "(":
                    raise SystemExit("FAIL activity: unparsed net entry near '%s' in %s" % (body[index], path))
                name = unescape(body[index + 1])
                values = {}
                index += 2
                while body[index] == "(":
                    values[body[index + 1]] = int(body[index + 2])
                    index += 4
                stack[-1].nets[name] = values
                index += 1
        else:
            body, position = value_list(position + 2)
            header[keyword] = " ".join(body)
    return header, root


def find_scope(root, path):
    scope = root
    for name in path.split("/"):
        if name not in scope.children:
            raise SystemExit("FAIL activity: scope %s not in the activity file" % path)
        scope = scope.children[name]
    return scope


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


def read_netlists(paths):
    modules = {}
    for path in paths:
        tokens = [t[1:] if t.startswith("\\") else t for t in TOKEN.findall(open(path).read())]
        position = 0
        module = None
        while position < len(tokens):
            if tokens[position] == "endmodule":
                module = None
                position += 1
                continue
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            head = statement[0] if statement else ""
            if head == "module":
                module = modules.setdefault(statement[1], {"instances": [], "aliases": {}})
            elif head in ("input", "output", "inout", "wire", ""):
                continue
            elif head == "assign":
                equals = statement.index("=")
                module["aliases"][net_key(statement[1:equals])] = net_key(statement[equals + 1:])
            elif module is not None:
                module["instances"].append(parse_instance(statement, path))
    return modules


def net_key(tokens):
    """One bit of one net, or None for anything wider or constant."""
    if len(tokens) == 1 and not tokens[0][0].isdigit() and tokens[0] not in "{}[],":
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return "%s[%s]" % (tokens[0], tokens[2])
    return None


def parse_instance(statement, path):
    cell, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise SystemExit("FAIL netlist: unparsed instance %s %s in %s" % (cell, name, path))
    pins = {}
    index = 3
    while index < len(statement) - 1:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            raise SystemExit("FAIL netlist: unparsed connection of %s in %s" % (name, path))
        pin = statement[index + 1]
        depth = 1
        start = index + 3
        index = start
        while depth:
            depth += {"(": 1, ")": -1}.get(statement[index], 0)
            index += 1
        pins[pin] = statement[start:index - 1]
    return cell, name, pins


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
class Tally:
    def __init__(self):
        self.pins = 0
        self.found = 0
        self.open = 0
        self.wide = 0
        self.missing = []


def map_scope(module_name, scope, modules, tally, path):
    """Scope entries for every cell of the module, by the nets on its pins."""
    module = modules[module_name]
    cells = {}
    for cell, name, pins in module["instances"]:
        if cell in modules:
            if name not in scope.children:
                raise SystemExit("FAIL activity: no scope for %s/%s" % (path, name))
            cells[name] = map_scope(cell, scope.children[name], modules, tally, path + "/" + name)
            continue
        # Open pins and tied constants carry no activity of their own
        keys = {pin: net_key(tokens) for pin, tokens in pins.items()
                if tokens and not (len(tokens) == 1 and tokens[0][0].isdigit())}
        tally.open += len(pins) - len(keys)
        if not keys:
            continue
        if any(key is None for key in keys.values()):
            # Macros with bus connections keep the scope of their model
            tally.wide += 1
            if name in scope.children:
                cells[name] = scope.children[name]
            continue
        entry = Scope(name)
        for pin, key in keys.items():
            tally.pins += 1
            values = scope.nets.get(key) or scope.nets.get(module["aliases"].get(key, ""))
            if values is None:
                tally.missing.append("%s/%s/%s" % (path, name, pin))
                continue
            tally.found += 1
            entry.nets[pin] = values
        cells[name] = entry
    result = Scope(scope.name)
    result.nets = scope.nets
    result.children = cells
    return result


def write_scope(out, scope):
    out.write("(INSTANCE %s\n" % escape(scope.name))
    if scope.nets:
        out.write("(NET\n")
        for name, values in scope.nets.items():
            out.write("(%s %s)\n" % (escape(name), " ".join("(%s %d)" % item for item in values.items())))
        out.write(")\n")
    for child in scope.children.values():
        write_scope(out, child)
    out.write(")\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Give every cell pin the activity of its net.")
    parser.add_argument("--activity", required=True, help="activity file of the simulation, by net")
    parser.add_argument("--scope", required=True, help="path of the design in it, such as fvt_tb/dut")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True, help="activity file by pin")
    parser.add_argument("--summary", required=True, help="JSON of the window and the pins covered")
    args = parser.parse_args()

    header, root = read_saif(args.activity)
    scope = find_scope(root, args.scope)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        raise SystemExit("FAIL netlist: no module %s" % args.top)
    if "DURATION" not in header or "TIMESCALE" not in header:
        raise SystemExit("FAIL activity: no DURATION or TIMESCALE in %s" % args.activity)

    tally = Tally()
    mapped = map_scope(args.top, scope, modules, tally, args.scope)

    with open(args.out, "w") as out:
        out.write("(SAIFILE\n")
        for keyword in ("SAIFVERSION", "DIRECTION", "DESIGN", "DATE", "VENDOR", "PROGRAM_NAME",
                        "VERSION", "DIVIDER", "TIMESCALE", "DURATION"):
            if keyword in header:
                out.write("(%s %s)\n" % (keyword, header[keyword]))
        names = args.scope.split("/")
        for name in names[:-1]:
            out.write("(INSTANCE %s\n" % escape(name))
        write_scope(out, mapped)
        out.write(")\n" * (len(names) - 1))
        out.write(")\n")

    scale = re.match(r"(\d+)\s*(fs|ps|ns|us|ms|s)", header["TIMESCALE"])
    unit = int(scale.group(1)) * {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6, "ms": 1e-3, "s": 1.0}[scale.group(2)]
    duration = int(header["DURATION"]) * unit
    ports = {name: scope.nets[name] for name in TRAFFIC_PORTS + ("core_clk",) if name in scope.nets}
    summary = {
        "duration_s": duration,
        "cell_pins": tally.pins,
        "cell_pins_with_activity": tally.found,
        "cell_pins_open": tally.open,
        "bus_connected_cells": tally.wide,
        "missing_examples": tally.missing[:20],
        "ports": {name: {"high_share": values.get("T1", 0) * unit / duration,
                         "toggles": values.get("TC", 0)} for name, values in ports.items()},
    }
    json.dump(summary, open(args.summary, "w"), indent=1)
    print("activity: %.1f ns, %d of %d cell pins from their nets, %d cells on buses" %
          (duration * 1e9, tally.found, tally.pins, tally.wide))
    return 0


if __name__ == "__main__":
    sys.exit(main())
