# Clock tree, routing, ECO and GDS stages

BACKEND_DIR ?= $(VARIANT_BUILD)/backend
PLACED_DB ?= $(FLOW_BUILD)/place_detail.odb
SCAN_CHAINS ?= $(BACKEND_DIR)/scan_chains.txt
BACKEND_COMMON ?= flow/common.tcl $(FLOW_SETTINGS) tools/tools.mk $(FLOW_SDC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Threads and time limits; pass THREADS=4 while other runs share the machine
BACKEND_THREADS ?= $(THREADS)
OPENROAD_RUN = openroad -no_splash -exit -threads $(BACKEND_THREADS)
BACKEND_TIMEOUT ?= 4h

# Kit files for the GDS
BACKEND_FLAVORS ?= R L SL
BACKEND_MACROS ?= fakeram_256x128 fakeregfile_128x64 fakeram_256x64
BACKEND_LEFS ?= $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(BACKEND_FLAVORS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(foreach macro,$(BACKEND_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
BACKEND_GDS ?= $(foreach tag,$(BACKEND_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Write a stamp that changes only with the content of its inputs
# A stage depends on its stamp, so it runs again only when the content of a
# script, a database or a setting changes. $(1): files, $(2): settings
define backend_stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

# Run one layout script with its log, and show its summary lines
# The old output is removed first, so that a failed run leaves none behind.
# $(1): script, $(2): input database, $(3): output database, $(4): log name, $(5): more settings,
# $(6): folder of the logs and reports, the back end's own by default, $(7): the tool, the router by default
define backend_run
	@mkdir -p $(or $(6),$(BACKEND_DIR))/logs $(or $(6),$(BACKEND_DIR))/reports
	@$(if $(3),rm -f $(3),true)
	@echo "backend: $(4), log in $(or $(6),$(BACKEND_DIR))/logs/$(4).log"
	@STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) REPORT_DIR=$(or $(6),$(BACKEND_DIR))/reports ROUTE_THREADS=$(BACKEND_THREADS) $(5) \
	  timeout $(BACKEND_TIMEOUT) $(or $(7),$(PNR_RUN)) $(1) > $(or $(6),$(BACKEND_DIR))/logs/$(4).log 2>&1 \
	  || { tail -20 $(or $(6),$(BACKEND_DIR))/logs/$(4).log; echo "backend: $(4) failed"; exit 1; }
	@grep -E "^[a-z_]+: " $(or $(6),$(BACKEND_DIR))/logs/$(4).log | grep -v "^flow: read" || true
endef

# Stream a routed DEF to GDS with the kit's cells
# $(1): DEF, $(2): GDS, $(3): log
define stream_gds
	@mkdir -p $(dir $(3))
	@echo "backend: gds, log in $(3)"
	@timeout 30m $(PYTHON_EXE) scripts/merge_gds.py --def $(1) --top $(FLOW_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) $(addprefix --gds ,$(BACKEND_GDS)) \
	  --black-box 'fake(ram|regfile)_.*' --out $(2) > $(3) 2>&1 \
	  || { tail -20 $(3); echo "backend: gds failed"; exit 1; }
	@grep "^merge_gds:" $(3)
endef

.PHONY: backend-force cts groute route eco vt gds backend-checks hold-classes hold-classes-groute path-groups \
  clock-report clock-report-final utilization utilization-final vt-mix leakage scan-shift-sim check-spares

# Clock tree
$(BACKEND_DIR)/cts.stamp: $(PLACED_DB) backend-force
	$(call backend_stamp,flow/cts.tcl $(PLACED_DB) $(BACKEND_COMMON))

$(BACKEND_DIR)/cts.odb: $(BACKEND_DIR)/cts.stamp
	$(call backend_run,flow/cts.tcl,$(PLACED_DB),$@,cts)

cts: $(BACKEND_DIR)/cts.odb

# Hold buffers by path class, after the tree and after global route
hold-classes: $(BACKEND_DIR)/cts.odb
	$(call backend_run,scripts/classify_hold_buffers.tcl,$<,,hold_classes_cts)

hold-classes-groute: $(BACKEND_DIR)/groute.odb
	$(call backend_run,scripts/classify_hold_buffers.tcl,$<,,hold_classes_groute)

# Global route, repair and the gate ahead of detailed routing
$(BACKEND_DIR)/groute.stamp: $(BACKEND_DIR)/cts.odb backend-force
	$(call backend_stamp,flow/route.tcl $(BACKEND_DIR)/cts.odb $(BACKEND_COMMON))

$(BACKEND_DIR)/groute.odb: $(BACKEND_DIR)/groute.stamp
	$(call backend_run,flow/route.tcl,$(BACKEND_DIR)/cts.odb,$@,groute,ROUTE_STEP=global)

groute: $(BACKEND_DIR)/groute.odb

# Detailed route and fill
$(BACKEND_DIR)/route.stamp: $(BACKEND_DIR)/groute.odb backend-force
	$(call backend_stamp,flow/route.tcl flow/coefficient_access.tcl $(BACKEND_DIR)/groute.odb $(BACKEND_COMMON),$(BACKEND_THREADS))

$(BACKEND_DIR)/route.odb: $(BACKEND_DIR)/route.stamp
	$(call backend_run,flow/route.tcl,$(BACKEND_DIR)/groute.odb,$@,route,ROUTE_STEP=detail)

route: $(BACKEND_DIR)/route.odb

# Repair on the routed design
$(BACKEND_DIR)/eco.stamp: $(BACKEND_DIR)/route.odb backend-force
	$(call backend_stamp,flow/eco.tcl $(BACKEND_DIR)/route.odb $(BACKEND_COMMON),$(BACKEND_THREADS))

$(BACKEND_DIR)/eco.odb: $(BACKEND_DIR)/eco.stamp
	$(call backend_run,flow/eco.tcl,$(BACKEND_DIR)/route.odb,$@,eco)

eco: $(BACKEND_DIR)/eco.odb

# Parasitics of the routed design by OpenROAD's extractor, which sign-off uses. The router's own extraction read
# derivative C's setup slack up to 47 ps apart from sign-off's (run agreement-c), so variant c's Vt recovery
# times on these. OpenROAD reads the layout as DEF.
SIGNOFF_EXTRACTION_c := 1
ifeq ($(SIGNOFF_EXTRACTION_$(VARIANT)),1)
ECO_SPEF_SLOW ?= $(BACKEND_DIR)/eco_rcx.spef
ECO_SPEF_FAST ?= $(BACKEND_DIR)/eco_rcx.spef
VT_PARASITICS = $(BACKEND_DIR)/eco_rcx.spef
endif

$(BACKEND_DIR)/eco_rcx.stamp: $(BACKEND_DIR)/eco.odb backend-force
	$(call backend_stamp,flow/extract.tcl $(BACKEND_DIR)/eco.def flow/common.tcl $(FLOW_SETTINGS))

$(BACKEND_DIR)/eco_rcx.spef: $(BACKEND_DIR)/eco_rcx.stamp
	$(call backend_run,flow/extract.tcl,$(BACKEND_DIR)/eco.def,$@,extract_eco,,,$(OPENROAD_RUN))

# Leakage recovery by Vt swaps on the routed design
# Sign-off's parasitics of eco.odb, given as ECO_SPEF_SLOW and ECO_SPEF_FAST, count into the stamp.
$(BACKEND_DIR)/vt.stamp: $(BACKEND_DIR)/eco.odb $(VT_PARASITICS) backend-force
	$(call backend_stamp,flow/vt_recovery.tcl $(BACKEND_DIR)/eco.odb $(BACKEND_COMMON) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))

$(BACKEND_DIR)/vt.odb: $(BACKEND_DIR)/vt.stamp
	$(call backend_run,flow/vt_recovery.tcl,$(BACKEND_DIR)/eco.odb,$@,vt,$(if $(ECO_SPEF_SLOW),ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) ECO_SPEF_FAST=$(ECO_SPEF_FAST)))

vt: $(BACKEND_DIR)/vt.odb

# Final layout, which the GDS and the checks below read
FINAL_STAGE ?= vt
FINAL ?= $(BACKEND_DIR)/$(FINAL_STAGE)
CHECK_DIR ?= $(BACKEND_DIR)

# Stream the final layout
$(BACKEND_DIR)/gds.stamp: $(FINAL).odb backend-force
	$(call backend_stamp,scripts/merge_gds.py $(FINAL).def $(BACKEND_LEFS) $(BACKEND_GDS))

$(BACKEND_DIR)/$(FLOW_TOP).gds: $(BACKEND_DIR)/gds.stamp
	$(call stream_gds,$(FINAL).def,$@,$(BACKEND_DIR)/logs/gds.log)

gds: $(BACKEND_DIR)/$(FLOW_TOP).gds

# Checks on the tree, the placed design and the final layout
clock-report: $(BACKEND_DIR)/cts.odb
	$(call backend_run,scripts/clock_report.tcl,$<,,clock_report_cts,CLOCK_REPORT_FILE=$(BACKEND_DIR)/reports/clock_cts.txt)

clock-report-final: $(FINAL).odb
	$(call backend_run,scripts/clock_report.tcl,$<,,clock_report_final,CLOCK_REPORT_FILE=$(CHECK_DIR)/reports/clock_final.txt CLOCK_REPORT_PARASITICS=extract,$(CHECK_DIR))

# The specification's starting utilization is 53%, held here to within 3 points
utilization: $(PLACED_DB)
	$(call backend_run,scripts/measure_utilization.tcl,$<,,utilization,UTILIZATION_MIN=50 UTILIZATION_MAX=56)

utilization-final: $(FINAL).odb
	$(call backend_run,scripts/measure_utilization.tcl,$<,,utilization_final,,$(CHECK_DIR))

vt-mix: $(FINAL).odb
	$(call backend_run,scripts/measure_vt_mix.tcl,$<,,vt_mix,,$(CHECK_DIR))

leakage: $(FINAL).odb
	$(call backend_run,scripts/measure_leakage.tcl,$<,,leakage,,$(CHECK_DIR))

scan-shift-sim: $(FINAL).odb
	@mkdir -p $(CHECK_DIR)/logs
	@echo "backend: scan shift simulation of $(FINAL).v, log in $(CHECK_DIR)/logs/scan_shift_sim.log"
	@timeout 30m scripts/scan_shift_sim.sh $(FINAL).v $(SCAN_CHAINS) $(FLOW_TOP) $(CHECK_DIR)/scan_sim \
	  > $(CHECK_DIR)/logs/scan_shift_sim.log 2>&1 || { tail -20 $(CHECK_DIR)/logs/scan_shift_sim.log; exit 1; }
	@grep "^scan_shift_sim:" $(CHECK_DIR)/logs/scan_shift_sim.log

# Spare cells of the final layout against the spare stage's listing, less those that an ECO takes
SPARES_TAKEN ?=

check-spares: $(FINAL).odb
	@mkdir -p $(CHECK_DIR)/logs
	@echo "backend: spare cells of $(FINAL).def, log in $(CHECK_DIR)/logs/check_spares.log"
	@timeout 10m python3 scripts/check_spares.py $(FLOW_BUILD)/spares.tsv $(FINAL).def $(if $(SPARES_TAKEN),--used "$(SPARES_TAKEN)") \
	  > $(CHECK_DIR)/logs/check_spares.log 2>&1 || { tail -25 $(CHECK_DIR)/logs/check_spares.log; exit 1; }
	@cat $(CHECK_DIR)/logs/check_spares.log

backend-checks: clock-report clock-report-final utilization utilization-final vt-mix leakage scan-shift-sim check-spares

backend-force:

# Worst slack by path group, in one session a mode and corner, as sign-off times them
# GROUPS_SPEF_SLOW and GROUPS_SPEF_FAST (sign-off's parasitics of the final layout) replace a fresh extraction.
path-groups: $(FINAL).odb
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_func_slow,FLOW_SDC=$(SDC_FUNC) PATH_GROUPS_CORNER=slow $(if $(GROUPS_SPEF_SLOW),PATH_GROUPS_SPEF=$(GROUPS_SPEF_SLOW)))
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_func_fast,FLOW_SDC=$(SDC_FUNC) PATH_GROUPS_CORNER=fast $(if $(GROUPS_SPEF_FAST),PATH_GROUPS_SPEF=$(GROUPS_SPEF_FAST)))
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_shift_slow,FLOW_SDC=$(SDC_SHIFT) PATH_GROUPS_CORNER=slow $(if $(GROUPS_SPEF_SLOW),PATH_GROUPS_SPEF=$(GROUPS_SPEF_SLOW)))
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_shift_fast,FLOW_SDC=$(SDC_SHIFT) PATH_GROUPS_CORNER=fast $(if $(GROUPS_SPEF_FAST),PATH_GROUPS_SPEF=$(GROUPS_SPEF_FAST)))

# Metal-only ECO on the final layout, as make VARIANT=b eco-metal ECO=NAME
# The patch in eco/NAME/metal.txt takes spares and reconnects pins, and the stage routes the touched nets in
# the final layout of the back end. That layout is read as it stands and never remade here, because the ECO
# must keep its base layers. Source patches in eco/NAME/*.patch are applied to a copy of the released sources
# in the ECO's folder.
# The ECOs in eco/ were written for variant b's layout at commit e05d370, which builds from the locked sources,
# and these targets run at that commit. The layout of this tree builds the single-shot trigger from its sources.
ECO ?=
ECO_SOURCE = eco/$(ECO)
ECO_DIR = $(VARIANT_BUILD)/eco_$(ECO)
ECO_BASE = $(BACKEND_DIR)/vt
ECO_SPARES = $(FLOW_BUILD)/spares.tsv
ECO_PATCHES = $(sort $(wildcard $(ECO_SOURCE)/*.patch))
ECO_SIGNOFF = signoff/pingtung_ddc-eco.toml
ECO_SIGNOFF_VARS = -D variant=$(VARIANT) -D eco=$(ECO)

.PHONY: eco-metal eco-sources eco-synth eco-base eco-checks eco-picture eco-drc

comma := ,
space := $(empty) $(empty)

eco-sources:
	@test -n "$(ECO)" || { echo "eco: name the ECO, as ECO=trial"; exit 1; }
	@test -s $(ECO_SOURCE)/metal.txt || { echo "eco: FAIL, no $(ECO_SOURCE)/metal.txt"; exit 1; }
	@if [ -z "$(ECO_PATCHES)" ]; then echo "eco: no source patches in $(ECO_SOURCE), the copy holds the released sources"; fi
	$(call copy_sources,$(ECO_DIR)/source,$(ECO_PATCHES),$(DESIGN))

# Synthesis of the ECO's sources at release settings, which the ECO's equivalence check compares with
# Without source patches the sources are the released ones, and so is their synthesis.
ECO_DESIGN = $(ECO_DIR)/source/$(DESIGN)
ECO_RTL = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)

$(ECO_DIR)/synth.stamp: eco-sources backend-force
	$(call backend_stamp,$(ECO_DESIGN) $(ECO_RTL) tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(FLOW_BUILD)/synth.v)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/logs
	@if [ -z "$(ECO_PATCHES)" ]; then cp $(FLOW_BUILD)/synth.v $@; echo "eco: synthesis of the released sources copied"; exit 0; fi; \
	  echo "eco: synthesis of the patched sources, log in $(ECO_DIR)/logs/synth.log"; \
	  $(STAGE_LIMIT) $(SYNTH_RUN) $(ECO_DESIGN) $(ECO_DIR)/synth $(SDC_FUNC) $(THREADS) > $(ECO_DIR)/logs/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/logs/synth.log; echo "eco: synthesis failed"; exit 1; }; \
	  cp $(ECO_DIR)/synth/synth.v $@; grep "^synth:" $(ECO_DIR)/logs/synth.log

eco-synth: $(ECO_DIR)/synth.v

# The layout that the patch was written for, by the hash of its DEF in eco/NAME/base.sha256
eco-base:
	@test -n "$(ECO)" || { echo "eco: name the ECO, as ECO=trial"; exit 1; }
	@for file in $(ECO_BASE).odb $(ECO_BASE).def $(ECO_SPARES) $(ECO_SOURCE)/base.sha256; do \
	  test -s $$file || { echo "eco: FAIL, no $$file; build the final layout first"; exit 1; }; done
	@expected=$$(awk 'NF { print $$1; exit }' $(ECO_SOURCE)/base.sha256); actual=$$(sha256sum < $(ECO_BASE).def | cut -d' ' -f1); \
	  if [ "$$expected" != "$$actual" ]; then \
	    echo "eco: FAIL, $(ECO_BASE).def has sha256 $$actual, not the base $$expected of $(ECO_SOURCE)"; exit 1; fi; \
	  echo "eco: PASS, $(ECO_BASE).def is the base of $(ECO_SOURCE) (sha256 $$actual)"

$(ECO_DIR)/eco.stamp: eco-sources eco-base backend-force
	$(call backend_stamp,flow/eco_metal.tcl $(ECO_BASE).odb $(ECO_SPARES) $(ECO_SOURCE)/metal.txt $(BACKEND_COMMON),$(BACKEND_THREADS))

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.stamp
	$(call backend_run,flow/eco_metal.tcl,$(ECO_BASE).odb,$@,eco_metal,ECO_PATCH=$(ECO_SOURCE)/metal.txt ECO_SPARES=$(ECO_SPARES),$(ECO_DIR))

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/eco.odb backend-force
	$(call backend_stamp,scripts/merge_gds.py $(ECO_DIR)/eco.def $(BACKEND_LEFS) $(BACKEND_GDS))

$(ECO_DIR)/$(FLOW_TOP).gds: $(ECO_DIR)/gds.stamp
	$(call stream_gds,$(ECO_DIR)/eco.def,$@,$(ECO_DIR)/logs/gds.log)

eco-metal: $(ECO_DIR)/$(FLOW_TOP).gds $(ECO_DIR)/synth.v

# Scan shift through the ECO's netlist, and the spares that its patch does not take still as inserted
# The checks of the final layout run on the ECO's layout with these settings, and make is told not to remake it.
ECO_CHECK_VARS = ECO=$(ECO) FINAL=$(ECO_DIR)/eco CHECK_DIR=$(ECO_DIR) RESET_X_DESIGN=$(ECO_DESIGN) \
  RESET_X_DIR=$(ECO_DIR)/reset_x SPARES_TAKEN=$(ECO_TAKEN)
ECO_HELD = -o $(ECO_DIR)/eco.odb -o $(ECO_DIR)/eco.stamp
ECO_TAKEN = $(shell awk '$$1 == "spare" { printf "%s%s", sep, $$2; sep = "," }' $(ECO_SOURCE)/metal.txt 2>/dev/null)

eco-checks:
	@test -n "$(ECO)" || { echo "eco: name the ECO, as ECO=trial"; exit 1; }
	@test -s $(ECO_DIR)/eco.v || { echo "eco: FAIL, no $(ECO_DIR)/eco.v"; exit 1; }
	@$(MAKE) --no-print-directory $(ECO_HELD) $(ECO_CHECK_VARS) scan-shift-sim check-spares

# Picture of the ECO's region, with its taken spares ringed, its rerouted clock leaves in cyan and its other nets
# in magenta over the dimmed layout
ECO_PICTURE_RESOLUTION ?= 0.05

eco-picture:
	@test -s $(ECO_DIR)/eco.def || { echo "eco_picture: FAIL, no $(ECO_DIR)/eco.def"; exit 1; }
	@mkdir -p $(ECO_DIR)/logs
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO_BASE).def $(ECO_DIR)/eco.def $(ECO_SOURCE)/metal.txt \
	  --resolution $(ECO_PICTURE_RESOLUTION) --area $(ECO_DIR)/picture_area.txt --overlay $(ECO_DIR)/picture.mvg
	PICTURE_DEF=$(ECO_DIR)/eco.def PICTURE_PNG=$(ECO_DIR)/region.png PICTURE_AREA=$(ECO_DIR)/picture_area.txt \
	  PICTURE_RESOLUTION=$(ECO_PICTURE_RESOLUTION) QT_QPA_PLATFORM=offscreen timeout 30m openroad -no_splash -exit flow/picture.tcl \
	  > $(ECO_DIR)/logs/picture.log 2>&1 || { tail $(ECO_DIR)/logs/picture.log; exit 1; }
	magick $(ECO_DIR)/region.png -modulate 60,25 \( -background none mvg:$(ECO_DIR)/picture.mvg \) -composite $(ECO_DIR)/eco_region.png
	@echo "eco_picture: wrote $(ECO_DIR)/eco_region.png"

# DRC of an ECO at further seeds until every window that its rerouted nets cross has been drawn
# The deck checks a sample of the die's windows at each seed. Seeds run ECO_DRC_JOBS at a time, each on
# ECO_DRC_THREADS threads and into a folder of its own. A seed's run is kept while the GDS that it checked
# stands, so that the procedure can go on where it stopped.
ECO_DRC_SEEDS ?= 32
ECO_DRC_JOBS ?= 4
ECO_DRC_THREADS ?= 2

# Each seed's window clips take about 300 MB, so 32 seeds can fill a disk. Once a seed has passed, its clips are
# listed in clips.tsv, which the window count reads in their place, and removed. A failed seed keeps them.
eco-drc:
	@test -n "$(ECO)" || { echo "eco_drc: name the ECO, as ECO=trial"; exit 1; }
	@for file in $(ECO_BASE).def $(ECO_DIR)/eco.def $(ECO_DIR)/$(FLOW_TOP).gds; do \
	  test -s $$file || { echo "eco_drc: FAIL, no $$file"; exit 1; }; done
	@mkdir -p $(ECO_DIR)/logs
	@$(PYTHON_EXE) scripts/eco_windows.py $(ECO_BASE).def $(ECO_DIR)/eco.def --out $(ECO_DIR)/drc_windows.tsv \
	  | tee $(ECO_DIR)/logs/eco_windows.log | grep -v "^eco_windows:   "
	@gds_sum=$$(sha256sum < $(ECO_DIR)/$(FLOW_TOP).gds); runs=""; \
	kept() { \
	  [ -f $$1/checked.sha256 ] && [ "$$(cat $$1/checked.sha256)" = "$$gds_sum" ] \
	    && { [ -s $$1/drc/clips.tsv ] || ls $$1/drc/window*.gds > /dev/null 2>&1; }; }; \
	drop_clips() { \
	  ls $$1/drc/window*.gds > /dev/null 2>&1 || return 0; \
	  $(PYTHON_EXE) scripts/drc_windows.py --grid $(ECO_DIR)/eco.def $$1/drc > $$1/clips.log 2>&1 \
	    && [ -s $$1/drc/clips.tsv ] && rm -f $$1/drc/window*.gds; }; \
	for first in $$(seq 1 $(ECO_DRC_JOBS) $(ECO_DRC_SEEDS)); do \
	  last=$$((first + $(ECO_DRC_JOBS) - 1)); [ $$last -le $(ECO_DRC_SEEDS) ] || last=$(ECO_DRC_SEEDS); \
	  started=""; \
	  for seed in $$(seq $$first $$last); do \
	    out=$(ECO_DIR)/drc_seed$$seed; log=$(ECO_DIR)/logs/drc_seed$$seed.log; \
	    if kept $$out; then echo "eco_drc: seed $$seed passed on this GDS before, kept"; continue; fi; \
	    echo "eco_drc: seed $$seed on $(ECO_DRC_THREADS) threads, log in $$log"; \
	    timeout 2h signoff run $(ECO_SIGNOFF) $(ECO_SIGNOFF_VARS) --only drc --seed $$seed --out $$out \
	      -j $(ECO_DRC_THREADS) > $$log 2>&1 & \
	    started="$$started $$seed"; \
	  done; \
	  wait; \
	  failed=0; \
	  for seed in $$started; do \
	    out=$(ECO_DIR)/drc_seed$$seed; log=$(ECO_DIR)/logs/drc_seed$$seed.log; \
	    grep -E "^(PASS|FAIL) +drc|^SIGNOFF" $$log | sed "s/^/eco_drc:   seed $$seed: /"; \
	    if grep -qE "^PASS +drc" $$log && grep -q "^SIGNOFF PARTIAL" $$log; then echo "$$gds_sum" > $$out/checked.sha256; \
	    else echo "eco_drc: FAIL, drc did not pass at seed $$seed, its clips are kept in $$out/drc"; failed=1; fi; \
	  done; \
	  [ $$failed = 0 ] || exit 1; \
	  for seed in $$(seq $$first $$last); do \
	    out=$(ECO_DIR)/drc_seed$$seed; \
	    drop_clips $$out || { echo "eco_drc: FAIL, the clips of seed $$seed were not listed, see $$out/clips.log"; exit 1; }; \
	  done; \
	  for seed in $$(seq $$first $$last); do \
	    runs="$$runs $(ECO_DIR)/drc_seed$$seed/drc"; \
	    $(PYTHON_EXE) scripts/drc_windows.py --grid $(ECO_DIR)/eco.def --windows $(ECO_DIR)/drc_windows.tsv $$runs \
	      > $(ECO_DIR)/logs/drc_windows.log 2>&1; status=$$?; \
	    grep -E "undrawn|PASS|FAIL" $(ECO_DIR)/logs/drc_windows.log | sed "s/^/  /"; \
	    if [ $$status = 0 ]; then grep "^drc_windows:   c" $(ECO_DIR)/logs/drc_windows.log; \
	      echo "eco_drc: PASS, every window drawn by seed $$seed with no marker"; exit 0; fi; \
	    [ $$status = 2 ] || { echo "eco_drc: FAIL, the window count failed, see $(ECO_DIR)/logs/drc_windows.log"; exit 1; }; \
	  done; \
	done; \
	echo "eco_drc: FAIL, windows still undrawn after $(ECO_DRC_SEEDS) seeds"; exit 1
