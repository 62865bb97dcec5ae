# cpe_pair sign-off

include = "signoff/cpe_pair.limits.toml"
design = "designs/cpe_pair.json"

[files]
synth = "build/cpe_pair/1_synth.v"
odb = "build/cpe_pair/6_final.odb"
gds = "build/cpe_pair/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/cpe_drive.sdc", "flow/constraints/cpe_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cpe_drive.sdc", "flow/constraints/cpe_pair_shift.sdc"]

# The hardened block, with the views that its own flow writes
[[macro]]
name = "cpe"
lef = "build/views/cpe.lef"
gds = "build/views/cpe.gds"
lib = { slow = "build/views/cpe_ss.lib", typical = "build/views/cpe_tt.lib", fast = "build/views/cpe_ff.lib" }

# SRAM macros inside the copies
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The pair has no registers, so its ports count from the copies' clock pins.
# The block's budgets move there by the copies' insertion delay, which the
# specification limits to 350 ps: inputs gain it and outputs lose it.
[[timing.port]]
name = ["scan_in_*[15]", "scan_out_*[15]"]
modes = ["func"]
input_ns = [0.35, 0.8]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["s_*", "scan_in_*"]
modes = ["func"]
input_ns = [0.35, 0.4]
output_ns = [0.0, 0.05]

[[timing.port]]
name = ["m_*"]
modes = ["func"]
input_ns = [0.35, 0.5]
output_ns = [0.0, 0.15]

[[timing.port]]
name = ["north_*", "south_*"]
modes = ["func"]
input_ns = [0.27, 0.55]
output_ns = [0.0, 0.2]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["func"]
input_ns = [0.35, 0.8]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_out_*"]
modes = ["func"]
output_ns = [0.0, 0.05]

[[timing.port]]
name = ["north_*", "south_*"]
modes = ["shift"]
input_ns = [0.27, 4.0]
output_ns = [0.0, 3.65]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.35, 4.0]
output_ns = [0.0, 3.65]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
reason = "rst_n goes straight to both copies, and each synchronizes it in its own cpe_reset_sync, which the block's own sign-off checks"
