#!/usr/bin/env python3
"""Judge the read-back of the hand-off views and compare the abstract's timing with the block's own."""

import argparse
import re
import sys
from itertools import zip_longest
from pathlib import Path

MESSAGE = re.compile(r"^(Error|Warning)\b|^\[(ERROR|WARNING|CRITICAL)\b")
INTERFACES = (("s_axis", "s_axis_"), ("m_axis", "m_axis_"), ("s_axil", "s_axil_"), ("sync_in", "sync_in"))
SIGNOFF_HELPER = re.compile(r"^\s*source\b|/opt/signoff|at_mean_arrival|mean_clock_arrival")


def say(text):
    print(f"handoff-check: {text}", flush=True)


def read_waivers(paths):
    waivers = []
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            pattern, reason = line.split("\t", 1)
            waivers.append((re.compile(pattern), reason.strip(), path))
    return waivers


def judge_log(path, waivers, faults, explained):
    if not path.exists():
        faults.append(f"{path.name} is missing")
        return
    lines = path.read_text(errors="replace").splitlines()
    if "handoff-check: done" not in lines:
        faults.append(f"{path.name} did not finish")
    if not lines or lines[-1] != "exit 0":
        faults.append(f"{path.name} ended with '{lines[-1] if lines else 'nothing'}'")
    counts = {"explained": 0, "unexplained": 0}
    for line in lines:
        if not MESSAGE.search(line):
            continue
        for pattern, reason, _ in waivers:
            if pattern.search(f"{path.name}: {line}"):
                explained.setdefault(reason, [0, line])[0] += 1
                counts["explained"] += 1
                break
        else:
            faults.append(f"{path.name}: {line}")
            counts["unexplained"] += 1
    say(f"{path.name}: {counts['explained']} explained and {counts['unexplained']} unexplained messages")


def check_sdc(path, faults):
    if not path.exists():
        faults.append(f"{path.name} is missing")
        return
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if SIGNOFF_HELPER.search(line):
            faults.append(f"{path.name}:{number} still needs the sign-off helper: {line.strip()[:80]}")


def first_match(path, pattern, lines=None):
    """Return the first group of the first line that matches, reading at most 'lines' lines."""
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            if lines is not None and number >= lines:
                break
            found = pattern.search(line)
            if found:
                return found.group(1)
    return None


def check_names(handoff, design, corners, modes, faults):
    """Every view must carry the release's cell name."""
    views = [(f"{design}.v", re.compile(r"^module (\S+) \("), 10),
             (f"{design}.def", re.compile(r"^DESIGN (\S+) ;"), 50),
             (f"{design}.lef", re.compile(r"^MACRO (\S+)"), None)]
    for corner in corners:
        views += [(f"{design}_{corner}.lib", re.compile(r'^\s*cell \("?([^")]+)"?\)'), None),
                  (f"{design}_{corner}.spef", re.compile(r'^\*DESIGN "([^"]*)"'), 20)]
        views += [(f"{design}_{mode}_{corner}.sdc", re.compile(r"^current_design (\S+)"), 50) for mode in modes]
    before = len(faults)
    for view, pattern, lines in views:
        path = handoff / view
        if not path.exists():
            faults.append(f"{view} is missing")
            continue
        name = first_match(path, pattern, lines)
        if name is None:
            faults.append(f"{view} names no cell")
        elif name != design:
            faults.append(f"{view} names the cell {name!r}, not {design}")
    for path in sorted(handoff.iterdir()):
        if path.is_file() and not path.name.startswith(f"{design}.") and not path.name.startswith(f"{design}_"):
            faults.append(f"{path.name} is not named after the cell {design}")
    if len(faults) == before:
        say(f"{len(views)} views name the cell {design}, and every file name starts with it")


def check_copies(handoff, design, signed_off, signed_off_name, faults):
    """The handed-over DEF and netlist must be the signed-off files, apart from the cell name in one line."""
    for suffix, name_line in ((".def", "DESIGN {} ;\n"), (".v", "module {} (")):
        copy, original = handoff / f"{design}{suffix}", signed_off / f"{signed_off_name}{suffix}"
        if not copy.exists() or not original.exists():
            faults.append(f"{copy.name} or the signed-off {original} is missing")
            continue
        differing = []
        with open(copy, "rb") as first, open(original, "rb") as second:
            for number, (line, other) in enumerate(zip_longest(first, second), 1):
                if line is None or other is None:
                    differing.append((number, "the files differ in length", ""))
                    break
                if line != other:
                    differing.append((number, line.decode(errors="replace"), other.decode(errors="replace")))

        # Only the name line may differ, and only by the name
        renamed = design != signed_off_name
        before, after = name_line.format(signed_off_name), name_line.format(design)
        expected = [entry for entry in differing if renamed and entry[2].startswith(before)
                    and entry[1] == after + entry[2][len(before):]]
        if len(differing) != len(expected) or (renamed and len(expected) != 1):
            shown = ", ".join(f"line {entry[0]}" for entry in differing[:3]) or "no renamed line"
            faults.append(f"{copy.name} differs from the signed-off {original} beyond the cell name ({shown})")
        else:
            say(f"{copy.name} is the signed-off {original}" + (" under the cell name " + design if renamed else ""))


def judge_readback(path, faults):
    """The GDS read-back must have closed with its pass line."""
    if not path.exists():
        faults.append(f"{path.name} is missing")
        return
    lines = path.read_text(errors="replace").splitlines()
    if not lines or lines[-1] != "exit 0" or not any(line.startswith("gds_readback: PASS") for line in lines):
        faults.append(f"{path.name} did not pass: {lines[-2] if len(lines) > 1 else 'empty log'}")
        return
    say(f"{path.name}: " + next(line for line in lines if line.startswith("gds_readback: PASS")))


def clock_to_output(path):
    """Return the smallest clock-to-output delay of each output pin with a clock arc, in ps."""
    earliest = {}
    for chunk in path.read_text().split('pin("')[1:]:
        name = chunk.split('"', 1)[0]
        if "direction : output" not in chunk.split("timing()", 1)[0]:
            continue
        values = []
        for group in chunk.split("timing()")[1:]:
            if "timing_type : rising_edge" not in group:
                continue
            for table in re.findall(r"cell_(?:rise|fall)\(\w+\) \{\s*values\(([^)]*)\)", group):
                values += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", table)]
        if values:
            earliest[name] = min(values)
    return earliest


def check_corners(handoff, design, corners, faults):
    """Each view must carry its own corner: every clock-to-output falls from each corner to the next faster one."""
    views = {corner: clock_to_output(handoff / f"{design}_{corner}.lib") for corner in corners}
    if not all(views.values()):
        faults.append("a timing view has no clock-to-output arc")
        return
    if any(set(view) != set(views[corners[0]]) for view in views.values()):
        faults.append("the timing views have different output arcs")
        return
    for slower, faster in zip(corners, corners[1:]):
        late = sorted(pin for pin in views[slower] if views[faster][pin] >= views[slower][pin])
        if late:
            examples = ", ".join(f"{pin} {views[faster][pin]:.1f} ps" for pin in late[:3])
            faults.append(f"{len(late)} outputs are no faster at {faster} than at {slower}, such as {examples}")
    slow, fast = views[corners[0]], views[corners[-1]]
    ratios = sorted((fast[pin] / slow[pin], pin) for pin in slow)
    say(f"{len(ratios)} outputs, earliest clock-to-output at {corners[-1]} is {ratios[0][0]:.2f} to "
        f"{ratios[-1][0]:.2f} of that at {corners[0]}")
    for pin in (ratios[-1][1], ratios[0][1]):
        say("  " + ", ".join(f"{corner} {views[corner][pin]:.1f} ps" for corner in corners) + f" ({pin})")


def read_slacks(path):
    slacks = {}
    lines = path.read_text().splitlines()
    for line in lines[1:]:
        port, direction, setup, hold = line.split("\t")
        slacks[port] = {"setup": None if setup == "NA" else float(setup),
                        "hold": None if hold == "NA" else float(hold)}
    return slacks


def compare(check_dir, corners, count, faults):
    rows = []
    for corner in corners:
        flat_path, wrapper_path = check_dir / f"flat_ports_{corner}.tsv", check_dir / f"wrapper_ports_{corner}.tsv"
        if not flat_path.exists() or not wrapper_path.exists():
            faults.append(f"port slacks at {corner} are missing")
            continue
        flat, wrapper = read_slacks(flat_path), read_slacks(wrapper_path)
        for port, checks in flat.items():
            for check, value in checks.items():
                if value is not None and (port not in wrapper or wrapper[port][check] is None):
                    faults.append(f"{port} has {check} paths in the block but none in the abstract at {corner}")
        for interface, prefix in INTERFACES:
            for check in ("setup", "hold"):
                timed = sorted((checks[check], port) for port, checks in flat.items()
                               if port.startswith(prefix) and checks[check] is not None)
                for value, port in timed[:count]:
                    other = wrapper.get(port, {}).get(check)
                    rows.append((corner, interface, check, port, value, other))
    out = check_dir / "compare.tsv"
    with open(out, "w") as stream:
        stream.write("corner\tinterface\tcheck\tport\tflat_ps\tabstract_ps\tdifference_ps\n")
        say(f"{'corner':6} {'interface':9} {'check':5} {'port':22} {'flat':>8} {'abstract':>8} {'diff':>7}")
        for corner, interface, check, port, value, other in rows:
            difference = "NA" if other is None else f"{other - value:.2f}"
            stream.write(f"{corner}\t{interface}\t{check}\t{port}\t{value:.2f}\t{other}\t{difference}\n")
            say(f"{corner:6} {interface:9} {check:5} {port:22} {value:8.2f} "
                f"{'NA' if other is None else f'{other:8.2f}':>8} {difference:>7}")
    say(f"wrote {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", type=Path, required=True)
    parser.add_argument("--check-dir", type=Path, required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True, help="slowest first, fastest last")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--compare-corners", nargs="+", default=[])
    parser.add_argument("--paths", type=int, default=3, help="worst ports per interface and check")
    parser.add_argument("--waivers", nargs="+", required=True)
    parser.add_argument("--signed-off", type=Path, required=True, help="folder of the signed-off final layout")
    parser.add_argument("--signed-off-name", required=True, help="cell name of the signed-off layout")
    args = parser.parse_args()

    faults = []
    explained = {}
    waivers = read_waivers(args.waivers)

    # Judge every read-back session
    for corner in args.corners:
        names = [f"flat_{mode}_{corner}" for mode in args.modes] + [f"wrapper_{corner}"]
        for name in names:
            for tool in ("layout", "timer"):
                judge_log(args.check_dir / f"{name}.{tool}.log", waivers, faults, explained)
    judge_log(args.check_dir / "database.layout.log", waivers, faults, explained)
    for reason, (total, example) in explained.items():
        say(f"explained {total} times: {reason}")
        say(f"  such as: {example[:150]}")

    # Check the cell name in every view, the copies against the signed-off files and the GDS read-back
    check_names(args.handoff, args.design, args.corners, args.modes, faults)
    check_copies(args.handoff, args.design, args.signed_off, args.signed_off_name, faults)
    judge_readback(args.check_dir / "gds_readback.log", faults)

    # Check that the written constraints stand alone
    for mode in args.modes:
        for corner in args.corners:
            check_sdc(args.handoff / f"{args.design}_{mode}_{corner}.sdc", faults)

    # Check that each view carries its own corner's clock-to-output
    check_corners(args.handoff, args.design, args.corners, faults)

    # Compare the abstract with the block's own timing at its ports
    if args.compare_corners:
        compare(args.check_dir, args.compare_corners, args.paths, faults)

    for fault in faults:
        say(f"fault: {fault}")
    if faults:
        say(f"FAIL ({len(faults)} faults)")
        return 1
    say("PASS (every view read back, every message explained)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
