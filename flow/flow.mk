# Physical flow

# Every stage is redone when the content of its inputs changes. A stage's
# .hash file holds the digest of its scripts, settings, constraints and
# input database; it is rewritten only when the digest differs, so make
# compares the output's date against that file alone.

FLOW_THREADS ?= 4
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
STAGE_SHELL = bash -o pipefail -c

bf_part_DESIGN ?= designs/bf_part.json
athwart_bf_DESIGN ?= design.json

# The top reads the partition's views from its placed database
athwart_bf_MACRO_VIEWS = build/bf_part/abstract/bf_part.lef build/bf_part/abstract/bf_part_slow.lib \
  build/bf_part/abstract/bf_part_fast.lib build/bf_part/abstract/bf_part_typ.lib

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
common_inputs = flow/stages/common.tcl flow/$(1)/settings.tcl $(wildcard constraints/$(1)/*.sdc) /opt/signoff/sdc.tcl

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
	@cat flow/$(1)/config.mk $$($(1)_DESIGN) $$(call design_files,$$($(1)_DESIGN)) | sha256sum > $$@.new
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
$(call flow_stage,$(1),groute,flow/stages/global_route.tcl,build/$(1)/3_4_place.odb,5_1_groute.odb,flow/$(1)/congestion.tcl)

# Hold the placed design to the floorplan and scan targets
.PHONY: $(1)-check-floorplan
$(1)-check-floorplan: build/$(1)/3_4_place.odb
	LEVEL=$(1) CHECK_DATABASE=build/$(1)/3_4_place.odb openroad -exit -no_init scripts/check_floorplan.tcl

# Picture of the placed design, cells coloured by unit
.PHONY: $(1)-picture
$(1)-picture: build/$(1)/3_4_place.odb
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

# Partition views for the top, from the placed partition
build/bf_part/abstract.hash: build/bf_part/3_4_place.odb FORCE
	@cat $(call common_inputs,bf_part) flow/stages/abstract.tcl $< | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(athwart_bf_MACRO_VIEWS) &: build/bf_part/abstract.hash
	for corner in slow fast typ; do \
	  LEVEL=bf_part CORNER=$$corner STAGE_INPUT=build/bf_part/3_4_place.odb STAGE_OUTPUT=build/bf_part/abstract \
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
