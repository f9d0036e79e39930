#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chains traced through routed netlists
# ============================================================================

import argparse
import re
import sys

PARTITIONS = ["u_part_nw", "u_part_ne", "u_part_sw", "u_part_se"]
PARTITION_CHAINS = 8
FIRST_PARTITION_BIT = 4

# Top chains by scan bit; every other chain is on the core clock
CLOCKS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "fabric_clk"}

SCAN_FLOP = re.compile(r"SDF[HL]x")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
CLOCK_GATE = re.compile(r"ICG")


# ----------------------------------------------------------------------------
# Verilog readers
# ----------------------------------------------------------------------------
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def parse_range(text):
    match = re.match(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", text.strip())
    return (int(match.group(1)), int(match.group(2))) if match else None


def range_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]


def read_directions(paths):
    """Port directions and ranges of every module in model or netlist files."""
    modules = {}
    for path in paths:
        text = strip_comments(open(path).read())
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(?:\((.*?)\))?\s*;(.*?)\bendmodule\b",
                                 text, re.S):
            name, _, header, body = match.groups()
            ports = {}
            declarations = [header or ""] + re.findall(r"\b((?:input|output|inout)\b[^;]*);", body)
            for declaration in declarations:
                direction = None
                width = None
                for item in declaration.split(","):
                    words = item.strip()
                    keyword = re.match(r"(input|output|inout)\b", words)
                    if keyword:
                        direction = keyword.group(1)
                        width = None
                        words = words[keyword.end():]
                    words = re.sub(r"\b(wire|reg|logic|signed|var)\b", " ", words).strip()
                    found = parse_range(words)
                    if found:
                        width = found
                        words = words[words.index("]") + 1:].strip()
                    if direction and re.match(r"^(\\\S+|\w+)$", words):
                        ports[words] = (direction, width)
            modules[name] = ports
    return modules


class Module:
    """One flat module of a structural netlist."""

    def __init__(self, name, body, ports):
        self.name = name
        self.ports = ports
        self.instances = {}
        self.widths = dict((port, width) for port, (_, width) in ports.items())
        for match in re.finditer(r"\b(?:wire|input|output|inout)\s*(\[[^\]]*\])?\s*([^;]*);", body):
            width = parse_range(match.group(1)) if match.group(1) else None
            for net in match.group(2).split(","):
                net = net.strip()
                if net:
                    self.widths[net] = width
        self.assigns = []
        for match in re.finditer(r"\bassign\s+(.*?)\s*=\s*(.*?);", body, re.S):
            left = self.expand(match.group(1))
            right = self.expand(match.group(2))
            self.assigns.extend(zip(left, right))
        instance = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
        for match in instance.finditer(body):
            master, name, connections = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
                pins[pin] = self.expand(expression)
            self.instances[name] = (master, pins)

    def expand(self, expression):
        """Bits of a connection, most significant first; constants as 1'b0/1'b1."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in split_concatenation(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        constant = re.match(r"(\d*)'([bhd])([0-9a-fA-FxzXZ_]+)$", expression)
        if constant:
            size = int(constant.group(1) or 32)
            digits = constant.group(3).replace("_", "")
            value = int(digits, {"b": 2, "h": 16, "d": 10}[constant.group(2)]) \
                if re.match(r"^[0-9a-fA-F]+$", digits) else None
            return ["1'bx" if value is None else "1'b%d" % ((value >> i) & 1) for i in range(size - 1, -1, -1)]
        escaped = re.match(r"(\\\S+)\s*(\[.*\])?$", expression)
        plain = re.match(r"(\w+)\s*(\[.*\])?$", expression)
        match = escaped or plain
        if not match:
            raise ValueError("connection not understood in %s: %s" % (self.name, expression))
        name, select = match.groups()
        if select is None:
            return range_bits(name, self.widths.get(name))
        part = parse_range(select)
        if part:
            return range_bits(name, part)
        return ["%s%s" % (name, select.replace(" ", ""))]


def split_concatenation(text):
    parts = []
    depth = 0
    start = 0
    for i, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def read_netlist(path, directions):
    text = strip_comments(open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name, _, body = match.groups()
        modules[name] = Module(name, body, directions.get(name, {}))
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Graph:
    """Pin bits of one module with their nets, and their directions."""

    def __init__(self, module, directions):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.pin_bits = {}
        unknown = set()
        for name, (master, pins) in module.instances.items():
            ports = directions.get(master)
            if ports is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                if pin not in ports:
                    raise ValueError("%s has no pin %s (instance %s)" % (master, pin, name))
                direction, width = ports[pin]
                bits = range_bits(pin, width)
                if len(bits) != len(nets):
                    raise ValueError("%s.%s: %d bits connected to %d" % (name, pin, len(nets), len(bits)))
                for bit, net in zip(bits, nets):
                    self.pin_bits[(name, bit)] = net
                    if direction == "input":
                        self.loads.setdefault(net, []).append((name, bit))
                    elif direction == "output":
                        self.drivers[net] = (name, bit)
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))
            self.drivers[left] = ("=", right)
        if unknown:
            raise ValueError("no model for %s" % " ".join(sorted(unknown)))

    def output_of(self, name, directions):
        master, pins = self.module.instances[name]
        outputs = [pin for pin in pins if directions[master][pin][0] == "output"]
        if len(outputs) != 1:
            return None
        return self.pin_bits.get((name, outputs[0]))


def clean_name(name):
    return name.lstrip("\\").replace("\\", "").strip()


def flop_name(flop):
    """A flop of the module itself, or (partition instance, flop) inside one."""
    if isinstance(flop, tuple):
        return "%s/%s" % (flop[0], clean_name(flop[1]))
    return clean_name(flop)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------
class Tracer:
    def __init__(self, modules, directions):
        self.modules = modules
        self.directions = directions
        self.graphs = {}
        self.partition_chains = {}

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self.modules[name], self.directions)
        return self.graphs[name]

    def next_stops(self, graph, net):
        """Scan inputs, partition scan pins and ports reached from a net through
        buffers and inverters, each with the inversions on the way."""
        stops = []
        seen = set()
        work = [(net, 0)]
        while work:
            net, inverted = work.pop()
            if net in seen:
                continue
            seen.add(net)
            port = re.match(r"scan_out\[(\d+)\]$", net)
            if port:
                stops.append(("out", int(port.group(1)), inverted))
            for name, pin in graph.loads.get(net, []):
                if name == "=":
                    work.append((pin, inverted))
                    continue
                master = graph.module.instances[name][0]
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        stops.append(("flop", name, inverted))
                elif master in self.modules and master != graph.module.name:
                    bit = re.match(r"scan_in\[(\d+)\]$", pin)
                    if bit:
                        stops.append(("block", (name, int(bit.group(1))), inverted))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    after = graph.output_of(name, self.directions)
                    if after:
                        work.append((after, inverted ^ bool(INVERTER.match(master))))
        return stops

    def trace(self, module_name, bit):
        """Walk one chain from scan_in[bit]: flops, inversions, end bit, problems."""
        graph = self.graph(module_name)
        net = "scan_in[%d]" % bit
        flops = []
        inverted = 0
        visited = set()
        while True:
            stops = self.next_stops(graph, net)
            if len(stops) != 1:
                where = "scan_in[%d]" % bit if not flops else flop_name(flops[-1])
                if not stops:
                    return flops, inverted, None, "broken after %s, %d flops in" % (where, len(flops))
                return flops, inverted, None, "splits after %s into %d paths" % (where, len(stops))
            kind, target, flips = stops[0]
            inverted ^= flips
            if kind == "out":
                return flops, inverted, target, None
            if kind == "flop":
                if target in visited:
                    return flops, inverted, None, "loops back to %s" % clean_name(target)
                visited.add(target)
                flops.append(target)
                inverted ^= 1
                net = graph.pin_bits.get((target, "QN"))
                if net is None:
                    return flops, inverted, None, "%s has no QN net" % clean_name(target)
                continue
            name, inner_bit = target
            master = graph.module.instances[name][0]
            inner = self.partition_chain(master, inner_bit)
            if inner["problem"]:
                return flops, inverted, None, "%s chain %d: %s" % (name, inner_bit, inner["problem"])
            flops.extend((name, flop) for flop in inner["flops"])
            inverted ^= inner["inverted"]
            net = graph.pin_bits.get((name, "scan_out[%d]" % inner["end"]))
            if net is None:
                return flops, inverted, None, "%s scan_out[%d] is open" % (name, inner["end"])

    def partition_chain(self, module_name, bit):
        key = (module_name, bit)
        if key not in self.partition_chains:
            flops, inverted, end, problem = self.trace(module_name, bit)
            if problem is None and end != bit:
                problem = "ends at scan_out[%d]" % end
            self.partition_chains[key] = {"flops": flops, "inverted": inverted, "end": end, "problem": problem}
        return self.partition_chains[key]

    def test_enables(self, module_name):
        """Clock gates whose test enable is not reached from the scan_en port."""
        graph = self.graph(module_name)
        reached = set()
        work = ["scan_en"]
        while work:
            net = work.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in graph.loads.get(net, []):
                if name == "=":
                    work.append(pin)
                    continue
                master = graph.module.instances[name][0]
                if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    after = graph.output_of(name, self.directions)
                    if after:
                        work.append(after)
        gates = [(name, pins) for name, (master, pins) in graph.module.instances.items()
                 if CLOCK_GATE.match(master)]
        open_gates = [name for name, pins in gates if pins.get("SE", [None])[0] not in reached]
        return len(gates), open_gates

    def clock_root(self, module_name, net):
        """Port that a clock net comes from, through buffers, inverters and gates."""
        graph = self.graph(module_name)
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.modules[module_name].ports:
                return net
            driver = graph.drivers.get(net)
            if driver is None:
                return None
            name, _ = driver
            if name == "=":
                net = driver[1]
                continue
            master = graph.module.instances[name][0]
            if CLOCK_GATE.match(master):
                net = graph.pin_bits.get((name, "CLK"))
            elif BUFFER.match(master) or INVERTER.match(master):
                net = graph.pin_bits.get((name, "A"))
            else:
                return None
        return None

    def chain_clocks(self, module_name, flops):
        """Clock ports of a chain's flops, each seen from the top module."""
        clocks = set()
        for flop in flops:
            if isinstance(flop, tuple):
                instance, inner = flop
                master = self.modules[module_name].instances[instance][0]
                port = self.clock_root(master, self.graph(master).pin_bits.get((inner, "CLK")))
                net = self.graph(module_name).pin_bits.get((instance, port)) if port else None
                clocks.add(self.clock_root(module_name, net) if net else None)
            else:
                clocks.add(self.clock_root(module_name, self.graph(module_name).pin_bits.get((flop, "CLK"))))
        return clocks

    def scan_flops(self, module_name):
        return [name for name, (master, _) in self.modules[module_name].instances.items()
                if SCAN_FLOP.match(master)]


# ----------------------------------------------------------------------------
# Chain reports of the layout
# ----------------------------------------------------------------------------
def read_report(path):
    chains = {}
    row = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s+flops\s+(\S+)\s+um\s+(\S+)\s+->\s+(\S+)\s*$")
    for number, line in enumerate(open(path), 1):
        if not line.strip():
            continue
        match = row.match(line)
        if not match:
            raise ValueError("%s line %d not understood: %s" % (path, number, line.rstrip()))
        bit, clock, count, _, first, last = match.groups()
        if int(bit) in chains:
            raise ValueError("%s lists chain %s twice" % (path, bit))
        chains[int(bit)] = {"clock": clock, "count": int(count), "first": clean_name(first),
                            "last": clean_name(last)}
    if not chains:
        raise ValueError("%s lists no chain" % path)
    return chains


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a routed netlist against the chain reports.")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--report", action="append", required=True, metavar="MODULE=FILE")
    parser.add_argument("--partition", default="fvt_part", help="module of the hardened partition")
    parser.add_argument("--plusargs", required=True, help="expected chains for the testbench")
    args = parser.parse_args()

    problems = []

    def fail(text):
        problems.append(text)
        print("FAIL " + text)

    reports = {}
    for item in args.report:
        module_name, path = item.split("=", 1)
        try:
            reports[module_name] = read_report(path)
        except (OSError, ValueError) as error:
            fail("chain report of %s: %s" % (module_name, error))

    directions = read_directions(args.models + args.netlist)
    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path, directions))
    if args.top not in modules:
        raise SystemExit("FAIL no module %s in %s" % (args.top, " ".join(args.netlist)))
    tracer = Tracer(modules, directions)
    width = modules[args.top].widths.get("scan_in")
    if width is None:
        raise SystemExit("FAIL %s has no scan_in bus" % args.top)
    bits = range(min(width), max(width) + 1)

    # Expected chains, by scan bit
    expected = {}
    own = reports.get(args.top, {})
    for bit, chain in own.items():
        expected[bit] = dict(chain, module=args.top, inner=None)
    if args.top != args.partition:
        inner_report = reports.get(args.partition, {})
        for index, name in enumerate(PARTITIONS):
            if name not in modules[args.top].instances:
                fail("no partition instance %s in %s" % (name, args.top))
                continue
            for inner_bit, chain in inner_report.items():
                bit = FIRST_PARTITION_BIT + PARTITION_CHAINS * index + inner_bit
                if bit in expected:
                    fail("chain %d given by both levels" % bit)
                expected[bit] = dict(chain, module=args.partition, inner=(name, inner_bit))
    for bit in bits:
        if bit not in expected:
            fail("chain %d: scan_in[%d] is in no chain report" % (bit, bit))
    for bit in sorted(expected):
        if bit not in bits:
            fail("chain %d of the report has no scan_in[%d] port" % (bit, bit))

    # Trace each chain and hold it to its report
    lines = []
    traced = {}
    for bit in sorted(b for b in expected if b in bits):
        chain = expected[bit]
        flops, inverted, end, problem = tracer.trace(args.top, bit)
        if problem is None and end != bit:
            problem = "ends at scan_out[%d]" % end
        if chain["inner"]:
            name, inner_bit = chain["inner"]
            own_flops = [flop for flop in flops if not isinstance(flop, tuple) or flop[0] != name]
            inner = [flop[1] for flop in flops if isinstance(flop, tuple) and flop[0] == name]
            where = "%s chain %d" % (name, inner_bit)
            if problem is None and own_flops:
                problem = "passes %d flops of %s outside %s" % (len(own_flops), args.top, name)
        else:
            inner = flops
            where = "%s chain %d" % (args.top, bit)
        if problem is None and len(inner) != chain["count"]:
            problem = "%d flops in the netlist, %d in the report" % (len(inner), chain["count"])
        if problem is None and (clean_name(inner[0]) != chain["first"] or clean_name(inner[-1]) != chain["last"]):
            problem = "runs %s -> %s, the report gives %s -> %s" % (
                clean_name(inner[0]), clean_name(inner[-1]), chain["first"], chain["last"])
        clock = CLOCKS.get(bit, "core_clk") if args.top != args.partition else "core_clk"
        if problem is None and chain["clock"] != clock:
            problem = "on %s in the report, not %s" % (chain["clock"], clock)
        if problem is None:
            clocks = tracer.chain_clocks(args.top, flops)
            if clocks != {chain["clock"]}:
                problem = "flops clocked from %s" % " and ".join(sorted(str(clock) for clock in clocks))
        if problem:
            fail("chain %d (%s): %s" % (bit, where, problem))
            traced[bit] = None
        else:
            traced[bit] = inverted
            chain["flops"] = inner
            lines.append("chain %2d  %-24s %-10s %5d flops  %s" % (
                bit, where, chain["clock"], len(flops), "inverting" if inverted else "true"))

    # Scan flops off every chain, per module and per partition copy
    on_chains = {}
    for bit, chain in expected.items():
        if traced.get(bit) is None:
            continue
        owner = chain["inner"][0] if chain["inner"] else args.top
        on_chains.setdefault((chain["module"], owner), set()).update(chain["flops"])
    for (module_name, owner), flops in sorted(on_chains.items()):
        total = len(tracer.scan_flops(module_name))
        if len(flops) != total:
            fail("%s: %d of its %d scan flops are on the traced chains" % (owner, len(flops), total))

    for line in lines:
        print(line)

    # Test enables of the clock gates, for the reader of a failed shift
    for module_name in sorted(set(chain["module"] for chain in expected.values())):
        count, open_gates = tracer.test_enables(module_name)
        print("NOTE %s: %d of %d clock gates take their test enable from scan_en%s" % (
            module_name, count - len(open_gates), count,
            (" (%s does not)" % clean_name(open_gates[0])) if open_gates else ""))

    # Expectations for the testbench: the report's length, the netlist's polarity
    with open(args.plusargs, "w") as out:
        for bit in sorted(expected):
            chain = expected[bit]
            polarity = traced.get(bit)
            out.write("+chain_length_%d=%d\n" % (bit, chain["count"]))
            out.write("+chain_invert_%d=%d\n" % (bit, 2 if polarity is None else polarity))
            out.write("+chain_clock_%d=%d\n" % (bit, 1 if chain["clock"] == "fabric_clk" else 0))

    lengths = [expected[bit]["count"] for bit in expected]
    print("%s: %d chains traced, lengths %d to %d, %s" % (
        args.top, sum(1 for value in traced.values() if value is not None),
        min(lengths) if lengths else 0, max(lengths) if lengths else 0,
        "%d problems" % len(problems) if problems else "all as reported"))
    return 1 if problems else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print("FAIL scan chains not traced: %s" % error)
        sys.exit(1)
