#!/usr/bin/env python3
"""Spare check on a small built layout and on faulty copies of it"""

import argparse
import pathlib
import re
import subprocess
import sys
import tempfile
import time

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SCRIPT = ROOT / "scripts" / "spares.py"

UNITS = 1000
SITE = 54
ROW_HEIGHT = 270
ROWS = 111
DIE = (120000, ROWS * ROW_HEIGHT)
EXPECTED = "ct=2,reg=1,corr=1,stokes=1,out=1"

# Cells of the built layout: width in um, class, input pins and output pins
CELLS = {
    "NAND2xp5": (0.216, "CORE", "A B", "Y"), "NOR2xp33": (0.216, "CORE", "A B", "Y"),
    "AND2x2": (0.324, "CORE", "A B", "Y"), "OR2x2": (0.324, "CORE", "A B", "Y"), "XOR2xp5": (0.324, "CORE", "A B", "Y"),
    "AOI22xp5": (0.324, "CORE", "A1 A2 B1 B2", "Y"), "OAI22xp5": (0.324, "CORE", "A1 A2 B1 B2", "Y"),
    "INVx1": (0.162, "CORE", "A", "Y"), "BUFx2": (0.216, "CORE", "A", "Y"), "BUFx4": (0.27, "CORE", "A", "Y"),
    "AO22x1": (0.432, "CORE", "A1 A2 B1 B2", "Y"), "SDFHx1": (1.242, "CORE", "CLK D SE SI", "QN"),
    "TIELOx1": (0.162, "CORE TIELOW", "", "L"), "TIEHIx1": (0.162, "CORE TIEHIGH", "", "H"),
    "ICGx1": (0.918, "CORE", "CLK ENA SE", "GCLK"), "FILLER": (0.054, "CORE SPACER", "", ""),
    "TAPCELL": (0.108, "CORE WELLTAP", "", ""),
}
SPARES = [("nand2_0", "NAND2xp5"), ("nand2_1", "NAND2xp5"), ("nor2_0", "NOR2xp33"), ("nor2_1", "NOR2xp33"),
          ("and2", "AND2x2"), ("or2", "OR2x2"), ("xor2", "XOR2xp5"), ("aoi22", "AOI22xp5"), ("oai22", "OAI22xp5"),
          ("inv_0", "INVx1"), ("inv_1", "INVx1"), ("buf", "BUFx2"), ("ao22", "AO22x1"), ("flop", "SDFHx1"),
          ("tielo", "TIELOx1")]

# Clusters as column, index and lower left corner in um, 20 um apart along the rows
CLUSTERS = [("ct", 0, 10.0), ("ct", 1, 30.0), ("reg", 0, 50.0), ("corr", 0, 70.0), ("stokes", 0, 90.0),
            ("out", 0, 110.0)]
CLUSTER_ROW = 56
TIE_ROW = 81
CLOCK_ROW = 50


def lef():
    lines = ["VERSION 5.8 ;", "SITE asap7sc7p5t", "  CLASS CORE ;", "  SIZE 0.054 BY 0.27 ;", "END asap7sc7p5t"]
    macros = {f"{cell}_ASAP7_75t_L": values for cell, values in CELLS.items()}
    macros["fakeram_256x64"] = (10.0, "BLOCK", "clk", "rd_out")
    for macro, (width, kind, inputs, outputs) in macros.items():
        height = 10.0 if kind == "BLOCK" else 0.27
        lines += [f"MACRO {macro}", f"  CLASS {kind} ;", f"  SIZE {width} BY {height} ;"]
        pins = [(pin, "INPUT", "SIGNAL") for pin in inputs.split()] + \
               [(pin, "OUTPUT", "SIGNAL") for pin in outputs.split()] + [("VDD", "INOUT", "POWER"),
                                                                         ("VSS", "INOUT", "GROUND")]
        for pin, direction, use in pins:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"    USE {use} ;", "    PORT",
                      "      LAYER M1 ;", "        RECT 0 0 0.018 0.018 ;", "    END", f"  END {pin}"]
        lines.append(f"END {macro}")
    return "\n".join(lines + ["END LIBRARY"]) + "\n"


class Layout:
    """A small layout with its clock trees, scan chains, clusters and revision ties."""

    def __init__(self, off_chain=None, revision=0, tie_gap=0):
        self.components = []
        self.nets = {}
        self.chains = {0: [], 1: []}
        self.off_chain = off_chain

        # Place the clock trees of both domains
        self.cell("clkbuf_0_core_clk", "BUFx4", 40.0, CLOCK_ROW, A="core_clk", Y="clknet_0_core_clk")
        for leaf in range(2):
            self.cell(f"clkbuf_leaf_{leaf}_core_clk", "BUFx4", 44.0 + leaf, CLOCK_ROW, A="clknet_0_core_clk",
                      Y=f"clknet_leaf_{leaf}_core_clk")
        self.cell("u_clock_reset.u_ctrl_clk_buf.u_buf", "BUFx4", 48.0, CLOCK_ROW, A="_divided_", Y="_ctrl_buffered_")
        self.cell("u_clock_reset.u_ctrl_clk_mux.u_inv", "INVx1", 49.0, CLOCK_ROW, A="test_mode", Y="_functional_")
        self.cell("u_clock_reset.u_ctrl_clk_mux.u_mux", "AO22x1", 50.0, CLOCK_ROW, A1="_ctrl_buffered_",
                  A2="_functional_", B1="clknet_0_core_clk", B2="test_mode", Y="_021317_")
        self.cell("clkbuf_0__021317_", "BUFx4", 52.0, CLOCK_ROW, A="_021317_", Y="clknet_0__021317_")
        self.cell("clkbuf_leaf_0__021317_", "BUFx4", 54.0, CLOCK_ROW, A="clknet_0__021317_",
                  Y="clknet_leaf_0__021317_")
        self.cell("u_axil_regs.u_gate.u_icg", "ICGx1", 56.0, CLOCK_ROW, CLK="clknet_0__021317_", ENA="_enable_",
                  SE="scan_en_leaf", GCLK="_gated_")
        self.cell("scan_en_root", "BUFx2", 58.0, CLOCK_ROW, A="scan_en", Y="scan_en_trunk")
        self.cell("scan_en_leaf_0", "BUFx2", 60.0, CLOCK_ROW, A="scan_en_trunk", Y="scan_en_leaf")

        # Spread the design's logic along the die
        number = 0
        for row in (23, 40, 75, 89):
            for step in range(30):
                number += 1
                self.cell(f"_{number:06d}_", "INVx1", 1.0 + 4 * step, row, A=f"_n{number}_", Y=f"_n{number + 1}_")

        # Place the clusters, with a design flop before each spare flop in the chains
        core_flops = 0
        for column, index, left in CLUSTERS:
            prefix = f"spare_{column}_{index:02d}_"
            tie = f"{prefix}tie"
            x, row = left, CLUSTER_ROW
            kinds = SPARES + ([("ctrl_flop", "SDFHx1")] if column == "reg" else [])
            for position, (kind, cell) in enumerate(kinds):
                if position == 8:
                    x, row = left, CLUSTER_ROW + 1
                name = prefix + kind
                width, _, inputs, _ = CELLS[cell]
                if kind == "tielo":
                    self.cell(name, cell, x, row, L=tie)
                elif cell == "SDFHx1":
                    ctrl = kind == "ctrl_flop"
                    clock = "clknet_leaf_0__021317_" if ctrl else f"clknet_leaf_{core_flops % 2}_core_clk"
                    design = f"u_axil_regs.ctrl\\[{index}\\]$_DFF_P_" if ctrl else \
                        f"u_image_out.data\\[{core_flops}\\]$_DFF_P_"
                    self.flop(design, x, row - 6, clock, 1 if ctrl else 0)
                    self.flop(name, x, row, clock, 1 if ctrl else 0, data=tie)
                    core_flops += 0 if ctrl else 1
                else:
                    self.cell(name, cell, x, row, **{pin: tie for pin in inputs.split()})
                x += width
        self.flop("u_image_out.data\\[9\\]$_DFF_P_", 100.0, 40, "clknet_leaf_1_core_clk", 0)
        self.flop("u_axil_regs.cfg\\[0\\]$_DFF_P_", 62.0, 50, "_gated_", 1)
        self.flop("u_clock_reset.divider$_DFF_P_", 64.0, 50, "clknet_leaf_1_core_clk", 1)
        self.nets.setdefault("_divided_", []).append(("u_clock_reset.divider$_DFF_P_", "QN"))

        # Place each revision bit's pair, the bit's net on u_high where the revision holds a one
        for bit in range(8):
            x = 40.0 + 2 * bit
            group = f"u_axil_regs.u_metal_revision.g_bit\\[{bit}\\]"
            high = revision >> bit & 1
            net = f"u_axil_regs.metal_bits\\[{bit}\\]"
            self.cell(f"{group}.u_high", "TIEHIx1", x, TIE_ROW, **({"H": net} if high else {}))
            self.cell(f"{group}.u_low", "TIELOx1", x + 0.162 + (tie_gap if bit == 5 else 0), TIE_ROW,
                      **({} if high else {"L": net}))
            self.cell(f"u_axil_regs.read_mux_{bit}", "AO22x1", x + 0.5, TIE_ROW - 1, A1=net)

        # Stitch the chains from scan-in to scan-out, through a hold buffer at each end
        for chain, flops in self.chains.items():
            self.cell(f"hold_in_{chain}", "BUFx2", 2.0 + chain, 60, A=f"scan_in[{chain}]", Y=f"_scan_head_{chain}_")
            previous = f"_scan_head_{chain}_"
            for flop in flops:
                self.nets.setdefault(previous, []).append((flop, "SI"))
                previous = f"_scan_{flop}_"
                self.nets.setdefault(previous, []).append((flop, "QN"))
            self.cell(f"hold_out_{chain}", "BUFx2", 4.0 + chain, 60, A=previous, Y=f"scan_out[{chain}]")
        if off_chain:
            self.nets[f"spare_{off_chain}_tie"].append((f"spare_{off_chain}_flop", "SI"))

        # Add a macro and some fill and taps, which the check leaves out
        self.components.append(("u_ram.u_macro", "fakeram_256x64", 60000, 2700))
        for x in range(0, 20000, 4000):
            self.components.append((f"TAP_{x}", "TAPCELL_ASAP7_75t_L", x, 0))
            self.components.append((f"FILLER_{x}", "FILLER_ASAP7_75t_L", x + 108, 0))

    def cell(self, name, cell, x, row, **pins):
        self.components.append((name, f"{cell}_ASAP7_75t_L", round(x * UNITS), row * ROW_HEIGHT))
        for pin, net in pins.items():
            self.nets.setdefault(net, []).append((name, pin))

    def flop(self, name, x, row, clock, chain, data=None):
        self.cell(name, "SDFHx1", x, row, CLK=clock, SE="scan_en_leaf", **({"D": data} if data else {}))
        if not (self.off_chain and name == f"spare_{self.off_chain}_flop"):
            self.chains[chain].append(name)

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN efi_slice ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
        for row in range(ROWS):
            lines.append(f"ROW ROW_{row} asap7sc7p5t 0 {row * ROW_HEIGHT} {'FS' if row % 2 else 'N'} "
                         f"DO {DIE[0] // SITE} BY 1 STEP {SITE} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y in self.components:
            orientation = "FS" if y // ROW_HEIGHT % 2 else "N"
            lines.append(f"    - {name} {master} + SOURCE TIMING + PLACED ( {x} {y} ) {orientation} ;")
        lines.append("END COMPONENTS")
        ports = sorted(self.ports())
        lines.append(f"PINS {len(ports)} ;")
        for port in ports:
            direction = "OUTPUT" if port.startswith("scan_out") else "INPUT"
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
        lines.append("END PINS")

        # Write the nets, long ones over several lines and some with wiring
        lines.append(f"NETS {len(self.nets)} ;")
        for number, (net, members) in enumerate(sorted(self.nets.items())):
            members = ([("PIN", net)] if net in self.ports() else []) + members
            groups = [f"( {instance} {pin} )" for instance, pin in members]
            text = f"    - {net}"
            for start in range(0, len(groups), 4):
                text += (" " if start == 0 else "\n      ") + " ".join(groups[start:start + 4])
            if number % 3 == 0:
                text += " + USE SIGNAL\n      + ROUTED M2 ( 100 200 ) ( 400 * )\n      NEW M3 ( 400 200 ) ( * 900 ) ;"
            else:
                text += " + USE SIGNAL ;"
            lines.append(text)
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def ports(self):
        return {net for net in self.nets
                if net in ("core_clk", "scan_en", "test_mode") or net.startswith(("scan_in[", "scan_out["))}

    def chain_text(self):
        return "".join(f"{chain} {flop}\n" for chain, flops in self.chains.items() for flop in flops)


def drop_components(pattern):
    """Return an edit that removes the components matching a pattern, their net connections and their count."""
    def edit(text):
        start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
        block = text[start:end]
        names = re.findall(rf"^    - ({pattern}) ", block, re.M)
        assert names, f"no component matches {pattern}"
        block = re.sub(rf"^    - (?:{pattern}) .*\n", "", block, flags=re.M)
        block = re.sub(r"COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(names)} ;",
                       block, count=1)
        rest = re.sub(rf"\( (?:{pattern}) \S+ \) ?", "", text[end:])
        return text[:start] + block + rest
    return edit


def first_cluster(text):
    found = re.search(r"^    - spare_([a-z]+)_(\d\d)_", text, re.M)
    assert found, "the DEF holds no spare cluster"
    return found.group(1), found.group(2)


def drop_cluster(text):
    column, index = first_cluster(text)
    return drop_components(rf"spare_{column}_{index}_\S+")(text)


def drop_tie(side, bit):
    return drop_components(rf"\S*u_metal_revision\S*g_bit\\\[{bit}\\\]\S*u_{side}")


def move_net(instance, pin, net):
    def edit(text):
        start = text.index("\nNETS ")
        nets = text[start:].replace(f" ( {instance} {pin} )", "", 1)
        changed = re.sub(rf"^(    - {re.escape(net)} )", lambda match: f"{match.group(1)}( {instance} {pin} ) ", nets,
                         count=1, flags=re.M)
        assert changed.count(f"( {instance} {pin} )") == 1 and changed != text[start:]
        return text[:start] + changed
    return edit


def cut_inside_nets(text):
    start, end = text.index("\nNETS "), text.index("\nEND NETS")
    return text[:text.index("\n    - ", (start + end) // 2)]


# Name, layout built with these options, change to the DEF, to the chain list, extra options of the check,
# expected fault count and fault texts
# A failing case must fail for its own fault alone.
CASES = [
    ("good layout", {}, None, None, [], 0, []),
    ("one cluster removed", {}, drop_cluster, None, [], 2,
     ["column ct holds 1 clusters, expected 2, missing 00", "design cells have no cluster within 10 um"]),
    ("revision tie cell removed", {}, drop_tie("high", 3), None, [], 1, ["bit 3 has no u_high"]),
    ("spare flop off the chain", {"off_chain": "corr_00"}, None, None, [], 1,
     ["spare_corr_00_flop: SI comes from spare_corr_00_tielo L", "is in no chain of the chain list"]),
    ("spare flop on the root net", {}, move_net("spare_stokes_00_flop", "CLK", "core_clk"), None, [], 1,
     ["spare_stokes_00_flop: CLK is on the core_clk root net core_clk itself"]),
    ("spare flop on the trunk", {}, move_net("spare_out_00_flop", "CLK", "clknet_0_core_clk"), None, [], 1,
     ["spare_out_00_flop: CLK is on net clknet_0_core_clk, which also feeds"]),
    ("control flop on the core tree", {}, move_net("spare_reg_00_ctrl_flop", "CLK", "clknet_leaf_1_core_clk"), None,
     [], 1, ["spare_reg_00_ctrl_flop: CLK traces back to net core_clk from port core_clk, not to the ctrl_clk root"]),
    ("tie pair 1 um apart", {"tie_gap": 1.0}, None, None, [], 1,
     ["the cells are 1.000 um apart, not abutting or one site apart"]),
    ("tie pair one site apart", {"tie_gap": 0.054}, None, None, [], 0, []),
    ("revision 0x24 in the ties", {"revision": 0x24}, None, None, ["--metal-revision", "0x24"], 0, []),
    ("revision 0x24 against 0", {"revision": 0x24}, None, None, [], 1,
     ["the ties hold metal revision 0x24, expected 0x00"]),
    ("gate output connected", {}, move_net("spare_ct_01_nand2_0", "Y", "_n7_"), None, [], 1,
     ["spare_ct_01_nand2_0: output Y drives net _n7_"]),
    ("flop data not tied", {}, move_net("spare_ct_00_flop", "D", "_n3_"), None, [], 1,
     ["spare_ct_00_flop: D is not on the cluster's TIELO"]),
    ("scan enable off its tree", {}, move_net("spare_ct_00_flop", "SE", "test_mode"), None, [], 1,
     ["SE traces back to port test_mode, not through buffers to port scan_en"]),
    ("too few ctrl_clk flops", {}, None, None, ["--ctrl-flop-clusters", "5"], 1,
     ["clusters hold a ctrl_clk flop, fewer than 5"]),
    ("chain list missing", {}, None, lambda text: None, [], 1, ["cannot read the chain list"]),
    ("DEF truncated inside its nets", {}, cut_inside_nets, None, [], 1,
     ["cannot read the DEF", "the file ends inside NETS"]),
]


def run(name, layout, chains, options, count, texts, lefs):
    """Run the check on a DEF and chain list and judge its verdict."""
    print(f"[run] {name}", flush=True)
    command = [sys.executable, str(SCRIPT), "--def", str(layout), "--chains", str(chains), *options]
    command += [argument for path in lefs for argument in ("--lef", str(path))]
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    lines = output.strip().splitlines()
    closing = lines[-1] if lines else ""
    faults = [line for line in lines if line.startswith("spares: fault: ")]
    if count is None:
        expected_closing = "spares: FAIL ("
    else:
        expected_closing = f"spares: FAIL ({count} faults" if count else "spares: PASS ("
    missing = [text for text in texts if not any(text in fault for fault in faults)]
    if result.returncode == (0 if count == 0 else 1) and closing.startswith(expected_closing) and not missing:
        shown = "; ".join(fault.removeprefix("spares: fault: ") for fault in faults) or closing
        print(f"[pass] {name}: exit {result.returncode} in {time.time() - started:.1f} s, {shown}", flush=True)
        return True
    print(output)
    print(f"[fail] {name}: exit {result.returncode}, closing '{closing}', expected '{expected_closing}'"
          + (f", not found: {missing}" if missing else ""), flush=True)
    return False


def built_cases(folder):
    """Write the built layout's cases and yield the arguments of each run."""
    library = folder / "cells.lef"
    library.write_text(lef())
    for name, build, layout_change, chain_change, options, count, texts in CASES:
        case = folder / re.sub(r"\W+", "_", name)
        case.mkdir()
        layout = Layout(**build)
        text = layout.text()
        (case / "efi_slice.def").write_text(layout_change(text) if layout_change else text)
        chains = chain_change(layout.chain_text()) if chain_change else layout.chain_text()
        if chains is not None:
            (case / "chains.txt").write_text(chains)
        yield (name, case / "efi_slice.def", case / "chains.txt",
               ["--expected", EXPECTED, "--ctrl-flop-clusters", "1", *options], count, texts, [library])


def given_cases(folder, layout, chains, options):
    """Run a given layout as it is, and write copies of it with one cluster and one revision tie cell removed."""
    yield f"given layout {layout}", layout, chains, options, 0, [], []
    text = layout.read_text()
    column, index = first_cluster(text)
    for name, change, expected in (
            (f"given layout without cluster spare_{column}_{index}", drop_cluster, [f"column {column} holds "]),
            ("given layout without bit 0's u_low", drop_tie("low", 0), ["bit 0 has no u_low"])):
        path = folder / (re.sub(r"\W+", "_", name) + ".def")
        path.write_text(change(text))
        yield name, path, chains, options, None, expected, []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", type=pathlib.Path,
                        help="final DEF of Release 2.2 to cut a cluster and a revision tie cell out of")
    parser.add_argument("--chains", type=pathlib.Path, help="chain list of that layout")
    parser.add_argument("--expected", help="cluster counts of that layout, if not the check's default")
    parser.add_argument("--given-only", action="store_true", help="run the cases of --def alone")
    args = parser.parse_args()
    if args.layout and not args.chains:
        parser.error("--def needs --chains")

    passed = failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        try:
            cases = [] if args.given_only else list(built_cases(folder))
            if args.layout:
                print(f"[run] cutting copies of {args.layout}", flush=True)
                options = ["--expected", args.expected] if args.expected else []
                cases += list(given_cases(folder, args.layout, args.chains, options))
        except (OSError, AssertionError, ValueError) as error:
            print(f"[fail] the cases could not be written: {error}", flush=True)
            print(f"0 passed, 1 failed", flush=True)
            return 1
        for case in cases:
            try:
                good = run(*case)
            except Exception as error:
                print(f"[fail] {case[0]}: the case could not be run: {error!r}", flush=True)
                good = False
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
