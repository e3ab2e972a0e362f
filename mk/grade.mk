# the 1,100 MHz speed grade
# The grade is synthesized from rtl/ and laid out anew into
# build/monsoon_lbc_1100 on the 1,000 MHz outline, pins and macro placement.
# Its stages run the 1,000 MHz scripts through released_stage.tcl with the
# grade's setup, and its grid, clock-tree additions and ECO stage are its own,
# in flow/monsoon_lbc_1100.
GRADE := $(BLOCK)_1100
GRADE_OUT ?= build/$(GRADE)
GRADE_FLOW := flow/$(GRADE)
GRADE_STAMPS := $(GRADE_OUT)/stamps
GRADE_SETUP := $(GRADE_FLOW)/setup.tcl flow/$(BLOCK)/setup.tcl
GRADE_SDC := constraints/$(GRADE)_func.sdc
GRADE_LIBRARY := $(LIBRARY) flow/lib/scan.tcl
GRADE_ENV := FLOW_OUT=$(GRADE_OUT) RTL_LIST=$(RTL_LIST)
GRADE_RELEASED := $(GRADE_FLOW)/released_stage.tcl
# a released script run for the grade
grade_released = GRADE_STAGE_SCRIPT=$(1) $(GRADE_ENV)

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-route grade-final grade-early grade-trial grade-trial-congestion

grade-synth: $(GRADE_OUT)/1_synth.v
grade-floorplan: $(GRADE_OUT)/2_floorplan.odb
grade-place: $(GRADE_OUT)/3_place.odb
grade-cts: $(GRADE_OUT)/4_cts.odb
grade-route: $(GRADE_OUT)/5_route.odb
grade-final: $(GRADE_OUT)/6_final.odb $(GRADE_OUT)/6_final.v $(GRADE_OUT)/6_final.gds

# Each stage's stamp hashes its inputs' content, as release 1.x's do.
$(GRADE_STAMPS)/synth.hash: FORCE
	@$(STAMP) $@ $(RTL_FILES) flow/synth.tcl $(GRADE_RELEASED) flow/lib/liberty.tcl $(GRADE_SETUP)

$(GRADE_STAMPS)/floorplan.hash: $(GRADE_OUT)/1_synth.v FORCE
	@$(STAMP) $@ $< $(GRADE_OUT)/1_synth_scan_exempt.txt flow/$(BLOCK)/floorplan.tcl $(GRADE_RELEASED) $(GRADE_FLOW)/pdn.tcl \
	  $(GRADE_SETUP) $(GRADE_LIBRARY) $(GRADE_SDC)

$(GRADE_STAMPS)/place_global.hash: $(GRADE_OUT)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/place_global.tcl $(GRADE_RELEASED) $(GRADE_SETUP) $(GRADE_LIBRARY) $(GRADE_SDC)

$(GRADE_STAMPS)/place.hash: $(GRADE_OUT)/3_place_global.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/place_detail.tcl $(GRADE_RELEASED) flow/lib/report.tcl $(GRADE_SETUP) $(GRADE_LIBRARY) $(GRADE_SDC)

$(GRADE_STAMPS)/cts.hash: $(GRADE_OUT)/3_place.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/cts.tcl $(GRADE_FLOW)/cts_grade.tcl $(GRADE_FLOW)/capture_cells.tcl $(GRADE_RELEASED) $(CLOSURE) $(GRADE_SETUP) $(GRADE_LIBRARY) $(GRADE_SDC)

$(GRADE_STAMPS)/route.hash: $(GRADE_OUT)/4_cts.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/route.tcl $(GRADE_RELEASED) $(CLOSURE) $(GRADE_SETUP) $(GRADE_LIBRARY) $(GRADE_SDC)

$(GRADE_STAMPS)/eco.hash: $(GRADE_OUT)/5_route.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/eco_extract.tcl $(GRADE_RELEASED) $(GRADE_FLOW)/eco.tcl $(CLOSURE) $(GRADE_SETUP) \
	  $(GRADE_LIBRARY) $(GRADE_SDC)

$(GRADE_STAMPS)/final.hash: $(GRADE_OUT)/5_eco.odb FORCE
	@$(STAMP) $@ $< flow/$(BLOCK)/finish.tcl $(GRADE_RELEASED) $(CLOSURE) $(GRADE_SETUP) $(GRADE_LIBRARY) $(GRADE_SDC)

$(GRADE_OUT)/1_synth.v: $(GRADE_STAMPS)/synth.hash
	@$(call grade_released,flow/synth.tcl) $(RUN) 1_synth $(GRADE_OUT) yosys -c $(GRADE_RELEASED)

$(GRADE_OUT)/2_floorplan.odb: $(GRADE_STAMPS)/floorplan.hash
	@$(call grade_released,flow/$(BLOCK)/floorplan.tcl) $(RUN) 2_floorplan $(GRADE_OUT) $(OPENROAD) $(GRADE_RELEASED)

$(GRADE_OUT)/3_place_global.odb: $(GRADE_STAMPS)/place_global.hash
	@$(call grade_released,flow/$(BLOCK)/place_global.tcl) $(RUN) 3_place_global $(GRADE_OUT) $(OPENROAD) $(GRADE_RELEASED)

$(GRADE_OUT)/3_place.odb: $(GRADE_STAMPS)/place.hash
	@$(call grade_released,flow/$(BLOCK)/place_detail.tcl) QT_QPA_PLATFORM=offscreen $(RUN) 3_place $(GRADE_OUT) \
	  $(OPENROAD) $(GRADE_RELEASED)

$(GRADE_OUT)/4_cts.odb: $(GRADE_STAMPS)/cts.hash
	@$(call grade_released,flow/$(BLOCK)/cts.tcl) $(RUN) 4_cts $(GRADE_OUT) $(OPENROAD) $(GRADE_RELEASED)

$(GRADE_OUT)/5_route.odb: $(GRADE_STAMPS)/route.hash
	@$(call grade_released,flow/$(BLOCK)/route.tcl) QT_QPA_PLATFORM=offscreen $(RUN) 5_route $(GRADE_OUT) \
	  $(OPENROAD) $(GRADE_RELEASED)

$(GRADE_OUT)/5_eco.odb: $(GRADE_STAMPS)/eco.hash
	@$(call grade_released,flow/$(BLOCK)/eco_extract.tcl) $(RUN) 5_eco_extract $(GRADE_OUT) $(OPENROAD) $(GRADE_RELEASED)
	@$(GRADE_ENV) $(RUN) 5_eco $(GRADE_OUT) $(OPENROAD) $(GRADE_FLOW)/eco.tcl

$(GRADE_OUT)/6_final.odb $(GRADE_OUT)/6_final.v $(GRADE_OUT)/6_final.def $(GRADE_OUT)/6_final.lyt &: $(GRADE_STAMPS)/final.hash
	@$(call grade_released,flow/$(BLOCK)/finish.tcl) $(RUN) 6_final $(GRADE_OUT) $(OPENROAD) $(GRADE_RELEASED)

$(GRADE_OUT)/6_final.gds: $(GRADE_OUT)/6_final.def $(GRADE_OUT)/6_final.lyt
	@GDS_ALLOW_EMPTY='fake.*' $(RUN) 6_gds $(GRADE_OUT) klayout -zz -rd design_name=$(BLOCK) \
	  -rd in_def=$(GRADE_OUT)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(GRADE_OUT)/6_final.tmp.gds -rd tech_file=$(GRADE_OUT)/6_final.lyt -r $(FLOW_HOME)/util/def2stream.py
	@mv $(GRADE_OUT)/6_final.tmp.gds $@

# constraints and taps on the placed database
grade-early: $(GRADE_OUT)/3_place.odb
	signoff run $(GRADE_CONFIG) --early $(GRADE_OUT)/3_place.odb

# trial report at placement, at SS in both modes: worst paths by class, area
# and utilization against the band, SLVT share per unit
TRIAL_DB ?= $(GRADE_OUT)/3_place.odb
TRIAL_TAG ?= place
grade-trial: $(TRIAL_DB)
	@mkdir -p $(GRADE_OUT)/logs $(GRADE_OUT)/reports; pids=; for mode in func shift; do \
	  TRIAL_DB=$(TRIAL_DB) TRIAL_MODE=$$mode TRIAL_REPORT=$(GRADE_OUT)/reports/trial_$(TRIAL_TAG)_$$mode.txt \
	    $(GRADE_ENV) FLOW_THREADS=4 openroad -no_init -threads 4 -exit $(GRADE_FLOW)/trial.tcl \
	    > $(GRADE_OUT)/logs/trial_$(TRIAL_TAG)_$$mode.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(GRADE_OUT)/logs/trial_$(TRIAL_TAG)_*.log; exit 1; fi; \
	head -20 $(GRADE_OUT)/reports/trial_$(TRIAL_TAG)_func.txt $(GRADE_OUT)/reports/trial_$(TRIAL_TAG)_shift.txt

# hold census of the clock-tree database: the misses that its hold buffers
# answer, by clock pair, with the fast corner alone and with both corners
CENSUS_DB ?= $(GRADE_OUT)/4_cts.odb
CENSUS_TAG ?= cts
# CENSUS_REPAIR=1 then repairs hold again in each session and counts the buffers
CENSUS_REPAIR ?= 0
.PHONY: grade-hold-census
grade-hold-census: $(CENSUS_DB)
	@mkdir -p $(GRADE_OUT)/logs $(GRADE_OUT)/reports; pids=; for corners in fast both; do \
	  TRIAL_DB=$(CENSUS_DB) CENSUS_CORNERS=$$corners CENSUS_REPAIR=$(CENSUS_REPAIR) \
	    TRIAL_REPORT=$(GRADE_OUT)/reports/hold_census_$(CENSUS_TAG)_$$corners.txt \
	    $(GRADE_ENV) FLOW_THREADS=4 openroad -no_init -threads 4 -exit $(GRADE_FLOW)/hold_census.tcl \
	    > $(GRADE_OUT)/logs/hold_census_$(CENSUS_TAG)_$$corners.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then tail -n 5 $(GRADE_OUT)/logs/hold_census_$(CENSUS_TAG)_*.log; exit 1; fi; \
	cat $(GRADE_OUT)/reports/hold_census_$(CENSUS_TAG)_fast.txt $(GRADE_OUT)/reports/hold_census_$(CENSUS_TAG)_both.txt

# congestion of the placed database, by a global route that is not kept
grade-trial-congestion: $(GRADE_OUT)/3_place.odb
	@$(GRADE_ENV) FLOW_THREADS=4 QT_QPA_PLATFORM=offscreen $(RUN) trial_congestion $(GRADE_OUT) \
	  openroad -no_init -threads 4 -exit $(GRADE_FLOW)/trial_congestion.tcl

# floorplan and scan targets on the grade's placed database
.PHONY: grade-check-floorplan
grade-check-floorplan: $(GRADE_OUT)/3_place.odb
	@$(GRADE_CHECKS_ENV) $(MAKE) --no-print-directory check-floorplan CHECK_DB=$< CHECK_STAGE=3_place
