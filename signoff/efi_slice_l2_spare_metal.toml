# Trial of a metal-only change on Release 2.2: revision bit 0 moved to its TIEHI
include = ["signoff/efi_slice_l2_spare.limits.toml", "signoff/windows/$window.toml"]
design = "l2_spare/design.json"
patience = 4

[vars]
# The power window, full unless a study names steady
window = "full"

[files]
synth = "build/efi_slice_l2_spare/synth/efi_slice.v"
def = "build/efi_slice_l2_spare_metal/revision/efi_slice.def"
gds = "build/efi_slice_l2_spare/final/efi_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
# The reset assertion is bounded from this release on
vars = { RESET_OUTPUT_BOUND = "1" }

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
sources.VDD = [["M9", 7.205, 30.805], ["M9", 7.205, 36.805], ["M9", 7.205, 42.805], ["M9", 7.205, 70.805], ["M9", 7.205, 76.805], ["M9", 7.205, 82.805], ["M9", 7.205, 110.805], ["M9", 7.205, 116.805], ["M9", 7.205, 122.805], ["M9", 7.205, 150.805], ["M9", 7.205, 156.805], ["M9", 7.205, 162.805], ["M9", 39.205, 30.805], ["M9", 39.205, 36.805], ["M9", 39.205, 42.805], ["M9", 39.205, 70.805], ["M9", 39.205, 76.805], ["M9", 39.205, 82.805], ["M9", 39.205, 110.805], ["M9", 39.205, 116.805], ["M9", 39.205, 122.805], ["M9", 39.205, 150.805], ["M9", 39.205, 156.805], ["M9", 39.205, 162.805], ["M9", 47.205, 30.805], ["M9", 47.205, 36.805], ["M9", 47.205, 42.805], ["M9", 47.205, 70.805], ["M9", 47.205, 76.805], ["M9", 47.205, 82.805], ["M9", 47.205, 110.805], ["M9", 47.205, 116.805], ["M9", 47.205, 122.805], ["M9", 47.205, 150.805], ["M9", 47.205, 156.805], ["M9", 47.205, 162.805], ["M9", 79.205, 30.805], ["M9", 79.205, 36.805], ["M9", 79.205, 42.805], ["M9", 79.205, 70.805], ["M9", 79.205, 76.805], ["M9", 79.205, 82.805], ["M9", 79.205, 110.805], ["M9", 79.205, 116.805], ["M9", 79.205, 122.805], ["M9", 79.205, 150.805], ["M9", 79.205, 156.805], ["M9", 79.205, 162.805], ["M9", 87.205, 30.805], ["M9", 87.205, 36.805], ["M9", 87.205, 42.805], ["M9", 87.205, 70.805], ["M9", 87.205, 76.805], ["M9", 87.205, 82.805], ["M9", 87.205, 110.805], ["M9", 87.205, 116.805], ["M9", 87.205, 122.805], ["M9", 87.205, 150.805], ["M9", 87.205, 156.805], ["M9", 87.205, 162.805], ["M9", 119.205, 30.805], ["M9", 119.205, 36.805], ["M9", 119.205, 42.805], ["M9", 119.205, 70.805], ["M9", 119.205, 76.805], ["M9", 119.205, 82.805], ["M9", 119.205, 110.805], ["M9", 119.205, 116.805], ["M9", 119.205, 122.805], ["M9", 119.205, 150.805], ["M9", 119.205, 156.805], ["M9", 119.205, 162.805], ["M9", 127.205, 30.805], ["M9", 127.205, 36.805], ["M9", 127.205, 42.805], ["M9", 127.205, 70.805], ["M9", 127.205, 76.805], ["M9", 127.205, 82.805], ["M9", 127.205, 110.805], ["M9", 127.205, 116.805], ["M9", 127.205, 122.805], ["M9", 127.205, 150.805], ["M9", 127.205, 156.805], ["M9", 127.205, 162.805], ["M9", 159.205, 30.805], ["M9", 159.205, 36.805], ["M9", 159.205, 42.805], ["M9", 159.205, 70.805], ["M9", 159.205, 76.805], ["M9", 159.205, 82.805], ["M9", 159.205, 110.805], ["M9", 159.205, 116.805], ["M9", 159.205, 122.805], ["M9", 159.205, 150.805], ["M9", 159.205, 156.805], ["M9", 159.205, 162.805], ["M9", 167.205, 30.805], ["M9", 167.205, 36.805], ["M9", 167.205, 42.805], ["M9", 167.205, 70.805], ["M9", 167.205, 76.805], ["M9", 167.205, 82.805], ["M9", 167.205, 110.805], ["M9", 167.205, 116.805], ["M9", 167.205, 122.805], ["M9", 167.205, 150.805], ["M9", 167.205, 156.805], ["M9", 167.205, 162.805], ["M9", 199.205, 30.805], ["M9", 199.205, 36.805], ["M9", 199.205, 42.805], ["M9", 199.205, 70.805], ["M9", 199.205, 76.805], ["M9", 199.205, 82.805], ["M9", 199.205, 110.805], ["M9", 199.205, 116.805], ["M9", 199.205, 122.805], ["M9", 199.205, 150.805], ["M9", 199.205, 156.805], ["M9", 199.205, 162.805], ["M9", 207.205, 30.805], ["M9", 207.205, 36.805], ["M9", 207.205, 42.805], ["M9", 207.205, 70.805], ["M9", 207.205, 76.805], ["M9", 207.205, 82.805], ["M9", 207.205, 110.805], ["M9", 207.205, 116.805], ["M9", 207.205, 122.805], ["M9", 207.205, 150.805], ["M9", 207.205, 156.805], ["M9", 207.205, 162.805], ["M9", 239.205, 30.805], ["M9", 239.205, 36.805], ["M9", 239.205, 42.805], ["M9", 239.205, 70.805], ["M9", 239.205, 76.805], ["M9", 239.205, 82.805], ["M9", 239.205, 110.805], ["M9", 239.205, 116.805], ["M9", 239.205, 122.805], ["M9", 239.205, 150.805], ["M9", 239.205, 156.805], ["M9", 239.205, 162.805], ["M9", 247.205, 30.805], ["M9", 247.205, 36.805], ["M9", 247.205, 42.805], ["M9", 247.205, 70.805], ["M9", 247.205, 76.805], ["M9", 247.205, 82.805], ["M9", 247.205, 110.805], ["M9", 247.205, 116.805], ["M9", 247.205, 122.805], ["M9", 247.205, 150.805], ["M9", 247.205, 156.805], ["M9", 247.205, 162.805], ["M9", 279.205, 30.805], ["M9", 279.205, 36.805], ["M9", 279.205, 42.805], ["M9", 279.205, 70.805], ["M9", 279.205, 76.805], ["M9", 279.205, 82.805], ["M9", 279.205, 110.805], ["M9", 279.205, 116.805], ["M9", 279.205, 122.805], ["M9", 279.205, 150.805], ["M9", 279.205, 156.805], ["M9", 279.205, 162.805], ["M9", 287.205, 30.805], ["M9", 287.205, 36.805], ["M9", 287.205, 42.805], ["M9", 287.205, 70.805], ["M9", 287.205, 76.805], ["M9", 287.205, 82.805], ["M9", 287.205, 110.805], ["M9", 287.205, 116.805], ["M9", 287.205, 122.805], ["M9", 287.205, 150.805], ["M9", 287.205, 156.805], ["M9", 287.205, 162.805], ["M9", 319.205, 30.805], ["M9", 319.205, 36.805], ["M9", 319.205, 42.805], ["M9", 319.205, 70.805], ["M9", 319.205, 76.805], ["M9", 319.205, 82.805], ["M9", 319.205, 110.805], ["M9", 319.205, 116.805], ["M9", 319.205, 122.805], ["M9", 319.205, 150.805], ["M9", 319.205, 156.805], ["M9", 319.205, 162.805], ["M9", 327.205, 30.805], ["M9", 327.205, 36.805], ["M9", 327.205, 42.805], ["M9", 327.205, 70.805], ["M9", 327.205, 76.805], ["M9", 327.205, 82.805], ["M9", 327.205, 110.805], ["M9", 327.205, 116.805], ["M9", 327.205, 122.805], ["M9", 327.205, 150.805], ["M9", 327.205, 156.805], ["M9", 327.205, 162.805]]
sources.VSS = [["M9", 19.205, 10.805], ["M9", 19.205, 16.805], ["M9", 19.205, 22.805], ["M9", 19.205, 50.805], ["M9", 19.205, 56.805], ["M9", 19.205, 62.805], ["M9", 19.205, 90.805], ["M9", 19.205, 96.805], ["M9", 19.205, 102.805], ["M9", 19.205, 130.805], ["M9", 19.205, 136.805], ["M9", 19.205, 142.805], ["M9", 27.205, 10.805], ["M9", 27.205, 16.805], ["M9", 27.205, 22.805], ["M9", 27.205, 50.805], ["M9", 27.205, 56.805], ["M9", 27.205, 62.805], ["M9", 27.205, 90.805], ["M9", 27.205, 96.805], ["M9", 27.205, 102.805], ["M9", 27.205, 130.805], ["M9", 27.205, 136.805], ["M9", 27.205, 142.805], ["M9", 59.205, 10.805], ["M9", 59.205, 16.805], ["M9", 59.205, 22.805], ["M9", 59.205, 50.805], ["M9", 59.205, 56.805], ["M9", 59.205, 62.805], ["M9", 59.205, 90.805], ["M9", 59.205, 96.805], ["M9", 59.205, 102.805], ["M9", 59.205, 130.805], ["M9", 59.205, 136.805], ["M9", 59.205, 142.805], ["M9", 67.205, 10.805], ["M9", 67.205, 16.805], ["M9", 67.205, 22.805], ["M9", 67.205, 50.805], ["M9", 67.205, 56.805], ["M9", 67.205, 62.805], ["M9", 67.205, 90.805], ["M9", 67.205, 96.805], ["M9", 67.205, 102.805], ["M9", 67.205, 130.805], ["M9", 67.205, 136.805], ["M9", 67.205, 142.805], ["M9", 99.205, 10.805], ["M9", 99.205, 16.805], ["M9", 99.205, 22.805], ["M9", 99.205, 50.805], ["M9", 99.205, 56.805], ["M9", 99.205, 62.805], ["M9", 99.205, 90.805], ["M9", 99.205, 96.805], ["M9", 99.205, 102.805], ["M9", 99.205, 130.805], ["M9", 99.205, 136.805], ["M9", 99.205, 142.805], ["M9", 107.205, 10.805], ["M9", 107.205, 16.805], ["M9", 107.205, 22.805], ["M9", 107.205, 50.805], ["M9", 107.205, 56.805], ["M9", 107.205, 62.805], ["M9", 107.205, 90.805], ["M9", 107.205, 96.805], ["M9", 107.205, 102.805], ["M9", 107.205, 130.805], ["M9", 107.205, 136.805], ["M9", 107.205, 142.805], ["M9", 139.205, 10.805], ["M9", 139.205, 16.805], ["M9", 139.205, 22.805], ["M9", 139.205, 50.805], ["M9", 139.205, 56.805], ["M9", 139.205, 62.805], ["M9", 139.205, 90.805], ["M9", 139.205, 96.805], ["M9", 139.205, 102.805], ["M9", 139.205, 130.805], ["M9", 139.205, 136.805], ["M9", 139.205, 142.805], ["M9", 147.205, 10.805], ["M9", 147.205, 16.805], ["M9", 147.205, 22.805], ["M9", 147.205, 50.805], ["M9", 147.205, 56.805], ["M9", 147.205, 62.805], ["M9", 147.205, 90.805], ["M9", 147.205, 96.805], ["M9", 147.205, 102.805], ["M9", 147.205, 130.805], ["M9", 147.205, 136.805], ["M9", 147.205, 142.805], ["M9", 179.205, 10.805], ["M9", 179.205, 16.805], ["M9", 179.205, 22.805], ["M9", 179.205, 50.805], ["M9", 179.205, 56.805], ["M9", 179.205, 62.805], ["M9", 179.205, 90.805], ["M9", 179.205, 96.805], ["M9", 179.205, 102.805], ["M9", 179.205, 130.805], ["M9", 179.205, 136.805], ["M9", 179.205, 142.805], ["M9", 187.205, 10.805], ["M9", 187.205, 16.805], ["M9", 187.205, 22.805], ["M9", 187.205, 50.805], ["M9", 187.205, 56.805], ["M9", 187.205, 62.805], ["M9", 187.205, 90.805], ["M9", 187.205, 96.805], ["M9", 187.205, 102.805], ["M9", 187.205, 130.805], ["M9", 187.205, 136.805], ["M9", 187.205, 142.805], ["M9", 219.205, 10.805], ["M9", 219.205, 16.805], ["M9", 219.205, 22.805], ["M9", 219.205, 50.805], ["M9", 219.205, 56.805], ["M9", 219.205, 62.805], ["M9", 219.205, 90.805], ["M9", 219.205, 96.805], ["M9", 219.205, 102.805], ["M9", 219.205, 130.805], ["M9", 219.205, 136.805], ["M9", 219.205, 142.805], ["M9", 227.205, 10.805], ["M9", 227.205, 16.805], ["M9", 227.205, 22.805], ["M9", 227.205, 50.805], ["M9", 227.205, 56.805], ["M9", 227.205, 62.805], ["M9", 227.205, 90.805], ["M9", 227.205, 96.805], ["M9", 227.205, 102.805], ["M9", 227.205, 130.805], ["M9", 227.205, 136.805], ["M9", 227.205, 142.805], ["M9", 259.205, 10.805], ["M9", 259.205, 16.805], ["M9", 259.205, 22.805], ["M9", 259.205, 50.805], ["M9", 259.205, 56.805], ["M9", 259.205, 62.805], ["M9", 259.205, 90.805], ["M9", 259.205, 96.805], ["M9", 259.205, 102.805], ["M9", 259.205, 130.805], ["M9", 259.205, 136.805], ["M9", 259.205, 142.805], ["M9", 267.205, 10.805], ["M9", 267.205, 16.805], ["M9", 267.205, 22.805], ["M9", 267.205, 50.805], ["M9", 267.205, 56.805], ["M9", 267.205, 62.805], ["M9", 267.205, 90.805], ["M9", 267.205, 96.805], ["M9", 267.205, 102.805], ["M9", 267.205, 130.805], ["M9", 267.205, 136.805], ["M9", 267.205, 142.805], ["M9", 299.205, 10.805], ["M9", 299.205, 16.805], ["M9", 299.205, 22.805], ["M9", 299.205, 50.805], ["M9", 299.205, 56.805], ["M9", 299.205, 62.805], ["M9", 299.205, 90.805], ["M9", 299.205, 96.805], ["M9", 299.205, 102.805], ["M9", 299.205, 130.805], ["M9", 299.205, 136.805], ["M9", 299.205, 142.805], ["M9", 307.205, 10.805], ["M9", 307.205, 16.805], ["M9", 307.205, 22.805], ["M9", 307.205, 50.805], ["M9", 307.205, 56.805], ["M9", 307.205, 62.805], ["M9", 307.205, 90.805], ["M9", 307.205, 96.805], ["M9", 307.205, 102.805], ["M9", 307.205, 130.805], ["M9", 307.205, 136.805], ["M9", 307.205, 142.805], ["M9", 339.205, 10.805], ["M9", 339.205, 16.805], ["M9", 339.205, 22.805], ["M9", 339.205, 50.805], ["M9", 339.205, 56.805], ["M9", 339.205, 62.805], ["M9", 339.205, 90.805], ["M9", 339.205, 96.805], ["M9", 339.205, 102.805], ["M9", 339.205, 130.805], ["M9", 339.205, 136.805], ["M9", 339.205, 142.805]]

# A metal-only change keeps every cell where Release 2.2 put it
[frozen]
start = "build/efi_slice_l2_spare/final/efi_slice.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]

# Targets of the trial
# The bit's net moves from its TIELO to the TIEHI beside it and is routed again, alone.
[[goal]]
figure = "cells_added"
max = 0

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
max = 1

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset: asserted asynchronously, released through a two-stage synchronizer in each clock domain"
