#!/usr/bin/env python3
"""Hand-off name, copy and GDS read-back checks on small views and their faulty copies"""

import contextlib
import io
import pathlib
import sys
import tempfile
import traceback

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from handoff_check import check_copies, check_names, judge_readback  # noqa: E402

SIGNED_OFF_NAME = "blk"
RELEASE_NAME = "blk_r2"
CORNERS = ("SS", "FF")
MODES = ("func", "shift")

NETLIST = """module blk (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 DFFHQNx1_ASAP7_75t_R data_reg (.CLK(clk),
    .D(data_in),
    .QN(data_out));
endmodule
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 2 ;
    - data_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
"""


def views(name):
    """Return the hand-off views of cell 'name', with the DEF and netlist renamed as the flow does."""
    netlist = NETLIST.replace(f"module {SIGNED_OFF_NAME} (", f"module {name} (", 1)
    layout = DEF.replace(f"DESIGN {SIGNED_OFF_NAME} ;\n", f"DESIGN {name} ;\n", 1)
    files = {
        f"{name}.v": netlist,
        f"{name}.def": layout,
        f"{name}.lef": f"VERSION 5.8 ;\n\nMACRO {name}\n  CLASS BLOCK ;\n  SIZE 20 BY 10 ;\nEND {name}\n\nEND LIBRARY\n",
    }
    for corner in CORNERS:
        files[f"{name}_{corner}.lib"] = (f"library ({name}_{corner}) {{\n  time_unit : \"1ps\" ;\n"
                                         f"  cell (\"{name}\") {{\n    area : 200 ;\n  }}\n}}\n")
        files[f"{name}_{corner}.spef"] = (f"*SPEF \"ieee 1481-1999\"\n*DESIGN \"{name}\"\n*DATE \"\"\n"
                                          f"*T_UNIT 1 PS\n*C_UNIT 1 FF\n")
        for mode in MODES:
            files[f"{name}_{mode}_{corner}.sdc"] = (f"# {mode} at {corner}\ncurrent_design {name}\n"
                                                    f"create_clock -name core_clk -period 1000 [get_ports clk]\n")
    return files


def replace(view, old, new):
    def change(files):
        assert old in files[view], f"'{old}' is not in {view}"
        files[view] = files[view].replace(old, new)
    return change


def drop_line(view, index):
    def change(files):
        lines = files[view].splitlines(keepends=True)
        del lines[index]
        files[view] = "".join(lines)
    return change


def add(view, text):
    """Return a change that adds a file to the views."""
    def change(files):
        files[view] = text
    return change


def remove(view):
    def change(files):
        del files[view]
    return change


# Name, cell name of the release, change to its views, files that must each draw one fault
VIEW_CASES = [
    ("good renamed set", RELEASE_NAME, None, []),
    ("good set under the signed-off name", SIGNED_OFF_NAME, None, []),
    ("Liberty view with the old cell", RELEASE_NAME, replace("blk_r2_FF.lib", 'cell ("blk_r2")', 'cell ("blk")'),
     ["blk_r2_FF.lib"]),
    ("SPEF of another design", RELEASE_NAME, replace("blk_r2_SS.spef", '*DESIGN "blk_r2"', '*DESIGN "fft"'),
     ["blk_r2_SS.spef"]),
    ("SDC without current_design", RELEASE_NAME, replace("blk_r2_shift_FF.sdc", "current_design blk_r2\n", ""),
     ["blk_r2_shift_FF.sdc"]),
    ("missing LEF", RELEASE_NAME, remove("blk_r2.lef"), ["blk_r2.lef"]),
    ("DEF with a second changed line", RELEASE_NAME,
     replace("blk_r2.def", "PLACED ( 1000 1080 )", "PLACED ( 1054 1080 )"), ["blk_r2.def"]),
    ("netlist missing a middle line", RELEASE_NAME, drop_line("blk_r2.v", 5), ["blk_r2.v"]),
    ("netlist missing its last line", RELEASE_NAME, drop_line("blk_r2.v", -1), ["blk_r2.v"]),
    ("netlist missing its last line, same name", SIGNED_OFF_NAME, drop_line("blk.v", -1), ["blk.v"]),
    ("DEF extended by one line, same name", SIGNED_OFF_NAME, replace("blk.def", "END DESIGN\n", "END DESIGN\n\n"),
     ["blk.def"]),
    # The DEF's own name check also sees the old name, so this view draws two faults.
    ("DEF copied without renaming", RELEASE_NAME, replace("blk_r2.def", "DESIGN blk_r2 ;", "DESIGN blk ;"),
     ["blk_r2.def", "blk_r2.def"]),
    ("netlist name line with a changed port", RELEASE_NAME,
     replace("blk_r2.v", "module blk_r2 (clk,", "module blk_r2 (scan_clk,"), ["blk_r2.v"]),
    ("pin order without the cell name", RELEASE_NAME, add("pin_order.csv", "index,edge,pin\n"), ["pin_order.csv"]),
    ("grade under the signed-off name", RELEASE_NAME, add("blk_grade.tcl", "set_timing_derate 1.0\n"),
     ["blk_grade.tcl"]),
]

PASS_LINE = "gds_readback: PASS (top blk_r2, die 20 x 10 um, 2 placements of 2 masters, every layer in the layer map)"

# Name, log text (None for no log), files that must each draw one fault
# A failing log breaks exactly one of the two rules, so each rule is seen to fail on its own.
READBACK_CASES = [
    ("passing read-back", f"gds_readback: reading blk_r2.gds\ngds_readback: finished in 1 s\n{PASS_LINE}\nexit 0\n",
     []),
    ("read-back that exited 1 after its pass line", f"{PASS_LINE}\nTraceback (most recent call last):\n"
     f"MemoryError\nexit 1\n", ["gds_readback.log"]),
    ("read-back without its pass line", "gds_readback: reading blk_r2.gds\ngds_readback: finished in 1 s\nexit 0\n",
     ["gds_readback.log"]),
    ("missing read-back log", None, ["gds_readback.log"]),
]


def judge(name, action, expected):
    """Run one check quietly and compare the files that its faults name with the expected ones."""
    faults = []
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            action(faults)
    except Exception:
        print(output.getvalue() + traceback.format_exc(), end="")
        print(f"[fail] {name}: the check crashed", flush=True)
        return False
    named = sorted(fault.split(" ", 1)[0] for fault in faults)
    if named == sorted(expected):
        shown = "; ".join(faults) if faults else "no fault"
        print(f"[pass] {name}: {len(faults)} faults ({shown})", flush=True)
        return True
    print(output.getvalue(), end="")
    for fault in faults:
        print(f"  fault: {fault}")
    print(f"[fail] {name}: {len(faults)} faults naming {named or 'nothing'}, expected {len(expected)} "
          f"naming {sorted(expected) or 'nothing'}", flush=True)
    return False


def run_views(folder, name, design, change, expected):
    print(f"[run] {name}", flush=True)
    case = folder / name.replace(" ", "_").replace(",", "")
    handoff, signed_off = case / "handoff", case / "final"
    handoff.mkdir(parents=True)
    signed_off.mkdir()
    (signed_off / f"{SIGNED_OFF_NAME}.v").write_text(NETLIST)
    (signed_off / f"{SIGNED_OFF_NAME}.def").write_text(DEF)
    files = views(design)
    if change:
        change(files)
    for view, text in files.items():
        (handoff / view).write_text(text)

    def action(faults):
        check_names(handoff, design, CORNERS, MODES, faults)
        check_copies(handoff, design, signed_off, SIGNED_OFF_NAME, faults)
    return judge(name, action, expected)


def run_readback(folder, name, text, expected):
    print(f"[run] {name}", flush=True)
    case = folder / name.replace(" ", "_")
    case.mkdir()
    log = case / "gds_readback.log"
    if text is not None:
        log.write_text(text)
    return judge(name, lambda faults: judge_readback(log, faults), expected)


def main():
    results = []
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        results += [run_views(folder, *case) for case in VIEW_CASES]
        results += [run_readback(folder, *case) for case in READBACK_CASES]
    passed = results.count(True)
    failed = results.count(False)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
