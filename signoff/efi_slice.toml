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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; the RTL ties the chain outputs low"
