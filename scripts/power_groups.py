#!/usr/bin/env python3
# ============================================================================
# power_groups.py : power and gate duty by clock-gate group
# ============================================================================
"""Power of each clock-gate group and how often its gates open.

Every group (a root gate's, the free tree's, the free tree's leaf gates') is
split into its gated tree down to the leaf gates, the subtrees below them,
its registers and the logic those registers drive. The gates' open cycles
and the register loads below them are counted from the simulator's SAIF and
divided by the operations of each window.
"""

import argparse
import collections
import os
import re
import sys

import power_consumers as consumers_script
from power_consumers import fail, group_label, is_gate, is_repeater

OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MACRO_ENABLES = {"ce_in", "ren_in", "wen_in"}
PARTS = ("tree above leaf gates", "below leaf gates", "registers", "logic")
OTHER = "not on core_clk"
PARTITION_ROOTS = ["u_desc_lane_gate", "u_upd_lane_gate", "u_window_gate", "u_writeback_gate", "u_sweep_gate",
                   "u_event_gate", "u_bank_gate"]
TOP_ROOTS = ["u_descriptor_gate", "u_order_gate", "u_return_gate", "u_update_gate", "u_event_gate",
             "u_counter_gate", "u_status_gate"]
SAIF_NET = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")
SAIF_HEADER = re.compile(r'^\((SAIFILE|SAIFVERSION "[^"]*"\)|DIRECTION "[^"]*"\)|DESIGN .*\)|PROGRAM_NAME .*\)|'
                         r'DIVIDER .*\)|TIMESCALE .*\))$')


def is_register(master, pins):
    return "CLK" in pins and ("QN" in pins or "Q" in pins) and not is_gate(master)


def is_standard(master):
    return "_ASAP7_" in master


def is_leaf(gate):
    return gate is not None and gate.startswith("clockgate")


def plain(net):
    return net.replace("\\", "")


# ----------------------------------------------------------------------------
# Netlist structure of one level
# ----------------------------------------------------------------------------
class Level:
    def __init__(self, cells, tree):
        self.cells = cells
        self.tree = tree
        self.group_of = {cell: group_label(group) for cell, group in tree.items()}

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for cell, (master, pins) in cells.items():
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUTS:
                    self.driver[plain(net)] = cell
                else:
                    self.sinks[plain(net)].append(cell)

        self.leaf_gates = [cell for cell in tree if is_gate(cells[cell][0]) and is_leaf(cell)]
        self.below = self.below_leaf_gates(consumers_script.clock_loads(cells))
        self.groups = sorted(set(self.group_of.values()))
        self.registers = collections.defaultdict(list)
        self.macros = collections.defaultdict(list)
        for cell, (master, pins) in cells.items():
            if is_register(master, pins):
                self.registers[self.group_of.get(cell, OTHER)].append(cell)
            elif cell in tree and not is_standard(master) and MACRO_ENABLES & set(pins):
                self.macros[self.group_of[cell]].append(cell)
        self.direct = {}
        self.sources = {group: self.load_sources(group) for group in self.groups}
        self.share = self.logic_shares()

    def below_leaf_gates(self, loads):
        below = set()
        queue = collections.deque(self.cells[gate][1].get("GCLK") for gate in self.leaf_gates)
        seen = set()
        while queue:
            net = queue.popleft()
            if not net or net in seen:
                continue
            seen.add(net)
            for cell, pin in loads.get(net, []):
                master, pins = self.cells[cell]
                if is_repeater(master) and pin == "A":
                    below.add(cell)
                    queue.append(pins.get("Y"))
                elif is_gate(master) and pin == "CLK":
                    queue.append(pins.get("GCLK"))
        return below

    def gate_above(self, net):
        """Nearest clock gate above a clock net, or None for the free clock."""
        cell = self.driver.get(plain(net))
        while cell is not None and is_repeater(self.cells[cell][0]):
            cell = self.driver.get(plain(self.cells[cell][1].get("A", "")))
        return cell if cell is not None and is_gate(self.cells[cell][0]) else None

    def load_sources(self, group):
        """Gates whose open cycles bound a group's register loads."""
        gates = collections.Counter(self.gate_above(self.cells[cell][1]["CLK"]) for cell in self.registers[group])
        self.direct[group] = sum(count for gate, count in gates.items() if not is_leaf(gate))
        if gates:
            return [("gate", gate) for gate in sorted(gates, key=str)]
        return [("enable", f"{macro}/{pin}") for macro in self.macros[group]
                for pin in sorted(self.cells[macro][1]) if pin in MACRO_ENABLES]

    def traversed(self, cell):
        master, pins = self.cells[cell]
        if cell in self.tree and (is_repeater(master) or is_gate(master)):
            return False
        return is_standard(master) and not is_register(master, pins) and not is_gate(master)

    def logic_shares(self):
        """Groups whose registers reach each logic cell, forward to registers, macros or ports."""
        reached = collections.defaultdict(set)
        for group, registers in self.registers.items():
            queue = collections.deque()
            for register in registers:
                pins = self.cells[register][1]
                queue.extend(pins[pin] for pin in ("Q", "QN") if pins.get(pin))
            seen = set()
            while queue:
                net = plain(queue.popleft())
                if net in seen:
                    continue
                seen.add(net)
                for cell in self.sinks.get(net, []):
                    if group in reached[cell] or not self.traversed(cell):
                        continue
                    reached[cell].add(group)
                    queue.extend(net for pin, net in self.cells[cell][1].items() if pin in OUTPUTS and net)
        return {cell: sorted(groups) for cell, groups in reached.items()}

    def row(self, local, part):
        """Group and part of a cell as power_consumers.py counted it."""
        if part.startswith("clock, ") and local in self.tree:
            return [(self.group_of[local], PARTS[1] if local in self.below else PARTS[0], 1.0)]
        if part == "clock, other":
            return [(OTHER, PARTS[0], 1.0)]
        if part.startswith("registers, "):
            group = part.split(", ", 1)[1]
            return [(OTHER if group == "unclocked" else group, PARTS[2], 1.0)]
        groups = self.share.get(local)
        if not groups:
            return [("no register", "logic from ports and macros only", 1.0)]
        return [(group, PARTS[3], 1.0 / len(groups)) for group in groups]


# ----------------------------------------------------------------------------
# SAIF nets of the design's scopes
# ----------------------------------------------------------------------------
def read_saif(path, scopes):
    if not os.path.isfile(path):
        fail(f"{path} missing")
    nets = {scope: {} for scope in scopes}
    duration = None
    stack = []
    in_nets = False
    current = None
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        match = SAIF_NET.match(line)
        if match and in_nets:
            if current is not None:
                name, t0, t1, tx, tc = match.groups()
                current[plain(name)] = (int(t0), int(t1), int(tx), int(tc))
        elif line.startswith("(INSTANCE "):
            stack.append(plain(line.split(None, 1)[1]))
        elif line == "(NET":
            in_nets = True
            current = nets.get("/".join(stack))
        elif line == ")":
            if in_nets:
                in_nets = False
                current = None
            elif stack:
                stack.pop()
        elif line.startswith("(DURATION "):
            duration = int(line.split()[1].rstrip(")"))
        elif not SAIF_HEADER.match(line):
            fail(f"{path}:{number}: unparsed line: {line[:80]}")
    if duration is None:
        fail(f"{path}: no DURATION")
    for scope, table in nets.items():
        if not table:
            fail(f"{path}: no nets under {scope}")
    return duration, nets


def activity(nets, scope, net, what):
    value = nets[scope].get(plain(net))
    if value is None:
        fail(f"{scope}: net {net} ({what}) not in the SAIF")
    return value


# ----------------------------------------------------------------------------
# Gate duty and operations of one run
# ----------------------------------------------------------------------------
def run_duty(run, folder, levels, copies, args):
    scopes = {args.top: [args.scope], args.partition: [f"{args.scope}/{copy}" for copy in copies]}
    duration, nets = read_saif(f"{folder}/activity.saif", scopes[args.top] + scopes[args.partition])

    # Cycles from the clock port, since the bench rounds the half period to its 1 ps precision
    cycles = activity(nets, args.scope, args.clock, "clock")[3] / 2
    if not cycles:
        fail(f"{run}: {args.clock} does not toggle")
    period = duration / cycles
    if abs(period - args.period * 1000.0) > 0.005 * args.period * 1000.0:
        fail(f"{run}: clock period {period:.1f} ps in the SAIF, {args.period} ns expected")

    window = f"{folder}/window.txt"
    if not os.path.isfile(window):
        fail(f"{run}: {window} missing")
    fields = open(window).read().split()
    if len(fields) != 2 or not all(re.fullmatch(r"[\d.]+", field) for field in fields):
        fail(f"{run}: unparsed window.txt: {' '.join(fields)}")
    if abs((float(fields[1]) - float(fields[0])) * 1000.0 - duration) > 2 * period:
        fail(f"{run}: SAIF duration {duration} ps does not match the window {fields[0]}-{fields[1]} ns")

    # Operations
    part = levels[args.partition]
    pointer = [cell for cell in part.cells if cell == args.sweep_register or cell.startswith(args.sweep_register + "$")]
    if len(pointer) != 1:
        fail(f"{args.partition}: register {args.sweep_register} not found")
    pins = part.cells[pointer[0]][1]
    pointer_net = pins.get("QN") or pins.get("Q")
    reads = [activity(nets, scope, pointer_net, args.sweep_register)[3] for scope in scopes[args.partition]]

    handshakes = {}
    for operation, (valid, ready) in (("descriptors", args.descriptor_ports), ("updates", args.update_ports)):
        valid_value = activity(nets, args.scope, valid, "port")
        ready_value = activity(nets, args.scope, ready, "port")
        if ready_value[0] == 0 and ready_value[2] == 0 and valid_value[2] == 0:
            handshakes[operation] = round(valid_value[1] / period)
        else:
            handshakes[operation] = None

    def count(level, scope, source):
        kind, name = source
        if kind == "gate" and name is None:
            return activity(nets, scope, args.clock, "clock")[3] / 2
        if kind == "gate":
            return activity(nets, scope, levels[level].cells[name][1]["GCLK"], f"{name} GCLK")[3] / 2
        macro, pin = name.split("/")
        return activity(nets, scope, levels[level].cells[macro][1][pin], name)[1] / period

    # Gate duty
    duty = {}
    spread = 0.0
    for level_name, level in levels.items():
        for group in level.groups:
            root = next((cell for cell in level.tree if level.group_of[cell] == group and level.tree[cell] == cell
                         and is_gate(level.cells[cell][0])), None)
            flop = next((cell for cell in level.cells if cell.startswith(f"{group}.enable")), None)
            sources = level.sources.get(group, [])
            leaves = [source for source in sources if source[0] == "enable" or is_leaf(source[1])]
            entry = {"open": None, "enable": None, "sources": describe(sources), "direct": level.direct.get(group, 0)}
            for key in ("all", "leaf"):
                entry[key] = [0.0, 0.0] if (sources if key == "all" else leaves) else None
            for scope in scopes[level_name]:
                if root is not None:
                    t0, t1, tx, tc = activity(nets, scope, level.cells[root][1]["GCLK"], f"{root} GCLK")
                    entry["open"] = (entry["open"] or 0.0) + tc / 2
                    if tc >= 200:
                        spread = max(spread, abs(t1 / (period / 2) - tc / 2) / (tc / 2))
                elif group == "free":
                    entry["open"] = (entry["open"] or 0.0) + cycles
                if flop is not None:
                    flop_pins = level.cells[flop][1]
                    if "QN" in flop_pins:
                        high = activity(nets, scope, flop_pins["QN"], f"{flop} output")[0]
                    else:
                        high = activity(nets, scope, flop_pins["Q"], f"{flop} output")[1]
                    entry["enable"] = (entry["enable"] or 0.0) + high / period
                for key, chosen in (("all", sources), ("leaf", leaves)):
                    counts = [count(level_name, scope, source) for source in chosen]
                    if counts:
                        entry[key][0] += max(counts)
                        entry[key][1] += sum(counts)
            duty[(level_name, group)] = entry
    return {"cycles": cycles, "period": period, "duration": duration, "reads": reads,
            "handshakes": handshakes, "duty": duty, "spread": spread}


def describe(sources):
    if not sources:
        return "-"
    if sources[0][0] == "enable":
        return f"{len(sources)} macro enables"
    gates = [name for _, name in sources]
    leaves = sum(1 for name in gates if is_leaf(name))
    words = [f"{leaves} leaf gates"] if leaves else []
    others = len(gates) - leaves - (None in gates)
    if others:
        words.append(f"{others} other gate" + ("s" if others > 1 else ""))
    if None in gates:
        words.append("free clock")
    return ", ".join(words)


def ratio(value, count, width=8, digits=2):
    if value is None or not count:
        return f"{'-':>{width}s}"
    return f"{value / count:{width}.{digits}f}"


def bounds(pair, count, width=14):
    if pair is None or not count:
        return f"{'-':>{width}s}"
    text = f"{pair[0] / count:.2f}..{pair[1] / count:.2f}"
    return f"{text:>{width}s}"


def number(value, width=9):
    return f"{'-':>{width}s}" if value is None else f"{value:{width}.0f}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=FILE")
    parser.add_argument("--partition", default="fvt_part")
    parser.add_argument("--top", default="fvt_top")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=DIR")
    parser.add_argument("--idle", default="idle", help="run whose opens are given per sweep read")
    parser.add_argument("--load", default="quarter", help="run whose opens are given per operation")
    parser.add_argument("--scope", default="fvt_tb/dut")
    parser.add_argument("--period", type=float, default=0.941, help="nominal clock period in ns")
    parser.add_argument("--sweep-register", default="u_sweep.pointer[0]")
    parser.add_argument("--sweep-interval", type=int, default=16, help="cycles between sweep reads at idle")
    parser.add_argument("--partition-roots", nargs="+", default=PARTITION_ROOTS)
    parser.add_argument("--top-roots", nargs="+", default=TOP_ROOTS)
    parser.add_argument("--descriptor-ports", nargs=2, default=("desc_valid", "desc_ready"))
    parser.add_argument("--update-ports", nargs=2, default=("upd_valid", "upd_ready"))
    args = parser.parse_args()

    for item in args.netlist:
        path = item.split("=", 1)[-1]
        if not os.path.isfile(path):
            fail(f"{path} missing")
    trees, copies = consumers_script.read_levels(args.netlist, args.clock, args.partition, args.top)
    if not copies:
        fail(f"{args.top}: no {args.partition} instances")
    levels = {name: Level(*trees[name][:2]) for name in (args.partition, args.top)}
    for name, roots in ((args.partition, args.partition_roots), (args.top, args.top_roots)):
        for root in roots:
            if root not in levels[name].groups:
                fail(f"{name}: no clock-gate group {root} on the {args.clock} tree")
    runs = [item.split("=", 1) for item in args.run]
    names = [run for run, _ in runs]
    for wanted in (args.idle, args.load):
        if wanted not in names:
            fail(f"no run named {wanted}")

    # Power rows
    power = collections.defaultdict(float)
    leakage = collections.defaultdict(float)
    totals = collections.defaultdict(float)
    for run, folder in runs:
        for level_name, local, entry, part in consumers_script.consumers(run, folder, trees, copies,
                                                                        args.partition, args.top):
            totals[(level_name, run)] += entry["total"] * 1e3
            for group, row, share in levels[level_name].row(local, part):
                power[(level_name, group, row, run)] += entry["total"] * 1e3 * share
                leakage[(level_name, group, row, run)] += entry["leakage"] * 1e3 * share

    for level_name, level in levels.items():
        for group in level.groups:
            if not any(key[:2] == (level_name, group) for key in power):
                fail(f"{level_name}: group {group} has no cells with power")

    duty = {run: run_duty(run, folder, levels, copies, args) for run, folder in runs}
    idle = duty[args.idle]
    idle_reads = sum(idle["reads"])

    # Power
    print("Power by clock-gate group in mW. The pJ per sweep read is the idle run's dynamic energy over the")
    print("window divided by the sweep reads of the four partitions. The free tree's rows hold its balancing")
    print("buffers, and those of the cells not on core_clk hold the clock cells that power_consumers.py")
    print("counts as other.")
    print()
    header = f"{'level':9s} {'group':18s} {'part':33s}" + "".join(f"{run:>9s}" for run in names)
    print(header + f"{'leakage':>9s}{'pJ/read':>9s}")
    failed = []
    for level_name in levels:
        keys = sorted({key[1:3] for key in power if key[0] == level_name},
                      key=lambda key: (key[0] == "no register", key[0] == OTHER, key[0] != "free",
                                       key[0], PARTS.index(key[1]) if key[1] in PARTS else 9))
        for group, row in keys:
            values = "".join(f"{power[(level_name, group, row, run)]:9.3f}" for run in names)
            dynamic = power[(level_name, group, row, args.idle)] - leakage[(level_name, group, row, args.idle)]
            energy = dynamic * idle["duration"] / 1000.0 / idle_reads
            print(f"{level_name:9s} {group:18s} {row:33s}{values}"
                  f"{leakage[(level_name, group, row, args.idle)]:9.3f}{energy:9.2f}")
        sums = {run: sum(value for key, value in power.items() if key[0] == level_name and key[3] == run)
                for run in names}
        print(f"{level_name:9s} {'sum of rows':52s}" + "".join(f"{sums[run]:9.3f}" for run in names))
        print(f"{level_name:9s} {'power_consumers.py total':52s}"
              + "".join(f"{totals[(level_name, run)]:9.3f}" for run in names))
        for run in names:
            difference = abs(sums[run] - totals[(level_name, run)]) / totals[(level_name, run)]
            if difference > 0.001:
                failed.append(f"{level_name} {run}: rows add to {sums[run]:.3f} mW, "
                              f"power_consumers.py has {totals[(level_name, run)]:.3f} mW")
        print()
    print(f"Leakage is the {args.idle} run's. A logic cell reached from the registers of several groups is")
    print("shared equally among them. The gate-enable flops run on the free clock and count as its registers.")
    print()

    # Operations
    print("Operations in each window, from activity.saif. Sweep reads are the toggles of the register")
    print(f"{args.sweep_register} in each partition. Descriptors and updates are the cycles with the top's")
    print("valid port high, counted only where its ready port is high throughout the window.")
    print(f"{'run':10s}{'cycles':>8s}{'period ps':>11s}{'sweep reads':>13s}{'by partition':>22s}"
          f"{'descriptors':>13s}{'updates':>9s}")
    for run in names:
        record = duty[run]
        handshakes = record["handshakes"]
        print(f"{run:10s}{record['cycles']:8.0f}{record['period']:11.1f}{sum(record['reads']):13d}"
              f"{' '.join(map(str, record['reads'])):>22s}"
              f"{number(handshakes['descriptors'], 13)}{number(handshakes['updates'])}")
    expected = idle["cycles"] / args.sweep_interval
    print(f"CHECK {args.idle}: sweep reads by partition {' '.join(map(str, idle['reads']))}, "
          f"cycles / {args.sweep_interval} = {expected:.1f}")
    if any(abs(reads - expected) > 2 for reads in idle["reads"]):
        failed.append(f"{args.idle}: sweep reads {idle['reads']} differ from {expected:.1f}")
    for run in names:
        for operation, count in duty[run]["handshakes"].items():
            if count is None:
                print(f"NOTE {run}: {operation} cannot be counted from the SAIF (ready not held high), left out")
    print()

    # Gate duty
    print("Gate duty in cycles, the four partitions summed. Open is the root gate's GCLK toggles / 2, and")
    print("enable the enable flop's high time as a cross-check. Loads are bounded from the GCLK of the gate")
    print("nearest above each register (macro enable high time in a group without registers). The largest")
    print("single gate's count bounds the cycles with a load from below, the sum from above. The leaf")
    print("columns leave out the registers clocked straight from a root or window entry gate (direct).")
    print(f"{'level':9s} {'group':18s} {'run':8s}{'open':>7s}{'enable':>8s}{'all max':>9s}{'all sum':>9s}"
          f"{'leaf max':>9s}{'leaf sum':>9s}{'direct':>7s}  load sources")
    for level_name, level in levels.items():
        for group in level.groups:
            for run in names:
                entry = duty[run]["duty"][(level_name, group)]
                every, leaf = entry["all"] or (None, None), entry["leaf"] or (None, None)
                print(f"{level_name:9s} {group:18s} {run:8s}{number(entry['open'], 7)}{number(entry['enable'], 8)}"
                      f"{number(every[0])}{number(every[1])}{number(leaf[0])}{number(leaf[1])}"
                      f"{entry['direct']:7d}  {entry['sources']}")
    spread = max(record["spread"] for record in duty.values())
    print(f"The GCLK high time agrees with its toggles within {100 * spread:.2f}% on every root gate open")
    print("at least 100 cycles in a copy.")
    print()

    # Duty per operation
    load = duty[args.load]
    operations = None
    if all(count is not None for count in load["handshakes"].values()):
        operations = sum(load["handshakes"].values())
    print(f"Cycles per operation: per sweep read at {args.idle} ({idle_reads} reads in the four partitions,")
    print(f"also for the top), per descriptor or update at {args.load} "
          f"({operations if operations is not None else '-'} operations). Open without a leaf")
    print("load is the open count less the leaf loads, as a range from the sum to the largest gate.")
    print(f"{'':28s}{'-' * 14} {args.idle:^14s} {'-' * 14}  {'-' * 12} {args.load:^12s} {'-' * 12}")
    print(f"{'level':9s} {'group':18s}{'open':>8s}{'leaf loads':>15s}{'open, no leaf':>15s}"
          f"{'open':>8s}{'leaf loads':>15s}{'open, no leaf':>15s}")

    def quiet(entry, count):
        if entry["open"] is None or entry["leaf"] is None:
            return bounds(None, count, 15)
        leaf_max, leaf_sum = entry["leaf"]
        return bounds((max(0.0, entry["open"] - leaf_sum), max(0.0, entry["open"] - leaf_max)), count, 15)

    for level_name, level in levels.items():
        for group in level.groups:
            idle_entry = idle["duty"][(level_name, group)]
            busy = load["duty"][(level_name, group)]
            print(f"{level_name:9s} {group:18s}{ratio(idle_entry['open'], idle_reads)}"
                  f"{bounds(idle_entry['leaf'], idle_reads, 15)}"
                  f"{quiet(idle_entry, idle_reads)}{ratio(busy['open'], operations)}"
                  f"{bounds(busy['leaf'], operations, 15)}{quiet(busy, operations)}")
    print()

    for message in failed:
        print(f"FAIL {message}")
    if failed:
        sys.exit(1)
    print("PASS groups: rows add to the power_consumers.py totals within 0.1%")


if __name__ == "__main__":
    main()
