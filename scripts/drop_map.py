#!/usr/bin/env python3
"""Static drop map of a routed layout"""

import argparse
import csv
import math
import os
import re
import shlex
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

NAME = "drop_map"
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
STRAP_LAYERS = ("M5", "M6", "M7", "M8", "M9")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS", "PINPROPERTIES",
                    "BLOCKAGES", "SLOTS", "FILLS", "NETS", "SCANCHAINS", "GROUPS")
NET_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY")
PATH_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD")
PATH_OPTIONS = ("SHAPE", "STYLE", "MASK")
PLACEMENTS = ("PLACED", "FIXED", "COVER", "FIRM")
METAL = re.compile(r"^M(\d+)$")

# Viridis, sampled at five points
COLOUR_MAP = np.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
NET_COLOURS = [(230, 20, 30), (20, 20, 20)]
BACKGROUND = (236, 236, 236)
MACRO_FILL = (205, 205, 210)
ROW_END = (255, 110, 0)

# Bitmap font, 5 pixels wide, 7 above the baseline and 2 below, one hex pair a row
GLYPHS = {
    '0': "0e11131519110e", '1': "040c040404040e", '2': "0e11010204081f", '3': "1f02040201110e",
    '4': "02060a121f0202", '5': "1f101e0101110e", '6': "0608101e11110e", '7': "1f010204080808",
    '8': "0e11110e11110e", '9': "0e11110f01020c", 'A': "0e11111f111111", 'B': "1e11111e11111e",
    'C': "0e11101010110e", 'D': "1c12111111121c", 'E': "1f10101e10101f", 'F': "1f10101e101010",
    'G': "0e11101711110f", 'H': "1111111f111111", 'I': "0e04040404040e", 'J': "0702020202120c",
    'K': "11121418141211", 'L': "1010101010101f", 'M': "111b1515111111", 'N': "11111915131111",
    'O': "0e11111111110e", 'P': "1e11111e101010", 'Q': "0e11111115120d", 'R': "1e11111e141211",
    'S': "0f10100e01011e", 'T': "1f040404040404", 'U': "1111111111110e", 'V': "11111111110a04",
    'W': "1111111515150a", 'X': "11110a040a1111", 'Y': "11110a04040404", 'Z': "1f01020408101f",
    'a': "00000e010f110f", 'b': "1010161911111e", 'c': "00000e1010110e", 'd': "01010d1311110f",
    'e': "00000e111f100e", 'f': "0609081c080808", 'g': "00000f11110f01110e", 'h': "10101619111111",
    'i': "04000c0404040e", 'j': "02000602020202120c", 'k': "10101214181412", 'l': "0c04040404040e",
    'm': "00001a15151111", 'n': "00001619111111", 'o': "00000e1111110e", 'p': "00001e11111e101010",
    'q': "00000f11110f010101", 'r': "00001619101010", 's': "00000f100e011e", 't': "08081c08080906",
    'u': "0000111111130d", 'v': "00001111110a04", 'w': "0000111115150a", 'x': "0000110a040a11",
    'y': "00001111110f01110e", 'z': "00001f0204081f", '.': "00000000000c0c", ',': "000000000c0408",
    ':': "000c0c000c0c00", ';': "000c0c000c0408", '(': "02040808080402", ')': "08040202020408",
    '[': "0e08080808080e", ']': "0e02020202020e", '-': "0000001f000000", '_': "0000000000001f",
    '+': "0004041f040400", '=': "00001f001f0000", '/': "00010204081000", '\\': "00100804020100",
    '%': "18190204081303", '<': "02040810080402", '>': "08040201020408", "'": "04040800000000",
    '"': "0a0a0a00000000", '*': "0004150e150400", '#': "0a0a1f0a1f0a0a", '$': "040f140e051e04",
    '!': "04040404040004", '?': "0e110102040004", '&': "0c12140815120d", '@': "0e11010d15150e",
    '~': "00000815020000", '|': "04040404040404"
}


class InputError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def number(text, where, kind=float):
    try:
        value = kind(text)
    except ValueError:
        raise InputError(f"{where}: cannot read '{text}' as a number") from None
    if kind is float and not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# Voltage files

def read_voltages(path, nominal, ground):
    """Return the nodes of one rail's voltage file with their drop in mV."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    instances, layers, xs, ys, volts = [], [], [], [], []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise InputError(f"{path}: the file is empty")
        header = [name.strip() for name in header]
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise InputError(f"{path}: the header lacks the column(s) {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for line, row in enumerate(reader, 2):
            if not row:
                continue
            if len(row) < len(header):
                raise InputError(f"{path} line {line}: {len(row)} fields, the header has {len(header)}")
            instance, _, layer, x, y, volt = (row[column] for column in index)
            where = f"{path} line {line}"
            instances.append(instance)
            layers.append(layer)
            xs.append(number(x, where))
            ys.append(number(y, where))
            volts.append(number(volt, where))
    if not instances:
        raise InputError(f"{path}: the file has a header and no nodes")
    volts = np.array(volts)
    drop = (volts - nominal if ground else nominal - volts) * 1000.0
    return {"instance": instances, "layer": layers, "x": np.array(xs), "y": np.array(ys), "drop": drop}


# Layout

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"{path}: no such file")
        macro = None
        for line, text in enumerate(path.read_text().splitlines(), 1):
            words = text.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                if len(words) < 4 or words[2] != "BY":
                    raise InputError(f"{path} line {line}: cannot read the SIZE of {macro}")
                sizes[macro] = (number(words[1], f"{path} line {line}"), number(words[3], f"{path} line {line}"),
                                path)
            elif macro and words == ["END", macro]:
                macro = None
    return sizes


def parse_row(words, where):
    if len(words) < 7 or words[-1] != ";":
        raise InputError(f"{where}: cannot read the ROW statement")
    count, step = 1, 0
    if "DO" in words:
        at = words.index("DO")
        count = number(words[at + 1], where, int) * number(words[at + 3], where, int)
        if "STEP" in words:
            step = number(words[words.index("STEP") + 1], where, int)
    return {"name": words[1], "x": number(words[3], where, int), "y": number(words[4], where, int),
            "count": count, "step": step}


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{where}: cannot read the component")
    for at, word in enumerate(words):
        if word in PLACEMENTS and words[at - 1] == "+":
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise InputError(f"{where}: cannot read the placement of {words[1]}")
            return words[1], (sys.intern(words[2]), number(words[at + 2], where, int),
                              number(words[at + 3], where, int), words[at + 5])
    return words[1], (sys.intern(words[2]), None, None, None)


def parse_via(words, where):
    """Return the lowest and highest metal of a via definition."""
    layers = []
    if "LAYERS" in words:
        at = words.index("LAYERS")
        layers = [words[at + 1], words[at + 3]]
    for at, word in enumerate(words):
        if word in ("RECT", "POLYGON") and words[at - 1] == "+":
            layers.append(words[at + 1])
    metals = sorted({layer for layer in layers if METAL.match(layer)}, key=lambda layer: int(layer[1:]))
    if not metals:
        raise InputError(f"{where}: via {words[1]} names no metal layer")
    return metals[0], metals[-1]


def parse_special_net(words, where, vias):
    """Return the wires and vias of one special net record."""
    net = {"wires": {}, "vias": [], "undefined": set()}
    at = 2
    while at < len(words) and words[at] == "(":
        at = words.index(")", at) + 1
    layer = None
    last = None

    def fail(text):
        raise InputError(f"{where}: net {words[1]}: {text} (token {at})")

    while at < len(words):
        word = words[at]
        if word == ";":
            break
        if word == "+" and words[at + 1] in NET_ATTRIBUTES:
            at += 2
            while words[at] not in ("+", ";", "NEW"):
                at += 1
        elif word == "+" and words[at + 1] == "RECT":
            rect = words[at + 2:at + 10]
            if rect[1] != "(" or rect[4] != ")" or rect[5] != "(" or rect[-1] != ")":
                fail("cannot read RECT")
            x0, y0, x1, y1 = (number(value, where, int) for value in (rect[2], rect[3], rect[6], rect[7]))
            if x1 - x0 >= y1 - y0:
                segment = (x0, (y0 + y1) / 2, x1, (y0 + y1) / 2, y1 - y0)
            else:
                segment = ((x0 + x1) / 2, y0, (x0 + x1) / 2, y1, x1 - x0)
            net["wires"].setdefault(rect[0], []).append(segment)
            at += 10
        elif (word == "+" and words[at + 1] in PATH_STARTS) or word == "NEW":
            at += 2 if word == "+" else 1
            if words[at - 1] == "SHIELD":
                at += 1
            layer = words[at]
            width = number(words[at + 1], where, int)
            at += 2
            last = None
            while at < len(words):
                word = words[at]
                if word == "+" and words[at + 1] in PATH_OPTIONS:
                    at += 3
                elif word == "MASK":
                    at += 2
                elif word == "(":
                    close = words.index(")", at)
                    values = words[at + 1:close]
                    if len(values) not in (2, 3) or last is None and "*" in values[:2]:
                        fail("cannot read a point")
                    x = last[0] if values[0] == "*" else number(values[0], where, int)
                    y = last[1] if values[1] == "*" else number(values[1], where, int)
                    if last is not None and width:
                        net["wires"].setdefault(layer, []).append((last[0], last[1], x, y, width))
                    last = (x, y)
                    at = close + 1
                elif word in ("+", "NEW", ";"):
                    break
                elif word == "DO":
                    columns, rows = number(words[at + 1], where, int), number(words[at + 3], where, int)
                    step_x, step_y = number(words[at + 6], where, int), number(words[at + 7], where, int)
                    name, lower, x0, y0 = net["vias"].pop()
                    for column in range(columns):
                        for row in range(rows):
                            net["vias"].append((name, lower, x0 + column * step_x, y0 + row * step_y))
                    at += 8
                else:
                    if last is None:
                        fail(f"via {word} before any point")
                    if word in vias:
                        lower, upper = vias[word]
                    else:
                        lower, upper = layer, None
                        net["undefined"].add(word)
                    net["vias"].append((word, lower, last[0], last[1]))
                    if upper:
                        layer = upper if layer == lower else lower
                    at += 1
        else:
            fail(f"cannot read '{' '.join(words[at:at + 3])}'")
    return net


def read_def(path, nets):
    """Read the units, die, rows, vias, components and the named special nets of a DEF."""
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    design = {"dbu": None, "die": None, "rows": [], "components": {}, "vias": {}, "nets": {}}
    section = None
    record = []
    start = 0
    done = set()
    with open(path) as stream:
        for line, text in enumerate(stream, 1):
            words = text.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path} line {line}"

            # Read statements between sections
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["dbu"] = number(words[3], where, int)
                elif words[0] == "DIEAREA":
                    values = [number(value, where, int) for value in re.findall(r"-?\d+", text)]
                    if len(values) != 4:
                        raise InputError(f"{where}: cannot read DIEAREA")
                    design["die"] = values
                elif words[0] == "ROW":
                    try:
                        design["rows"].append(parse_row(words, where))
                    except (IndexError, ValueError):
                        raise InputError(f"{where}: cannot read the ROW statement") from None
                elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section, declared, found = words[0], number(words[1], where, int), 0
                elif words[0] in SKIPPED_SECTIONS:
                    section = "skip " + words[0]
                elif words[:2] == ["END", "DESIGN"]:
                    break
                continue
            if section.startswith("skip "):
                if words[:2] == ["END", section[5:]]:
                    section = None
                continue

            # Close a section and compare its count
            if words[0] == "END" and not record:
                if words[1:2] != [section]:
                    raise InputError(f"{where}: END {' '.join(words[1:])} inside {section}")
                if found != declared:
                    raise InputError(f"{where}: {section} declares {declared} and holds {found}")
                done.add(section)
                section = None
                if {"COMPONENTS", "SPECIALNETS"} <= done:
                    break
                continue

            # Gather a record up to its semicolon
            if not record:
                start = line
                if words[0] != "-":
                    raise InputError(f"{where}: expected a record starting with '-' in {section}")
            if words[-1] != ";" and words[-1].endswith(";"):
                words[-1:] = [words[-1][:-1], ";"]
            record.extend(words)
            if words[-1] != ";":
                continue
            found += 1
            where = f"{path} line {start}"
            try:
                if section == "COMPONENTS":
                    name, value = parse_component(record, where)
                    design["components"][name] = value
                elif section == "VIAS":
                    design["vias"][record[1]] = parse_via(record, where)
                elif record[1] in nets:
                    design["nets"][record[1]] = parse_special_net(record, where, design["vias"])
            except (IndexError, ValueError):
                raise InputError(f"{where}: cannot read the {section} record {' '.join(record[:3])}") from None
            record = []

    if record or section and not section.startswith("skip "):
        raise InputError(f"{path}: the file ends inside {section}")
    if design["dbu"] is None or design["die"] is None:
        raise InputError(f"{path}: no UNITS or DIEAREA statement")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW statement")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in done:
            raise InputError(f"{path}: no {section} section")
    for net in nets:
        if net not in design["nets"]:
            raise InputError(f"{path}: SPECIALNETS holds no net {net}")
    return design


class Layout:
    """Geometry of the DEF in um, with the lookups that the report needs."""

    def __init__(self, design, sizes, macro_prefix, halo_reach):
        dbu = float(design["dbu"])
        self.dbu = dbu
        self.die = [value / dbu for value in design["die"]]
        self.components = design["components"]
        self.halo_reach = halo_reach

        # Rows and their height
        self.rows = []
        for row in design["rows"]:
            x0 = row["x"] / dbu
            self.rows.append((row["name"], x0, row["y"] / dbu, x0 + row["count"] * row["step"] / dbu))
        heights = np.diff(np.unique([row[2] for row in self.rows]))
        self.row_height = float(heights[heights > 0].min()) if heights.size else 0.0
        self.rows_at = {}
        for index, row in enumerate(self.rows):
            self.rows_at.setdefault(round(row[2] * dbu), []).append(index)
        self.core = (min(row[1] for row in self.rows), min(row[2] for row in self.rows),
                     max(row[3] for row in self.rows), max(row[2] for row in self.rows) + self.row_height)

        # Macro outlines
        self.macros = []
        for name, (master, x, y, orientation) in self.components.items():
            if not master.startswith(macro_prefix):
                continue
            if master not in sizes:
                raise InputError(f"no LEF file gives the SIZE of {master} (placed as {name})")
            if x is None:
                raise InputError(f"macro {name} is not placed")
            width, height, _ = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            self.macros.append((name, x / dbu, y / dbu, x / dbu + width, y / dbu + height))
        self.macro_boxes = np.array([macro[1:] for macro in self.macros]).reshape(-1, 4)

        # Row ends that face no abutting row
        starts = {(round(row[2] * dbu), round(row[1] * dbu)) for row in self.rows}
        stops = {(round(row[2] * dbu), round(row[3] * dbu)) for row in self.rows}
        ends = []
        for row in self.rows:
            key = round(row[2] * dbu)
            if (key, round(row[1] * dbu)) not in stops:
                ends.append((row[1], row[2], -1))
            if (key, round(row[3] * dbu)) not in starts:
                ends.append((row[3], row[2], 1))
        self.ends = np.array(ends).reshape(-1, 3)

        # Straps and vias of the power nets
        self.wires = {}
        self.vias = {}
        self.undefined_vias = set()
        for net, shapes in design["nets"].items():
            for layer, segments in shapes["wires"].items():
                self.wires[net, layer] = np.array(segments, float) / dbu
            found = {}
            for _, lower, x, y in shapes["vias"]:
                found.setdefault(lower, []).append((x / dbu, y / dbu))
            for lower, points in found.items():
                self.vias[net, lower] = np.array(points)
            self.undefined_vias |= shapes["undefined"]

    def row_of(self, instance):
        master, x, y, _ = self.components[instance]
        if x is None:
            return master, None
        for index in self.rows_at.get(y, []):
            name, x0, _, x1 = self.rows[index]
            if x0 <= x / self.dbu < x1:
                return master, self.rows[index]
        return master, None

    def strap_distance(self, net, layer, x, y):
        segments = self.wires.get((net, layer))
        if segments is None or not len(segments):
            return None
        x0, y0, x1, y1 = segments[:, 0], segments[:, 1], segments[:, 2], segments[:, 3]
        dx, dy = x1 - x0, y1 - y0
        length = dx * dx + dy * dy
        along = np.where(length > 0, ((x - x0) * dx + (y - y0) * dy) / np.where(length > 0, length, 1), 0)
        along = np.clip(along, 0, 1)
        return float(np.hypot(x0 + along * dx - x, y0 + along * dy - y).min())

    def via_distance(self, net, lower, x, y, same_rail=False):
        points = self.vias.get((net, lower))
        if points is None or not len(points):
            return None
        if same_rail:
            points = points[np.abs(points[:, 1] - y) < 0.5 / self.dbu]
            if not len(points):
                return None
            return float(np.abs(points[:, 0] - x).min())
        return float(np.hypot(points[:, 0] - x, points[:, 1] - y).min())

    def nearest_end(self, x, y):
        """Return the row end nearest to a point, its kind and the distance."""
        ends = self.ends
        below = ends[:, 1] - y
        above = y - (ends[:, 1] + self.row_height)
        distance = np.hypot(ends[:, 0] - x, np.maximum(0, np.maximum(below, above)))
        index = int(distance.argmin())
        return ends[index], self.end_kind(ends[index]), float(distance[index])

    def end_kind(self, end):
        x, y, side = end
        if (side < 0 and abs(x - self.core[0]) < 1e-6) or (side > 0 and abs(x - self.core[2]) < 1e-6):
            return "core edge"
        if len(self.macro_boxes):
            boxes = self.macro_boxes
            dx = np.maximum(0, np.maximum(boxes[:, 0] - x, x - boxes[:, 2]))
            dy = np.maximum(0, np.maximum(boxes[:, 1] - (y + self.row_height), y - boxes[:, 3]))
            gap = np.hypot(dx, dy)
            index = int(gap.argmin())
            if gap[index] <= self.halo_reach:
                return f"halo of {self.macros[index][0]} ({gap[index]:.2f} um gap)"
        return f"no macro within {self.halo_reach:g} um"


# Analysis

def worst_nodes(rail, count):
    """Return the worst nodes, one for each cell and place."""
    order = np.argsort(-rail["drop"], kind="stable")
    seen = set()
    picked = []
    for index in order:
        key = (rail["instance"][index], round(rail["x"][index] * 1000), round(rail["y"][index] * 1000))
        if key in seen:
            continue
        seen.add(key)
        picked.append(int(index))
        if len(picked) == count:
            break
    return picked


def nodes_over(rail, threshold):
    indices = np.flatnonzero(rail["drop"] > threshold)
    indices = indices[np.argsort(-rail["drop"][indices], kind="stable")]
    seen = set()
    picked = []
    for index in indices:
        key = (rail["instance"][index], round(rail["x"][index] * 1000), round(rail["y"][index] * 1000))
        if key not in seen:
            seen.add(key)
            picked.append(int(index))
    return picked


def clusters(rail, indices, reach):
    """Group nodes into clusters whose members lie within reach of another member."""
    parent = list(range(len(indices)))

    def root(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    xs = rail["x"][indices]
    ys = rail["y"][indices]
    for first in range(len(indices)):
        close = np.flatnonzero(np.hypot(xs[first + 1:] - xs[first], ys[first + 1:] - ys[first]) <= reach)
        for second in close + first + 1:
            parent[root(int(second))] = root(first)
    groups = {}
    for item in range(len(indices)):
        groups.setdefault(root(item), []).append(indices[item])
    return sorted(groups.values(), key=lambda members: -rail["drop"][members[0]])


# Report

def table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return text


def distance_text(value):
    return "-" if value is None else f"{value:.2f}"


def write_report(args, rails, layout, inputs, findings):
    thresholds = list(args.thresholds) + [args.limit]
    command = shlex.join(["python3", "scripts/drop_map.py"] + sys.argv[1:])
    lines = [f"drop_map.py: static drop of {args.label}", f"Run as: {command}", ""]
    lines.append("Inputs")
    for path, text in inputs:
        lines.append(f"  {path}: {text}")
    lines.append("")
    lines.append(f"Drop is {args.supply:g} V less the node voltage on {args.power} and the node voltage on "
                 f"{args.ground}, from the voltage files as written. The limit is {args.limit:g} mV a rail.")
    lines.append("A node is one row of a voltage file. Counts are of nodes with a drop strictly above the value.")
    lines.append("The voltage files are read as the sign-off wrote them. The analysis was not rerun, and currents, "
                 "electromigration and dynamic drop are not looked at.")
    lines.append("")

    # Rail summary
    header = ["rail", "nodes", "mean_mV", "worst_mV"] + [f">{value:g}_mV" for value in args.thresholds] + \
             [f">{args.limit:g}_mV(limit)"]
    summary = []
    for net, rail in rails.items():
        drop = rail["drop"]
        summary.append([net, len(drop), f"{drop.mean():.2f}", f"{drop.max():.2f}"] +
                       [int((drop > value).sum()) for value in thresholds])
    lines.append("Rails")
    lines += ["  " + text for text in table(header, summary)]
    lines.append("")

    # What the distances mean
    lines.append("Distances are in um, straight-line in the plane, from the node to the centre line of the nearest "
                 "wire of the node's own net in SPECIALNETS on each of M5 to M9.")
    lines.append("A via stack is measured at its foot, the via whose lower layer is M2 (M2 to M3). 'stack' is the "
                 "distance to the nearest such via,")
    lines.append("'stack on rail' the distance along the node's own rail (same y) to the nearest such via, and "
                 "'M5-M6 via' the distance to the nearest via whose lower layer is M5.")
    lines.append("A via's lower layer is the lowest metal of its VIAS definition in the DEF.")
    if layout.undefined_vias:
        lines.append(f"Vias not defined in VIAS are taken to start on their statement's layer: "
                     f"{', '.join(sorted(layout.undefined_vias))}.")
    lines.append("Row ends are the ends of ROWs that no other row abuts. An end is at the core edge when it is the "
                 "outermost row x, else it is")
    lines.append(f"named after the nearest macro within {args.halo_reach:g} um (the gap is the halo). The end "
                 "distance is along the cell's own row to its nearer end.")
    lines.append("")

    for net, rail in rails.items():
        picked = findings[net]["worst"]
        lines.append(f"Worst {len(picked)} {net} nodes (one for each cell and place)")
        first, second = [], []
        for rank, index in enumerate(picked, 1):
            instance = rail["instance"][index]
            x, y = float(rail["x"][index]), float(rail["y"][index])
            master, row = layout.row_of(instance)
            if row:
                name, x0, row_y, x1 = row
                nearer = (x0, row_y, -1) if x - x0 <= x1 - x else (x1, row_y, 1)
                end = f"{min(x - x0, x1 - x):.2f} {'W' if nearer[2] < 0 else 'E'}, {layout.end_kind(nearer)}"
                row_text = [name, f"{row_y:.2f}", f"{x0:.2f}-{x1:.2f}", end]
            else:
                row_text = ["-", "-", "-", "-"]
            first.append([rank, f"{rail['drop'][index]:.2f}", f"({x:.2f}, {y:.2f})", instance, master] + row_text)
            second.append([rank] + [distance_text(layout.strap_distance(net, layer, x, y)) for layer in STRAP_LAYERS] +
                          [distance_text(layout.via_distance(net, "M2", x, y)),
                           distance_text(layout.via_distance(net, "M2", x, y, same_rail=True)),
                           distance_text(layout.via_distance(net, "M5", x, y))])
        lines += ["  " + text for text in table(
            ["#", "drop_mV", "node_um", "instance", "master", "row", "row_y", "row_x", "row end (um, side, kind)"],
            first)]
        lines.append("")
        lines += ["  " + text for text in table(
            ["#", *STRAP_LAYERS, "stack", "stack on rail", "M5-M6 via"], second)]
        lines.append("")

    for net, rail in rails.items():
        groups = findings[net]["clusters"]
        count = sum(len(group) for group in groups)
        lines.append(f"{net} hotspot clusters: {count} nodes over {args.cluster_mv:g} mV (one for each cell and place) "
                     f"in {len(groups)} clusters, members within {args.cluster_um:g} um of another")
        if not groups:
            lines.append("  none")
            lines.append("")
            continue
        lines.append("  The centre is the mean of the members. The row end is the one nearest to the worst member.")
        rows = []
        for rank, members in enumerate(groups, 1):
            worst = members[0]
            x, y = float(rail["x"][worst]), float(rail["y"][worst])
            end, kind, distance = layout.nearest_end(x, y)
            rows.append([rank, f"({rail['x'][members].mean():.2f}, {rail['y'][members].mean():.2f})", len(members),
                         f"{rail['drop'][worst]:.2f}", rail["instance"][worst],
                         f"({end[0]:.2f}, {end[1]:.2f}) {'W' if end[2] < 0 else 'E'} end, {kind}",
                         f"{distance:.2f}"])
        lines += ["  " + text for text in table(
            ["#", "centre_um", "nodes", "worst_mV", "worst cell", "nearest row end", "distance_um"], rows)]
        lines.append("")

    for path, text in findings["pictures"]:
        lines.append(f"Picture {path}: {text}")
    args.out_report.parent.mkdir(parents=True, exist_ok=True)
    args.out_report.write_text("\n".join(lines).rstrip() + "\n")


# Picture

class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, np.uint8)
        self.glyphs = {}
        self.clip = (0, 0, width, height)

    def rect(self, x0, y0, x1, y1, colour):
        x0, x1 = sorted((x0, x1))
        y0, y1 = sorted((y0, y1))
        x0, x1 = max(self.clip[0], int(round(x0))), min(self.clip[2], int(round(x1)))
        y0, y1 = max(self.clip[1], int(round(y0))), min(self.clip[3], int(round(y1)))
        if x1 > x0 and y1 > y0:
            self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, width=1):
        self.rect(x0, y0, x1, y0 + width, colour)
        self.rect(x0, y1 - width, x1, y1, colour)
        self.rect(x0, y0, x0 + width, y1, colour)
        self.rect(x1 - width, y0, x1, y1, colour)

    def disc(self, x, y, radius, colour, inner=0.0):
        height, width = self.pixels.shape[:2]
        x0, x1 = max(0, int(x - radius - 1)), min(width, int(x + radius + 2))
        y0, y1 = max(0, int(y - radius - 1)), min(height, int(y + radius + 2))
        if x1 <= x0 or y1 <= y0:
            return
        grid_y, grid_x = np.mgrid[y0:y1, x0:x1]
        distance = np.hypot(grid_x + 0.5 - x, grid_y + 0.5 - y)
        mask = (distance <= radius) & (distance >= inner)
        self.pixels[y0:y1, x0:x1][mask] = colour

    def text(self, x, y, string, colour=(0, 0, 0), size=2, anchor="left"):
        """Draw text with its top at y, in the bitmap font magnified by size."""
        mask = self.glyph(string, size)
        height, width = mask.shape
        if anchor == "right":
            x -= width
        elif anchor == "centre":
            x -= width // 2
        x, y = int(round(x)), int(round(y))
        canvas_height, canvas_width = self.pixels.shape[:2]
        left, top = max(0, x), max(0, y)
        right, bottom = min(canvas_width, x + width), min(canvas_height, y + height)
        if right > left and bottom > top:
            self.pixels[top:bottom, left:right][mask[top - y:bottom - y, left - x:right - x]] = colour

    def text_width(self, string, size=2):
        return self.glyph(string, size).shape[1]

    def glyph(self, string, size):
        if (string, size) not in self.glyphs:
            mask = np.zeros((9, 6 * len(string)), bool)
            for place, character in enumerate(string):
                code = GLYPHS.get(character, "" if character == " " else "1f1f1f1f1f1f1f")
                for row in range(len(code) // 2):
                    bits = int(code[2 * row:2 * row + 2], 16)
                    for column in range(5):
                        mask[row, 6 * place + column] = bool(bits >> (4 - column) & 1)
            self.glyphs[string, size] = np.kron(mask, np.ones((size, size), bool))
        return self.glyphs[string, size]

    def save(self, path):
        height, width = self.pixels.shape[:2]
        data = self.pixels.astype(np.int16)
        sub = data.copy()
        sub[:, 1:] -= data[:, :-1]
        rows = np.concatenate([np.ones((height, 1), np.uint8), (sub % 256).astype(np.uint8).reshape(height, -1)], 1)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        body = chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
        body += chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b"")
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_bytes(b"\x89PNG\r\n\x1a\n" + body)


def colours(values, low, high, levels=48):
    share = np.clip((values - low) / max(high - low, 1e-9), 0, 1)
    share = np.floor(share * (levels - 1) + 0.5) / (levels - 1)
    position = share * (len(COLOUR_MAP) - 1)
    index = np.minimum(position.astype(int), len(COLOUR_MAP) - 2)
    fraction = (position - index)[:, None]
    return (COLOUR_MAP[index] * (1 - fraction) + COLOUR_MAP[index + 1] * fraction).round().astype(np.uint8)


def nice_step(span, count):
    raw = span / max(count, 1)
    power = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 5, 10):
        if factor * power >= raw:
            return factor * power
    return 10 * power


def draw_picture(path, title, footer, rail, net, nets, layout, window, scale, low, high, limit, marks, detail):
    """Draw the drop of one rail in a window, with straps, via stacks, macros and row ends."""
    x0, y0, x1, y1 = window
    left, top, legend = 70, 64, 290
    map_width, map_height = int(round((x1 - x0) * scale)), int(round((y1 - y0) * scale))
    canvas = Canvas(left + map_width + legend, top + map_height + (80 if footer else 56))
    canvas.rect(left, top, left + map_width, top + map_height, BACKGROUND)
    inside_map = (left, top, left + map_width, top + map_height)

    def to_x(x):
        return left + (x - x0) * scale

    def to_y(y):
        return top + (y1 - y) * scale

    def visible(bx0, by0, bx1, by1):
        return bx1 >= x0 and bx0 <= x1 and by1 >= y0 and by0 <= y1

    # Paint the macros
    canvas.clip = inside_map
    for name, mx0, my0, mx1, my1 in layout.macros:
        if visible(mx0, my0, mx1, my1):
            canvas.rect(to_x(mx0), to_y(my1), to_x(mx1), to_y(my0), MACRO_FILL)

    # Paint the nodes
    margin = 1.0
    near = np.flatnonzero((rail["x"] >= x0 - margin) & (rail["x"] <= x1 + margin) &
                          (rail["y"] >= y0 - margin) & (rail["y"] <= y1 + margin))
    drop = rail["drop"][near]
    xs, ys = rail["x"][near], rail["y"][near]
    if detail:
        order = np.lexsort((-drop, xs, ys))
        xs, ys, drop = xs[order], ys[order], drop[order]
        keep = np.ones(len(xs), bool)
        keep[1:] = (xs[1:] != xs[:-1]) | (ys[1:] != ys[:-1])
        xs, ys, drop = xs[keep], ys[keep], drop[keep]
        painted = colours(drop, low, high)
        half = 0.09
        for index in range(len(xs)):
            same_before = index > 0 and ys[index - 1] == ys[index]
            same_after = index + 1 < len(xs) and ys[index + 1] == ys[index]
            start = (xs[index - 1] + xs[index]) / 2 if same_before else xs[index] - 0.1
            stop = (xs[index] + xs[index + 1]) / 2 if same_after else xs[index] + 0.1
            start, stop = max(start, xs[index] - 0.5), min(stop, xs[index] + 0.5)
            canvas.rect(to_x(start), to_y(ys[index] + half), to_x(stop), to_y(ys[index] - half), painted[index])
    else:
        # Spread each node over the pixels within a row height so that no rail leaves a gap
        reach = layout.row_height or 1 / scale
        worst = np.full((map_height, map_width), -np.inf)
        first_column = np.floor((xs - reach - x0) * scale).astype(int)
        last_column = np.floor((xs + reach - x0) * scale).astype(int)
        first_row = np.floor((y1 - ys - reach) * scale).astype(int)
        last_row = np.floor((y1 - ys + reach) * scale).astype(int)
        span = int(math.ceil(2 * reach * scale)) + 1
        for column_offset in range(span):
            for row_offset in range(span):
                columns, rows = first_column + column_offset, first_row + row_offset
                kept = (columns <= last_column) & (rows <= last_row) & (columns >= 0) & (columns < map_width) & \
                       (rows >= 0) & (rows < map_height)
                np.maximum.at(worst, (rows[kept], columns[kept]), drop[kept])
        filled = np.isfinite(worst)
        area = canvas.pixels[top:top + map_height, left:left + map_width]
        area[filled] = colours(worst[filled], low, high)

    # Draw the die and macro outlines
    labels = []
    canvas.frame(to_x(layout.die[0]), to_y(layout.die[3]), to_x(layout.die[2]) + 1, to_y(layout.die[1]) + 1,
                 (0, 0, 0), 1)
    for name, mx0, my0, mx1, my1 in layout.macros:
        if not visible(mx0, my0, mx1, my1):
            continue
        box = (max(left, to_x(mx0)), max(top, to_y(my1)), min(left + map_width, to_x(mx1)),
               min(top + map_height, to_y(my0)))
        canvas.frame(to_x(mx0), to_y(my1), to_x(mx1), to_y(my0), (60, 60, 70), 2)
        label = name.replace(".u_macro", "")
        if box[2] - box[0] > canvas.text_width(label) + 12 and box[3] - box[1] > 30:
            labels.append(((box[0] + box[2]) / 2, box[1] + 8, label))

    if detail:
        # Draw the row ends
        for end_x, end_y, side in layout.ends:
            if x0 <= end_x <= x1 and y0 <= end_y <= y1:
                canvas.rect(to_x(end_x) - 1, to_y(end_y + layout.row_height) + 1, to_x(end_x) + 2,
                            to_y(end_y) - 1, ROW_END)

        # Draw the M5 straps and via stacks of each net
        for net_index, strap_net in enumerate(nets):
            colour = NET_COLOURS[net_index % len(NET_COLOURS)]
            for sx0, sy0, sx1, sy1, width in layout.wires.get((strap_net, "M5"), np.zeros((0, 5))):
                if not visible(min(sx0, sx1), min(sy0, sy1), max(sx0, sx1), max(sy0, sy1)):
                    continue
                thickness = max(2.0, width * scale * 0.5)
                if sx0 == sx1:
                    canvas.rect(to_x(sx0) - thickness / 2, to_y(max(sy0, sy1)), to_x(sx0) + thickness / 2,
                                to_y(min(sy0, sy1)), colour)
                else:
                    canvas.rect(to_x(min(sx0, sx1)), to_y(sy0) - thickness / 2, to_x(max(sx0, sx1)),
                                to_y(sy0) + thickness / 2, colour)
            for vx, vy in layout.vias.get((strap_net, "M2"), np.zeros((0, 2))):
                if x0 <= vx <= x1 and y0 <= vy <= y1:
                    canvas.disc(to_x(vx), to_y(vy), 4.5, (255, 255, 255))
                    canvas.disc(to_x(vx), to_y(vy), 3.2, colour)
    for centre_x, label_y, label in labels:
        width = canvas.text_width(label)
        canvas.rect(centre_x - width / 2 - 4, label_y - 3, centre_x + width / 2 + 4, label_y + 21, MACRO_FILL)
        canvas.text(centre_x, label_y, label, (60, 60, 70), anchor="centre")
    canvas.clip = (0, 0, canvas.pixels.shape[1], canvas.pixels.shape[0])

    # Mark the worst nodes, placing each label clear of the others
    taken = []
    for mark_x, mark_y, text in marks:
        if not (x0 <= mark_x <= x1 and y0 <= mark_y <= y1):
            continue
        centre_x, centre_y = to_x(mark_x), to_y(mark_y)
        canvas.disc(centre_x, centre_y, 12, (255, 255, 255), 9.5)
        canvas.disc(centre_x, centre_y, 9.5, (0, 0, 0), 7.5)
        if not text:
            continue
        width = canvas.text_width(text)
        places = [(centre_x + side, centre_y + rise) for rise in (-10, -36, 16, -62, 42)
                  for side in (16, -20 - width)]
        boxes = [(start_x - 4, start_y - 3, start_x + width + 4, start_y + 21) for start_x, start_y in places]
        fits = [box[0] >= left and box[2] <= left + map_width and box[1] >= top and box[3] <= top + map_height
                for box in boxes]
        clear = [not any(box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
                         for other in taken) for box in boxes]
        choice = next((index for index in range(len(boxes)) if fits[index] and clear[index]),
                      next((index for index in range(len(boxes)) if fits[index]), 0))
        (start_x, start_y), box = places[choice], boxes[choice]
        taken.append(box)
        canvas.rect(*box, (255, 255, 255))
        canvas.frame(*box, (0, 0, 0))
        canvas.text(start_x, start_y + 1, text)

    # Draw the axes
    canvas.frame(left - 1, top - 1, left + map_width + 1, top + map_height + 1, (0, 0, 0))
    step = nice_step(max(x1 - x0, y1 - y0), 7)
    for tick in np.arange(math.ceil(x0 / step) * step, x1 + 1e-9, step):
        canvas.rect(to_x(tick), top + map_height, to_x(tick) + 1, top + map_height + 6, (0, 0, 0))
        canvas.text(to_x(tick), top + map_height + 10, f"{tick:g}", anchor="centre")
    for tick in np.arange(math.ceil(y0 / step) * step, y1 + 1e-9, step):
        canvas.rect(left - 6, to_y(tick), left, to_y(tick) + 1, (0, 0, 0))
        canvas.text(left - 10, to_y(tick) - 7, f"{tick:g}", anchor="right")
    canvas.text(left + map_width / 2, top + map_height + 34, "x (um)", anchor="centre")
    canvas.text(8, top - 26, "y (um)")
    canvas.text(8, 10, title)
    if footer:
        canvas.text(8, top + map_height + 58, footer)

    # Draw the colour bar
    bar_x, bar_top = left + map_width + 28, top + 30
    bar_height = min(280, max(150, map_height // 2))
    strip = colours(np.linspace(high, low, bar_height), low, high)
    canvas.pixels[bar_top:bar_top + bar_height, bar_x:bar_x + 24] = strip[:, None, :]
    canvas.frame(bar_x - 1, bar_top - 1, bar_x + 25, bar_top + bar_height + 1, (0, 0, 0))
    canvas.text(bar_x, bar_top - 26, f"{net} drop (mV)")

    def bar_y(value):
        return bar_top + (high - value) / max(high - low, 1e-9) * (bar_height - 1)

    step = nice_step(high - low, 6)
    for tick in np.arange(math.ceil(low / step) * step, high + 1e-9, step):
        canvas.rect(bar_x + 24, bar_y(tick), bar_x + 30, bar_y(tick) + 1, (0, 0, 0))
        canvas.text(bar_x + 36, bar_y(tick) - 7, f"{tick:g}")
    if low <= limit <= high:
        canvas.rect(bar_x - 6, bar_y(limit) - 1, bar_x + 30, bar_y(limit) + 1, (230, 20, 30))
        canvas.text(bar_x + 76, bar_y(limit) - 7, f"limit {limit:g}", (230, 20, 30))

    # Draw the legend
    item_y = bar_top + bar_height + 30
    entries = []
    if detail:
        for net_index, strap_net in enumerate(nets):
            entries.append(("line", NET_COLOURS[net_index % len(NET_COLOURS)], f"M5 strap {strap_net}"))
            entries.append(("dot", NET_COLOURS[net_index % len(NET_COLOURS)], f"via stack {strap_net}"))
        entries.append(("end", ROW_END, "row end"))
    entries.append(("box", MACRO_FILL, "macro"))
    entries.append(("ring", (0, 0, 0), "worst node" if detail else "worst of cluster"))
    for kind, colour, text in entries:
        if kind == "line":
            canvas.rect(bar_x + 9, item_y, bar_x + 14, item_y + 16, colour)
        elif kind == "dot":
            canvas.disc(bar_x + 11.5, item_y + 8, 4.5, (160, 160, 160))
            canvas.disc(bar_x + 11.5, item_y + 8, 3.2, colour)
        elif kind == "end":
            canvas.rect(bar_x + 10, item_y, bar_x + 13, item_y + 16, colour)
        elif kind == "box":
            canvas.rect(bar_x, item_y, bar_x + 24, item_y + 16, colour)
            canvas.frame(bar_x, item_y, bar_x + 24, item_y + 16, (60, 60, 70), 2)
        else:
            canvas.disc(bar_x + 12, item_y + 8, 8, colour, 6)
        canvas.text(bar_x + 36, item_y + 1, text)
        item_y += 26
    if not detail:
        for line, text in enumerate(("Each pixel shows the", "worst node in it.", "Rings are numbered",
                                     "as the report's", "clusters.")):
            canvas.text(bar_x, item_y + 6 + 20 * line, text)
    else:
        canvas.text(bar_x, item_y + 6, "via stack: M2-M3 via")

    canvas.save(path)
    return canvas.pixels.shape[1], canvas.pixels.shape[0]


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ir", type=Path, required=True, help="sign-off folder of the voltage files")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="routed DEF of the same run")
    parser.add_argument("--out-report", type=Path, required=True)
    parser.add_argument("--out-picture", type=Path, required=True, help="PNG of the worst region")
    parser.add_argument("--out-overview", type=Path, help="PNG of the whole die, if wanted")
    parser.add_argument("--label", required=True, help="run named in the report and the pictures")
    parser.add_argument("--lef", type=Path, nargs="*", help="LEF files with the macro sizes, "
                        "by default the kit's fakeram LEFs")
    parser.add_argument("--macro-prefix", default="fakeram")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--limit", type=float, default=9.8, help="drop limit in mV a rail")
    parser.add_argument("--thresholds", type=float, nargs="*", default=[8.0, 9.0, 10.0], help="counted drops in mV")
    parser.add_argument("--worst", type=int, default=12, help="worst nodes listed for each rail")
    parser.add_argument("--cluster-mv", type=float, default=9.0)
    parser.add_argument("--cluster-um", type=float, default=3.0)
    parser.add_argument("--halo-reach", type=float, default=5.0, help="largest gap in um from a row end to a macro "
                        "that names the end after it")
    parser.add_argument("--picture-rail", help="rail drawn, by default the power net")
    parser.add_argument("--window", type=float, nargs=2, default=[30.0, 20.0], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--centre", type=float, nargs=2, metavar=("X", "Y"),
                        help="window centre in um, by default the worst node of the drawn rail")
    parser.add_argument("--scale", type=float, default=36.0, help="pixels per um of the window")
    parser.add_argument("--overview-scale", type=float, default=3.0, help="pixels per um of the overview")
    args = parser.parse_args()
    if args.worst < 1:
        parser.error("--worst must be at least 1")

    try:
        # Read the inputs
        nets = [args.power, args.ground]
        rails = {}
        inputs = []
        for net in nets:
            path = args.ir / f"{net}.voltage.csv"
            say(f"reading {path}")
            rails[net] = read_voltages(path, 0.0 if net == args.ground else args.supply, net == args.ground)
            inputs.append((path, f"{len(rails[net]['drop'])} nodes"))
        lefs = args.lef
        if lefs is None:
            kit = Path(os.environ.get("PLATFORM_DIR") or
                       Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
            lefs = sorted((kit / "lef").glob(f"{args.macro_prefix}*.lef"))
            if not lefs:
                raise InputError(f"no {args.macro_prefix}*.lef in {kit / 'lef'} (give --lef)")
        sizes = read_lef_sizes(lefs)
        say(f"reading {args.def_path}")
        design = read_def(args.def_path, nets)
        layout = Layout(design, sizes, args.macro_prefix, args.halo_reach)
        straps = ", ".join(f"{net} {sum(len(layout.wires.get((net, layer), [])) for layer in STRAP_LAYERS)}"
                           for net in nets)
        stacks = ", ".join(f"{net} {len(layout.vias.get((net, 'M2'), []))}" for net in nets)
        inputs.append((args.def_path, f"{len(layout.components)} components, {len(layout.rows)} rows, "
                                      f"{len(layout.macros)} macros, M5 to M9 wires {straps}, "
                                      f"M2-M3 vias {stacks}"))
        used = sorted({master for master, *_ in layout.components.values() if master.startswith(args.macro_prefix)})
        inputs.append(("macro sizes", ", ".join(f"{master} {sizes[master][0]:g} x {sizes[master][1]:g} um from "
                                               f"{sizes[master][2]}" for master in used)))
        say(f"{len(layout.components)} components, {len(layout.rows)} rows, {len(layout.macros)} macros, "
            f"{len(layout.ends)} row ends")

        # Match the nodes to the layout
        for net, rail in rails.items():
            unknown = [name for name in set(rail["instance"]) if name not in layout.components]
            if unknown:
                raise InputError(f"{len(unknown)} instances of the {net} voltage file are not DEF components, "
                                 f"for example {sorted(unknown)[0]}")

        # Find the worst nodes and clusters
        findings = {"pictures": []}
        for net, rail in rails.items():
            over = nodes_over(rail, args.cluster_mv)
            findings[net] = {"worst": worst_nodes(rail, args.worst),
                             "clusters": clusters(rail, over, args.cluster_um)}
            worst = findings[net]["worst"][0]
            say(f"{net}: worst {rail['drop'][worst]:.2f} mV at {rail['instance'][worst]}, "
                f"{int((rail['drop'] > args.limit).sum())} nodes over the limit, "
                f"{len(findings[net]['clusters'])} clusters over {args.cluster_mv:g} mV")

        # Draw the worst region and the whole die
        net = args.picture_rail or args.power
        if net not in rails:
            raise InputError(f"--picture-rail {net} is neither {args.power} nor {args.ground}")
        rail = rails[net]
        worst = findings[net]["worst"][0]
        centre = args.centre or (float(rail["x"][worst]), float(rail["y"][worst]))
        width, height = args.window
        left = min(max(centre[0] - width / 2, layout.die[0]), max(layout.die[0], layout.die[2] - width))
        bottom = min(max(centre[1] - height / 2, layout.die[1]), max(layout.die[1], layout.die[3] - height))
        window = (left, bottom, left + width, bottom + height)
        inside = (rail["x"] >= window[0]) & (rail["x"] <= window[2]) & (rail["y"] >= window[1]) & \
                 (rail["y"] <= window[3])
        if not inside.any():
            raise InputError(f"the window {window} holds no {net} node")
        low = math.floor(float(rail["drop"][inside].min()))
        high = math.ceil(max(float(rail["drop"].max()), args.limit))
        marks = [(float(rail["x"][worst]), float(rail["y"][worst]), "")]
        title = f"{args.label[:1].upper()}{args.label[1:]}, {net}"
        footer = (f"Worst node (ringed): {rail['drop'][worst]:.2f} mV at {rail['instance'][worst]}, "
                  f"({rail['x'][worst]:.2f}, {rail['y'][worst]:.2f}) um")
        say(f"drawing {args.out_picture}")
        size = draw_picture(args.out_picture, f"{title}, {width:g} x {height:g} um at the worst node", footer,
                            rail, net, nets, layout, window, args.scale, low, high, args.limit, marks, True)
        findings["pictures"].append((args.out_picture, f"{net} drop in the window x {window[0]:.2f} to "
                                     f"{window[2]:.2f} um, y {window[1]:.2f} to {window[3]:.2f} um, colour scale "
                                     f"{low} to {high} mV, {size[0]} x {size[1]} pixels"))
        if args.out_overview:
            say(f"drawing {args.out_overview}")
            marks = [(float(rail["x"][members[0]]), float(rail["y"][members[0]]),
                      f"{rank} {rail['drop'][members[0]]:.1f} mV")
                     for rank, members in enumerate(findings[net]["clusters"][:6], 1)]
            low = math.floor(float(rail["drop"].min()))
            size = draw_picture(args.out_overview, f"{title}, whole die", "", rail, net, nets, layout,
                                (layout.die[0], layout.die[1], layout.die[2], layout.die[3]), args.overview_scale,
                                low, high, args.limit, marks, False)
            findings["pictures"].append((args.out_overview, f"{net} drop over the die, the worst node of each pixel, "
                                         f"colour scale {low} to {high} mV, rings on the worst node of the "
                                         f"{min(6, len(findings[net]['clusters']))} worst clusters, "
                                         f"{size[0]} x {size[1]} pixels"))

        say(f"writing {args.out_report}")
        write_report(args, rails, layout, inputs, findings)
    except InputError as error:
        print(f"{NAME}: error: {error}", file=sys.stderr, flush=True)
        return 1
    say("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
