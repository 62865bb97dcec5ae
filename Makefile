# yuhina-cpe build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES := 6
export BUILD_DIR := $(PROJECT_ROOT)/build/cpe

include flow/config.mk
include flow/settings.mk

export CPE_SDC ?= $(PROJECT_ROOT)/flow/constraints/cpe_drive.sdc $(SDC_FILE)

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
TIMED = /usr/bin/time -f "%C: %e s, %M kB"
LOAD = flow/load.tcl flow/settings.mk

all: place

.PHONY: all synth floorplan scan gpl place check-floorplan test-floorplan-check ci-place pictures \
  clean-layout clean

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_4_pdn.odb
scan: $(BUILD_DIR)/2_5_scan.odb
gpl: $(BUILD_DIR)/3_3_gpl.odb
place: $(BUILD_DIR)/3_4_place.odb

# Synthesis by ORFS
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(BUILD_DIR)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/asap7/cpe/base

$(BUILD_DIR)/1_synth.v: $(VERILOG_FILES) $(SDC_FILE) flow/config.mk
	mkdir -p $(BUILD_DIR)/logs
	$(ORFS) clean_synth
	$(TIMED) $(ORFS) synth 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	grep -q ICGx1_ASAP7_75t_R $(ORFS_RESULTS)/1_2_yosys.v || { echo "FAIL: the clock gate did not survive synthesis"; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Layout stages, each a fresh OpenROAD session
STAGE = mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports && $(TIMED) $(OPENROAD) $< 2>&1 | tee $(BUILD_DIR)/logs/$(basename $(notdir $@)).log

$(BUILD_DIR)/2_1_floorplan.odb: flow/floorplan.tcl $(BUILD_DIR)/1_synth.v $(LOAD)
	$(STAGE)

$(BUILD_DIR)/2_2_pins.odb: flow/pins.tcl $(BUILD_DIR)/2_1_floorplan.odb $(LOAD)
	$(STAGE)

$(BUILD_DIR)/2_3_macros.odb: flow/macros.tcl $(BUILD_DIR)/2_2_pins.odb $(LOAD)
	$(STAGE)

$(BUILD_DIR)/2_4_pdn.odb: flow/pdn.tcl $(BUILD_DIR)/2_3_macros.odb $(LOAD)
	$(STAGE)

$(BUILD_DIR)/2_5_scan.odb: flow/scan.tcl $(BUILD_DIR)/2_4_pdn.odb $(LOAD)
	$(STAGE)

$(BUILD_DIR)/3_3_gpl.odb: flow/global_place.tcl $(BUILD_DIR)/2_5_scan.odb $(CPE_SDC) $(LOAD)
	$(STAGE)

$(BUILD_DIR)/3_4_place.odb: flow/detail_place.tcl $(BUILD_DIR)/3_3_gpl.odb $(CPE_SDC) $(LOAD)
	$(STAGE)

# Checks
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/3_3_gpl.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/settings.mk $(CHECK_FLOORPLAN)

test-floorplan-check: $(BUILD_DIR)/3_3_gpl.odb
	tests/floorplan_check.sh $<

# CI builds through global placement in a folder of its own, without the
# timing-driven mode that takes most of the placer's time on this design
ci-place:
	$(MAKE) BUILD_DIR=$(BUILD_DIR)/ci GPL_TIMING_DRIVEN=0 check-floorplan test-floorplan-check

# Pictures for the run records
pictures: $(BUILD_DIR)/3_4_place.odb
	mkdir -p $(BUILD_DIR)/pictures
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD_DIR)/2_4_pdn.odb $(BUILD_DIR)/pictures/2_4_pdn.png
	$(PYTHON_EXE) scripts/layout_png.py $< $(BUILD_DIR)/pictures/3_4_place.png

clean-layout:
	rm -f $(BUILD_DIR)/2_*.odb $(BUILD_DIR)/3_*.odb $(BUILD_DIR)/scan_chains.txt

clean:
	rm -rf $(BUILD_DIR)

-include model/model.mk
include ci.mk
