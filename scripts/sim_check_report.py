#!/usr/bin/env python3
# ============================================================================
# sim_check_report.py : verdict and report of a simulation check
# ============================================================================

import argparse
import os
import re
import sys


def read_lines(path):
    if not path or not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def scan_verdict(args, trace, simulation):
    """Chains traced and shifted; the testbench's own verdict must be a pass."""
    problems = []
    figures = ""
    if trace is None:
        problems.append("no trace log")
        trace = []
    trace_failures = [line[5:] for line in trace if line.startswith("FAIL ")]
    if args.trace_status != 0 and not trace_failures:
        trace_failures.append("trace stopped with exit %d" % args.trace_status)
    problems.extend("trace: " + line for line in trace_failures)

    chain_lines = []
    if simulation is None:
        problems.append("no simulation log")
    else:
        chain_lines = [line for line in simulation if re.match(r"^chain \d+: ", line)]
        verdicts = [line for line in simulation if re.match(r"^SCAN (PASS|FAIL)", line)]
        failed_chains = [line for line in chain_lines if ": FAIL" in line]
        if not verdicts:
            problems.append("simulation gave no verdict (exit %d)" % args.sim_status)
        elif verdicts[-1].startswith("SCAN FAIL"):
            problems.append("simulation: " + verdicts[-1][len("SCAN FAIL: "):])
        elif args.sim_status != 0:
            problems.append("simulation passed but exited %d" % args.sim_status)
        if verdicts:
            figures = verdicts[-1].split(": ", 1)[1]
        if verdicts and verdicts[-1].startswith("SCAN PASS") and failed_chains:
            problems.append("simulation passed with %d failed chains" % len(failed_chains))

    notes = [line for line in trace if line.startswith("NOTE ")]

    # Clock gates shut in shift mode are the usual cause of a chain that
    # stays unknown, so a failed shift names them
    shut = []
    for line in notes:
        match = re.match(r"NOTE (\S+): (\d+) of (\d+) clock gates take their test enable from scan_en", line)
        if match and int(match.group(2)) < int(match.group(3)):
            shut.append("%s %s of %s" % match.groups())
    if shut and any(problem.startswith("simulation") for problem in problems):
        problems.append("clock gates with scan_en as test enable: " + ", ".join(shut))
    traced = [line for line in trace if re.match(r"^chain\s+\d+\s", line)]
    return problems, figures, [("Chains in the netlist", traced + notes + ["FAIL " + p for p in trace_failures]),
                               ("Shift", chain_lines)]


def reset_verdict(args, simulation):
    """Control outputs judged by the testbench; its own verdict must be a pass."""
    problems = []
    figures = ""
    failures = []
    if simulation is None:
        problems.append("no simulation log")
    else:
        failures = [line for line in simulation if line.startswith("reset: ")]
        verdicts = [line for line in simulation if re.match(r"^RESET (PASS|FAIL)", line)]
        if not verdicts:
            problems.append("simulation gave no verdict (exit %d)" % args.sim_status)
        elif verdicts[-1].startswith("RESET FAIL"):
            problems.append(verdicts[-1][len("RESET FAIL: "):])
        elif args.sim_status != 0:
            problems.append("simulation passed but exited %d" % args.sim_status)
        if verdicts and verdicts[-1].startswith("RESET PASS"):
            figures = verdicts[-1].split(": ", 1)[1]
    return problems, figures, [("Control outputs", failures)]


def main():
    parser = argparse.ArgumentParser(description="Judge a simulation check and write its report.")
    parser.add_argument("kind", choices=["scan", "reset"])
    parser.add_argument("--name", required=True, help="check and run, as printed")
    parser.add_argument("--title", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--trace")
    parser.add_argument("--trace-status", type=int, default=0)
    parser.add_argument("--sim")
    parser.add_argument("--sim-status", type=int, default=0)
    parser.add_argument("--seconds", type=int, default=0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    simulation = read_lines(args.sim)
    if args.kind == "scan":
        problems, figures, sections = scan_verdict(args, read_lines(args.trace), simulation)
    else:
        problems, figures, sections = reset_verdict(args, simulation)
    problems = ["missing " + path for path in missing] + problems

    if problems:
        verdict = "%s: FAIL, %s" % (args.name, "; ".join(problems[:3]) +
                                    ("; %d more" % (len(problems) - 3) if len(problems) > 3 else ""))
    else:
        verdict = "%s: PASS, %s" % (args.name, figures)
    verdict += " (%d s)" % args.seconds

    os.makedirs(os.path.dirname(args.report) or ".", exist_ok=True)
    with open(args.report, "w") as out:
        out.write("%s\n%s\n\n" % (args.title, "=" * len(args.title)))
        out.write("Inputs:\n")
        for path in args.inputs:
            out.write("  %s%s\n" % (path, "  (missing)" if path in missing else ""))
        for heading, lines in sections:
            if lines:
                out.write("\n%s:\n" % heading)
                for line in lines:
                    out.write("  %s\n" % line)
        if problems:
            out.write("\nProblems:\n")
            for problem in problems:
                out.write("  %s\n" % problem)
        out.write("\n%s\n" % verdict)
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
