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
	@$(STAMP) $@ $< flow/$(BLOCK)/place_detail.tcl flow/lib/report.tcl $(SETUP) $(LIBRARY) $(FUNC_SDC)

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
