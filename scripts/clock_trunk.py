#!/usr/bin/env python3
"""Clock trunk layers"""

import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

from checks_common import CORNERS, MODES, ROOT, latest_def, provenance, read_def, say, verdict
from clock_latency import INSERTION_LIMIT_PS, measure
from clock_slew import LIMIT_PS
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


def expand(name, variables):
    """Put the configuration's [vars] into an included file's name, as the sign-off command does."""
    for key, value in variables.items():
        name = name.replace(f"${key}", str(value))
    return name


def port_limits(config):
    """Return the ports' driver and load and the clock slew limit, each with the file that sets it.

    The sign-off configuration is read before the files that it includes, and the first file that sets a figure
    gives it.
    """
    found = {}
    variables = {}
    files = [Path(config)]
    while files:
        path = files.pop(0)
        data = tomllib.loads(path.read_text())
        variables.update(data.get("vars", {}))
        included = data.get("include", [])
        files += [ROOT / expand(name, variables) for name in ([included] if isinstance(included, str) else included)]
        for entry in data.get("timing", {}).get("port", []):
            if entry.get("name") != "*":
                continue
            for key in ("driver", "load_ff"):
                if key in entry:
                    found.setdefault(key, (entry[key], path))
        if "clock_slew_ps" in data.get("limits", {}):
            found.setdefault("clock_slew_ps", (float(data["limits"]["clock_slew_ps"]), path))
    return found


def shown(path):
    path = Path(path).resolve()
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def figure(row, key):
    """Return a figure of a session table as a number, or None when it is missing or not finite."""
    try:
        value = float(row[key])
    except (KeyError, TypeError, ValueError):
        return None
    return value if math.isfinite(value) else None


def figure_text(value, unit):
    return "missing" if value is None else f"{value:.6f} {unit}"


def worst_slew_table(results, limit):
    """Return the lines of the worst clock pin slew in each corner and mode, the faults and the count over the limit."""
    lines = [f"{'corner':6}  {'mode':8}  {'slew':>10}  {'limit':>5}  {'margin':>10}  {'pin':40}  cell"]
    faults = []
    over = 0
    for (corner, mode), folder in results.items():
        label = f"{mode} at {corner}"
        if folder is None:
            faults.append(f"the timing run of {label} failed")
            lines.append(f"{corner:6}  {mode:8}  {'missing':>10}")
            continue
        pins_table = folder / "clock_pins.tsv"
        rows = read_table(pins_table) if pins_table.exists() else []
        slews = [(figure(row, "slew_ps"), row) for row in rows]
        if not rows or any(value is None for value, _ in slews):
            faults.append(f"the clock pin slews of {label} are missing from {pins_table}")
            lines.append(f"{corner:6}  {mode:8}  {'missing':>10}")
            continue
        slew, row = max(slews, key=lambda pair: pair[0])
        over += slew > limit
        say(NAME, f"{label}: worst clock pin slew {slew:.6f} ps at {row['pin']}")
        lines.append(f"{corner:6}  {mode:8}  {slew:10.6f}  {limit:5g}  {limit - slew:10.6f}  {row['pin']:40}  "
                     f"{row['cell']}")
    return lines, faults, over


def wire_text(record, dbu):
    """Return the length of a net by layer as text, or None when it has no wires."""
    by_layer = {}
    for layer, length in wire_pieces(record, dbu) if record else []:
        by_layer[layer] = by_layer.get(layer, 0.0) + length
    if not by_layer:
        return None
    text = ", ".join(f"{by_layer[layer]:.3f} um on {layer}" for layer in sorted(by_layer, key=layer_order))
    return f"{text}, {sum(by_layer.values()):.3f} um in all"


def port_breakdown(folder, wiring, dbu, limits, limit):
    """Return the lines on what the slew of each clock port rests on, and the faults of missing figures."""
    if folder is None:
        return [], ["the timing run of func at SS failed, so the clock port slews are unknown"]
    pins_table = folder / "clock_pins.tsv"
    ports_table = folder / "clock_ports.tsv"
    for table in (pins_table, ports_table):
        if not table.exists():
            return [], [f"{table} is missing"]
    ports = [row["pin"] for row in read_table(pins_table) if row["cell"] == "port"]
    if not ports:
        return [], [f"no clock port in {pins_table}"]
    loads = read_table(ports_table)

    # Take the driver and load of the limits
    faults = []
    driver, driver_file = limits.get("driver", (None, None))
    load_ff, load_file = limits.get("load_ff", (None, None))
    if driver is None:
        faults.append("the sign-off configuration and the files it includes set no driver for every port")
    if load_ff is None:
        faults.append("the sign-off configuration and the files it includes set no load for every port")
    sources = ", ".join(sorted({str(shown(path)) for path in (driver_file, load_file) if path})) or "no file"
    lines = ["# Slew of each clock port in func at SS, as the timer sees it with the layout's parasitics, with",
             "# capacitance in fF and slew in ps. Every port has the driver and load of [[timing.port]] name \"*\"",
             f"# in {sources}."]

    for port in ports:
        rows = [row for row in loads if row["port"] == port]
        if not rows:
            faults.append(f"{port} has no load figures in {ports_table}")
            lines += [port, f"  {'load figures':22}missing"]
            continue

        # Take the port figures, which each load row repeats
        values = {key: figure(rows[0], key)
                  for key in ("port_load_ff", "wire_ff", "total_ff", "slew_rise_ps", "slew_fall_ps")}
        faults += [f"{port} lacks {key} in {ports_table}" for key, value in values.items() if value is None]
        port_load = values["port_load_ff"]
        if None not in (port_load, load_ff) and abs(port_load - float(load_ff)) > 1e-4:
            faults.append(f"{port} has a load of {port_load:.6f} fF in the timer against {load_ff} fF in the limits")

        # Measure the port wire by layer
        wire = wire_text(wiring.get(port), dbu)
        if wire is None:
            faults.append(f"{port} has no wires in the layout")

        lines += [port,
                  f"  {'driver cell':22}{driver or 'missing'}",
                  f"  {'port load':22}{figure_text(port_load, 'fF')} "
                  f"(limits {'missing' if load_ff is None else f'{load_ff} fF'})",
                  f"  {'port wire':22}{wire or 'missing'}",
                  f"  {'wire capacitance':22}{figure_text(values['wire_ff'], 'fF')}"]
        pin_total = 0.0
        for row in rows:
            pin_ff = figure(row, "load_pin_ff")
            pin_slew = figure(row, "load_slew_ps")
            if not row.get("load_pin") or not row.get("load_cell") or None in (pin_ff, pin_slew):
                faults.append(f"{port} lacks a load pin, its cell, capacitance or slew in {ports_table}")
                lines.append(f"  {'load pin':22}missing")
                continue
            pin_total += pin_ff
            lines += [f"  {'load pin':22}{row['load_pin']} ({row['load_cell']})",
                      f"  {'pin capacitance':22}{pin_ff:.6f} fF",
                      f"  {'pin slew':22}{pin_slew:.6f} ps"]
        lines.append(f"  {'total load':22}{figure_text(values['total_ff'], 'fF')}")
        if None not in (port_load, values["wire_ff"]):
            lines.append(f"  {'sum of the parts':22}{port_load + values['wire_ff'] + pin_total:.6f} fF")
        rise, fall = values["slew_rise_ps"], values["slew_fall_ps"]
        if None in (rise, fall):
            lines.append(f"  {'port slew':22}missing")
            continue
        say(NAME, f"{port}: slew {max(rise, fall):.6f} ps at SS on {figure_text(values['total_ff'], 'fF')}")
        lines += [f"  {'port slew':22}{max(rise, fall):.6f} ps (rise {rise:.6f}, fall {fall:.6f})",
                  f"  {'limit and margin':22}{limit:g} ps, {limit - max(rise, fall):.6f} ps"]
    return lines, faults


def slew_section(layout, config, wiring, dbu, jobs):
    """Return the report lines on clock pin slew and the faults that leave them incomplete."""
    faults = []
    limits = port_limits(config)
    limit, limit_file = limits.get("clock_slew_ps", (LIMIT_PS, None))
    if limit_file is None:
        faults.append(f"{config} and the files it includes set no clock_slew_ps")
    elif limit != LIMIT_PS:
        faults.append(f"the limits' clock slew of {limit:g} ps differs from the {LIMIT_PS:g} ps of clock_slew")

    # Time every corner and mode that clock_slew judges
    runs = [(corner, mode) for corner in CORNERS for mode in MODES]
    say(NAME, f"clock pin slews of {layout} in {len(runs)} corners and modes, wires with via resistance")
    results = sessions(NAME, layout, runs, jobs)
    table, table_faults, over = worst_slew_table(results, limit)
    breakdown, breakdown_faults = port_breakdown(results[("SS", "func")], wiring, dbu, limits, limit)
    faults += table_faults + breakdown_faults

    if faults:
        result = "FAIL: figures missing or at odds, as listed below"
    else:
        result = f"{'FAIL' if over else 'PASS'}: {over} of {len(runs)} corners and modes over {limit:g} ps"
    return ["# Worst clock pin slew in each corner and mode, nominal without derates, in ps, on wires extracted",
            "# with the kit's via resistance. The margin is",
            f"# the limit less the slew, and the limit is from {shown(limit_file) if limit_file else 'no file'}.",
            *table,
            "",
            *breakdown,
            f"# clock pin slew {result}",
            *[f"# {fault}" for fault in faults]], faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="routed layout, by default the latest stage")
    # A via stack onto a buffer pin takes short jogs on M2 to M4 where the router lands it. Up to 1 um, about
    # the width of the largest clock buffer, such a jog counts as part of the stack.
    parser.add_argument("--stack-reach", type=float, default=1.0,
                        help="longest wire or patch, in um, that counts as part of a via stack")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--report", type=Path,
                        help="write the per-net table, the insertion and skew at each corner and the clock pin slew "
                        "to this file")
    parser.add_argument("--config", type=Path,
                        help="sign-off configuration with the ports' driver and load and the clock slew limit, "
                        "needed with --report")
    args = parser.parse_args()

    # Drop an old report so that a failed run leaves none behind
    if args.report and args.report.exists():
        args.report.unlink()
    if args.report and not (args.config and args.config.exists()):
        return verdict(NAME, [f"the report needs the sign-off configuration, and {args.config} is not one"], "")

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
            if int(row["loads"]) > 0 and int(row["sink_loads"]) == 0:
                trunk.add(row["net"].replace("\\", ""))
    say(NAME, f"{len(trunk)} of {len(clock_nets)} clock nets drive only tree cells (buffers, inverters, clock gates "
        "and the clock mux)")
    if not trunk:
        return verdict(NAME, ["no clock net drives tree cells only, so the layout has no clock tree"], "")

    # Measure their wires by layer, and those of the clock ports for the report
    func_pins = read_table(results[("SS", "func")] / "clock_pins.tsv")
    clock_ports = {row["pin"] for row in func_pins if row["cell"] == "port"}
    say(NAME, f"reading the wires of {layout}")
    names = trunk | clock_ports
    design = read_def(layout, nets={name.replace("[", r"\[").replace("]", r"\]") for name in names} | names)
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
        slew_lines, slew_faults = slew_section(layout, args.config, wiring, design["dbu"], args.jobs)
        faults += slew_faults
        lines = ["# Clock trunk under the long-life grade",
                 "# Trunk nets drive no register or macro clock pin in func and shift at SS, only buffers, inverters,",
                 "# clock gates and the clock mux. Lengths are in um by layer,",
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
                 *[f"# {fault}" for fault in latency_faults],
                 "",
                 *slew_lines]
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(lines) + "\n")
        say(NAME, f"wrote {args.report}")
    return verdict(NAME, faults, f"{len(trunk)} trunk nets on M5 and M6 apart from via stacks")


if __name__ == "__main__":
    sys.exit(main())
