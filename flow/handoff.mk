# Hand-off views of the top

# The top's views go beside the partition's, from the routed databases of
# both levels. Point the sources at another run's folders to build the
# views of that run, for example HANDOFF_TOP_SOURCE=build/snap07/athwart_bf.
HANDOFF_TOP_SOURCE ?= build/athwart_bf
HANDOFF_PARTITION_SOURCE ?= build/bf_part
HANDOFF_THREADS ?= 2
HANDOFF_TOP = $(HANDOFF)/athwart_bf
HANDOFF_CONFIG ?= signoff/athwart_bf.toml

HANDOFF_ENV = HANDOFF_TOP_SOURCE=$(HANDOFF_TOP_SOURCE) HANDOFF_PARTITION_SOURCE=$(HANDOFF_PARTITION_SOURCE) \
  HANDOFF_OUTPUT=$(HANDOFF_TOP) HANDOFF_CONFIG=$(HANDOFF_CONFIG) NUM_THREADS=$(HANDOFF_THREADS)
HANDOFF_OPENROAD = $(HANDOFF_ENV) openroad -exit -no_init -threads $(HANDOFF_THREADS)

# $(1) step name, $(2) command; the step's output goes to its log too
handoff_step = @echo "== athwart_bf hand-off: $(1)"; start=$$SECONDS; \
  $(2) 2>&1 | tee $(HANDOFF_TOP)/logs/$(1).log; \
  echo "   $(1): $$((SECONDS - start)) s"

.PHONY: handoff-top handoff-top-copies handoff-top-parasitics handoff-top-constraints \
  handoff-top-abstract handoff-top-timing handoff-top-pins

# Each step reads what the one before it wrote, so they run in turn
handoff-top:
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)/logs
	for step in copies parasitics constraints abstract timing pins; do \
	  $(MAKE) --no-print-directory handoff-top-$$step || exit 1; \
	done
	@echo "athwart_bf hand-off views in $(HANDOFF_TOP)"

# Layout and netlists, copied and compared with their sources
handoff-top-copies:
	cp $(HANDOFF_TOP_SOURCE)/6_final.gds $(HANDOFF_TOP)/athwart_bf.gds
	cp $(HANDOFF_TOP_SOURCE)/6_final.v $(HANDOFF_TOP)/athwart_bf.v
	cp $(HANDOFF_PARTITION_SOURCE)/6_final.v $(HANDOFF_TOP)/bf_part.v
	cmp $(HANDOFF_TOP_SOURCE)/6_final.gds $(HANDOFF_TOP)/athwart_bf.gds
	cmp $(HANDOFF_TOP_SOURCE)/6_final.v $(HANDOFF_TOP)/athwart_bf.v
	cmp $(HANDOFF_PARTITION_SOURCE)/6_final.v $(HANDOFF_TOP)/bf_part.v

# SPEF of the slow, typical and fast corners from one extraction, each
# read back onto the hand-off netlist and held to the typical one's
# capacitance, then the check's run on broken copies
HANDOFF_SPEF = $(foreach corner,slow typ fast,$(HANDOFF_TOP)/athwart_bf_$(corner).spef)
handoff-top-parasitics:
	$(call handoff_step,parasitics,$(HANDOFF_OPENROAD) flow/stages/handoff_extract.tcl)
	$(call handoff_step,check_spef,CHECK_SPEF="$(HANDOFF_SPEF)" CHECK_NETLIST=$(HANDOFF_TOP)/athwart_bf.v \
	  $(HANDOFF_ENV) sta -no_init -exit scripts/views/check_spef.tcl)
	$(call handoff_step,check_spef_selftest,SELFTEST_WORK=$(HANDOFF_TOP)/checks CHECK_SPEF="$(HANDOFF_SPEF)" \
	  CHECK_NETLIST=$(HANDOFF_TOP)/athwart_bf.v $(HANDOFF_ENV) tclsh scripts/views/check_spef_selftest.tcl)

# One self-contained SDC for each sign-off mode, a session each, each
# timed against the mode's own files, then the check's run on broken
# copies
handoff-top-constraints:
	modes=$$($(PYTHON) -c 'import sys, tomllib; print(" ".join(mode["name"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]))' $(HANDOFF_CONFIG)); \
	for mode in $$modes; do \
	  $(MAKE) --no-print-directory handoff-top-mode HANDOFF_MODE=$$mode || exit 1; \
	done
	$(call handoff_step,check_sdc,SELFTEST_WORK=$(HANDOFF_TOP)/checks $(HANDOFF_ENV) tclsh scripts/views/check_sdc.tcl)
	$(call handoff_step,check_sdc_selftest,SELFTEST_WORK=$(HANDOFF_TOP)/checks $(HANDOFF_ENV) tclsh scripts/views/check_sdc_selftest.tcl)

.PHONY: handoff-top-mode
handoff-top-mode:
	$(call handoff_step,constraints_$(HANDOFF_MODE),MODE=$(HANDOFF_MODE) $(HANDOFF_OPENROAD) flow/stages/handoff_constraints.tcl)

# Abstract LEF, then its check against the routed database and the
# check's own run on broken copies
handoff-top-abstract:
	$(call handoff_step,abstract,$(HANDOFF_OPENROAD) flow/stages/handoff_abstract.tcl)
	$(call handoff_step,check_lef,CHECK_LEF=$(HANDOFF_TOP)/athwart_bf.lef $(HANDOFF_OPENROAD) scripts/views/check_lef.tcl)
	$(call handoff_step,check_lef_selftest,SELFTEST_WORK=$(HANDOFF_TOP)/checks CHECK_LEF=$(HANDOFF_TOP)/athwart_bf.lef \
	  $(HANDOFF_ENV) tclsh scripts/views/check_lef_selftest.tcl)

# Liberty of each corner in a session of its own from the func mode's
# SDC, each checked against the block's timing at its corner, then the
# check's run on broken copies
HANDOFF_CORNERS = slow typ fast
handoff-top-timing:
	for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory handoff-top-corner HANDOFF_CORNER=$$corner || exit 1; \
	done
	$(call handoff_step,check_liberty_selftest,SELFTEST_WORK=$(HANDOFF_TOP)/checks \
	  CHECK_LIBERTY=$(HANDOFF_TOP)/athwart_bf_slow.lib CHECK_OTHER_CORNER=$(HANDOFF_TOP)/athwart_bf_typ.lib \
	  $(HANDOFF_ENV) tclsh scripts/views/check_liberty_selftest.tcl)

.PHONY: handoff-top-corner
handoff-top-corner:
	$(call handoff_step,timing_$(HANDOFF_CORNER),CORNER=$(HANDOFF_CORNER) $(HANDOFF_OPENROAD) flow/stages/handoff_timing.tcl)
	$(call handoff_step,check_liberty_$(HANDOFF_CORNER),CHECK_CORNER=$(HANDOFF_CORNER) \
	  CHECK_LIBERTY=$(HANDOFF_TOP)/athwart_bf_$(HANDOFF_CORNER).lib $(HANDOFF_OPENROAD) scripts/views/check_liberty.tcl)

# Pin tables for the integration notes
handoff-top-pins:
	tclsh scripts/views/pin_table.tcl $(HANDOFF_TOP)/athwart_bf.lef athwart_bf \
	  $(HANDOFF_TOP)/athwart_bf_pins.rst $(HANDOFF_TOP)/athwart_bf_pin_groups.rst
