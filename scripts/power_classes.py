#!/usr/bin/env python3
"""Power by cell class from sign-off runs"""

import argparse
import json
import re
import sys
from pathlib import Path

NAME = "power_classes"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KIT_SUFFIX = "_ASAP7_75t_"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CLOCK_PIN = "clk"
ENABLE_PIN = "ce_in"
TOP = 5

# Instance names that the layout tool's repair_design and repair_timing give their buffers
REPAIR = re.compile(r"(rebuffer|split|wire|max_cap|max_length|load_slew|fanout|gain)\d+$")

# The clock and reset block is counted whole with the tree, so that the divider, its buffer and the ctrl clock
# mux go there. Its reset synchronizers and sequencer flops come along, 19 flops and about 0.03 mW.
CLOCK_BLOCK = "u_clock_reset."

CLASSES = (
    ("flops", "flops"),
    ("clock", "clock tree"),
    ("repair", "repair buffers"),
    ("hold", "hold buffers"),
    ("buffers", "other buffers and inverters"),
    ("macros", "macros"),
    ("logic", "other logic"),
)

ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
WINDOW = re.compile(r"activity is counted from (\S+) to (\S+) ns")


class InputError(Exception):
    pass


def progress(text):
    print(f"{NAME}: {text}", file=sys.stderr, flush=True)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{where}: {text!r} is not a number") from None


def classify(instance, master):
    if KIT_SUFFIX not in master:
        return "macros"
    if master.startswith(PHYSICAL):
        return "physical"
    if (instance.startswith(("clkbuf_", "clock_pin_", CLOCK_BLOCK)) or instance.endswith("_clock_buffer")
            or master.startswith("ICG")):
        return "clock"
    if re.search(r"DFF|SDF|DHL|DLL", master):
        return "flops"
    if REPAIR.match(instance):
        return "repair"
    if instance.startswith("hold"):
        return "hold"
    # Clock inverters (CKINVDC) left outside the tree count as logic
    if master.startswith(("BUF", "INV", "HB")):
        return "buffers"
    return "logic"


def read_instances(path):
    """Return (instance, master, total W) for each row of a power/instances.tsv."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    if not lines:
        raise InputError(f"{path}: the file is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise InputError(f"{path}: the header lacks the column {', '.join(missing)}")
    index = {column: header.index(column) for column in COLUMNS}
    rows = []
    for line_number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header) or not fields[index["instance"]] or not fields[index["cell"]]:
            raise InputError(f"{path}:{line_number}: unparsed line {line[:80]!r}")
        parts = [number(fields[index[column]], f"{path}:{line_number}") for column in COLUMNS[2:]]
        if abs(sum(parts[:3]) - parts[3]) > 1e-9 + 1e-6 * abs(parts[3]):
            raise InputError(f"{path}:{line_number}: internal, switching and leakage do not add up to total_w")
        rows.append((fields[index["instance"]], fields[index["cell"]], parts[3]))
    if not rows:
        raise InputError(f"{path}: the file holds no instance")
    return rows


def read_activity(path):
    """Return {pin: (transitions per second, fraction of time high)} from an activity.tcl."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    activity = {}
    for line_number, line in enumerate(lines, start=1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise InputError(f"{path}:{line_number}: unparsed line {line[:80]!r}")
        pin = match[1].replace("\\[", "[").replace("\\]", "]")
        activity[pin] = (number(match[2], f"{path}:{line_number}"), number(match[3], f"{path}:{line_number}"))
    if not activity:
        raise InputError(f"{path}: no pin activity found")
    return activity


def read_report(path):
    """Return the power figures and the activity window of a sign-off report.json."""
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
        figures = {name: float(power["figures"][name]["value"]) for name in ("power_mw", "macro_power_mw")}
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}") from None
    except (ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: no power figures ({error})") from None
    window = None
    for note in power.get("notes", []):
        if match := WINDOW.search(note):
            window = (float(match[1]), float(match[2]))
    return figures, window


def clock_pin_energy(folder):
    """Return {macro master: pJ for one rising and one falling edge of its clock pin} from the run's macro Liberty."""
    energy = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        library = re.search(r"library\s*\(\s*(\w+)\s*\)", text)
        pin = re.search(r"\bpin\s*\(\s*" + CLOCK_PIN + r"\s*\)\s*\{(.*?)(\b(pin|bus)\s*\(|$)", text, re.S)
        if not library or not pin:
            raise InputError(f"{path}: no library name or no pin {CLOCK_PIN}")
        edges = []
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([^\"]+)\"", pin[1], re.S)
            if not table:
                raise InputError(f"{path}: pin {CLOCK_PIN} has no {kind} table")
            values = [number(value, str(path)) for value in table[1].split(",")]
            edges.append(sum(values) / len(values))
        energy[library[1]] = sum(edges)
    if not energy:
        raise InputError(f"{folder / 'power'}: no macro Liberty")
    return energy


def analyse(folder):
    progress(f"reading {folder}")
    rows = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    figures, window = read_report(folder / "report.json")
    energy = clock_pin_energy(folder)
    progress(f"{len(rows)} instances, {len(activity)} annotated pins")

    # Sum each class and its masters
    count, power, masters, macros = {}, {}, {}, []
    for instance, master, watts in rows:
        kind = classify(instance, master)
        count[kind] = count.get(kind, 0) + 1
        power[kind] = power.get(kind, 0.0) + 1e3 * watts
        masters.setdefault(kind, {})
        masters[kind][master] = masters[kind].get(master, 0.0) + 1e3 * watts
        if kind == "macros":
            macros.append((instance, master, 1e3 * watts))

    # Add the fixed power that the configuration states for each macro
    liberty_macro_mw = power.get("macros", 0.0)
    power["macros"] = figures["macro_power_mw"]
    total = sum(power.values())
    if abs(total - figures["power_mw"]) > 0.01:
        raise InputError(f"the classes add up to {total:.3f} mW, the run's power_mw is {figures['power_mw']:.3f}")

    # Estimate each macro's clock pin power and the saving of a clock gated by its ce
    # A clock that is gated already toggles only on its enabled cycles, so only what it takes beyond them is saved.
    core_hz = activity.get("core_clk", (0.0, 0.0))[0] / 2
    gating = []
    for instance, master, _ in sorted(macros):
        pins = [f"{instance}.{pin}" for pin in (CLOCK_PIN, ENABLE_PIN)]
        if any(pin not in activity for pin in pins):
            raise InputError(f"{folder}: no activity for {' or '.join(pins)}")
        if master not in energy:
            raise InputError(f"{folder}: no Liberty for the macro {master}")
        clock_mw = activity[pins[0]][0] / 2 * energy[master] * 1e-9
        duty = activity[pins[1]][1]
        enabled_mw = duty * core_hz * energy[master] * 1e-9
        gating.append((instance, master, duty, clock_mw, max(0.0, clock_mw - enabled_mw)))

    return {"folder": folder, "count": count, "power": power, "masters": masters, "figures": figures,
            "window": window, "liberty_macro_mw": liberty_macro_mw, "gating": gating, "energy": energy,
            "core_hz": core_hz}


def print_run(run):
    window = run["window"]
    span = f"{window[0]:g} to {window[1]:g} ns" if window else "the whole workload run"
    print(f"\n## {run['folder']}")
    print(f"Power window {span}, power_mw {run['figures']['power_mw']:.1f}\n")

    # Print the class table
    total = run["figures"]["power_mw"]
    print(f"{'class':30} {'cells':>8} {'mW':>8} {'share':>7}")
    for kind, label in CLASSES:
        mw = run["power"].get(kind, 0.0)
        print(f"{label:30} {run['count'].get(kind, 0):8,d} {mw:8.1f} {100 * mw / total:6.1f}%")
    print(f"{'total':30} {sum(run['count'].get(kind, 0) for kind, _ in CLASSES):8,d} {total:8.1f} {100.0:6.1f}%")
    print(f"{'fill, tap and end cells':30} {run['count'].get('physical', 0):8,d} "
          f"{run['power'].get('physical', 0.0):8.1f}")
    print(f"\nMacros: {run['liberty_macro_mw']:.1f} mW from Liberty and activity, "
          f"{run['figures']['macro_power_mw'] - run['liberty_macro_mw']:.1f} mW fixed from power.macro_mw")

    # List the masters that carry most of each class
    print(f"\nThe {TOP} masters that carry most of each class (mW):")
    for kind, label in CLASSES:
        ranked = sorted(run["masters"].get(kind, {}).items(), key=lambda item: -item[1])[:TOP]
        cells = ", ".join(f"{master.replace(KIT_SUFFIX, '_')} {mw:.2f}" for master, mw in ranked)
        print(f"  {label}{' (Liberty part)' if kind == 'macros' else ''}: {cells}")

    # Give the clock pin share of the macros
    gating = run["gating"]
    clock_mw = sum(row[3] for row in gating)
    energies = ", ".join(f"{master} {pj / 2:.3f} pJ" for master, pj in sorted(run["energy"].items()))
    full_mw = sum(run["energy"][row[1]] for row in gating) * run["core_hz"] * 1e-9
    print(f"\nMacro clock pins: {clock_mw:.2f} mW at their pins' own rates, {100 * clock_mw / total:.1f}% of the "
          f"total; clocked on every edge, {len(gating)} macros x 2 edges x {run['core_hz'] / 1e9:.4f} GHz "
          f"({energies} an edge) would take {full_mw:.2f} mW")

    # Tabulate the saving of a macro clock gated by its ce
    print(f"\n{'macro':38} {'master':17} {'ce duty':>8} {'clock mW':>9} {'saving mW':>10}")
    for instance, master, duty, mw, saving in gating:
        print(f"{instance:38} {master:17} {duty:8.4f} {mw:9.3f} {saving:10.3f}")
    saving = sum(row[4] for row in gating)
    print(f"{'total':38} {'':17} {'':8} {clock_mw:9.3f} {saving:10.3f}")
    print(f"Gating every macro clock by ce saves about {saving:.1f} mW of {total:.1f} mW, "
          f"leaving {total - saving:.1f} mW before the gates' own power.")


def print_comparison(runs):
    print("\n## Clock gating by ce in each window")
    heads = "".join(f" {'duty ' + str(number + 1):>8} {'saving ' + str(number + 1):>9}" for number in range(len(runs)))
    print(f"{'macro':38}{heads}")
    for index, row in enumerate(runs[0]["gating"]):
        cells = "".join(f" {run['gating'][index][2]:8.4f} {run['gating'][index][4]:9.3f}" for run in runs)
        print(f"{row[0]:38}{cells}")
    totals = "".join(f" {'':8} {sum(row[4] for row in run['gating']):9.3f}" for run in runs)
    print(f"{'total':38}{totals}")
    for number, run in enumerate(runs, start=1):
        print(f"Run {number}: {run['folder']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="sign-off output folders that hold power/ and activity/")
    args = parser.parse_args()

    try:
        runs = [analyse(folder) for folder in args.runs]
    except InputError as error:
        print(f"{NAME}: FAIL: {error}", file=sys.stderr)
        return 1
    names = ", ".join(str(folder) for folder in args.runs)
    print(f"# Written by scripts/power_classes.py from the sign-off run{'s' if len(runs) > 1 else ''} {names}")
    for run in runs:
        print_run(run)
    if len(runs) > 1:
        print_comparison(runs)
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
