#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views held to one another
# ============================================================================

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import Graph, clean_name, range_bits, read_directions, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"SDF[HL]x")
PASS_THROUGH = re.compile(r"(BUF|HB|CKBUF|INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


# ----------------------------------------------------------------------------
# Ports of each view: name -> (direction, width or None)
# ----------------------------------------------------------------------------
def bus(bits):
    """Width of a port from its bit indexes; None for a single bit."""
    if bits == [None]:
        return None
    if None in bits or sorted(bits) != list(range(min(bits), max(bits) + 1)):
        raise ValueError("bits %s are not one whole bus" % sorted(b for b in bits if b is not None))
    return (max(bits), min(bits))


def netlist_ports(ports):
    return {name: (direction, (max(width), min(width)) if width else None)
            for name, (direction, width) in ports.items()}


def lef_ports(path, level):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (level, level), text, re.M | re.S)
    if not macro:
        raise ValueError("%s has no MACRO %s" % (path, level))
    bits = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION\s+(\w+)", body)
        if not direction:
            raise ValueError("%s: pin %s has no direction" % (path, name))
        base, index = re.match(r"^(.*?)(?:\[(\d+)\])?$", name).groups()
        bits.setdefault(base, (direction.group(1).lower(), []))[1].append(int(index) if index else None)
    return {name: (direction, bus(indexes)) for name, (direction, indexes) in bits.items()}


def liberty_ports(path, level):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S)
    types = {}
    for name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        ends = dict(re.findall(r"\b(bit_from|bit_to)\s*:\s*(\d+)", body))
        types[name] = (int(ends["bit_from"]), int(ends["bit_to"]))
    cell = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(level), text)
    if not cell:
        raise ValueError("%s has no cell %s" % (path, level))

    # Top-level groups of the cell, by brace depth
    ports = {}
    depth = 0
    position = cell.end()
    group = re.compile(r"\b(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{|[{}]")
    while depth >= 0:
        match = group.search(text, position)
        if not match:
            raise ValueError("%s: cell %s is not closed" % (path, level))
        position = match.end()
        if match.group(0) == "}":
            depth -= 1
            continue
        if match.group(1) and depth == 0:
            body = text[position:closing_brace(text, position)]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", body)
            if not direction:
                raise ValueError("%s: %s %s has no direction" % (path, match.group(1), match.group(2)))
            width = None
            if match.group(1) == "bus":
                kind = re.search(r"\bbus_type\s*:\s*\"?(\w+)\"?", body)
                if not kind or kind.group(1) not in types:
                    raise ValueError("%s: bus %s has no known bus_type" % (path, match.group(2)))
                width = tuple(sorted(types[kind.group(1)], reverse=True))
            ports[match.group(2)] = (direction.group(1), width)
        depth += 1
    return ports


def spef_ports(path):
    """The design named in a SPEF file, and its ports from the *PORTS section."""
    design = None
    names = {}
    bits = {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            if words[0] == "*DESIGN" and len(words) > 1:
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*D_NET", "*R_NET", "*D_PNET", "*R_PNET"):
                break
            elif words[0].startswith("*") and words[0][1:].isdigit() and section == "*NAME_MAP":
                names[words[0]] = words[1]
            elif section == "*PORTS":
                if len(words) < 2 or words[1] not in directions:
                    raise ValueError("%s: port line not understood: %s" % (path, line.rstrip()))
                name = names.get(words[0], words[0]).replace("\\", "")
                base, index = re.match(r"^(.*?)(?:\[(\d+)\])?$", name).groups()
                bits.setdefault(base, (directions[words[1]], []))[1].append(int(index) if index else None)
            elif words[0].startswith("*") and not words[0][1:].isdigit():
                section = None
    if design is None:
        raise ValueError("%s names no design" % path)
    return design, {name: (direction, bus(indexes)) for name, (direction, indexes) in bits.items()}


def closing_brace(text, start):
    depth = 1
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def describe(port):
    if port is None:
        return "absent"
    direction, width = port
    return direction + ("[%d:%d]" % width if width else "")


# ----------------------------------------------------------------------------
# Scan order file
# ----------------------------------------------------------------------------
def read_order(path):
    chains = []
    chain = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 2 and chain is None:
            chain = {"bit": int(words[1]), "flops": [], "scope": None, "line": number}
        elif words[0] == "end" and len(words) == 1 and chain is not None:
            for key in ("scan_in", "scan_out", "clock", "length"):
                if key not in chain:
                    raise ValueError("%s line %d: chain %d has no %s" % (path, number, chain["bit"], key))
            chains.append(chain)
            chain = None
        elif chain is not None and len(words) == 2 and words[0] in ("scan_in", "scan_out", "clock", "scope", "inverting"):
            chain[words[0]] = words[1]
        elif chain is not None and len(words) == 2 and words[0] == "length":
            chain["length"] = int(words[1])
        elif chain is not None and len(words) == 2 and words[0] == "flop":
            chain["flops"].append(words[1])
        else:
            raise ValueError("%s line %d not understood: %s" % (path, number, line.rstrip()))
    if chain is not None:
        raise ValueError("%s: chain %d has no end" % (path, chain["bit"]))
    if not chains:
        raise ValueError("%s lists no chain" % path)
    return chains


class Design:
    """The netlist's modules, with their connectivity, by clean instance name."""

    def __init__(self, netlist, models):
        self.directions = read_directions(models + [netlist])
        self.modules = read_netlist(netlist, self.directions)
        self.graphs = {}
        self.names = {}

    def graph(self, module):
        if module not in self.graphs:
            self.graphs[module] = Graph(self.modules[module], self.directions)
            self.names[module] = {clean_name(name): name for name in self.modules[module].instances}
        return self.graphs[module]

    def instance(self, module, name):
        self.graph(module)
        return self.names[module].get(name)

    def reach(self, module, net, watched):
        """Scan inputs of flops and blocks, and the watched port bits, reached from a net through buffers and
        inverters."""
        graph = self.graph(module)
        found = []
        work = [net]
        seen = {net}
        while work:
            net = work.pop()
            for name, bit in graph.loads.get(net, []):
                if name == "=":
                    after = bit
                else:
                    master = self.modules[module].instances[name][0]
                    if bit == "SI" or (master in self.modules and bit.startswith("scan_in[")):
                        found.append((name, bit))
                        continue
                    if bit != "A" or not PASS_THROUGH.match(master):
                        continue
                    after = graph.output_of(name, self.directions)
                if after and after not in seen:
                    seen.add(after)
                    work.append(after)
                    if after in watched:
                        found.append(("port", after))
        return found

    def port_bits(self, module, name):
        width = self.modules[module].ports.get(name, (None, None))[1]
        return set(range_bits(name, width))

    def clock_port(self, module, net):
        """The port that drives a clock net through buffers, inverters and clock gates."""
        graph = self.graph(module)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in self.modules[module].ports:
                return net
            driver = graph.drivers.get(net)
            if driver is None:
                return None
            name, bit = driver
            if name == "=":
                net = bit
                continue
            master = self.modules[module].instances[name][0]
            pin = "CLK" if CLOCK_GATE.match(master) else "A" if PASS_THROUGH.match(master) else None
            net = graph.pin_bits.get((name, pin)) if pin else None
        return None


def check_chain(design, level, chain, fail):
    """Walk one chain from its scan_in port to its scan_out port, flop by flop."""
    bit = chain["bit"]
    where = "chain %d" % bit
    top = design.modules[level]
    for key, direction in (("scan_in", "input"), ("scan_out", "output")):
        port = chain[key]
        name, index = re.match(r"^(\w+)(?:\[(\d+)\])?$", port).groups()
        width = top.ports.get(name, (None, None))[1]
        if top.ports.get(name, (None,))[0] != direction or (index is not None and (
                width is None or not min(width) <= int(index) <= max(width))):
            fail("%s: %s %s is no %s port of %s" % (where, key, port, direction, level))
            return
    if chain["length"] != len(chain["flops"]):
        fail("%s: length %d, but %d flops are listed" % (where, chain["length"], len(chain["flops"])))

    # Into the scope, if the chain runs inside a block
    module = level
    net = chain["scan_in"]
    inner_in = None
    if chain["scope"]:
        block = design.instance(level, chain["scope"])
        if block is None:
            fail("%s: no instance %s in %s" % (where, chain["scope"], level))
            return
        stops = design.reach(level, net, set())
        if len(stops) != 1 or stops[0][0] != block or not stops[0][1].startswith("scan_in["):
            fail("%s: %s reaches %s, not one scan input of %s" % (
                where, net, ", ".join("%s/%s" % (clean_name(s), p) for s, p in stops) or "nothing", chain["scope"]))
            return
        inner_in = stops[0][1]
        module = top.instances[block][0]
        net = inner_in

    # Flop by flop
    watched = design.port_bits(module, "scan_out")
    clock = None
    for place, flop in enumerate(chain["flops"], 1):
        name = design.instance(module, flop)
        if name is None:
            fail("%s: flop %d, %s, is not in %s" % (where, place, flop, module))
            return
        master = design.modules[module].instances[name][0]
        if not SCAN_FLOP.match(master):
            fail("%s: flop %d, %s, is a %s, no scan flop" % (where, place, flop, master))
            return
        stops = design.reach(module, net, watched)
        if stops != [(name, "SI")]:
            source = chain["flops"][place - 2] if place > 1 else chain["scan_in"]
            fail("%s: flop %d, %s, does not follow %s; that reaches %s" % (
                where, place, flop, source, ", ".join(clean_name(s) if s != "port" else p for s, p in stops) or "nothing"))
            return
        port = design.clock_port(module, design.graph(module).pin_bits.get((name, "CLK")))
        if clock is None:
            clock = port
        elif port != clock:
            fail("%s: flop %d, %s, is clocked from %s, the chain from %s" % (where, place, flop, port, clock))
            return
        net = design.graph(module).pin_bits.get((name, "QN"))

    # Out of the scope and to the port
    stops = design.reach(module, net, watched)
    if chain["scope"]:
        if stops != [("port", inner_in.replace("scan_in", "scan_out"))]:
            fail("%s: the last flop reaches %s, not %s of %s" % (
                where, ", ".join(p for _, p in stops) or "nothing", inner_in.replace("scan_in", "scan_out"), chain["scope"]))
            return
        inner_clock = clock
        net = design.graph(level).pin_bits.get((block, inner_in.replace("scan_in", "scan_out")))
        stops = design.reach(level, net, design.port_bits(level, "scan_out"))
        clock = design.clock_port(level, design.graph(level).pin_bits.get((block, inner_clock)))
    if stops != [("port", chain["scan_out"])]:
        fail("%s: the last flop reaches %s, not %s" % (
            where, ", ".join(p if s == "port" else clean_name(s) for s, p in stops) or "nothing", chain["scan_out"]))
        return
    if clock != chain["clock"]:
        fail("%s: flops clocked from %s, the order file gives %s" % (where, clock, chain["clock"]))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a level's netlist, LEF, Liberty and scan order to one another.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models, for pin directions")
    args = parser.parse_args()

    problems = []

    def fail(text):
        problems.append(text)
        print("FAIL %s: %s" % (args.level, text))

    # Ports
    design = Design(args.netlist, args.models)
    if args.level not in design.modules:
        raise ValueError("no module %s in %s" % (args.level, args.netlist))
    reference = netlist_ports(design.directions[args.level])
    views = [("LEF", lef_ports(args.lef, args.level))]
    views += [(os.path.basename(path), liberty_ports(path, args.level)) for path in args.lib]
    design_name, ports = spef_ports(args.spef)
    if design_name != args.level:
        fail("%s names design %s" % (os.path.basename(args.spef), design_name))
    views.append(("SPEF", ports))
    for label, ports in views:
        for name in sorted(set(reference) | set(ports)):
            if reference.get(name) != ports.get(name):
                fail("port %s: netlist %s, %s %s" % (name, describe(reference.get(name)), label, describe(ports.get(name))))
    print("%s: %d ports compared in the netlist, the LEF, the SPEF and %d Liberty files" % (
        args.level, len(reference), len(args.lib)))

    # Chains
    chains = read_order(args.scan)
    seen = {}
    for chain in chains:
        if chain["bit"] in seen:
            fail("chain %d is listed twice" % chain["bit"])
            continue
        seen[chain["bit"]] = chain
        check_chain(design, args.level, chain, fail)
    flops = sum(len(chain["flops"]) for chain in chains)
    print("%s: %d chains of %d flops walked in the netlist" % (args.level, len(chains), flops))

    print("%s: %s" % (args.level, "%d problems" % len(problems) if problems else "views agree"))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL views not compared: %s" % error)
        sys.exit(1)
