# bf_part synthesis

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = bf_part
export DESIGN_NICKNAME = bf_part

# Sources
DESIGN_JSON ?= designs/bf_part.json
export VERILOG_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE = constraints/bf_part/flow.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views, slow and fast for the repair corners
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# Map at the slow corner, where the 8.51 ns clock is specified
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Use the delay-mapping ABC script; the stock one gives slow logic here
export ABC_AREA = 1

# Keep every register as the RTL writes it (see the hook)
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/stages/keep_registers.tcl

# Keep module names on cells for placement queries and reports
export SYNTH_HIERARCHICAL = 1

# Map every flip-flop to dfrbpq, whose scan twin is sdfrbpq
export DONT_USE_CELLS += sg13g2_dfrbp_1

# Strip the ABC buffers at the floorplan and count cells without them
export REMOVE_ABC_BUFFERS = 1
