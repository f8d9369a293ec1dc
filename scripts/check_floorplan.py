#!/usr/bin/env python3
"""Floorplan and scan targets"""

import argparse
import fnmatch
import itertools
import os
import re
import sys
from pathlib import Path

# Orientations whose pins face east, for macros with their pins on the west edge
FACING_EAST = {"FN", "S"}
FACING_WEST = {"N", "FS"}

# Orientation of a column's macro by the side its pins face and the edge it is flush with, control pins inward
ORIENTS = {("east", "north"): "S", ("east", "south"): "FN", ("west", "north"): "FS", ("west", "south"): "N"}

# Largest difference from a stated position, in um
TOLERANCE = 0.002


def read_settings(folders, variant=None):
    """Read the 'set name value' lines of the stage settings, and the branch of each switch that the values pick.

    A variant given here stands for a FLOORPLAN in the environment, which overrides fp_variant as the flow does.
    Each folder after the first holds a derivative's own values, read over those before it.
    """
    settings = {}
    for folder in folders:
        for path in sorted(Path(folder).glob("*.tcl")):
            read_statements(re.sub(r"\\\n", " ", path.read_text()), settings, variant, nested=False)
    return settings


def read_statements(text, settings, variant, nested):
    indent = r"[ \t]*" if nested else ""
    pattern = re.compile(rf"^{indent}(set|switch)\s+\$?(\w+)\s+", re.M)
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.find("\n", start)
            end = len(text) if end < 0 else end
            value = text[start:end].strip()
            position = end
        name = match.group(2)
        if match.group(1) == "set":
            settings[name] = variant if name == "fp_variant" and variant else value
            continue

        # Take the branch of the switch
        branches = tcl_list(value)
        chosen = dict(zip(branches[0::2], branches[1::2]))
        body = chosen.get(settings.get(name, ""), chosen.get("default", ""))
        if "error" in body.split():
            raise SystemExit(f"check_floorplan: the settings know no {name} {settings.get(name)}")
        read_statements(body, settings, variant, nested=True)


def tcl_list(text):
    """Split a Tcl list one level deep."""
    items = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


def read_lef_sizes(paths):
    """Return the size, the pin directions and the M4 signal pin heights (middles, in um) of each macro."""
    sizes = {}
    pins = {}
    tracks = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and macro is None and len(words) == 2):
                macro = words[1]
                pins[macro] = {}
                tracks[macro] = []
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "LAYER" and macro:
                layer = words[1]
            elif words[0] == "RECT" and macro and pin and layer == "M4" and pin not in ("VDD", "VSS"):
                tracks[macro].append((float(words[2]) + float(words[4])) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins, tracks


def read_def(path):
    """Read the parts of a DEF that the checks need."""
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "rows": []}
    section = None
    record = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "ROW":
                design["rows"].append(line)
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section:
                record += " " + line.strip()
                if record.rstrip().endswith(";"):
                    store(design, section, record.strip())
                    record = ""
    return design


def store(design, section, record):
    words = record.split()
    if section == "COMPONENTS":
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        design["components"][words[1]] = {
            "master": words[2],
            "status": placed.group(1) if placed else "UNPLACED",
            "x": int(placed.group(2)) if placed else None,
            "y": int(placed.group(3)) if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    elif section == "PINS":
        layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        net = re.search(r"\+ NET (\S+)", record)
        use = re.search(r"\+ USE (\w+)", record)
        design["pins"][words[1]] = {
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(1)) if placed else None,
            "y": int(placed.group(2)) if placed else None,
            "use": use.group(1) if use else "SIGNAL",
        }
    elif section == "BLOCKAGES":
        if "PLACEMENT" in record:
            rect = [int(value) for value in re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                      record).groups()]
            partial = re.search(r"\+ PARTIAL ([\d.]+)", record)
            design["blockages"].append((rect, float(partial.group(1)) if partial else 100.0))
    elif section == "NETS":
        name = words[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", record.split(";")[0].split("+")[0])


def read_tracks(path, layer):
    """Return the offset and pitch of a layer's horizontal tracks, in um."""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["make_tracks", layer]:
            return float(words[words.index("-y_offset") + 1]), float(words[words.index("-y_pitch") + 1])
    raise SystemExit(f"check_floorplan: no {layer} tracks in {path}")


def check_bands(settings, placed, macros, check, flush):
    """Check each macro against its row of a band block."""
    blocks = tcl_list(settings["fp_macro_blocks"])
    rows_of = {}
    for block_name, spec in zip(blocks[0::2], blocks[1::2]):
        fields = tcl_list(spec)
        rows = tcl_list(dict(zip(fields[0::2], fields[1::2]))["rows"])
        for index, row in enumerate(rows):
            west, east = tcl_list(row)
            rows_of[west] = ("west", index, len(rows))
            rows_of[east] = ("east", index, len(rows))
    stray = sorted(set(macros) - set(rows_of))
    check(not stray, f"{len(macros)} macros, {len(rows_of)} in the band rows{f', not {stray[:2]}' if stray else ''}")
    for name, (side, index, count) in rows_of.items():
        item = placed["components"].get(name)
        if item is None:
            check(False, f"{name} is missing")
            continue
        facing = FACING_EAST if side == "west" else FACING_WEST
        check(item["orient"] in facing, f"{name} {item['orient']} turns its pins to the channel ({side} column)")
        if index == 0:
            flush(name, "north")
        if index == count - 1:
            flush(name, "south")


def check_columns(settings, placed, sizes, macros, core, check, flush):
    """Check each macro against its column, and the channels and logic between the columns."""
    dbu = placed["dbu"]
    halo = float(settings["fp_macro_halo"])
    unit_macros = {}
    for name in macros:
        unit_macros.setdefault(name.split(".")[0], []).append(name)

    def column_macro(entry):
        unit, index = tcl_list(entry)
        names = unit_macros.get(unit, [])
        return names[int(index)] if int(index) < len(names) else None

    # Size the columns
    columns = [tcl_list(column) for column in tcl_list(settings["fp_columns"])]
    widths = []
    for column in columns:
        if column[0] == "macros":
            names = [column_macro(entry) for entry in column[2:4] if entry]
            if not names or None in names:
                check(False, f"column {column} names no macro or one that the layout lacks")
                return
            widths.append(max(sizes[placed["components"][name]["master"]][0] for name in names) + 2 * halo)
        elif column[0] == "channel":
            widths.append(float(column[1]))
        else:
            widths.append(None)
    logic = [index for index, width in enumerate(widths) if width is None]
    core_width = (core[2] - core[0]) / dbu
    free_width = core_width - sum(width for width in widths if width is not None)
    if not logic:
        check(False, "no logic column takes the rest of the core's width")
        return
    if len(logic) == 1:
        widths[logic[0]] = free_width
    else:
        # Take each logic column's width from the first macro after it
        # The flow shares the free width by unit areas, which this check does not measure, so it holds the fixed
        # columns between logic columns to their widths and the logic columns to the free width.
        x = core[0] / dbu
        for index, column in enumerate(columns):
            if widths[index] is not None:
                x += widths[index]
                continue
            offset = 0.0
            start = None
            for following in range(index + 1, len(columns)):
                if widths[following] is None:
                    break
                if columns[following][0] == "macros":
                    face = columns[following][1]
                    entry = next(entry for entry in columns[following][2:4] if entry)
                    name = column_macro(entry)
                    item = placed["components"][name]
                    macro_width = sizes[item["master"]][0]
                    inside = widths[following] - halo - macro_width if face == "east" else halo
                    start = item["x"] / dbu - inside - offset
                    break
                offset += widths[following]
            widths[index] = (start if start is not None else core[2] / dbu) - x
            x += widths[index]
        narrow = [f"{columns[index][1]} {widths[index]:.2f} um" for index in logic if widths[index] <= 0]
        check(not narrow, f"{len(logic)} logic columns, each wider than zero{f', not {narrow}' if narrow else ''}")
        total = sum(widths[index] for index in logic)
        check(abs(total - free_width) < TOLERANCE, f"{len(logic)} logic columns share {total:.3f} um, the free "
              f"width of {free_width:.3f} um")

    # Place the macros as the columns state
    expected = {}
    spans = []
    x = core[0] / dbu
    for index, (column, width) in enumerate(zip(columns, widths)):
        spans.append((x, x + width))
        if column[0] == "macros":
            face = column[1]
            for entry, edge in zip(column[2:4], ("north", "south")):
                if entry:
                    name = column_macro(entry)
                    if name in expected:
                        check(False, f"{name} stands in columns {expected[name][3]} and {index}")
                        return
                    macro_width = sizes[placed["components"][name]["master"]][0]
                    expected[name] = (x + width - halo - macro_width if face == "east" else x + halo, face, edge, index)
        x += width
    stray = sorted(set(macros) - set(expected))
    check(not stray, f"{len(macros)} macros, {len(expected)} in the columns{f', not {stray[:2]}' if stray else ''}")

    # Macros in their columns
    for name, (x0, face, edge, index) in expected.items():
        item = placed["components"][name]
        orient = ORIENTS[(face, edge)]
        check(item["orient"] == orient, f"{name} {item['orient']} turns its pins {face} and its control pins to the "
              f"middle ({orient} when flush {edge})")
        check(abs(item["x"] / dbu - x0) < TOLERANCE, f"{name} at x {item['x'] / dbu:.3f} um, column {index} "
              f"places it at {x0:.3f} um")
        flush(name, edge)

    # Macros too tall to stack
    tall = [name for name in macros if 2 * (sizes[placed["components"][name]["master"]][1] + halo) >
            (core[3] - core[1]) / dbu]
    shared = []
    for first, second in itertools.combinations(tall, 2):
        spans_x = []
        for name in (first, second):
            item = placed["components"][name]
            spans_x.append((item["x"] / dbu - halo, item["x"] / dbu + sizes[item["master"]][0] + halo))
        if spans_x[0][0] < spans_x[1][1] - TOLERANCE and spans_x[1][0] < spans_x[0][1] - TOLERANCE:
            shared.append(f"{first} and {second}")
    tallest = max((sizes[placed["components"][name]["master"]][1] for name in tall), default=0.0)
    check(not shared, f"{len(tall)} macros of {tallest:g} um, too tall for two in a column, share no column "
          f"{shared[:2]}")

    # Channels and logic between the columns
    def gap(index, positions):
        west = spans[index][0]
        east = spans[index][1]
        if index > 0 and columns[index - 1][0] == "macros":
            west = max(positions[name] + sizes[placed["components"][name]["master"]][0] + halo
                       for name, place in expected.items() if place[3] == index - 1)
        if index + 1 < len(columns) and columns[index + 1][0] == "macros":
            east = min(positions[name] - halo for name, place in expected.items() if place[3] == index + 1)
        return east - west

    placed_x = {name: placed["components"][name]["x"] / dbu for name in expected}
    planned_x = {name: place[0] for name, place in expected.items()}
    for index, column in enumerate(columns):
        if column[0] == "macros":
            continue
        measured = gap(index, placed_x)
        planned = gap(index, planned_x)
        label = f"channel of {column[1]} um" if column[0] == "channel" else f"logic column {column[1]}"
        check(abs(measured - planned) < TOLERANCE, f"{label} at {spans[index][0]:.2f} um, {measured:.3f} um between "
              f"the macro halos against {planned:.3f} um")


def read_pending(path):
    """Return the project's own rows of the pending list, keyed without a colon."""
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#") and ":" not in fields[0]:
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--settings", required=True, nargs="+")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--reference", help="floorplan DEF of an earlier layout whose outline this one keeps")
    args = parser.parse_args()

    variant = os.environ.get("FLOORPLAN", "")
    settings = read_settings(args.settings, variant)
    kit = Path(args.kit)
    lefs = [kit / "lef" / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    lefs += [kit / "lef" / f"{macro}.lef" for macro in tcl_list(settings["kit_macros"])]
    sizes, pin_directions, pin_heights = read_lef_sizes(lefs)
    faults = []
    pending = read_pending(Path(args.pending))

    def check(condition, text, key=None):
        if not condition and key in pending:
            print(f"open  {text} (pending: {pending[key]})")
            return
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            faults.append(text)

    layout_kind = "columns" if "fp_columns" in settings else "bands"
    print(f"check_floorplan: floorplan {settings.get('fp_variant', '')}"
          f"{' from FLOORPLAN' if variant else ''}, macros in {layout_kind}")
    print(f"check_floorplan: reading {args.floorplan}")
    start = read_def(args.floorplan)
    print(f"check_floorplan: reading {args.placed}")
    placed = read_def(args.placed)
    dbu = placed["dbu"]

    # Core from the rows
    def core_box(design):
        boxes = []
        for row in design["rows"]:
            words = row.split()
            x, y = int(words[3]), int(words[4])
            count_x = int(words[7])
            site_width, site_height = sizes[words[2]]
            boxes.append((x, y, x + count_x * round(site_width * dbu), y + round(site_height * dbu)))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    core = core_box(start)
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    core_area = core_width * core_height

    def area(master):
        width, height = sizes[master]
        return width * height

    def start_area(master):
        scan = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", master)
        return area(scan if scan in sizes else master)

    # Outline and utilization
    site_width, row_height = sizes[start["rows"][0].split()[2]]
    target = float(settings["fp_utilization"])
    taps = settings["kit_tap_cell"]
    used = sum(start_area(item["master"]) for item in start["components"].values() if item["master"] != taps)
    utilization = used / core_area
    if args.reference:
        # A kept outline is the reference's die, core and rows, whatever the netlist's area now gives.
        print(f"check_floorplan: reading the reference {args.reference}")
        reference = read_def(args.reference)
        check(start["die"] == reference["die"], f"die {start['die']} against the reference's {reference['die']}")
        check(core_box(start) == core_box(reference), f"core {core_box(start)} against the reference's "
              f"{core_box(reference)}")
        check(sorted(start["rows"]) == sorted(reference["rows"]), f"{len(start['rows'])} rows as in the reference")
        print(f"      start utilization {100 * utilization:.2f}% in the kept outline, sized for "
              f"{100 * target:.0f}% by the reference's netlist")
    else:
        # The core is rounded up to whole rows and sites, which can take it one row and one site over the target
        # area.
        grid_loss = target * (row_height * core_width + site_width * core_height) / core_area
        check(target - grid_loss - 1e-4 <= utilization <= target + 1e-4,
              f"start utilization {100 * utilization:.2f}% against {100 * target:.0f}%, at most "
              f"{100 * grid_loss:.2f}% under")
    min_height = float(settings["fp_min_core_height"])
    if min_height > 0:
        check(core_height >= min_height, f"core height {core_height:.2f} um against at least {min_height:g} um")
    aspect = core_width / core_height
    wanted_aspect = float(settings["fp_aspect"])
    # One row more height than the ideal takes about two rows off the width at the same area, and the width rounds
    # up to a site.
    aspect_slack = (2 * wanted_aspect * row_height + site_width) / core_height
    check(abs(aspect - wanted_aspect) <= aspect_slack,
          f"outline {core_width:.2f} x {core_height:.2f} um, {aspect:.3f}:1 against {wanted_aspect:g}:1 within "
          f"{aspect_slack:.3f}", "check_floorplan_outline")
    used = sum(area(item["master"]) for item in placed["components"].values())
    limit = float(settings["place_max_utilization"])
    check(used / core_area <= limit, f"placed utilization {100 * used / core_area:.1f}% against at most "
          f"{100 * limit:.0f}%")
    unplaced = [name for name, item in placed["components"].items() if item["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} cells unplaced")

    # Macros
    kit_macros = set(tcl_list(settings["kit_macros"]))
    macros = sorted(name for name, item in placed["components"].items() if item["master"] in kit_macros)
    halo = float(settings["fp_macro_halo"])
    track_offset, track_pitch = read_tracks(kit / "openRoad" / "make_tracks.tcl", "M4")
    keepouts = []
    for name in macros:
        item = placed["components"][name]
        width, height = sizes[item["master"]]
        check(item["status"] in ("FIXED", "FIRM"), f"{name} is fixed")
        x0, y0 = item["x"] / dbu, item["y"] / dbu
        flipped = item["orient"] in ("S", "FS")
        heights = [y0 + (height - middle if flipped else middle) for middle in pin_heights[item["master"]]]
        off = [value for value in heights if abs((value - track_offset) / track_pitch
                                                 - round((value - track_offset) / track_pitch)) > 1e-3]
        check(bool(heights) and not off, f"{name} has {len(heights) - len(off)} of {len(heights)} M4 pins on the tracks")
        keepouts.append((name, x0 - halo, y0 - halo, x0 + width + halo, y0 + height + halo))

    def flush(name, edge):
        # The floorplan moves each macro by less than one M4 pitch toward the middle, to put its pins on the tracks
        item = placed["components"][name]
        if edge == "north":
            gap = core[3] / dbu - item["y"] / dbu - sizes[item["master"]][1]
        else:
            gap = item["y"] / dbu - core[1] / dbu
        check(-TOLERANCE < gap < track_pitch, f"{name} is flush with the {edge} core edge")

    if "fp_columns" in settings:
        check_columns(settings, placed, sizes, macros, core, check, flush)
    else:
        check_bands(settings, placed, macros, check, flush)

    # Keep-outs
    intruders = []
    for name, item in placed["components"].items():
        if name in macros or item["x"] is None or item["master"] not in sizes:
            continue
        width, height = sizes[item["master"]]
        if width > 10:
            continue
        x0, y0 = item["x"] / dbu, item["y"] / dbu
        for macro, a0, b0, a1, b1 in keepouts:
            if x0 < a1 - 0.001 and a0 + 0.001 < x0 + width and y0 < b1 - 0.001 and b0 + 0.001 < y0 + height:
                intruders.append(f"{name} in the halo of {macro}")
                break
    check(not intruders, f"{len(intruders)} cells in macro halos {intruders[:3]}")
    density = float(settings["fp_channel_max_density"])
    if density < 100:
        channels = [rect for rect, limit in placed["blockages"] if limit <= density]
        check(len(channels) >= 3, f"{len(channels)} partial blockages hold the macro channels sparse")

    # Pin sides
    die = placed["die"]
    edges = tcl_list(settings["fp_pin_edges"])
    wanted = {}
    for edge, patterns in zip(edges[0::2], edges[1::2]):
        for pattern in tcl_list(patterns):
            wanted[pattern] = edge
    misplaced = []
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        port = name.replace("\\", "")
        gaps = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        side = min(gaps, key=gaps.get)
        if gaps[side] > 2 * dbu:
            side = "inside"
        edge = next((edge for pattern, edge in wanted.items() if fnmatch.fnmatchcase(port, pattern)), None)
        if port == settings["fp_clock_port"]:
            middle = (die[0] + die[2]) / 2
            check(side == "south" and abs(pin["x"] - middle) <= 0.5 * dbu,
                  f"{port} at {pin['x'] / dbu:.2f} um on the {side} edge, middle at {middle / dbu:.2f} um")
        elif edge != side:
            misplaced.append(f"{port} on the {side} edge, not the {edge}")
    check(not misplaced, f"{len(misplaced)} pins off their edge {misplaced[:3]}")

    # Routing layers
    top = int(settings["kit_top_signal_layer"].lstrip("M"))
    high = [name for name, pin in placed["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and pin["layer"] and int(pin["layer"].lstrip("M")) > top]
    check(not high, f"{len(high)} signal pins above {settings['kit_top_signal_layer']}")
    check(settings["kit_signal_layers"].endswith(settings["kit_top_signal_layer"]),
          f"signal routing {settings['kit_signal_layers']} ends at {settings['kit_top_signal_layer']}")
    supply_layers = {pin["layer"] for pin in placed["pins"].values() if pin["use"] in ("POWER", "GROUND")}
    check(supply_layers and supply_layers <= set(tcl_list(settings["kit_supply_pin_layers"])),
          f"supply pins on {sorted(layer for layer in supply_layers if layer)}")

    # Scan chains
    driver = {}
    loads = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                continue
            master = placed["components"][instance]["master"]
            direction = pin_directions.get(master, {}).get(pin, "INPUT")
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
        loads[net] = connections
    net_of = {}
    for net, connections in placed["nets"].items():
        for instance, pin in connections:
            net_of[(instance, pin)] = net
    scan_flops = [name for name, item in placed["components"].items() if item["master"].startswith("SDFH")]
    exclude = tcl_list(settings["scan_exclude"])
    chains = 0
    on_chains = set()
    bad_ends = []
    out_port = settings["scan_out_port"]
    for index in range(int(settings["scan_chains"])):
        port = f"{out_port}[{index}]"
        pin = placed["pins"].get(port) or placed["pins"].get(port.replace("[", r"\[").replace("]", r"\]"))
        if pin is None or pin["net"] not in driver:
            check(False, f"{port} has no driver")
            continue
        instance, _ = driver[pin["net"]]
        length = 0
        last = None
        while instance:
            if placed["components"][instance]["master"].startswith("SDFH"):
                last = last or instance
                on_chains.add(instance)
                length += 1
                instance, _ = driver.get(net_of.get((instance, "SI")), (None, None))
            elif (instance, "A") in net_of:
                instance, _ = driver.get(net_of[(instance, "A")], (None, None))
            else:
                break
        chains += length > 0
        clean = last.replace("\\", "") if last else ""
        if any(fnmatch.fnmatchcase(clean, pattern) for pattern in exclude):
            bad_ends.append(clean)
        print(f"      chain {index}: {length} flops")
    check(chains == int(settings["scan_chains"]), f"{chains} chains against {settings['scan_chains']}")
    check(len(on_chains) == len(scan_flops), f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains")
    stray = [name for name in on_chains if any(fnmatch.fnmatchcase(name.replace("\\", ""), pattern)
                                               for pattern in exclude)]
    check(not stray and not bad_ends, f"{len(stray)} synchronizer flops on the chains")

    print(f"check_floorplan: {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
