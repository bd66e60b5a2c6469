# Scan chain definitions

# The chain files of both levels, written from their final netlists. The
# scan shift simulation reads them back against every netlist it flushes,
# and takes the hand-off file of its level when no other is named.
CHAINS_SCRIPT = scripts/chains/write_chains.tcl
CHAINS_TOOLS = $(CHAINS_SCRIPT) scripts/netsim/common.tcl scripts/netsim/write_netlist.tcl
CHAINS_FROM ?= build
CHAINS_HANDOFF ?= $(HANDOFF)/chains
CHAINS_PART = $(CHAINS_HANDOFF)/bf_part.chains
CHAINS_TOP = $(CHAINS_HANDOFF)/athwart_bf.chains

.PHONY: handoff-chains
handoff-chains: $(CHAINS_PART) $(CHAINS_TOP)

$(CHAINS_PART): $(CHAINS_FROM)/bf_part/6_final.v $(CHAINS_TOOLS)
	tclsh $(CHAINS_SCRIPT) bf_part $< $@

$(CHAINS_TOP): $(CHAINS_FROM)/athwart_bf/6_final.v $(CHAINS_FROM)/bf_part/6_final.v $(CHAINS_TOOLS)
	tclsh $(CHAINS_SCRIPT) athwart_bf $(CHAINS_FROM)/athwart_bf/6_final.v $(CHAINS_FROM)/bf_part/6_final.v $@

netsim: $(CHAINS_PART) $(CHAINS_TOP)
project-selftests: $(CHAINS_PART)

# CI routes nothing, so its scan simulation reads a chain file written
# from the placed partition
CHAINS_CI = build/chains/bf_part_3_4_place.chains

$(CHAINS_CI): build/bf_part/3_4_place.odb $(CHAINS_TOOLS)
	tclsh $(CHAINS_SCRIPT) bf_part $< $@

ci-sims: $(CHAINS_CI)
