# repair_design with the largest buffers barred
#
# With every buffer size free, repair_design drove long wires and heavy
# loads with BUFx10 to BUFx16f: in run r19's placement, 1,379 wire and
# load-slew buffers of those sizes took 320 um2, a third of the repair's
# area. Barred from them (REPAIR_DESIGN_DONT_USE), it inserted as many
# buffers in the same nets, of BUFx8 and less, for 0.4% of the cell area
# less (run r24). Timing repair keeps every size. The previous bars are
# set again afterwards: the stage's cell list (LAYOUT_DONT_USE) and, where
# the stage had them barred, the SLVT cells.
proc repair_design_small_buffers { slvt_barred args } {
  set_dont_use $::env(REPAIR_DESIGN_DONT_USE)
  repair_design {*}$args
  unset_dont_use $::env(REPAIR_DESIGN_DONT_USE)
  set_dont_use $::env(LAYOUT_DONT_USE)
  if { $slvt_barred } {
    set_dont_use $::env(SLVT_CELLS)
  }
}
