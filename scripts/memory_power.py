#!/usr/bin/env python3
# ============================================================================
# memory_power.py : memory power estimates from the power check's activity
# ============================================================================
"""Memory power at each load, from the enable duty in the power check's runs.

The memories have no power model, so each is given the specification's
figure at one access a cycle, scaled by its enable duty: the chip enable of
a table SRAM, and the clock gate of a queue regfile.
"""

import argparse
import re
import sys

from power_consumers import read_netlist

SRAM = "fakeram_256x128"
REGFILE = "fakeregfile_64x64"


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def pins(cells, master, pin):
    """Net on one pin of every instance of a master."""
    return {name: net.lstrip("\\") for name, (cell, nets) in cells.items()
            if cell == master and (net := nets.get(pin))}


def gate_enables(cells, gates):
    """Enable net of each named clock gate."""
    found = {}
    for gate in gates:
        if gate not in cells or "ENA" not in cells[gate][1]:
            fail(f"no clock gate {gate} in the top's netlist")
        found[gate] = cells[gate][1]["ENA"].lstrip("\\")
    return found


def activity(saif, wanted):
    """Time high of the wanted nets, by scope below the design, and the run's length."""
    duration = None
    figures = {}
    stack = []
    with open(saif) as lines:
        for line in lines:
            line = line.strip()
            if duration is None:
                match = re.match(r"\(DURATION (\d+)\)", line)
                if match:
                    duration = int(match.group(1))
            opening = re.match(r"\(INSTANCE (\S+)$", line)
            if opening:
                stack.append(opening.group(1))
            elif line in ("(NET", "(PORT"):
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            else:
                net = re.match(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)", line)
                if net:
                    name = net.group(1).replace("\\\\\\/", "/").replace("\\", "")
                    if name in wanted:
                        scope = "/".join(name for name in stack[2:] if name)
                        figures[(scope, name)] = int(net.group(3))
    if duration is None:
        fail(f"no duration in {saif}")
    return duration, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--regfile-gates", nargs="+", required=True, help="clock gates of the queue regfiles")
    parser.add_argument("--sram-mw", type=float, default=4.0)
    parser.add_argument("--regfile-mw", type=float, default=1.5)
    parser.add_argument("--run", nargs=2, action="append", metavar=("NAME", "SAIF"), required=True)
    args = parser.parse_args()

    enables = pins(read_netlist(args.part_netlist), SRAM, "ce_in")
    if len(enables) != 4:
        fail(f"{len(enables)} {SRAM} chip enables in {args.part_netlist}, expected 4")
    gates = gate_enables(read_netlist(args.top_netlist), args.regfile_gates)

    print(f"{'run':16s} {'SRAMs, mW':>10s} {'regfiles, mW':>13s} {'SRAM duty':>10s} {'regfile duty':>13s}")
    for name, saif in args.run:
        duration, figures = activity(saif, set(enables.values()) | set(gates.values()))
        copies = sorted({scope for scope, _ in figures if scope.startswith("u_part_")})
        if len(copies) != 4:
            fail(f"{name}: {len(copies)} partition scopes in {saif}")
        sram_duty = []
        for copy in copies:
            for net in enables.values():
                if (copy, net) not in figures:
                    fail(f"{name}: no activity for {copy}/{net}")
                sram_duty.append(figures[(copy, net)] / duration)
        regfile_duty = []
        for gate, net in gates.items():
            if ("", net) not in figures:
                fail(f"{name}: no activity for the enable {net} of {gate}")
            regfile_duty.append(figures[("", net)] / duration)
        sram = sum(sram_duty) * args.sram_mw
        regfile = sum(regfile_duty) * args.regfile_mw
        print(f"{name:16s} {sram:10.3f} {regfile:13.3f} {sum(sram_duty) / len(sram_duty):10.3f} "
              f"{sum(regfile_duty) / len(regfile_duty):13.3f}")


if __name__ == "__main__":
    main()
