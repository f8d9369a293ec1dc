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
sources.VDD = [["M9", 17.146, 30.130], ["M9", 17.146, 36.130], ["M9", 17.146, 42.130], ["M9", 17.146, 70.130], ["M9", 17.146, 76.130], ["M9", 17.146, 82.130], ["M9", 17.146, 110.130], ["M9", 17.146, 116.130], ["M9", 17.146, 122.130], ["M9", 17.146, 150.130], ["M9", 17.146, 156.130], ["M9", 17.146, 162.130], ["M9", 25.146, 30.130], ["M9", 25.146, 36.130], ["M9", 25.146, 42.130], ["M9", 25.146, 70.130], ["M9", 25.146, 76.130], ["M9", 25.146, 82.130], ["M9", 25.146, 110.130], ["M9", 25.146, 116.130], ["M9", 25.146, 122.130], ["M9", 25.146, 150.130], ["M9", 25.146, 156.130], ["M9", 25.146, 162.130], ["M9", 57.146, 30.130], ["M9", 57.146, 36.130], ["M9", 57.146, 42.130], ["M9", 57.146, 70.130], ["M9", 57.146, 76.130], ["M9", 57.146, 82.130], ["M9", 57.146, 110.130], ["M9", 57.146, 116.130], ["M9", 57.146, 122.130], ["M9", 57.146, 150.130], ["M9", 57.146, 156.130], ["M9", 57.146, 162.130], ["M9", 65.146, 30.130], ["M9", 65.146, 36.130], ["M9", 65.146, 42.130], ["M9", 65.146, 70.130], ["M9", 65.146, 76.130], ["M9", 65.146, 82.130], ["M9", 65.146, 110.130], ["M9", 65.146, 116.130], ["M9", 65.146, 122.130], ["M9", 65.146, 150.130], ["M9", 65.146, 156.130], ["M9", 65.146, 162.130], ["M9", 97.146, 30.130], ["M9", 97.146, 36.130], ["M9", 97.146, 42.130], ["M9", 97.146, 70.130], ["M9", 97.146, 76.130], ["M9", 97.146, 82.130], ["M9", 97.146, 110.130], ["M9", 97.146, 116.130], ["M9", 97.146, 122.130], ["M9", 97.146, 150.130], ["M9", 97.146, 156.130], ["M9", 97.146, 162.130], ["M9", 105.146, 30.130], ["M9", 105.146, 36.130], ["M9", 105.146, 42.130], ["M9", 105.146, 70.130], ["M9", 105.146, 76.130], ["M9", 105.146, 82.130], ["M9", 105.146, 110.130], ["M9", 105.146, 116.130], ["M9", 105.146, 122.130], ["M9", 105.146, 150.130], ["M9", 105.146, 156.130], ["M9", 105.146, 162.130], ["M9", 137.146, 30.130], ["M9", 137.146, 36.130], ["M9", 137.146, 42.130], ["M9", 137.146, 70.130], ["M9", 137.146, 76.130], ["M9", 137.146, 82.130], ["M9", 137.146, 110.130], ["M9", 137.146, 116.130], ["M9", 137.146, 122.130], ["M9", 137.146, 150.130], ["M9", 137.146, 156.130], ["M9", 137.146, 162.130], ["M9", 145.146, 30.130], ["M9", 145.146, 36.130], ["M9", 145.146, 42.130], ["M9", 145.146, 70.130], ["M9", 145.146, 76.130], ["M9", 145.146, 82.130], ["M9", 145.146, 110.130], ["M9", 145.146, 116.130], ["M9", 145.146, 122.130], ["M9", 145.146, 150.130], ["M9", 145.146, 156.130], ["M9", 145.146, 162.130], ["M9", 177.146, 30.130], ["M9", 177.146, 36.130], ["M9", 177.146, 42.130], ["M9", 177.146, 70.130], ["M9", 177.146, 76.130], ["M9", 177.146, 82.130], ["M9", 177.146, 110.130], ["M9", 177.146, 116.130], ["M9", 177.146, 122.130], ["M9", 177.146, 150.130], ["M9", 177.146, 156.130], ["M9", 177.146, 162.130], ["M9", 185.146, 30.130], ["M9", 185.146, 36.130], ["M9", 185.146, 42.130], ["M9", 185.146, 70.130], ["M9", 185.146, 76.130], ["M9", 185.146, 82.130], ["M9", 185.146, 110.130], ["M9", 185.146, 116.130], ["M9", 185.146, 122.130], ["M9", 185.146, 150.130], ["M9", 185.146, 156.130], ["M9", 185.146, 162.130], ["M9", 217.146, 30.130], ["M9", 217.146, 36.130], ["M9", 217.146, 42.130], ["M9", 217.146, 70.130], ["M9", 217.146, 76.130], ["M9", 217.146, 82.130], ["M9", 217.146, 110.130], ["M9", 217.146, 116.130], ["M9", 217.146, 122.130], ["M9", 217.146, 150.130], ["M9", 217.146, 156.130], ["M9", 217.146, 162.130], ["M9", 225.146, 30.130], ["M9", 225.146, 36.130], ["M9", 225.146, 42.130], ["M9", 225.146, 70.130], ["M9", 225.146, 76.130], ["M9", 225.146, 82.130], ["M9", 225.146, 110.130], ["M9", 225.146, 116.130], ["M9", 225.146, 122.130], ["M9", 225.146, 150.130], ["M9", 225.146, 156.130], ["M9", 225.146, 162.130], ["M9", 257.146, 30.130], ["M9", 257.146, 36.130], ["M9", 257.146, 42.130], ["M9", 257.146, 70.130], ["M9", 257.146, 76.130], ["M9", 257.146, 82.130], ["M9", 257.146, 110.130], ["M9", 257.146, 116.130], ["M9", 257.146, 122.130], ["M9", 257.146, 150.130], ["M9", 257.146, 156.130], ["M9", 257.146, 162.130], ["M9", 265.146, 30.130], ["M9", 265.146, 36.130], ["M9", 265.146, 42.130], ["M9", 265.146, 70.130], ["M9", 265.146, 76.130], ["M9", 265.146, 82.130], ["M9", 265.146, 110.130], ["M9", 265.146, 116.130], ["M9", 265.146, 122.130], ["M9", 265.146, 150.130], ["M9", 265.146, 156.130], ["M9", 265.146, 162.130], ["M9", 297.146, 30.130], ["M9", 297.146, 36.130], ["M9", 297.146, 42.130], ["M9", 297.146, 70.130], ["M9", 297.146, 76.130], ["M9", 297.146, 82.130], ["M9", 297.146, 110.130], ["M9", 297.146, 116.130], ["M9", 297.146, 122.130], ["M9", 297.146, 150.130], ["M9", 297.146, 156.130], ["M9", 297.146, 162.130]]
sources.VSS = [["M9", 5.146, 10.130], ["M9", 5.146, 16.130], ["M9", 5.146, 22.130], ["M9", 5.146, 50.130], ["M9", 5.146, 56.130], ["M9", 5.146, 62.130], ["M9", 5.146, 90.130], ["M9", 5.146, 96.130], ["M9", 5.146, 102.130], ["M9", 5.146, 130.130], ["M9", 5.146, 136.130], ["M9", 5.146, 142.130], ["M9", 37.146, 10.130], ["M9", 37.146, 16.130], ["M9", 37.146, 22.130], ["M9", 37.146, 50.130], ["M9", 37.146, 56.130], ["M9", 37.146, 62.130], ["M9", 37.146, 90.130], ["M9", 37.146, 96.130], ["M9", 37.146, 102.130], ["M9", 37.146, 130.130], ["M9", 37.146, 136.130], ["M9", 37.146, 142.130], ["M9", 45.146, 10.130], ["M9", 45.146, 16.130], ["M9", 45.146, 22.130], ["M9", 45.146, 50.130], ["M9", 45.146, 56.130], ["M9", 45.146, 62.130], ["M9", 45.146, 90.130], ["M9", 45.146, 96.130], ["M9", 45.146, 102.130], ["M9", 45.146, 130.130], ["M9", 45.146, 136.130], ["M9", 45.146, 142.130], ["M9", 77.146, 10.130], ["M9", 77.146, 16.130], ["M9", 77.146, 22.130], ["M9", 77.146, 50.130], ["M9", 77.146, 56.130], ["M9", 77.146, 62.130], ["M9", 77.146, 90.130], ["M9", 77.146, 96.130], ["M9", 77.146, 102.130], ["M9", 77.146, 130.130], ["M9", 77.146, 136.130], ["M9", 77.146, 142.130], ["M9", 85.146, 10.130], ["M9", 85.146, 16.130], ["M9", 85.146, 22.130], ["M9", 85.146, 50.130], ["M9", 85.146, 56.130], ["M9", 85.146, 62.130], ["M9", 85.146, 90.130], ["M9", 85.146, 96.130], ["M9", 85.146, 102.130], ["M9", 85.146, 130.130], ["M9", 85.146, 136.130], ["M9", 85.146, 142.130], ["M9", 117.146, 10.130], ["M9", 117.146, 16.130], ["M9", 117.146, 22.130], ["M9", 117.146, 50.130], ["M9", 117.146, 56.130], ["M9", 117.146, 62.130], ["M9", 117.146, 90.130], ["M9", 117.146, 96.130], ["M9", 117.146, 102.130], ["M9", 117.146, 130.130], ["M9", 117.146, 136.130], ["M9", 117.146, 142.130], ["M9", 125.146, 10.130], ["M9", 125.146, 16.130], ["M9", 125.146, 22.130], ["M9", 125.146, 50.130], ["M9", 125.146, 56.130], ["M9", 125.146, 62.130], ["M9", 125.146, 90.130], ["M9", 125.146, 96.130], ["M9", 125.146, 102.130], ["M9", 125.146, 130.130], ["M9", 125.146, 136.130], ["M9", 125.146, 142.130], ["M9", 157.146, 10.130], ["M9", 157.146, 16.130], ["M9", 157.146, 22.130], ["M9", 157.146, 50.130], ["M9", 157.146, 56.130], ["M9", 157.146, 62.130], ["M9", 157.146, 90.130], ["M9", 157.146, 96.130], ["M9", 157.146, 102.130], ["M9", 157.146, 130.130], ["M9", 157.146, 136.130], ["M9", 157.146, 142.130], ["M9", 165.146, 10.130], ["M9", 165.146, 16.130], ["M9", 165.146, 22.130], ["M9", 165.146, 50.130], ["M9", 165.146, 56.130], ["M9", 165.146, 62.130], ["M9", 165.146, 90.130], ["M9", 165.146, 96.130], ["M9", 165.146, 102.130], ["M9", 165.146, 130.130], ["M9", 165.146, 136.130], ["M9", 165.146, 142.130], ["M9", 197.146, 10.130], ["M9", 197.146, 16.130], ["M9", 197.146, 22.130], ["M9", 197.146, 50.130], ["M9", 197.146, 56.130], ["M9", 197.146, 62.130], ["M9", 197.146, 90.130], ["M9", 197.146, 96.130], ["M9", 197.146, 102.130], ["M9", 197.146, 130.130], ["M9", 197.146, 136.130], ["M9", 197.146, 142.130], ["M9", 205.146, 10.130], ["M9", 205.146, 16.130], ["M9", 205.146, 22.130], ["M9", 205.146, 50.130], ["M9", 205.146, 56.130], ["M9", 205.146, 62.130], ["M9", 205.146, 90.130], ["M9", 205.146, 96.130], ["M9", 205.146, 102.130], ["M9", 205.146, 130.130], ["M9", 205.146, 136.130], ["M9", 205.146, 142.130], ["M9", 237.146, 10.130], ["M9", 237.146, 16.130], ["M9", 237.146, 22.130], ["M9", 237.146, 50.130], ["M9", 237.146, 56.130], ["M9", 237.146, 62.130], ["M9", 237.146, 90.130], ["M9", 237.146, 96.130], ["M9", 237.146, 102.130], ["M9", 237.146, 130.130], ["M9", 237.146, 136.130], ["M9", 237.146, 142.130], ["M9", 245.146, 10.130], ["M9", 245.146, 16.130], ["M9", 245.146, 22.130], ["M9", 245.146, 50.130], ["M9", 245.146, 56.130], ["M9", 245.146, 62.130], ["M9", 245.146, 90.130], ["M9", 245.146, 96.130], ["M9", 245.146, 102.130], ["M9", 245.146, 130.130], ["M9", 245.146, 136.130], ["M9", 245.146, 142.130], ["M9", 277.146, 10.130], ["M9", 277.146, 16.130], ["M9", 277.146, 22.130], ["M9", 277.146, 50.130], ["M9", 277.146, 56.130], ["M9", 277.146, 62.130], ["M9", 277.146, 90.130], ["M9", 277.146, 96.130], ["M9", 277.146, 102.130], ["M9", 277.146, 130.130], ["M9", 277.146, 136.130], ["M9", 277.146, 142.130], ["M9", 285.146, 10.130], ["M9", 285.146, 16.130], ["M9", 285.146, 22.130], ["M9", 285.146, 50.130], ["M9", 285.146, 56.130], ["M9", 285.146, 62.130], ["M9", 285.146, 90.130], ["M9", 285.146, 96.130], ["M9", 285.146, 102.130], ["M9", 285.146, 130.130], ["M9", 285.146, 136.130], ["M9", 285.146, 142.130]]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "block reset: asserted asynchronously, released through a two-stage synchronizer in each clock domain"
