#!/usr/bin/env python3
# ============================================================================
# scan_order.py : scan chain order file of a netlist
# ============================================================================

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the order of every scan chain of a routed netlist.")
    parser.add_argument("--top", required=True, help="module whose chains are written")
    parser.add_argument("--netlist", required=True, help="netlist holding the module and every block below it")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models, for pin directions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = scan_chains.read_directions(args.models + [args.netlist])
    modules = scan_chains.read_netlist(args.netlist, directions)
    if args.top not in modules:
        raise SystemExit("no module %s in %s" % (args.top, args.netlist))
    tracer = scan_chains.Tracer(modules, directions)
    width = modules[args.top].widths.get("scan_in")
    if width is None:
        raise SystemExit("%s has no scan_in bus" % args.top)

    # Trace every chain
    lines = []
    for bit in range(min(width), max(width) + 1):
        flops, inverted, end, problem = tracer.trace(args.top, bit)
        if problem is None and end != bit:
            problem = "ends at scan_out[%d]" % end
        if problem:
            raise SystemExit("chain %d: %s" % (bit, problem))
        scopes = sorted(set(flop[0] if isinstance(flop, tuple) else "" for flop in flops))
        if len(scopes) != 1:
            raise SystemExit("chain %d spans %s" % (bit, ", ".join(scope or args.top for scope in scopes)))
        clocks = tracer.chain_clocks(args.top, flops)
        if len(clocks) != 1 or None in clocks:
            raise SystemExit("chain %d has flops on %s" % (bit, " and ".join(sorted(map(str, clocks)))))

        lines.append("chain %d" % bit)
        lines.append("  scan_in    scan_in[%d]" % bit)
        lines.append("  scan_out   scan_out[%d]" % bit)
        lines.append("  clock      %s" % clocks.pop())
        lines.append("  length     %d" % len(flops))
        lines.append("  inverting  %s" % ("yes" if inverted else "no"))
        if scopes[0]:
            lines.append("  scope      %s" % scopes[0])
        for flop in flops:
            lines.append("  flop       %s" % scan_chains.clean_name(flop[1] if isinstance(flop, tuple) else flop))
        lines.append("end")

    with open(args.out, "w") as out:
        out.write("# Scan chains of %s, in shift order from scan_in\n" % args.top)
        out.write("\n".join(lines) + "\n")
    print("%s: %d chains written to %s" % (args.top, max(width) - min(width) + 1, args.out))


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        raise SystemExit("scan order not written: %s" % error)
