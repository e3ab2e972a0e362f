BLOCK := monsoon_lbc
FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8
OUT ?= build/$(BLOCK)
RTL_LIST ?= rtl/files.f

export FLOW_HOME
export FLOW_OUT := $(OUT)
export FLOW_THREADS := $(THREADS)
export RTL_LIST

OPENROAD := openroad -no_init -threads $(THREADS) -exit
RUN := scripts/run_stage.sh
STAMP := scripts/stamp.sh
STAMPS := $(OUT)/stamps

RTL_FILES = $(RTL_LIST) $(shell sed -e 's/\/\/.*//' -e '/^[-+]/d' $(RTL_LIST))
SETUP := flow/$(BLOCK)/setup.tcl
LIBRARY := flow/lib/load.tcl flow/lib/checks.tcl flow/lib/floorplan.tcl
FUNC_SDC := constraints/$(BLOCK)_func.sdc

.PHONY: synth floorplan place ci-place clean-flow FORCE
.SECONDARY:

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
place: $(OUT)/3_place.odb
ci-place: $(OUT)/3_place_global.odb

# Each stage depends on a stamp that holds a hash of its inputs, rewritten
# only when that hash changes, so new dates on a fresh checkout rebuild nothing.
$(STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ flow/synth.tcl flow/lib/liberty.tcl $(SETUP) $(RTL_FILES)

$(STAMPS)/floorplan.hash: $(OUT)/1_synth.v FORCE
	@$(STAMP) $@ $< $(OUT)/1_synth_scan_exempt.txt flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl \
	  flow/lib/scan.tcl $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(STAMPS)/place_global.hash: $(OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/place_global.tcl $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(STAMPS)/place.hash: $(OUT)/3_place_global.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/place_detail.tcl flow/lib/report.tcl flow/lib/scan.tcl $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(OUT)/1_synth.v: $(STAMPS)/synth.hash
	@$(RUN) 1_synth $(OUT) yosys -c flow/synth.tcl

$(OUT)/2_floorplan.odb: $(STAMPS)/floorplan.hash
	@$(RUN) 2_floorplan $(OUT) $(OPENROAD) flow/$(BLOCK)/floorplan.tcl

$(OUT)/3_place_global.odb: $(STAMPS)/place_global.hash
	@$(RUN) 3_place_global $(OUT) $(OPENROAD) flow/$(BLOCK)/place_global.tcl

$(OUT)/3_place.odb: $(STAMPS)/place.hash
	@QT_QPA_PLATFORM=offscreen $(RUN) 3_place $(OUT) $(OPENROAD) flow/$(BLOCK)/place_detail.tcl

clean-flow:
	rm -rf $(OUT)

# continuous integration: function, model, placement, early sign-off, targets
SIGNOFF_CONFIG := signoff/$(BLOCK).toml

.PHONY: ci model-test signoff-function signoff-function-1100 signoff-early
ci: model-test signoff-function signoff-function-1100 place check-floorplan check-floorplan-bad prove-shift prove-shift-bad reset-xcheck reset-xcheck-bad crossing-test crossing-test-bad signoff-early grade-check-floorplan grade-early

model-test:
	python3 -m pytest -q model

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# the 1,100 MHz grade's bench list, at the grade's clocks
GRADE_CONFIG := signoff/$(BLOCK)_1100.toml
signoff-function-1100:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/function_1100

signoff-early: $(OUT)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/3_place.odb

# small layout pictures of a final database, the floorplan view for the
# README and the routed view
PICTURE_DB ?= $(OUT)/6_final.odb
PICTURE_FILE ?= doc/images/monsoon_lbc.png
PICTURE_ROUTED ?= doc/images/monsoon_lbc_routed.png
PICTURE_WIDTH ?= 560
.PHONY: picture
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PICTURE_DB) PICTURE_FILE=$(PICTURE_FILE) PICTURE_ROUTED=$(PICTURE_ROUTED) \
	  PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -threads 1 -gui -exit scripts/layout_picture.tcl

# floorplan and scan targets on a placed database
# CHECK_DB names the database and CHECK_STAGE the stage that wrote it, which
# decides whether stitched scan chains are due (from 4_cts on).
CHECK_DB ?= $(OUT)/3_place.odb
CHECK_STAGE ?= 3_place
CHECK_OUT := build/checks
CHECK_FLOORPLAN := openroad -no_init -threads 1 -exit scripts/check_floorplan.tcl
BAD_TARGETS := utilization "macro orientation" "pin sides" "signal layers" "scan enable" "scan chains"

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(CHECK_DB)
	CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) $(CHECK_FLOORPLAN)

# The bad copy is checked as a 4_cts database and must fail each of BAD_TARGETS.
check-floorplan-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_OUT)
	CHECK_DB=$(CHECK_DB) BAD_DB=$(CHECK_OUT)/floorplan_bad.odb \
	  openroad -no_init -threads 1 -exit tests/cases/floorplan_bad.tcl
	@CHECK_DB=$(CHECK_OUT)/floorplan_bad.odb CHECK_STAGE=4_cts $(CHECK_FLOORPLAN) \
	  > $(CHECK_OUT)/floorplan_bad.log 2>&1; status=$$?; \
	cat $(CHECK_OUT)/floorplan_bad.log; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: FAIL, the bad database passed"; exit 1; fi; \
	for target in $(BAD_TARGETS); do \
	  if ! grep -q "^$$target .*FAIL$$" $(CHECK_OUT)/floorplan_bad.log; then \
	    echo "check-floorplan-bad: FAIL, no FAIL line for $$target"; exit 1; \
	  fi; \
	done; \
	echo "check-floorplan-bad: PASS, the bad database fails $(BAD_TARGETS)"

# proof of the shift mode's hold cut to scan flops' D pins
PROVE_DB ?= $(OUT)/3_place.odb
PROVE_SHIFT := openroad -no_init -threads 1 -exit scripts/prove_shift_exception.tcl
.PHONY: prove-shift prove-shift-bad

prove-shift: $(PROVE_DB)
	PROVE_DB=$(PROVE_DB) $(PROVE_SHIFT)

# The bad floorplan case puts one SE pin on a chain net, and the bad capture
# case hangs a buffer on one capture input. Each must fail its part of the proof.
PROVE_BAD_CASES := floorplan_bad:"scan enable in shift" prove_shift_bad_capture:"capture inputs"

prove-shift-bad: $(PROVE_DB)
	@mkdir -p $(CHECK_OUT)
	@for case in $(PROVE_BAD_CASES); do \
	  script=$${case%%:*}; target=$${case#*:}; \
	  CHECK_DB=$(PROVE_DB) BAD_DB=$(CHECK_OUT)/$$script.odb \
	    openroad -no_init -threads 1 -exit tests/cases/$$script.tcl > $(CHECK_OUT)/$${script}_build.log 2>&1 || \
	    { cat $(CHECK_OUT)/$${script}_build.log; exit 1; }; \
	  PROVE_DB=$(CHECK_OUT)/$$script.odb $(PROVE_SHIFT) > $(CHECK_OUT)/$$script.log 2>&1; status=$$?; \
	  grep -E '(PASS|FAIL)$$' $(CHECK_OUT)/$$script.log | sed "s/^/$$script: /"; \
	  if [ $$status -eq 0 ]; then echo "prove-shift-bad: FAIL, $$script passed"; exit 1; fi; \
	  if ! grep -q "^$$target .*FAIL$$" $(CHECK_OUT)/$$script.log; then \
	    echo "prove-shift-bad: FAIL, $$script gave no FAIL line for $$target"; exit 1; \
	  fi; \
	  rm -f $(CHECK_OUT)/$$script.odb; \
	done; \
	echo "prove-shift-bad: PASS, each bad database fails its part of the proof"


# clock tree, routing and final views
# ROUTE_VIOLATIONS lets a routed database with that many detailed-route
# violations through to the final views, which then do not pass sign-off.
ROUTE_VIOLATIONS ?= 0
export FLOW_ROUTE_VIOLATIONS := $(ROUTE_VIOLATIONS)
.PHONY: cts route eco final
CLOSURE := flow/lib/corners.tcl flow/lib/clock_tree.tcl flow/lib/report.tcl
CELL_GDS := $(foreach flavour,L SL R,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

cts: $(OUT)/4_cts.odb
route: $(OUT)/5_route.odb
eco: $(OUT)/5_eco.odb
final: $(OUT)/6_final.odb $(OUT)/6_final.v $(OUT)/6_final.def $(OUT)/6_final.gds

$(STAMPS)/cts.hash: $(OUT)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/cts.tcl $(CLOSURE) $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(STAMPS)/route.hash: $(OUT)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/route.tcl $(CLOSURE) $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(STAMPS)/eco.hash: $(OUT)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/eco_extract.tcl flow/$(BLOCK)/eco.tcl $(CLOSURE) $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(STAMPS)/final.hash: $(OUT)/5_eco.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/finish.tcl $(CLOSURE) $(SETUP) $(LIBRARY) $(FUNC_SDC)

$(OUT)/4_cts.odb: $(STAMPS)/cts.hash
	@$(RUN) 4_cts $(OUT) $(OPENROAD) flow/$(BLOCK)/cts.tcl

$(OUT)/5_route.odb: $(STAMPS)/route.hash
	@QT_QPA_PLATFORM=offscreen $(RUN) 5_route $(OUT) $(OPENROAD) flow/$(BLOCK)/route.tcl

# The ECO repairs what the routed parasitics show, in a session of its own,
# because extraction drops the router's patches from the database in memory.
$(OUT)/5_eco.odb: $(STAMPS)/eco.hash
	@$(RUN) 5_eco_extract $(OUT) $(OPENROAD) flow/$(BLOCK)/eco_extract.tcl
	@$(RUN) 5_eco $(OUT) $(OPENROAD) flow/$(BLOCK)/eco.tcl

$(OUT)/6_final.odb $(OUT)/6_final.v $(OUT)/6_final.def $(OUT)/6_final.lyt &: $(STAMPS)/final.hash
	@$(RUN) 6_final $(OUT) $(OPENROAD) flow/$(BLOCK)/finish.tcl

# The SRAMs have no layout in the kit, so their cells stay empty in the GDS.
# The merge writes its file even when it fails, so the GDS is renamed into
# place only after a clean merge.
$(OUT)/6_final.gds: $(OUT)/6_final.def $(OUT)/6_final.lyt
	@GDS_ALLOW_EMPTY='fake.*' $(RUN) 6_gds $(OUT) klayout -zz -rd design_name=$(BLOCK) \
	  -rd in_def=$(OUT)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(OUT)/6_final.tmp.gds -rd tech_file=$(OUT)/6_final.lyt -r $(FLOW_HOME)/util/def2stream.py
	@mv $(OUT)/6_final.tmp.gds $@

# checks and views that run on the final database
include $(wildcard mk/*.mk)

# whole sign-off
# Both speed grades are rebuilt as needed, side by side. The project's own
# checks run on both final databases, the hand-off views are written from
# both, and the sign-off command judges both side by side: three sign-offs at
# once ran out of the machine's 48 GB (run r23). Each step runs even when an
# earlier one fails, and the target fails if any did.
SIGNOFF_FLAGS ?=

# own checks on final database folder $(1), with RTL list $(2), synthesized
# netlist $(3) and report tag $(4)
define own_checks
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(1)/6_final.odb CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory prove-shift PROVE_DB=$(1)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory measure MEASURE_DB=$(1)/6_final.odb MEASURE_SPEF=$(1)/6_final.spef \
	  MEASURE_REPORT=build/measure/$(4)_targets.txt || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(1)/6_final.v SCAN_CHAINS=$(1)/scan_chains.txt \
	  SCAN_OUT=build/scan_shift/$(4) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck RTL_LIST=$(2) RESET_NETLIST=$(3) RESET_XCHECK_OUT=build/reset_xcheck/$(4) || status=1; \
	$(MAKE) --no-print-directory reset-xcheck-final RESET_FINAL=$(1)/6_final.v RESET_XCHECK_OUT=build/reset_xcheck/$(4) || status=1
endef

.PHONY: signoff signoff-flows

# two flows at 8 threads each, on 15 cores
signoff-flows:
	@$(MAKE) --no-print-directory -j2 final grade-final

# the grade's own checks and hand-off read its setup, which names its SDC
GRADE_CHECKS_ENV = FLOW_SETUP=$(GRADE_FLOW)/setup.tcl

signoff: signoff-flows
	@status=0; \
	$(call own_checks,$(OUT),$(RTL_LIST),$(OUT)/1_synth.v,release); \
	export $(GRADE_CHECKS_ENV); \
	$(call own_checks,$(GRADE_OUT),$(RTL_LIST),$(GRADE_OUT)/1_synth.v,grade); \
	unset FLOW_SETUP; \
	$(MAKE) --no-print-directory handoff handoff-models HANDOFF_DB=$(OUT)/6_final.odb HANDOFF_SPEF=$(OUT)/6_final.spef \
	  HANDOFF_NETLIST=$(OUT)/6_final.v HANDOFF_GDS=$(OUT)/6_final.gds HANDOFF_OUT=$(OUT)/handoff || status=1; \
	$(GRADE_CHECKS_ENV) $(MAKE) --no-print-directory handoff handoff-models HANDOFF_DB=$(GRADE_OUT)/6_final.odb \
	  HANDOFF_SPEF=$(GRADE_OUT)/6_final.spef HANDOFF_NETLIST=$(GRADE_OUT)/6_final.v HANDOFF_GDS=$(GRADE_OUT)/6_final.gds \
	  HANDOFF_OUT=$(GRADE_OUT)/handoff SDC_func=$(GRADE_SDC) || status=1; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(OUT) $(SIGNOFF_FLAGS) > build/signoff_release.log 2>&1 & release=$$!; \
	signoff run $(GRADE_CONFIG) -D build=$(GRADE_OUT) -D release=$(OUT) $(SIGNOFF_FLAGS) > build/signoff_1100.log 2>&1 & grade=$$!; \
	wait $$release || status=1; \
	wait $$grade || status=1; \
	cat build/signoff_release.log build/signoff_1100.log; \
	exit $$status
