#!/usr/bin/env python3
# ============================================================================
# netlist_copy.py : edited copy of a flat gate netlist
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys

CONNECTION = r"\.{pin}\(\s*([^()]*?)\s*\)"
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
OPPOSITE = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "XOR": "XNOR", "XNOR": "XOR",
            "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI"}


def fail(message):
    sys.exit(f"netlist_copy: {message}")


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------
def statements(text):
    """Module text cut at each semicolon, the semicolon kept with its statement."""
    pieces = text.split(";")
    return [piece + ";" for piece in pieces[:-1]] + [pieces[-1]]


def instance(statement):
    """Master and name of a cell instance, or None for other statements."""
    match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        return None
    return match.group(1), match.group(2)


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def free_output(parts, port):
    """The output leaves the port list and stays as a wire, so its drivers stay."""
    header = next(i for i, part in enumerate(parts) if re.match(r"\s*module\b", part))
    listed, count = re.subn(rf"(\(|,)\s*{re.escape(port)}\s*(,|\))",
                            lambda m: m.group(1) if m.group(2) == "," else m.group(2), parts[header])
    if count != 1:
        fail(f"port {port} is not in the module's port list")
    parts[header] = re.sub(r",\s*\)", ")", re.sub(r"\(\s*,", "(", listed))

    declared = [i for i, part in enumerate(parts)
                if re.fullmatch(rf"\s*output\s+(\[[^]]*\]\s*)?{re.escape(port)}\s*;", part)]
    if len(declared) != 1:
        fail(f"output {port} is not declared once")
    parts[declared[0]] = parts[declared[0]].replace("output", "wire", 1)


def drop_cells(parts, pattern):
    """Cells without a single connection, such as taps, are removed."""
    dropped = 0
    for i, part in enumerate(parts):
        found = instance(part)
        if found and fnmatch.fnmatchcase(found[0], pattern):
            if not re.search(r"\(\s*\)\s*;$", part):
                fail(f"{found[1]} ({found[0]}) has connections and cannot be dropped")
            parts[i] = ""
            dropped += 1
    return dropped


def connections(statement):
    return dict(re.findall(CONNECTION.format(pin=r"(\w+)"), statement))


def library_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)', line)
                if match:
                    cells.add(match.group(1))
    return cells


def change_driver(parts, register, cells):
    """The gate that feeds a register's D pin takes the opposite function."""
    found = {}
    driver = {}
    for i, part in enumerate(parts):
        cell = instance(part)
        if not cell:
            continue
        pins = connections(part)
        found[cell[1].lstrip("\\")] = i
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = i

    matches = [name for name in found if name.split("$")[0] == register]
    if len(matches) != 1:
        fail(f"{len(matches)} flops hold register {register}")
    net = connections(parts[found[matches[0]]]).get("D")
    while True:
        if net not in driver:
            fail(f"nothing drives {net}")
        index = driver[net]
        master, name = instance(parts[index])
        if not re.match(r"(BUF|INV|HB)", master):
            break
        net = connections(parts[index])["A"]

    family = re.match(r"(NAND|NOR|XNOR|XOR|AND|OR|AOI|OAI|AO|OA)(\d.*)", master)
    if not family:
        fail(f"{name} ({master}) has no opposite function")
    changed = OPPOSITE[family.group(1)] + family.group(2)
    if changed not in cells:
        fail(f"{name} ({master}) would become {changed}, which no library holds")
    parts[index] = re.sub(rf"\b{re.escape(master)}\b", changed, parts[index], count=1)
    return name, master, changed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--free-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--drop-cells", action="append", default=[], metavar="MASTER")
    parser.add_argument("--change-driver", metavar="REGISTER")
    parser.add_argument("--lib", action="append", default=[])
    args = parser.parse_args()

    text = open(args.netlist).read()
    if len(re.findall(r"^\s*module\b", text, re.M)) != 1:
        fail(f"{args.netlist} does not hold exactly one module")
    parts = statements(text)

    for port in args.free_output:
        free_output(parts, port)
        print(f"output {port} freed")
    for pattern in args.drop_cells:
        print(f"{drop_cells(parts, pattern)} cells {pattern} dropped")
    if args.change_driver:
        name, master, changed = change_driver(parts, args.change_driver, library_cells(args.lib))
        print(f"{name} changed from {master} to {changed}")

    with open(args.out, "w") as out:
        out.write("".join(parts))


if __name__ == "__main__":
    main()
