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
HANDOFF_SCRIPTS := flow/$(BLOCK)/handoff.tcl flow/$(BLOCK)/handoff_liberty.tcl $(SETUP) flow/lib/load.tcl
SDC_func := constraints/$(BLOCK)_func.sdc
SDC_shift := constraints/$(BLOCK)_shift.sdc

HANDOFF_MODES := func shift
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_ff := fast
HANDOFF_CORNER_tt := typical
HANDOFF_LIBERTIES = $(foreach mode,$(HANDOFF_MODES),$(foreach tag,ss ff tt,$(HANDOFF_OUT)/$(BLOCK)_$(mode)_$(tag).lib))
HANDOFF_LEF = $(HANDOFF_OUT)/$(BLOCK).lef
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(BLOCK)_$(mode).sdc)
HANDOFF_COPIES = $(HANDOFF_OUT)/$(BLOCK).v $(HANDOFF_OUT)/$(BLOCK).spef $(HANDOFF_OUT)/$(BLOCK).gds
HANDOFF_VIEWS = $(HANDOFF_LEF) $(HANDOFF_LIBERTIES) $(HANDOFF_SDCS) $(HANDOFF_COPIES)
HANDOFF_STAMP = $(HANDOFF_WORK)/inputs.hash

# Each session runs on one thread, with up to HANDOFF_JOBS of them at once.
HANDOFF_OPENROAD := openroad -no_init -threads 1 -exit
HANDOFF_ENV = HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_SPEF=$(HANDOFF_SPEF) \
  HANDOFF_LEF=$(HANDOFF_LEF) FLOW_THREADS=1

# session $(2) logged as $(1), with the end of its log shown when it fails
define handoff_session
	@$(2) > $(HANDOFF_WORK)/$(1).log 2>&1 || { tail -25 $(HANDOFF_WORK)/$(1).log; \
	  echo "handoff: FAIL, $(1), log in $(HANDOFF_WORK)/$(1).log" >&2; exit 1; }
endef

# OpenSTA takes libraries with the same cell as corners of one another and
# warns at every arc in which they differ, so each mode has a session of its
# own, and its corners must agree arc for arc.
define handoff_check_liberty
$(call handoff_session,check_liberty_$(1),HANDOFF_STEP=check_liberty \
	  HANDOFF_LIBERTIES="$(filter %_$(1)_ss.lib %_$(1)_ff.lib %_$(1)_tt.lib,$(HANDOFF_LIBERTIES))" \
	  $(HANDOFF_ENV) sta -no_init -no_splash -exit flow/$(BLOCK)/handoff.tcl)
	@grep '^liberty:' $(HANDOFF_WORK)/check_liberty_$(1).log

endef

.PHONY: handoff handoff-views handoff-bad

handoff:
	@$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	@for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: FAIL, $$view is missing or empty" >&2; exit 1; fi; \
	done
	@for pair in $(HANDOFF_NETLIST):$(BLOCK).v $(HANDOFF_SPEF):$(BLOCK).spef $(HANDOFF_GDS):$(BLOCK).gds \
	  $(SDC_func):$(BLOCK)_func.sdc $(SDC_shift):$(BLOCK)_shift.sdc; do \
	  if ! cmp -s $${pair%%:*} $(HANDOFF_OUT)/$${pair##*:}; then \
	    echo "handoff: FAIL, $(HANDOFF_OUT)/$${pair##*:} differs from $${pair%%:*}" >&2; exit 1; \
	  fi; \
	done
	$(call handoff_session,check_abstract,HANDOFF_STEP=check_abstract $(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) flow/$(BLOCK)/handoff.tcl)
	@grep '^abstract:' $(HANDOFF_WORK)/check_abstract.log
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_check_liberty,$(mode)))
	$(call handoff_session,manifest,HANDOFF_STEP=manifest HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	  HANDOFF_COMMIT=$$(git rev-parse --short HEAD) HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_GDS=$(HANDOFF_GDS) \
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

$(HANDOFF_OUT)/$(BLOCK)_%.sdc: $(HANDOFF_STAMP)
	@cp $(SDC_$*) $@

$(HANDOFF_OUT)/$(BLOCK).v: $(HANDOFF_STAMP)
	@cp $(HANDOFF_NETLIST) $@.tmp && mv $@.tmp $@

$(HANDOFF_OUT)/$(BLOCK).spef: $(HANDOFF_STAMP)
	@cp $(HANDOFF_SPEF) $@.tmp && mv $@.tmp $@

$(HANDOFF_OUT)/$(BLOCK).gds: $(HANDOFF_STAMP)
	@cp $(HANDOFF_GDS) $@.tmp && mv $@.tmp $@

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
