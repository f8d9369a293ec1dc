# ECO 1 on the Release 1.0 layout: CLIP only from accumulated frames
include = "signoff/efi_slice_eco1.limits.toml"
design = "eco/design.json"
patience = 3

[files]
synth = "build/efi_slice_eco1/synth/efi_slice.v"
def = "build/efi_slice_eco1/final/efi_slice.def"
gds = "build/efi_slice_eco1/final/efi_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan capture runs at the shift clock's rate
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Reset release, budget of the slice's own choosing
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.357]

# Scan ports carry nothing in mission mode but keep a budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

# Tester budgets in the test modes, 30% of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words on 4-byte addresses, so the byte offset within a word is ignored (Interface, section Registers: address bits [1:0] are ignored)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties the chain outputs low"

# Bump pads over the slice feed each rail, written by scripts/bump_sources.py from the final layout
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
sources.VDD = [["M9", 27.919, 25.135], ["M9", 27.919, 31.135], ["M9", 27.919, 37.135], ["M9", 27.919, 65.135], ["M9", 27.919, 71.135], ["M9", 27.919, 77.135], ["M9", 27.919, 105.135], ["M9", 27.919, 111.135], ["M9", 27.919, 117.135], ["M9", 27.919, 145.135], ["M9", 27.919, 151.135], ["M9", 27.919, 157.135], ["M9", 35.919, 25.135], ["M9", 35.919, 31.135], ["M9", 35.919, 37.135], ["M9", 35.919, 65.135], ["M9", 35.919, 71.135], ["M9", 35.919, 77.135], ["M9", 35.919, 105.135], ["M9", 35.919, 111.135], ["M9", 35.919, 117.135], ["M9", 35.919, 145.135], ["M9", 35.919, 151.135], ["M9", 35.919, 157.135], ["M9", 67.919, 25.135], ["M9", 67.919, 31.135], ["M9", 67.919, 37.135], ["M9", 67.919, 65.135], ["M9", 67.919, 71.135], ["M9", 67.919, 77.135], ["M9", 67.919, 105.135], ["M9", 67.919, 111.135], ["M9", 67.919, 117.135], ["M9", 67.919, 145.135], ["M9", 67.919, 151.135], ["M9", 67.919, 157.135], ["M9", 75.919, 25.135], ["M9", 75.919, 31.135], ["M9", 75.919, 37.135], ["M9", 75.919, 65.135], ["M9", 75.919, 71.135], ["M9", 75.919, 77.135], ["M9", 75.919, 105.135], ["M9", 75.919, 111.135], ["M9", 75.919, 117.135], ["M9", 75.919, 145.135], ["M9", 75.919, 151.135], ["M9", 75.919, 157.135], ["M9", 107.919, 25.135], ["M9", 107.919, 31.135], ["M9", 107.919, 37.135], ["M9", 107.919, 65.135], ["M9", 107.919, 71.135], ["M9", 107.919, 77.135], ["M9", 107.919, 105.135], ["M9", 107.919, 111.135], ["M9", 107.919, 117.135], ["M9", 107.919, 145.135], ["M9", 107.919, 151.135], ["M9", 107.919, 157.135], ["M9", 115.919, 25.135], ["M9", 115.919, 31.135], ["M9", 115.919, 37.135], ["M9", 115.919, 65.135], ["M9", 115.919, 71.135], ["M9", 115.919, 77.135], ["M9", 115.919, 105.135], ["M9", 115.919, 111.135], ["M9", 115.919, 117.135], ["M9", 115.919, 145.135], ["M9", 115.919, 151.135], ["M9", 115.919, 157.135], ["M9", 147.919, 25.135], ["M9", 147.919, 31.135], ["M9", 147.919, 37.135], ["M9", 147.919, 65.135], ["M9", 147.919, 71.135], ["M9", 147.919, 77.135], ["M9", 147.919, 105.135], ["M9", 147.919, 111.135], ["M9", 147.919, 117.135], ["M9", 147.919, 145.135], ["M9", 147.919, 151.135], ["M9", 147.919, 157.135], ["M9", 155.919, 25.135], ["M9", 155.919, 31.135], ["M9", 155.919, 37.135], ["M9", 155.919, 65.135], ["M9", 155.919, 71.135], ["M9", 155.919, 77.135], ["M9", 155.919, 105.135], ["M9", 155.919, 111.135], ["M9", 155.919, 117.135], ["M9", 155.919, 145.135], ["M9", 155.919, 151.135], ["M9", 155.919, 157.135], ["M9", 187.919, 25.135], ["M9", 187.919, 31.135], ["M9", 187.919, 37.135], ["M9", 187.919, 65.135], ["M9", 187.919, 71.135], ["M9", 187.919, 77.135], ["M9", 187.919, 105.135], ["M9", 187.919, 111.135], ["M9", 187.919, 117.135], ["M9", 187.919, 145.135], ["M9", 187.919, 151.135], ["M9", 187.919, 157.135], ["M9", 195.919, 25.135], ["M9", 195.919, 31.135], ["M9", 195.919, 37.135], ["M9", 195.919, 65.135], ["M9", 195.919, 71.135], ["M9", 195.919, 77.135], ["M9", 195.919, 105.135], ["M9", 195.919, 111.135], ["M9", 195.919, 117.135], ["M9", 195.919, 145.135], ["M9", 195.919, 151.135], ["M9", 195.919, 157.135], ["M9", 227.919, 25.135], ["M9", 227.919, 31.135], ["M9", 227.919, 37.135], ["M9", 227.919, 65.135], ["M9", 227.919, 71.135], ["M9", 227.919, 77.135], ["M9", 227.919, 105.135], ["M9", 227.919, 111.135], ["M9", 227.919, 117.135], ["M9", 227.919, 145.135], ["M9", 227.919, 151.135], ["M9", 227.919, 157.135], ["M9", 235.919, 25.135], ["M9", 235.919, 31.135], ["M9", 235.919, 37.135], ["M9", 235.919, 65.135], ["M9", 235.919, 71.135], ["M9", 235.919, 77.135], ["M9", 235.919, 105.135], ["M9", 235.919, 111.135], ["M9", 235.919, 117.135], ["M9", 235.919, 145.135], ["M9", 235.919, 151.135], ["M9", 235.919, 157.135], ["M9", 267.919, 25.135], ["M9", 267.919, 31.135], ["M9", 267.919, 37.135], ["M9", 267.919, 65.135], ["M9", 267.919, 71.135], ["M9", 267.919, 77.135], ["M9", 267.919, 105.135], ["M9", 267.919, 111.135], ["M9", 267.919, 117.135], ["M9", 267.919, 145.135], ["M9", 267.919, 151.135], ["M9", 267.919, 157.135], ["M9", 275.919, 25.135], ["M9", 275.919, 31.135], ["M9", 275.919, 37.135], ["M9", 275.919, 65.135], ["M9", 275.919, 71.135], ["M9", 275.919, 77.135], ["M9", 275.919, 105.135], ["M9", 275.919, 111.135], ["M9", 275.919, 117.135], ["M9", 275.919, 145.135], ["M9", 275.919, 151.135], ["M9", 275.919, 157.135], ["M9", 307.919, 25.135], ["M9", 307.919, 31.135], ["M9", 307.919, 37.135], ["M9", 307.919, 65.135], ["M9", 307.919, 71.135], ["M9", 307.919, 77.135], ["M9", 307.919, 105.135], ["M9", 307.919, 111.135], ["M9", 307.919, 117.135], ["M9", 307.919, 145.135], ["M9", 307.919, 151.135], ["M9", 307.919, 157.135], ["M9", 315.919, 25.135], ["M9", 315.919, 31.135], ["M9", 315.919, 37.135], ["M9", 315.919, 65.135], ["M9", 315.919, 71.135], ["M9", 315.919, 77.135], ["M9", 315.919, 105.135], ["M9", 315.919, 111.135], ["M9", 315.919, 117.135], ["M9", 315.919, 145.135], ["M9", 315.919, 151.135], ["M9", 315.919, 157.135]]
sources.VSS = [["M9", 7.919, 5.135], ["M9", 7.919, 11.135], ["M9", 7.919, 17.135], ["M9", 7.919, 45.135], ["M9", 7.919, 51.135], ["M9", 7.919, 57.135], ["M9", 7.919, 85.135], ["M9", 7.919, 91.135], ["M9", 7.919, 97.135], ["M9", 7.919, 125.135], ["M9", 7.919, 131.135], ["M9", 7.919, 137.135], ["M9", 15.919, 5.135], ["M9", 15.919, 11.135], ["M9", 15.919, 17.135], ["M9", 15.919, 45.135], ["M9", 15.919, 51.135], ["M9", 15.919, 57.135], ["M9", 15.919, 85.135], ["M9", 15.919, 91.135], ["M9", 15.919, 97.135], ["M9", 15.919, 125.135], ["M9", 15.919, 131.135], ["M9", 15.919, 137.135], ["M9", 47.919, 5.135], ["M9", 47.919, 11.135], ["M9", 47.919, 17.135], ["M9", 47.919, 45.135], ["M9", 47.919, 51.135], ["M9", 47.919, 57.135], ["M9", 47.919, 85.135], ["M9", 47.919, 91.135], ["M9", 47.919, 97.135], ["M9", 47.919, 125.135], ["M9", 47.919, 131.135], ["M9", 47.919, 137.135], ["M9", 55.919, 5.135], ["M9", 55.919, 11.135], ["M9", 55.919, 17.135], ["M9", 55.919, 45.135], ["M9", 55.919, 51.135], ["M9", 55.919, 57.135], ["M9", 55.919, 85.135], ["M9", 55.919, 91.135], ["M9", 55.919, 97.135], ["M9", 55.919, 125.135], ["M9", 55.919, 131.135], ["M9", 55.919, 137.135], ["M9", 87.919, 5.135], ["M9", 87.919, 11.135], ["M9", 87.919, 17.135], ["M9", 87.919, 45.135], ["M9", 87.919, 51.135], ["M9", 87.919, 57.135], ["M9", 87.919, 85.135], ["M9", 87.919, 91.135], ["M9", 87.919, 97.135], ["M9", 87.919, 125.135], ["M9", 87.919, 131.135], ["M9", 87.919, 137.135], ["M9", 95.919, 5.135], ["M9", 95.919, 11.135], ["M9", 95.919, 17.135], ["M9", 95.919, 45.135], ["M9", 95.919, 51.135], ["M9", 95.919, 57.135], ["M9", 95.919, 85.135], ["M9", 95.919, 91.135], ["M9", 95.919, 97.135], ["M9", 95.919, 125.135], ["M9", 95.919, 131.135], ["M9", 95.919, 137.135], ["M9", 127.919, 5.135], ["M9", 127.919, 11.135], ["M9", 127.919, 17.135], ["M9", 127.919, 45.135], ["M9", 127.919, 51.135], ["M9", 127.919, 57.135], ["M9", 127.919, 85.135], ["M9", 127.919, 91.135], ["M9", 127.919, 97.135], ["M9", 127.919, 125.135], ["M9", 127.919, 131.135], ["M9", 127.919, 137.135], ["M9", 135.919, 5.135], ["M9", 135.919, 11.135], ["M9", 135.919, 17.135], ["M9", 135.919, 45.135], ["M9", 135.919, 51.135], ["M9", 135.919, 57.135], ["M9", 135.919, 85.135], ["M9", 135.919, 91.135], ["M9", 135.919, 97.135], ["M9", 135.919, 125.135], ["M9", 135.919, 131.135], ["M9", 135.919, 137.135], ["M9", 167.919, 5.135], ["M9", 167.919, 11.135], ["M9", 167.919, 17.135], ["M9", 167.919, 45.135], ["M9", 167.919, 51.135], ["M9", 167.919, 57.135], ["M9", 167.919, 85.135], ["M9", 167.919, 91.135], ["M9", 167.919, 97.135], ["M9", 167.919, 125.135], ["M9", 167.919, 131.135], ["M9", 167.919, 137.135], ["M9", 175.919, 5.135], ["M9", 175.919, 11.135], ["M9", 175.919, 17.135], ["M9", 175.919, 45.135], ["M9", 175.919, 51.135], ["M9", 175.919, 57.135], ["M9", 175.919, 85.135], ["M9", 175.919, 91.135], ["M9", 175.919, 97.135], ["M9", 175.919, 125.135], ["M9", 175.919, 131.135], ["M9", 175.919, 137.135], ["M9", 207.919, 5.135], ["M9", 207.919, 11.135], ["M9", 207.919, 17.135], ["M9", 207.919, 45.135], ["M9", 207.919, 51.135], ["M9", 207.919, 57.135], ["M9", 207.919, 85.135], ["M9", 207.919, 91.135], ["M9", 207.919, 97.135], ["M9", 207.919, 125.135], ["M9", 207.919, 131.135], ["M9", 207.919, 137.135], ["M9", 215.919, 5.135], ["M9", 215.919, 11.135], ["M9", 215.919, 17.135], ["M9", 215.919, 45.135], ["M9", 215.919, 51.135], ["M9", 215.919, 57.135], ["M9", 215.919, 85.135], ["M9", 215.919, 91.135], ["M9", 215.919, 97.135], ["M9", 215.919, 125.135], ["M9", 215.919, 131.135], ["M9", 215.919, 137.135], ["M9", 247.919, 5.135], ["M9", 247.919, 11.135], ["M9", 247.919, 17.135], ["M9", 247.919, 45.135], ["M9", 247.919, 51.135], ["M9", 247.919, 57.135], ["M9", 247.919, 85.135], ["M9", 247.919, 91.135], ["M9", 247.919, 97.135], ["M9", 247.919, 125.135], ["M9", 247.919, 131.135], ["M9", 247.919, 137.135], ["M9", 255.919, 5.135], ["M9", 255.919, 11.135], ["M9", 255.919, 17.135], ["M9", 255.919, 45.135], ["M9", 255.919, 51.135], ["M9", 255.919, 57.135], ["M9", 255.919, 85.135], ["M9", 255.919, 91.135], ["M9", 255.919, 97.135], ["M9", 255.919, 125.135], ["M9", 255.919, 131.135], ["M9", 255.919, 137.135], ["M9", 287.919, 5.135], ["M9", 287.919, 11.135], ["M9", 287.919, 17.135], ["M9", 287.919, 45.135], ["M9", 287.919, 51.135], ["M9", 287.919, 57.135], ["M9", 287.919, 85.135], ["M9", 287.919, 91.135], ["M9", 287.919, 97.135], ["M9", 287.919, 125.135], ["M9", 287.919, 131.135], ["M9", 287.919, 137.135], ["M9", 295.919, 5.135], ["M9", 295.919, 11.135], ["M9", 295.919, 17.135], ["M9", 295.919, 45.135], ["M9", 295.919, 51.135], ["M9", 295.919, 57.135], ["M9", 295.919, 85.135], ["M9", 295.919, 91.135], ["M9", 295.919, 97.135], ["M9", 295.919, 125.135], ["M9", 295.919, 131.135], ["M9", 295.919, 137.135]]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset: asserted asynchronously, released through a two-stage synchronizer in each clock domain"

# The released routed layout is the start
[frozen]
start = "build/efi_slice/final/efi_slice.def"
keep = ["ports", "netlist", "placement", "clock_tree", "pins", "pin_order", "outline"]
except = ["eco1_clip_tag", "eco1_clip_gate", "rebuffer34575"]
reason = "the patch adds the gates eco1_clip_tag and eco1_clip_gate, and rebuffer34575, an inverter of the valid chain into the clip register, takes its input from eco1_clip_gate"

# Targets of the patch
# An AND2 by the tag flops forms accum and not void, and an AND2 at the head of the valid chain gates the clip
# register's valid term with it. Two gates are needed because the tag flops lie about 70 um from the chain, too
# far for their own outputs. Fillers are not counted as cells. Two nets are new, and three more change their
# loads.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 5
