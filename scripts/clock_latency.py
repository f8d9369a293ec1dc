#!/usr/bin/env python3
"""Clock insertion delay and skew at every corner"""

import argparse
import math
import sys
from pathlib import Path

from checks_common import CORNERS, latest_def, say, verdict
from timing_runs import read_table, sessions

NAME = "clock_latency"
INSERTION_LIMIT_PS = {"core_clk": 380.0, "ctrl_clk": 450.0}
SKEW_LIMIT_PS = 60.0


def measure(name, layout, jobs, limits=INSERTION_LIMIT_PS):
    """Time func at every corner and return a row for each corner and clock, and the faults found."""
    say(name, f"nominal sink arrivals of {layout}, without derates or uncertainty")
    results = sessions(name, layout, [(corner, "func") for corner in CORNERS], jobs)

    faults = []
    table = []
    say(name, f"{'corner':6} {'clock':8} {'sinks':>6} {'macros':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for (corner, _), folder in results.items():
        if folder is None:
            faults.append(f"the timing run at {corner} failed")
            continue
        # Leave out the registers that generate a clock
        # The divider register sits at the root, because ctrl_clk's insertion counts from it. Its own arrival
        # belongs to the ctrl_clk tree, and counted as a core_clk sink it would open the skew by about 250 ps.
        rows = read_table(folder / "clock_pins.tsv")
        generators = {row["pin"].rsplit("/", 1)[0] for row in rows if row["sink"] != "1"}
        arrivals = {}
        for row in rows:
            if row["sink"] != "1":
                continue
            if row["pin"].rsplit("/", 1)[0] in generators:
                say(name, f"{corner:6} {row['pin']} generates a clock, arrival {float(row['arrival_ps']):.1f} ps")
                continue
            if not row["clocks"] or math.isnan(float(row["arrival_ps"])):
                faults.append(f"{row['pin']} has no clock arrival at {corner}")
                continue
            for clock in row["clocks"].split(","):
                arrivals.setdefault(clock, []).append((float(row["arrival_ps"]), row["pin"], row["cell"]))
        for clock, limit in limits.items():
            sinks = sorted(arrivals.get(clock, []))
            if not sinks:
                faults.append(f"{clock} reaches no sink at {corner}")
                continue
            earliest, latest = sinks[0], sinks[-1]
            skew = latest[0] - earliest[0]
            macros = sum(1 for _, _, cell in sinks if cell.startswith("fakeram"))
            say(name, f"{corner:6} {clock:8} {len(sinks):6} {macros:6} {earliest[0]:9.1f} {latest[0]:9.1f} "
                f"{skew:7.1f}")
            table.append({"corner": corner, "clock": clock, "sinks": len(sinks), "macros": macros,
                          "earliest": earliest[0], "mean": sum(arrival for arrival, _, _ in sinks) / len(sinks),
                          "latest": latest[0], "skew": skew, "insertion_limit": limit, "skew_limit": SKEW_LIMIT_PS})
            if latest[0] > limit:
                faults.append(f"{clock} insertion {latest[0]:.1f} ps at {corner} over {limit:.0f} ps ({latest[1]})")
            if skew > SKEW_LIMIT_PS:
                faults.append(f"{clock} skew {skew:.1f} ps at {corner} over {SKEW_LIMIT_PS:.0f} ps "
                              f"({earliest[1]} to {latest[1]})")
    return table, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=Path, help="layout to time, by default the latest stage")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--table", type=Path, help="also write the figures to this file, for the hand-off")
    parser.add_argument("--insertion-limit", action="append", default=[], metavar="CLOCK=PS",
                        help="a tighter insertion cap for one clock, such as ctrl_clk=440")
    args = parser.parse_args()

    limits = dict(INSERTION_LIMIT_PS)
    for item in args.insertion_limit:
        clock, _, value = item.partition("=")
        try:
            limit = float(value)
        except ValueError:
            limit = math.nan
        if clock not in limits or not math.isfinite(limit) or limit > limits[clock]:
            return verdict(NAME, [f"cannot read the insertion cap {item}: give CLOCK=PS for "
                                  f"{', '.join(limits)}, at most the specification's cap"], "")
        limits[clock] = limit
        say(NAME, f"{clock} insertion cap {limit:.0f} ps")

    layout = args.layout or latest_def()
    if layout is None:
        return verdict(NAME, ["no layout found"], "")
    table, faults = measure(NAME, layout, args.jobs, limits)
    if args.table:
        with open(args.table, "w") as out:
            out.write(f"# Clock arrivals at the register and macro clock pins of {layout.name}, in ps, without derates, on "
                      "wires extracted with the kit's via resistance\n")
            out.write("corner\tclock\tsinks\tearliest_ps\tmean_ps\tlatest_ps\tskew_ps\n")
            for row in table:
                figures = "\t".join(f"{row[key]:.1f}" for key in ("earliest", "mean", "latest", "skew"))
                out.write(f"{row['corner']}\t{row['clock']}\t{row['sinks']}\t{figures}\n")
        say(NAME, f"wrote {args.table}")
    return verdict(NAME, faults, "insertion and skew within their caps at " + ", ".join(CORNERS))


if __name__ == "__main__":
    sys.exit(main())
