# =============================================================================
# config.mk  ORFS synthesis settings of parowan_ec
# =============================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)

# =============================================================================
# Design
# =============================================================================

export DESIGN_NAME     = parowan_ec
export DESIGN_NICKNAME = parowan_ec
export PLATFORM        = sky130hd

export RTL_FILES     ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES  = $(foreach file,$(RTL_FILES),$(abspath $(file)))
export SDC_FILE       = $(PROJECT_DIR)/constraints/func.sdc

export FLOW_BUILD ?= $(PROJECT_DIR)/build/parowan_ec
export WORK_HOME   = $(abspath $(FLOW_BUILD))/orfs
export NUM_CORES   = 8

# =============================================================================
# Memories
# =============================================================================

VIEWS := $(PROJECT_DIR)/build/flow/views/patched

export ADDITIONAL_LEFS = $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Booth multipliers and the stock adder map keep the cell count near the
# estimate. The RTL writes its wide adders as kept Kogge-Stone halves, because
# the early ABC pass otherwise folds them into ripple chains.
export SYNTH_ARGS     = -booth

# ORFS hands the SDC period to ABC unchanged, and ABC reads picoseconds.
export ABC_CLOCK_PERIOD_IN_PS := $(shell awk '/create_clock/ && /-name clk /{for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1) * 1000}' $(SDC_FILE))
