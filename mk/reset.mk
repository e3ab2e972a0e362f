# four-state reset simulation
# The bench runs on the RTL and on the synthesized netlist, and on the final
# netlist for sign-off. RESET_NETLIST is the netlist from which the registers
# behind the control points are listed for the RTL run as well.
RESET_NETLIST ?= $(OUT)/1_synth.v
RESET_FINAL ?= $(OUT)/6_final.v
RESET_XCHECK_OUT ?= build/reset_xcheck
CELL_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_MODELS := $(RESET_XCHECK_OUT)/models
RESET_SIMULATE := tests/reset_xcheck/simulate.sh

.PHONY: reset-xcheck reset-xcheck-final reset-xcheck-bad

$(RESET_MODELS)/primitives.v: tests/scan_shift/cell_models.sh
	tests/scan_shift/cell_models.sh $(CELL_MODELS) $(RESET_MODELS)

# The netlists are no prerequisites, so that the simulation never starts the
# flow. simulate.sh fails when one is missing.
reset-xcheck: $(RESET_MODELS)/primitives.v
	$(RESET_SIMULATE) rtl $(RTL_LIST) $(RESET_NETLIST) $(RESET_XCHECK_OUT)/rtl $(CELL_MODELS)
	$(RESET_SIMULATE) netlist $(RESET_NETLIST) $(RESET_NETLIST) $(RESET_XCHECK_OUT)/synth $(RESET_MODELS)

reset-xcheck-final: $(RESET_MODELS)/primitives.v
	$(RESET_SIMULATE) netlist $(RESET_FINAL) $(RESET_FINAL) $(RESET_XCHECK_OUT)/final $(RESET_MODELS)

# Two copies of the RTL each lose one reset. The correlator clusters' run flag
# must fail the RTL run, and the AHB transfer state, which RTL simulation
# hides, must fail the run on the copy's own synthesized netlist.
RESET_BAD := $(RESET_XCHECK_OUT)/bad

reset-xcheck-bad: $(RESET_MODELS)/primitives.v tests/cases/reset_xcheck_bad.tcl
	@rm -rf $(RESET_BAD)
	tclsh tests/cases/reset_xcheck_bad.tcl $(RTL_LIST) active $(RESET_BAD)/active
	tclsh tests/cases/reset_xcheck_bad.tcl $(RTL_LIST) state $(RESET_BAD)/state
	@RTL_LIST=$(RESET_BAD)/state/files.f FLOW_OUT=$(RESET_BAD)/state FLOW_THREADS=2 \
	  yosys -q -l $(RESET_BAD)/state/synth.log -c flow/synth.tcl > /dev/null 2>&1 || \
	  { tail -5 $(RESET_BAD)/state/synth.log; echo "reset-xcheck-bad: FAIL, the state copy does not synthesize"; exit 1; }
	@if $(RESET_SIMULATE) rtl $(RESET_BAD)/active/files.f $(RESET_NETLIST) $(RESET_BAD)/active/sim $(CELL_MODELS); then \
	  echo "reset-xcheck-bad: FAIL, the RTL without the cluster run flag reset passed"; exit 1; \
	fi; \
	if ! grep -q "FAIL .*unknown control:.* u_correlator.g_cluster\[0\].u_cluster.active" $(RESET_BAD)/active/sim/reset_xcheck.log; then \
	  echo "reset-xcheck-bad: FAIL, the cluster run flag is not reported unknown"; exit 1; \
	fi
	@if $(RESET_SIMULATE) netlist $(RESET_BAD)/state/1_synth.v $(RESET_BAD)/state/1_synth.v $(RESET_BAD)/state/sim $(RESET_MODELS); then \
	  echo "reset-xcheck-bad: FAIL, the netlist without the AHB state reset passed"; exit 1; \
	fi; \
	if ! grep -q "FAIL .*unknown.*: .*\(hreadyout\|hresp\|u_ahb_slave\.state\)" $(RESET_BAD)/state/sim/reset_xcheck.log; then \
	  echo "reset-xcheck-bad: FAIL, the AHB slave is not reported unknown"; exit 1; \
	fi
	@echo "reset-xcheck-bad: PASS, the RTL fails without the cluster run flag reset and the netlist without the AHB state reset"
