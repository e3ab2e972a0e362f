# targets measured on the final database
# The database is not a prerequisite, so that a measurement never starts the
# flow. Run `make final` first.
MEASURE_DB ?= $(OUT)/6_final.odb
MEASURE_SPEF ?= $(OUT)/6_final.spef
MEASURE_OUT := build/measure
MEASURE_REPORT ?= $(MEASURE_OUT)/targets.txt
MEASURE_OPENROAD := openroad -no_init -threads 4 -exit
MEASURE_RUN = MEASURE_DB=$(1) MEASURE_SPEF=$(2) MEASURE_REPORT=$(3) $(MEASURE_OPENROAD) scripts/measure_targets.tcl

.PHONY: measure measure-bad

measure:
	@mkdir -p $(MEASURE_OUT)
	$(call MEASURE_RUN,$(MEASURE_DB),$(MEASURE_SPEF),$(MEASURE_REPORT))

# bad inputs and the targets that each must fail
MEASURE_TIMING := "core_clk insertion" "core_clk skew" "tx_fclk insertion" "pattern lanes" "capture offsets"
MEASURE_ALL := $(MEASURE_TIMING) "slvt share" utilization

# The measurement of database $(1) with SPEF $(2), named $(3), must exit
# non-zero with a FAIL line for each of the targets $(4). With $(5) set to
# measured, a line that could not measure does not count.
define measure_expect
	@$(call MEASURE_RUN,$(1),$(2),$(MEASURE_OUT)/$(3).txt) > $(MEASURE_OUT)/$(3).log 2>&1; status=$$?; \
	grep -E '(PASS|FAIL)$$' $(MEASURE_OUT)/$(3).log | sed 's/^/$(3): /'; \
	if [ $$status -eq 0 ]; then echo "measure-bad: FAIL, $(3) passed"; exit 1; fi; \
	for target in $(4); do \
	  line=$$(grep "^$$target  *[^ ]" $(MEASURE_OUT)/$(3).log); \
	  case "$$line" in *FAIL) ;; *) echo "measure-bad: FAIL, $(3) gave no FAIL line for $$target"; exit 1 ;; esac; \
	  case "$(5)/$$line" in measured/*"cannot measure"*) echo "measure-bad: FAIL, $(3) could not measure $$target"; exit 1 ;; esac; \
	done
endef

# A bad database is written by tests/cases/measure_bad_$(1).tcl from the
# final database and must fail the targets $(2).
define measure_bad_case
	@MEASURE_DB=$(MEASURE_DB) BAD_DB=$(MEASURE_OUT)/bad_$(1).odb $(MEASURE_OPENROAD) tests/cases/measure_bad_$(1).tcl \
	  > $(MEASURE_OUT)/bad_$(1)_build.log 2>&1 || { cat $(MEASURE_OUT)/bad_$(1)_build.log; exit 1; }
	$(call measure_expect,$(MEASURE_OUT)/bad_$(1).odb,$(MEASURE_SPEF),bad_$(1),$(2),measured)
	@rm -f $(MEASURE_OUT)/bad_$(1).odb
endef

measure-bad:
	@mkdir -p $(MEASURE_OUT)
	@rm -f $(MEASURE_OUT)/missing.odb $(MEASURE_OUT)/missing.spef
	$(call measure_expect,$(MEASURE_OUT)/missing.odb,$(MEASURE_SPEF),missing_database,$(MEASURE_ALL))
	$(call measure_expect,$(MEASURE_DB),$(MEASURE_OUT)/missing.spef,missing_spef,$(MEASURE_TIMING))
	$(call measure_bad_case,clock,"core_clk insertion" "core_clk skew")
	$(call measure_bad_case,divider,"tx_fclk insertion")
	$(call measure_bad_case,lanes,"pattern lanes" "capture offsets")
	$(call measure_bad_case,cells,"slvt share" utilization)
	$(call measure_bad_case,sparse,utilization)
	@echo "measure-bad: PASS, every bad input fails its targets"
