#!/usr/bin/env python3
"""Drop-in match with a released layout"""

import argparse
import math
import os
import re
import sys
import time
from fractions import Fraction
from pathlib import Path

from checks_common import CORNERS, ROOT, content_key, say, verdict
from pin_order import order_pins, read_order, read_pins

NAME = "dropin"
CLOCK = "core_clk"
MACRO_PREFIX = "fakeram"
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
MACRO_HEADER = "kind,name,master,x_um,y_um,orientation"
ARRIVAL_HEADER = "corner\tclock\tsinks\tearliest_ps\tmean_ps\tlatest_ps\tskew_ps"
HANDOFF = ROOT / "doc" / "handoff"
DROPIN = ROOT / "doc" / "dropin"
# The words by which clock_latency.py --table says that its wires carry the kit's via resistance
# Arrivals are compared only between tables measured so, on wires as the sign-off extracts them.
VIA_MARK = "on wires extracted with the kit's via resistance"
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
CAP_FAULT = re.compile(r"^\S+ (insertion|skew) ")


def um(value, dbu):
    """Return a length in um as written in the tables, refusing one that the text would round."""
    text = f"{value / dbu:.3f}"
    if Fraction(text) != Fraction(value, dbu):
        raise ValueError(f"{value} at {dbu} units per um is off the 1 nm grid of the tables")
    return text


def read_layout(path):
    """Read the units, die and macros of a DEF, and check that its sections are whole."""
    layout = {"macros": {}}
    section = None
    record = []
    last = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            last = line.strip()
            if section is None:
                if words[0] == "UNITS":
                    layout["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    layout["die"] = [int(value) for value in re.findall(r"-?\d+", line)]
                elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3 and words[2] == ";":
                    section, declared, found = words[0], int(words[1]), 0
                continue

            # Close the section and compare its count
            if words[0] == "END":
                if words[1:] != [section] or record:
                    raise ValueError(f"line {number} ends {' '.join(words[1:])} inside {section}")
                if found != declared:
                    raise ValueError(f"{section} declares {declared} entries and holds {found}")
                layout[section] = found
                section = None
                continue

            # Collect the macros, whose entries may run over several lines
            if words[0] == "-":
                found += 1
                if section == "COMPONENTS":
                    if len(words) < 3:
                        raise ValueError(f"line {number} has no master: {last}")
                    if words[2].startswith(MACRO_PREFIX):
                        record = [last]
            elif record:
                record.append(last)
            if record and last.endswith(";"):
                text = " ".join(record)
                placed = PLACEMENT.search(text)
                fields = text.split()
                layout["macros"][fields[1]] = (fields[2], *placed.group(2, 3, 4)) if placed else (fields[2], None)
                record = []

    if section is not None:
        raise ValueError(f"the file ends inside {section}")
    if last != "END DESIGN":
        raise ValueError(f"the file ends with '{last[:60]}', not END DESIGN")
    for key, text in (("dbu", "UNITS"), ("die", "DIEAREA"), ("COMPONENTS", "COMPONENTS"), ("PINS", "PINS")):
        if key not in layout:
            raise ValueError(f"the file has no {text}")
    return layout


def write_reference(layout, layout_path, out, source):
    dbu = layout["dbu"]
    x0, y0, x1, y1 = layout["die"]
    shown = Path(os.path.abspath(layout_path))
    shown = shown.relative_to(ROOT) if shown.is_relative_to(ROOT) else shown
    lines = [f"# Written by scripts/dropin.py --write-reference from {shown} of {source}, content key "
             f"{content_key(layout_path)}; do not edit.",
             "# The die's corners, and each macro's master, origin and orientation as placed, in um.",
             MACRO_HEADER,
             f"die,lower_left,,{um(x0, dbu)},{um(y0, dbu)},",
             f"die,upper_right,,{um(x1, dbu)},{um(y1, dbu)},"]
    for name, (master, *place) in sorted(layout["macros"].items()):
        if place == [None]:
            raise ValueError(f"macro {name} is not placed")
        x, y, orientation = place
        lines.append(f"macro,{name},{master},{um(int(x), dbu)},{um(int(y), dbu)},{orientation}")
    out.write_text("\n".join(lines) + "\n")
    return len(layout["macros"])


def read_macro_reference(path):
    """Return the die's corners and the macros of a reference written by --write-reference."""
    lines = [line for line in Path(path).read_text().splitlines() if line and not line.startswith("#")]
    if not lines or lines[0] != MACRO_HEADER:
        raise ValueError(f"no header {MACRO_HEADER}")
    die = {}
    macros = {}
    for line in lines[1:]:
        fields = line.split(",")
        try:
            kind, name, master, x, y, orientation = fields
            Fraction(x), Fraction(y)
        except ValueError:
            raise ValueError(f"cannot parse '{line}'") from None
        if kind == "die" and name in ("lower_left", "upper_right") and not master and not orientation:
            table = die
        elif kind == "macro" and master and orientation in ORIENTATIONS:
            table = macros
        else:
            raise ValueError(f"cannot parse '{line}'")
        if name in table:
            raise ValueError(f"{name} is given twice")
        table[name] = (master, x, y, orientation) if table is macros else (x, y)
    if len(die) != 2 or not macros:
        raise ValueError("the die's corners or the macros are missing")
    return die, macros


def read_arrivals(path, vias=True):
    """Return the mean core_clk arrival at each corner from a table written by clock_latency.py --table.

    With vias, the table must say that it was measured on wires with the kit's via resistance."""
    text = Path(path).read_text()
    comments = " ".join(line for line in text.splitlines() if line.startswith("#"))
    if vias and VIA_MARK not in comments:
        raise ValueError(f"it does not say that it was measured {VIA_MARK}, as the layout is")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != ARRIVAL_HEADER:
        raise ValueError(f"no header {ARRIVAL_HEADER.expandtabs(1)}")
    means = {}
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 7 or fields[0] not in CORNERS:
                raise ValueError
            int(fields[2])
            figures = [float(field) for field in fields[3:]]
            if not all(math.isfinite(figure) for figure in figures):
                raise ValueError
        except ValueError:
            raise ValueError(f"cannot parse '{line.expandtabs(1)}'") from None
        if fields[1] != CLOCK:
            continue
        if fields[0] in means:
            raise ValueError(f"{CLOCK} at {fields[0]} is given twice")
        means[fields[0]] = figures[1]
    return means


def attempt(what, reader, path, faults):
    """Run a reader and turn any failure into a fault."""
    try:
        return reader(path)
    except OSError as error:
        faults.append(f"cannot read {what} {path}: {error.strerror}")
    except (Exception, SystemExit) as error:
        faults.append(f"cannot read {what} {path}: {error}")
    return None


def compare_die(layout, reference_die, faults):
    dbu = layout["dbu"]
    if len(layout["die"]) != 4:
        faults.append(f"DIEAREA has {len(layout['die']) // 2} points, the reference's die is a rectangle")
        return
    x0, y0, x1, y1 = layout["die"]
    width, height = Fraction(x1 - x0, dbu), Fraction(y1 - y0, dbu)
    (left, bottom), (right, top) = reference_die["lower_left"], reference_die["upper_right"]
    reference_width, reference_height = Fraction(right) - Fraction(left), Fraction(top) - Fraction(bottom)
    say(NAME, f"die {float(width):.3f} x {float(height):.3f} um, reference {float(reference_width):.3f} x "
        f"{float(reference_height):.3f} um")
    if (width, height) != (reference_width, reference_height):
        faults.append(f"the die is {float(width):.3f} x {float(height):.3f} um, the reference's "
                      f"{float(reference_width):.3f} x {float(reference_height):.3f} um")


def compare_pins(rows, reference_rows, faults):
    def place(row):
        return f"{row[5]} ({row[3]}, {row[4]}) um on the {row[1]} edge"

    placed = {row[2]: row for row in rows}
    reference = {row[2]: row for row in reference_rows}
    moved = 0
    for name, row in reference.items():
        if name not in placed:
            faults.append(f"pin {name} is missing, the reference has it on {place(row)}")
        elif placed[name][1:] != row[1:]:
            faults.append(f"pin {name} is on {place(placed[name])}, the reference's on {place(row)}")
            moved += 1
    for name, row in placed.items():
        if name not in reference:
            faults.append(f"pin {name} on {place(row)} is not in the reference")

    # Compare the order, edge by edge clockwise from the south-west corner
    order = [row[2] for row in rows]
    reference_order = [row[2] for row in reference_rows]
    differ = [index for index in range(max(len(order), len(reference_order)))
              if order[index:index + 1] != reference_order[index:index + 1]]
    if differ:
        first = differ[0]
        found = order[first] if first < len(order) else "nothing"
        expected = reference_order[first] if first < len(reference_order) else "nothing"
        faults.append(f"the pin order differs at {len(differ)} places, first at index {first} ({found}, the "
                      f"reference has {expected})")
    say(NAME, f"{len(rows)} signal pins, reference {len(reference_rows)}, {moved} placed otherwise, order "
        f"{'different' if differ else 'the same'}")


def compare_macros(layout, reference_macros, faults):
    dbu = layout["dbu"]

    def place(master, x, y, orientation):
        return f"{master} at ({x}, {y}) um in {orientation}"

    macros = {}
    for name, (master, *position) in layout["macros"].items():
        if position == [None]:
            faults.append(f"macro {name} ({master}) is not placed")
            continue
        x, y, orientation = position
        macros[name] = (master, f"{int(x) / dbu:.3f}", f"{int(y) / dbu:.3f}", orientation,
                        Fraction(int(x), dbu), Fraction(int(y), dbu))
    differ = 0
    for name, (master, x, y, orientation) in reference_macros.items():
        found = macros.get(name)
        if found is None:
            if name not in layout["macros"]:
                faults.append(f"macro {name} is missing, the reference has {place(master, x, y, orientation)}")
            continue
        if (found[0], found[4], found[5], found[3]) != (master, Fraction(x), Fraction(y), orientation):
            faults.append(f"macro {name} is {place(*found[:4])}, the reference's {place(master, x, y, orientation)}")
            differ += 1
    for name, found in macros.items():
        if name not in reference_macros:
            faults.append(f"macro {name}, {place(*found[:4])}, is not in the reference")
    say(NAME, f"{len(layout['macros'])} macros, reference {len(reference_macros)}, {differ} placed otherwise")


def measured_arrivals(layout_path, jobs, faults):
    """Time the layout at every corner as clock_latency.py does and return the mean core_clk arrivals."""
    from clock_latency import measure

    table, timing_faults = measure(NAME, layout_path, jobs)

    # Leave the insertion and skew caps to clock_latency.py, which judges them
    faults += [f"timing: {fault}" for fault in timing_faults if not CAP_FAULT.match(fault)]
    return {row["corner"]: row["mean"] for row in table if row["clock"] == CLOCK}


def report_published(means, published_means):
    """State the change from the published arrivals, measured with every via a short; not judged."""
    say(NAME, f"{'corner':6} {'published':>10} {'layout':>10} {'change':>8}   mean {CLOCK} arrival in ps, the "
        "published figures with every via a short, not judged")
    for corner in CORNERS:
        if corner in means and corner in published_means:
            say(NAME, f"{corner:6} {published_means[corner]:10.1f} {means[corner]:10.1f} "
                f"{means[corner] - published_means[corner]:+8.1f}")


def compare_arrivals(means, reference_means, tolerance, faults):
    say(NAME, f"{'corner':6} {'reference':>10} {'layout':>10} {'change':>8}   mean {CLOCK} arrival in ps")
    for corner in CORNERS:
        if corner not in reference_means:
            faults.append(f"the reference has no {CLOCK} arrival at {corner}")
        if corner not in means:
            faults.append(f"the layout has no {CLOCK} arrival at {corner}")
        if corner not in means or corner not in reference_means:
            continue
        change = means[corner] - reference_means[corner]
        say(NAME, f"{corner:6} {reference_means[corner]:10.1f} {means[corner]:10.1f} {change:+8.1f}")
        if abs(change) > tolerance:
            faults.append(f"the mean {CLOCK} arrival at {corner} is {means[corner]:.1f} ps, {change:+.1f} ps from "
                          f"the reference's {reference_means[corner]:.1f} ps, over {tolerance:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="final DEF of the new layout")
    parser.add_argument("--reference-pins", type=Path, default=HANDOFF / "efi_slice_l2_pin_order.csv")
    parser.add_argument("--reference-macros", type=Path, default=HANDOFF / "efi_slice_l2_macros.csv")
    parser.add_argument("--reference-latency", type=Path, default=DROPIN / "efi_slice_l2_clock_latency.txt",
                        help="the reference's arrivals, measured on wires with the kit's via resistance")
    parser.add_argument("--published-latency", type=Path,
                        help="the reference's published arrivals, whose change is stated but not judged")
    parser.add_argument("--latency-table", type=Path,
                        help="arrivals written by clock_latency.py --table for this layout, instead of timing it")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--arrival-tolerance-ps", type=float, default=10.0)
    parser.add_argument("--write-reference", type=Path, help="write the die and macros of --def to this file")
    parser.add_argument("--source", help="release run that wrote --def, for the reference's first line")
    args = parser.parse_args()
    started = time.time()
    faults = []

    # Read the layout
    say(NAME, f"reading {args.layout}")
    layout = attempt("the DEF", read_layout, args.layout, faults)
    if args.write_reference:
        if layout is None or not args.source:
            return verdict(NAME, faults or ["--write-reference needs --source"], "")
        try:
            count = write_reference(layout, args.layout, args.write_reference, args.source)
        except ValueError as error:
            return verdict(NAME, [f"cannot write {args.write_reference}: {error}"], "")
        say(NAME, f"wrote the die and {count} macros to {args.write_reference}")
        return 0
    pins = attempt("the pins of", lambda path: order_pins(*read_pins(path)), args.layout, faults) if layout else None

    # Read the references
    pin_reference = attempt("the pin reference", read_order, args.reference_pins, faults)
    macro_reference = attempt("the macro reference", read_macro_reference, args.reference_macros, faults)
    arrival_reference = attempt("the arrival reference", read_arrivals, args.reference_latency, faults)
    published = None
    if args.published_latency:
        published = attempt("the published arrivals", lambda path: read_arrivals(path, vias=False),
                            args.published_latency, faults)

    # Compare the die, pins and macros
    if layout is None:
        say(NAME, "nothing compared, because the DEF could not be read")
    else:
        if macro_reference:
            compare_die(layout, macro_reference[0], faults)
            compare_macros(layout, macro_reference[1], faults)
        if pins is not None and pin_reference is not None:
            compare_pins(pins, pin_reference, faults)

    # Compare the clock arrivals
    if args.latency_table:
        say(NAME, f"arrivals read from {args.latency_table}, not measured")
        means = attempt("the arrival table", read_arrivals, args.latency_table, faults)
    elif layout is not None:
        means = measured_arrivals(args.layout, args.jobs, faults)
    else:
        means = None
    if means is not None and arrival_reference is not None:
        compare_arrivals(means, arrival_reference, args.arrival_tolerance_ps, faults)
    if means is not None and published is not None:
        report_published(means, published)

    say(NAME, f"finished in {time.time() - started:.0f} s")
    macros = len(layout["macros"]) if layout else 0
    return verdict(NAME, faults, f"die, {len(pins or [])} signal pins in order, {macros} macros and the mean {CLOCK} "
                   f"arrival within {args.arrival_tolerance_ps:g} ps at {', '.join(CORNERS)}")


if __name__ == "__main__":
    sys.exit(main())
