# Pingtung-DDC build
#
# Stages rerun when the content of their inputs changes: each stage depends on a stamp that holds the hash of
# its inputs and is rewritten only when that hash changes. The tool commands are in tools/tools.mk.

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP := pingtung_ddc
# Variant a is release 1.0, with one 256x128 coefficient macro; variant b holds the coefficients in two 256x64
# macros. Each has its design file, whose define picks the memory, and its own build folder.
# Derivative C (variant c) is variant b at 800 ps, with its own constraints, settings and sign-off configuration.
# Every variant builds from a copy of the sources with its patches applied: the status patches, and in b and C
# the single-shot patches before them.
VARIANT ?= a
VARIANT_BUILD := build/$(VARIANT)
STATUS_PATCHES = $(sort $(wildcard patches/status/*.patch))
SINGLE_PATCHES = $(sort $(wildcard eco/single/*.patch))
SOURCE_PATCHES_a = $(STATUS_PATCHES)
SOURCE_PATCHES_b = $(SINGLE_PATCHES) $(STATUS_PATCHES)
SOURCE_PATCHES_c = $(SINGLE_PATCHES) $(STATUS_PATCHES) $(sort $(wildcard patches/c/*.patch))
SOURCE_PATCHES := $(SOURCE_PATCHES_$(VARIANT))
SOURCE_DIR := $(if $(SOURCE_PATCHES),$(VARIANT_BUILD)/source,.)
SOURCE_COPIED := rtl tb tests designs constraints
DESIGN ?= $(if $(SOURCE_PATCHES),$(SOURCE_DIR)/)designs/$(VARIANT).json
BUILD := $(VARIANT_BUILD)/flow
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
CONSTRAINTS_c := pingtung_ddc-c
CONSTRAINTS := $(or $(CONSTRAINTS_$(VARIANT)),pingtung_ddc)
SDC_FUNC := constraints/$(CONSTRAINTS).func.sdc
SDC_SHIFT := constraints/$(CONSTRAINTS).shift.sdc
SIGNOFF := $(if $(filter c,$(VARIANT)),signoff/pingtung_ddc-c.toml,signoff/pingtung_ddc.toml)
SIGNOFF_VARIANT := $(if $(filter c,$(VARIANT)),,-D variant=$(VARIANT))
FLOW_SETTINGS := flow/settings.tcl $(wildcard flow/settings_$(VARIANT).tcl)
FLOW_COMMON := flow/common.tcl $(FLOW_SETTINGS) tools/tools.mk
STAGE_LIMIT := timeout 3600

export FLOW_BUILD := $(BUILD)
export FLOW_TOP := $(TOP)
export FLOW_SDC := $(SDC_FUNC)
export FLOW_VARIANT := $(VARIANT)

# A copy's file list is read from the committed design file, since the copy is made later
RTL := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(if $(SOURCE_PATCHES),designs/$(VARIANT).json,$(DESIGN)) 2>/dev/null)
ifneq ($(SOURCE_PATCHES),)
RTL := $(addprefix $(SOURCE_DIR)/,$(RTL))
endif

.PHONY: sources synth floorplan pdn scan spares place early equivalence held-hashes held-final check-floorplan ci-flow ci function halfbands picture doc-pictures doc-eco-picture clean FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
scan: $(BUILD)/scan.odb
spares: $(BUILD)/spares.odb
place: $(BUILD)/place_detail.odb

# Rewrite stamp $(1) when the hash of files $(2) changes
define stamp
	@mkdir -p $(STAMPS)
	@test -n "$(strip $(2))" || { echo "no inputs for $(1)"; exit 1; }
	@new=$(STAMPS)/$(1).new.$$$$; sha256sum $(2) > $$new || { rm -f $$new; exit 1; }; cmp -s $$new $(STAMPS)/$(1) || mv $$new $(STAMPS)/$(1); rm -f $$new
endef

# Run stage $(1) with its log, and show the log's end when it fails
define run_logged
	@mkdir -p $(LOGS)
	@echo "== $(1): log in $(LOGS)/$(1).log"
	@$(STAGE_LIMIT) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; echo "== $(1) failed"; exit 1; }
endef

# Copy the sources and apply the variant's patches, where it has any
# The copy is made aside and replaces the folder only where it differs, so that runs reading the folder at the
# same time see no change.
# $(1): folder of the copy, $(2): patches, $(3): design file, relative to the project, to point into the copy
define copy_sources
	@new=$(1).new.$$$$; rm -rf $$new; mkdir -p $$new && cp -r $(SOURCE_COPIED) $$new/ || exit 1; \
	for patch in $(2); do \
	  echo "sources: applying $$patch to the copy in $(1)"; \
	  patch -p1 --batch --forward --quiet -d $$new < $$patch || { echo "sources: FAIL, $$patch does not apply"; rm -rf $$new; exit 1; }; \
	done; \
	$(PYTHON_EXE) scripts/relocate_design.py $$new/$(3) --prefix $(1) --folders $(subst $(space),$(comma),$(SOURCE_COPIED)) \
	  --out $$new/$(3) || { rm -rf $$new; exit 1; }; \
	if diff -r -q $$new $(1) > /dev/null 2>&1; then rm -rf $$new; echo "sources: $(1) is up to date"; \
	else rm -rf $(1) && mv -T $$new $(1); fi
endef

sources:
	$(if $(SOURCE_PATCHES),$(call copy_sources,$(SOURCE_DIR),$(SOURCE_PATCHES),designs/$(VARIANT).json),@true)

$(STAMPS)/synth: sources FORCE
	$(call stamp,synth,$(DESIGN) $(RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC))

$(BUILD)/synth.v: $(STAMPS)/synth
	$(call run_logged,synth,$(SYNTH_RUN) $(DESIGN) $(BUILD)/synth $(SDC_FUNC) $(THREADS))
	cp $(BUILD)/synth/synth.v $@
	@grep "^synth:" $(LOGS)/synth.log

$(STAMPS)/floorplan: $(BUILD)/synth.v FORCE
	$(call stamp,floorplan,$(BUILD)/synth.v flow/floorplan.tcl flow/columns.tcl $(FLOW_COMMON) $(SDC_FUNC))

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

$(STAMPS)/spares: $(BUILD)/place_global.odb FORCE
	$(call stamp,spares,$(BUILD)/place_global.odb flow/spares.tcl $(FLOW_COMMON))

$(BUILD)/spares.odb: $(STAMPS)/spares
	$(call run_logged,spares,$(PNR_RUN) flow/spares.tcl)
	@grep "^spares:" $(LOGS)/spares.log

$(STAMPS)/scan_stitch: $(BUILD)/spares.odb FORCE
	$(call stamp,scan_stitch,$(BUILD)/spares.odb flow/scan_stitch.tcl $(FLOW_COMMON))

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
	$(STAGE_LIMIT) signoff run $(SIGNOFF) $(SIGNOFF_VARIANT) --early $(CHECK_DEF) --out $(BUILD)/early 2>&1 | tee $(LOGS)/early.log | tail -25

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

# Files that must stay as their release wrote them, by the hashes in HELD_HASHES
# Variants a and b keep their synthesized netlists and placed DEFs of release 1.4, and variant a its final DEF of
# release 1.2. A file that is missing, or that the list does not name, fails.
HELD_HASHES ?= flow/release.sha256
HELD_FILES ?= $(BUILD)/synth.v $(BUILD)/place_detail.def

# Compare files $(1) with their listed hashes
define check_held
	@test -s $(HELD_HASHES) || { echo "held: FAIL, no $(HELD_HASHES)"; exit 1; }
	@unread=$$(grep -v -n -E '^(#.*|[0-9a-f]{64}  [^ ]+)?$$' $(HELD_HASHES)); \
	  test -z "$$unread" || { echo "held: FAIL, unreadable line in $(HELD_HASHES): $$unread"; exit 1; }
	@failed=0; for file in $(1); do \
	  expected=$$(awk -v file=$$file '$$2 == file { print $$1 }' $(HELD_HASHES)); \
	  if [ -z "$$expected" ]; then echo "held: FAIL, $(HELD_HASHES) holds no hash of $$file"; failed=$$((failed + 1)); \
	  elif [ "$$(echo "$$expected" | wc -l)" != 1 ]; then echo "held: FAIL, $(HELD_HASHES) lists $$file more than once"; failed=$$((failed + 1)); \
	  elif [ ! -f $$file ]; then echo "held: FAIL, no $$file"; failed=$$((failed + 1)); \
	  else \
	    actual=$$(sha256sum < $$file | cut -d' ' -f1); \
	    if [ "$$actual" = "$$expected" ]; then echo "held: $$file is the release's (sha256 $$actual)"; \
	    else echo "held: FAIL, $$file has sha256 $$actual, not the release's $$expected"; failed=$$((failed + 1)); fi; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then echo "held: FAIL, $$failed of $(words $(1)) files are not as $(HELD_HASHES) lists them"; exit 1; fi; \
	echo "held: PASS, each file matches $(HELD_HASHES)"
endef

held-hashes: $(BUILD)/place_detail.odb
	$(call check_held,$(HELD_FILES))

# The final DEF of the back end, which make signoff checks without remaking it
held-final:
	$(call check_held,$(BACKEND_DIR)/vt.def)

# Synthesis through global placement and scan stitching, with the floorplan and constraint checks
ci-flow:
	$(MAKE) $(BUILD)/scan_stitch.odb
	$(MAKE) check-floorplan CHECK_DEF=$(BUILD)/scan_stitch.def
	$(MAKE) early CHECK_DEF=$(BUILD)/scan_stitch.def

# RTL, testbench and mutants, by the sign-off command
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
function: sources
	@mkdir -p $(LOGS)
	$(STAGE_LIMIT) signoff run $(SIGNOFF) $(SIGNOFF_VARIANT) --only $(FUNCTION_CHECKS) --out $(VARIANT_BUILD)/function 2>&1 | tee $(LOGS)/function.log | grep -vE "^(note|  )"
	@tail -1 $(LOGS)/function.log | grep -q "^SIGNOFF PARTIAL" || { echo "== function checks failed"; exit 1; }

# Halfband coefficients against their design script and response limits
halfbands:
	python3 scripts/design_halfbands.py --check

# Continuous integration: for each variant, the function checks and the STATE skew bench beside the flow
# through global placement, then equivalence, and for variants a and b detailed placement held to the release's
# hashes. Each step notes its success in build/ci_steps.txt; every step runs even after a failure, and the last
# line counts them.
# The held hashes and equivalence read the flow that ci-flow builds in the same folder, so they run after the
# others, one at a time.
CI_VARIANTS = a b c
HELD_VARIANTS = a b
CI_STEPS = halfbands $(foreach variant,$(CI_VARIANTS),function-$(variant) state-skew-$(variant) ci-flow-$(variant) equivalence-$(variant)) \
  $(foreach variant,$(HELD_VARIANTS),held-hashes-$(variant))
CI_LATER = held-hashes-% equivalence-%
CI_LOG = build/ci_steps.txt

ci-step-halfbands:
	$(MAKE) --no-print-directory halfbands && echo "ci-step halfbands ok" >> $(CI_LOG)

ci-step-state-skew-%: FORCE
	$(MAKE) --no-print-directory VARIANT=$* state-skew && echo "ci-step state-skew-$* ok" >> $(CI_LOG)

ci-step-function-%: FORCE
	$(MAKE) --no-print-directory VARIANT=$* function && echo "ci-step function-$* ok" >> $(CI_LOG)

ci-step-ci-flow-%: FORCE
	$(MAKE) --no-print-directory VARIANT=$* ci-flow && echo "ci-step ci-flow-$* ok" >> $(CI_LOG)

ci-step-held-hashes-%: FORCE
	$(MAKE) --no-print-directory VARIANT=$* held-hashes && echo "ci-step held-hashes-$* ok" >> $(CI_LOG)

ci-step-equivalence-%: FORCE
	$(MAKE) --no-print-directory VARIANT=$* equivalence EQ_STAGE=scan_stitch && echo "ci-step equivalence-$* ok" >> $(CI_LOG)

ci:
	@mkdir -p build
	@: > $(CI_LOG)
	-@$(foreach variant,$(CI_VARIANTS),$(MAKE) --no-print-directory VARIANT=$(variant) sources;) true
	-@$(MAKE) --no-print-directory -k -j2 --output-sync=target $(addprefix ci-step-,$(filter-out $(CI_LATER),$(CI_STEPS)))
	-@$(MAKE) --no-print-directory -k $(addprefix ci-step-,$(filter $(CI_LATER),$(CI_STEPS)))
	@passed=$$(grep -c "^ci-step" $(CI_LOG) || true); \
	  failed=$$(( $(words $(CI_STEPS)) - passed )); \
	  grep "^ci-step" $(CI_LOG) || true; \
	  echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0

# Clock tree, routing and hand-off stages, which start from the placed design
-include flow/backend.mk

clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/synth $(BUILD)/synth.v $(STAMPS) $(LOGS)

# Pictures of the placed design, plain and with each column's units coloured and named, and of the final layout
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(STAGE_LIMIT) openroad -no_splash -exit flow/picture.tcl

$(BUILD)/place_detail.png: $(BUILD)/place_detail.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/place_detail.def PICTURE_PNG=$@ PICTURE_UNITS=$(BUILD)/place_units.draw $(PICTURE_RUN) \
	  > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }

$(BUILD)/place_units.png: $(BUILD)/place_detail.png
	{ echo "viewbox 0 0 $$(magick identify -format '%w %h' $<)"; echo "font-family 'DejaVu Sans'"; echo "font-size 48"; echo "text-anchor middle"; \
	  cat $(BUILD)/place_units.draw; } > $(BUILD)/place_units.mvg
	magick $< \( -background none mvg:$(BUILD)/place_units.mvg \) -composite $@

$(BUILD)/final.png: FORCE
	@test -s $(BACKEND_DIR)/vt.def || { echo "picture: FAIL, no $(BACKEND_DIR)/vt.def"; exit 1; }
	PICTURE_DEF=$(BACKEND_DIR)/vt.def PICTURE_PNG=$@ $(PICTURE_RUN) > $(LOGS)/picture_final.log 2>&1 \
	  || { tail $(LOGS)/picture_final.log; exit 1; }

picture: $(BUILD)/place_units.png $(BUILD)/final.png

# Pictures for the documents, scaled to 1600 pixels wide
doc-pictures: picture
	magick $(BUILD)/final.png -resize 1600x -strip doc/layout_$(VARIANT).png
	magick $(BUILD)/place_units.png -resize 1600x -strip doc/placement_$(VARIANT).png

# The region of a metal-only ECO, which runs at commit e05d370 (eco/README.rst)
doc-eco-picture: eco-picture
	magick $(ECO_DIR)/eco_region.png -resize 1200x -colors 128 -strip doc/eco_$(ECO).png

# ==== Hand-off views, reset check and full sign-off: begin ====

# Views of the routed design for the top level
HANDOFF_DIR ?= $(VARIANT_BUILD)/handoff
HANDOFF_DB ?= $(FINAL).odb
HANDOFF_GDS ?= $(BACKEND_DIR)/$(TOP).gds
HANDOFF_MODEL_SDC = $(HANDOFF_DIR)/work/model.sdc
HANDOFF_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_func.sdc $(TOP)_shift.sdc $(TOP)_SS.spef $(TOP)_FF.spef $(TOP)_SS.lib $(TOP)_FF.lib

# Run one step of the hand-off script with its log
# $(1): log name, $(2): settings
define handoff_run
	@echo "handoff: $(1), log in $(HANDOFF_DIR)/logs/$(1).log"
	@HANDOFF_INPUT=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(2) timeout $(BACKEND_TIMEOUT) $(PNR_RUN) flow/handoff.tcl \
	  > $(HANDOFF_DIR)/logs/$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/logs/$(1).log; echo "handoff: $(1) failed"; exit 1; }
	@grep "^handoff:" $(HANDOFF_DIR)/logs/$(1).log
endef

.PHONY: handoff reset-x state-skew signoff

# Each timing model is written in a session of its own with one corner's libraries, because with both loaded
# the fast model takes the slow clock-to-output. Its constraints leave out set_driving_cell, because the model
# would count the driver into every arc and the top sets its own drivers.
handoff:
	@for file in $(HANDOFF_DB) $(HANDOFF_GDS) $(SDC_FUNC) $(SDC_SHIFT); do \
	  test -s $$file || { echo "handoff: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/work
	@rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES))
	@echo "handoff: copying $(HANDOFF_GDS), $(SDC_FUNC) and $(SDC_SHIFT)"
	@cp $(HANDOFF_GDS) $(HANDOFF_DIR)/$(TOP).gds
	@cp $(SDC_FUNC) $(HANDOFF_DIR)/$(TOP)_func.sdc
	@cp $(SDC_SHIFT) $(HANDOFF_DIR)/$(TOP)_shift.sdc
	@grep -v '^\s*set_driving_cell' $(SDC_FUNC) > $(HANDOFF_MODEL_SDC)
	@echo "handoff: model constraints without $$(grep -c '^\s*set_driving_cell' $(SDC_FUNC)) set_driving_cell lines"
	$(call handoff_run,views,HANDOFF_STEP=views)
	$(call handoff_run,model_SS,HANDOFF_STEP=model HANDOFF_CORNER=SS HANDOFF_SDC=$(HANDOFF_MODEL_SDC))
	$(call handoff_run,model_FF,HANDOFF_STEP=model HANDOFF_CORNER=FF HANDOFF_SDC=$(HANDOFF_MODEL_SDC))
	$(call handoff_run,timing_model_SS,HANDOFF_STEP=timing HANDOFF_CORNER=SS HANDOFF_VIEW=model)
	$(call handoff_run,timing_flat_SS,HANDOFF_STEP=timing HANDOFF_CORNER=SS HANDOFF_VIEW=flat)
	$(call handoff_run,timing_model_FF,HANDOFF_STEP=timing HANDOFF_CORNER=FF HANDOFF_VIEW=model)
	$(call handoff_run,timing_flat_FF,HANDOFF_STEP=timing HANDOFF_CORNER=FF HANDOFF_VIEW=flat)
	$(call handoff_run,compare,HANDOFF_STEP=compare)
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$$file || { echo "handoff: FAIL, $$file was not written"; exit 1; }; done
	@echo "handoff: PASS, $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"

# A project bench on the RTL in the simulator, which reaches inside the design where the sign-off bench may not
# Its log must end in a pass line that starts with the bench's name.
# $(1): name, $(2): design file, $(3): bench, $(4): folder, $(5): seed
define project_bench
	@test -n "$(call design_files,$(2))" || { echo "$(1): FAIL, no RTL files in $(2)"; exit 1; }
	@for file in $(sort $(wildcard tb/models/*.sv)) $(call design_files,$(2)) $(3); do test -r $$file || { echo "$(1): FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(4)
	@printf '%s\n' $(abspath $(sort $(wildcard tb/models/*.sv)) $(call design_files,$(2)) $(3)) > $(4)/files.txt
	@echo "$(1): bench $(3) on the RTL of $(2), log in $(abspath $(4))/$(1).log"
	@cd $(4) && timeout 20m $(SIM_RUN) $(addprefix $(SIM_DEFINE) ,$(call design_defines,$(2))) \
	  $(abspath $(sort $(wildcard tb/models/*.sv)) $(call design_files,$(2)) $(3)) +seed=$(5) \
	  +period_ns=$(call design_clk_period,$(2)) > $(abspath $(4))/$(1).log 2>&1 \
	  || { tail -20 $(abspath $(4))/$(1).log; echo "$(1): FAIL, the simulation ended with an error"; exit 1; }
	@grep "^$(1):" $(4)/$(1).log
	@grep -q "^$(1): PASS" $(4)/$(1).log || { echo "$(1): FAIL, no pass line in $(4)/$(1).log"; exit 1; }
endef

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
design_clk_period = $(shell python3 -c 'import json,sys; print([c["period_ns"] for c in json.load(open(sys.argv[1]))["clocks"] if c["port"] == "clk"][0])' $(1) 2>/dev/null)
design_defines = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(1) 2>/dev/null)

# Control outputs known after each reset, in a four-state simulation of the RTL
RESET_X_DESIGN ?= $(DESIGN)
RESET_X_DIR ?= $(VARIANT_BUILD)/reset_x
RESET_X_SEED ?= 1

reset-x:
	$(call project_bench,reset_x,$(RESET_X_DESIGN),tests/reset_x_tb.sv,$(RESET_X_DIR),$(RESET_X_SEED))

# STATE.RUNNING and STATE.DRAINED across restarts of the data path, with the path of one flag to its
# synchronizer longer than the other's
STATE_SKEW_DIR ?= $(VARIANT_BUILD)/state_skew
STATE_SKEW_SEED ?= 1

state-skew: sources
	$(call project_bench,state_skew,$(DESIGN),tests/state_skew_tb.sv,$(STATE_SKEW_DIR),$(STATE_SKEW_SEED))

# Every stage from a clean checkout to GDS and the hand-off, then the sign-off command and the project's checks
# The checks judge the layout just built, so make is told not to remake it for them. Each step runs even when
# an earlier one failed, except after a failed build, and only a SIGNOFF PASS verdict counts as signed off.
# The final DEFs of variants a and b must be the release's (final-def). Derivative C's [frozen] table reads
# variant b's final DEF, so that layout is built and held to the release's before C's own build (base-b).
SIGNOFF_STAGES ?= place cts groute route eco vt gds
SIGNOFF_CHECKS_c = power-budget
SIGNOFF_CHECKS ?= clock-report-final utilization utilization-final vt-mix leakage scan-shift-sim check-spares reset-x state-skew $(SIGNOFF_CHECKS_$(VARIANT))
SIGNOFF_ARGS ?=
SIGNOFF_LOGS ?= $(VARIANT_BUILD)/signoff_logs
SIGNOFF_TIMEOUT ?= 4h
SIGNOFF_HELD = -o $(FINAL).odb -o $(BACKEND_DIR)/$(TOP).gds
FINAL_HELD_VARIANTS = a b
FINAL_HELD := $(filter $(VARIANT),$(FINAL_HELD_VARIANTS))
FROZEN_BASE_c := b
FROZEN_BASE := $(FROZEN_BASE_$(VARIANT))

# Derivative C's power: the sign-off figure of the workload run, and each macro instance against the power that
# its clock edges in that run give
POWER_RESULT = build/signoff/$(TOP)-$(VARIANT)
POWER_EXPECTED = signoff/$(TOP)-$(VARIANT).power.tsv
POWER_LIMIT_MW = 72

# Each macro clock pin's enabled edges in the workload run, from a probe bound into the memory wrappers, and
# the expected power of each macro instance with gated clocks (POWER_EXPECTED). The table starts from the
# sign-off folder of the layout before the gates (MACRO_ACCESS_BEFORE), whose power table gives each macro's
# other pins, and whose activity the counts are checked against; MACRO_ACCESS_DEF is that layout's final DEF.
MACRO_ACCESS_DIR = $(VARIANT_BUILD)/macro_accesses
MACRO_ACCESS_BEFORE ?=
MACRO_ACCESS_DEF ?=
design_field = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print($(1))' $(DESIGN))

.PHONY: macro-accesses
macro-accesses: sources
	@test -n "$(MACRO_ACCESS_BEFORE)" || { echo "macro_accesses: FAIL, name the sign-off folder before the gates in MACRO_ACCESS_BEFORE"; exit 1; }
	@mkdir -p $(MACRO_ACCESS_DIR)
	@python3 -c 'import glob,json,sys; d=json.load(open(sys.argv[1])); \
	  print("\n".join(sorted(glob.glob(sys.argv[2] + "/tb/models/*.sv")) + d["files"] + d["bench"]["files"] + [sys.argv[3]]))' \
	  $(DESIGN) $(SOURCE_DIR) tests/macro_access_probe.sv > $(MACRO_ACCESS_DIR)/files.f
	$(call SIM_BENCH,$(MACRO_ACCESS_DIR)/files.f,$(call design_field,d["bench"]["top"]),1) \
	  $(addprefix $(SIM_DEFINE) ,$(call design_field," ".join(d.get("defines") or []))) \
	  $(call design_field,d["bench"]["plusargs"][0]) \
	  +period_ns=$(call design_field,[c["period_ns"] for c in d["clocks"] if c["port"] == "clk"][0]) \
	  > $(MACRO_ACCESS_DIR)/workload.log 2>&1 || { tail -20 $(MACRO_ACCESS_DIR)/workload.log; exit 1; }
	python3 scripts/macro_accesses.py --design $(DESIGN) --log $(MACRO_ACCESS_DIR)/workload.log \
	  --report $(MACRO_ACCESS_BEFORE)/report.json --instances $(MACRO_ACCESS_BEFORE)/power/instances.tsv \
	  --activity $(MACRO_ACCESS_BEFORE)/activity/activity.tcl $(if $(MACRO_ACCESS_DEF),--def-file $(MACRO_ACCESS_DEF)) \
	  --out $(POWER_EXPECTED)

.PHONY: power-budget
power-budget:
	python3 scripts/check_power.py --report $(POWER_RESULT)/report.json --instances $(POWER_RESULT)/power/instances.tsv \
	  --expected $(POWER_EXPECTED) --max-mw $(POWER_LIMIT_MW)

# Call make by MAKE_COMMAND, so that make -n prints this recipe and runs none of it
SIGNOFF_MAKE = $(MAKE_COMMAND) --no-print-directory

signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/summary.txt
	@summary=$(SIGNOFF_LOGS)/summary.txt; failed=0; \
	row() { printf '  %-24s %-8s %6s  %s\n' "$$1" "$$2" "$$3" "$$4" >> $$summary; }; \
	detail() { { grep ': FAIL' $$1 || grep -v -E -e '^make.*\] Error [0-9]+$$' -e '^\s*$$' $$1; } | tail -1 | cut -c1-100; }; \
	step() { \
	  name=$$1; shift; log=$(SIGNOFF_LOGS)/$${name// /_}.log; echo "signoff: $$name, log in $$log"; start=$$SECONDS; \
	  if "$$@" > $$log 2>&1; then row "$$name" PASS $$((SECONDS - start)) "$$(detail $$log)"; return 0; fi; \
	  row "$$name" FAIL $$((SECONDS - start)) "$$(detail $$log)"; failed=$$((failed + 1)); return 1; }; \
	verdict() { \
	  name=$$1; shift; log=$(SIGNOFF_LOGS)/$${name// /_}.log; echo "signoff: $$name, log in $$log"; start=$$SECONDS; \
	  timeout $(SIGNOFF_TIMEOUT) "$$@" > $$log 2>&1; \
	  line=$$(grep '^SIGNOFF ' $$log | tail -1); took=$$((SECONDS - start)); \
	  case "$$line" in \
	    "SIGNOFF PASS"*) row "$$name" PASS $$took "$$line";; \
	    "") row "$$name" FAIL $$took "no verdict line: $$(detail $$log)"; failed=$$((failed + 1));; \
	    *) row "$$name" "$$(echo $$line | cut -d' ' -f2)" $$took "$$(echo $$line | cut -c1-100)"; failed=$$((failed + 1));; \
	  esac; }; \
	not_run() { reason=$$1; shift; for name in "$$@"; do row "$$name" "NOT RUN" 0 "$$reason"; failed=$$((failed + 1)); done; }; \
	$(if $(FROZEN_BASE),step base-$(FROZEN_BASE) $(SIGNOFF_MAKE) VARIANT=$(FROZEN_BASE) vt held-final;) \
	built=0; \
	if [ -z "$(strip $(SIGNOFF_STAGES))" ]; then \
	  row build SKIPPED 0 "no stages given, so the layout was not rebuilt"; failed=$$((failed + 1)); built=1; \
	elif step build $(SIGNOFF_MAKE) $(SIGNOFF_STAGES); then built=1; fi; \
	if [ $$built = 1 ]; then \
	  $(if $(FINAL_HELD),step final-def $(SIGNOFF_MAKE) $(SIGNOFF_HELD) held-final;) \
	  step handoff $(SIGNOFF_MAKE) $(SIGNOFF_HELD) handoff; \
	  verdict "signoff run" signoff run $(SIGNOFF) $(SIGNOFF_VARIANT) $(SIGNOFF_ARGS); \
	  for check in $(SIGNOFF_CHECKS); do step $$check $(SIGNOFF_MAKE) $(SIGNOFF_HELD) $$check; done; \
	else \
	  not_run "the build failed" $(if $(FINAL_HELD),final-def) handoff "signoff run" $(SIGNOFF_CHECKS); \
	fi; \
	echo "signoff: summary"; printf '  %-24s %-8s %6s  %s\n' step result seconds detail; cat $$summary; \
	if [ $$failed = 0 ]; then echo "signoff: SIGNED OFF, every step passed"; \
	else echo "signoff: NOT SIGNED OFF, $$failed of $$(wc -l < $$summary) steps did not pass"; exit 1; fi

# ==== Hand-off views, reset check and full sign-off: end ====
