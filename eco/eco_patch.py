#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional patch between two synthesized netlists
# ============================================================================

import argparse
import gzip
import hashlib
import json
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
TIE        = re.compile(r"^TIE(HI|LO)")


def fail(message):
    sys.exit(f"eco_patch: {message}")


# ----------------------------------------------------------------------------
# Pin directions
# ----------------------------------------------------------------------------
FUNCTIONS = {}
FORMULAS  = {}


def formula(text):
    """A Liberty function as an SMT-LIB term over its pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()]", text)
    if not tokens:
        return None
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            return "(not %s)" % factor()
        if token == "(":
            inner = expression()
            if take() != ")":
                raise ValueError(text)
            return inner
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return "{%s}" % token

    def term():
        items = [factor()]
        while peek() in ("*", "^"):
            operator = take()
            right = factor()
            items = ["(%s %s %s)" % ("and" if operator == "*" else "xor", items[0], right)]
        return items[0]

    def expression():
        items = [term()]
        while peek() == "+":
            take()
            items.append(term())
        return items[0] if len(items) == 1 else "(or %s)" % " ".join(items)

    result = expression()
    if position[0] != len(tokens):
        raise ValueError(text)
    return result


def read_directions(paths):
    directions = {}
    cell = None
    cell_name = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell_name = match.group(1)
                    cell = directions.setdefault(cell_name, {})
                    pin = None
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if match and pin is not None:
                    cell.setdefault(pin, match.group(1))
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"\s*;", line)
                if match and pin is not None:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    FUNCTIONS.setdefault(cell_name, {})[pin] = text
                    FORMULAS.setdefault(cell_name, {})[pin] = formula(match.group(1))
    if not directions:
        fail("no cells in the libraries")
    return directions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        parts = [part.strip() for part in text[1:-1].split(",")]
        return [clean(part) for part in parts]
    return [clean(text)]


class Netlist:
    def __init__(self, path, top, directions):
        self.cells = {}
        self.ports = {}
        self.modules = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+([\w$]+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, _, body = match.groups()
            self.modules[name] = body
        if top not in self.modules:
            fail(f"no module {top} in {path}")

        # Port and hierarchy directions
        for module, body in self.modules.items():
            pins = directions.setdefault(module, {})
            for match in re.finditer(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
                kind, _, high, low, names = match.groups()
                for port in names.split(","):
                    pins[clean(port)] = kind

        body = self.modules[top]
        for match in re.finditer(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
            kind, _, high, low, names = match.groups()
            for port in names.split(","):
                port = clean(port)
                if high is None:
                    self.ports[port] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{port}[{bit}]"] = kind

        statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
        for match in statement.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            name = clean(name)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", pins):
                pin_name, net = pin.groups()
                if net == "":
                    continue
                bits = split_bits(net)
                if len(bits) == 1:
                    connections[pin_name] = bits[0]
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        connections[f"{pin_name}[{width - 1 - index}]"] = bit
            self.cells[name] = (master, connections)
        if re.search(r"^\s*assign\b", body, re.M):
            fail(f"{path}: assign statements are not handled")

        # Drivers and loads
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.cells.items():
            pins = directions.get(master)
            if pins is None:
                fail(f"no pin directions for {master}")
            for pin, net in connections.items():
                direction = pins.get(pin, pins.get(re.sub(r"\[\d+\]$", "", pin)))
                if direction is None:
                    fail(f"{master} has no pin {pin}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("", port)

    def master(self, name):
        return self.cells[name][0]


# ----------------------------------------------------------------------------
# Cone signatures
# ----------------------------------------------------------------------------
# A net's signature is the structure of its fan-in cone down to registers,
# ports, macro and block outputs and constants, with gate names left out, so
# that equal signatures in two netlists mean equal functions.
def is_register(master):
    return bool(SEQUENTIAL.match(master))


class Signer:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.memo = {}

    def leaf(self, net):
        """Leaf kind and name of a net, or None when a gate drives it."""
        if net in ("1'b0", "1'h0"):
            return ("const", "0")
        if net in ("1'b1", "1'h1"):
            return ("const", "1")
        if net not in self.netlist.driver:
            return ("undriven", net)
        cell, pin = self.netlist.driver[net]
        if cell == "":
            return ("port", pin)
        master = self.netlist.master(cell)
        if is_register(master):
            return ("register", f"{cell}/{pin}")
        if master in self.macros or master in self.netlist.modules:
            return ("block", f"{cell}/{pin}")
        if TIE.match(master):
            return ("const", "1" if "HI" in master else "0")
        return None

    def sign(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.leaf(net)
        if leaf is not None:
            text = "%s:%s" % leaf
        else:
            cell, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[cell]
            if CLOCK_GATE.match(master):
                text = "gate:%s(%s,%s)" % (master, self.sign(connections["ENA"]), self.sign(connections["CLK"]))
            else:
                inputs = sorted((p, n) for p, n in connections.items() if (cell, p) in self.loads_of(n))
                text = "%s/%s(%s)" % (master, pin, ",".join(f"{p}={self.sign(n)}" for p, n in inputs))
        digest = hashlib.sha1(text.encode()).hexdigest()
        self.memo[net] = digest
        return digest

    def loads_of(self, net):
        return self.netlist.loads.get(net, [])


def endpoints(netlist, macros):
    """Every input pin that ends a cone: registers, clock gates of registers,
    blocks and macros, and output ports, keyed by a name that both netlists
    share."""
    found = {}
    for name, (master, connections) in netlist.cells.items():
        if is_register(master):
            for pin, net in connections.items():
                if netlist.driver.get(net, (None, None))[1] != pin or netlist.driver.get(net, ("",))[0] != name:
                    if (name, pin) in netlist.loads.get(net, []):
                        found[f"{name}/{pin}"] = net
        elif master in macros or master in netlist.modules:
            for pin, net in connections.items():
                if (name, pin) in netlist.loads.get(net, []):
                    found[f"{name}/{pin}"] = net
    for port, kind in netlist.ports.items():
        if kind == "output":
            found[f"port/{port}"] = port
    return found


# ----------------------------------------------------------------------------
# Cone functions
# ----------------------------------------------------------------------------
# Each leaf takes the same random vector in both netlists, and every gate is
# evaluated on whole vectors at once. A cone whose leaves or values differ is
# changed. Equal values on 4,096 vectors are taken as equal functions here;
# the sign-off's equivalence check then proves the patched layout.
VECTORS = 4096
MASK    = (1 << VECTORS) - 1


class Evaluator:
    def __init__(self, netlist, signer):
        self.netlist = netlist
        self.signer = signer
        self.memo = {}
        self.leaves = {}

    def vector(self, leaf):
        if leaf[0] == "const":
            return MASK if leaf[1] == "1" else 0
        seed = hashlib.sha256(("%s:%s" % leaf).encode()).digest()
        value = 0
        for block in range(VECTORS // 256):
            value = (value << 256) | int.from_bytes(hashlib.sha256(seed + bytes([block % 256, block // 256])).digest(), "big")
        return value

    def value(self, net):
        if net in self.memo:
            return self.memo[net]
        leaf = self.signer.leaf(net)
        if leaf is not None:
            result = self.vector(leaf)
            leaves = {"%s:%s" % leaf} if leaf[0] != "const" else set()
        else:
            cell, pin = self.netlist.driver[net]
            master, connections = self.netlist.cells[cell]
            function = FUNCTIONS.get(master, {}).get(pin)
            if function is None or CLOCK_GATE.match(master):
                fail(f"no function for {master}/{pin} on the cone of {net}")
            names = {}
            leaves = set()
            for input_pin, input_net in connections.items():
                if (cell, input_pin) in self.netlist.loads.get(input_net, []):
                    names[input_pin] = self.value(input_net)
                    leaves |= self.leaves[input_net]
            result = eval(function, {"__builtins__": {}}, names) & MASK
        self.memo[net] = result
        self.leaves[net] = leaves
        return result

    def clock(self, net):
        """Root and enable of a register's clock: the enables of the clock
        gates on the way to a named gate, a block or a port."""
        enable = MASK
        leaves = set()
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                fail(f"clock net {net} has no driver")
            cell, pin = driver
            if cell == "":
                return (pin, enable, leaves)
            master, connections = self.netlist.cells[cell]
            if CLOCK_GATE.match(master) and cell.startswith("clockgate"):
                enable &= self.value(connections["ENA"])
                leaves |= self.leaves[connections["ENA"]]
                net = connections["CLK"]
            else:
                return (cell, enable, leaves)


class Formulas:
    """SMT-LIB definitions of the nets of one netlist, made on demand."""

    def __init__(self, netlist, signer, prefix, lines, leaves):
        self.netlist = netlist
        self.signer = signer
        self.prefix = prefix
        self.lines = lines
        self.leaves = leaves
        self.made = set()

    def leaf_term(self, leaf):
        if leaf[0] == "const":
            return "true" if leaf[1] == "1" else "false"
        name = "|leaf %s:%s|" % leaf
        if name not in self.leaves:
            self.leaves.add(name)
            self.lines.append(f"(declare-const {name} Bool)")
        return name

    def term(self, net):
        leaf = self.signer.leaf(net)
        if leaf is not None:
            return self.leaf_term(leaf)
        name = f"|{self.prefix} {net}|"
        if net in self.made:
            return name
        stack = [net]
        while stack:
            current = stack[-1]
            cell, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[cell]
            inputs = {p: n for p, n in connections.items() if (cell, p) in self.netlist.loads.get(n, [])}
            pending = [n for n in inputs.values() if self.signer.leaf(n) is None and n not in self.made]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            if current in self.made:
                continue
            text = FORMULAS.get(master, {}).get(pin)
            if text is None:
                fail(f"no function for {master}/{pin}")
            for input_pin, input_net in inputs.items():
                text = text.replace("{%s}" % input_pin, self.term(input_net))
            self.lines.append(f"(define-fun |{self.prefix} {current}| () Bool {text})")
            self.made.add(current)
        return name


def gated(evaluator, net):
    driver = evaluator.netlist.driver.get(net)
    return driver is not None and driver[0] != "" and bool(CLOCK_GATE.match(evaluator.netlist.master(driver[0])))


def next_state(evaluator, formulas, register, d_net, clock_net):
    """Vector, leaves and SMT term of a register's next state: its D where its
    clock gates are open, its own value where they are shut."""
    root, enable, enable_leaves = evaluator.clock(clock_net)
    held = evaluator.vector(("register", f"{register}/QN"))
    value = ((enable & evaluator.value(d_net)) | (~enable & ~held)) & MASK
    leaves = evaluator.leaves[d_net] | enable_leaves
    return root, value, leaves


def enable_term(formulas, netlist, clock_net):
    terms = []
    net = clock_net
    while True:
        cell, pin = netlist.driver[net]
        if cell == "":
            break
        master, connections = netlist.cells[cell]
        if not (CLOCK_GATE.match(master) and cell.startswith("clockgate")):
            break
        terms.append(formulas.term(connections["ENA"]))
        net = connections["CLK"]
    return "true" if not terms else ("(and %s)" % " ".join(terms) if len(terms) > 1 else terms[0])


def next_term(formulas, netlist, register, d_net, clock_net):
    enable = enable_term(formulas, netlist, clock_net)
    held = formulas.leaf_term(("register", f"{register}/QN"))
    return "(ite %s %s (not %s))" % (enable, formulas.term(d_net), held)

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def cone_cells(netlist, signer, net, cells):
    """Gates of a net's fan-in cone, down to its leaves."""
    if signer.leaf(net) is not None:
        return
    cell, _ = netlist.driver[net]
    if cell in cells:
        return
    cells.add(cell)
    for pin, input_net in netlist.cells[cell][1].items():
        if (cell, pin) in netlist.loads.get(input_net, []):
            cone_cells(netlist, signer, input_net, cells)



def clock_path(netlist, register):
    """Clock gates from a register up to its root, and the root's name."""
    gates = []
    net = netlist.cells[register][1]["CLK"]
    while True:
        cell, pin = netlist.driver[net]
        if cell == "":
            return gates, pin
        master, connections = netlist.cells[cell]
        if CLOCK_GATE.match(master) and cell.startswith("clockgate"):
            gates.append(cell)
            net = connections["CLK"]
        else:
            return gates, cell


def common_prefix(first, second):
    size = 0
    for a, b in zip(first, second):
        if a != b:
            break
        size += 1
    return size


def patch(old, new, macros, changed, added_registers):
    """Cells, nets and connections that turn the release's layout into the
    patched netlist: the patched netlist's cones of the changed and new
    registers, copied under new names onto the layout's nets."""
    signer = Signer(new, macros)
    old_signer = Signer(old, macros)
    prefix = "eco1_"
    new_registers = set(added_registers)

    # Sibling registers of the release, for the clock taps of new ones
    old_clocks = {}
    for name, (master, _) in old.cells.items():
        if is_register(master):
            gates, root = clock_path(old, name)
            old_clocks.setdefault((root, len(gates)), []).append((name, gates))

    def tap(register, depth_above):
        """The release's net that feeds a clock gate or register at the same
        depth under the same root as the new one, from the nearest name."""
        gates, root = clock_path(new, register)
        level = len(gates) - depth_above
        candidates = old_clocks.get((root, len(gates)), [])
        if not candidates:
            fail(f"no register of the release sits under {root} at the depth of {register}")
        sibling, sibling_gates = max(candidates, key=lambda item: (common_prefix(item[0], register), item[0]))
        if depth_above == 0 and not gates:
            return {"pin": [sibling, "CLK"]}, sibling
        return {"pin": [sibling_gates[0], "CLK"]}, sibling

    nets = {}

    def leaf_ref(net):
        leaf = signer.leaf(net)
        kind, name = leaf
        if kind == "const":
            return {"const": int(name)}
        if kind == "port":
            return {"port": name}
        if kind == "register":
            return {"reg": name.rsplit("/", 1)[0]}
        if kind == "block":
            inst, pin = name.rsplit("/", 1)
            master = new.master(inst)
            if master in macros:
                return {"pin": [inst, pin]}
            # A block kept in the hierarchy: the release's net at a register
            # that the same block output reaches
            for old_net, driver in old.driver.items():
                if driver == (inst, pin):
                    for load, load_pin in sorted(old.loads.get(old_net, [])):
                        if is_register(old.master(load)):
                            return {"pin": [load, load_pin]}
            fail(f"no register load of {name} in the release")
        fail(f"leaf {leaf} of {net} cannot be mapped")

    def net_ref(net):
        if signer.leaf(net) is not None:
            return leaf_ref(net)
        return {"new": prefix + "n" + re.sub(r"[^\w]", "_", net.strip("_$"))}

    cells = set()
    roots = []
    for register in sorted(set(changed) | new_registers):
        roots.append(new.cells[register][1]["D"])
    gates = {}
    for register in sorted(new_registers):
        path, _ = clock_path(new, register)
        if len(path) > 1:
            fail(f"{register} sits under {len(path)} synthesized clock gates")
        for gate in path:
            gates.setdefault(gate, []).append(register)
            roots.append(new.cells[gate][1]["ENA"])
    for root in roots:
        cone_cells(new, signer, root, cells)

    result = {"cells": [], "registers": [], "gates": [], "rewire": []}
    for cell in sorted(cells):
        master, connections = new.cells[cell]
        pins = {pin: net_ref(net) for pin, net in connections.items()}
        result["cells"].append({"name": prefix + cell.strip("_$").replace("$", "_"), "master": master, "pins": pins})
    for register in sorted(new_registers):
        master, connections = new.cells[register]
        path, _ = clock_path(new, register)
        if path:
            clock = {"new": prefix + "gclk_" + path[0].replace("$", "_")}
            sibling = None
        else:
            clock, sibling = tap(register, 0)
        result["registers"].append({"name": register, "master": master, "D": net_ref(connections["D"]),
                                    "clock": clock})
    for gate, sinks in sorted(gates.items()):
        master, connections = new.cells[gate]
        clock, sibling = tap(sinks[0], 1)
        result["gates"].append({"name": prefix + gate.replace("$", "_"), "master": master,
                                "ENA": net_ref(connections["ENA"]), "CLK": clock,
                                "GCLK": prefix + "gclk_" + gate.replace("$", "_"), "sibling": sibling,
                                "sinks": sorted(sinks)})
    for register in sorted(changed):
        if register in old.cells and is_register(old.master(register)):
            result["rewire"].append({"inst": register, "pin": "D", "net": net_ref(new.cells[register][1]["D"])})
        else:
            fail(f"changed endpoint {register} is not a register; only registers are patched")
    return result


def tcl(value):
    """A value as a Tcl word: dicts and lists as braced lists."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.fullmatch(r"[\w.$\[\]/:-]+", text) and "[" not in text:
        return text
    if "{" in text or "}" in text or "\\" in text:
        fail(f"{text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Functional patch between two synthesized netlists.")
    parser.add_argument("--old", required=True, help="netlist of the frozen release")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--libraries", required=True, help="file listing the Liberty files, one a line")
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True, help="patch description, JSON")
    args = parser.parse_args()

    libraries = [line.strip() for line in open(args.libraries) if line.strip()]
    directions = read_directions(libraries)
    old = Netlist(args.old, args.top, directions)
    new = Netlist(args.new, args.top, directions)
    macros = set(args.macros)

    old_signer = Signer(old, macros)
    new_signer = Signer(new, macros)
    old_ends = endpoints(old, macros)
    new_ends = endpoints(new, macros)

    missing = sorted(set(old_ends) - set(new_ends))
    if missing:
        fail("endpoints of the release are gone in the patched netlist: %s" % ", ".join(missing[:10]))

    old_eval = Evaluator(old, old_signer)
    new_eval = Evaluator(new, new_signer)
    lines = ["(set-option :timeout 20000)"]
    leaves = set()
    old_formulas = Formulas(old, old_signer, "old", lines, leaves)
    new_formulas = Formulas(new, new_signer, "new", lines, leaves)

    # Registers are judged by their next state, D and clock enables together
    registers = {}
    for end in new_ends:
        name, pin = end.rsplit("/", 1)
        if name in new.cells and is_register(new.master(name)):
            registers.setdefault(name, {})[pin] = end

    changed = set()
    added = set()
    queries = []
    for end in sorted(set(new_ends) - set(old_ends)):
        added.add(end)
    for register, pins in sorted(registers.items()):
        if any(end in added for end in pins.values()):
            continue
        d_end, clock_end = pins["D"], pins["CLK"]
        if (new_signer.sign(new_ends[d_end]) == old_signer.sign(old_ends[d_end])
                and new_signer.sign(new_ends[clock_end]) == old_signer.sign(old_ends[clock_end])):
            continue
        old_state = next_state(old_eval, old_formulas, register, old_ends[d_end], old_ends[clock_end])
        new_state = next_state(new_eval, new_formulas, register, new_ends[d_end], new_ends[clock_end])
        if old_state[:2] != new_state[:2]:
            changed.add(register)
            print(f"  differs at random values or clock root: {register}")
            continue
        old_term = next_term(old_formulas, old, register, old_ends[d_end], old_ends[clock_end])
        new_term = next_term(new_formulas, new, register, new_ends[d_end], new_ends[clock_end])
        queries.append((register, old_term, new_term))
    for end, net in sorted(new_ends.items()):
        name = end.rsplit("/", 1)[0]
        if end in added or name in registers:
            continue
        if new_signer.sign(net) == old_signer.sign(old_ends[end]):
            continue
        if (gated(old_eval, old_ends[end]) or gated(new_eval, net)):
            if old_eval.clock(old_ends[end]) != new_eval.clock(net):
                changed.add(end)
            continue
        old_value, new_value = old_eval.value(old_ends[end]), new_eval.value(net)
        if old_value != new_value:
            changed.add(end)
            continue
        queries.append((end, old_formulas.term(old_ends[end]), new_formulas.term(net)))

    # Proofs of the rest: each must be unsatisfiable
    for label, old_term, new_term in queries:
        lines.append("(push 1)")
        lines.append(f"(assert (not (= {old_term} {new_term})))")
        lines.append("(check-sat)")
        lines.append("(pop 1)")
    smt_path = args.out + ".smt2"
    with open(smt_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    if queries:
        result = subprocess.run(["z3", smt_path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(queries):
            fail(f"the solver gave {len(answers)} answers to {len(queries)} queries: {result.stderr.strip()[:200]}")
        for (label, _, _), answer in zip(queries, answers):
            if answer != "unsat":
                changed.add(label)
                print(f"  solver: {answer} for {label}")
    print(f"eco_patch: {len(queries)} cones proved or refuted by the solver")
    changed = sorted(changed)
    added = sorted(added)

    print(f"eco_patch: {len(new_ends)} endpoints, {len(changed)} changed, {len(added)} new")
    for end in changed:
        print(f"  changed {end}")
    for end in added[:20]:
        print(f"  new     {end}")

    added_registers = sorted(set(end.rsplit("/", 1)[0] for end in added))
    for register in added_registers:
        if register not in new.cells or not is_register(new.master(register)):
            fail(f"new endpoint {register} is not a register; only registers are added")
    for register in changed:
        old_gates, old_root = clock_path(old, register)
        new_gates, new_root = clock_path(new, register)
        old_clock = old_eval.clock(old.cells[register][1]["CLK"])
        new_clock = new_eval.clock(new.cells[register][1]["CLK"])
        if old_root != new_root or len(old_gates) != len(new_gates) or old_clock[1] != new_clock[1]:
            fail(f"the clock or clock gate enable of {register} changed; only data cones are patched")
        if old.master(register) != new.master(register):
            fail(f"{register} changed from {old.master(register)} to {new.master(register)}")
    result = patch(old, new, macros, changed, added_registers)
    result["changed"] = changed
    result["added"] = added_registers
    print(f"eco_patch: {len(result['cells'])} gates, {len(result['registers'])} registers, "
          f"{len(result['gates'])} clock gates to add; {len(result['rewire'])} registers take a new cone")
    json.dump(result, open(args.out, "w"), indent=1)
    with open(re.sub(r"\.json$", "", args.out) + ".tcl", "w") as handle:
        handle.write("# Written by eco_patch.py from the two netlists; not edited\n")
        handle.write("set patch " + tcl(result) + "\n")


if __name__ == "__main__":
    main()
