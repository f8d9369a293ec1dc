#!/usr/bin/env python3
"""Spare cells and revision ties of Release 2.2"""

import argparse
import os
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

# Hold numpy to one thread, since the checks share the machine with layout runs
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")
import numpy

from checks_common import kit_dir, say

NAME = "spares"
PREFIX = "spare_"
COLUMNS = ("ct", "chan", "reg", "corr", "stokes", "out")
EXPECTED = "ct=25,chan=18,reg=27,corr=18,stokes=27,out=9"
SUFFIX = "_ASAP7_75t_L"
KINDS = {
    "nand2_0": "NAND2xp5", "nand2_1": "NAND2xp5", "nor2_0": "NOR2xp33", "nor2_1": "NOR2xp33", "and2": "AND2x2",
    "or2": "OR2x2", "xor2": "XOR2xp5", "aoi22": "AOI22xp5", "oai22": "OAI22xp5", "inv_0": "INVx1", "inv_1": "INVx1",
    "buf": "BUFx2", "ao22": "AO22x1", "flop": "SDFHx1", "tielo": "TIELOx1",
}
REGISTER_KINDS = {"ctrl_flop": "SDFHx1"}
FLOPS = ("flop", "ctrl_flop")
SPARE_NAME = re.compile(r"spare_([a-z]+)_(\d\d)_(\w+)$")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BIT = re.compile(r"g_bit\[(\d+)\]")
ROTATED = ("E", "W", "FE", "FW")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL")
PHYSICAL_MASTERS = ("FILLER", "DECAP", "TAPCELL")
BIN_UM = 2.0


def read_cells(paths):
    """Return the size, class and signal pin directions of every macro in LEF files."""
    cells = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                cells[macro] = {"size": None, "class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "PIN" and len(words) == 2 and pin is None:
                pin = words[1]
                cells[macro]["pins"][pin] = "INPUT"
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None
            elif pin and words[0] == "DIRECTION":
                cells[macro]["pins"][pin] = words[1]
            elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                cells[macro]["pins"][pin] = "POWER"
            elif pin is None and words[0] == "CLASS":
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif pin is None and words[0] == "SIZE":
                cells[macro]["size"] = (float(words[1]), float(words[3]))
    for cell in cells.values():
        cell["pins"] = {pin: direction for pin, direction in cell["pins"].items() if direction != "POWER"}
    return cells


def read_layout(path):
    """Read units, rows, components and net connections of a DEF, and check that its sections are whole."""
    layout = {"rows": [], "components": {}, "nets": {}}
    section = None
    record = []
    connecting = False
    members = None
    last = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text:
                continue
            last = text
            if section is None:
                words = text.split()
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", text)]
                elif words[0] == "ROW":
                    layout["rows"].append((int(words[4]), int(words[3]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) == 3:
                    section, declared, found = words[0], int(words[1]), 0
                continue

            # Close the section and compare its count
            if text.startswith("END "):
                if text.split()[1:] != [section] or record:
                    raise ValueError(f"line {number} ends {text[4:]} inside {section}")
                if found != declared:
                    raise ValueError(f"{section} declares {declared} entries and holds {found}")
                layout[section] = found
                section = None
                connecting = False
                continue

            # Collect components, whose entries may run over several lines
            if section == "COMPONENTS":
                if text.startswith("- "):
                    found += 1
                    record = [text]
                elif record:
                    record.append(text)
                else:
                    raise ValueError(f"line {number} is outside any component: {text[:60]}")
                if text.endswith(";"):
                    entry = " ".join(record)
                    record = []
                    fields = entry.split()
                    if len(fields) < 3:
                        raise ValueError(f"line {number} has no master: {entry[:60]}")
                    placed = PLACEMENT.search(entry)
                    layout["components"][fields[1]] = (fields[2], *placed.groups()) if placed else \
                        (fields[2], None, None, None, None)
                continue

            # Collect the connections of each net, which come before its wiring
            if section != "NETS":
                if text.startswith("- "):
                    found += 1
                continue
            if text.startswith("- "):
                found += 1
                name = text.split(None, 2)[1]
                members = layout["nets"][name] = []
                body = text[2 + len(name):].lstrip()
                connecting = True
            elif connecting and text.startswith("("):
                body = text
            else:
                connecting = False
                continue
            wiring = re.search(r"(^|\s)\+\s", body)
            if wiring:
                body = body[:wiring.start()]
                connecting = False
            elif body.endswith(";"):
                connecting = False
            members.extend(CONNECTION.findall(body))

    if section is not None:
        raise ValueError(f"the file ends inside {section}")
    if last != "END DESIGN":
        raise ValueError(f"the file ends with '{last[:60]}', not END DESIGN")
    for key in ("dbu", "die", "COMPONENTS", "NETS"):
        if key not in layout:
            raise ValueError(f"the file has no {key}")
    return layout


def read_chains(path):
    """Return the chain and position of each flop in the chain list, by name without escapes."""
    place = {}
    order = defaultdict(list)
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 2 or not fields[0].isdigit():
            raise ValueError(f"cannot parse line {number}: '{line[:60]}'")
        flop = plain(fields[1])
        if flop in place:
            raise ValueError(f"{fields[1]} is listed twice")
        place[flop] = (int(fields[0]), len(order[int(fields[0])]))
        order[int(fields[0])].append(flop)
    if not place:
        raise ValueError("the list is empty")
    return place, dict(order)


def plain(name):
    return name.replace("\\", "")


class Netlist:
    """Connections of the layout, with the driver of every net."""

    def __init__(self, layout, cells):
        self.components = layout["components"]
        self.nets = layout["nets"]
        self.cells = cells
        self.net_of = {}
        self.driver = {}
        self.unknown = Counter()
        for net, members in self.nets.items():
            for instance, pin in members:
                self.net_of[instance, pin] = net
                if instance == "PIN":
                    self.driver.setdefault(net, ("PIN", pin))
                    continue
                component = self.components.get(instance)
                if component is None:
                    self.unknown[instance] += 1
                    continue
                if self.direction(component[0], pin) == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def master(self, instance):
        return self.components[instance][0]

    def direction(self, master, pin):
        cell = self.cells.get(master)
        return cell["pins"].get(pin) if cell else None

    def outputs(self, master):
        pins = self.cells.get(master, {}).get("pins", {})
        return [pin for pin, direction in pins.items() if direction == "OUTPUT"]

    def is_flop(self, master):
        pins = self.cells.get(master, {}).get("pins", {})
        return "CLK" in pins and ("QN" in pins or "Q" in pins)

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.nets.get(net, [])
                if self.driver.get(net) != (instance, pin)]

    def trace(self, net, through):
        """Follow a net back through the cells that 'through' names an input of, and return the last net,
        its driver and the number of cells passed."""
        passed = 0
        for _ in range(200):
            source = self.driver.get(net)
            if source is None or source[0] == "PIN":
                return net, source, passed
            pin = through(self.master(source[0]))
            follow = self.net_of.get((source[0], pin)) if pin else None
            if follow is None:
                return net, source, passed
            net = follow
            passed += 1
        return net, None, passed

    def reaches(self, net, through):
        """Return the ports and the flop SI pins that a net reaches forward through the cells named by 'through'."""
        found = []
        seen = set()
        front = [net]
        while front:
            current = front.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads(current):
                if instance == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = self.components.get(instance, ("",))[0]
                if through(master) == pin:
                    for output in self.outputs(master):
                        if (instance, output) in self.net_of:
                            front.append(self.net_of[instance, output])
                elif pin == "SI":
                    found.append((instance, pin))
        return found


def through_buffers(master):
    return "A" if master.startswith(("BUF", "HB")) else None


def through_repeaters(master):
    return "A" if master.startswith(("BUF", "HB", "INV", "CKINV")) else None


def through_clock_cells(master):
    if master.startswith("ICG"):
        return "CLK"
    return through_repeaters(master)


def shown_source(source):
    if source is None:
        return "nothing"
    if source[0] == "PIN":
        return f"port {source[1]}"
    return f"{source[0]} {source[1]}"


def add(faults, category, texts, limit=12):
    """Add faults of one kind, folding the ones past the limit into one line."""
    texts = list(texts)
    for text in texts[:limit]:
        faults.append((category, text, 1))
    if len(texts) > limit:
        faults.append((category, f"and {len(texts) - limit} more of these", len(texts) - limit))


def parse_expected(text):
    expected = {}
    for item in text.split(","):
        column, _, count = item.partition("=")
        if column not in COLUMNS or not count.isdigit():
            raise argparse.ArgumentTypeError(f"cannot read '{item}', give column=count for {', '.join(COLUMNS)}")
        expected[column] = int(count)
    return expected


def box_of(component, cells, dbu):
    """Return the placed outline of a component in um."""
    master, _, x, y, orientation = component
    width, height = cells[master]["size"]
    if orientation in ROTATED:
        width, height = height, width
    left, bottom = int(x) / dbu, int(y) / dbu
    return left, bottom, left + width, bottom + height


def check_clusters(spares, cells, expected, ctrl_wanted, faults):
    """Group the spares into clusters, and check the counts, the kinds, the masters and the placement."""
    clusters = defaultdict(dict)
    odd = []
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if not match or match.group(1) not in COLUMNS:
            odd.append(name)
            continue
        column, index, kind = match.groups()
        clusters[column, index][kind] = name
    add(faults, "cluster names", (f"{name} does not read spare_<column>_<NN>_<kind> with a column of "
                                  f"{', '.join(COLUMNS)}" for name in sorted(odd)))

    # Count clusters in each column
    for column in COLUMNS:
        indices = sorted(index for key, index in clusters if key == column)
        wanted = expected.get(column, 0)
        missing = [f"{number:02d}" for number in range(wanted) if f"{number:02d}" not in indices]
        extra = [index for index in indices if int(index) >= wanted]
        say(NAME, f"column {column}: {len(indices)} clusters, expected {wanted}")
        if len(indices) != wanted or missing or extra:
            text = f"column {column} holds {len(indices)} clusters, expected {wanted}"
            if missing and indices:
                text += f", missing {' '.join(missing[:8])}" + (" and more" if len(missing) > 8 else "")
            if extra:
                text += f", beyond the count {' '.join(extra[:8])}" + (" and more" if len(extra) > 8 else "")
            add(faults, "cluster counts", [text])

    # Check each cluster's mix, masters and placement
    problems = []
    for (column, index), members in sorted(clusters.items()):
        kinds = {kind: cell for kind, cell in KINDS.items() if not (column == "chan" and kind in FLOPS)}
        if column != "chan":
            kinds.update(REGISTER_KINDS)
        parts = []
        missing = [kind for kind in kinds if kind not in members and kind not in REGISTER_KINDS]
        unknown = [kind for kind in members if kind not in kinds]
        if missing:
            parts.append(f"lacks {' '.join(missing)}")
        if unknown:
            parts.append(f"holds unexpected {' '.join(unknown)}")
        for kind, name in sorted(members.items()):
            master, status = spares[name][:2]
            if kind in kinds and master != kinds[kind] + SUFFIX:
                parts.append(f"{kind} is {master}, not {kinds[kind]}{SUFFIX}")
            if status not in ("PLACED", "FIXED"):
                parts.append(f"{kind} is {status or 'UNPLACED'}")
            if master not in cells:
                parts.append(f"{kind} master {master} is in no LEF")
        if parts:
            problems.append(f"cluster spare_{column}_{index} " + ", ".join(parts))
    add(faults, "cluster contents", problems)
    ctrl_flops = sum(1 for members in clusters.values() if "ctrl_flop" in members)
    say(NAME, f"{ctrl_flops} clusters hold a ctrl_clk flop, at least {ctrl_wanted} wanted")
    if ctrl_flops < ctrl_wanted:
        add(faults, "cluster contents", [f"{ctrl_flops} clusters hold a ctrl_clk flop, fewer than {ctrl_wanted}"])
    return clusters


def check_distance(layout, design, clusters, cells, limit_um, faults):
    """Measure each design cell's distance from its centre to the nearest cluster's bounding box."""
    dbu = layout["dbu"]
    components = layout["components"]
    names = []
    boxes = []
    for (column, index), members in sorted(clusters.items()):
        placed = [box_of(components[name], cells, dbu) for name in members.values()
                  if components[name][1] and cells.get(components[name][0], {}).get("size")]
        if placed:
            names.append(f"spare_{column}_{index}")
            boxes.append((min(box[0] for box in placed), min(box[1] for box in placed),
                          max(box[2] for box in placed), max(box[3] for box in placed)))
    if not boxes:
        add(faults, "distance", [f"no placed cluster, so none of the {len(design)} design cells has one within "
                                 f"{limit_um:g} um"])
        return
    areas = [(box[2] - box[0]) * (box[3] - box[1]) for box in boxes]
    say(NAME, f"{len(boxes)} placed clusters, bounding boxes {min(areas):.1f} to {max(areas):.1f} um2")

    # Take the centres of the design cells
    unplaced = [name for name in design if not components[name][1]]
    add(faults, "distance", [f"{len(unplaced)} design cells are not placed, first {unplaced[0]}"] if unplaced else [])
    placed = [name for name in design if components[name][1]]
    if not placed:
        return
    outlines = numpy.array([box_of(components[name], cells, dbu) for name in placed]).reshape(-1, 4)
    centre_x = (outlines[:, 0] + outlines[:, 2]) / 2
    centre_y = (outlines[:, 1] + outlines[:, 3]) / 2
    frame = numpy.array(boxes)

    # Take the Chebyshev distance to each box, a block of cells at a time
    nearest = numpy.empty(len(placed))
    which = numpy.empty(len(placed), dtype=int)
    step = max(1, 4_000_000 // len(boxes))
    for start in range(0, len(placed), step):
        x = centre_x[start:start + step, None]
        y = centre_y[start:start + step, None]
        across = numpy.maximum(0.0, numpy.maximum(frame[None, :, 0] - x, x - frame[None, :, 2]))
        along = numpy.maximum(0.0, numpy.maximum(frame[None, :, 1] - y, y - frame[None, :, 3]))
        distance = numpy.maximum(across, along)
        which[start:start + step] = distance.argmin(axis=1)
        nearest[start:start + step] = distance[numpy.arange(len(x)), which[start:start + step]]

    # Report the spread, the worst cell and the count over the limit
    edges = list(numpy.arange(0.0, limit_um, BIN_UM)) + [limit_um]
    counts, _ = numpy.histogram(nearest[nearest <= limit_um], bins=edges)
    spread = [f"{low:g}-{high:g} um {count}" for low, high, count in zip(edges, edges[1:], counts)]
    spread.append(f"over {limit_um:g} um {int((nearest > limit_um).sum())}")
    say(NAME, "design cells by distance to the nearest cluster: " + ", ".join(spread))
    columns = numpy.array([names[index].split("_")[1] for index in range(len(names))])[which]
    for column in COLUMNS:
        chosen = columns == column
        if chosen.any():
            say(NAME, f"  nearest in {column}: {int(chosen.sum())} cells, worst {nearest[chosen].max():.2f} um, "
                f"{int((nearest[chosen] > limit_um).sum())} over {limit_um:g} um")
    worst = int(nearest.argmax())
    text = (f"{placed[worst]} at ({centre_x[worst]:.3f}, {centre_y[worst]:.3f}) um, {nearest[worst]:.2f} um from "
            f"{names[which[worst]]}")
    say(NAME, f"worst design cell {text}")
    over = int((nearest > limit_um).sum())
    if over:
        add(faults, "distance", [f"{over} design cells have no cluster within {limit_um:g} um in both axes, worst "
                                 + text])


def check_revision(layout, netlist, cells, bits, value, faults):
    """Check the tie pair of each revision bit, and read the value that the pairs hold."""
    components = layout["components"]
    pairs = defaultdict(dict)
    odd = []
    for name in components:
        if "u_metal_revision" not in name:
            continue
        side = "high" if name.endswith("u_high") else "low" if name.endswith("u_low") else None
        if side is None:
            continue
        bit = BIT.search(plain(name))
        if bit is None:
            odd.append(name)
            continue
        pairs[int(bit.group(1))][side] = name
    say(NAME, f"{sum(len(pair) for pair in pairs.values())} revision tie cells on {len(pairs)} bits")
    add(faults, "revision ties", (f"{name} carries no g_bit[i] index" for name in odd))
    if not pairs:
        add(faults, "revision ties", [f"no u_metal_revision u_high or u_low cell, expected {bits} bits"])
        return
    add(faults, "revision ties", (f"bit {bit} is beyond the {bits} expected" for bit in sorted(pairs) if bit >= bits))

    # Check each pair's cells, row, spacing and net
    reading = {}
    steps = {row[0]: row[3] for row in layout["rows"]}
    problems = []
    for bit in range(bits):
        pair = pairs.get(bit, {})
        lacking = [f"u_{side}" for side in ("high", "low") if side not in pair]
        if lacking:
            problems.append(f"bit {bit} has no {' or '.join(lacking)}")
            continue
        parts = []
        high, low = components[pair["high"]], components[pair["low"]]
        if not high[0].startswith("TIEHI") or not low[0].startswith("TIELO"):
            parts.append(f"masters are {high[0]} and {low[0]}, not a TIEHI and a TIELO")
        if not high[1] or not low[1]:
            parts.append("a cell is not placed")
        elif high[3] != low[3]:
            parts.append(f"u_high is at y {int(high[3]) / layout['dbu']:.3f} um, u_low at "
                         f"{int(low[3]) / layout['dbu']:.3f} um, not in one row")
        elif int(high[3]) not in steps:
            parts.append("the pair is on no row")
        elif high[0] in cells and low[0] in cells:
            left, right = sorted((box_of(high, cells, layout["dbu"]), box_of(low, cells, layout["dbu"])))
            gap = round((right[0] - left[2]) * layout["dbu"])
            if gap < 0 or gap > steps[int(high[3])]:
                parts.append(f"the cells are {gap / layout['dbu']:.3f} um apart, not abutting or one site apart")
        driven = []
        for side, pin in (("high", "H"), ("low", "L")):
            net = netlist.net_of.get((pair[side], pin))
            if net and len(netlist.nets[net]) > 1:
                driven.append(side)
        if len(driven) != 1:
            parts.append("the bit's net is on " + (" and ".join(f"u_{side}" for side in driven) or "neither cell"))
        else:
            reading[bit] = 1 if driven == ["high"] else 0
        if parts:
            problems.append(f"bit {bit} ({plain(pair['high']).rsplit('.', 1)[0]}): " + ", ".join(parts))
    add(faults, "revision ties", problems)

    # Compare the metal revision that the pairs hold
    shown = "".join(str(reading.get(bit, "?")) for bit in reversed(range(bits)))
    if len(reading) == bits:
        found = sum(level << bit for bit, level in reading.items())
        say(NAME, f"metal revision read from the ties: {shown}b = 0x{found:02X}, expected 0x{value:02X}")
        if found != value:
            add(faults, "revision ties", [f"the ties hold metal revision 0x{found:02X}, expected 0x{value:02X}"])
    else:
        say(NAME, f"metal revision read from the ties: {shown}b, not whole")


def learn_root(netlist, prefix, label, faults):
    """Return the clock root that most flops under a prefix trace back to."""
    roots = Counter()
    for name, component in netlist.components.items():
        if name.startswith(prefix) and netlist.is_flop(component[0]):
            net = netlist.net_of.get((name, "CLK"))
            if net:
                end, source, _ = netlist.trace(net, through_clock_cells)
                roots[end, source] += 1
    if not roots:
        add(faults, "clock roots", [f"no {prefix}* flop with a clock, so the {label} root is unknown"])
        return None
    (net, source), count = roots.most_common(1)[0]
    say(NAME, f"{label} root: net {net} from {shown_source(source)} ({count} of {sum(roots.values())} {prefix}* "
        f"flops)")
    return net


def check_flops(netlist, clusters, chains, roots, scan_enable, faults):
    """Check the scan stitching, scan enable, data tie and clock of every spare flop."""
    place, order = chains
    problems = []
    checked = 0
    for (column, index), members in sorted(clusters.items()):
        tie_net = netlist.net_of.get((members.get("tielo"), "L"))
        for kind in FLOPS:
            flop = members.get(kind)
            if flop is None or netlist.master(flop) not in netlist.cells:
                continue
            checked += 1
            parts = []

            # Check the chain and the stitching on both sides
            spot = place.get(plain(flop))
            net = netlist.net_of.get((flop, "SI"))
            _, source, _ = netlist.trace(net, through_repeaters) if net else (None, None, 0)
            from_flop = source and source[0] != "PIN" and source[1] in ("QN", "Q") and \
                netlist.is_flop(netlist.master(source[0]))
            from_port = source and source[0] == "PIN" and source[1].startswith("scan_in")
            if not (from_flop or from_port):
                parts.append(f"SI comes from {shown_source(source)}, not from a flop's QN or a scan-in port")
            if spot is None:
                parts.append("is in no chain of the chain list")
            else:
                chain, position = spot
                before = order[chain][position - 1] if position else None
                if before and (from_flop or from_port) and plain(source[0]) != before:
                    parts.append(f"SI comes from {shown_source(source)}, the chain list puts {before} before it")
                if not before and from_flop:
                    parts.append(f"heads chain {chain} but SI comes from {source[0]}")
                if position + 1 < len(order[chain]):
                    follower = order[chain][position + 1]
                    reached = [plain(instance) for instance, _ in
                               netlist.reaches(netlist.net_of.get((flop, "QN")), through_repeaters)]
                    if follower not in reached:
                        parts.append(f"QN does not reach the SI of {follower}, next in chain {chain}")
                else:
                    ports = [pin for instance, pin in
                             netlist.reaches(netlist.net_of.get((flop, "QN")), through_repeaters) if instance == "PIN"]
                    if not any(port.startswith("scan_out") for port in ports):
                        parts.append(f"ends chain {chain} but QN reaches no scan-out port")

            # Check the scan enable and the data tie
            net = netlist.net_of.get((flop, "SE"))
            end, source, passed = netlist.trace(net, through_buffers) if net else (None, None, 0)
            if source != ("PIN", scan_enable) or passed == 0:
                parts.append(f"SE traces back to {shown_source(source)}, not through buffers to port {scan_enable}")
            if tie_net is None or netlist.net_of.get((flop, "D")) != tie_net:
                parts.append("D is not on the cluster's TIELO")

            # Check the clock against its domain's root and require a leaf
            domain = "ctrl_clk" if kind == "ctrl_flop" else "core_clk"
            net = netlist.net_of.get((flop, "CLK"))
            if net is None:
                parts.append("CLK is not connected")
            elif roots.get(domain):
                end, source, _ = netlist.trace(net, through_clock_cells)
                if end != roots[domain]:
                    parts.append(f"CLK traces back to net {end} from {shown_source(source)}, not to the {domain} root "
                                 f"{roots[domain]}")
                elif net == roots[domain]:
                    parts.append(f"CLK is on the {domain} root net {net} itself")
                else:
                    branches = [f"{instance} {pin}" for instance, pin in netlist.loads(net)
                                if not sink(netlist, instance, pin)]
                    if branches:
                        parts.append(f"CLK is on net {net}, which also feeds {branches[0]}, not on a leaf")
            if parts:
                problems.append(f"{flop}: " + ", ".join(parts))
    say(NAME, f"{checked} spare flops checked for chain, scan enable, tie and clock")
    add(faults, "spare flops", problems)


def sink(netlist, instance, pin):
    """Tell whether a load of a clock net is a clock pin of a flop, clock gate or macro, as on a leaf."""
    if instance == "PIN":
        return False
    master = netlist.master(instance)
    if netlist.cells.get(master, {}).get("class", "").startswith("BLOCK"):
        return True
    return pin == "CLK" and (netlist.is_flop(master) or master.startswith("ICG"))


def check_gates(netlist, clusters, faults):
    """Check that gate inputs sit on the cluster's TIELO and gate outputs are unconnected."""
    problems = []
    checked = 0
    for (column, index), members in sorted(clusters.items()):
        tie_net = netlist.net_of.get((members.get("tielo"), "L"))
        for kind, gate in sorted(members.items()):
            if kind in FLOPS or kind == "tielo" or netlist.master(gate) not in netlist.cells:
                continue
            checked += 1
            parts = []
            for pin, direction in sorted(netlist.cells[netlist.master(gate)]["pins"].items()):
                net = netlist.net_of.get((gate, pin))
                if direction == "OUTPUT" and net and len(netlist.nets[net]) > 1:
                    parts.append(f"output {pin} drives net {net}")
                elif direction != "OUTPUT" and (tie_net is None or net != tie_net):
                    parts.append(f"input {pin} is on {net or 'no net'}, not the cluster's TIELO")
            if parts:
                problems.append(f"{gate}: " + ", ".join(parts))
    say(NAME, f"{checked} spare gates checked for tied inputs and open outputs")
    add(faults, "spare gates", problems)


def kit_lefs(masters):
    """Return the kit's standard cell LEFs and the LEF of each other master, where the kit has one."""
    folder = kit_dir() / "lef"
    paths = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    known = set()
    for path in paths:
        known.update(re.findall(r"^MACRO (\S+)", path.read_text(), re.M))
    paths += [folder / f"{master}.lef" for master in sorted(masters - known) if (folder / f"{master}.lef").exists()]
    return paths


def closing(faults, passed_text):
    if not faults:
        say(NAME, f"PASS ({passed_text})")
        return 0
    kinds = Counter()
    for category, text, count in faults:
        say(NAME, f"fault: {text}")
        kinds[category] += count
    say(NAME, f"FAIL ({sum(kinds.values())} faults: " + ", ".join(f"{kind} {count}" for kind, count in kinds.items())
        + ")")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final DEF of the layout")
    parser.add_argument("--chains", type=Path, required=True, help="chain list, one '<chain> <flop>' a line")
    parser.add_argument("--expected", type=parse_expected, default=parse_expected(EXPECTED),
                        help=f"clusters in each column (default {EXPECTED})")
    parser.add_argument("--distance-um", type=float, default=10.0)
    parser.add_argument("--ctrl-flop-clusters", type=int, default=8,
                        help="clusters, at least, that hold a ctrl_clk flop over the register file")
    parser.add_argument("--metal-revision", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--revision-bits", type=int, default=8)
    parser.add_argument("--lef", type=Path, action="append", help="LEF to read in place of the kit's")
    parser.add_argument("--core-flops", default="u_image_out.", help="flops that show the core_clk root")
    parser.add_argument("--ctrl-flops", default="u_axil_regs.", help="flops that show the ctrl_clk root")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()
    started = time.time()
    faults = []

    # Read the layout, the chain list and the cells
    say(NAME, f"reading {args.layout}")
    try:
        layout = read_layout(args.layout)
    except OSError as error:
        return closing([("input", f"cannot read the DEF {args.layout}: {error.strerror}", 1)], "")
    except (ValueError, IndexError) as error:
        return closing([("input", f"cannot read the DEF {args.layout}: {error}", 1)], "")
    components = layout["components"]
    say(NAME, f"{len(components)} components and {len(layout['nets'])} nets read in {time.time() - started:.1f} s")
    try:
        chains = read_chains(args.chains)
        say(NAME, f"{len(chains[0])} flops on {len(chains[1])} chains in {args.chains}")
    except OSError as error:
        chains = None
        add(faults, "input", [f"cannot read the chain list {args.chains}: {error.strerror}"])
    except ValueError as error:
        chains = None
        add(faults, "input", [f"cannot read the chain list {args.chains}: {error}"])
    masters = {component[0] for component in components.values()}
    try:
        cells = read_cells(args.lef or kit_lefs(masters))
    except KeyError:
        return closing(faults + [("input", "cannot find the cell LEFs, since neither PLATFORM_DIR nor FLOW_HOME is "
                                           "set", 1)], "")
    except OSError as error:
        return closing(faults + [("input", f"cannot read the cell LEFs: {error}", 1)], "")
    missing = sorted(master for master in masters if cells.get(master, {}).get("size") is None)
    add(faults, "input", [f"{len(missing)} masters have no size in the LEFs: {' '.join(missing[:5])}"] if missing
        else [])

    # Sort the components into spares, design cells and the rest
    spares = {}
    design = []
    others = Counter()
    for name, component in components.items():
        cell = cells.get(component[0])
        if name.startswith(PREFIX):
            spares[name] = component
        elif cell is None or cell["size"] is None:
            others["unknown"] += 1
        elif cell["class"].startswith(("BLOCK", "PAD", "RING", "COVER")):
            others["macros"] += 1
        elif any(word in cell["class"] for word in PHYSICAL_CLASSES) or component[0].startswith(PHYSICAL_MASTERS):
            others["physical"] += 1
        else:
            design.append(name)
    area = sum(cells[master]["size"][0] * cells[master]["size"][1] for master, *_ in spares.values()
               if cells.get(master, {}).get("size"))
    say(NAME, f"{len(spares)} spare cells ({area:.2f} um2) and {len(design)} design standard cells; "
        f"{others['macros']} macros and {others['physical']} fill, decap and tap cells left out")

    # Check the clusters and the distance to them
    clusters = check_clusters(spares, cells, args.expected, args.ctrl_flop_clusters, faults)
    check_distance(layout, design, clusters, cells, args.distance_um, faults)

    # Check the revision ties
    netlist = Netlist(layout, cells)
    if netlist.unknown:
        add(faults, "input", [f"nets name {len(netlist.unknown)} components that COMPONENTS lacks, first "
                              f"{next(iter(netlist.unknown))}"])
    check_revision(layout, netlist, cells, args.revision_bits, args.metal_revision, faults)

    # Check the spare flops and gates
    roots = {"core_clk": learn_root(netlist, args.core_flops, "core_clk", faults),
             "ctrl_clk": learn_root(netlist, args.ctrl_flops, "ctrl_clk", faults)}
    if roots["core_clk"] and roots["core_clk"] == roots["ctrl_clk"]:
        add(faults, "clock roots", [f"core_clk and ctrl_clk flops share the root {roots['core_clk']}"])
    if chains is None:
        say(NAME, "spare flops not checked, because the chain list could not be read")
    else:
        check_flops(netlist, clusters, chains, roots, args.scan_enable, faults)
    check_gates(netlist, clusters, faults)

    say(NAME, f"finished in {time.time() - started:.1f} s")
    return closing(faults, f"{len(clusters)} clusters of {len(spares)} spares within {args.distance_um:g} um of "
                   f"{len(design)} design cells, metal revision 0x{args.metal_revision:02X} on "
                   f"{args.revision_bits} tie pairs")


if __name__ == "__main__":
    sys.exit(main())
