#!/usr/bin/env python3
"""Drop-in check on a DEF built from Release 2.0's references and on faulty copies of it"""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile
from fractions import Fraction

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SCRIPT = ROOT / "scripts" / "dropin.py"
HANDOFF = ROOT / "doc" / "handoff"
PINS = HANDOFF / "efi_slice_l2_pin_order.csv"
MACROS = HANDOFF / "efi_slice_l2_macros.csv"
# Release 2.0's arrivals on wires with the kit's via resistance, and as it published them, with every via a short
LATENCY = ROOT / "doc" / "dropin" / "efi_slice_l2_clock_latency.txt"
PUBLISHED = HANDOFF / "efi_slice_l2_clock_latency.txt"

DESIGN = "efi_slice"
UNITS = 1000
CLOCK = "core_clk"

# ASAP7 tracks of M5 and M4 as the layout tool lays them out (axis, offset from the die's corner, pitch in DBU)
# The tool starts the vertical M4 tracks one pitch further in than the kit's offset of 9, and ends every pattern at
# least its offset short of the far edge, so the counts below match the routed DEF's.
TRACKS = (("X", 12, 48, "M5"), ("Y", 12, 48, "M5"), ("X", 45, 36, "M4"), ("Y", 12, 48, "M4"))

# Half the width of an ASAP7 M4 or M5 pin
PIN_HALF_WIDTH = 12


def dbu(text):
    value = Fraction(text) * UNITS
    if value.denominator != 1:
        raise ValueError(f"{text} um is off the {UNITS} DBU grid")
    return int(value)


def reference_layout():
    """Return the text of a DEF that holds the die, tracks, macros and pins of Release 2.0's references alone."""
    die = {}
    macros = []
    for line in MACROS.read_text().splitlines():
        fields = line.split(",")
        if fields[0] == "die":
            die[fields[1]] = (dbu(fields[3]), dbu(fields[4]))
        elif fields[0] == "macro":
            macros.append((fields[1], fields[2], dbu(fields[3]), dbu(fields[4]), fields[5]))
    (x0, y0), (x1, y1) = die["lower_left"], die["upper_right"]
    pins = [line.split(",") for line in PINS.read_text().splitlines() if line[:1].isdigit()]
    if not macros or not pins:
        raise ValueError("the references hold no macros or no pins")

    # Write the header, die and tracks
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {DESIGN} ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( {x0} {y0} ) ( {x1} {y1} ) ;"]
    for axis, offset, pitch, layer in TRACKS:
        low, high = (x0, x1) if axis == "X" else (y0, y1)
        count = (high - low - 2 * offset) // pitch + 1
        lines.append(f"TRACKS {axis} {low + offset} DO {count} STEP {pitch} LAYER {layer} ;")

    # Write the macros
    lines.append(f"COMPONENTS {len(macros)} ;")
    for name, master, x, y, orientation in macros:
        lines.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")

    # Write the pins, each shape centred on its pin and reaching to the die's edge
    # Pin directions are left out, because the references do not hold them and the check does not read them.
    lines.append(f"PINS {len(pins)} ;")
    for _, edge, name, x_um, y_um, layer in sorted(pins, key=lambda row: row[2]):
        x, y = dbu(x_um), dbu(y_um)
        depth = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}[edge]
        if edge in ("west", "east"):
            shape = f"( {-depth} {-PIN_HALF_WIDTH} ) ( {depth} {PIN_HALF_WIDTH} )"
        else:
            shape = f"( {-PIN_HALF_WIDTH} {-depth} ) ( {PIN_HALF_WIDTH} {depth} )"

        # The floorplan places the clock pin by hand, so it is FIXED where the pin placer's are PLACED
        status = "FIXED" if name == CLOCK else "PLACED"
        lines += [f"    - {name} + NET {name} + USE SIGNAL", "      + PORT", f"        + LAYER {layer} {shape}",
                  f"        + {status} ( {x} {y} ) N ;"]
    lines += ["END PINS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def pin_rows():
    rows = [line.split(",") for line in PINS.read_text().splitlines() if line[:1].isdigit()]
    return {int(row[0]): row for row in rows}


def track_step(text, edge, layer):
    """Return the track pitch of a layer along an edge, from the DEF's TRACKS."""
    axis = "Y" if edge in ("west", "east") else "X"
    step = re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {layer} ;", text, re.M)
    return int(step.group(1))


def pin_block(text, name):
    start = text.index(f"\n    - {name} + NET ")
    end = min(text.find(marker, start + 1) for marker in ("\n    - ", "\nEND PINS") if text.find(marker, start + 1) > 0)
    return start, end


def edit_pin(name, change):
    def edit(text):
        start, end = pin_block(text, name)
        block = change(text[start:end], text)
        assert block != text[start:end], f"the change left pin {name} as it was"
        return text[:start] + block + text[end:]
    return edit


def move_pin_one_track(name):
    def change(block, text):
        row = next(row for row in pin_rows().values() if row[2] == name)
        step = track_step(text, row[1], row[5])
        along = 1 if row[1] in ("west", "east") else 0

        def shift(match):
            point = [int(match.group(1)), int(match.group(2))]
            point[along] += step
            return f"+ PLACED ( {point[0]} {point[1]} )"
        return re.sub(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", shift, block)
    return edit_pin(name, change)


def pin_layer(name, layer):
    return edit_pin(name, lambda block, text: re.sub(r"\+ LAYER \w+", f"+ LAYER {layer}", block))


def swap_pins(first, second):
    def edit(text):
        placement = re.compile(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \) \w+")
        blocks = {name: text[slice(*pin_block(text, name))] for name in (first, second)}
        places = {name: placement.search(block).group(0) for name, block in blocks.items()}
        for name, other in ((first, second), (second, first)):
            text = text.replace(blocks[name], placement.sub(places[other], blocks[name]))
        return text
    return edit


def edit_macro(index, change):
    def edit(text):
        lines = text.splitlines(keepends=True)
        macros = [number for number, line in enumerate(lines) if " fakeram" in line and line.lstrip().startswith("- ")]
        before = lines[macros[index]]
        lines[macros[index]] = change(before)
        assert lines[macros[index]] != before
        return "".join(lines)
    return edit


def move_macro(line):
    return re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", line, count=1)


def flip_macro(line):
    return re.sub(r"\) (F?)([NSEW]) ;", lambda match: f") {'' if match.group(1) else 'F'}{match.group(2)} ;", line)


def widen_die(text):
    return re.sub(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) ",
                  lambda match: f"DIEAREA ( {match.group(1)} {match.group(2)} ) ( {int(match.group(3)) + 100} ",
                  text, count=1, flags=re.M)


def cut_inside_pins(text):
    start, end = text.index("\nPINS "), text.index("\nEND PINS")
    return text[:text.index("\n    - ", (start + end) // 2)]


def cut_before_end(text):
    return text[:text.rindex("END DESIGN")]


def shift_arrival(corner, picoseconds):
    def edit(text):
        pattern = rf"^({corner}\tcore_clk\t\d+\t[\d.]+\t)([\d.]+)"
        changed = re.sub(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + picoseconds:.1f}", text,
                         count=1, flags=re.M)
        assert changed != text
        return changed
    return edit


def drop_arrival(corner):
    def edit(text):
        changed = re.sub(rf"^{corner}\tcore_clk\t.*\n", "", text, flags=re.M)
        assert changed != text
        return changed
    return edit


def garble_arrival(text):
    return text.replace("\nFF\tcore_clk\t", "\nFF\tcore_clk\tabout ", 1)


def drop_file(text):
    return None


def published_table(text):
    """Return the published table, measured with every via a short, in place of the one given."""
    return PUBLISHED.read_text()


# The first pins of the west edge, on M4 two tracks apart
FIRST = "s_axis_tdata[48]"
SECOND = "s_axis_tdata[50]"
SWAPPED = ("s_axis_tdata[55]", "s_axis_tdata[49]")

# Name, change to the DEF, to the arrival table, to the macro reference and to the arrival reference, expected
# fault count and fault texts
# A failing case must fail for its own fault alone.
CASES = [
    ("DEF built from the references", None, None, None, None, 0, []),
    ("pin moved by one track", move_pin_one_track(FIRST), None, None, None, 1,
     [f"pin {FIRST} is on M4 (0.042, 108.492) um on the west edge"]),
    ("pin moved to another layer", pin_layer(SECOND, "M6"), None, None, None, 1,
     [f"pin {SECOND} is on M6 (0.042, 108.540) um on the west edge, the reference's on M4"]),
    ("two pins swapped", swap_pins(*SWAPPED), None, None, None, 3,
     [f"pin {SWAPPED[0]} is on", f"pin {SWAPPED[1]} is on", "the pin order differs at 2 places, first at index 2"]),
    ("macro moved by one site", edit_macro(0, move_macro), None, None, None, 1,
     ["macro u_corner_turn_x.u_ram_b0_p0.u_macro is fakeram_256x64 at (2.134, 130.488) um in S"]),
    ("macro flipped", edit_macro(1, flip_macro), None, None, None, 1,
     ["macro u_corner_turn_x.u_ram_b0_p1.u_macro is fakeram_256x64 at (25.800, 130.488) um in S"]),
    ("die 0.1 um wider", widen_die, None, None, None, 1,
     ["the die is 346.510 x 173.610 um, the reference's 346.410 x 173.610 um"]),
    ("mean arrival 11 ps later at SS", None, shift_arrival("SS", 11.0), None, None, 1,
     ["the mean core_clk arrival at SS is 367.1 ps, +11.0 ps"]),
    ("mean arrival 9 ps earlier at FF", None, shift_arrival("FF", -9.0), None, None, 0, []),
    ("missing corner line", None, drop_arrival("TT"), None, None, 1,
     ["the layout has no core_clk arrival at TT"]),
    ("corner missing from the reference", None, None, None, drop_arrival("FF"), 1,
     ["the reference has no core_clk arrival at FF"]),
    ("reference published with every via a short", None, None, None, published_table, 1,
     ["cannot read the arrival reference", "does not say that it was measured on wires extracted with the kit's via"]),
    ("arrivals measured with every via a short", None, published_table, None, None, 1,
     ["cannot read the arrival table", "does not say that it was measured"]),
    ("unparsed arrival line", None, garble_arrival, None, None, 1,
     ["cannot read the arrival table", "cannot parse 'FF core_clk about"]),
    ("missing macro reference", None, None, drop_file, None, 1, ["cannot read the macro reference"]),
    ("DEF truncated inside its pins", cut_inside_pins, None, None, None, 1,
     ["cannot read the DEF", "the file ends inside PINS"]),
    ("DEF truncated before END DESIGN", cut_before_end, None, None, None, 1,
     ["cannot read the DEF", "not END DESIGN"]),
]


def run(folder, layout, name, layout_change, table_change, macro_change, reference_change, count, texts):
    """Run the check on a DEF, given as a path or as text to change and write, and judge its verdict."""
    print(f"[run] {name}", flush=True)
    case = folder / re.sub(r"\W+", "_", name)
    case.mkdir()
    if isinstance(layout, str):
        text = layout_change(layout) if layout_change else layout
        layout = case / f"{DESIGN}.def"
        layout.write_text(text)
    files = {}
    for key, source, change in (("table", LATENCY, table_change), ("macros", MACROS, macro_change),
                                ("latency", LATENCY, reference_change)):
        files[key] = case / f"{key}_{source.name}"
        text = change(source.read_text()) if change else source.read_text()
        if text is not None:
            files[key].write_text(text)
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--reference-pins", str(PINS),
               "--reference-macros", str(files["macros"]), "--reference-latency", str(files["latency"]),
               "--latency-table", str(files["table"]), "--arrival-tolerance-ps", "10"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    lines = output.strip().splitlines()
    closing = lines[-1] if lines else ""
    faults = [line for line in lines if line.startswith("dropin: fault: ")]
    expected_closing = f"dropin: FAIL ({count} faults)" if count else "dropin: PASS ("
    missing = [text for text in texts if not any(text in fault for fault in faults)]
    if result.returncode == (1 if count else 0) and closing.startswith(expected_closing) and not missing:
        shown = "; ".join(fault.removeprefix("dropin: fault: ") for fault in faults) or closing
        print(f"[pass] {name}: exit {result.returncode}, {shown}", flush=True)
        return True
    print(output)
    print(f"[fail] {name}: exit {result.returncode}, closing '{closing}', expected '{expected_closing}'"
          + (f", not found: {missing}" if missing else ""), flush=True)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=pathlib.Path,
                        help="a routed DEF of Release 2.0 to run the pass case on as well")
    args = parser.parse_args()

    # Build the DEF from the references
    print(f"[run] building a DEF from {PINS.name} and {MACROS.name}", flush=True)
    try:
        layout = reference_layout()
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"[fail] cannot build a DEF from the references: {error}, so nothing was run", flush=True)
        print("0 passed, 1 failed", flush=True)
        return 1
    print(f"[done] {len(layout.splitlines())} lines", flush=True)

    # Run every case on it, and the pass case on the given DEF too
    cases = [(layout, *case) for case in CASES]
    if args.layout:
        cases.insert(1, (args.layout, f"given DEF {args.layout}", None, None, None, None, 0, []))
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        for case in cases:
            try:
                good = run(pathlib.Path(name), *case)
            except Exception as error:
                print(f"[fail] {case[1]}: the case could not be run: {error!r}", flush=True)
                good = False
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
