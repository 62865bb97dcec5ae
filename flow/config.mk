# Synthesis settings for ORFS

export DESIGN_NAME = cpe
export DESIGN_NICKNAME = cpe
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(PROJECT_ROOT)/flow/constraints/cpe_func.sdc
export SYNTH_HDL_FRONTEND = slang

# Synthesis is mapped at the slow corner
export CORNER = WC

# LVT is the base flavour and gives the flops and the tie cells. SLVT is
# loaded for timing repair after placement and for the clock gate, which the
# wrapper instantiates as ICGx1_ASAP7_75t_SL.
export ASAP7_USE_VT = LVT SLVT

# SRAM macros
MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram_256x128 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# adders, so both are skipped and the flow's ABC speed script maps alone
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Flat synthesis
export SYNTH_HIERARCHICAL = 0

# Cells the synthesis never picks. The platform's list comes first, then
# the flops without a scan twin and the SLVT flavour (left to repair).
# The platform overwrites DONT_USE_CELLS, so the Makefile passes this on
# make's command line.
NO_SCAN_TWIN = DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* $(NO_SCAN_TWIN) *_ASAP7_75t_SL

export SKIP_REPORT_METRICS = 1
