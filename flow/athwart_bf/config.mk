# athwart_bf synthesis

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = athwart_bf
export DESIGN_NICKNAME = athwart_bf

# Sources, with the partition kept as a black box for its hardened views
DESIGN_JSON ?= design.json
export VERILOG_FILES ?= $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE = constraints/athwart_bf/flow.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = bf_part

# SRAM views, slow and fast for the repair corners. The SRAM wrapper names
# every kit SRAM, so all three are read.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Map at the slow corner, where the 8.51 ns clock is specified
export LIB_FILES = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 8510

# Use the delay-mapping ABC script; the stock one gives slow logic here
export ABC_AREA = 1

# Keep every register as the RTL writes it, the distribution branches'
# stages among them (see the hook)
export SYNTH_CANONICALIZE_TCL = $(CURDIR)/flow/stages/keep_registers.tcl

# Keep module names on cells for placement queries and reports
export SYNTH_HIERARCHICAL = 1

# Map every flip-flop to dfrbpq, whose scan twin is sdfrbpq
export DONT_USE_CELLS += sg13g2_dfrbp_1

# Strip the ABC buffers at the floorplan and count cells without them
export REMOVE_ABC_BUFFERS = 1
