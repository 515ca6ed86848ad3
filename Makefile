include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
RTL   ?= $(sort $(wildcard rtl/*.sv))
STAGE := flow/stage.sh

# The slice is keyed on its own sources, so that a change of the top's RTL
# does not send the hardened slice through the layout again.
SLICE_MODULES := dwe_slice slice_ingress band_reader hpass_lane turn_arbiter turn_reader vpass_lane \
                 slice_ctrl slice_egress strip_geometry strip_walker sram_256x64 regfile_128x64 \
                 sram_64x256 clock_gate
SLICE_RTL     := $(sort $(addprefix rtl/,$(addsuffix .sv,$(SLICE_MODULES))))

.PHONY: all slice top
# every layout of both levels and both bins, and the hand-off views
all: views
slice: place-slice views-slice
top: place-top

# folders, flow call and settings of a level: $(1) level
define level_rules
$(1)_OUT     := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_FLOW    := $(ORFS) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
               SLICE_VIEWS=$(abspath $(BUILD)/dwe_slice/views) SLICE_GDS=$(abspath $(BUILD)/dwe_slice/final.gds)
$(1)_SETUP   := flow/$(1)/config.mk tools/tools.mk constraints/$(1)_func.sdc
$(1)_SYNTH   := tools/tools.mk constraints/$(1)_func.sdc
endef
$(foreach level,dwe_slice dwe_top,$(eval $(call level_rules,$(level))))

# save a stage's database as DEF beside it: $(1) level, $(2) ORFS odb, $(3) name
define save_stage
cp $($(1)_RESULTS)/$(2).odb $($(1)_OUT)/$(3).odb; \
  STAGE_ODB=$(abspath $($(1)_OUT)/$(3).odb) STAGE_DEF=$(abspath $($(1)_OUT)/$(3).def) \
  STAGE_NETLIST=$(abspath $($(1)_OUT)/$(3).v) \
  $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) RUN_LOG_NAME_STEM=write_$(3) > /dev/null; \
  test -s $($(1)_OUT)/$(3).def -a -s $($(1)_OUT)/$(3).v
endef

# Stages of one level take its lock, so that two make calls never write the
# same level at once; the second one then finds the stage up to date.
LOCK = exec 9>>$($(1)_OUT)/.lock; flock 9

# synthesis: $(1) level, $(2) sources, $(3) extra inputs, $(4) extra words for the script
define synth_stage
@mkdir -p $($(1)_OUT)/synth $($(1)_RESULTS)
@$(LOCK); \
if $(STAGE) check $($(1)_OUT)/synth.key $($(1)_OUT)/synth.v - $(2) tools/synth.tcl $($(1)_SYNTH) $(3); then \
  echo "$(1): synthesis is up to date"; \
else \
  echo "$(1): synthesis"; \
  rm -rf $($(1)_OUT)/synth/stages; \
  $(SYNTHESIS) $(1) $($(1)_OUT)/synth $(if $(4),$(4),-) $(2) > $($(1)_OUT)/synth/synth.log 2>&1 || { tail -20 $($(1)_OUT)/synth/synth.log; exit 1; }; \
  cp $($(1)_OUT)/synth/synth.v $($(1)_OUT)/synth.v; \
  $(STAGE) save $($(1)_OUT)/synth.key $($(1)_OUT)/synth.v - $(2) tools/synth.tcl $($(1)_SYNTH) $(3); \
fi
endef

# floorplan: $(1) level, $(2) the level's own scripts
define floorplan_stage
@$(LOCK); \
if $(STAGE) check $($(1)_OUT)/floorplan.key $($(1)_OUT)/floorplan.def $($(1)_OUT)/synth.v $($(1)_SETUP) $(2); then \
  echo "$(1): floorplan is up to date"; \
else \
  echo "$(1): floorplan"; \
  cp $($(1)_OUT)/synth.v $($(1)_RESULTS)/1_2_yosys.v; \
  cp constraints/$(1)_func.sdc $($(1)_RESULTS)/1_2_yosys.sdc; \
  $($(1)_FLOW) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
    do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc > $($(1)_OUT)/floorplan.log 2>&1 \
    || { tail -30 $($(1)_OUT)/floorplan.log; exit 1; }; \
  $(call save_stage,$(1),2_floorplan,floorplan); \
  $(STAGE) save $($(1)_OUT)/floorplan.key $($(1)_OUT)/floorplan.def $($(1)_OUT)/synth.v $($(1)_SETUP) $(2); \
fi
endef

# placement: $(1) level, $(2) the level's own scripts
define place_stage
@$(LOCK); \
if $(STAGE) check $($(1)_OUT)/place.key $($(1)_OUT)/place.def $($(1)_OUT)/floorplan.key $($(1)_SETUP) $(2); then \
  echo "$(1): placement is up to date"; \
else \
  echo "$(1): placement"; \
  $($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
    do-3_5_place_dp do-3_place.sdc > $($(1)_OUT)/place.log 2>&1 \
    || { tail -30 $($(1)_OUT)/place.log; exit 1; }; \
  $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/place_repair.tcl) RUN_LOG_NAME_STEM=3_6_place_repair_timing \
    >> $($(1)_OUT)/place.log 2>&1; \
  test -s $($(1)_RESULTS)/3_6_place_repair_timing.odb; \
  cp $($(1)_RESULTS)/3_6_place_repair_timing.odb $($(1)_RESULTS)/3_place.odb; \
  $(call save_stage,$(1),3_place,place); \
  mkdir -p $($(1)_OUT)/reports; \
  STAGE_ODB=$(abspath $($(1)_OUT)/place.odb) REPORT_DIR=$(abspath $($(1)_OUT)/reports) \
    $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/report_place.tcl) RUN_LOG_NAME_STEM=report_place > /dev/null; \
  test -s $($(1)_OUT)/reports/place_summary.txt; \
  cat $($(1)_OUT)/reports/place_summary.txt; \
  $(STAGE) save $($(1)_OUT)/place.key $($(1)_OUT)/place.def $($(1)_OUT)/floorplan.key $($(1)_SETUP) $(2); \
fi
endef

# Clock tree, routing and finishing read the level's route.mk as well.
LATE_SCRIPTS := flow/common/clock_tree_pre.tcl flow/common/clock_tree_post.tcl flow/common/report_stage.tcl \
                flow/common/write_def.tcl flow/common/scan_enable_tree.tcl

ROUTE_SCRIPTS := flow/common/pin_edges.tcl flow/common/global_route_post.tcl flow/common/scan_enable_tree.tcl

# report on a saved stage: $(1) level, $(2) name, $(3) parasitics
define report_stage
mkdir -p $($(1)_OUT)/reports; \
  STAGE_ODB=$(abspath $($(1)_OUT)/$(2).odb) STAGE_SDC=$(abspath $($(1)_OUT)/$(2).sdc) STAGE_PARASITICS=$(3) \
  STAGE_SPEF=$(abspath $($(1)_OUT)/$(2).spef) STAGE_NAME=$(2) REPORT_DIR=$(abspath $($(1)_OUT)/reports) \
  $($(1)_FLOW) ROUTE_STAGES=1 run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(2) > /dev/null; \
  test -s $($(1)_OUT)/reports/$(2)_summary.txt; \
  cat $($(1)_OUT)/reports/$(2)_summary.txt
endef

# clock tree: $(1) level, $(2) extra inputs
define cts_stage
@$(LOCK); \
if $(STAGE) check $($(1)_OUT)/cts.key $($(1)_OUT)/cts.def $($(1)_OUT)/place.key $($(1)_SETUP) flow/$(1)/route.mk $(LATE_SCRIPTS) $(2); then \
  echo "$(1): clock tree is up to date"; \
else \
  echo "$(1): clock tree"; \
  rm -f $($(1)_RESULTS)/4_* $($(1)_RESULTS)/5_* $($(1)_RESULTS)/6_*; \
  $($(1)_FLOW) ROUTE_STAGES=1 do-4_1_cts do-4_cts > $($(1)_OUT)/cts.log 2>&1 \
    || { tail -30 $($(1)_OUT)/cts.log; exit 1; }; \
  cp $($(1)_RESULTS)/4_cts.sdc $($(1)_OUT)/cts.sdc; \
  $(call save_stage,$(1),4_cts,cts); \
  $(call report_stage,$(1),cts,clock_tree); \
  $(STAGE) save $($(1)_OUT)/cts.key $($(1)_OUT)/cts.def $($(1)_OUT)/place.key $($(1)_SETUP) flow/$(1)/route.mk $(LATE_SCRIPTS) $(2); \
fi
endef

# Global and detailed routing. The global route fails on overflow, so the
# detailed route starts only from a clean one; it must end without DRC
# violations. $(1) level, $(2) extra inputs
define route_stage
@$(LOCK); \
if $(STAGE) check $($(1)_OUT)/route.key $($(1)_OUT)/route.def $($(1)_OUT)/cts.key flow/$(1)/route.mk $(ROUTE_SCRIPTS) $(2); then \
  echo "$(1): routing is up to date"; \
else \
  echo "$(1): global route"; \
  rm -f $($(1)_RESULTS)/5_* $($(1)_RESULTS)/6_*; \
  $($(1)_FLOW) ROUTE_STAGES=1 do-5_1_grt > $($(1)_OUT)/route.log 2>&1 \
    || { tail -30 $($(1)_OUT)/route.log; exit 1; }; \
  cp $($(1)_RESULTS)/5_1_grt.sdc $($(1)_OUT)/grt.sdc; \
  $(call save_stage,$(1),5_1_grt,grt); \
  $(call report_stage,$(1),grt,global_route); \
  echo "$(1): detailed route"; \
  $($(1)_FLOW) ROUTE_STAGES=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc >> $($(1)_OUT)/route.log 2>&1 \
    || { tail -30 $($(1)_OUT)/route.log; exit 1; }; \
  cp $($(1)_RESULTS)/5_route.sdc $($(1)_OUT)/route.sdc; \
  $(call save_stage,$(1),5_route,route); \
  violations=$$(grep -c "violation type" $($(1)_OUT)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt || true); \
  echo "drc_violations $$violations" | tee $($(1)_OUT)/reports/route_drc.txt; \
  test "$$violations" = 0; \
  $(STAGE) save $($(1)_OUT)/route.key $($(1)_OUT)/route.def $($(1)_OUT)/cts.key flow/$(1)/route.mk $(ROUTE_SCRIPTS) $(2); \
fi
endef

# metal fill, final report with extraction, GDS: $(1) level, $(2) extra inputs
define gds_stage
@$(LOCK); \
if $(STAGE) check $($(1)_OUT)/gds.key $($(1)_OUT)/final.gds $($(1)_OUT)/route.key flow/$(1)/route.mk $(2); then \
  echo "$(1): GDS is up to date"; \
else \
  echo "$(1): final report and GDS"; \
  rm -f $($(1)_RESULTS)/6_*; \
  $($(1)_FLOW) ROUTE_STAGES=1 do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $($(1)_OUT)/gds.log 2>&1 \
    || { tail -30 $($(1)_OUT)/gds.log; exit 1; }; \
  for kind in odb def v sdc spef gds; do \
    cp $($(1)_RESULTS)/6_final.$$kind $($(1)_OUT)/final.$$kind; \
  done; \
  $(call report_stage,$(1),final,extracted); \
  $(STAGE) save $($(1)_OUT)/gds.key $($(1)_OUT)/final.gds $($(1)_OUT)/route.key flow/$(1)/route.mk $(2); \
fi
endef

# scripts of each stage, for its key
FLOORPLAN_SCRIPTS = flow/$(1)/macros.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl flow/common/dont_use.tcl \
                    flow/common/scan_swap.tcl flow/common/write_def.tcl flow/supply.mk
PLACE_SCRIPTS     = flow/$(1)/pins.tcl flow/common/scan_stitch.tcl flow/common/place_repair.tcl \
                    flow/common/scan_enable_tree.tcl flow/common/report_place.tcl flow/common/write_def.tcl
SLICE_SCRIPTS     := $(call FLOORPLAN_SCRIPTS,dwe_slice) $(call PLACE_SCRIPTS,dwe_slice) flow/dwe_slice/supply_pins.tcl flow/dwe_slice/pdn_post.tcl
TOP_SCRIPTS       := $(call FLOORPLAN_SCRIPTS,dwe_top) $(call PLACE_SCRIPTS,dwe_top) flow/dwe_top/global_place_post.tcl \
                     flow/dwe_top/crossing_nets.tcl
SLICE_VIEWS   := $(BUILD)/dwe_slice/views

.PHONY: synth-slice floorplan-slice place-slice views-slice
synth-slice:
	$(call synth_stage,dwe_slice,$(SLICE_RTL))

floorplan-slice: synth-slice
	$(call floorplan_stage,dwe_slice,$(SLICE_SCRIPTS))

place-slice: floorplan-slice
	$(call place_stage,dwe_slice,$(SLICE_SCRIPTS))

# Abstract and timing views of the routed slice, one session a corner, so that
# each view keeps its own clock-to-output.
views-slice: gds-slice
	@exec 9>>$(BUILD)/dwe_slice/.lock; flock 9; \
	if $(STAGE) check $(SLICE_VIEWS)/views.key $(SLICE_VIEWS)/dwe_slice_SS.lib $(BUILD)/dwe_slice/gds.key \
	    flow/common/write_views.tcl constraints/dwe_slice_func.sdc; then \
	  echo "dwe_slice: timing views are up to date"; \
	else \
	  echo "dwe_slice: abstract and timing views"; \
	  mkdir -p $(SLICE_VIEWS); \
	  for corner in WC TC BC; do \
	    STAGE_ODB=$(abspath $(BUILD)/dwe_slice/final.odb) STAGE_SPEF=$(abspath $(BUILD)/dwe_slice/final.spef) \
	      VIEW_DIR=$(abspath $(SLICE_VIEWS)) VIEW_CORNER=$$corner SLICE_TIMING_VIEWS=1 \
	      $(dwe_slice_FLOW) CORNER=$$corner run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
	  done; \
	  test -s $(SLICE_VIEWS)/dwe_slice_SS.lib -a -s $(SLICE_VIEWS)/dwe_slice_TT.lib -a -s $(SLICE_VIEWS)/dwe_slice_FF.lib -a -s $(SLICE_VIEWS)/dwe_slice.lef; \
	  $(STAGE) save $(SLICE_VIEWS)/views.key $(SLICE_VIEWS)/dwe_slice_SS.lib $(BUILD)/dwe_slice/gds.key \
	    flow/common/write_views.tcl constraints/dwe_slice_func.sdc; \
	fi

.PHONY: cts-slice route-slice gds-slice
cts-slice: place-slice
	$(call cts_stage,dwe_slice)

route-slice: cts-slice
	$(call route_stage,dwe_slice)

gds-slice: route-slice
	$(call gds_stage,dwe_slice)

.PHONY: synth-top floorplan-top place-top
synth-top: views-slice
	$(call synth_stage,dwe_top,$(RTL),$(SLICE_VIEWS)/dwe_slice_SS.lib,$(abspath $(SLICE_VIEWS)/dwe_slice_SS.lib))

floorplan-top: synth-top
	$(call floorplan_stage,dwe_top,$(TOP_SCRIPTS) $(SLICE_VIEWS)/dwe_slice.lef $(SLICE_VIEWS)/dwe_slice_SS.lib)

place-top: floorplan-top
	$(call place_stage,dwe_top,$(TOP_SCRIPTS) $(SLICE_VIEWS)/dwe_slice.lef $(SLICE_VIEWS)/dwe_slice_SS.lib)

.PHONY: cts-top route-top gds-top
cts-top: place-top
	$(call cts_stage,dwe_top,$(SLICE_VIEWS)/dwe_slice_SS.lib $(SLICE_VIEWS)/dwe_slice_FF.lib flow/dwe_top/final_rc.tcl)

route-top: cts-top
	$(call route_stage,dwe_top,flow/dwe_top/detail_route_pre.tcl)

gds-top: route-top views-slice
	$(call gds_stage,dwe_top,$(BUILD)/dwe_slice/final.gds flow/dwe_top/final_rc.tcl)

# Sign-off of each level, the slice first, since the top takes its views and
# GDS. It runs outside CI: a whole run takes 40 to 140 minutes and up to
# 36 GB. SIGNOFF_ARGS=--record adds each run's figures to runs/signoff.csv.
SIGNOFF_JOBS ?= 8
SIGNOFF_ARGS ?=

# abstract and timing views of the routed top, one session a corner, each
# with the slices' view of that corner
TOP_VIEWS := $(BUILD)/dwe_top/views
views-top: gds-top
	@exec 9>>$(BUILD)/dwe_top/.lock; flock 9; \
	if $(STAGE) check $(TOP_VIEWS)/views.key $(TOP_VIEWS)/dwe_top_SS.lib $(BUILD)/dwe_top/gds.key \
	    flow/common/write_views.tcl constraints/dwe_top_func.sdc $(SLICE_VIEWS)/views.key; then \
	  echo "dwe_top: timing views are up to date"; \
	else \
	  echo "dwe_top: abstract and timing views"; \
	  mkdir -p $(TOP_VIEWS); \
	  for corner in WC TC BC; do \
	    STAGE_ODB=$(abspath $(BUILD)/dwe_top/final.odb) STAGE_SPEF=$(abspath $(BUILD)/dwe_top/final.spef) \
	      VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_CORNER=$$corner TOP_TIMING_VIEWS=1 \
	      $(dwe_top_FLOW) CORNER=$$corner run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
	  done; \
	  test -s $(TOP_VIEWS)/dwe_top_SS.lib -a -s $(TOP_VIEWS)/dwe_top_TT.lib -a -s $(TOP_VIEWS)/dwe_top_FF.lib -a -s $(TOP_VIEWS)/dwe_top.lef; \
	  $(STAGE) save $(TOP_VIEWS)/views.key $(TOP_VIEWS)/dwe_top_SS.lib $(BUILD)/dwe_top/gds.key \
	    flow/common/write_views.tcl constraints/dwe_top_func.sdc $(SLICE_VIEWS)/views.key; \
	fi

# Hand-off views of both levels of the 1.42 GHz base (HANDOFF/base/LEVEL) and
# of the 1.47 GHz bin (HANDOFF/eco/LEVEL): GDS, the routed database (.odb and
# DEF), LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, the
# stand-alone constraints of both modes, and the summary and report.json of
# the whole sign-off run that signed the layout off (committed copies in
# signoff/reports, named with their run and commit in its index.csv; the
# manifest fails if a report's input digests are not of this layout).
# The SPEF is sign-off's own extraction of the routed level (the kit gives
# one set of extraction rules, so the three corners' files hold the same
# parasitics). Each stand-alone SDC is timed against the original at SS.
HANDOFF := $(BUILD)/handoff
HANDOFF_BINS := base eco
# a bin's layout folder, configuration and constraint suffix: $(1) bin, $(2) level
handoff_dir    = $(BUILD)/$(2)$(if $(filter eco,$(1)),_eco)
handoff_toml   = signoff/$(2)$(if $(filter eco,$(1)),_eco).toml
handoff_suffix = $(if $(filter eco,$(1)),_eco)
handoff_key    = $(call handoff_dir,$(1),$(2))/$(if $(filter eco,$(1)),eco,gds).key
handoff_vars   = $(if $(filter eco,$(1)),-D base=$(BUILD)/$(2) -D eco=$(BUILD)/$(2)_eco \
                 $(if $(filter dwe_top,$(2)),-D slice=$(BUILD)/dwe_slice_eco))

# sign-off's extraction of a routed level, kept until the layout changes; a
# shell command: $(1) bin, $(2) level. Its check times each mode and corner
# on the result, EXTRACTION_JOBS sessions at a time.
EXTRACTION_JOBS ?= 3
define handoff_parasitics
dir=$(call handoff_dir,$(1),$(2))/extraction; \
exec 9>>$(call handoff_dir,$(1),$(2))/.lock; flock 9; \
if STAGE_SETTINGS= $(STAGE) check $$dir.key $$dir/parasitics/SS.spef $(call handoff_key,$(1),$(2)) $(call handoff_toml,$(1),$(2)); then \
  echo "$(2) ($(1)): extraction is up to date"; \
else \
  echo "$(2) ($(1)): sign-off's extraction"; \
  rm -f $$dir.key; \
  signoff run $(call handoff_toml,$(1),$(2)) --only parasitics -j $(EXTRACTION_JOBS) $(call handoff_vars,$(1),$(2)) --out $$dir \
    > $$dir.log 2>&1 || true; \
  for corner in SS TT FF; do \
    test -s $$dir/parasitics/$$corner.spef || { tail -5 $$dir.log; echo "$(2) ($(1)): no $$corner parasitics"; exit 1; }; \
  done; \
  STAGE_SETTINGS= $(STAGE) save $$dir.key $$dir/parasitics/SS.spef $(call handoff_key,$(1),$(2)) $(call handoff_toml,$(1),$(2)); \
fi
endef

# Each level's extraction is a target of its own, so that make -j runs them
# beside the other stages; the ECO rounds time their start on the base's.
.PHONY: views views-top views-base views-bin handoff-parasitics
.PHONY: extraction-base-slice extraction-base-top extraction-eco-slice extraction-eco-top
extraction-base-slice: gds-slice
	@$(call handoff_parasitics,base,dwe_slice)
extraction-base-top: gds-top
	@$(call handoff_parasitics,base,dwe_top)
extraction-eco-slice: eco-slice
	@$(call handoff_parasitics,eco,dwe_slice)
extraction-eco-top: eco-top
	@$(call handoff_parasitics,eco,dwe_top)
views-base: views-slice views-top
views-bin: views-eco
handoff-parasitics: views-base views-bin extraction-base-slice extraction-base-top extraction-eco-slice extraction-eco-top

views: handoff-parasitics
	@for bin in $(HANDOFF_BINS); do \
	  for level in dwe_slice dwe_top; do \
	    src=$(BUILD)/$$level; [ $$bin = eco ] && src=$(BUILD)/$${level}_eco; \
	    out=$(HANDOFF)/$$bin/$$level; rm -rf $$out; mkdir -p $$out; \
	    cp $$src/final.gds $$out/$$level.gds; \
	    cp $$src/views/$$level.lef $$out/$$level.lef; \
	    for corner in SS TT FF; do \
	      cp $$src/views/$${level}_$$corner.lib $$out/; \
	      cp $$src/extraction/parasitics/$$corner.spef $$out/$${level}_$$corner.spef; \
	    done; \
	    cp $$src/final.v $$out/$$level.v; \
	    cp $$src/final.odb $$out/$$level.odb; \
	    cp $$src/final.def $$out/$$level.def; \
	    config=$$level; [ $$bin = eco ] && config=$${level}_eco; \
	    cp signoff/reports/$$config.summary.txt $$out/$${level}_signoff_summary.txt; \
	    cp signoff/reports/$$config.report.json $$out/$${level}_signoff_report.json; \
	    for file in $$level.gds $$level.odb $$level.def $$level.lef $${level}_SS.lib $${level}_TT.lib $${level}_FF.lib $$level.v \
	                $${level}_SS.spef $${level}_TT.spef $${level}_FF.spef \
	                $${level}_signoff_summary.txt $${level}_signoff_report.json; do \
	      test -s $$out/$$file || { echo "views: $$out/$$file is missing or empty"; exit 1; }; \
	    done; \
	  done; \
	done
	@rm -rf $(HANDOFF).work; mkdir -p $(HANDOFF).work; \
	for bin in $(HANDOFF_BINS); do \
	  suffix=""; [ $$bin = eco ] && suffix=_eco; \
	  for level in dwe_slice dwe_top; do \
	    out=$(HANDOFF)/$$bin/$$level; \
	    common="--level $$level --suffix=$$suffix --netlist $$out/$$level.v --spef $$out/$${level}_SS.spef \
	      --slice-views $(BUILD)/dwe_slice$$suffix/views --resolve-timer '$(STANDALONE_TIMER)' --check-timer '$(STANDALONE_TIMER)' \
	      --work $(HANDOFF).work/$$bin"; \
	    ( eval python3 scripts/standalone_sdc.py write $$common --out $$out \
	      && eval python3 scripts/standalone_sdc.py check $$common --standalone-dir $$out ) \
	      > $(HANDOFF).work/$$bin.$$level.log 2>&1 & \
	  done; \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; \
	for bin in $(HANDOFF_BINS); do for level in dwe_slice dwe_top; do \
	  grep -h "^standalone-sdc.*\(PASS\|FAIL\|wrote\)" $(HANDOFF).work/$$bin.$$level.log || true; \
	done; done; \
	test $$status -eq 0 || { echo "views: a stand-alone SDC failed (logs in $(HANDOFF).work)"; exit 1; }
	@python3 scripts/standalone_sdc.py lint \
	  $(foreach level,dwe_slice dwe_top,$(foreach mode,func shift,$(HANDOFF)/base/$(level)/$(level)_$(mode).sdc \
	  $(HANDOFF)/eco/$(level)/$(level)_eco_$(mode).sdc))
	@python3 scripts/handoff_manifest.py --pending signoff/pending $(HANDOFF) signoff/reports/index.csv $(HANDOFF_BINS)

# Further draws of sign-off's DRC windows on a level's final GDS, one run a
# seed, each in its own folder, and the union of the windows that the draws
# checked: make drc-draws DRC_CONFIG=dwe_top DRC_SEEDS="1 2 3 4"
DRC_CONFIG ?= dwe_slice
DRC_SEEDS  ?= 1 2 3 4
DRC_JOBS   ?= 8
DRC_DRAWS  := $(BUILD)/drc_draws
# a Python with the klayout module
PYTHON_EXE ?= python3
drc_die = $(if $(filter dwe_top%,$(1)),610.2 406.89,297.0 137.43)
.PHONY: drc-draws drc-union drc-windows-selftest
drc-draws:
	@mkdir -p $(DRC_DRAWS)
	@for seed in $(DRC_SEEDS); do \
	  echo "$(DRC_CONFIG): drc, seed $$seed"; \
	  signoff run signoff/$(DRC_CONFIG).toml --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $(DRC_DRAWS)/$(DRC_CONFIG)_seed$$seed > $(DRC_DRAWS)/$(DRC_CONFIG)_seed$$seed.log 2>&1; \
	  tail -1 $(DRC_DRAWS)/$(DRC_CONFIG)_seed$$seed.log; \
	done

# DRC_RUNS: the run folders (sign-off's --out) of one level, whole runs too;
# DRC_UNION_ARGS=--save keeps each run's window list, so its clips can go
drc-union:
	@die="$(call drc_die,$(DRC_CONFIG))"; \
	$(PYTHON_EXE) scripts/drc_windows.py --width $${die% *} --height $${die#* } $(DRC_UNION_ARGS) $(DRC_RUNS)

drc-windows-selftest:
	@BUILD=$(BUILD) bash tests/cases/drc-windows/run.sh

# the manifest's check of the committed sign-off reports, on good and bad folders
.PHONY: handoff-manifest-selftest
handoff-manifest-selftest:
	@BUILD=$(BUILD) bash tests/cases/handoff-manifest/run.sh

# the stand-alone constraints' check on good and bad files, base and bin
.PHONY: standalone-sdc-selftest
standalone-sdc-selftest:
	@STANDALONE_TIMER='$(STANDALONE_TIMER)' bash tests/cases/standalone-sdc/run.sh

# make signoff: the whole runs of both levels of the 1.42 GHz base and of the
# 1.47 GHz bin, one at a time, and the own checks on each bin's layouts. A
# failed part does not stop the rest; the target fails at the end, naming it.
SIGNOFF_PARTS ?= signoff-base signoff-eco
.PHONY: signoff signoff-base signoff-eco signoff-slice signoff-top signoff-slice-eco signoff-top-eco
# The closing line names the parts that ran (signoff-base is the base,
# signoff-eco the bin; each is both levels' whole runs and its own checks).
signoff:
	@failed=""; passed=""; \
	for part in $(SIGNOFF_PARTS); do \
	  echo "== $$part"; \
	  if $(MAKE) --no-print-directory $$part; then passed="$$passed $$part"; \
	  else failed="$$failed $$part"; fi; \
	done; \
	if [ -z "$$passed$$failed" ]; then echo "signoff failed: SIGNOFF_PARTS names no part"; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed (passed:$${passed:- none})"; exit 1; fi; \
	echo "signoff passed:$$passed (each part: both levels' whole runs, then its own checks)"

signoff-base: signoff-top
	$(MAKE) --no-print-directory own-checks CHECK_BIN=base

signoff-eco: signoff-top-eco
	$(MAKE) --no-print-directory own-checks CHECK_BIN=eco

signoff-slice: gds-slice views-slice
	signoff run signoff/dwe_slice.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dwe_slice

signoff-top: signoff-slice gds-top
	signoff run signoff/dwe_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dwe_top

# the bin's runs take the ECO's layouts and views (eco.mk)
signoff-slice-eco: views-slice-eco
	signoff run signoff/dwe_slice_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dwe_slice_eco

signoff-top-eco: signoff-slice-eco eco-top
	signoff run signoff/dwe_top_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/dwe_top_eco

# pictures of the placed and the routed levels
.PHONY: images
images:
	@for level in dwe_slice dwe_top; do \
	  for stage in place final; do \
	    if [ -s $(BUILD)/$$level/$$stage.def ]; then \
	      QT_QPA_PLATFORM=offscreen LEVEL=$$level STAGE=$$stage BUILD=$(abspath $(BUILD)) \
	        $(VIEWER_EXE) -exit -no_splash flow/common/save_image.tcl > $(BUILD)/$$level/image_$$stage.log 2>&1; \
	      test -s $(BUILD)/$$level/$$stage.png; \
	      echo "$(BUILD)/$$level/$$stage.png"; \
	    fi; \
	  done; \
	done

# floorplan and scan targets on the placed levels
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan:
	python3 scripts/check_floorplan.py --level dwe_slice --def $(BUILD)/dwe_slice/place.def --config flow/dwe_slice/config.mk
	python3 scripts/check_floorplan.py --level dwe_top --def $(BUILD)/dwe_top/place.def --config flow/dwe_top/config.mk \
	  --slice-lef $(SLICE_VIEWS)/dwe_slice.lef

check-floorplan-selftest:
	@bash tests/cases/check_floorplan/run.sh

# Placement check on each placed level: legal cells, macros inside the die
# and apart, every supply pin connected, VDD and VSS each in one piece, no
# unconstrained endpoint. check-place-def runs it on a DEF.
.PHONY: check-place check-place-def check-place-selftest
check-place:
	@for level in dwe_slice dwe_top; do \
	  CHECK_ODB=$(abspath $(BUILD))/$$level/place.odb CHECK_SDC=$(abspath constraints/$${level}_func.sdc) \
	    $(ORFS) DESIGN_CONFIG=$(abspath flow)/$$level/config.mk WORK_HOME=$(abspath $(BUILD))/$$level/orfs \
	    SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) run RUN_SCRIPT=$(abspath flow/common/check_place.tcl) \
	    RUN_LOG_NAME_STEM=check_place > $(BUILD)/$$level/check_place.log 2>&1 \
	    || { grep "check-place" $(BUILD)/$$level/check_place.log || tail -5 $(BUILD)/$$level/check_place.log; exit 1; }; \
	  grep "^check-place $$level" $(BUILD)/$$level/check_place.log; \
	done

check-place-def:
	@CHECK_DEF=$(CHECK_DEF) CHECK_SDC=$(CHECK_SDC) \
	  $(ORFS) DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(abspath $(BUILD)/check_place_selftest/orfs) \
	  SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) run RUN_SCRIPT=$(abspath flow/common/check_place.tcl) RUN_LOG_NAME_STEM=$(LEVEL)

check-place-selftest:
	@bash tests/cases/check_place/run.sh

# Equivalence of the last netlist of the flow at each level with the RTL: the
# routed netlist of each level.
EQUIV_SLICE ?= route
EQUIV_TOP   ?= route

.PHONY: equivalence-slice equivalence-top
equivalence-slice: $(EQUIV_SLICE)-slice
	@$(EQUIVALENCE) dwe_slice $(BUILD)/dwe_slice/$(EQUIV_SLICE).v $(BUILD)/dwe_slice/synth/stages

equivalence-top: $(EQUIV_TOP)-top
	@$(EQUIVALENCE) dwe_top $(BUILD)/dwe_top/$(EQUIV_TOP).v $(BUILD)/dwe_top/synth/stages

.PHONY: clean
clean:
	rm -rf $(BUILD)/dwe_slice $(BUILD)/dwe_top

include ci.mk
include checks.mk
include eco.mk

# Static drop of a level's grid on a saved stage, for comparing grids before
# routing: IR_FEED=crossings feeds the slice only where the top's M7 pairs
# cross its supply pins, IR_FEED=pins along its whole pins.
IR_STAGE    ?= place
IR_FEED     ?= crossings
IR_POWER_MW ?= 186
IR_MACRO_MW ?= fakeram_256x64 1.4 fakeregfile_128x64 1.1 fakeram7_64x256 1.9
TOP_CHANNEL  = $(shell sed -n 's/^export SLICE_CHANNEL *= *//p' flow/supply.mk)
TOP_M7_PAIRS = $(shell sed -n 's/^export SLICE_M7_PAIRS *= *//p' flow/supply.mk)

# The slice's sign-off feeds its supplies where the top's M7 pairs cross its
# pins. supply-points writes those points from the routed slice, and
# check-supply-points fails when the committed ones differ.
SUPPLY_POINTS     = python3 scripts/supply_points.py --channel $(TOP_CHANNEL) --straps $(TOP_M7_PAIRS)
SUPPLY_POINTS_DEF  ?= $(BUILD)/dwe_slice/final.def
SUPPLY_POINTS_TOML ?= signoff/dwe_slice.sources.toml

.PHONY: supply-points check-supply-points check-supply-points-selftest
supply-points:
	$(SUPPLY_POINTS) --def $(SUPPLY_POINTS_DEF) --toml $(SUPPLY_POINTS_TOML)

check-supply-points:
	@mkdir -p $(BUILD)/supply_points
	@$(SUPPLY_POINTS) --def $(SUPPLY_POINTS_DEF) --toml $(BUILD)/supply_points/sources.toml
	@cmp -s $(BUILD)/supply_points/sources.toml $(SUPPLY_POINTS_TOML) \
	  || { echo "check-supply-points: $(SUPPLY_POINTS_TOML) is not the one of $(SUPPLY_POINTS_DEF)"; exit 1; }
	@echo "check-supply-points: $(SUPPLY_POINTS_TOML) matches $(SUPPLY_POINTS_DEF)"

check-supply-points-selftest:
	@bash tests/cases/supply-points/run.sh

.PHONY: ir-estimate-slice
ir-estimate-slice:
	@mkdir -p $(BUILD)/dwe_slice/ir_estimate
	python3 scripts/supply_points.py --def $(BUILD)/dwe_slice/$(IR_STAGE).def --channel $(TOP_CHANNEL) \
	  --straps $(if $(filter pins,$(IR_FEED)),300,$(TOP_M7_PAIRS)) --points $(BUILD)/dwe_slice/ir_estimate/feed
	STAGE_ODB=$(abspath $(BUILD)/dwe_slice/$(IR_STAGE).odb) IR_OUT=$(abspath $(BUILD)/dwe_slice/ir_estimate) \
	  IR_POWER_MW=$(IR_POWER_MW) IR_MACRO_MW='$(IR_MACRO_MW)' \
	  IR_SOURCES_VDD=$(abspath $(BUILD)/dwe_slice/ir_estimate/feed.VDD) IR_SOURCES_VSS=$(abspath $(BUILD)/dwe_slice/ir_estimate/feed.VSS) \
	  $(dwe_slice_FLOW) run RUN_SCRIPT=$(abspath flow/common/ir_estimate.tcl) RUN_LOG_NAME_STEM=ir_estimate \
	  > $(BUILD)/dwe_slice/ir_estimate/ir.log 2>&1 || { tail -20 $(BUILD)/dwe_slice/ir_estimate/ir.log; exit 1; }
	@grep -E "ir estimate|Worstcase IR drop|Percentage drop|^Net" $(BUILD)/dwe_slice/ir_estimate/ir.log
