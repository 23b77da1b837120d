# Clock tree, routing, ECO and GDS stages

BACKEND_DIR ?= $(VARIANT_BUILD)/backend
PLACED_DB ?= $(FLOW_BUILD)/place_detail.odb
SCAN_CHAINS ?= $(BACKEND_DIR)/scan_chains.txt
BACKEND_COMMON ?= flow/common.tcl flow/settings.tcl tools/tools.mk $(FLOW_SDC)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3

# Threads and time limits; pass THREADS=4 while other runs share the machine
BACKEND_THREADS ?= $(THREADS)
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
# $(1): script, $(2): input database, $(3): output database, $(4): log name, $(5): more settings
define backend_run
	@mkdir -p $(BACKEND_DIR)/logs $(BACKEND_DIR)/reports
	@$(if $(3),rm -f $(3),true)
	@echo "backend: $(4), log in $(BACKEND_DIR)/logs/$(4).log"
	@STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) REPORT_DIR=$(BACKEND_DIR)/reports ROUTE_THREADS=$(BACKEND_THREADS) $(5) \
	  timeout $(BACKEND_TIMEOUT) $(PNR_RUN) $(1) > $(BACKEND_DIR)/logs/$(4).log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/$(4).log; echo "backend: $(4) failed"; exit 1; }
	@grep -E "^[a-z_]+: " $(BACKEND_DIR)/logs/$(4).log | grep -v "^flow: read" || true
endef

.PHONY: backend-force cts groute route eco vt gds backend-checks hold-classes hold-classes-groute path-groups \
  clock-report clock-report-final utilization utilization-final vt-mix leakage scan-shift-sim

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

# Leakage recovery by Vt swaps on the routed design
# Sign-off's parasitics of eco.odb, given as ECO_SPEF_SLOW and ECO_SPEF_FAST, count into the stamp.
$(BACKEND_DIR)/vt.stamp: $(BACKEND_DIR)/eco.odb backend-force
	$(call backend_stamp,flow/vt_recovery.tcl $(BACKEND_DIR)/eco.odb $(BACKEND_COMMON) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST))

$(BACKEND_DIR)/vt.odb: $(BACKEND_DIR)/vt.stamp
	$(call backend_run,flow/vt_recovery.tcl,$(BACKEND_DIR)/eco.odb,$@,vt)

vt: $(BACKEND_DIR)/vt.odb

# Final layout, which the GDS and the checks below read
FINAL_STAGE ?= vt
FINAL = $(BACKEND_DIR)/$(FINAL_STAGE)

# Stream the final layout
$(BACKEND_DIR)/gds.stamp: $(FINAL).odb backend-force
	$(call backend_stamp,scripts/merge_gds.py $(FINAL).def $(BACKEND_LEFS) $(BACKEND_GDS))

$(BACKEND_DIR)/$(FLOW_TOP).gds: $(BACKEND_DIR)/gds.stamp
	@echo "backend: gds, log in $(BACKEND_DIR)/logs/gds.log"
	@timeout 30m $(PYTHON_EXE) scripts/merge_gds.py --def $(FINAL).def --top $(FLOW_TOP) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(BACKEND_LEFS)) $(addprefix --gds ,$(BACKEND_GDS)) \
	  --black-box 'fake(ram|regfile)_.*' --out $@ > $(BACKEND_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(BACKEND_DIR)/logs/gds.log; echo "backend: gds failed"; exit 1; }
	@grep "^merge_gds:" $(BACKEND_DIR)/logs/gds.log

gds: $(BACKEND_DIR)/$(FLOW_TOP).gds

# Checks on the tree, the placed design and the final layout
clock-report: $(BACKEND_DIR)/cts.odb
	$(call backend_run,scripts/clock_report.tcl,$<,,clock_report_cts,CLOCK_REPORT_FILE=$(BACKEND_DIR)/reports/clock_cts.txt)

clock-report-final: $(FINAL).odb
	$(call backend_run,scripts/clock_report.tcl,$<,,clock_report_final,CLOCK_REPORT_FILE=$(BACKEND_DIR)/reports/clock_final.txt CLOCK_REPORT_PARASITICS=extract)

# The specification's starting utilization is 53%, held here to within 3 points
utilization: $(PLACED_DB)
	$(call backend_run,scripts/measure_utilization.tcl,$<,,utilization,UTILIZATION_MIN=50 UTILIZATION_MAX=56)

utilization-final: $(FINAL).odb
	$(call backend_run,scripts/measure_utilization.tcl,$<,,utilization_final)

vt-mix: $(FINAL).odb
	$(call backend_run,scripts/measure_vt_mix.tcl,$<,,vt_mix)

leakage: $(FINAL).odb
	$(call backend_run,scripts/measure_leakage.tcl,$<,,leakage)

scan-shift-sim: $(FINAL).odb
	@mkdir -p $(BACKEND_DIR)/logs
	@echo "backend: scan shift simulation, log in $(BACKEND_DIR)/logs/scan_shift_sim.log"
	@timeout 30m scripts/scan_shift_sim.sh $(FINAL).v $(SCAN_CHAINS) $(FLOW_TOP) $(BACKEND_DIR)/scan_sim \
	  > $(BACKEND_DIR)/logs/scan_shift_sim.log 2>&1 || { tail -20 $(BACKEND_DIR)/logs/scan_shift_sim.log; exit 1; }
	@grep "^scan_shift_sim:" $(BACKEND_DIR)/logs/scan_shift_sim.log

backend-checks: clock-report clock-report-final utilization utilization-final vt-mix leakage scan-shift-sim

backend-force:

# Worst slack by path group, in one session a mode and corner, as sign-off times them
# GROUPS_SPEF_SLOW and GROUPS_SPEF_FAST (sign-off's parasitics of the final layout) replace a fresh extraction.
path-groups: $(FINAL).odb
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_func_slow,FLOW_SDC=$(SDC_FUNC) PATH_GROUPS_CORNER=slow $(if $(GROUPS_SPEF_SLOW),PATH_GROUPS_SPEF=$(GROUPS_SPEF_SLOW)))
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_func_fast,FLOW_SDC=$(SDC_FUNC) PATH_GROUPS_CORNER=fast $(if $(GROUPS_SPEF_FAST),PATH_GROUPS_SPEF=$(GROUPS_SPEF_FAST)))
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_shift_slow,FLOW_SDC=$(SDC_SHIFT) PATH_GROUPS_CORNER=slow $(if $(GROUPS_SPEF_SLOW),PATH_GROUPS_SPEF=$(GROUPS_SPEF_SLOW)))
	$(call backend_run,scripts/path_groups.tcl,$<,,path_groups_shift_fast,FLOW_SDC=$(SDC_SHIFT) PATH_GROUPS_CORNER=fast $(if $(GROUPS_SPEF_FAST),PATH_GROUPS_SPEF=$(GROUPS_SPEF_FAST)))
