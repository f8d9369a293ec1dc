include = "signoff/efi_slice.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/efi_slice/synth/efi_slice.v"
def = "build/efi_slice/final/efi_slice.def"
gds = "build/efi_slice/final/efi_slice.gds"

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
sources.VDD = [["M9", 19.225, 29.725], ["M9", 19.225, 35.725], ["M9", 19.225, 41.725], ["M9", 19.225, 69.725], ["M9", 19.225, 75.725], ["M9", 19.225, 81.725], ["M9", 19.225, 109.725], ["M9", 19.225, 115.725], ["M9", 19.225, 121.725], ["M9", 19.225, 149.725], ["M9", 19.225, 155.725], ["M9", 19.225, 161.725], ["M9", 27.225, 29.725], ["M9", 27.225, 35.725], ["M9", 27.225, 41.725], ["M9", 27.225, 69.725], ["M9", 27.225, 75.725], ["M9", 27.225, 81.725], ["M9", 27.225, 109.725], ["M9", 27.225, 115.725], ["M9", 27.225, 121.725], ["M9", 27.225, 149.725], ["M9", 27.225, 155.725], ["M9", 27.225, 161.725], ["M9", 59.225, 29.725], ["M9", 59.225, 35.725], ["M9", 59.225, 41.725], ["M9", 59.225, 69.725], ["M9", 59.225, 75.725], ["M9", 59.225, 81.725], ["M9", 59.225, 109.725], ["M9", 59.225, 115.725], ["M9", 59.225, 121.725], ["M9", 59.225, 149.725], ["M9", 59.225, 155.725], ["M9", 59.225, 161.725], ["M9", 67.225, 29.725], ["M9", 67.225, 35.725], ["M9", 67.225, 41.725], ["M9", 67.225, 69.725], ["M9", 67.225, 75.725], ["M9", 67.225, 81.725], ["M9", 67.225, 109.725], ["M9", 67.225, 115.725], ["M9", 67.225, 121.725], ["M9", 67.225, 149.725], ["M9", 67.225, 155.725], ["M9", 67.225, 161.725], ["M9", 99.225, 29.725], ["M9", 99.225, 35.725], ["M9", 99.225, 41.725], ["M9", 99.225, 69.725], ["M9", 99.225, 75.725], ["M9", 99.225, 81.725], ["M9", 99.225, 109.725], ["M9", 99.225, 115.725], ["M9", 99.225, 121.725], ["M9", 99.225, 149.725], ["M9", 99.225, 155.725], ["M9", 99.225, 161.725], ["M9", 107.225, 29.725], ["M9", 107.225, 35.725], ["M9", 107.225, 41.725], ["M9", 107.225, 69.725], ["M9", 107.225, 75.725], ["M9", 107.225, 81.725], ["M9", 107.225, 109.725], ["M9", 107.225, 115.725], ["M9", 107.225, 121.725], ["M9", 107.225, 149.725], ["M9", 107.225, 155.725], ["M9", 107.225, 161.725], ["M9", 139.225, 29.725], ["M9", 139.225, 35.725], ["M9", 139.225, 41.725], ["M9", 139.225, 69.725], ["M9", 139.225, 75.725], ["M9", 139.225, 81.725], ["M9", 139.225, 109.725], ["M9", 139.225, 115.725], ["M9", 139.225, 121.725], ["M9", 139.225, 149.725], ["M9", 139.225, 155.725], ["M9", 139.225, 161.725], ["M9", 147.225, 29.725], ["M9", 147.225, 35.725], ["M9", 147.225, 41.725], ["M9", 147.225, 69.725], ["M9", 147.225, 75.725], ["M9", 147.225, 81.725], ["M9", 147.225, 109.725], ["M9", 147.225, 115.725], ["M9", 147.225, 121.725], ["M9", 147.225, 149.725], ["M9", 147.225, 155.725], ["M9", 147.225, 161.725], ["M9", 179.225, 29.725], ["M9", 179.225, 35.725], ["M9", 179.225, 41.725], ["M9", 179.225, 69.725], ["M9", 179.225, 75.725], ["M9", 179.225, 81.725], ["M9", 179.225, 109.725], ["M9", 179.225, 115.725], ["M9", 179.225, 121.725], ["M9", 179.225, 149.725], ["M9", 179.225, 155.725], ["M9", 179.225, 161.725], ["M9", 187.225, 29.725], ["M9", 187.225, 35.725], ["M9", 187.225, 41.725], ["M9", 187.225, 69.725], ["M9", 187.225, 75.725], ["M9", 187.225, 81.725], ["M9", 187.225, 109.725], ["M9", 187.225, 115.725], ["M9", 187.225, 121.725], ["M9", 187.225, 149.725], ["M9", 187.225, 155.725], ["M9", 187.225, 161.725], ["M9", 219.225, 29.725], ["M9", 219.225, 35.725], ["M9", 219.225, 41.725], ["M9", 219.225, 69.725], ["M9", 219.225, 75.725], ["M9", 219.225, 81.725], ["M9", 219.225, 109.725], ["M9", 219.225, 115.725], ["M9", 219.225, 121.725], ["M9", 219.225, 149.725], ["M9", 219.225, 155.725], ["M9", 219.225, 161.725], ["M9", 227.225, 29.725], ["M9", 227.225, 35.725], ["M9", 227.225, 41.725], ["M9", 227.225, 69.725], ["M9", 227.225, 75.725], ["M9", 227.225, 81.725], ["M9", 227.225, 109.725], ["M9", 227.225, 115.725], ["M9", 227.225, 121.725], ["M9", 227.225, 149.725], ["M9", 227.225, 155.725], ["M9", 227.225, 161.725], ["M9", 259.225, 29.725], ["M9", 259.225, 35.725], ["M9", 259.225, 41.725], ["M9", 259.225, 69.725], ["M9", 259.225, 75.725], ["M9", 259.225, 81.725], ["M9", 259.225, 109.725], ["M9", 259.225, 115.725], ["M9", 259.225, 121.725], ["M9", 259.225, 149.725], ["M9", 259.225, 155.725], ["M9", 259.225, 161.725], ["M9", 267.225, 29.725], ["M9", 267.225, 35.725], ["M9", 267.225, 41.725], ["M9", 267.225, 69.725], ["M9", 267.225, 75.725], ["M9", 267.225, 81.725], ["M9", 267.225, 109.725], ["M9", 267.225, 115.725], ["M9", 267.225, 121.725], ["M9", 267.225, 149.725], ["M9", 267.225, 155.725], ["M9", 267.225, 161.725], ["M9", 299.225, 29.725], ["M9", 299.225, 35.725], ["M9", 299.225, 41.725], ["M9", 299.225, 69.725], ["M9", 299.225, 75.725], ["M9", 299.225, 81.725], ["M9", 299.225, 109.725], ["M9", 299.225, 115.725], ["M9", 299.225, 121.725], ["M9", 299.225, 149.725], ["M9", 299.225, 155.725], ["M9", 299.225, 161.725]]
sources.VSS = [["M9", 7.225, 9.725], ["M9", 7.225, 15.725], ["M9", 7.225, 21.725], ["M9", 7.225, 49.725], ["M9", 7.225, 55.725], ["M9", 7.225, 61.725], ["M9", 7.225, 89.725], ["M9", 7.225, 95.725], ["M9", 7.225, 101.725], ["M9", 7.225, 129.725], ["M9", 7.225, 135.725], ["M9", 7.225, 141.725], ["M9", 39.225, 9.725], ["M9", 39.225, 15.725], ["M9", 39.225, 21.725], ["M9", 39.225, 49.725], ["M9", 39.225, 55.725], ["M9", 39.225, 61.725], ["M9", 39.225, 89.725], ["M9", 39.225, 95.725], ["M9", 39.225, 101.725], ["M9", 39.225, 129.725], ["M9", 39.225, 135.725], ["M9", 39.225, 141.725], ["M9", 47.225, 9.725], ["M9", 47.225, 15.725], ["M9", 47.225, 21.725], ["M9", 47.225, 49.725], ["M9", 47.225, 55.725], ["M9", 47.225, 61.725], ["M9", 47.225, 89.725], ["M9", 47.225, 95.725], ["M9", 47.225, 101.725], ["M9", 47.225, 129.725], ["M9", 47.225, 135.725], ["M9", 47.225, 141.725], ["M9", 79.225, 9.725], ["M9", 79.225, 15.725], ["M9", 79.225, 21.725], ["M9", 79.225, 49.725], ["M9", 79.225, 55.725], ["M9", 79.225, 61.725], ["M9", 79.225, 89.725], ["M9", 79.225, 95.725], ["M9", 79.225, 101.725], ["M9", 79.225, 129.725], ["M9", 79.225, 135.725], ["M9", 79.225, 141.725], ["M9", 87.225, 9.725], ["M9", 87.225, 15.725], ["M9", 87.225, 21.725], ["M9", 87.225, 49.725], ["M9", 87.225, 55.725], ["M9", 87.225, 61.725], ["M9", 87.225, 89.725], ["M9", 87.225, 95.725], ["M9", 87.225, 101.725], ["M9", 87.225, 129.725], ["M9", 87.225, 135.725], ["M9", 87.225, 141.725], ["M9", 119.225, 9.725], ["M9", 119.225, 15.725], ["M9", 119.225, 21.725], ["M9", 119.225, 49.725], ["M9", 119.225, 55.725], ["M9", 119.225, 61.725], ["M9", 119.225, 89.725], ["M9", 119.225, 95.725], ["M9", 119.225, 101.725], ["M9", 119.225, 129.725], ["M9", 119.225, 135.725], ["M9", 119.225, 141.725], ["M9", 127.225, 9.725], ["M9", 127.225, 15.725], ["M9", 127.225, 21.725], ["M9", 127.225, 49.725], ["M9", 127.225, 55.725], ["M9", 127.225, 61.725], ["M9", 127.225, 89.725], ["M9", 127.225, 95.725], ["M9", 127.225, 101.725], ["M9", 127.225, 129.725], ["M9", 127.225, 135.725], ["M9", 127.225, 141.725], ["M9", 159.225, 9.725], ["M9", 159.225, 15.725], ["M9", 159.225, 21.725], ["M9", 159.225, 49.725], ["M9", 159.225, 55.725], ["M9", 159.225, 61.725], ["M9", 159.225, 89.725], ["M9", 159.225, 95.725], ["M9", 159.225, 101.725], ["M9", 159.225, 129.725], ["M9", 159.225, 135.725], ["M9", 159.225, 141.725], ["M9", 167.225, 9.725], ["M9", 167.225, 15.725], ["M9", 167.225, 21.725], ["M9", 167.225, 49.725], ["M9", 167.225, 55.725], ["M9", 167.225, 61.725], ["M9", 167.225, 89.725], ["M9", 167.225, 95.725], ["M9", 167.225, 101.725], ["M9", 167.225, 129.725], ["M9", 167.225, 135.725], ["M9", 167.225, 141.725], ["M9", 199.225, 9.725], ["M9", 199.225, 15.725], ["M9", 199.225, 21.725], ["M9", 199.225, 49.725], ["M9", 199.225, 55.725], ["M9", 199.225, 61.725], ["M9", 199.225, 89.725], ["M9", 199.225, 95.725], ["M9", 199.225, 101.725], ["M9", 199.225, 129.725], ["M9", 199.225, 135.725], ["M9", 199.225, 141.725], ["M9", 207.225, 9.725], ["M9", 207.225, 15.725], ["M9", 207.225, 21.725], ["M9", 207.225, 49.725], ["M9", 207.225, 55.725], ["M9", 207.225, 61.725], ["M9", 207.225, 89.725], ["M9", 207.225, 95.725], ["M9", 207.225, 101.725], ["M9", 207.225, 129.725], ["M9", 207.225, 135.725], ["M9", 207.225, 141.725], ["M9", 239.225, 9.725], ["M9", 239.225, 15.725], ["M9", 239.225, 21.725], ["M9", 239.225, 49.725], ["M9", 239.225, 55.725], ["M9", 239.225, 61.725], ["M9", 239.225, 89.725], ["M9", 239.225, 95.725], ["M9", 239.225, 101.725], ["M9", 239.225, 129.725], ["M9", 239.225, 135.725], ["M9", 239.225, 141.725], ["M9", 247.225, 9.725], ["M9", 247.225, 15.725], ["M9", 247.225, 21.725], ["M9", 247.225, 49.725], ["M9", 247.225, 55.725], ["M9", 247.225, 61.725], ["M9", 247.225, 89.725], ["M9", 247.225, 95.725], ["M9", 247.225, 101.725], ["M9", 247.225, 129.725], ["M9", 247.225, 135.725], ["M9", 247.225, 141.725], ["M9", 279.225, 9.725], ["M9", 279.225, 15.725], ["M9", 279.225, 21.725], ["M9", 279.225, 49.725], ["M9", 279.225, 55.725], ["M9", 279.225, 61.725], ["M9", 279.225, 89.725], ["M9", 279.225, 95.725], ["M9", 279.225, 101.725], ["M9", 279.225, 129.725], ["M9", 279.225, 135.725], ["M9", 279.225, 141.725], ["M9", 287.225, 9.725], ["M9", 287.225, 15.725], ["M9", 287.225, 21.725], ["M9", 287.225, 49.725], ["M9", 287.225, 55.725], ["M9", 287.225, 61.725], ["M9", 287.225, 89.725], ["M9", 287.225, 95.725], ["M9", 287.225, 101.725], ["M9", 287.225, 129.725], ["M9", 287.225, 135.725], ["M9", 287.225, 141.725]]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset: asserted asynchronously, released through a two-stage synchronizer in each clock domain"
