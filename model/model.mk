# Reference model and testbench cases

MODEL_OUT := build/model
MODEL_CASES := tests/cases
MODEL_CC := gcc
MODEL_CFLAGS := -std=c11 -O2 -Wall -Wextra
MODEL_LIB := model/cpe_model.c model/cpe_case.c
MODEL_HEADERS := model/cpe_model.h model/cpe_case.h
MODEL_CASE_NAMES := workload south north extremes flat lm_degenerate ties same_bin split_luma \
	fused_winner falling_costs latency_jit two_rows pair_a pair_b ctu_step filter_phases

.PHONY: cases check model model-cases model-check

cases: model-cases
check: model-check

model: $(MODEL_OUT)/gen_cases $(MODEL_OUT)/cpe_dump $(MODEL_OUT)/cpe_check

$(MODEL_OUT):
	mkdir -p $@

$(MODEL_OUT)/gen_cases: model/gen_cases.c $(MODEL_LIB) $(MODEL_HEADERS) | $(MODEL_OUT)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/gen_cases.c $(MODEL_LIB)

$(MODEL_OUT)/cpe_dump: model/cpe_dump.c $(MODEL_LIB) $(MODEL_HEADERS) | $(MODEL_OUT)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/cpe_dump.c $(MODEL_LIB)

$(MODEL_OUT)/cpe_check: model/cpe_check.c model/cpe_model.c model/cpe_model.h | $(MODEL_OUT)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/cpe_check.c model/cpe_model.c

# Regenerate every case, then read each one back and run the model again
model-cases: $(MODEL_OUT)/gen_cases $(MODEL_OUT)/cpe_dump
	mkdir -p $(MODEL_CASES)
	$(MODEL_OUT)/gen_cases $(MODEL_CASES)
	$(MODEL_OUT)/cpe_dump --verify $(addprefix $(MODEL_CASES)/,$(MODEL_CASE_NAMES))

# Hand-worked checks, the second model, stale cases and planted errors
model-check: model
	$(MODEL_OUT)/cpe_check
	python3 model/cross_check.py $(addprefix $(MODEL_CASES)/,$(MODEL_CASE_NAMES))
	rm -rf $(MODEL_OUT)/cases
	mkdir -p $(MODEL_OUT)/cases
	$(MODEL_OUT)/gen_cases $(MODEL_OUT)/cases > /dev/null
	for name in $(MODEL_CASE_NAMES); do diff -r $(MODEL_OUT)/cases/$$name $(MODEL_CASES)/$$name || exit 1; done
	@echo "committed cases match the generator"
	MODEL_OUT=$(MODEL_OUT) python3 model/plant_check.py
