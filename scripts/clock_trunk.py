#!/usr/bin/env python3
"""Clock trunk layers"""

import argparse
import re
import sys
from pathlib import Path

from checks_common import CORNERS, latest_def, provenance, read_def, say, verdict
from clock_latency import INSERTION_LIMIT_PS, measure
from timing_runs import is_routed, read_table, sessions

NAME = "clock_trunk"
TRUNK_LAYERS = {"M5", "M6"}


def wire_pieces(record, dbu):
    """Return (layer, length in um) for each wire segment and patch of a routed net, vias left out."""
    routing = re.search(r"\+ (?:ROUTED|FIXED|COVER) (.*?)(?:\s\+\s|;)", record, re.S)
    if not routing:
        return []
    pieces = []
    for piece in re.split(r"\bNEW\b", routing.group(1)):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        rect = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                if rect:
                    x0, y0, x1, y1 = (int(value) for value in values)
                    pieces.append((layer, max(abs(x1 - x0), abs(y1 - y0)) / dbu))
                    rect = False
                else:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                index = end + 1
                continue
            if token == "RECT":
                rect = True
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            pieces.append((layer, (abs(x1 - x0) + abs(y1 - y0)) / dbu))
    return pieces


def layer_order(layer):
    return int(layer.lstrip("M")) if layer.lstrip("M").isdigit() else 99


def net_order(net):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", net)]


def trunk_table(lengths_by_net, verdicts, stray_by_net):
    """Return the lines of the per-net table, with a column for each layer that any trunk net uses."""
    layers = sorted(TRUNK_LAYERS.union(*lengths_by_net.values()), key=layer_order)
    width = max([len("net")] + [len(net) for net in verdicts])
    lines = [f"{'net':{width}}" + "".join(f"{layer:>9}" for layer in layers) + f"{'stray':>7}  {'longest stray':14}"
             "  verdict"]
    totals = dict.fromkeys(layers, 0.0)
    for net in sorted(verdicts, key=net_order):
        lengths = lengths_by_net.get(net, {})
        stray = stray_by_net.get(net, [])
        longest = ""
        if stray:
            layer, length = max(stray, key=lambda piece: piece[1])
            longest = f"{length:.2f} on {layer}"
        for layer in layers:
            totals[layer] += lengths.get(layer, 0.0)
        lines.append(f"{net:{width}}" + "".join(f"{lengths.get(layer, 0.0):9.2f}" for layer in layers)
                     + f"{len(stray):7}  {longest or '-':14}  {verdicts[net]}")
    lines.append(f"{'total':{width}}" + "".join(f"{totals[layer]:9.1f}" for layer in layers))
    return lines


def latency_table(table):
    lines = [f"{'corner':6}  {'clock':8}  {'sinks':>6}  {'earliest':>8}  {'insertion':>9}  {'limit':>5}  "
             f"{'skew':>6}  {'limit':>5}  verdict"]
    for row in table:
        met = row["latest"] <= row["insertion_limit"] and row["skew"] <= row["skew_limit"]
        lines.append(f"{row['corner']:6}  {row['clock']:8}  {row['sinks']:6}  {row['earliest']:8.1f}  "
                     f"{row['latest']:9.1f}  {row['insertion_limit']:5.0f}  {row['skew']:6.1f}  "
                     f"{row['skew_limit']:5.0f}  {'pass' if met else 'FAIL'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="routed layout, by default the latest stage")
    # A via stack onto a buffer pin takes short jogs on M2 to M4 where the router lands it. Up to 1 um, about
    # the width of the largest clock buffer, such a jog counts as part of the stack.
    parser.add_argument("--stack-reach", type=float, default=1.0,
                        help="longest wire or patch, in um, that counts as part of a via stack")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report", type=Path,
                        help="write the per-net table and the insertion and skew at each corner to this file")
    args = parser.parse_args()

    # Drop an old report so that a failed run leaves none behind
    if args.report and args.report.exists():
        args.report.unlink()

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    if not is_routed(layout):
        return verdict(NAME, [f"{layout} is not routed, so the trunk layers cannot be judged"], "")

    # Find the nets above the last buffer level in every mode
    results = sessions(NAME, layout, [("SS", "func"), ("SS", "shift")], args.jobs)
    if None in results.values():
        return verdict(NAME, ["a timing run failed, so the clock nets are unknown"], "")
    trunk = set()
    clock_nets = set()
    for folder in results.values():
        for row in read_table(folder / "clock_nets.tsv"):
            clock_nets.add(row["net"])
            if int(row["loads"]) > 0 and row["loads"] == row["buffer_loads"]:
                trunk.add(row["net"].replace("\\", ""))
    say(NAME, f"{len(trunk)} of {len(clock_nets)} clock nets drive only buffers and inverters")
    if not trunk:
        return verdict(NAME, ["no clock net drives buffers, so the layout has no clock tree"], "")

    # Measure their wires by layer
    say(NAME, f"reading the wires of {layout}")
    design = read_def(layout, nets={name.replace("[", r"\[").replace("]", r"\]") for name in trunk} | trunk)
    wiring = {name.replace("\\", ""): record for name, record in design["wiring"].items()}
    faults = []
    lengths = {}
    lengths_by_net = {}
    stray_by_net = {}
    verdicts = {}
    for net in sorted(trunk):
        record = wiring.get(net)
        if record is None:
            faults.append(f"{net} is missing from the layout")
            verdicts[net] = "FAIL (missing)"
            continue
        pieces = wire_pieces(record, design["dbu"])
        if not pieces:
            faults.append(f"{net} has no wires")
            verdicts[net] = "FAIL (no wires)"
            continue
        net_lengths = lengths_by_net.setdefault(net, {})
        for layer, length in pieces:
            lengths[layer] = lengths.get(layer, 0.0) + length
            net_lengths[layer] = net_lengths.get(layer, 0.0) + length
        stray = [(layer, length) for layer, length in pieces
                 if layer not in TRUNK_LAYERS and length > args.stack_reach]
        stray_by_net[net] = stray
        verdicts[net] = "FAIL" if stray else "pass"
        if stray:
            layer, length = max(stray, key=lambda piece: piece[1])
            faults.append(f"{net} has {len(stray)} wires off M5 and M6, the longest {length:.2f} um on {layer}")
    for layer in sorted(lengths, key=lambda name: int(name.lstrip("M"))):
        say(NAME, f"{layer}: {lengths[layer]:9.1f} um of trunk wire")

    # Write the report with the insertion and skew at each corner
    # The latency figures come from the clock_latency sessions, which the trunk check does not judge. A corner
    # that could not be timed still fails here, because the report would be incomplete without it.
    if args.report:
        table, latency_faults = measure(NAME, layout, args.jobs)
        measured = {(row["corner"], row["clock"]) for row in table}
        faults += [f"the report lacks the insertion and skew of {clock} at {corner}"
                   for corner in CORNERS for clock in INSERTION_LIMIT_PS if (corner, clock) not in measured]
        failed = sum(1 for text in verdicts.values() if text != "pass")
        latency_met = not latency_faults
        lines = ["# Clock trunk under the long-life grade",
                 "# Trunk nets drive only buffers and inverters in func and shift at SS. Lengths are in um by layer,",
                 f"# vias left out. A wire or patch off M5 and M6 of up to {args.stack_reach:g} um counts as part of "
                 "a via stack, longer ones are stray.",
                 *provenance(layout),
                 *trunk_table(lengths_by_net, verdicts, stray_by_net),
                 f"# trunk {'FAIL' if failed else 'PASS'}: {len(verdicts) - failed} of {len(verdicts)} nets on M5 "
                 "and M6 apart from via stacks",
                 "",
                 "# Clock insertion (latest sink) and skew at the register and macro clock pins in func, nominal "
                 "arrivals without derates, in ps",
                 *latency_table(table),
                 f"# insertion and skew {'PASS' if latency_met else 'FAIL'}",
                 *[f"# {fault}" for fault in latency_faults]]
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
        say(NAME, f"wrote {args.report}")
    return verdict(NAME, faults, f"{len(trunk)} trunk nets on M5 and M6 apart from via stacks")


if __name__ == "__main__":
    sys.exit(main())
