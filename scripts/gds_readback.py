#!/usr/bin/env python3
"""GDS read-back against the final DEF"""

import argparse
import fnmatch
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

try:
    import klayout.db as pya
except ImportError:
    import pya

from checks_common import say, verdict

NAME = "gds_readback"
SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$")
STATUS = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\b")
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
LAYER = re.compile(r"^(\d+)/(\d+)$")
PROPERTIES_SOURCE = re.compile(r"^(\d+)/(\d+)(@\d+)?$")


def read_def(path, faults):
    """Return the name, units, die outline and placed masters of a DEF, reading up to its components."""
    design = {"name": None, "units": None, "die": None, "masters": Counter()}
    statement = []
    section = None
    declared = None
    records = 0
    unplaced = []
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            # Skip the sections ahead of the components
            if section is not None and section != "COMPONENTS":
                if words[:2] == ["END", section]:
                    section = None
                continue

            # Collect one component record, which can run over several lines
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    finished = True
                    break
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                records += 1
                match = COMPONENT.match(text)
                if not match:
                    faults.append(f"DEF line {number}: component not understood: {text[:100]}")
                    continue
                status = STATUS.search(match.group(3))
                if not status or status.group(1) == "UNPLACED":
                    unplaced.append(match.group(1))
                    continue
                design["masters"][match.group(2)] += 1
                continue

            # Read the header statements that matter
            if statement or words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                statement.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                fields = text.split()
                if fields[0] == "DESIGN" and len(fields) == 3:
                    design["name"] = fields[1]
                elif fields[0] == "UNITS" and fields[1:3] == ["DISTANCE", "MICRONS"] and fields[3].isdigit():
                    design["units"] = int(fields[3])
                elif fields[0] == "DIEAREA" and len(POINT.findall(text)) >= 2:
                    design["die"] = [(int(x), int(y)) for x, y in POINT.findall(text)]
                else:
                    faults.append(f"DEF line {number}: statement not understood: {text[:100]}")
            elif words[0] in SECTIONS:
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None

    # Judge what was read
    if declared is None:
        faults.append(f"{path} has no COMPONENTS section with a count")
    elif not finished:
        faults.append(f"{path} ends inside COMPONENTS")
    elif records != declared:
        faults.append(f"DEF declares {declared} components and holds {records}")
    if unplaced:
        faults.append(f"{len(unplaced)} components are not placed, first {', '.join(unplaced[:5])}")
    if not design["masters"]:
        faults.append(f"{path} places no components")
    if design["units"] is None:
        faults.append(f"{path} has no UNITS DISTANCE MICRONS")
    if design["die"] is None:
        faults.append(f"{path} has no DIEAREA")
    return design


def parse_layer(text):
    match = LAYER.match(text.strip())
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_layer_map(path, faults):
    """Return the layers that the technology maps, and the layer named for the die outline."""
    technology = pya.Technology()
    try:
        technology.load(str(path))
    except RuntimeError as error:
        faults.append(f"cannot read {path}: {error}")
        return set(), None
    options = technology.load_layout_options
    config = options.lefdef_config
    allowed = set()
    named = {}

    # Take the targets of the reader's and the LEF/DEF layer maps
    for layer_map in (options.layer_map, config.layer_map):
        for entry in layer_map.to_string().splitlines():
            name, _, target = entry.rpartition(" : ")
            layer = parse_layer(target)
            if layer is None:
                faults.append(f"layer map entry not understood: {entry}")
                continue
            allowed.add(layer)
            if name:
                named[name.strip()] = layer
    if config.map_file:
        faults.append(f"{path} names the map file {config.map_file}, which this check does not read")

    # Add the layers of the properties file, which holds the kit cells' own layers
    # The file is looked for beside the technology, because the technology's base path is relative to the flow's folder.
    if technology.layer_properties_file:
        properties = Path(technology.layer_properties_file)
        if not properties.is_absolute():
            properties = Path(path).parent / properties
        try:
            sources = [element.text or "" for element in ElementTree.parse(properties).getroot().iter("source")]
        except (OSError, ElementTree.ParseError) as error:
            faults.append(f"cannot read {properties}: {error}")
            sources = []
        for source in sources:
            match = PROPERTIES_SOURCE.match(source.strip())
            if match:
                allowed.add((int(match.group(1)), int(match.group(2))))
            else:
                faults.append(f"{properties.name}: layer source not understood: {source}")
    if not allowed:
        faults.append(f"{path} maps no layers")

    outline = config.cell_outline_layer
    die_layer = named.get(outline) or parse_layer(outline or "")
    return allowed, die_layer


def check_die(layout, top, die_layer, design, faults):
    # The stream's DEF reader draws DIEAREA as one shape on the cell outline layer (235/0 in the kit's map)
    # in the top cell, and that shape is what is compared. The prBoundary on 100/0 belongs to the kit cells.
    if die_layer is None:
        faults.append("no die layer: the technology names no cell outline layer and --die-layer is not given")
        return None
    if design["die"] is None or design["units"] is None:
        faults.append("no DEF die to compare with")
        return None
    index = layout.find_layer(*die_layer)
    shapes = list(top.shapes(index).each()) if index is not None else []
    layer_text = f"{die_layer[0]}/{die_layer[1]}"
    if len(shapes) != 1:
        faults.append(f"{top.name} holds {len(shapes)} shapes on the die layer {layer_text}, expected exactly one")
        return None

    # Bring the DEF outline to GDS units and compare vertex by vertex
    scale = 1.0 / (design["units"] * layout.dbu)
    points = [pya.Point(round(x * scale), round(y * scale)) for x, y in design["die"]]
    expected = pya.Polygon(pya.Box(points[0], points[1])) if len(points) == 2 else pya.Polygon(points)
    found = shapes[0].polygon
    if found is None:
        faults.append(f"the shape on {layer_text} in {top.name} is not an area")
        return None
    wanted = list(expected.each_point_hull())
    drawn = list(found.each_point_hull())
    say(NAME, f"die on {layer_text}: GDS {found.bbox().to_dtype(layout.dbu)} um, "
        f"DEF DIEAREA {expected.bbox().to_dtype(layout.dbu)} um")
    matched = len(wanted) == len(drawn) and all(
        abs(a.x - b.x) <= 1 and abs(a.y - b.y) <= 1 for a, b in zip(wanted, drawn))
    if not matched:
        faults.append(f"the die differs from the DEF DIEAREA by more than one database unit ({layout.dbu:g} um): "
                      f"GDS {found.to_dtype(layout.dbu)}, DEF {expected.to_dtype(layout.dbu)}")
    return found.bbox().to_dtype(layout.dbu)


def check_masters(layout, top, design, macros, faults):
    by_index = Counter()
    for instance in top.each_inst():
        by_index[instance.cell_index] += instance.cell_inst.size()
    placed = Counter({layout.cell(index).name: count for index, count in by_index.items()})

    # Leave out the via cells that the DEF reader makes for the routing
    # The reader names them VIA_ and the via's name, and they call no other cell.
    vias = {name for name in placed
            if name not in design["masters"] and name.startswith("VIA_") and layout.cell(name).child_cells() == 0}
    expected = design["masters"]
    missing = sorted(set(expected) - set(placed))
    extra = sorted(set(placed) - set(expected) - vias)
    differing = sorted(name for name in set(expected) & set(placed) if expected[name] != placed[name])
    say(NAME, f"DEF places {sum(expected.values())} components of {len(expected)} masters, "
        f"{top.name} places {sum(placed[name] for name in placed if name not in vias)} cells of "
        f"{len(placed) - len(vias)} masters and {sum(placed[name] for name in vias)} vias of {len(vias)} kinds")
    for name in sorted(expected):
        if any(fnmatch.fnmatch(name, pattern) for pattern in macros):
            say(NAME, f"macro {name}: {expected[name]} in the DEF, {placed.get(name, 0)} in the GDS")
    empty = sorted(name for name in expected if name in placed and layout.cell(name).is_empty())
    if empty:
        say(NAME, f"note: {len(empty)} masters are empty cells in the GDS: {', '.join(empty)}")

    faults += [f"master {name} is placed {expected[name]} times in the DEF and not called by {top.name}"
               for name in missing]
    faults += [f"{top.name} calls {name} {placed[name]} times, and the DEF places no {name}" for name in extra]
    faults += [f"master {name} is placed {expected[name]} times in the DEF and {placed[name]} in the GDS"
               for name in differing]
    if not placed:
        faults.append(f"{top.name} calls no cells")


def check_layers(layout, allowed, faults):
    used = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        holders = [cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty()]
        if not holders:
            continue
        used += 1
        if (info.layer, info.datatype) not in allowed:
            faults.append(f"layer {info.layer}/{info.datatype} is not in the layer map "
                          f"({len(holders)} cells, first {holders[0]})")
    say(NAME, f"{used} layers hold shapes, checked against the {len(allowed)} layers of the layer map")
    if not used:
        faults.append("the GDS holds no shapes")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True, help="streamed layout")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final DEF the GDS was streamed from")
    parser.add_argument("--top", required=True, help="expected top cell name")
    parser.add_argument("--layer-map", type=Path, required=True, help="KLayout technology file used by the stream")
    parser.add_argument("--die-layer", help="layer/datatype of the die outline, by default the technology's")
    parser.add_argument("--macros", nargs="*", default=["fakeram*"], help="masters whose counts are shown")
    args = parser.parse_args()

    started = time.time()
    faults = []
    say(NAME, f"reading the layer map {args.layer_map}")
    allowed, die_layer = read_layer_map(args.layer_map, faults)
    if args.die_layer:
        die_layer = parse_layer(args.die_layer)
        if die_layer is None:
            faults.append(f"--die-layer {args.die_layer} is not layer/datatype")

    say(NAME, f"reading {args.def_path}")
    try:
        design = read_def(args.def_path, faults)
    except (OSError, UnicodeDecodeError) as error:
        return verdict(NAME, faults + [f"cannot read {args.def_path}: {error}"], "")
    say(NAME, f"DEF design {design['name']}, {sum(design['masters'].values())} placed components, "
        f"{design['units']} units per um, DIEAREA {' '.join(f'({x} {y})' for x, y in design['die'] or [])}")
    if design["name"] != args.top:
        say(NAME, f"note: DEF design {design['name']} is expected as top cell {args.top}")

    say(NAME, f"reading {args.gds}")
    layout = pya.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        return verdict(NAME, faults + [f"cannot read {args.gds}: {error}"], "")
    say(NAME, f"GDS read in {time.time() - started:.0f} s: {layout.cells()} cells, "
        f"database unit {layout.dbu:g} um")

    # Check the top cell
    tops = [cell.name for cell in layout.top_cells()]
    say(NAME, f"top cells: {', '.join(tops) or 'none'}")
    if len(tops) != 1:
        faults.append(f"the GDS has {len(tops)} top cells ({', '.join(tops)}), expected only {args.top}")
    elif tops[0] != args.top:
        faults.append(f"the top cell is {tops[0]}, expected {args.top}")
    if args.top in tops:
        top = layout.cell(args.top)
    elif len(tops) == 1:
        top = layout.top_cell()
    else:
        return verdict(NAME, faults + ["no top cell to check further"], "")

    die = check_die(layout, top, die_layer, design, faults)
    check_masters(layout, top, design, args.macros, faults)
    check_layers(layout, allowed, faults)

    say(NAME, f"finished in {time.time() - started:.0f} s")
    size = f"{die.width():g} x {die.height():g} um" if die else "unknown"
    return verdict(NAME, faults, f"top {top.name}, die {size}, "
                   f"{sum(design['masters'].values())} placements of {len(design['masters'])} masters, "
                   f"every layer in the layer map")


if __name__ == "__main__":
    sys.exit(main())
