# Taps and power grid

set stage_input $::env(BUILD_DIR)/2_3_macros.odb
source $::env(PROJECT_ROOT)/flow/load.tcl

set block [ord::get_db_block]

# Cut the rows around the macros and insert taps and end caps
tapcell \
  -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M7 straps are the block's supply pins. M8 and M9 stay free for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts 78 nm apart, because the deck wants 45 nm between cuts
# and pdngen's default array leaves 34
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Strap over the macros with M5 to reach their M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} \
  -halo [list $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)] \
  -cells $sram_masters
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check the supplies before placement
check_supplies -floorplanning

set taps 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == $::env(TAP_CELL) } {
    incr taps
  }
}
puts "taps and end caps: $taps"

finish_stage 2_4_pdn
