# scan shift simulation
# SCAN_NETLIST and SCAN_CHAINS name the netlist and its chain list. The bad
# cases break SCAN_BAD_CHAIN and pass only when the simulation fails on that
# chain. One ties the SI pin of its middle flop to 0, and the other swaps two
# of its flops, which only the order check can see.
SCAN_NETLIST ?= $(OUT)/6_final.v
SCAN_CHAINS ?= $(OUT)/scan_chains.txt
SCAN_BAD_CHAIN ?= 3
SCAN_OUT ?= build/scan_shift
SCAN_MODELS := $(SCAN_OUT)/models
SCAN_SIMULATE := tests/scan_shift/simulate.sh
SCAN_SOURCES := $(SCAN_SIMULATE) tests/scan_shift/scan_shift_tb.sv $(SCAN_MODELS)/primitives.v

.PHONY: scan-shift scan-shift-bad scan-order-bad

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

scan-order-bad: $(SCAN_SOURCES) tests/scan_shift/chain_order.tcl tests/cases/scan_order_bad.tcl
	@mkdir -p $(SCAN_OUT)/order_bad
	tclsh tests/cases/scan_order_bad.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_CHAIN) $(SCAN_OUT)/order_bad/netlist.v
	@if $(SCAN_SIMULATE) $(SCAN_OUT)/order_bad/netlist.v $(SCAN_CHAINS) $(SCAN_OUT)/order_bad $(SCAN_MODELS); then \
	  echo "scan-order-bad: FAIL, the netlist with two flops swapped passed"; exit 1; \
	fi; \
	if ! grep -q "^chain $(SCAN_BAD_CHAIN)  order  FAIL " $(SCAN_OUT)/order_bad/scan_shift.log; then \
	  echo "scan-order-bad: FAIL, chain $(SCAN_BAD_CHAIN) is not reported out of order"; exit 1; \
	fi; \
	if grep "^chain [0-9]  order  FAIL " $(SCAN_OUT)/order_bad/scan_shift.log | grep -qv "^chain $(SCAN_BAD_CHAIN) "; then \
	  echo "scan-order-bad: FAIL, a chain that was not touched is reported out of order"; exit 1; \
	fi; \
	echo "scan-order-bad: PASS, the netlist with two flops swapped fails the order of chain $(SCAN_BAD_CHAIN)"
