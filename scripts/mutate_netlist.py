#!/usr/bin/env python3
"""Copy a netlist with one cell's master swapped

    mutate_netlist.py NETLIST OUT --cell NAME --master NEW [--was START]

The copy is a wrong input for the equivalence check, so the new master must have the same pins as the old one
(OR2x2 for AND2x2, say). Exactly one instance of that name must exist. With --was, its master must begin with
START (AND2 passes AND2x2 and AND2x4), so that a netlist whose cell was resized in the layout still serves.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one cell's master swapped")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--cell", required=True, help="instance name")
    parser.add_argument("--master", required=True, help="new master")
    parser.add_argument("--was", help="start of the master that the instance must have now")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the one instance of that name
    name = re.escape(args.cell)
    if args.cell.startswith("\\"):
        name += r"(?=\s)"
    else:
        name = r"(?<![\w$\\])" + name + r"(?![\w$])"
    pattern = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(%s)(\s*\()" % name, re.M)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit(f"mutate_netlist: expected one instance {args.cell} in {args.netlist}, found {len(found)}")
    match = found[0]
    old = match.group(2)
    if args.was and not old.startswith(args.was):
        sys.exit(f"mutate_netlist: {args.cell} is a {old}, not a {args.was}")
    if old == args.master:
        sys.exit(f"mutate_netlist: {args.cell} is already a {old}")

    # Write the copy with the new master
    start, end = match.span(2)
    with open(args.out, "w") as out:
        out.write(text[:start] + args.master + text[end:])
    line = text.count("\n", 0, start) + 1
    print(f"mutate_netlist: {args.out}: {args.cell} changed from {old} to {args.master} (line {line} of {args.netlist})")


if __name__ == "__main__":
    main()
