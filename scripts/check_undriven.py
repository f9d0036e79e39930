#!/usr/bin/env python3
# ============================================================================
# check_undriven.py : undriven nets and clock gate enables of a netlist
# ============================================================================

import argparse
import gzip
import re
import sys


class ParseError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty: pin directions, bus widths, clock gate enables, tie cells
# ----------------------------------------------------------------------------
GROUP = re.compile(r'^\s*(cell|pin|bus|type)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(direction|bus_type|bit_width|clock_gate_enable_pin)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        widths = {}
        found = []
        stack = []
        cell = pin = kind = None
        with opener(path, "rt") as library:
            for line in library:
                group = GROUP.match(line)
                if group:
                    parent = stack[-1] if stack else None
                    stack.append(group.group(1))
                    if group.group(1) == "cell":
                        cell = {"pins": {}, "enables": set()}
                        cells[group.group(2)] = cell
                        found.append(cell)
                    elif group.group(1) in ("pin", "bus") and parent == "cell":
                        pin = group.group(2)
                        cell["pins"][pin] = {"direction": None, "width": 1, "type": None}
                    elif group.group(1) == "type":
                        kind = group.group(2)
                        widths[kind] = 1
                    elif group.group(1) in ("pin", "bus") and parent not in ("pin", "bus"):
                        stack[-1] = "other"
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        name, value = attribute.groups()
                        if name == "bit_width" and kind is not None and stack[-1] == "type":
                            widths[kind] = int(value)
                        elif pin is not None and stack and stack[-1] in ("pin", "bus"):
                            if name == "direction":
                                cell["pins"][pin]["direction"] = value
                            elif name == "bus_type":
                                cell["pins"][pin]["type"] = value
                            elif name == "clock_gate_enable_pin" and value == "true":
                                cell["enables"].add(pin)
                    elif "{" in line:
                        stack.append("other")
                for _ in range(line.count("}")):
                    if not stack:
                        raise ParseError("%s: unbalanced braces" % path)
                    closed = stack.pop()
                    if closed in ("pin", "bus") and stack and stack[-1] == "cell":
                        pin = None
                    elif closed == "cell":
                        cell = None
                    elif closed == "type":
                        kind = None
        for cell in found:
            for entry in cell["pins"].values():
                if entry["type"] is not None:
                    if entry["type"] not in widths:
                        raise ParseError("%s: bus type %s undefined" % (path, entry["type"]))
                    entry["width"] = widths[entry["type"]]
    if not cells:
        raise ParseError("no cells in the libraries")
    return cells


# ----------------------------------------------------------------------------
# Structural Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(literal):
    """Bits of a sized or based number, most significant first, as '0', '1', 'x' or 'z'."""
    size, _, rest = literal.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").strip().lower()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("z" if digit == "?" else digit) * step
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(step)
    width = int(size) if size else max(len(bits), 32)
    fill = bits[0] if bits[0] in "xz" else "0"
    return (fill * width + bits)[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.supplies = {}
        self.instances = []
        self.assigns = []


def read_range(stream):
    if stream.peek() != "[":
        return None
    stream.take("[")
    high = int(stream.next())
    stream.take(":")
    low = int(stream.next())
    stream.take("]")
    return high, low


class Stream:
    def __init__(self, items, path):
        self.items = items
        self.place = 0
        self.path = path

    def peek(self):
        return self.items[self.place] if self.place < len(self.items) else None

    def next(self):
        if self.place >= len(self.items):
            raise ParseError("%s: unexpected end" % self.path)
        self.place += 1
        return self.items[self.place - 1]

    def take(self, token):
        found = self.next()
        if found != token:
            raise ParseError("%s: '%s' where '%s' belongs, near token %d" % (self.path, found, token, self.place))


def read_expression(stream):
    """A connection or side of an assignment as a nested list of terms."""
    if stream.peek() == "{":
        stream.take("{")
        first = read_expression(stream)
        if stream.peek() == "{":
            if not (isinstance(first, tuple) and first[0] == "number"):
                raise ParseError("%s: replication without a count" % stream.path)
            inner = read_expression(stream)
            stream.take("}")
            return ("repeat", int(first[1]), inner)
        parts = [first]
        while stream.peek() == ",":
            stream.take(",")
            parts.append(read_expression(stream))
        stream.take("}")
        return ("concat", parts)
    token = stream.next()
    if "'" in token:
        return ("constant", constant_bits(token))
    if token.isdigit():
        return ("number", token)
    if not (token[0].isalpha() or token[0] in "_\\"):
        raise ParseError("%s: unread term '%s'" % (stream.path, token))
    if stream.peek() == "[":
        stream.take("[")
        high = int(stream.next())
        low = high
        if stream.peek() == ":":
            stream.take(":")
            low = int(stream.next())
        stream.take("]")
        return ("select", token, high, low)
    return ("net", token)


def read_verilog(path):
    stream = Stream(tokens(open(path).read()), path)
    modules = {}
    while stream.peek() is not None:
        stream.take("module")
        module = Module(stream.next())
        modules[module.name] = module
        stream.take("(")
        while stream.peek() != ")":
            stream.next()
        stream.take(")")
        stream.take(";")
        while stream.peek() != "endmodule":
            keyword = stream.next()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = read_range(stream)
                while True:
                    name = stream.next()
                    module.ranges[name] = width
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    elif keyword.startswith("supply"):
                        module.supplies[name] = keyword[-1]
                    if stream.peek() != ",":
                        break
                    stream.take(",")
                stream.take(";")
            elif keyword == "assign":
                while True:
                    left = read_expression(stream)
                    stream.take("=")
                    right = read_expression(stream)
                    module.assigns.append((left, right))
                    if stream.peek() != ",":
                        break
                    stream.take(",")
                stream.take(";")
            else:
                if stream.peek() == "#":
                    raise ParseError("%s: parameters on an instance of %s" % (path, keyword))
                name = stream.next()
                stream.take("(")
                connections = {}
                while stream.peek() != ")":
                    stream.take(".")
                    pin = stream.next()
                    stream.take("(")
                    connections[pin] = None if stream.peek() == ")" else read_expression(stream)
                    stream.take(")")
                    if stream.peek() == ",":
                        stream.take(",")
                stream.take(")")
                stream.take(";")
                module.instances.append((name, keyword, connections))
        stream.take("endmodule")
    if not modules:
        raise ParseError("%s: no module" % path)
    return modules


def bits(module, expression):
    """Bits of an expression, most significant first: (net, index) or a constant character."""
    kind = expression[0]
    if kind == "constant":
        return list(expression[1])
    if kind == "number":
        return list(constant_bits("'d" + expression[1]))
    if kind == "concat":
        return [bit for part in expression[1] for bit in bits(module, part)]
    if kind == "repeat":
        return bits(module, expression[2]) * expression[1]
    if kind == "select":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]
    name = expression[1]
    if name in module.supplies:
        return [module.supplies[name]]
    width = module.ranges.get(name)
    if width is None:
        return [(name, None)]
    high, low = width
    step = -1 if high >= low else 1
    return [(name, index) for index in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Drivers and readers of each bit
# ----------------------------------------------------------------------------
def show(bit):
    name, index = bit
    return name if index is None else "%s[%d]" % (name, index)


def check_module(module, cells, modules, faults):
    drivers = {}
    readers = {}
    constants = {}

    def drive(bit, source):
        if isinstance(bit, str):
            faults.append("%s: %s drives the constant %s" % (module.name, source, bit))
            return
        drivers.setdefault(bit, []).append(source)

    def read(bit, reader):
        if not isinstance(bit, str):
            readers.setdefault(bit, []).append(reader)

    for name, direction in module.ports.items():
        for bit in bits(module, ("net", name)):
            if direction == "input":
                drive(bit, "input port")
            elif direction == "output":
                read(bit, "output port")

    # Instances, whose pins come from the libraries or from a module of the netlist
    enables = []
    for instance, master, connections in module.instances:
        if master in cells:
            pins = cells[master]["pins"]
        elif master in modules:
            child = modules[master]
            pins = {port: {"direction": direction,
                           "width": len(bits(child, ("net", port)))}
                    for port, direction in child.ports.items()}
        else:
            faults.append("%s: %s is an instance of %s, which no library or module defines" %
                          (module.name, instance, master))
            continue
        tie = bool(pins) and all(pin["direction"] == "output" for pin in pins.values())
        for pin, entry in pins.items():
            place = "%s/%s" % (instance, pin)
            expression = connections.get(pin)
            if expression is None:
                if entry["direction"] == "input":
                    faults.append("%s: %s is open" % (module.name, place))
                continue
            connected = bits(module, expression)
            if len(connected) != entry["width"] and entry["direction"] == "input":
                faults.append("%s: %s gets %d bits, not %d" % (module.name, place, len(connected), entry["width"]))
            for bit in connected:
                if entry["direction"] == "output":
                    drive(bit, place)
                    if tie:
                        constants[bit] = master
                elif entry["direction"] == "input":
                    read(bit, place)
                else:
                    faults.append("%s: %s has direction %s" % (module.name, place, entry["direction"]))
        for pin in connections:
            if pin not in pins:
                faults.append("%s: %s has no pin %s" % (module.name, instance, pin))
        if master in cells:
            for pin in cells[master]["enables"]:
                enables.append(("%s/%s" % (instance, pin), connections.get(pin)))

    # Assignments, followed for constants
    copies = {}
    for left, right in module.assigns:
        targets = bits(module, left)
        sources = bits(module, right)
        sources = (["0"] * len(targets) + sources)[-len(targets):]
        for target, source in zip(targets, sources):
            drive(target, "assignment")
            if isinstance(source, str):
                constants[target] = "the constant %s" % source
            else:
                read(source, "assignment to %s" % show(target))
                copies[target] = source

    def constant_of(bit):
        seen = set()
        while bit in copies and bit not in seen and bit not in constants:
            seen.add(bit)
            bit = copies[bit]
        return constants.get(bit)

    for bit, sources in sorted(readers.items(), key=lambda item: show(item[0])):
        if bit not in drivers:
            faults.append("%s: %s has no driver (read by %s)" % (module.name, show(bit), ", ".join(sources[:3])))
    for bit, sources in sorted(drivers.items(), key=lambda item: show(item[0])):
        if len(sources) > 1:
            faults.append("%s: %s has %d drivers (%s)" % (module.name, show(bit), len(sources), ", ".join(sources[:3])))

    for place, expression in enables:
        if expression is None:
            continue
        for bit in bits(module, expression):
            if isinstance(bit, str):
                faults.append("%s: clock gate enable %s is tied to %s" % (module.name, place, bit))
            elif bit not in drivers:
                faults.append("%s: clock gate enable %s is undriven (%s)" % (module.name, place, show(bit)))
            elif constant_of(bit):
                faults.append("%s: clock gate enable %s is constant, from %s" % (module.name, place, constant_of(bit)))
    return len(enables)


def main():
    parser = argparse.ArgumentParser(description="Undriven nets and clock gate enables of a gate netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    faults = []
    try:
        cells = read_liberty(args.lib)
        modules = read_verilog(args.netlist)
        gates = sum(check_module(module, cells, modules, faults) for module in modules.values())
    except (ParseError, OSError, ValueError, KeyError, IndexError) as error:
        head = "undriven FAIL: %s" % error
        faults = None

    if faults is not None:
        instances = sum(len(module.instances) for module in modules.values())
        if faults:
            head = "undriven FAIL: %s, %d faults" % (args.netlist, len(faults))
        else:
            head = "undriven PASS: %s, %d instances, %d clock gates, every read bit and enable driven" % (
                args.netlist, instances, gates)
    with open(args.report, "w") as channel:
        channel.write(head + "\n")
        for fault in faults or []:
            channel.write("FAIL %s\n" % fault)
    print(head)
    for fault in (faults or [])[:20]:
        print("FAIL %s" % fault)
    return 0 if faults == [] else 1


if __name__ == "__main__":
    sys.exit(main())
