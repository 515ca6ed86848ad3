include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD ?= build
RTL   ?= $(sort $(wildcard rtl/*.sv))
STAGE := flow/stage.sh

.PHONY: all slice top
all: place-slice place-top
slice: place-slice views-slice
top: place-top

# folders, flow call and settings of a level: $(1) level
define level_rules
$(1)_OUT     := $(BUILD)/$(1)
$(1)_RESULTS := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base
$(1)_FLOW    := $(ORFS) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) \
               SLICE_VIEWS=$(abspath $(BUILD)/dwe_slice/views)
$(1)_SETUP   := flow/$(1)/config.mk tools/tools.mk constraints/$(1)_func.sdc
$(1)_SYNTH   := tools/tools.mk constraints/$(1)_func.sdc
endef
$(foreach level,dwe_slice dwe_top,$(eval $(call level_rules,$(level))))

# save a stage's database as DEF beside it: $(1) level, $(2) ORFS odb, $(3) name
define save_stage
cp $($(1)_RESULTS)/$(2).odb $($(1)_OUT)/$(3).odb; \
  STAGE_ODB=$(abspath $($(1)_OUT)/$(3).odb) STAGE_DEF=$(abspath $($(1)_OUT)/$(3).def) \
  $($(1)_FLOW) run RUN_SCRIPT=$(abspath flow/common/write_def.tcl) RUN_LOG_NAME_STEM=write_$(3) > /dev/null; \
  test -s $($(1)_OUT)/$(3).def
endef

# synthesis: $(1) level, $(2) extra inputs, $(3) extra words for the script
define synth_stage
@mkdir -p $($(1)_OUT)/synth $($(1)_RESULTS)
@if $(STAGE) check $($(1)_OUT)/synth.key $($(1)_OUT)/synth.v - $(RTL) tools/synth.tcl $($(1)_SYNTH) $(2); then \
  echo "$(1): synthesis is up to date"; \
else \
  echo "$(1): synthesis"; \
  rm -rf $($(1)_OUT)/synth/stages; \
  $(SYNTHESIS) $(1) $($(1)_OUT)/synth $(if $(3),$(3),-) $(RTL) > $($(1)_OUT)/synth/synth.log 2>&1 || { tail -20 $($(1)_OUT)/synth/synth.log; exit 1; }; \
  cp $($(1)_OUT)/synth/synth.v $($(1)_OUT)/synth.v; \
  $(STAGE) save $($(1)_OUT)/synth.key $($(1)_OUT)/synth.v - $(RTL) tools/synth.tcl $($(1)_SYNTH) $(2); \
fi
endef

# floorplan: $(1) level, $(2) the level's own scripts
define floorplan_stage
@if $(STAGE) check $($(1)_OUT)/floorplan.key $($(1)_OUT)/floorplan.def $($(1)_OUT)/synth.v $($(1)_SETUP) $(2); then \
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
@if $(STAGE) check $($(1)_OUT)/place.key $($(1)_OUT)/place.def $($(1)_OUT)/floorplan.key $($(1)_SETUP) $(2); then \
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

SLICE_SCRIPTS := $(wildcard flow/dwe_slice/*.tcl) $(wildcard flow/common/*.tcl)
TOP_SCRIPTS   := $(wildcard flow/dwe_top/*.tcl) $(wildcard flow/common/*.tcl)
SLICE_VIEWS   := $(BUILD)/dwe_slice/views

.PHONY: synth-slice floorplan-slice place-slice views-slice
synth-slice:
	$(call synth_stage,dwe_slice)

floorplan-slice: synth-slice
	$(call floorplan_stage,dwe_slice,$(SLICE_SCRIPTS))

place-slice: floorplan-slice
	$(call place_stage,dwe_slice,$(SLICE_SCRIPTS))

# one session a corner, so that each view keeps its own clock-to-output
views-slice: place-slice
	@if $(STAGE) check $(SLICE_VIEWS)/views.key $(SLICE_VIEWS)/dwe_slice_SS.lib $(BUILD)/dwe_slice/place.key \
	    flow/common/write_views.tcl constraints/dwe_slice_func.sdc; then \
	  echo "dwe_slice: timing views are up to date"; \
	else \
	  echo "dwe_slice: abstract and timing views"; \
	  mkdir -p $(SLICE_VIEWS); \
	  for corner in WC TC BC; do \
	    STAGE_ODB=$(abspath $(BUILD)/dwe_slice/place.odb) VIEW_DIR=$(abspath $(SLICE_VIEWS)) VIEW_CORNER=$$corner SLICE_TIMING_VIEWS=1 \
	      $(dwe_slice_FLOW) CORNER=$$corner run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
	  done; \
	  test -s $(SLICE_VIEWS)/dwe_slice_SS.lib -a -s $(SLICE_VIEWS)/dwe_slice_TT.lib -a -s $(SLICE_VIEWS)/dwe_slice_FF.lib -a -s $(SLICE_VIEWS)/dwe_slice.lef; \
	  $(STAGE) save $(SLICE_VIEWS)/views.key $(SLICE_VIEWS)/dwe_slice_SS.lib $(BUILD)/dwe_slice/place.key \
	    flow/common/write_views.tcl constraints/dwe_slice_func.sdc; \
	fi

.PHONY: synth-top floorplan-top place-top
synth-top: views-slice
	$(call synth_stage,dwe_top,$(SLICE_VIEWS)/dwe_slice_SS.lib,$(abspath $(SLICE_VIEWS)/dwe_slice_SS.lib))

floorplan-top: synth-top
	$(call floorplan_stage,dwe_top,$(TOP_SCRIPTS) $(SLICE_VIEWS)/dwe_slice.lef $(SLICE_VIEWS)/dwe_slice_SS.lib)

place-top: floorplan-top
	$(call place_stage,dwe_top,$(TOP_SCRIPTS) $(SLICE_VIEWS)/dwe_slice.lef $(SLICE_VIEWS)/dwe_slice_SS.lib)

# pictures of the placed levels
.PHONY: images
images:
	@for level in dwe_slice dwe_top; do \
	  if [ -s $(BUILD)/$$level/place.def ]; then \
	    QT_QPA_PLATFORM=offscreen LEVEL=$$level BUILD=$(abspath $(BUILD)) \
	      $(VIEWER_EXE) -exit -no_splash flow/common/save_image.tcl > $(BUILD)/$$level/image.log 2>&1; \
	    test -s $(BUILD)/$$level/place.png; \
	    echo "$(BUILD)/$$level/place.png"; \
	  fi; \
	done

# floorplan and scan targets on the placed levels
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan:
	python3 scripts/check_floorplan.py --level dwe_slice --def $(BUILD)/dwe_slice/place.def --config flow/dwe_slice/config.mk
	python3 scripts/check_floorplan.py --level dwe_top --def $(BUILD)/dwe_top/place.def --config flow/dwe_top/config.mk \
	  --slice-lef $(SLICE_VIEWS)/dwe_slice.lef

check-floorplan-selftest:
	@bash tests/cases/check_floorplan/run.sh

.PHONY: clean
clean:
	rm -rf $(BUILD)/dwe_slice $(BUILD)/dwe_top
