#!/usr/bin/env python3
"""GDS read-back check on a small layout and its faulty copies"""

import pathlib
import subprocess
import sys
import tempfile

try:
    import klayout.db as pya
except ImportError:
    import pya

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
SCRIPT = ROOT / "scripts" / "gds_readback.py"

TECHNOLOGY = """<?xml version="1.0" encoding="utf-8"?>
<technology>
 <name>small</name>
 <dbu>0.00025</dbu>
 <layer-properties_file>small.lyp</layer-properties_file>
 <reader-options>
  <lefdef>
   <layer-map>layer_map('M1 : 19/0';'BOUNDARY : 100/0';'DIEAREA : 235/0')</layer-map>
   <cell-outline-layer>DIEAREA</cell-outline-layer>
  </lefdef>
 </reader-options>
</technology>
"""

PROPERTIES = """<?xml version="1.0" encoding="utf-8"?>
<layer-properties>
 <properties><source>1/0@1</source></properties>
 <properties><source>2/0@1</source></properties>
</layer-properties>
"""

DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
PROPERTYDEFINITIONS
    DESIGN release STRING ;
END PROPERTYDEFINITIONS
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 core 0 0 N DO 20 BY 1 STEP 1000 0 ;
COMPONENTS 7 ;
    - inv_0 INV_A + PLACED ( 1000 1000 ) N ;
    - inv_1 INV_A + PLACED ( 2000 1000 ) N ;
    - inv_2 INV_A + PLACED ( 3000 1000 ) N ;
    - nand_0 NAND_B
      + SOURCE NETLIST + PLACED ( 4000 1000 ) FS ;
    - tap_0 TAP_C + SOURCE DIST + FIXED ( 5000 1000 ) N ;
    - ram_0 RAM_M + FIXED ( 8000 2000 ) N ;
    - ram_1 RAM_M + FIXED ( 14000 2000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
"""

DIE = pya.Box(0, 0, 80000, 40000)


def build_layout(change=None):
    """Draw the layout that the DEF describes, in the kit's database unit, then apply a change."""
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("small")
    die = layout.layer(235, 0)
    boundary = layout.layer(100, 0)
    metal = layout.layer(19, 0)
    well = layout.layer(1, 0)
    fin = layout.layer(2, 0)

    # Draw the cells
    cells = {}
    for name, width in (("INV_A", 864), ("NAND_B", 1296), ("TAP_C", 432)):
        cell = layout.create_cell(name)
        cell.shapes(boundary).insert(pya.Box(0, 0, width, 1080))
        cell.shapes(well).insert(pya.Box(0, 540, width, 1080))
        cell.shapes(fin).insert(pya.Box(0, 100, width, 120))
        cell.shapes(metal).insert(pya.Box(100, 200, 172, 880))
        cells[name] = cell
    cells["RAM_M"] = layout.create_cell("RAM_M")
    via = layout.create_cell("VIA_VIA12")
    via.shapes(metal).insert(pya.Box(-36, -36, 36, 36))

    # Place them as the DEF does, with the inverters as one array
    top.shapes(die).insert(DIE)
    top.insert(pya.CellInstArray(cells["INV_A"].cell_index(), pya.Trans(4000, 4000),
                                 pya.Vector(4000, 0), pya.Vector(0, 0), 3, 1))
    top.insert(pya.CellInstArray(cells["NAND_B"].cell_index(), pya.Trans(pya.Trans.M0, 16000, 5080)))
    top.insert(pya.CellInstArray(cells["TAP_C"].cell_index(), pya.Trans(20000, 4000)))
    for x in (32000, 56000):
        top.insert(pya.CellInstArray(cells["RAM_M"].cell_index(), pya.Trans(x, 8000)))
    top.insert(pya.CellInstArray(via.cell_index(), pya.Trans(4200, 4500)))
    if change:
        change(layout, top)
    return layout


def remove_macro(layout, top):
    ram = layout.cell("RAM_M").cell_index()
    instance = next(instance for instance in top.each_inst() if instance.cell_index == ram)
    top.erase(instance)


def rename_top(layout, top):
    top.name = "small_r1"


def add_top(layout, top):
    layout.create_cell("stray").shapes(layout.layer(19, 0)).insert(pya.Box(0, 0, 100, 100))


def widen_die(layout, top):
    top.shapes(layout.layer(235, 0)).clear()
    top.shapes(layout.layer(235, 0)).insert(pya.Box(0, 0, 80008, 40000))


def nudge_die(layout, top):
    top.shapes(layout.layer(235, 0)).clear()
    top.shapes(layout.layer(235, 0)).insert(pya.Box(0, 0, 80001, 40000))


def foreign_layer(layout, top):
    layout.cell("INV_A").shapes(layout.layer(63, 0)).insert(pya.Box(0, 0, 100, 100))


def extra_master(layout, top):
    buffer = layout.create_cell("BUF_D")
    buffer.shapes(layout.layer(19, 0)).insert(pya.Box(0, 0, 100, 100))
    top.insert(pya.CellInstArray(buffer.cell_index(), pya.Trans(24000, 4000)))


# Name, change to the GDS, DEF text, expected top, exit code and text
# A failing case must fail for its own fault alone.
CASES = [
    ("good pair", None, DEF, "small", 0, "PASS (top small, die 20 x 10 um, 7 placements of 4 masters"),
    ("die off by one database unit", nudge_die, DEF, "small", 0, "PASS"),
    ("top renamed for a release", rename_top, DEF, "small_r1", 0, "PASS (top small_r1"),
    ("macro reference removed", remove_macro, DEF, "small", 1,
     "master RAM_M is placed 2 times in the DEF and 1 in the GDS"),
    ("wrong top name", rename_top, DEF, "small", 1, "the top cell is small_r1, expected small"),
    ("second top cell", add_top, DEF, "small", 1, "the GDS has 2 top cells"),
    ("wrong die box", widen_die, DEF, "small", 1, "the die differs from the DEF DIEAREA"),
    ("layer outside the map", foreign_layer, DEF, "small", 1, "layer 63/0 is not in the layer map"),
    ("master not in the DEF", extra_master, DEF, "small", 1, "small calls BUF_D 1 times, and the DEF places no BUF_D"),
    ("DEF missing a component", None, DEF.replace("COMPONENTS 7", "COMPONENTS 8"), "small", 1,
     "DEF declares 8 components and holds 7"),
    ("unreadable GDS", "missing", DEF, "small", 1, "cannot read"),
]


def run(folder, name, change, def_text, top, code, text):
    print(f"[run] {name}", flush=True)
    case = folder / name.replace(" ", "_")
    case.mkdir()
    (case / "small.def").write_text(def_text)
    gds = case / "small.gds"
    if change != "missing":
        build_layout(change).write(str(gds))
    command = [sys.executable, str(SCRIPT), "--gds", str(gds), "--def", str(case / "small.def"), "--top", top,
               "--layer-map", str(folder / "small.lyt"), "--macros", "RAM_*"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    if code:
        text = f"fault: {text}"
    closing = output.strip().splitlines()[-1] if output.strip() else ""
    if result.returncode == code and text in output and (not code or closing.endswith("FAIL (1 faults)")):
        print(f"[pass] {name}: exit {result.returncode}, found '{text}'", flush=True)
        return True
    print(output)
    print(f"[fail] {name}: exit {result.returncode} (expected {code}), '{text}' "
          f"{'found' if text in output else 'not found'}", flush=True)
    return False


def main():
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as name:
        folder = pathlib.Path(name)
        (folder / "small.lyt").write_text(TECHNOLOGY)
        (folder / "small.lyp").write_text(PROPERTIES)
        for case in CASES:
            if run(folder, *case):
                passed += 1
            else:
                failed += 1
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
