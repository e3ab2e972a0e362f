# These rules ran from mk/ up to commit 33c3999, where rtl/ was release
# 1.0's. The Makefile no longer includes them.
# release 1.1: the coefficient stall status as a functional ECO
# The patches in eco/ are applied to a copy of rtl/ and tb/, so that rtl/ and
# the flow keep building release 1.0. The copy is synthesized with the
# released script, and that netlist is the ECO's equivalence reference. The
# ECO itself is a stage on release 1.0's final database, and the released
# finish stage then extracts and times it in a session of its own.
ECO_OUT ?= build/$(BLOCK)_eco
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_LIST := $(ECO_SRC)/rtl/files.f
ECO_HOLD_MARGIN ?= 10
ECO_CONFIG := signoff/$(BLOCK)_eco.toml

.PHONY: eco-src eco-synth eco-final

eco-src: $(ECO_SRC)/applied

$(ECO_STAMPS)/src.hash: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(RTL_FILES) tb/lbc_tb_pkg.sv tb/monsoon_lbc_tb.sv $(wildcard tb/macros/*.v tb/models/*.sv)

$(ECO_SRC)/applied: $(ECO_STAMPS)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' rtl/files.f > $(ECO_RTL_LIST)
	touch $@

# reference netlist
eco-synth: $(ECO_OUT)/ref/1_synth.v

$(ECO_STAMPS)/synth.hash: $(ECO_SRC)/applied FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(RTL_FILES) flow/synth.tcl flow/lib/liberty.tcl $(SETUP)

$(ECO_OUT)/ref/1_synth.v: $(ECO_STAMPS)/synth.hash
	@FLOW_OUT=$(ECO_OUT)/ref RTL_LIST=$(ECO_RTL_LIST) $(RUN) 1_synth $(ECO_OUT)/ref yosys -c flow/synth.tcl

# nets of the released netlist that the change reads, and its new logic
$(ECO_STAMPS)/taps.hash: $(OUT)/6_final.v FORCE
	@$(STAMP) $@ $< scripts/eco_taps.py eco/coef_stall_taps.py

$(ECO_OUT)/eco_taps.tcl: $(ECO_STAMPS)/taps.hash
	@mkdir -p $(ECO_OUT)
	@$(RUN) 5_eco_taps $(ECO_OUT) python3 scripts/eco_taps.py $(OUT)/6_final.v \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM eco/coef_stall_taps.py $@

$(ECO_STAMPS)/cone.hash: FORCE
	@$(STAMP) $@ eco/coef_stall_cone.sv flow/monsoon_lbc/eco_cone.tcl flow/lib/liberty.tcl $(SETUP)

$(ECO_OUT)/eco_cone.json: $(ECO_STAMPS)/cone.hash
	@FLOW_OUT=$(ECO_OUT) ECO_CONE_SOURCE=eco/coef_stall_cone.sv $(RUN) 5_eco_cone $(ECO_OUT) yosys -c flow/monsoon_lbc/eco_cone.tcl

# the ECO stage, then extraction, views and GDS as released
$(ECO_STAMPS)/eco.hash: $(OUT)/6_final.odb $(ECO_OUT)/eco_taps.tcl $(ECO_OUT)/eco_cone.json FORCE
	@$(STAMP) $@ $(OUT)/6_final.odb $(OUT)/6_final.spef $(OUT)/scan_chains.txt $(ECO_OUT)/eco_taps.tcl \
	  $(ECO_OUT)/eco_cone.json flow/$(BLOCK)/eco_coef_stall.tcl flow/lib/eco.tcl flow/lib/scan.tcl \
	  $(CLOSURE) $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(ECO_OUT)/5_eco.odb: $(ECO_STAMPS)/eco.hash
	@FLOW_OUT=$(ECO_OUT) ECO_RELEASE=$(OUT) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  $(RUN) 5_eco $(ECO_OUT) $(OPENROAD) flow/$(BLOCK)/eco_coef_stall.tcl

$(ECO_STAMPS)/final.hash: $(ECO_OUT)/5_eco.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/finish.tcl $(CLOSURE) $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.v $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.lyt &: $(ECO_STAMPS)/final.hash
	@FLOW_OUT=$(ECO_OUT) $(RUN) 6_final $(ECO_OUT) $(OPENROAD) flow/$(BLOCK)/finish.tcl

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.lyt
	@GDS_ALLOW_EMPTY='fake.*' $(RUN) 6_gds $(ECO_OUT) klayout -zz -rd design_name=$(BLOCK) \
	  -rd in_def=$(ECO_OUT)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(ECO_OUT)/6_final.tmp.gds -rd tech_file=$(ECO_OUT)/6_final.lyt -r $(FLOW_HOME)/util/def2stream.py
	@mv $(ECO_OUT)/6_final.tmp.gds $@

eco-final: $(ECO_OUT)/ref/1_synth.v $(ECO_OUT)/6_final.odb $(ECO_OUT)/6_final.v $(ECO_OUT)/6_final.gds

# The tap search must fail on a tap that no net carries. It runs on the
# synthesized netlist, which CI has.
.PHONY: eco-taps-bad
eco-taps-bad: $(OUT)/1_synth.v
	@mkdir -p build/checks
	@if python3 scripts/eco_taps.py $(OUT)/1_synth.v $(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  tests/cases/eco_taps_bad.py build/checks/eco_taps_bad.tcl > build/checks/eco_taps_bad.log 2>&1; then \
	  echo "eco-taps-bad: FAIL, a tap that no net carries was found"; exit 1; \
	fi; \
	if ! grep -q "FAIL, no net carries tap missing" build/checks/eco_taps_bad.log; then \
	  cat build/checks/eco_taps_bad.log; echo "eco-taps-bad: FAIL, no FAIL line for the missing tap"; exit 1; \
	fi; \
	echo "eco-taps-bad: PASS, the search fails on a tap that no net carries"
