# hand-off views from the final database
# The database is not a prerequisite, so that the hand-off never starts the
# flow. Run `make final` first.
HANDOFF_DB ?= $(OUT)/6_final.odb
HANDOFF_SPEF ?= $(OUT)/6_final.spef
HANDOFF_NETLIST ?= $(OUT)/6_final.v
HANDOFF_GDS ?= $(OUT)/6_final.gds
HANDOFF_OUT ?= $(OUT)/handoff
HANDOFF_JOBS ?= 4
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_INPUTS = $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS)
HANDOFF_SCRIPTS := flow/$(BLOCK)/handoff.tcl flow/$(BLOCK)/handoff_liberty.tcl scripts/handoff_sdc.tcl \
  scripts/handoff_pins.py scripts/measure_targets.tcl $(SETUP) $(wildcard $(FLOW_SETUP)) flow/lib/load.tcl flow/lib/checks.tcl
SDC_func := constraints/$(BLOCK)_func.sdc
SDC_shift := constraints/$(BLOCK)_shift.sdc
HANDOFF_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_MODES := func shift
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_ff := fast
HANDOFF_CORNER_tt := typical
HANDOFF_LIBERTIES = $(foreach mode,$(HANDOFF_MODES),$(foreach tag,ss ff tt,$(HANDOFF_OUT)/$(BLOCK)_$(mode)_$(tag).lib))
HANDOFF_LEF = $(HANDOFF_OUT)/$(BLOCK).lef
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(BLOCK)_$(mode).sdc)
HANDOFF_COPIES = $(HANDOFF_OUT)/$(BLOCK).v $(HANDOFF_OUT)/$(BLOCK).spef $(HANDOFF_OUT)/$(BLOCK).gds
HANDOFF_REPORT = $(HANDOFF_OUT)/$(BLOCK)_report.txt
HANDOFF_VIEWS = $(HANDOFF_LEF) $(HANDOFF_LIBERTIES) $(HANDOFF_SDCS) $(HANDOFF_COPIES) $(HANDOFF_REPORT)
HANDOFF_STAMP = $(HANDOFF_WORK)/inputs.hash

# Each session runs on one thread, with up to HANDOFF_JOBS of them at once.
HANDOFF_OPENROAD := openroad -no_init -threads 1 -exit
HANDOFF_ENV = HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_LEF=$(HANDOFF_LEF) FLOW_THREADS=1

# session $(2) logged as $(1), with the end of its log shown when it fails
define handoff_session
	@$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -25 $(HANDOFF_WORK)/$(1).log; \
	  echo "handoff: FAIL, $(1), log in $(HANDOFF_WORK)/$(1).log" >&2; exit 1; }
endef

.PHONY: handoff handoff-views handoff-checks handoff-bad handoff-bad-sdc handoff-bad-lef handoff-bad-report

handoff:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: FAIL, $$view is missing or empty" >&2; exit 1; fi; \
	done
	@for pair in $(HANDOFF_NETLIST):$(BLOCK).v $(HANDOFF_SPEF):$(BLOCK).spef $(HANDOFF_GDS):$(BLOCK).gds; do \
	  if ! cmp -s $${pair%%:*} $(HANDOFF_OUT)/$${pair##*:}; then \
	    echo "handoff: FAIL, $(HANDOFF_OUT)/$${pair##*:} differs from $${pair%%:*}" >&2; exit 1; \
	  fi; \
	done
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-checks
	@$(MAKE) --no-print-directory handoff-models
	$(call handoff_session,manifest,HANDOFF_STEP=manifest HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	  HANDOFF_COMMIT=$$(git rev-parse --short HEAD) HANDOFF_GDS=$(HANDOFF_GDS) \
	  $(HANDOFF_ENV) tclsh flow/$(BLOCK)/handoff.tcl)
	@echo "handoff: PASS, $(words $(HANDOFF_VIEWS)) views in $(HANDOFF_OUT), each read back"

handoff-views: $(HANDOFF_VIEWS)

# The stamp holds a hash of the inputs and scripts, so a view is rebuilt
# when the final database or its constraints change.

$(HANDOFF_STAMP): FORCE
	@for input in $(HANDOFF_INPUTS); do \
	  if [ ! -s $$input ]; then echo "handoff: FAIL, missing or empty input $$input, run make final first" >&2; exit 1; fi; \
	done
	@$(STAMP) $@ $(HANDOFF_INPUTS) $(HANDOFF_SCRIPTS) $(SDC_func) $(SDC_shift)

$(HANDOFF_LEF): $(HANDOFF_STAMP)
	$(call handoff_session,abstract,HANDOFF_STEP=abstract $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/$(BLOCK)/handoff.tcl)
	@echo "handoff: $(notdir $@) written"

# one session for each mode and corner
$(HANDOFF_OUT)/$(BLOCK)_%.lib: $(HANDOFF_STAMP)
	$(call handoff_session,$*,HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(HANDOFF_CORNER_$(word 2,$(subst _, ,$*))) HANDOFF_LIBERTY=$@ \
	  $(HANDOFF_ENV) $(HANDOFF_OPENROAD) flow/$(BLOCK)/handoff_liberty.tcl)
	@echo "handoff: $(notdir $@) written"

# The session that writes a mode's SDC also keeps its slacks under the
# block's own SDC, which the read-back compares against.
$(HANDOFF_OUT)/$(BLOCK)_%.sdc: $(HANDOFF_STAMP)
	$(call handoff_session,sdc_$*,HANDOFF_STEP=write HANDOFF_MODE=$* HANDOFF_SDC=$@ \
	  $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	@echo "handoff: $(notdir $@) written"

$(HANDOFF_REPORT): $(HANDOFF_STAMP)
	$(call handoff_session,report,MEASURE_DB=$(HANDOFF_DB) MEASURE_SPEF=$(HANDOFF_SPEF) \
	  MEASURE_REPORT=$(HANDOFF_WORK)/targets.txt MEASURE_HANDOFF=$@ $(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) scripts/measure_targets.tcl)
	@echo "handoff: $(notdir $@) written"

$(HANDOFF_OUT)/$(BLOCK).v: $(HANDOFF_STAMP)
	@cp $(HANDOFF_NETLIST) $@.tmp && mv $@.tmp $@

$(HANDOFF_OUT)/$(BLOCK).spef: $(HANDOFF_STAMP)
	@cp $(HANDOFF_SPEF) $@.tmp && mv $@.tmp $@

$(HANDOFF_OUT)/$(BLOCK).gds: $(HANDOFF_STAMP)
	@cp $(HANDOFF_GDS) $@.tmp && mv $@.tmp $@

# read-back of every view
HANDOFF_CHECKS := handoff-check-abstract handoff-check-pins \
  $(foreach mode,$(HANDOFF_MODES),handoff-check-liberty-$(mode) handoff-check-sdc-$(mode))
.PHONY: $(HANDOFF_CHECKS)

handoff-checks: $(HANDOFF_CHECKS)

handoff-check-abstract:
	$(call handoff_session,check_abstract,HANDOFF_STEP=check_abstract $(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) flow/$(BLOCK)/handoff.tcl)
	@grep '^abstract:' $(HANDOFF_WORK)/check_abstract.log

# The pins that OpenROAD read from the LEF are compared with the GDS copy.
handoff-check-pins: handoff-check-abstract
	$(call handoff_session,check_pins,$(HANDOFF_PYTHON) scripts/handoff_pins.py \
	  $(HANDOFF_WORK)/abstract_shapes.txt $(HANDOFF_OUT)/$(BLOCK).gds $(HANDOFF_TECH) $(BLOCK))
	@grep '^pins:' $(HANDOFF_WORK)/check_pins.log

# OpenSTA takes libraries with the same cell as corners of one another and
# warns at every arc in which they differ, so each mode has a session of its
# own, and its corners must agree arc for arc. The SDC of each mode is read
# back on the netlist, without the sign-off helper.
define handoff_mode_checks
handoff-check-liberty-$(1): handoff-check-abstract
	$$(call handoff_session,check_liberty_$(1),HANDOFF_STEP=check_liberty \
	  HANDOFF_LIBERTIES="$$(filter %_$(1)_ss.lib %_$(1)_ff.lib %_$(1)_tt.lib,$$(HANDOFF_LIBERTIES))" \
	  $$(HANDOFF_ENV) sta -no_init -no_splash -exit flow/$$(BLOCK)/handoff.tcl)
	@grep '^liberty:' $$(HANDOFF_WORK)/check_liberty_$(1).log

handoff-check-sdc-$(1):
	$$(call handoff_session,check_sdc_$(1),HANDOFF_STEP=check HANDOFF_MODE=$(1) \
	  HANDOFF_SDC=$$(HANDOFF_OUT)/$$(BLOCK)_$(1).sdc $$(HANDOFF_ENV) $$(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	@grep '^sdc:' $$(HANDOFF_WORK)/check_sdc_$(1).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode_checks,$(mode))))

# The hand-off of a database that does not exist must fail at its inputs.
HANDOFF_BAD_OUT = $(HANDOFF_WORK)/bad

handoff-bad:
	@rm -rf $(HANDOFF_BAD_OUT)
	@mkdir -p $(HANDOFF_BAD_OUT)
	@if $(MAKE) --no-print-directory handoff HANDOFF_DB=$(HANDOFF_BAD_OUT)/missing.odb \
	  HANDOFF_OUT=$(HANDOFF_BAD_OUT)/views > $(HANDOFF_BAD_OUT)/handoff.log 2>&1; then \
	  echo "handoff-bad: FAIL, the hand-off of a missing database passed"; exit 1; \
	fi
	@sed 's/^/handoff-bad: /' $(HANDOFF_BAD_OUT)/handoff.log
	@if ! grep -q "missing or empty input $(HANDOFF_BAD_OUT)/missing.odb" $(HANDOFF_BAD_OUT)/handoff.log; then \
	  echo "handoff-bad: FAIL, the missing database is not named"; exit 1; \
	fi
	@if ls $(HANDOFF_BAD_OUT)/views/*.lib $(HANDOFF_BAD_OUT)/views/*.lef > /dev/null 2>&1; then \
	  echo "handoff-bad: FAIL, views were written from a missing database"; exit 1; \
	fi
	@echo "handoff-bad: PASS, the missing database stops the hand-off before any view"

# The bad views are made from those of the last `make handoff` into
# directories of their own, and each read-back must fail and name the fault.
HANDOFF_BAD_SDC = $(HANDOFF_WORK)/bad_sdc
HANDOFF_BAD_LEF = $(HANDOFF_WORK)/bad_lef
HANDOFF_BAD_REPORT = $(HANDOFF_WORK)/bad_report

# The func SDC loses the set_input_delay -max of coef_tx_ready. Its -min
# stays, so check_setup is clean and only the slacks can show the fault.
handoff-bad-sdc:
	@for input in $(HANDOFF_OUT)/$(BLOCK)_func.sdc $(HANDOFF_WORK)/func_timing.txt $(HANDOFF_WORK)/func_check_setup_block.txt; do \
	  if [ ! -s $$input ]; then echo "handoff-bad-sdc: FAIL, no $$input, run make handoff first"; exit 1; fi; \
	done
	@rm -rf $(HANDOFF_BAD_SDC)
	@mkdir -p $(HANDOFF_BAD_SDC)
	@cp $(HANDOFF_WORK)/func_timing.txt $(HANDOFF_WORK)/func_check_setup_block.txt $(HANDOFF_BAD_SDC)/
	@GOOD_SDC=$(HANDOFF_OUT)/$(BLOCK)_func.sdc BAD_SDC=$(HANDOFF_BAD_SDC)/$(BLOCK)_func.sdc \
	  tclsh tests/cases/handoff_bad_sdc.tcl
	@HANDOFF_STEP=check HANDOFF_MODE=func HANDOFF_SDC=$(HANDOFF_BAD_SDC)/$(BLOCK)_func.sdc \
	  $(HANDOFF_ENV) HANDOFF_WORK=$(HANDOFF_BAD_SDC) $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_BAD_SDC)/check.log 2>&1; status=$$?; \
	grep -E '^(sdc:|port |group |endpoint |Error)' $(HANDOFF_BAD_SDC)/check.log | sed 's/^/handoff-bad-sdc: /'; \
	if [ $$status -eq 0 ]; then echo "handoff-bad-sdc: FAIL, the bad SDC passed"; exit 1; fi; \
	if ! grep -q '^port coef_tx_ready max' $(HANDOFF_BAD_SDC)/check.log; then \
	  echo "handoff-bad-sdc: FAIL, coef_tx_ready is not named"; exit 1; \
	fi
	@echo "handoff-bad-sdc: PASS, the SDC without one input delay fails the read-back"

# One LEF has cap_xq_data[5] moved by one M4 track along the edge, which only
# the GDS comparison sees. The other has lost pat_yi_valid.
HANDOFF_BAD_LEF_CASES := moved deleted
handoff-bad-lef:
	@if [ ! -s $(HANDOFF_LEF) ] || [ ! -s $(HANDOFF_OUT)/$(BLOCK).gds ]; then \
	  echo "handoff-bad-lef: FAIL, no LEF or GDS in $(HANDOFF_OUT), run make handoff first"; exit 1; \
	fi
	@rm -rf $(HANDOFF_BAD_LEF)
	@mkdir -p $(addprefix $(HANDOFF_BAD_LEF)/,$(HANDOFF_BAD_LEF_CASES))
	@GOOD_LEF=$(HANDOFF_LEF) BAD_DIR=$(HANDOFF_BAD_LEF) tclsh tests/cases/handoff_bad_lef.tcl
	@for case in $(HANDOFF_BAD_LEF_CASES); do \
	  dir=$(HANDOFF_BAD_LEF)/$$case; \
	  HANDOFF_STEP=check_abstract $(HANDOFF_ENV) HANDOFF_WORK=$$dir HANDOFF_LEF=$$dir/$(BLOCK).lef \
	    $(HANDOFF_OPENROAD) flow/$(BLOCK)/handoff.tcl > $$dir/check_abstract.log 2>&1; abstract=$$?; \
	  $(HANDOFF_PYTHON) scripts/handoff_pins.py $$dir/abstract_shapes.txt $(HANDOFF_OUT)/$(BLOCK).gds \
	    $(HANDOFF_TECH) $(BLOCK) > $$dir/check_pins.log 2>&1; pins=$$?; \
	  grep -hE '^(abstract|pins):|^Error' $$dir/check_abstract.log $$dir/check_pins.log | sed "s/^/handoff-bad-lef: $$case: /"; \
	  if [ $$pins -eq 0 ]; then echo "handoff-bad-lef: FAIL, the $$case LEF matches the GDS"; exit 1; fi; \
	  echo "handoff-bad-lef: $$case: check_abstract exit $$abstract, pin comparison exit $$pins"; \
	done
	@grep -q '^pins: cap_xq_data\[5\]: M4 shapes differ' $(HANDOFF_BAD_LEF)/moved/check_pins.log || \
	  { echo "handoff-bad-lef: FAIL, the moved pin is not named"; exit 1; }
	@grep -q '^pins: pat_yi_valid: in the GDS, not in the LEF' $(HANDOFF_BAD_LEF)/deleted/check_pins.log || \
	  { echo "handoff-bad-lef: FAIL, the deleted pin is not named"; exit 1; }
	@echo "handoff-bad-lef: PASS, the moved and the deleted pin each fail the comparison with the GDS"

# Without parasitics no figure of the report can be measured, so the report
# must not be written.
handoff-bad-report:
	@rm -rf $(HANDOFF_BAD_REPORT)
	@mkdir -p $(HANDOFF_BAD_REPORT)
	@MEASURE_DB=$(HANDOFF_DB) MEASURE_SPEF=$(HANDOFF_BAD_REPORT)/missing.spef \
	  MEASURE_REPORT=$(HANDOFF_BAD_REPORT)/targets.txt MEASURE_HANDOFF=$(HANDOFF_BAD_REPORT)/$(BLOCK)_report.txt \
	  $(HANDOFF_ENV) $(HANDOFF_OPENROAD) scripts/measure_targets.tcl > $(HANDOFF_BAD_REPORT)/report.log 2>&1; status=$$?; \
	grep '^measure_targets:' $(HANDOFF_BAD_REPORT)/report.log | sed 's/^/handoff-bad-report: /'; \
	if [ $$status -eq 0 ]; then echo "handoff-bad-report: FAIL, the report session passed"; exit 1; fi; \
	if [ -e $(HANDOFF_BAD_REPORT)/$(BLOCK)_report.txt ]; then echo "handoff-bad-report: FAIL, a report was written"; exit 1; fi
	@echo "handoff-bad-report: PASS, a report whose figures cannot be measured is not written"
