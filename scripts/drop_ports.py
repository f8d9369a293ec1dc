#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports made internal wires.

The equivalence check compares the layout's netlist with the RTL with scan held off. The scan chain outputs then
carry the last flop of each chain, where the RTL ties them low, so they are taken off both sides: this script
writes a copy of the netlist in which each named port is a plain wire of the top module.

    drop_ports.py NETLIST OUT --top efi_slice --port scan_out [--port ...]
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    head = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(args.top), text, re.S)
    if not head:
        sys.exit(f"drop_ports: no module {args.top} in {args.netlist}")
    ports = [p.strip() for p in head.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"drop_ports: {args.top} has no port {port}")
    kept = [p for p in ports if p not in args.port]
    body_start = head.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in args.port:
        decl = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s+)?)%s\s*;" % re.escape(port), re.M)
        body, count = decl.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            sys.exit(f"drop_ports: expected one output declaration of {port}, found {count}")
    new_head = "module %s (%s);" % (args.top, ",\n    ".join(kept))
    with open(args.out, "w") as out:
        out.write(text[:head.start()] + new_head + body + text[body_end:])
    print(f"drop_ports: {args.out} without {', '.join(args.port)}")


if __name__ == "__main__":
    main()
