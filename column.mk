# Column-of-four simulation, run outside CI

SHELL := /bin/bash

COLUMN_DIR := build/column
COLUMN_ROWS ?= 8
COLUMN_CTUS ?= 24
COLUMN_SEED ?= 0x636f6c756d6e
COLUMN_NBR_DELAY ?= 8
COLUMN_JOBS ?= 4
COLUMN_PLUSARGS ?=

COLUMN_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/cpe.json'))['files']))")
COLUMN_BENCH := tb/cpe_env_pkg.sv tb/cpe_env_clocks.sv tb/cpe_env_ahb.sv tb/cpe_column_copy.sv \
	tb/cpe_column_wrap.sv tb/cpe_column_tb.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
	tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_SL.sv
COLUMN_SIM := $(COLUMN_DIR)/obj/Vcpe_column_tb
COLUMN_DATA := $(COLUMN_DIR)/data

.PHONY: column-sim test-column-sim column-data column-build

column-build: $(COLUMN_SIM)

$(COLUMN_DIR)/column_gen: model/column_gen.c model/cpe_model.c model/cpe_model.h
	mkdir -p $(COLUMN_DIR)
	gcc -std=c11 -O2 -Wall -Wextra -o $@ model/column_gen.c model/cpe_model.c

# The picture depends on the make variables, so it is written on every run
column-data: $(COLUMN_DIR)/column_gen
	rm -rf $(COLUMN_DATA)
	$(COLUMN_DIR)/column_gen $(COLUMN_DATA) $(COLUMN_ROWS) $(COLUMN_CTUS) $(COLUMN_SEED)

# Randomize every unset flop and every X assignment, since Verilator has
# no X of its own
$(COLUMN_SIM): $(COLUMN_RTL) $(COLUMN_BENCH) column.mk
	mkdir -p $(COLUMN_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-assign unique --x-initial unique --threads 1 -j $(COLUMN_JOBS) \
	  -Itb -Itb/models -Irtl --top-module cpe_column_tb --Mdir $(COLUMN_DIR)/obj -o Vcpe_column_tb \
	  $(COLUMN_RTL) $(COLUMN_BENCH) > $(COLUMN_DIR)/build.log 2>&1 || { tail -40 $(COLUMN_DIR)/build.log; exit 1; }

column-sim: $(COLUMN_SIM) column-data
	set -o pipefail; /usr/bin/time -f "column-sim: %e s, %M kB" $(COLUMN_SIM) +verilator+rand+reset+2 \
	  +verilator+seed+1 +data=$(COLUMN_DATA) +nbr_delay=$(COLUMN_NBR_DELAY) $(COLUMN_PLUSARGS) \
	  2>&1 | tee $(COLUMN_DIR)/column.log
	grep -q '^COLUMN PASS' $(COLUMN_DIR)/column.log

test-column-sim: $(COLUMN_SIM) column-data
	tests/column_sim_check.sh $(COLUMN_SIM) $(COLUMN_DATA)
