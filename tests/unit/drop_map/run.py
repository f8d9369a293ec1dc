#!/usr/bin/env python3
"""Drop map on a small layout and its faulty copies"""

import pathlib
import struct
import subprocess
import sys
import tempfile
import zlib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SCRIPT = ROOT / "scripts" / "drop_map.py"

LEF = """VERSION 5.7 ;
MACRO fakeram_s
  CLASS BLOCK ;
  SIZE 10.000 BY 5.000 ;
END fakeram_s
END LIBRARY
"""

ROWS = "".join(f"ROW ROW_{index}_{part} core {x} {1000 + 270 * index} {'FS' if index % 2 == 0 else 'N'} "
               f"DO {count} BY 1 STEP 100 0 ;\n"
               for index in range(4) for part, x, count in ((1, 1000, 90), (2, 22000, 170)))

DEF = f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
{ROWS}TRACKS X 9 DO 100 STEP 36 LAYER M2 ;
VIAS 2 ;
    - VIA23_S + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( -9 -9 ) ( 9 9 ) ;
    - via5_6_S + VIARULE M6_M5 + CUTSIZE 24 288 + LAYERS M5 V5 M6 + CUTSPACING 34 34 + ROWCOL 1 2 ;
END VIAS
COMPONENTS 9 ;
    - inv_a INV_S + PLACED ( 8900 1000 ) FS ;
    - inv_b INV_S + PLACED ( 7900 1000 ) FS ;
    - inv_c INV_S + PLACED ( 6900 1270 ) N ;
    - inv_d INV_S
      + SOURCE NETLIST + PLACED ( 5900 1000 ) FS ;
    - inv_e INV_S + PLACED ( 38400 1540 ) FS ;
    - inv_f INV_S + PLACED ( 24900 1810 ) N ;
    - inv_g INV_S + PLACED ( 2900 1810 ) N ;
    - ram_0 fakeram_s + FIXED ( 11000 1000 ) N ;
    - tap_0 TAP_S + SOURCE DIST + FIXED ( 1000 1000 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 10000 1000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 10000 1000 )
      NEW M5 120 + SHAPE STRIPE ( 5000 500 ) ( 5000 19000 )
      NEW M5 120 + SHAPE STRIPE ( 1500 500 ) ( 1500 19000 )
      NEW M6 288 + SHAPE STRIPE ( 1000 10000 ) ( 39000 10000 )
      NEW M2 0 + SHAPE STRIPE ( 5000 1000 ) VIA23_S
      NEW M2 0 + SHAPE STRIPE ( 1500 1000 ) VIA23_S
      NEW M2 0 + SHAPE STRIPE ( 5000 1540 ) VIA23_S
      NEW M5 0 + SHAPE STRIPE ( 5000 10000 ) via5_6_S
    ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1270 ) ( 10000 1270 )
      NEW M5 120 + SHAPE STRIPE ( 30000 500 ) ( 30000 19000 )
      NEW M2 0 + SHAPE STRIPE ( 30000 1270 ) VIA23_S
    ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
"""

HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage\n"

# Drops of 11.0 (twice at one place), 10.1, 9.9, 9.5, 9.6, 8.5 and 2.0 mV
VDD = HEADER + """inv_a,VDD,M1,9.0000,1.0000,0.689000
inv_a,VDD,M2,9.0000,1.0000,0.689500
inv_b,VDD,M1,8.0000,1.0000,0.689900
inv_c,VDD,M1,7.0000,1.2700,0.690100
inv_d,VDD,M1,6.0000,1.0000,0.690500
inv_e,VDD,M1,38.5000,1.5400,0.690400
inv_f,VDD,M1,25.0000,1.8100,0.691500
inv_g,VDD,M1,3.0000,1.8100,0.698000
"""

VSS = HEADER + """inv_a,VSS,M1,9.0000,1.2700,0.012500
inv_g,VSS,M1,3.0000,1.8100,0.001000
"""


def good(files):
    pass


def remove_vss(files):
    del files["ir/VSS.voltage.csv"]


def empty_vdd(files):
    files["ir/VDD.voltage.csv"] = ""


def header_only(files):
    files["ir/VDD.voltage.csv"] = HEADER


def no_voltage_column(files):
    files["ir/VDD.voltage.csv"] = "\n".join(line.rsplit(",", 1)[0] for line in VDD.splitlines()) + "\n"


def bad_number(files):
    files["ir/VDD.voltage.csv"] = VDD.replace("0.690100", "0.69O100")


def remove_def(files):
    del files["small.def"]


def bad_placement(files):
    files["small.def"] = DEF.replace("( 7900 1000 )", "( 7900 1O00 )")


def no_vss_net(files):
    text = DEF.replace("SPECIALNETS 2", "SPECIALNETS 1")
    files["small.def"] = text.split("    - VSS")[0] + "END SPECIALNETS\nEND DESIGN\n"


def stranger(files):
    files["ir/VDD.voltage.csv"] = VDD + "inv_z,VDD,M1,4.0000,1.0000,0.699000\n"


def no_macro_size(files):
    files["macros.lef"] = LEF.replace("fakeram_s", "fakeram_t")


# Name, change to the inputs, exit code and text in the output
CASES = [
    ("good inputs", good, 0, "drop_map: done"),
    ("missing VSS file", remove_vss, 1, "VSS.voltage.csv: no such file"),
    ("empty VDD file", empty_vdd, 1, "VDD.voltage.csv: the file is empty"),
    ("VDD file with a header only", header_only, 1, "the file has a header and no nodes"),
    ("VDD file without its Voltage column", no_voltage_column, 1, "the header lacks the column(s) Voltage"),
    ("unreadable voltage", bad_number, 1, "VDD.voltage.csv line 5: cannot read '0.69O100' as a number"),
    ("missing DEF", remove_def, 1, "small.def: no such file"),
    ("unreadable placement", bad_placement, 1, "cannot read '1O00' as a number"),
    ("DEF without the VSS net", no_vss_net, 1, "SPECIALNETS holds no net VSS"),
    ("node of a cell not in the DEF", stranger, 1, "1 instances of the VDD voltage file are not DEF components"),
    ("macro without a LEF size", no_macro_size, 1, "no LEF file gives the SIZE of fakeram_s"),
]

# Lines of the good report, as words
EXPECTED = [
    ("VDD counts", ["VDD", "8", "8.89", "11.00", "7", "6", "3", "4"]),
    ("VSS counts", ["VSS", "2", "6.75", "12.50", "1", "1", "1", "1"]),
    ("worst VDD node", ["1", "11.00", "(9.00,", "1.00)", "inv_a", "INV_S", "ROW_0_1", "1.00", "1.00-10.00", "1.00",
                        "E,", "halo", "of", "ram_0", "(1.00", "um", "gap)"]),
    ("second VDD node", ["2", "10.10", "(8.00,", "1.00)", "inv_b"]),
    ("distances of the worst VDD node", ["1", "4.00", "9.00", "-", "-", "-", "4.00", "4.00", "9.85"]),
    ("first VDD cluster", ["1", "(7.50,", "1.07)", "4", "11.00", "inv_a", "(10.00,", "1.00)", "E", "end,", "halo",
                           "of", "ram_0", "(1.00", "um", "gap)", "1.00"]),
    ("second VDD cluster", ["2", "(38.50,", "1.54)", "1", "9.60", "inv_e"]),
]


def check_good(case):
    """Return the faults found in the report and pictures of the good case."""
    faults = []
    report = (case / "report.txt").read_text()
    words = [line.split()[:len(expected)] for line in report.splitlines() for _, expected in EXPECTED]
    for name, expected in EXPECTED:
        if expected not in words:
            faults.append(f"{name}: no line starts with '{' '.join(expected)}'")
    if not report.startswith("drop_map.py: static drop of the test layout"):
        faults.append("the first line does not name the script and the run")
    for text in ("VDD hotspot clusters: 5 nodes over 9 mV", "in 2 clusters", "core edge",
                 "via whose lower layer is M2"):
        if text not in report:
            faults.append(f"the report lacks '{text}'")
    cluster = next((line for line in report.splitlines() if line.split()[:2] == ["2", "(38.50,"]), "")
    if cluster.split()[-3:] != ["core", "edge", "0.50"]:
        faults.append(f"the second cluster is not 0.50 um from the core edge: '{cluster.strip()}'")
    for name in ("worst.png", "overview.png"):
        data = (case / name).read_bytes()
        if data[:8] != b"\x89PNG\r\n\x1a\n":
            faults.append(f"{name} is not a PNG")
            continue
        width, height = struct.unpack(">II", data[16:24])
        start = data.index(b"IDAT") + 4
        length = struct.unpack(">I", data[start - 8:start - 4])[0]
        if len(zlib.decompress(data[start:start + length])) != height * (3 * width + 1):
            faults.append(f"{name}: the image data does not match {width} x {height} pixels")
    return faults


def run(folder, name, change, code, text):
    print(f"[run] {name}", flush=True)
    case = folder / name.replace(" ", "_")
    files = {"small.def": DEF, "macros.lef": LEF, "ir/VDD.voltage.csv": VDD, "ir/VSS.voltage.csv": VSS}
    change(files)
    for path, content in files.items():
        (case / path).parent.mkdir(parents=True, exist_ok=True)
        (case / path).write_text(content)
    command = [sys.executable, str(SCRIPT), "--ir", str(case / "ir"), "--def", str(case / "small.def"),
               "--lef", str(case / "macros.lef"), "--out-report", str(case / "report.txt"),
               "--out-picture", str(case / "worst.png"), "--out-overview", str(case / "overview.png"),
               "--label", "the test layout", "--scale", "20", "--overview-scale", "10"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    faults = []
    if result.returncode != code:
        faults.append(f"exit {result.returncode}, expected {code}")
    if text not in output:
        faults.append(f"'{text}' not in the output")
    if code and "Traceback" in output:
        faults.append("the script crashed")
    if code and (case / "report.txt").exists():
        faults.append("a report was written for bad inputs")
    if not code and not faults:
        faults += check_good(case)
    if not faults:
        print(f"[pass] {name}: exit {result.returncode}, found '{text}'", flush=True)
        return True
    print(output)
    for fault in faults:
        print(f"[fail] {name}: {fault}", flush=True)
    return False


def main():
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        for case in CASES:
            if run(folder, *case):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
