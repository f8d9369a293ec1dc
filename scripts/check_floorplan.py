#!/usr/bin/env python3
"""Floorplan and scan targets"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

# Orientations whose pins face east, for macros with their pins on the west edge
FACING_EAST = {"FN", "S"}
FACING_WEST = {"N", "FS"}

# Largest move onto the M4 tracks, in um
TRACK_MOVE = 0.048


def read_settings(folder):
    """Read the flat 'set name value' lines of the stage settings."""
    settings = {}
    for path in sorted(Path(folder).glob("*.tcl")):
        text = re.sub(r"\\\n", " ", path.read_text())
        position = 0
        pattern = re.compile(r"^set\s+(\w+)\s+", re.M)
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
                end = text.index("\n", start)
                value = text[start:end].strip()
                position = end
            settings[match.group(1)] = value
    return settings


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
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and macro is None and len(words) == 2):
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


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
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    kit = Path(args.kit)
    lefs = [kit / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", kit / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]
    lefs += [kit / "lef" / f"{macro}.lef" for macro in tcl_list(settings["kit_macros"])]
    sizes, pin_directions = read_lef_sizes(lefs)
    faults = []
    pending = read_pending(Path(args.pending))

    def check(condition, text, key=None):
        if not condition and key in pending:
            print(f"open  {text} (pending: {pending[key]})")
            return
        print(("pass  " if condition else "FAIL  ") + text)
        if not condition:
            faults.append(text)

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
    target = float(settings["fp_utilization"])
    taps = settings["kit_tap_cell"]
    used = sum(start_area(item["master"]) for item in start["components"].values() if item["master"] != taps)
    check(abs(used / core_area - target) <= 0.01,
          f"start utilization {100 * used / core_area:.1f}% against {100 * target:.0f}%")
    check(core_height >= float(settings["fp_min_core_height"]),
          f"core height {core_height:.2f} um against at least {settings['fp_min_core_height']} um")
    aspect = core_width / core_height
    check(1.8 <= aspect <= float(settings["fp_aspect"]) * 1.05, f"outline {aspect:.2f}:1 against about 2:1",
          "check_floorplan_outline")
    used = sum(area(item["master"]) for item in placed["components"].values())
    limit = float(settings["place_max_utilization"])
    check(used / core_area <= limit, f"placed utilization {100 * used / core_area:.1f}% against at most "
          f"{100 * limit:.0f}%")
    unplaced = [name for name, item in placed["components"].items() if item["status"] == "UNPLACED"]
    check(not unplaced, f"{len(unplaced)} cells unplaced")

    # Macros
    blocks = tcl_list(settings["fp_macro_blocks"])
    macros = {}
    for block_name, spec in zip(blocks[0::2], blocks[1::2]):
        fields = tcl_list(spec)
        rows = tcl_list(dict(zip(fields[0::2], fields[1::2]))["rows"])
        for index, row in enumerate(rows):
            west, east = tcl_list(row)
            macros[west] = ("west", index, len(rows))
            macros[east] = ("east", index, len(rows))
    halo = float(settings["fp_macro_halo"])
    keepouts = []
    for name, (side, index, count) in macros.items():
        item = placed["components"].get(name.replace("[", r"\[").replace("]", r"\]")) or \
            placed["components"].get(name)
        if item is None:
            check(False, f"{name} is missing")
            continue
        width, height = sizes[item["master"]]
        facing = FACING_EAST if side == "west" else FACING_WEST
        check(item["orient"] in facing, f"{name} {item['orient']} turns its pins to the channel ({side} column)")
        check(item["status"] in ("FIXED", "FIRM"), f"{name} is fixed")
        x0, y0 = item["x"] / dbu, item["y"] / dbu
        x1, y1 = x0 + width, y0 + height
        # The floorplan moves each macro by less than one M4 pitch toward the middle, to put its pins on the tracks
        if index == 0:
            check(-0.002 < core[3] / dbu - y1 < TRACK_MOVE, f"{name} is flush with the north core edge")
        if index == count - 1:
            check(-0.002 < y0 - core[1] / dbu < TRACK_MOVE, f"{name} is flush with the south core edge")
        check(item["x"] % 1 == 0 and item["y"] % 1 == 0, f"{name} is on the manufacturing grid")
        keepouts.append((name, x0 - halo, y0 - halo, x1 + halo, y1 + halo))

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
