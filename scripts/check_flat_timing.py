#!/usr/bin/env python3
# ============================================================================
# check_flat_timing.py : verdict on the flat timing sessions
# ============================================================================

import argparse
import os
import re
import sys

KEYS = {"session", "input", "derate", "unannotated_driver", "annotation", "setup_gap", "setup_gaps",
        "slack", "clock_pin", "port_clock", "complete"}


class ParseError(Exception):
    pass


def read_session(path):
    """Lines of one session's report, by first word; the log beside it for errors."""
    if not os.path.exists(path):
        raise ParseError("%s missing" % path)
    session = {"slacks": [], "gaps": [], "unannotated_names": [], "inputs": []}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key not in KEYS:
            raise ParseError("%s line %d: unread '%s'" % (path, number, line.strip()[:60]))
        if key == "session":
            fields = dict(zip(words[1::2], words[2::2]))
            session.update(mode=fields["mode"], corner=fields["corner"], check=fields["check"])
        elif key == "input":
            session["inputs"].append((words[1], words[2]))
        elif key == "derate":
            session["derate"] = {"cell": words[2:4], "net": words[5:7]}
        elif key == "annotation":
            fields = dict(zip(words[1::2], words[2::2]))
            session["unannotated"] = int(fields["unannotated"])
            session["partial"] = int(fields["partial"])
            session["loadless"] = int(fields["loadless"])
        elif key == "unannotated_driver":
            session["unannotated_names"].append(words[1])
        elif key == "setup_gaps":
            session["gap_count"] = int(words[1])
        elif key == "setup_gap":
            session["gaps"].append(" ".join(words[1:]))
        elif key == "slack":
            session["slacks"].append({"class": words[1], "where": words[2], "slack": float(words[3]),
                                      "start": words[4], "end": words[5]})
        elif key == "complete":
            session["complete"] = True
    for field in ("mode", "derate", "unannotated", "gap_count", "complete"):
        if field not in session:
            raise ParseError("%s: no %s line" % (path, field))
    log = re.sub(r"\.rpt$", ".log", path)
    if os.path.exists(log):
        session["errors"] = [line.strip() for line in open(log) if line.startswith("[ERROR")]
    else:
        raise ParseError("%s missing" % log)
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one report a session, its log beside it")
    parser.add_argument("--partitions", nargs="+", required=True, help="the partition copies")
    parser.add_argument("--derate", type=float, required=True, help="on-chip variation, as a fraction")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lines = []
    failures = []
    summary = []

    def judge(name, good, detail):
        lines.append("%-4s %-40s %s" % ("PASS" if good else "FAIL", name, detail))
        if not good:
            failures.append(name)

    early = "%.2f" % (1 - args.derate)
    late = "%.2f" % (1 + args.derate)
    for path in args.reports:
        try:
            session = read_session(path)
        except (ParseError, ValueError, IndexError, KeyError) as error:
            judge(os.path.basename(path), False, "unread: %s" % error)
            continue
        name = "%s %s %s" % (session["mode"], session["corner"], session["check"])
        lines.append("")
        lines.append("%s" % name)
        for label, value in session["inputs"]:
            lines.append("     %-12s %s" % (label, value))

        judge(name + ", errors", not session["errors"],
              "%d error lines in the log%s" % (len(session["errors"]),
                                               (", first: " + session["errors"][0]) if session["errors"] else ""))
        derates = session["derate"]
        values = derates["cell"] + derates["net"]
        judge(name + ", derate", "none" not in values and values == [early, late] * 2,
              "cells %s/%s, nets %s/%s early/late, expected %s/%s" % tuple(values + [early, late]))
        judge(name + ", annotation", session["unannotated"] == 0 and session["partial"] == 0,
              "%d drivers with loads and no parasitics, %d in part (%d loadless drivers left out)%s" %
              (session["unannotated"], session["partial"], session["loadless"],
               (", such as " + session["unannotated_names"][0]) if session["unannotated_names"] else ""))
        judge(name + ", constraint gaps", session["gap_count"] == 0 and not session["gaps"],
              "%d%s" % (session["gap_count"], (": " + session["gaps"][0]) if session["gaps"] else ""))

        # Every class of path must have been found
        found = {(item["class"], item["where"]) for item in session["slacks"]}
        wanted = [("all", "chip"), ("within", "top")]
        for instance in args.partitions:
            wanted += [("into", instance), ("out_of", instance), ("within", instance)]
        missing = [" ".join(item) for item in wanted if item not in found]
        judge(name + ", path classes", not missing,
              "all found" if not missing else "none found: " + ", ".join(missing))

        lines.append("     %-8s %-10s %10s  %s" % ("paths", "where", "slack ps", "startpoint -> endpoint"))
        for item in session["slacks"]:
            lines.append("     %-8s %-10s %10.2f  %s -> %s" %
                         (item["class"], item["where"], item["slack"], item["start"], item["end"]))
        negative = [item for item in session["slacks"] if item["slack"] < 0]
        worst = min((item["slack"] for item in session["slacks"]), default=None)
        judge(name + ", slack", worst is not None and not negative,
              "worst %s ps%s" % ("none" if worst is None else "%+.2f" % worst,
                                 (", %d classes negative" % len(negative)) if negative else ""))

        crossing = [item["slack"] for item in session["slacks"] if item["class"] in ("into", "out_of")]
        inside = [item["slack"] for item in session["slacks"]
                  if item["class"] == "within" and item["where"] != "top"]
        if worst is not None and crossing and inside:
            summary.append("%s %s %s %+.1f ps (crossing %+.1f, inside %+.1f)" %
                           (session["mode"], session["corner"], session["check"], worst, min(crossing), min(inside)))

    verdict = "FAIL" if failures else "PASS"
    head = "flat timing %s: %s" % (verdict, "; ".join(summary) if summary else "no session judged")
    if failures:
        head += " (failed: %s)" % "; ".join(failures)
    with open(args.report, "w") as channel:
        channel.write(head + "\n\n")
        channel.write("Setup at the slow corner and hold at the slow and fast corners, one session a\n"
                      "corner and check, with the extracted parasitics of the top and of every\n"
                      "partition copy and the top's constraints of each mode. Crossing paths pass a\n"
                      "partition's pins (into, out_of); 'within' paths keep every point on one side.\n")
        channel.write("\n".join(lines) + "\n")
    print(head)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
