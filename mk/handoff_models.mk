# timing models against the netlist
# Every mode and corner is timed twice, once from its model in a one-instance
# wrapper and once from the final netlist with SPEF, and the slack at every
# port is compared. The models are built first if needed.
# A port may be MODELS_BOUND ps optimistic against the netlist and
# MODELS_PESSIMISM ps pessimistic, once the netlist's reconvergence credit is
# taken out. What remains is the transition at an input, which the scalar
# checks leave out (up to 5 ps optimistic at SS), and the delay tables at the
# port load (up to 7.2 ps pessimistic). MODELS_BOUND stays below the block's
# hold margin of 6.6 ps at FF.
MODELS_BOUND ?= 6
MODELS_PESSIMISM ?= 10
MODELS_JOBS ?= 4
MODELS_WORK = $(HANDOFF_OUT)/compare
MODELS_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach tag,ss ff tt,$(mode)_$(tag)))
MODELS_REPORTS = $(foreach run,$(MODELS_RUNS),$(MODELS_WORK)/netlist_$(run).txt $(MODELS_WORK)/model_$(run).txt)
MODELS_TOOL_netlist := openroad -no_init -threads 1 -exit
MODELS_TOOL_model := sta -no_init -no_splash -threads 1 -exit
MODELS_ENV = FLOW_THREADS=1 HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF)
MODELS_RESULT := tclsh scripts/compare_models_result.tcl

# session for run $(2) on side $(1), written to $(3)
define models_session
	@mkdir -p $(dir $(3))
	@COMPARE_SIDE=$(1) COMPARE_MODE=$(word 1,$(subst _, ,$(2))) \
	  COMPARE_CORNER=$(HANDOFF_CORNER_$(word 2,$(subst _, ,$(2)))) COMPARE_WORK=$(dir $(3)) \
	  COMPARE_REPORT=$(3) $(4) $(MODELS_ENV) $(MODELS_TOOL_$(1)) scripts/compare_models.tcl > $(basename $(3)).log 2>&1 || { \
	  tail -25 $(basename $(3)).log; echo "handoff-models: FAIL, $(1) $(2), log in $(basename $(3)).log" >&2; exit 1; }
endef

.PHONY: handoff-models handoff-models-reports handoff-models-bad

handoff-models:
	@$(MAKE) --no-print-directory -j$(MODELS_JOBS) handoff-models-reports
	@COMPARE_WORK=$(MODELS_WORK) COMPARE_RUNS="$(MODELS_RUNS)" COMPARE_BOUND=$(MODELS_BOUND) \
	  COMPARE_PESSIMISM=$(MODELS_PESSIMISM) $(MODELS_RESULT)

handoff-models-reports: $(MODELS_REPORTS)

$(MODELS_WORK)/netlist_%.txt: $(HANDOFF_STAMP) scripts/compare_models.tcl
	$(call models_session,netlist,$*,$@)

$(MODELS_WORK)/model_%.txt: $(HANDOFF_OUT)/$(BLOCK)_%.lib scripts/compare_models.tcl
	$(call models_session,model,$*,$@,COMPARE_LIBERTY=$<)

# One setup arc of a capture input is made 200 ps longer in a copy of the
# func SS model, which must fail the comparison at that port. The netlist
# side does not depend on the model, so its report is reused.
MODELS_BAD_WORK = $(MODELS_WORK)/bad
MODELS_BAD_PORT := cap_xi_data[5]

handoff-models-bad: $(MODELS_WORK)/netlist_func_ss.txt $(HANDOFF_OUT)/$(BLOCK)_func_ss.lib
	@rm -rf $(MODELS_BAD_WORK)
	@mkdir -p $(MODELS_BAD_WORK)
	@MODELS_GOOD=$(HANDOFF_OUT)/$(BLOCK)_func_ss.lib MODELS_BAD=$(MODELS_BAD_WORK)/$(BLOCK)_func_ss.lib \
	  MODELS_PORT='$(MODELS_BAD_PORT)' tclsh tests/cases/models_bad_arc.tcl
	@cp $(MODELS_WORK)/netlist_func_ss.txt $(MODELS_BAD_WORK)/
	$(call models_session,model,func_ss,$(MODELS_BAD_WORK)/model_func_ss.txt,COMPARE_LIBERTY=$(MODELS_BAD_WORK)/$(BLOCK)_func_ss.lib)
	@COMPARE_WORK=$(MODELS_BAD_WORK) COMPARE_RUNS=func_ss COMPARE_BOUND=$(MODELS_BOUND) \
	  COMPARE_PESSIMISM=$(MODELS_PESSIMISM) $(MODELS_RESULT) > $(MODELS_BAD_WORK)/result.log 2>&1; status=$$?; \
	sed 's/^/handoff-models-bad: /' $(MODELS_BAD_WORK)/result.log; \
	if [ $$status -eq 0 ]; then echo "handoff-models-bad: FAIL, the edited model passed"; exit 1; fi; \
	if ! grep -qF 'setup differs by' $(MODELS_BAD_WORK)/result.log || \
	  ! grep -F '$(MODELS_BAD_PORT)' $(MODELS_BAD_WORK)/result.log | grep -q '^func .* capture .*FAIL'; then \
	  echo "handoff-models-bad: FAIL, no capture FAIL line names $(MODELS_BAD_PORT)"; exit 1; \
	fi; \
	echo "handoff-models-bad: PASS, the edited arc at $(MODELS_BAD_PORT) fails the comparison"
