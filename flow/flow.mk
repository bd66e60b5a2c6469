# Physical flow

# Every stage is redone when the content of its inputs changes. A stage's
# .hash file holds the digest of its scripts, settings, constraints and
# input database; it is rewritten only when the digest differs, so make
# compares the output's date against that file alone.

FLOW_THREADS ?= 4
PYTHON_EXE ?= python3
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
STAGE_SHELL = bash -o pipefail -c

bf_part_DESIGN ?= designs/bf_part.json
athwart_bf_DESIGN ?= design.json

# The top reads the partition's views from its placed database
athwart_bf_MACRO_VIEWS = build/bf_part/abstract/bf_part.lef build/bf_part/abstract/bf_part_slow.lib \
  build/bf_part/abstract/bf_part_fast.lib build/bf_part/abstract/bf_part_typ.lib \
  build/bf_part/abstract/bf_part_slow_latency.txt build/bf_part/abstract/bf_part_fast_latency.txt

# The SRAM LEFs declare bit-cell kit cells that have no layout of their own
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# LEF and GDS files of each level's cells and macros
sram_views = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$(1)/RM_IHPSG13_1P_$(2)_c2_bm_bist.$(1)
bf_part_LEFS = $(call sram_views,lef,512x64)
athwart_bf_LEFS = $(call sram_views,lef,64x64) $(call sram_views,lef,512x32) build/bf_part/abstract/bf_part.lef
bf_part_GDS = $(call sram_views,gds,512x64)
athwart_bf_GDS = $(call sram_views,gds,64x64) $(call sram_views,gds,512x32) build/bf_part/6_final.gds
level_lefs = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $($(1)_LEFS)
level_gds = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds $($(1)_GDS)

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
# Synthesis reads the design file's sources and settings, not its bench
design_without_bench = python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); d.pop("bench",None); print(json.dumps(d,sort_keys=True))'
common_inputs = flow/stages/common.tcl flow/stages/clear_macros.tcl flow/$(1)/settings.tcl $(wildcard constraints/$(1)/*.sdc) /opt/signoff/sdc.tcl

.PHONY: FORCE
FORCE:

# $(1) level, $(2) stage, $(3) script, $(4) input, $(5) output, $(6) other inputs
define flow_stage
build/$(1)/$(2).hash: $(4) $(6) FORCE
	@mkdir -p $$(@D)
	@cat $(call common_inputs,$(1)) $(3) $(6) $(4) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(5): build/$(1)/$(2).hash
	@mkdir -p build/$(1)/logs
	@echo "== $(1) $(2)"
	$(STAGE_SHELL) 'LEVEL=$(1) NUM_THREADS=$(FLOW_THREADS) NETLIST=$(4) STAGE_INPUT=$(4) STAGE_OUTPUT=$$@ /usr/bin/time -f "$(2): %e s, %M KB" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(3) 2>&1 | tee build/$(1)/logs/$(2).log'

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/$(5)
endef

# $(1) level
define flow_level
build/$(1)/synth.hash: $$($(1)_DESIGN) FORCE
	@mkdir -p $$(@D)
	@{ cat flow/$(1)/config.mk flow/stages/keep_registers.tcl; $(design_without_bench) $$($(1)_DESIGN); \
	  cat $$(call design_files,$$($(1)_DESIGN)); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# Synthesize with OpenROAD-flow-scripts, then drop the parameters that
# Yosys keeps on a black box's instances, which OpenROAD's netlist reader
# does not accept
build/$(1)/synth.v: build/$(1)/synth.hash
	@echo "== $(1) synth"
	$(ORFS_MAKE) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk DESIGN_JSON=$$($(1)_DESIGN) \
	  WORK_HOME=build/$(1)/orfs NUM_CORES=$(FLOW_THREADS) clean_synth \
	  build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v
	perl -0pe 's/^(\s*)(\w+) #\((?:[^()]|\([^()]*\))*\)\s*(\w+) \(/$$$$1$$$$2 $$$$3 (/mg' \
	  build/$(1)/orfs/results/ihp-sg13g2/$(1)/base/1_2_yosys.v > $$@
	cp build/$(1)/orfs/reports/ihp-sg13g2/$(1)/base/synth_stat.txt build/$(1)/synth_stat.txt

.PHONY: $(1)-synth
$(1)-synth: build/$(1)/synth.v

$(call flow_stage,$(1),floorplan,flow/stages/floorplan.tcl,build/$(1)/synth.v,2_1_floorplan.odb,$$($(1)_MACRO_VIEWS))
$(call flow_stage,$(1),macros,flow/$(1)/macros.tcl,build/$(1)/2_1_floorplan.odb,2_2_macros.odb)
$(call flow_stage,$(1),pins,flow/$(1)/pins.tcl,build/$(1)/2_2_macros.odb,2_3_pins.odb)
$(call flow_stage,$(1),scan,flow/stages/scan.tcl,build/$(1)/2_3_pins.odb,2_4_scan.odb)
$(call flow_stage,$(1),grid,flow/$(1)/grid.tcl,build/$(1)/2_4_scan.odb,2_5_grid.odb)
$(call flow_stage,$(1),gplace,flow/stages/global_place.tcl,build/$(1)/2_5_grid.odb,3_1_gplace.odb)
$(call flow_stage,$(1),chains,flow/$(1)/chains.tcl,build/$(1)/3_1_gplace.odb,3_2_chains.odb)
$(call flow_stage,$(1),resize,flow/stages/resize.tcl,build/$(1)/3_2_chains.odb,3_3_resize.odb)
$(call flow_stage,$(1),place,flow/stages/detail_place.tcl,build/$(1)/3_3_resize.odb,3_4_place.odb)
$(call flow_stage,$(1),cts,flow/stages/clock_tree.tcl,build/$(1)/3_4_place.odb,4_1_cts.odb,flow/stages/balance_clocks.tcl)
$(call flow_stage,$(1),groute,flow/stages/global_route.tcl,build/$(1)/4_1_cts.odb,5_1_groute.odb,flow/$(1)/congestion.tcl flow/stages/split_clock_fanout.tcl $(wildcard flow/$(1)/before_route.tcl))
$(call flow_stage,$(1),droute,flow/stages/detail_route.tcl,build/$(1)/5_1_groute.odb,5_2_route.odb,flow/stages/antenna_rounds.tcl)
$(call flow_stage,$(1),eco,flow/stages/eco.tcl,build/$(1)/5_2_route.odb,5_3_eco.odb,flow/stages/extract.tcl flow/stages/antenna_rounds.tcl flow/stages/reroute.tcl $(wildcard flow/$(1)/eco.tcl))
$(call flow_stage,$(1),fix,flow/stages/fix.tcl,build/$(1)/5_3_eco.odb,5_4_fix.odb,flow/stages/delay_buffers.tcl flow/stages/reroute.tcl flow/stages/extract.tcl flow/stages/antenna_rounds.tcl)
$(call flow_stage,$(1),final,flow/stages/final.tcl,build/$(1)/5_4_fix.odb,6_final.odb)

# Stream the routed DEF with the cells' and macros' layouts. The layer
# file finds its LEFs relative to the DEF's folder.
build/$(1)/6_final.gds: build/$(1)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) \
	  --lef-files $$(call level_lefs,$(1)) --map-files $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
	$(STAGE_SHELL) 'GDS_ALLOW_EMPTY="$$(GDS_ALLOW_EMPTY)" klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def \
	  -rd in_files="$$(call level_gds,$(1))" -rd seal_file= -rd out_file=$$@ \
	  -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/$(1)/logs/gds.log'

.PHONY: $(1)-gds
$(1)-gds: build/$(1)/6_final.gds

# Hold the placed design to the floorplan and scan targets
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: build/$(1)/3_4_place.odb
	LEVEL=$(1) CHECK_DATABASE=build/$(1)/3_4_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Picture of the final design, or of another stage's, cells coloured by
# unit and fillers left out
PICTURE_SOURCE ?= 6_final
.PHONY: $(1)-picture
$(1)-picture: build/$(1)/$$(PICTURE_SOURCE).odb
	STAGE_INPUT=$$< STAGE_OUTPUT=build/$(1)/layout.txt openroad -exit -no_init flow/stages/picture.tcl
	python3 flow/stages/picture.py build/$(1)/layout.txt build/$(1)/layout.png 900

# Constraints and taps before routing, on the placed design or, where CI
# places nothing, on the synthesized netlist
.PHONY: $(1)-early $(1)-early-synth
$(1)-early: build/$(1)/3_4_place.odb
	signoff run signoff/$(1).toml --early build/$(1)/3_4_place.odb

$(1)-early-synth: build/$(1)/synth.v $$($(1)_MACRO_VIEWS)
	signoff run signoff/$(1).toml --early build/$(1)/synth.v
endef

$(eval $(call flow_level,bf_part))
$(eval $(call flow_level,athwart_bf))

# Partition views for the top, from the routed partition, or from an
# earlier stage's database (without parasitics) to start the top early
ABSTRACT_SOURCE ?= 6_final
build/bf_part/abstract.hash: build/bf_part/$(ABSTRACT_SOURCE).odb FORCE
	@cat $(call common_inputs,bf_part) flow/stages/abstract.tcl flow/stages/abstract_antenna.py $< | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(athwart_bf_MACRO_VIEWS) &: build/bf_part/abstract.hash
	for corner in slow fast typ; do \
	  LEVEL=bf_part CORNER=$$corner STAGE_INPUT=build/bf_part/$(ABSTRACT_SOURCE).odb STAGE_OUTPUT=build/bf_part/abstract \
	    openroad -exit -no_init -threads $(FLOW_THREADS) flow/stages/abstract.tcl \
	    > build/bf_part/logs/abstract_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: bf_part-abstract
bf_part-abstract: $(athwart_bf_MACRO_VIEWS)

# CI: the partition through global placement, scan stitching, repair and
# legalization, held to its constraints, macro legality and supply
# connections, then to the floorplan and scan targets and to signoff's
# early checks
.PHONY: bf_part-ci
bf_part-ci: build/bf_part/3_4_place.odb
	$(STAGE_SHELL) 'LEVEL=bf_part NUM_THREADS=$(FLOW_THREADS) STAGE_INPUT=$< \
	  openroad -exit -no_init -threads $(FLOW_THREADS) flow/stages/checks.tcl 2>&1 | tee build/bf_part/logs/checks.log'
	$(MAKE) --no-print-directory bf_part-check-floorplan bf_part-early

# Deliberately broken copies must fail the floorplan check
.PHONY: check-floorplan-selftest
check-floorplan-selftest: build/bf_part/3_4_place.odb
	CHECK_DATABASE=build/bf_part/3_4_place.odb tclsh scripts/check_floorplan_selftest.tcl
