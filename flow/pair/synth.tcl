# cpe_pair netlist

# Stand the copy in by its port list. The copy is the hardened block, so
# what lies below its ports is not read.
yosys -import
set source [open rtl/cpe.sv]
set text [read $source]
close $source
set first [string first "module cpe " $text]
set last [string first ");" $text $first]
set header [string range $text $first [expr {$last + 1}]]

# Drop the parameter list, which the pair never overrides and a netlist
# reader does not take
regsub {#\(\s*parameter[^)]*\)} $header {} header
file mkdir build/cpe_pair
set stub [open build/cpe_pair/cpe_ports.sv w]
puts $stub "(* blackbox *)\n$header\nendmodule"
close $stub

read_slang build/cpe_pair/cpe_ports.sv rtl/cpe_pair.sv --top cpe_pair
hierarchy -top cpe_pair
blackbox cpe
hierarchy -top cpe_pair

# Write the netlist of the pair alone
yosys proc
opt_clean
check -assert
write_verilog -noattr -selected build/cpe_pair/1_synth.v
