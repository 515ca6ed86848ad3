# timing ECO of the 1.47 GHz bin on the routed levels of the base

# Rounds start from the base's final layouts in ECO_BASE and write to
# ECO_BUILD. Pointed at another folder of copies, they leave the base's own
# stages alone.
ECO_BASE  ?= $(BUILD)
ECO_BUILD ?= $(BUILD)
ECO_FROM_FLOW = $(filter $(abspath $(BUILD)),$(abspath $(ECO_BASE)))

ECO_THREADS            ?= 8
ECO_BUDGET_PCT         ?= 4
ECO_SLVT_PCT           ?= 28
ECO_SETUP_MARGIN       ?= 15
ECO_UTILIZATION_GROWTH ?= 2
ECO_HOLD_BUFFER_PCT    ?= 0.5
# passes of repair on the flow's extraction of the routed round, while it misses
ECO_ROUTED_PASSES      ?= 2
# 1: time the start on sign-off's own extraction of it, 0: on the flow's SPEF
ECO_SIGNOFF_PARASITICS ?= 1
# empty: the level's own HOLD_SLACK_MARGIN
ECO_HOLD_MARGIN        ?=
ECO_SETTINGS = $(ECO_BUDGET_PCT) $(ECO_SLVT_PCT) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_HOLD_BUFFER_PCT) $(ECO_UTILIZATION_GROWTH) $(ECO_SIGNOFF_PARASITICS) $(ECO_ROUTED_PASSES)

# folders, flow call and inputs of a level's round: $(1) level
define eco_rules
$(1)_ECO_OUT     := $(ECO_BUILD)/$(1)_eco
$(1)_ECO_START   := $(ECO_BASE)/$(1)
$(1)_ECO_RESULTS := $(ECO_BUILD)/$(1)_eco/orfs/results/asap7/$(1)/eco
$(1)_ECO_FLOW     = $(ORFS) NUM_CORES=$(ECO_THREADS) DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
                    WORK_HOME=$(abspath $(ECO_BUILD)/$(1)_eco/orfs) FLOW_VARIANT=eco \
                    SLICE_VIEWS=$(abspath $(ECO_BUILD)/dwe_slice_eco/views) \
                    SLICE_GDS=$(abspath $(ECO_BUILD)/dwe_slice_eco/final.gds)
$(1)_ECO_INPUTS  := eco/eco_round.tcl eco.mk tools/tools.mk tools/eco_repair.tcl flow/$(1)/config.mk flow/$(1)/route.mk \
                    flow/common/report_stage.tcl constraints/$(1)_func.sdc constraints/$(1)_eco_func.sdc \
                    signoff/$(1)_eco.toml
# The round times its start on sign-off's extraction. Started from the
# flow's own base, it takes the base's hand-off extraction (make views), the
# same parasitics, so that the landing check extracts each base level once.
$(1)_ECO_EXTRACTION = $$(if $$(and $$(ECO_FROM_FLOW),$$(filter 1,$$(ECO_SIGNOFF_PARASITICS))),$(BUILD)/$(1)/extraction.key)
$(1)_ECO_SIGNOFF := signoff run signoff/$(1)_eco.toml --only parasitics -j 4 -D base=$(ECO_BASE)/$(1) \
                    -D eco=$(ECO_BASE)/$(1) $(if $(filter dwe_top,$(1)),-D slice=$(ECO_BUILD)/dwe_slice_eco) \
                    --out $(ECO_BUILD)/$(1)_eco/start_signoff
endef
$(foreach level,dwe_slice dwe_top,$(eval $(call eco_rules,$(level))))

# One round on a routed level, then the flow's final report, extraction and
# GDS on its result. The round writes its database only when it kept to its
# limits. $(1) level, $(2) extra inputs
define eco_stage
@mkdir -p $($(1)_ECO_OUT)
@exec 9>>$($(1)_ECO_OUT)/.lock; flock 9; \
export STAGE_SETTINGS="$(ECO_SETTINGS)"; \
if $(STAGE) check $($(1)_ECO_OUT)/eco.key $($(1)_ECO_OUT)/final.gds $($(1)_ECO_START)/gds.key $($(1)_ECO_INPUTS) $($(1)_ECO_EXTRACTION) $(2); then \
  echo "$(1): ECO round is up to date"; \
else \
  echo "$(1): ECO round"; \
  rm -rf $($(1)_ECO_OUT)/orfs $($(1)_ECO_OUT)/reports $($(1)_ECO_OUT)/views; \
  rm -f $($(1)_ECO_OUT)/final.* $($(1)_ECO_OUT)/eco.key; \
  mkdir -p $($(1)_ECO_RESULTS) $($(1)_ECO_OUT)/reports; \
  start=$$(date +%s); \
  spef_dir=""; \
  if [ "$(ECO_SIGNOFF_PARASITICS)" = 1 ] && [ -n "$(ECO_FROM_FLOW)" ]; then \
    spef_dir=$(abspath $(BUILD)/$(1)/extraction/parasitics); \
    echo "$(1): the start on sign-off's extraction of the base (its hand-off SPEF)"; \
    test -s $$spef_dir/SS.spef -a -s $$spef_dir/FF.spef || { echo "$(1): no extraction of the base in $$spef_dir"; exit 1; }; \
  elif [ "$(ECO_SIGNOFF_PARASITICS)" = 1 ]; then \
    spef_dir=$(abspath $($(1)_ECO_OUT)/start_signoff/parasitics); \
    if STAGE_SETTINGS= $(STAGE) check $($(1)_ECO_OUT)/start_signoff.key $$spef_dir/SS.spef $($(1)_ECO_START)/gds.key signoff/$(1)_eco.toml; then \
      echo "$(1): sign-off's extraction of the start is up to date"; \
    else \
      echo "$(1): sign-off's extraction of the start"; \
      rm -f $($(1)_ECO_OUT)/start_signoff.key; \
      $($(1)_ECO_SIGNOFF) > $($(1)_ECO_OUT)/start_signoff.log 2>&1 || true; \
      test -s $$spef_dir/SS.spef -a -s $$spef_dir/FF.spef \
        || { tail -5 $($(1)_ECO_OUT)/start_signoff.log; echo "$(1): no parasitics of the start"; exit 1; }; \
      STAGE_SETTINGS= $(STAGE) save $($(1)_ECO_OUT)/start_signoff.key $$spef_dir/SS.spef $($(1)_ECO_START)/gds.key signoff/$(1)_eco.toml; \
    fi; \
  fi; \
  ECO_SIGNOFF_SPEF_DIR=$$spef_dir ECO_START_ODB=$(abspath $($(1)_ECO_START)/final.odb) ECO_START_SPEF=$(abspath $($(1)_ECO_START)/final.spef) \
    ECO_SDC=$(abspath constraints/$(1)_eco_func.sdc) ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) ECO_RESULTS=$(abspath $($(1)_ECO_RESULTS)) \
    ECO_REPORTS=$(abspath $($(1)_ECO_OUT)/reports) ECO_BUDGET_PCT=$(ECO_BUDGET_PCT) ECO_SLVT_PCT=$(ECO_SLVT_PCT) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_BUFFER_PCT=$(ECO_HOLD_BUFFER_PCT) \
    ECO_UTILIZATION_GROWTH=$(ECO_UTILIZATION_GROWTH) ECO_ROUTED_PASSES=$(ECO_ROUTED_PASSES) \
    $($(1)_ECO_FLOW) ROUTE_STAGES=1 run RUN_SCRIPT=$(abspath eco/eco_round.tcl) RUN_LOG_NAME_STEM=eco_round \
    > $($(1)_ECO_OUT)/eco.log 2>&1 || true; \
  grep -v "^fault" $($(1)_ECO_OUT)/reports/eco_summary.txt || true; \
  grep "^fault" $($(1)_ECO_OUT)/reports/eco_summary.txt || true; \
  grep "^drc_violations " $($(1)_ECO_OUT)/reports/eco_summary.txt > $($(1)_ECO_OUT)/reports/route_drc.txt || true; \
  test -s $($(1)_ECO_RESULTS)/6_1_fill.odb -a -s $($(1)_ECO_RESULTS)/5_route.sdc \
    || { tail -20 $($(1)_ECO_OUT)/eco.log; echo "$(1): ECO round failed"; exit 1; }; \
  echo "$(1): final report and GDS of the ECO"; \
  $($(1)_ECO_FLOW) ROUTE_STAGES=1 do-6_final.sdc do-6_report do-gds > $($(1)_ECO_OUT)/gds.log 2>&1 \
    || { tail -30 $($(1)_ECO_OUT)/gds.log; exit 1; }; \
  for kind in odb def v sdc spef gds; do \
    cp $($(1)_ECO_RESULTS)/6_final.$$kind $($(1)_ECO_OUT)/final.$$kind; \
  done; \
  STAGE_ODB=$(abspath $($(1)_ECO_OUT)/final.odb) STAGE_SDC=$(abspath $($(1)_ECO_OUT)/final.sdc) \
    STAGE_PARASITICS=extracted STAGE_SPEF=$(abspath $($(1)_ECO_OUT)/final.spef) STAGE_NAME=final \
    REPORT_DIR=$(abspath $($(1)_ECO_OUT)/reports) \
    $($(1)_ECO_FLOW) ROUTE_STAGES=1 run RUN_SCRIPT=$(abspath flow/common/report_stage.tcl) RUN_LOG_NAME_STEM=report_final > /dev/null; \
  test -s $($(1)_ECO_OUT)/reports/final_summary.txt; \
  cat $($(1)_ECO_OUT)/reports/final_summary.txt; \
  echo "eco_seconds $$(( $$(date +%s) - start ))" | tee $($(1)_ECO_OUT)/reports/eco_time.txt; \
  $(STAGE) save $($(1)_ECO_OUT)/eco.key $($(1)_ECO_OUT)/final.gds $($(1)_ECO_START)/gds.key $($(1)_ECO_INPUTS) $($(1)_ECO_EXTRACTION) $(2); \
fi
endef

# abstract and timing views of a level after its round, one session a
# corner, from the bin's constraints without a driving cell: $(1) level,
# $(2) the SDC's switch for views, $(3) extra inputs
define eco_views
@exec 9>>$($(1)_ECO_OUT)/.lock; flock 9; \
if $(STAGE) check $($(1)_ECO_OUT)/views/views.key $($(1)_ECO_OUT)/views/$(1)_SS.lib $($(1)_ECO_OUT)/eco.key \
    flow/common/write_views.tcl constraints/$(1)_func.sdc constraints/$(1)_eco_func.sdc $(3); then \
  echo "$(1): timing views of the ECO are up to date"; \
else \
  echo "$(1): abstract and timing views of the ECO"; \
  mkdir -p $($(1)_ECO_OUT)/views; \
  for corner in WC TC BC; do \
    STAGE_ODB=$(abspath $($(1)_ECO_OUT)/final.odb) STAGE_SPEF=$(abspath $($(1)_ECO_OUT)/final.spef) \
      VIEW_DIR=$(abspath $($(1)_ECO_OUT)/views) VIEW_CORNER=$$corner $(2)=1 \
      $($(1)_ECO_FLOW) CORNER=$$corner SDC_FILE=$(abspath constraints/$(1)_eco_func.sdc) \
      run RUN_SCRIPT=$(abspath flow/common/write_views.tcl) RUN_LOG_NAME_STEM=views_$$corner > /dev/null; \
  done; \
  for view in $(1)_SS.lib $(1)_TT.lib $(1)_FF.lib $(1).lef; do \
    test -s $($(1)_ECO_OUT)/views/$$view || { echo "$(1): no $$view"; exit 1; }; \
  done; \
  $(STAGE) save $($(1)_ECO_OUT)/views/views.key $($(1)_ECO_OUT)/views/$(1)_SS.lib $($(1)_ECO_OUT)/eco.key \
    flow/common/write_views.tcl constraints/$(1)_func.sdc constraints/$(1)_eco_func.sdc $(3); \
fi
endef

.PHONY: eco-slice views-slice-eco eco-top views-top-eco views-eco flat-timing-eco
ECO_BASE_EXTRACTION = $(and $(ECO_FROM_FLOW),$(filter 1,$(ECO_SIGNOFF_PARASITICS)))
eco-slice: $(if $(ECO_FROM_FLOW),gds-slice) $(if $(ECO_BASE_EXTRACTION),extraction-base-slice)
	$(call eco_stage,dwe_slice)

views-slice-eco: eco-slice
	$(call eco_views,dwe_slice,SLICE_TIMING_VIEWS)

eco-top: views-slice-eco $(if $(ECO_FROM_FLOW),gds-top) $(if $(ECO_BASE_EXTRACTION),extraction-base-top)
	$(call eco_stage,dwe_top,$(dwe_slice_ECO_OUT)/views/views.key $(dwe_slice_ECO_OUT)/final.gds flow/dwe_top/final_rc.tcl)

views-top-eco: eco-top
	$(call eco_views,dwe_top,TOP_TIMING_VIEWS,$(dwe_slice_ECO_OUT)/views/views.key)

views-eco: views-slice-eco views-top-eco

# Flat timing of the pair at the bin's period. The timing script takes the
# top's constraints by mode from one folder, so that folder gets a file for
# each mode that reads the bin's.
ECO_FLAT_SDC := $(ECO_BUILD)/eco_flat_sdc
flat-timing-eco: eco-top
	@mkdir -p $(ECO_FLAT_SDC)
	@for mode in func shift; do \
	  echo "source $(abspath constraints)/dwe_top_eco_$$mode.sdc" > $(ECO_FLAT_SDC)/dwe_top_$$mode.sdc; \
	done
	@python3 scripts/flat_timing.py --top-netlist $(dwe_top_ECO_OUT)/final.v --top-spef $(dwe_top_ECO_OUT)/final.spef \
	  --slice-netlist $(dwe_slice_ECO_OUT)/final.v --slice-spef $(dwe_slice_ECO_OUT)/final.spef \
	  --sdc-dir $(ECO_FLAT_SDC) --timer "$(FLAT_TIMER)" --work $(ECO_BUILD)/flat_timing_eco --jobs 4

.PHONY: eco-selftest
eco-selftest:
	@bash tests/cases/eco-round/run.sh

# the vertical pass's read path (one of the named timing risks) on the routed
# slice of the base at 703 ps and of the bin at 680 ps
.PHONY: reader-timing
reader-timing:
	@STAGE_ODB=$(abspath $(BUILD)/dwe_slice/final.odb) STAGE_SDC=$(abspath $(BUILD)/dwe_slice/final.sdc) \
	  STAGE_SPEF=$(abspath $(BUILD)/dwe_slice/final.spef) STAGE_NAME=final REPORT_DIR=$(abspath $(BUILD)/dwe_slice/reports) \
	  $(dwe_slice_FLOW) ROUTE_STAGES=1 run RUN_SCRIPT=$(abspath flow/common/report_reader.tcl) RUN_LOG_NAME_STEM=report_reader > /dev/null
	@STAGE_ODB=$(abspath $(dwe_slice_ECO_OUT)/final.odb) STAGE_SDC=$(abspath $(dwe_slice_ECO_OUT)/final.sdc) \
	  STAGE_SPEF=$(abspath $(dwe_slice_ECO_OUT)/final.spef) STAGE_NAME=final REPORT_DIR=$(abspath $(dwe_slice_ECO_OUT)/reports) \
	  $(dwe_slice_ECO_FLOW) ROUTE_STAGES=1 run RUN_SCRIPT=$(abspath flow/common/report_reader.tcl) RUN_LOG_NAME_STEM=report_reader > /dev/null
	@for dir in $(BUILD)/dwe_slice $(dwe_slice_ECO_OUT); do \
	  test -s $$dir/reports/final_reader_summary.txt || { echo "reader-timing: no report in $$dir"; exit 1; }; \
	  echo "== $$dir"; cat $$dir/reports/final_reader_summary.txt; \
	done
