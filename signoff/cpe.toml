# cpe sign-off

include = "signoff/cpe.limits.toml"
# The block has about 150,000 cells, so every tool gets four times its
# usual time
patience = 4
design = "designs/cpe.json"

[files]
synth = "build/cpe/1_synth.v"
odb = "build/cpe/6_final.odb"
gds = "build/cpe/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/constraints/cpe_drive.sdc", "flow/constraints/cpe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cpe_drive.sdc", "flow/constraints/cpe_shift.sdc"]

# Ports without a budget in the specification get 40% of their clock's
# period outside the block
[[timing.port]]
name = ["hresetn", "scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM macros from the kit, with the bench's models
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

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the sixteen chains after placement, so the RTL leaves scan_in unread and ties scan_out to 0"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["*u_reset_sync.first_stage*"]
reason = "rst_n is asynchronous, and cpe_reset_sync passes both its assertion and its release through two clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["*u_crossing.request*", "*u_crossing.acknowledge*"]
to = ["*u_request_sync.first_stage*", "*u_acknowledge_sync.first_stage*"]
reason = "the request and acknowledge toggles of the configuration handshake, each through a two-stage cpe_sync"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reset_sync.rst*", "*u_crossing.cfg_loaded*"]
to = ["*u_core_reset_sync.first_stage*", "*u_loaded_sync.first_stage*"]
reason = "STATUS bits that the core drives, each through a two-stage cpe_sync into hclk"

[[crossing]]
scheme = "qualified"
from = ["*u_crossing.holding*"]
gated_by = ["*u_acknowledge_sync.q*"]
reason = "the holding register is written on hclk before the acknowledge toggles, and the core loads it only once that toggle has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["*u_crossing.taken_sent*"]
gated_by = ["*u_request_sync.q*"]
reason = "the core's taken row count is written on clk at the load that toggles the request, and the fabric reads it only in the hclk cycle in which that toggle leaves its synchronizer"

# Ports that the interface specification leaves constant or unread
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "every AHB access takes zero wait states and gives OKAY, so the slave ties both"

[[allow]]
what = "constant_output"
names = ["m_cand_tdata[51]", "m_cand_tdata[52]", "m_cand_tdata[53]", "m_cand_tdata[54]", "m_cand_tdata[55]", "m_cand_tdata[56]", "m_cand_tdata[57]", "m_cand_tdata[58]", "m_cand_tdata[59]", "m_cand_tdata[60]", "m_cand_tdata[61]", "m_cand_tdata[62]", "m_cand_tdata[63]",
  "south_data[40]", "south_data[41]", "south_data[42]", "south_data[43]", "south_data[44]", "south_data[45]", "south_data[46]", "south_data[47]", "south_data[48]", "south_data[49]", "south_data[50]", "south_data[51]", "south_data[52]", "south_data[53]", "south_data[54]", "south_data[55]", "south_data[56]", "south_data[57]", "south_data[58]", "south_data[59]", "south_data[60]", "south_data[61]", "south_data[62]", "south_data[63]"]
reason = "a candidate record has 51 bits and a line word 40, and the interface gives the unused bits of an output as 0"

[[allow]]
what = "unread_input"
names = ["north_data[40]", "north_data[41]", "north_data[42]", "north_data[43]", "north_data[44]", "north_data[45]", "north_data[46]", "north_data[47]", "north_data[48]", "north_data[49]", "north_data[50]", "north_data[51]", "north_data[52]", "north_data[53]", "north_data[54]", "north_data[55]", "north_data[56]", "north_data[57]", "north_data[58]", "north_data[59]", "north_data[60]", "north_data[61]", "north_data[62]", "north_data[63]"]
reason = "a line word has 40 bits, and unused bits of an input are ignored"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]"]
reason = "the registers are whole words and hsize is not decoded, and htrans[1] alone tells a transfer from IDLE or BUSY"

[[allow]]
what = "unread_input"
names = ["s_luma_tlast", "s_nbr_tlast", "s_src_tlast"]
reason = "the engine counts a region's and a pass's beats itself, so tlast carries no information it uses"
