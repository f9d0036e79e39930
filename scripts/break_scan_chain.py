#!/usr/bin/env python3
# ============================================================================
# break_scan_chain.py : netlist copy with two scan inputs swapped
# ============================================================================

import argparse
import json
import os
import re
import sys

# The tracer is imported from beside this script, without leaving bytecode
# in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Swap the scan inputs of two flops of one chain in a netlist copy.")
    parser.add_argument("--case", required=True, help="JSON: module, chain, swap (two places in the chain, from 0)")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", action="append", default=[])
    parser.add_argument("--level", default="fvt_top", help="module that the scan check will run on")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", required=True, help="lines that the scan check must print for the broken chains")
    args = parser.parse_args()

    case = json.load(open(args.case))
    module_name = case["module"]
    bit = int(case["chain"])
    first, second = sorted(int(place) for place in case["swap"])

    directions = scan_chains.read_directions(args.models + [args.netlist])
    modules = scan_chains.read_netlist(args.netlist, directions)
    tracer = scan_chains.Tracer(modules, directions)
    flops, _, end, problem = tracer.trace(module_name, bit)
    if problem or end != bit:
        raise SystemExit("chain %d of %s is not whole before the edit: %s" % (bit, module_name, problem))
    if not 0 < first < second < len(flops):
        raise SystemExit("places %d and %d are not inside chain %d of %d flops" % (first, second, bit, len(flops)))

    # Swap the SI connections of the two flops in the text
    text = open(args.netlist).read()
    spans = []
    for name in (flops[first], flops[second]):
        pattern = re.compile(r"^\s*\w+\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;", re.M | re.S)
        found = list(pattern.finditer(text))
        if len(found) != 1:
            raise SystemExit("instance %s found %d times" % (name, len(found)))
        connection = re.search(r"\.SI\s*\(([^()]*)\)", found[0].group(1))
        if not connection:
            raise SystemExit("instance %s has no SI connection" % name)
        start = found[0].start(1) + connection.start(1)
        spans.append((start, start + len(connection.group(1)), connection.group(1)))
    (start_a, end_a, net_a), (start_b, end_b, net_b) = sorted(spans)
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    with open(args.out, "w") as out:
        out.write(text)

    # The chain now skips the flops between the two places
    length = len(flops) - (second - first)
    with open(args.expect, "w") as out:
        if args.level != module_name:
            for index, partition in enumerate(scan_chains.PARTITIONS):
                top_bit = scan_chains.FIRST_PARTITION_BIT + scan_chains.PARTITION_CHAINS * index + bit
                out.write("chain %d (%s chain %d): %d flops in the netlist, %d in the report\n" % (
                    top_bit, partition, bit, length, len(flops)))
        else:
            out.write("chain %d (%s chain %d): %d flops in the netlist, %d in the report\n" % (
                bit, module_name, bit, length, len(flops)))
    print("%s chain %d: scan inputs of %s (place %d) and %s (place %d) swapped, %d of %d flops left on the chain" % (
        module_name, bit, scan_chains.clean_name(flops[first]), first, scan_chains.clean_name(flops[second]),
        second, length, len(flops)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
