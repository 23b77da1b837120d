# Pingtung-DDC build
#
# Stages rerun when the content of their inputs changes: each stage depends on a stamp that holds the hash of
# its inputs and is rewritten only when that hash changes. The tool commands are in tools/tools.mk.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := pingtung_ddc
DESIGN ?= design.json
BUILD := build/flow
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
SDC_FUNC := constraints/pingtung_ddc.func.sdc
SIGNOFF := signoff/pingtung_ddc.toml
FLOW_COMMON := flow/common.tcl flow/settings.tcl tools/tools.mk
STAGE_LIMIT := timeout 3600

export FLOW_BUILD := $(BUILD)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(SDC_FUNC)

RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN) 2>/dev/null)

.PHONY: synth floorplan pdn scan place early equivalence check-floorplan ci-flow ci function halfbands picture clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
place: $(BUILD)/place_detail.odb

# Rewrite stamp $(1) when the hash of files $(2) changes
define stamp
	@mkdir -p $(STAMPS)
	@test -n "$(strip $(2))" || { echo "no inputs for $(1)"; exit 1; }
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1) || mv $(STAMPS)/$(1).new $(STAMPS)/$(1)
	@rm -f $(STAMPS)/$(1).new
endef

# Run stage $(1) with its log, and show the log's end when it fails
define run_logged
	@mkdir -p $(LOGS)
	@echo "== $(1): log in $(LOGS)/$(1).log"
	@$(STAGE_LIMIT) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "== $(1) failed"; exit 1; }
endef

$(STAMPS)/synth: FORCE
	$(call stamp,synth,$(DESIGN) $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC))

$(BUILD)/synth.v: $(STAMPS)/synth
	$(call run_logged,synth,$(SYNTH_RUN) $(DESIGN) $(BUILD)/synth $(SDC_FUNC) $(THREADS))
	cp $(BUILD)/synth/synth.v $@
	@grep "^synth:" $(LOGS)/synth.log

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(call run_logged,floorplan,$(PNR_RUN) flow/floorplan.tcl)
	@grep "^flow:" $(LOGS)/floorplan.log

$(STAMPS)/pdn: $(BUILD)/floorplan.odb FORCE
	$(call stamp,pdn,$(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(BUILD)/pdn.odb: $(STAMPS)/pdn
	$(call run_logged,pdn,$(PNR_RUN) flow/pdn.tcl)
	@grep "^flow:" $(LOGS)/pdn.log

$(STAMPS)/scan: $(BUILD)/pdn.odb FORCE
	$(call stamp,scan,$(BUILD)/pdn.odb flow/scan.tcl $(FLOW_COMMON))

$(BUILD)/scan.odb: $(STAMPS)/scan
	$(call run_logged,scan,$(PNR_RUN) flow/scan.tcl)
	@grep "^flow:" $(LOGS)/scan.log

$(STAMPS)/place_global: $(BUILD)/scan.odb FORCE
	$(call stamp,place_global,$(BUILD)/scan.odb flow/place_global.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(BUILD)/place_global.odb: $(STAMPS)/place_global
	$(call run_logged,place_global,$(PNR_RUN) flow/place_global.tcl)
	@grep "^flow:" $(LOGS)/place_global.log

$(STAMPS)/scan_stitch: $(BUILD)/place_global.odb FORCE
	$(call stamp,scan_stitch,$(BUILD)/place_global.odb flow/scan_stitch.tcl $(FLOW_COMMON))

$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch
	$(call run_logged,scan_stitch,$(PNR_RUN) flow/scan_stitch.tcl)
	@grep "^flow:" $(LOGS)/scan_stitch.log

$(STAMPS)/place_detail: $(BUILD)/scan_stitch.odb FORCE
	$(call stamp,place_detail,$(BUILD)/scan_stitch.odb flow/place_detail.tcl $(FLOW_COMMON) $(SDC_FUNC))

$(BUILD)/place_detail.odb: $(STAMPS)/place_detail
	$(call run_logged,place_detail,$(PNR_RUN) flow/place_detail.tcl)
	@grep "^flow:" $(LOGS)/place_detail.log

$(BUILD)/%.def: $(BUILD)/%.odb ;

# Constraints and taps of the placed design, by the sign-off command's early run
CHECK_DEF ?= $(BUILD)/place_detail.def
early: $(CHECK_DEF)
	@mkdir -p $(LOGS)
	$(STAGE_LIMIT) signoff run $(SIGNOFF) --early $(CHECK_DEF) --out $(BUILD)/early 2>&1 | tee $(LOGS)/early.log | tail -25

# Floorplan and scan targets of the placed design
CHECK_SETTINGS ?= flow/settings.tcl
check-floorplan: $(CHECK_DEF)
	@mkdir -p $(LOGS)
	CHECK_DEF=$(CHECK_DEF) CHECK_SETTINGS=$(CHECK_SETTINGS) $(STAGE_LIMIT) openroad -no_splash -exit -threads $(THREADS) scripts/check_floorplan.tcl \
	  2>&1 | tee $(LOGS)/check_floorplan.log | grep -E "^(check|FAIL|PASS)"

# Equivalence of the last netlist of the flow with the RTL
EQ_STAGE ?= place_detail
equivalence: $(BUILD)/$(EQ_STAGE).odb
	$(call run_logged,equivalence,env EQ_STAGE=$(EQ_STAGE) $(EQ_RUN) $(DESIGN) $(BUILD))
	@tail -1 $(LOGS)/equivalence.log

# Synthesis through global placement and scan stitching, with the floorplan and constraint checks
ci-flow:
	$(MAKE) $(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) early CHECK_DEF=$(BUILD)/scan_stitch.def

# RTL, testbench and mutants, by the sign-off command
FUNCTION_CHECKS ?= lock,design,bench,mutants
function:
	@mkdir -p $(LOGS)
	$(STAGE_LIMIT) signoff run $(SIGNOFF) --only $(FUNCTION_CHECKS) --out build/function 2>&1 | tee $(LOGS)/function.log | grep -vE "^(note|  )"
	@tail -1 $(LOGS)/function.log | grep -q "^SIGNOFF PARTIAL" || { echo "== function checks failed"; exit 1; }

# Halfband coefficients against their design script and response limits
halfbands:
	python3 scripts/design_halfbands.py --check

# Continuous integration: function checks beside the flow through global placement, then equivalence
ci: halfbands
	$(MAKE) -j2 --output-sync=target function ci-flow
	$(MAKE) equivalence EQ_STAGE=scan_stitch

# Clock tree, routing and hand-off stages, which start from the placed design
-include flow/backend.mk

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth $(BUILD)/synth.v $(STAMPS) $(LOGS)

# Picture of the placed design
$(BUILD)/place_detail.png: $(BUILD)/place_detail.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place_detail.def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(STAGE_LIMIT) \
	  openroad -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }

picture: $(BUILD)/place_detail.png
