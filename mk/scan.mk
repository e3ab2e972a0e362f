# scan shift simulation
# SCAN_NETLIST and SCAN_CHAINS name the netlist and its chain list. The bad
# case ties the SI pin of the middle flop of SCAN_BAD_CHAIN to 0, and passes
# only when the simulation fails on that chain.
SCAN_NETLIST ?= $(OUT)/6_final.v
SCAN_CHAINS ?= $(OUT)/scan_chains.txt
SCAN_BAD_CHAIN ?= 3
SCAN_OUT := build/scan_shift
SCAN_MODELS := $(SCAN_OUT)/models
SCAN_SIMULATE := tests/scan_shift/simulate.sh
SCAN_SOURCES := $(SCAN_SIMULATE) tests/scan_shift/scan_shift_tb.sv $(SCAN_MODELS)/primitives.v

.PHONY: scan-shift scan-shift-bad

$(SCAN_MODELS)/primitives.v: tests/scan_shift/cell_models.sh
	tests/scan_shift/cell_models.sh $(CELL_MODELS) $(SCAN_MODELS)

# a netlist from a database copied into the scan folder
$(SCAN_OUT)/%.v: $(SCAN_OUT)/%.odb tests/scan_shift/write_netlist.tcl
	NETLIST_DB=$< NETLIST_FILE=$@ FLOW_OUT=$(SCAN_OUT) FLOW_THREADS=1 \
	  openroad -no_init -threads 1 -exit tests/scan_shift/write_netlist.tcl

# The netlist and chain list are no prerequisites, so that the simulation
# never starts the flow. simulate.sh fails when either is missing.
scan-shift: $(SCAN_SOURCES)
	$(SCAN_SIMULATE) $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_OUT)/good $(SCAN_MODELS)

scan-shift-bad: $(SCAN_SOURCES) tests/cases/scan_shift_bad.tcl
	@mkdir -p $(SCAN_OUT)/bad
	tclsh tests/cases/scan_shift_bad.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_CHAIN) $(SCAN_OUT)/bad/netlist.v
	@if $(SCAN_SIMULATE) $(SCAN_OUT)/bad/netlist.v $(SCAN_CHAINS) $(SCAN_OUT)/bad $(SCAN_MODELS); then \
	  echo "scan-shift-bad: FAIL, the damaged netlist passed"; exit 1; \
	fi; \
	if ! grep "^chain $(SCAN_BAD_CHAIN) .* FAIL " $(SCAN_OUT)/bad/scan_shift.log | grep -qv "every bit inverted"; then \
	  echo "scan-shift-bad: FAIL, chain $(SCAN_BAD_CHAIN) is not reported as broken"; exit 1; \
	fi; \
	echo "scan-shift-bad: PASS, the damaged netlist fails on chain $(SCAN_BAD_CHAIN)"
