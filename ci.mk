# Continuous integration: the README's test command is `make ci`

CI_DIR := $(PROJECT_ROOT)/build/ci
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-model ci-cpe ci-pair ci-layout ci-sim ci-flow pair-synth

ci: ci-model ci-cpe ci-pair ci-layout ci-sim ci-flow
	@echo "CI: all checks passed"

# Reference model self-check, and the committed cases against a fresh run
ci-model:
	$(MAKE) -j 1 -f model/model.mk check

# Lock, design, bench, mutants and coverage of the block
ci-cpe: ci-model
	signoff run signoff/cpe.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/signoff-cpe

# Lock, design, bench and mutants of the pair, and its constraints on its netlist
ci-pair: pair-synth ci-model
	signoff run signoff/cpe_pair.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/signoff-pair
	signoff run signoff/cpe_pair.toml --early $(PROJECT_ROOT)/build/cpe_pair/1_synth.v \
	  -j $(SIGNOFF_JOBS) --out $(CI_DIR)/signoff-pair-early

pair-synth: ci-model $(PROJECT_ROOT)/build/cpe_pair/1_synth.v

$(PROJECT_ROOT)/build/cpe_pair/1_synth.v: flow/pair/synth.tcl rtl/cpe.sv rtl/cpe_pair.sv
	yosys -q -c flow/pair/synth.tcl

# Block through global placement with the flow's own checks, the floorplan,
# scan and pin targets, the clocks of every mode and the constraints on the
# placed database
ci-layout: ci-model
	$(MAKE) ci-place
	tests/pin_offsets_check.sh $(BUILD_DIR)/ci/3_3_gpl.odb
	COVERAGE_CHECK_WORK=$(CI_DIR)/clock_coverage tests/clock_coverage_check.sh $(BUILD_DIR)/ci/3_3_gpl.odb
	signoff run signoff/cpe.toml --early $(BUILD_DIR)/ci/3_3_gpl.odb -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/signoff-cpe-early

# Four-state reset simulation of the RTL in Icarus, and the bad inputs of
# both its modes (the netlist mode runs on the routed netlist in make signoff),
# and the test of the abstract's strap segments
ci-sim: ci-model
	$(MAKE) reset-sim test-reset-sim test-reset-sim-netlist
	tests/split_pins_check.sh

# The settings that make gives each stage from the global routes to the
# final database, and the check's tests: with the stages' settings no longer
# private, and no ECO_MODE of the first ECO round, it must fail, and so it
# must when an ECO round's route has no full route to fall back on
ci-flow:
	tests/stage_env_check.sh
	mkdir -p $(CI_DIR)
	sed -e 's/private export/export/' -e '/ECO_MODE = first/d' Makefile > $(CI_DIR)/Makefile.inherit
	tests/stage_env_check.sh $(CI_DIR)/Makefile.inherit > $(CI_DIR)/stage_env_inherit.log 2>&1; \
	  status=$$?; grep -q "FAIL: the stages above got other settings" $(CI_DIR)/stage_env_inherit.log && [ $$status -eq 1 ] \
	  || { cat $(CI_DIR)/stage_env_inherit.log; echo "FAIL: the stage settings check passed on inherited settings"; exit 1; }
	@echo "stage settings check: failed on inherited settings, as it should"
	sed -e 's/\$$(ECO_ROUTE_STAGE)/$$(ROUTE)/' Makefile > $(CI_DIR)/Makefile.nofallback
	tests/stage_env_check.sh $(CI_DIR)/Makefile.nofallback > $(CI_DIR)/stage_env_nofallback.log 2>&1; \
	  status=$$?; grep -q "FAIL: make stopped" $(CI_DIR)/stage_env_nofallback.log && [ $$status -eq 1 ] \
	  || { cat $(CI_DIR)/stage_env_nofallback.log; echo "FAIL: the stage settings check passed without the ECO route's fallback"; exit 1; }
	@echo "stage settings check: failed without the ECO route's fallback, as it should"
