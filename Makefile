# yuhina-cpe build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export PROJECT_ROOT := $(CURDIR)
export FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES ?= 8
export BUILD_DIR := $(PROJECT_ROOT)/build/cpe

include flow/config.mk
include flow/settings.mk

export CPE_SDC ?= $(PROJECT_ROOT)/flow/constraints/cpe_drive.sdc $(SDC_FILE)

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
TIMED = /usr/bin/time -f "%C: %e s, %M kB"
LOAD = flow/load.tcl flow/settings.mk

all: place

.PHONY: all synth floorplan scan gpl place cts repair grt route fill eco final gds views view-files liberty-check pin-offsets utilization signoff clock-report clock-coverage clock-coverage-final handoff-sdc-check tcl digest census check-floorplan test-floorplan-check ci-place pictures \
  clean-layout clean

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_4_pdn.odb
scan: $(BUILD_DIR)/2_5_scan.odb
gpl: $(BUILD_DIR)/3_3_gpl.odb
place: $(BUILD_DIR)/3_4_place.odb
cts: $(BUILD_DIR)/4_1_cts.odb
repair: $(BUILD_DIR)/4_2_repair.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_2_route.odb
fill: $(BUILD_DIR)/6_1_fill.odb
eco: $(BUILD_DIR)/6_4_eco_fill.odb
final: $(BUILD_DIR)/6_final.odb
gds: $(BUILD_DIR)/6_final.gds

# Synthesis by ORFS
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(BUILD_DIR)/orfs \
  PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
ORFS_RESULTS = $(BUILD_DIR)/orfs/results/asap7/cpe/base

$(BUILD_DIR)/1_synth.v: $(VERILOG_FILES) $(SDC_FILE) flow/config.mk
	mkdir -p $(BUILD_DIR)/logs
	$(ORFS) clean_synth
	$(TIMED) $(ORFS) synth 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	grep -q ICGx1_ASAP7_75t_SL $(ORFS_RESULTS)/1_2_yosys.v || { echo "FAIL: the clock gate did not survive synthesis"; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# Layout stages, each a fresh OpenROAD session. A stage's own settings are
# private: make gives a target's exported variables to its prerequisites,
# and from a clean build folder the first ECO round (6_2_eco) then ran with
# the last round's ECO_MODE and stopped on a database that did not exist
# yet (run r30).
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

$(BUILD_DIR)/4_1_cts.odb: flow/cts.tcl $(BUILD_DIR)/3_4_place.odb $(CPE_SDC) $(LOAD)
	$(STAGE)

$(BUILD_DIR)/4_2_repair.odb: flow/cts_repair.tcl $(BUILD_DIR)/4_1_cts.odb $(CPE_SDC) $(LOAD)
	$(STAGE)

$(BUILD_DIR)/5_1_grt.odb: flow/global_route.tcl $(BUILD_DIR)/4_2_repair.odb $(CPE_SDC) $(LOAD)
	$(STAGE)

# Detailed routing runs at its own thread count, the longest stage
export ROUTE_CORES ?= 12
ROUTE_RUN = NUM_CORES=$(ROUTE_CORES) $(TIMED) openroad -no_init -exit -threads $(ROUTE_CORES) flow/detail_route.tcl
ROUTE = mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports && \
  ROUTE_FULL=0 $(ROUTE_RUN) 2>&1 | tee $(BUILD_DIR)/logs/$(basename $(notdir $@)).log
# The last ECO round's route keeps the wires of the nets that it leaves
# alone. Should that route stop, the stage routes every signal net again
# from the same database and says so in its log.
ECO_ROUTE_STAGE = mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports && \
  { ROUTE_FULL=$(if $(filter full,$(ECO_ROUTE)),1,0) $(ROUTE_RUN) 2>&1 | tee $(BUILD_DIR)/logs/$(basename $(notdir $@)).log || \
    { echo "WARNING: the incremental route stopped: routing every signal net again"; \
      ROUTE_FULL=1 $(ROUTE_RUN) 2>&1 | tee $(BUILD_DIR)/logs/$(basename $(notdir $@))_full.log; }; }
$(BUILD_DIR)/5_2_route.odb: private export ROUTE_FROM = 5_1_grt
$(BUILD_DIR)/5_2_route.odb: private export ROUTE_TO = 5_2_route
$(BUILD_DIR)/5_2_route.odb: flow/detail_route.tcl $(BUILD_DIR)/5_1_grt.odb $(LOAD)
	$(ROUTE)

$(BUILD_DIR)/6_1_fill.odb: private export FILL_FROM = 5_2_route
$(BUILD_DIR)/6_1_fill.odb: private export FILL_TO = 6_1_fill
$(BUILD_DIR)/6_1_fill.odb: flow/fill.tcl $(BUILD_DIR)/5_2_route.odb $(LOAD)
	$(STAGE)

# Timing ECO on the extracted wires of the routed block: repair, then a
# fresh global and detailed route of every signal net, and fill
$(BUILD_DIR)/6_1_fill.spef: flow/extract.tcl $(BUILD_DIR)/6_1_fill.odb $(LOAD)
	mkdir -p $(BUILD_DIR)/logs && $(TIMED) $(OPENROAD) $< 2>&1 | tee $(BUILD_DIR)/logs/6_1_extract.log

$(BUILD_DIR)/6_2_eco.odb: private export ECO_MODE = first
$(BUILD_DIR)/6_2_eco.odb: flow/eco.tcl flow/port_eco.tcl $(BUILD_DIR)/6_1_fill.odb $(BUILD_DIR)/6_1_fill.spef $(CPE_SDC) $(LOAD)
	$(STAGE)

$(BUILD_DIR)/6_3_eco_route.odb: private export ROUTE_FROM = 6_2_eco
$(BUILD_DIR)/6_3_eco_route.odb: private export ROUTE_TO = 6_3_eco_route
$(BUILD_DIR)/6_3_eco_route.odb: flow/detail_route.tcl $(BUILD_DIR)/6_2_eco.odb $(LOAD)
	$(ROUTE)

$(BUILD_DIR)/6_4_eco_fill.odb: private export FILL_FROM = 6_3_eco_route
$(BUILD_DIR)/6_4_eco_fill.odb: private export FILL_TO = 6_4_eco_fill
$(BUILD_DIR)/6_4_eco_fill.odb: flow/fill.tcl $(BUILD_DIR)/6_3_eco_route.odb $(LOAD)
	$(STAGE)

# The ECO's last round: input port paths that miss setup expanded
# (flow/port_eco.tcl), hold, slew and capacitance misses on the extraction
# of its route repaired, if any, and routed again (flow/eco.tcl, ECO_MODE
# hold)
$(BUILD_DIR)/6_4_eco_fill.spef: private export EXTRACT_FROM = 6_4_eco_fill
$(BUILD_DIR)/6_4_eco_fill.spef: flow/extract.tcl $(BUILD_DIR)/6_4_eco_fill.odb $(LOAD)
	mkdir -p $(BUILD_DIR)/logs && $(TIMED) $(OPENROAD) $< 2>&1 | tee $(BUILD_DIR)/logs/6_4_extract.log

$(BUILD_DIR)/6_5_hold.odb: private export ECO_MODE = hold
$(BUILD_DIR)/6_5_hold.odb: flow/eco.tcl flow/port_eco.tcl $(BUILD_DIR)/6_4_eco_fill.odb $(BUILD_DIR)/6_4_eco_fill.spef $(CPE_SDC) $(LOAD)
	$(STAGE)

$(BUILD_DIR)/6_6_hold_route.odb: private export ROUTE_FROM = 6_5_hold
$(BUILD_DIR)/6_6_hold_route.odb: private export ROUTE_TO = 6_6_hold_route
$(BUILD_DIR)/6_6_hold_route.odb: flow/detail_route.tcl $(BUILD_DIR)/6_5_hold.odb $(LOAD)
	$(ECO_ROUTE_STAGE)

$(BUILD_DIR)/6_7_hold_fill.odb: private export FILL_FROM = 6_6_hold_route
$(BUILD_DIR)/6_7_hold_fill.odb: private export FILL_TO = 6_7_hold_fill
$(BUILD_DIR)/6_7_hold_fill.odb: flow/fill.tcl $(BUILD_DIR)/6_6_hold_route.odb $(LOAD)
	$(STAGE)

# The final stage also writes the DEF, the netlists and the SPEF
$(BUILD_DIR)/6_final.odb: flow/final.tcl $(BUILD_DIR)/6_7_hold_fill.odb $(CPE_SDC) $(LOAD)
	$(STAGE)

# GDS: the DEF streamed by KLayout with the kit's cell layouts. The SRAM
# macros have no layout in the kit and stay empty cells.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(ADDITIONAL_LEFS)
CELL_GDS = $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD_DIR)/klayout.lyt: flow/config.mk
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD_DIR)

$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' $(TIMED) klayout -zz -rd design_name=cpe -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD_DIR)/logs/6_gds.log

# Hand-off views: abstract LEF, Liberty at each corner in a session of its
# own, netlist, SPEF, GDS and the functional constraints
export VIEWS_DIR := $(PROJECT_ROOT)/build/views
VIEW_DB ?= $(BUILD_DIR)/6_final.odb
VIEW_SPEF ?= $(BUILD_DIR)/6_final.spef
VIEW_CORNER_ss = slow
VIEW_CORNER_tt = typical
VIEW_CORNER_ff = fast
VIEW_LIBS = $(foreach c,ss tt ff,$(VIEWS_DIR)/cpe_$(c).lib)

# `make views` writes them afresh from VIEW_DB. The files themselves do not
# depend on the database, so that a flow that reads them never starts the
# block's layout.
views: $(VIEW_DB)
	rm -f $(VIEW_LIBS) $(VIEW_LIBS:.lib=_early.lib) $(VIEWS_DIR)/cpe.lef $(VIEWS_DIR)/cpe_func.sdc $(VIEWS_DIR)/cpe_shift.sdc \
	  $(VIEWS_DIR)/cpe.sdc $(VIEWS_DIR)/MANIFEST
	$(MAKE) view-files

# The manifest names the run given as VIEW_RUN (make views VIEW_RUN=r07)
view-files: $(VIEW_LIBS) $(VIEWS_DIR)/cpe.lef $(VIEWS_DIR)/cpe_func.sdc $(VIEWS_DIR)/cpe_shift.sdc
	if [ "$(VIEW_DB)" = "$(BUILD_DIR)/6_final.odb" ]; then \
	  cp $(BUILD_DIR)/6_final.gds $(VIEWS_DIR)/cpe.gds && cp $(BUILD_DIR)/6_final.v $(VIEWS_DIR)/cpe.v && \
	  cp $(BUILD_DIR)/6_final.spef $(VIEWS_DIR)/cpe.spef; fi
	python3 scripts/views_manifest.py $(VIEWS_DIR) --database $(VIEW_DB) --spef $(VIEW_SPEF) \
	  --run "$(VIEW_RUN)" --root $(PROJECT_ROOT)

$(VIEWS_DIR)/cpe_%.lib: flow/views.tcl flow/constraints/cpe_func.sdc
	mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	VIEW_DB=$(VIEW_DB) VIEW_SPEF=$(VIEW_SPEF) VIEW_CORNER=$(VIEW_CORNER_$*) \
	  CPE_SDC=$(PROJECT_ROOT)/flow/constraints/cpe_func.sdc \
	  $(OPENROAD) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/logs/view_$*.log

# The abstract gives each M7 supply strap as abutting segments of 5.4 um,
# one for each M6 crossing where the block's current enters it, so that a
# grid solver at the top draws a copy's current along its straps
$(VIEWS_DIR)/cpe.lef: flow/abstract.tcl scripts/split_supply_pins.py
	mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs
	VIEW_DB=$(VIEW_DB) $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(BUILD_DIR)/logs/view_lef.log
	python3 scripts/split_supply_pins.py $@ $@.split --layer M7 --pitch 5.4 && mv $@.split $@

# Stand-alone constraints of each mode, with the port budgets as numbers
# against the clock ports. Each corner is measured in a session of its own,
# and the SS session, which must come last, writes the file.
$(VIEWS_DIR)/cpe_%.sdc: scripts/handoff_sdc.tcl flow/constraints/cpe_drive.sdc flow/constraints/cpe_%.sdc
	mkdir -p $(VIEWS_DIR) $(BUILD_DIR)/logs $(BUILD_DIR)/handoff_sdc
	for corner in typical fast slow; do \
	  HANDOFF_DB=$(VIEW_DB) HANDOFF_SPEF=$(VIEW_SPEF) HANDOFF_MODE=$* HANDOFF_CORNER=$$corner \
	    HANDOFF_WORK=$(BUILD_DIR)/handoff_sdc HANDOFF_OUT=$@ \
	    CPE_SDC="$(PROJECT_ROOT)/flow/constraints/cpe_drive.sdc $(PROJECT_ROOT)/flow/constraints/cpe_$*.sdc" \
	    $(OPENROAD) scripts/handoff_sdc.tcl 2>&1 | tee $(BUILD_DIR)/logs/view_sdc_$*_$$corner.log || exit 1; \
	done

# Checks
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(BUILD_DIR)/3_3_gpl.odb
	CHECK_DB=$< CHECK_SETTINGS=flow/settings.mk $(CHECK_FLOORPLAN)

test-floorplan-check: $(BUILD_DIR)/3_3_gpl.odb
	tests/floorplan_check.sh $<

# CI builds through global placement in a folder of its own, without the
# timing-driven mode that takes most of the placer's time on this design
ci-place:
	$(MAKE) BUILD_DIR=$(BUILD_DIR)/ci NUM_CORES=5 GPL_TIMING_DRIVEN=0 check-floorplan test-floorplan-check

# Pictures for the run records
pictures: $(BUILD_DIR)/3_4_place.odb
	mkdir -p $(BUILD_DIR)/pictures
	$(PYTHON_EXE) scripts/layout_png.py $(BUILD_DIR)/2_4_pdn.odb $(BUILD_DIR)/pictures/2_4_pdn.png
	$(PYTHON_EXE) scripts/layout_png.py $< $(BUILD_DIR)/pictures/3_4_place.png

clean-layout:
	rm -f $(BUILD_DIR)/[2-6]_*.odb $(BUILD_DIR)/6_final.* $(BUILD_DIR)/scan_chains.txt

clean:
	rm -rf $(BUILD_DIR)

-include model/model.mk
include ci.mk
include column.mk
include sim.mk
include flow/pair/pair.mk

# Clock insertion, skew and handoff spread at every corner and mode, on the
# final database and its SPEF (CLOCK_DB and CLOCK_SPEF= pick another stage)
CLOCK_DB ?= $(BUILD_DIR)/6_final.odb
CLOCK_SPEF ?= $(BUILD_DIR)/6_final.spef
CLOCK_CORNERS = slow typical fast
MODE_SDC_func = $(PROJECT_ROOT)/flow/constraints/cpe_drive.sdc $(PROJECT_ROOT)/flow/constraints/cpe_func.sdc
MODE_SDC_shift = $(PROJECT_ROOT)/flow/constraints/cpe_drive.sdc $(PROJECT_ROOT)/flow/constraints/cpe_shift.sdc

clock-report:
	mkdir -p $(BUILD_DIR)/reports/clock
	status=0; for corner in $(CLOCK_CORNERS); do for mode in func shift; do \
	  if [ $$mode = func ]; then sdc="$(MODE_SDC_func)"; else sdc="$(MODE_SDC_shift)"; fi; \
	  CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode \
	  CPE_SDC="$$sdc" CLOCK_REPORT=$(BUILD_DIR)/reports/clock/$$corner.$$mode.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(BUILD_DIR)/reports/clock/$$corner.$$mode.log 2>&1 || status=1; \
	  grep -h '^\(slow\|typical\|fast\) \|^FAIL' $(BUILD_DIR)/reports/clock/$$corner.$$mode.log; \
	done; done; exit $$status

# Registers that each clock reaches in each mode, on the synthesized
# netlist or a stage database (COVERAGE_INPUT)
COVERAGE_INPUT ?= $(BUILD_DIR)/1_synth.v
COVERAGE_DIR ?= $(BUILD_DIR)/reports/clock_coverage
COVERAGE_MODES ?= func shift

clock-coverage:
	mkdir -p $(COVERAGE_DIR)
	status=0; for mode in $(COVERAGE_MODES); do \
	  if [ $$mode = func ]; then sdc="$(MODE_SDC_func)"; else sdc="$(MODE_SDC_shift)"; fi; \
	  log=$(COVERAGE_DIR)/$$mode.log; \
	  NUM_CORES=1 COVERAGE_INPUT=$(COVERAGE_INPUT) COVERAGE_MODE=$$mode CPE_SDC="$$sdc" \
	    openroad -no_init -exit -threads 1 scripts/clock_coverage.tcl > $$log 2>&1 || status=1; \
	  grep -h '^coverage \|^FAIL' $$log; \
	  grep -q '^PASS' $$log || { status=1; grep -q '^FAIL' $$log || echo "FAIL: no verdict in $$log"; }; \
	done; exit $$status

clock-coverage-final:
	$(MAKE) clock-coverage COVERAGE_INPUT=$(BUILD_DIR)/6_final.odb COVERAGE_DIR=$(BUILD_DIR)/reports/clock_coverage_final

# The Liberty views against the block's own timing at SS and FF: each port's
# setup and hold slack with zero budgets, from the routed database and from
# the view, within 5 ps, then the check's own test on bad inputs
LIB_NETLIST ?= $(VIEWS_DIR)/cpe.v

liberty-check:
	mkdir -p $(BUILD_DIR)/reports/liberty
	status=0; for corner in slow fast; do \
	  tag=$$([ $$corner = slow ] && echo ss || echo ff); \
	  rm -f $(BUILD_DIR)/reports/liberty/block_$$corner.tsv $(BUILD_DIR)/reports/liberty/view_$$corner.tsv; \
	  LIB_SIDE=block LIB_CORNER=$$corner LIB_DB=$(VIEW_DB) LIB_SPEF=$(VIEW_SPEF) \
	    CPE_SDC=$(PROJECT_ROOT)/flow/constraints/cpe_func.sdc \
	    LIB_OUT=$(BUILD_DIR)/reports/liberty/block_$$corner.tsv \
	    $(OPENROAD) scripts/liberty_check.tcl > $(BUILD_DIR)/reports/liberty/block_$$corner.log 2>&1 || \
	    { echo "FAIL: block timing at $$corner, see $(BUILD_DIR)/reports/liberty/block_$$corner.log"; status=1; continue; }; \
	  LIB_SIDE=model LIB_CORNER=$$corner LIB_FILE=$(VIEWS_DIR)/cpe_$$tag.lib \
	    LIB_EARLY_FILE=$(VIEWS_DIR)/cpe_$${tag}_early.lib LIB_NETLIST=$(LIB_NETLIST) \
	    LIB_OUT=$(BUILD_DIR)/reports/liberty/view_$$corner.tsv \
	    sta -no_init -exit scripts/liberty_check.tcl > $(BUILD_DIR)/reports/liberty/view_$$corner.log 2>&1 || \
	    { echo "FAIL: view timing at $$corner, see $(BUILD_DIR)/reports/liberty/view_$$corner.log"; status=1; continue; }; \
	  python3 scripts/liberty_compare.py $$corner $(BUILD_DIR)/reports/liberty/block_$$corner.tsv \
	    $(BUILD_DIR)/reports/liberty/view_$$corner.tsv || status=1; \
	done; \
	tests/liberty_check.sh $(BUILD_DIR)/reports/liberty $(VIEWS_DIR) $(LIB_NETLIST) || status=1; \
	exit $$status

# Utilization and SLVT share of the routed block, with the check's own test
utilization: $(BUILD_DIR)/6_final.odb
	tests/utilization_check.sh $<

# North and south pin pairs of the routed block
pin-offsets: $(BUILD_DIR)/6_final.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_pin_offsets.tcl

# Every level to GDS, the sign-off command on each, and the checks of the
# project's own. Runs for hours, outside CI. Once the block's GDS stands, its
# sign-off runs beside the views, the pair's layout and the checks that read
# only the block. The pair's sign-off starts when the block's has ended,
# since its levels check reads the block's report under build/signoff, which
# a block run empties when it starts. Each run logs to a file of its own.
BLOCK_CHECKS = clock-report clock-coverage-final pin-offsets utilization scan-sim reset-sim reset-sim-netlist
VIEW_CHECKS = liberty-check handoff-sdc-check pair-flat-timing
OWN_CHECKS = $(BLOCK_CHECKS) $(VIEW_CHECKS)
SIGNOFF_RUN ?= not named
# --record renews runs/signoff.csv from both runs. signoff takes --release
# only in a run of its own, which compares its figures with that record:
# SIGNOFF_RELEASE=1 adds each level's release run, into build/release, once
# that level's own run has ended (the block's beside the pair's run).
SIGNOFF_ARGS ?=
SIGNOFF_RELEASE ?=
# Jobs of the block's run, beside the views and the checks, and of the
# pair's, which runs alone unless the block's release run goes beside it
SIGNOFF_BLOCK_JOBS ?= 12
SIGNOFF_PAIR_JOBS ?= $(if $(SIGNOFF_RELEASE),7,14)
SIGNOFF_RELEASE_JOBS ?= 8
SIGNOFF_LOGS = $(PROJECT_ROOT)/build/logs

signoff:
	$(MAKE) gds
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	signoff run signoff/cpe.toml -j $(SIGNOFF_BLOCK_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_cpe.log 2>&1 & block=$$!; \
	{ $(MAKE) views VIEW_RUN="$(SIGNOFF_RUN)" && $(MAKE) pair-gds; } > $(SIGNOFF_LOGS)/pair_layout.log 2>&1 & layout=$$!; \
	for check in $(BLOCK_CHECKS); do $(MAKE) $$check || { echo "FAIL: $$check"; status=1; }; done; \
	wait $$layout || { echo "FAIL: views or the pair's layout, see $(SIGNOFF_LOGS)/pair_layout.log"; status=1; }; \
	for check in $(VIEW_CHECKS); do $(MAKE) $$check || { echo "FAIL: $$check"; status=1; }; done; \
	wait $$block || status=1; \
	tail -n 3 $(SIGNOFF_LOGS)/signoff_cpe.log; \
	release=""; \
	if [ -n "$(SIGNOFF_RELEASE)" ]; then \
	  signoff run signoff/cpe.toml --release -j $(SIGNOFF_RELEASE_JOBS) --out build/release/cpe \
	    > $(SIGNOFF_LOGS)/release_cpe.log 2>&1 & release=$$!; \
	fi; \
	signoff run signoff/cpe_pair.toml -j $(SIGNOFF_PAIR_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_LOGS)/signoff_pair.log 2>&1 || status=1; \
	tail -n 3 $(SIGNOFF_LOGS)/signoff_pair.log; \
	if [ -n "$(SIGNOFF_RELEASE)" ]; then \
	  signoff run signoff/cpe_pair.toml --release -j $(SIGNOFF_PAIR_JOBS) --out build/release/cpe_pair \
	    > $(SIGNOFF_LOGS)/release_pair.log 2>&1 || status=1; \
	  tail -n 3 $(SIGNOFF_LOGS)/release_pair.log; \
	  wait $$release || status=1; \
	  tail -n 3 $(SIGNOFF_LOGS)/release_cpe.log; \
	fi; \
	exit $$status

# The stand-alone constraints of the views against the block's own, at SS
handoff-sdc-check:
	HANDOFF_VIEWS=$(VIEWS_DIR) tests/handoff_sdc_check.sh

# Section hashes of each stage database and the scan chains, so that two
# builds show the first stage where they part
digest:
	ls $(BUILD_DIR)/[2-6]_*.odb > /dev/null
	echo "1_synth.v, source attributes left out: $$(grep -v '^ *(\* src' $(BUILD_DIR)/1_synth.v | sha256sum | cut -c1-16)"
	echo "scan_chains.txt: $$(sha256sum < $(BUILD_DIR)/scan_chains.txt | cut -c1-16)"
	for db in $$(ls $(BUILD_DIR)/[2-6]_*.odb | sort -V); do \
	  echo "$$(basename $$db)"; \
	  DIGEST_DB=$$db DIGEST_WORK=$(BUILD_DIR)/digest $(OPENROAD) scripts/db_digest.tcl 2>&1 | grep '^digest' || exit 1; \
	done

# Census of a stage database by class (hold delay cells on scan-in and
# functional paths, repair buffers, cells and taps): make census STAGE_DB=5_1_grt
STAGE_DB ?= 6_final
census:
	CHECK_DB=$(BUILD_DIR)/$(STAGE_DB).odb $(OPENROAD) scripts/census.tcl

# Run a Tcl script in OpenROAD with the flow's settings: make tcl SCRIPT=...
tcl:
	$(OPENROAD) $(SCRIPT)
