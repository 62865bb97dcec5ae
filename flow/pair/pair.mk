# cpe_pair layout

export PAIR_DIR := $(PROJECT_ROOT)/build/cpe_pair
export PAIR_VIEWS := $(PROJECT_ROOT)/build/views
PAIR_OPENROAD = openroad -no_init -exit -threads 4
PAIR_LOAD = flow/pair/load.tcl flow/pair/pair.mk

# The copies' views are named by relative path, so that make compares their
# dates but never reaches the block's own rules for them
PAIR_COPY_VIEWS = build/views/cpe.lef build/views/cpe_ss.lib build/views/cpe_ff.lib \
  build/views/cpe_ss_early.lib build/views/cpe_ff_early.lib

# Strips around the copies, in um
# West and east hold the port buffers and a VDD/VSS pair of M7 straps for
# their rails, and the west one the two clock trees. North and south hold
# six rows, enough for their buffers and the M8 pair that feeds them. The
# west strip and the south strip put the copies' pins on the pair's M4, M5
# and M6 tracks (multiples of 0.432 and 0.192 um).
export PAIR_WEST_STRIP = 3.888
export PAIR_EAST_STRIP = 3.456
export PAIR_SOUTH_STRIP = 2.304
export PAIR_NORTH_STRIP = 2.286
export PAIR_MARGIN_X = 0.432
export PAIR_MARGIN_Y = 0.54

# Cells and bumps
export PAIR_TAP_CELL = TAPCELL_ASAP7_75t_L
export PAIR_PORT_CELL = BUFx2_ASAP7_75t_L
export PAIR_SHARED_CELL = BUFx12f_ASAP7_75t_L
export PAIR_CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_L
export PAIR_CLOCK_LEAF_CELL = BUFx8_ASAP7_75t_L
export PAIR_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export PAIR_HOLD_MARGIN = 5
export PAIR_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
export PAIR_BUMP_PITCH = 40

export PAIR_SDC = $(PROJECT_ROOT)/flow/constraints/cpe_drive.sdc $(PROJECT_ROOT)/flow/constraints/cpe_pair_func.sdc
PAIR_FUNC_SDC = flow/constraints/cpe_drive.sdc flow/constraints/cpe_pair_func.sdc flow/constraints/cpe_pair_budget.tcl

PAIR_STAGE = mkdir -p $(PAIR_DIR)/logs && $(TIMED) $(PAIR_OPENROAD) $< 2>&1 | tee $(PAIR_DIR)/logs/$(basename $(notdir $@)).log

.PHONY: pair-floorplan pair-place pair-grt pair-route pair-final pair-report pair-ir pair-gds pair-flat-timing pair-test-flat-timing

pair-floorplan: $(PAIR_DIR)/2_3_pdn.odb
pair-place: $(PAIR_DIR)/3_1_place.odb
pair-grt: $(PAIR_DIR)/4_3_hold_tt.odb
pair-route: $(PAIR_DIR)/5_1_route.odb
pair-final: $(PAIR_DIR)/6_final.odb
pair-gds: $(PAIR_DIR)/6_final.gds

$(PAIR_DIR)/2_1_floorplan.odb: flow/pair/floorplan.tcl $(PAIR_DIR)/1_synth.v $(PAIR_COPY_VIEWS) $(PAIR_LOAD)
	$(PAIR_STAGE)

$(PAIR_DIR)/2_2_pins.odb: flow/pair/pins.tcl $(PAIR_DIR)/2_1_floorplan.odb $(PAIR_LOAD)
	$(PAIR_STAGE)

$(PAIR_DIR)/2_3_pdn.odb: flow/pair/pdn.tcl $(PAIR_DIR)/2_2_pins.odb $(PAIR_LOAD)
	$(PAIR_STAGE)

$(PAIR_DIR)/3_1_place.odb: flow/pair/place.tcl $(PAIR_DIR)/2_3_pdn.odb $(PAIR_LOAD)
	$(PAIR_STAGE)

$(PAIR_DIR)/4_1_grt.odb: flow/pair/global_route.tcl flow/pair/report.tcl $(PAIR_DIR)/3_1_place.odb $(PAIR_FUNC_SDC) $(PAIR_LOAD)
	$(PAIR_STAGE)

# Hold, in a session for each corner
$(PAIR_DIR)/4_2_hold_ff.odb: export PAIR_HOLD_INPUT = 4_1_grt
$(PAIR_DIR)/4_2_hold_ff.odb: export PAIR_HOLD_OUTPUT = 4_2_hold_ff
$(PAIR_DIR)/4_2_hold_ff.odb: export PAIR_HOLD_CORNER = fast
$(PAIR_DIR)/4_2_hold_ff.odb: flow/pair/hold.tcl flow/pair/report.tcl $(PAIR_DIR)/4_1_grt.odb $(PAIR_FUNC_SDC) $(PAIR_LOAD)
	$(PAIR_STAGE)

$(PAIR_DIR)/4_3_hold_tt.odb: export PAIR_HOLD_INPUT = 4_2_hold_ff
$(PAIR_DIR)/4_3_hold_tt.odb: export PAIR_HOLD_OUTPUT = 4_3_hold_tt
$(PAIR_DIR)/4_3_hold_tt.odb: export PAIR_HOLD_CORNER = typical
$(PAIR_DIR)/4_3_hold_tt.odb: flow/pair/hold.tcl flow/pair/report.tcl $(PAIR_DIR)/4_2_hold_ff.odb $(PAIR_FUNC_SDC) $(PAIR_LOAD)
	$(PAIR_STAGE)

$(PAIR_DIR)/5_1_route.odb: flow/pair/detail_route.tcl $(PAIR_DIR)/4_3_hold_tt.odb $(PAIR_LOAD)
	$(PAIR_STAGE)

$(PAIR_DIR)/6_1_fill.odb: flow/pair/fill.tcl $(PAIR_DIR)/5_1_route.odb $(PAIR_LOAD)
	$(PAIR_STAGE)

# The final stage also writes the DEF, the netlist and the SPEF
$(PAIR_DIR)/6_final.odb: flow/pair/final.tcl flow/pair/report.tcl $(PAIR_DIR)/6_1_fill.odb $(PAIR_FUNC_SDC) $(PAIR_LOAD)
	$(PAIR_STAGE)

# Timing of the final database, a session for each corner
pair-report: $(PAIR_DIR)/6_final.odb flow/pair/timing.tcl
	mkdir -p $(PAIR_DIR)/logs
	status=0; for corner in slow typical fast; do \
	  PAIR_CORNER=$$corner $(PAIR_OPENROAD) flow/pair/timing.tcl > $(PAIR_DIR)/logs/6_timing_$$corner.log 2>&1 || status=1; \
	  grep -h 'arrival at\|^FAIL' $(PAIR_DIR)/logs/6_timing_$$corner.log; \
	  sed -n '/ setup:/,/^tns/p' $(PAIR_DIR)/logs/6_timing_$$corner.log | grep -v '^Group\|^---'; \
	done; exit $$status

# Drop of the grid from the bumps, with each copy's power given in mW:
# make pair-ir PAIR_COPY_MW=150
pair-ir: $(PAIR_DIR)/6_final.odb flow/pair/ir.tcl
	$(PAIR_OPENROAD) flow/pair/ir.tcl 2>&1 | tee $(PAIR_DIR)/logs/6_ir.log | grep 'worst drop\|^FAIL'

# GDS: the DEF streamed by KLayout with the kit's cells and the copies'
# layout. The SRAMs inside the copies have no layout in the kit and stay
# empty cells.
PAIR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PAIR_LEFS = $(PAIR_PLATFORM)/lef/asap7_tech_1x_201209.lef $(PAIR_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PAIR_VIEWS)/cpe.lef
PAIR_GDS_INPUTS = $(foreach vt,L SL R,$(PAIR_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(PAIR_VIEWS)/cpe.gds

$(PAIR_DIR)/klayout.lyt: flow/pair/pair.mk build/views/cpe.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PAIR_PLATFORM)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(PAIR_LEFS) --reference-dir $(PAIR_DIR)

$(PAIR_DIR)/6_final.gds: $(PAIR_DIR)/6_final.odb $(PAIR_DIR)/klayout.lyt build/views/cpe.gds
	GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=cpe_pair -rd in_def=$(PAIR_DIR)/6_final.def \
	  -rd in_files="$(PAIR_GDS_INPUTS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(PAIR_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(PAIR_DIR)/logs/6_gds.log

# Flat timing of both copies and the pair, one corner a session
PAIR_FLAT_INPUTS = $(PAIR_DIR)/6_final.odb build/views/cpe.v build/views/cpe.spef build/views/cpe_ss.lib build/views/cpe_ff.lib
FLAT_REPORTS ?= $(PAIR_DIR)/reports

pair-flat-timing: $(PAIR_FLAT_INPUTS)
	mkdir -p $(FLAT_REPORTS)
	status=0; for corner in slow fast; do \
	  FLAT_CORNER=$$corner $(TIMED) sta -no_init -exit scripts/pair_flat_timing.tcl \
	    > $(FLAT_REPORTS)/flat_$$corner.log 2>&1 || status=1; \
	  grep -h 'WNS\|^PASS\|^FAIL' $(FLAT_REPORTS)/flat_$$corner.log; \
	done; exit $$status

pair-test-flat-timing: $(PAIR_FLAT_INPUTS)
	tests/pair_flat_timing_check.sh
