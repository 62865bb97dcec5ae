# Layout settings for the stages after synthesis

# Floorplan
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 1.3
export CORE_MARGIN = 2.16

# Core outline in um, fixed at RTL freeze. The cells, taps and macros of the
# routed block of run r06 (28,108 um2) fill 53.0% of it, and closure buffers
# bring it near 54%. The die adds the 2.16 um ring on each side (205.632 x
# 267.84 um), and its height is 31 times 8.64 um, the common multiple of the
# row height and the M6 and M7 pitches, so that rows and tracks line up
# across copies abutted north to south.
export CORE_WIDTH = 201.312
export CORE_HEIGHT = 263.520

# Macros
export MACRO_HALO = 2
export MACRO_SPACING = 10

# Taps and rows
export TAP_CELL = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25
export PLACE_SITE = asap7sc7p5t

# Routing
# Global routing leaves a quarter of each layer's tracks to the detailed
# router, as the platform does, and repairs setup on half of the failing
# endpoints, the worst first. It is resistance-aware and routes the most
# critical tenth of the nets first, which took the worst slack on global
# routes from -123 to -60 ps before repair.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GRT_ADJUSTMENT = 0.25
export GRT_REPAIR_TNS_PERCENT = 50
export GRT_ARGS ?= -resistance_aware -critical_nets_percentage 10

# Scan
export SCAN_CHAINS = 16

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export REPAIR_TNS_PERCENT = 5

# Timing repair before detailed routing
# The wire estimates on placement and on global routes read the worst 20
# endpoints of run r06 57 to 82 ps better than its extraction (run r07), so
# setup is repaired against a margin of 60 ps until the ECO, which times
# extracted wires. Slew gets a fifth in hand for the same reason.
export SETUP_MARGIN = 60
export SLEW_MARGIN = 20

# Fanout limit for repair_design only, not for sign-off. Without it, slew
# repair strung the issue selects of u_reference (about 160 loads each)
# into chains of 40 buffers, which no later repair could undo: placement
# ended at -267 ps. With 16, the same placement repaired to +6.9 ps on the
# placement estimate (run r08). With 32, slew repair split the same nets
# with BUFx10 and BUFx12, and placement grew by 0.34 points (run r21).
export MAX_FANOUT = 16

# Buffers that repair_design may not use (flow/repeaters.tcl). With every
# size free it drove long wires and heavy loads with BUFx10 to BUFx16f,
# 320 um2 of run r19's placement; without them, placement took 0.24 points
# less (run r24). Timing repair keeps every size.
export REPAIR_DESIGN_DONT_USE = BUFx10_* BUFx12_* BUFx12f_* BUFx16f_* BUFx24_*
export CTS_REPAIR_TNS_PERCENT = 50

# Clock tree and hold
# Hold is repaired with this margin in ps at both corners, since flat timing
# of abutted copies reads hold inside a copy 4 to 6 ps worse than the block
# alone (signoff help closing, asap7 at size). A margin of 15 ps put 6,208
# endpoints under repair on global routes (run r08).
export HOLD_MARGIN = 6

# Global routing repairs only real hold misses and leaves the margin to the
# ECO on extracted wires. On global routes, where every buffer updates the
# routes, 6,208 endpoints within 15 ps took more than an hour (run r08).
export GRT_HOLD_MARGIN = 0
export HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# ECO on the routed block
# The repairs estimate the wires that they create or change. The margins
# cover that estimate against the extraction that follows.
export ECO_SETUP_MARGIN = 10
# The ECO's last round repairs hold misses on its route's extraction to this
# margin in ps; with none it changes nothing. It covers what a few new cells
# and their route move, where the first round's margin (HOLD_MARGIN) covers
# the route of all its changes.
export HOLD_FIX_MARGIN = 2
export ECO_SLEW_MARGIN = 10

# The ECO's incremental global route keeps no share of the tracks that the
# kept nets' detailed wires leave free, since those wires are real usage
export ECO_GRT_ADJUSTMENT = 0

# Fill
# Fillers alone, since decap cells added after routing can break spacing to
# the wires. The placer matches each gap's flavour, so all three are given.
export FILL_CELLS = $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Cells that placement and repair never pick. SLVT is barred during
# repair_design and released for repair_timing.
export LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* *_ASAP7_75t_R
export SLVT_CELLS = *_ASAP7_75t_SL

# The last ECO round's detailed route: incremental keeps the wires of the
# nets that the round leaves alone, full routes every signal net again
export ECO_ROUTE ?= incremental
# The last ECO round's route also routes again every net on a cell within
# this distance in um, in x and in y, of a pin of an unrouted net; 0 keeps
# all other wires but those on macro pins (flow/detail_route.tcl; at 4 um
# the final stage of run r32 read hold -1.1 ps at FF)
ECO_CLEAR_UM ?= 0
export ECO_CLEAR_UM
