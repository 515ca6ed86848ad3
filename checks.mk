# own checks: scan shift, four-state reset, SLVT share, clock-path slew, flat
# timing and clock skew, on the files of the last run of each level, and the
# bench's rate runs

BUILD ?= build

include tools/checks.mk

# CHECK_BIN picks the layouts: base (the 1.42 GHz base, build/dwe_slice and
# build/dwe_top) or eco (the 1.47 GHz bin, build/dwe_slice_eco and
# build/dwe_top_eco, timed with the bin's constraints).
CHECK_BIN       ?= base
CHECK_SUFFIX    := $(if $(filter eco,$(CHECK_BIN)),_eco,$(if $(filter base,$(CHECK_BIN)),,$(error CHECK_BIN is base or eco)))
CHECKS_OUT      ?= $(BUILD)/checks$(CHECK_SUFFIX)
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_SEED      ?= 1
CHECK_THREADS   ?= 4
SLICE_DIR       := $(BUILD)/dwe_slice$(CHECK_SUFFIX)
TOP_DIR         := $(BUILD)/dwe_top$(CHECK_SUFFIX)
SLICE_NETLIST   := $(SLICE_DIR)/final.v
SLICE_SPEF      := $(SLICE_DIR)/final.spef
# The timing checks read LEVEL_MODE.sdc from one folder; for the bin, that
# folder holds one file a level and mode that reads the bin's constraints.
OWN_SDC_DIR       := $(if $(CHECK_SUFFIX),$(CHECKS_OUT)/sdc,constraints)

# latest layout of a level: $(1) level, $(2) kind (v or def); the placed one until the level is routed
latest_layout = $(firstword $(wildcard $(BUILD)/$(1)$(CHECK_SUFFIX)/final.$(2)) $(BUILD)/$(1)$(CHECK_SUFFIX)/place.$(2))

.PHONY: own-checks-sdc
own-checks-sdc:
ifneq ($(CHECK_SUFFIX),)
	@mkdir -p $(OWN_SDC_DIR)
	@for level in dwe_slice dwe_top; do for mode in func shift; do \
	  test -s constraints/$${level}_eco_$$mode.sdc || { echo "no constraints/$${level}_eco_$$mode.sdc"; exit 1; }; \
	  echo "source $(abspath constraints)/$${level}_eco_$$mode.sdc" > $(OWN_SDC_DIR)/$${level}_$$mode.sdc; \
	done; done
endif

.PHONY: own-checks scan-shift xcheck slvt-share clock-slew flat-timing clock-skew rate-checks rate-table \
        slice-rate-checks slice-rate-sweep band-rate-checks slice-lanes-checks few-band-rate-checks \
        bench-checks
.PHONY: own-checks-selftest scan-shift-selftest xcheck-selftest slvt-share-selftest clock-slew-selftest \
        flat-timing-selftest clock-skew-selftest rate-checks-selftest bench-checks-selftest

# Every check runs, and the target fails at the end if any of them failed.
own-checks:
	@failed=""; \
	for check in scan-shift xcheck slvt-share clock-slew flat-timing clock-skew; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) CHECK_BIN=$(CHECK_BIN) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks ($(CHECK_BIN)) failed:$$failed"; exit 1; fi; \
	echo "own checks ($(CHECK_BIN)) passed"

own-checks-selftest:
	@failed=""; \
	for check in scan-shift xcheck slvt-share clock-slew flat-timing clock-skew; do \
	  echo "== $$check-selftest"; \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check-selftest || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "self-tests failed:$$failed"; exit 1; fi; \
	echo "self-tests passed"

# scan chains of the routed slice, and of the top with the slice's netlist in each slice
SCAN_SLICE_NETLIST ?= $(SLICE_NETLIST)
SCAN_TOP_NETLIST   ?= $(call latest_layout,dwe_top,v)
scan-shift:
	@python3 scripts/scan_shift.py --slice-netlist $(SCAN_SLICE_NETLIST) \
	  $(if $(SCAN_TOP_NETLIST),--top-netlist $(SCAN_TOP_NETLIST)) --work $(CHECKS_OUT)/scan_shift --seed $(CHECK_SEED) \
	  --run "$(call NETLIST_SIM,FILES,scan_shift_tb,$(CHECK_SEED))"

scan-shift-selftest:
	@bash tests/cases/scan-shift/run.sh

# reset of the top's RTL from all X, then idle ports and one small layer
XCHECK_PLUSARGS ?=
XCHECK_REPLACE  ?=
xcheck:
	@mkdir -p $(CHECKS_OUT)/xcheck
	@python3 scripts/xcheck.py --files $(CHECKS_OUT)/xcheck/files.f $(XCHECK_REPLACE) --log $(CHECKS_OUT)/xcheck/sim.log \
	  --run "$(call FOUR_STATE_SIM,$(CHECKS_OUT)/xcheck/files.f,xcheck_tb,$(CHECK_SEED),$(XCHECK_PLUSARGS))"

xcheck-selftest:
	@bash tests/cases/xcheck/run.sh

# Tests of the top's bench that sign-off's list of 12 runs has no room for,
# each to BENCH PASS with every beat as the reference model gives it
BENCH_CHECK_TESTS   ?= first_layers
BENCH_CHECK_REPLACE ?=
BENCH_CHECK_OUT     ?= $(BUILD)/checks/bench
BENCH_CHECK_JOBS    ?= 2
bench-checks:
	@python3 scripts/bench_checks.py --files $(BENCH_CHECK_OUT)/files.f $(BENCH_CHECK_REPLACE) \
	  --work $(BENCH_CHECK_OUT) --tests "$(BENCH_CHECK_TESTS)" --jobs $(BENCH_CHECK_JOBS) \
	  --run "$(call BENCH_SIM,$(BENCH_CHECK_OUT)/files.f,dwe_tb,$(CHECK_SEED),{plusargs})"

bench-checks-selftest:
	@bash tests/cases/bench-checks/run.sh

# steady rate of low and short bands at the top's ports, one bench run a test;
# a miss passes only while signoff/pending lists its open:rate- row
RATE_TESTS   ?= rate_k8_b1 rate_k31_b1 rate_k17_b2 rate_short rate_k4_b1 rate_k9_b1 rate_k5_b2 rate_k7_b3 rate_k3_b10
RATE_REPLACE ?=
RATE_OUT     ?= $(BUILD)/checks/rate
# the base's and the bin's core clock
RATE_PERIODS ?= 0.703 0.680
RATE_PERIOD  ?= 0.703
# simulator runs at once, each of BENCH_THREADS threads
RATE_JOBS    ?= 4
TOP_RATE_CHECK = python3 scripts/rate_checks.py --files $(RATE_OUT)/files.f $(RATE_REPLACE) --work $(RATE_OUT) \
  --tests "$(RATE_TESTS)" --periods "$(RATE_PERIODS)" --jobs $(RATE_JOBS) \
  --run "$(call BENCH_SIM,$(RATE_OUT)/files.f,dwe_tb,$(CHECK_SEED),{plusargs})"

# the same at the slice's own ports, one input word offered every cycle; the
# slice's cycles do not depend on the period, so each layer runs once
SLICE_RATE_TESTS   ?= slice_k3_b6 slice_k3_b6_long slice_k3_b6_g2 slice_k8_b1 slice_k31_b1 slice_k17_b2 slice_short \
                      slice_k4_b1 slice_k9_b1 slice_k5_b2 slice_k7_b3 slice_k3_b10 slice_k7_b1_s8 slice_k6_b2_s8 \
                      slice_k7_b2_s12
SLICE_RATE_REPLACE ?=
SLICE_RATE_OUT     ?= $(RATE_OUT)/slice
SLICE_LANES        ?= 4
slice_run = --run "$(call BENCH_SIM,$(1)/files.f,slice_rate_tb,$(CHECK_SEED),$(call BENCH_PARAM,LANES,$(2)) {plusargs})"
slice_rate_run = $(call slice_run,$(1),$(SLICE_LANES))
SLICE_RATE_CHECK = python3 scripts/slice_rate.py check --files $(SLICE_RATE_OUT)/files.f $(SLICE_RATE_REPLACE) \
  --work $(SLICE_RATE_OUT) --tests "$(SLICE_RATE_TESTS)" --jobs $(RATE_JOBS) $(call slice_rate_run,$(SLICE_RATE_OUT))

# one-row bands of narrow strips, one-row last bands and a group change, each
# top layer at the clock it is stated for and the slice's at LANES 2; the
# 703 ps set holds its goal with no listed miss, and the group change at
# 680 ps is a listed miss (signoff/pending)
BAND_RATE_TESTS_703 ?= rate_k3_s8 rate_k3_s16 rate_k3_s28 rate_k5_g16 rate_k8_h5 rate_k16_h5
BAND_RATE_TESTS_680 ?= rate_k3_g2
BAND_RATE_OUT       ?= $(RATE_OUT)/band
top_band_rate_check = python3 scripts/rate_checks.py --files $(BAND_RATE_OUT)/files.f $(RATE_REPLACE) \
  --work $(BAND_RATE_OUT) --tests "$(1)" --periods $(2) $(3) --jobs $(RATE_JOBS) \
  --run "$(call BENCH_SIM,$(BAND_RATE_OUT)/files.f,dwe_tb,$(CHECK_SEED),{plusargs})"
SLICE_BAND_RATE_TESTS ?= slice_k8_h3 slice_k16_h3 slice_k24_h3 slice_k3_g2_s10 slice_k3_s4
SLICE_BAND_RATE_OUT   ?= $(SLICE_RATE_OUT)/lanes2
SLICE_BAND_RATE_CHECK = python3 scripts/slice_rate.py check --files $(SLICE_BAND_RATE_OUT)/files.f \
  $(SLICE_RATE_REPLACE) --work $(SLICE_BAND_RATE_OUT) --tests "$(SLICE_BAND_RATE_TESTS)" --jobs $(RATE_JOBS) \
  $(call slice_run,$(SLICE_BAND_RATE_OUT),2)
BAND_RATE_CHECKS = $(call top_band_rate_check,$(BAND_RATE_TESTS_703),0.703,--strict) || status=1; \
  $(call top_band_rate_check,$(BAND_RATE_TESTS_680),0.680,) || status=1; \
  $(SLICE_BAND_RATE_CHECK) || status=1

# Layers of one-row bands at K = 6 and 7 that a slice of two or three lanes
# must finish with every word right. The rate of these is a figure only,
# because many are too narrow for one input word a cycle to feed.
SLICE_FINISH_TESTS_2 ?= k7_b1_s10_w9_h17_g1 k6_b1_s10_w9_h17_g1 k6_b1_s10_w9_h17_g2 k7_b1_s10_w9_h17_g2 \
                        k6_b1_s4_w8_h17_g2 k6_b1_s8_w15_h4_g2 k7_b1_s8_w15_h4_g2 k6_b1_s10_w19_h4_g1 \
                        k6_b1_s10_w19_h4_g2 k7_b1_s10_w19_h4_g1 k7_b1_s10_w19_h4_g2 k7_b1_s4_w7_h4_g2 \
                        k7_b1_s4_w7_h17_g2 k7_b1_s6_w7_h4_g2 k7_b1_s6_w7_h17_g2 k7_b1_s10_w3_h17_g1
SLICE_FINISH_TESTS_3 ?= k6_b1_s4_w4_h4_g2 k7_b1_s4_w7_h4_g1 k6_b1_s6_w6_h17_g2 k7_b1_s8_w12_h17_g1 \
                        k6_b1_s10_w19_h17_g1 k7_b1_s10_w3_h17_g1
SLICE_FINISH_OUT     ?= $(SLICE_RATE_OUT)/finish
slice_finish_check = python3 scripts/slice_rate.py finish --files $(SLICE_FINISH_OUT)/lanes$(1)/files.f \
  $(SLICE_RATE_REPLACE) --work $(SLICE_FINISH_OUT)/lanes$(1) --tests "$(2)" --lanes $(1) --jobs $(RATE_JOBS) \
  $(call slice_run,$(SLICE_FINISH_OUT)/lanes$(1),$(1))
SLICE_FINISH_CHECKS = $(call slice_finish_check,2,$(SLICE_FINISH_TESTS_2)) || status=1; \
  $(call slice_finish_check,3,$(SLICE_FINISH_TESTS_3)) || status=1

# Layers of few bands: two or three tall bands a strip whose last one is
# short, and bands of up to 128 words of the reorder ring, at the top at both
# clocks and at a slice, each held to its goal with no listed miss; and the
# group change of three one-row bands, whose misses pass while signoff/pending
# lists their rows (the group change at 680 ps stays in the band set above)
SHORT_BAND_RATE_TESTS   ?= rate_k3_b4_h9 rate_k3_b6_h9 rate_k3_b6_h13 rate_k5_b6_h13 rate_k3_b8_h9 \
                           rate_k3_b12_h13 rate_k3_b15_h16 rate_k3_b4_h5
GROUP_RATE_TESTS_703    ?= rate_k3_g2
FEW_BAND_SLICE_TESTS_4  ?= slice_k3_b4_h9 slice_k3_b6_h9 slice_k3_b6_h13 slice_k5_b6_h13
GROUP_SLICE_TESTS       ?= slice_k3_g2_s10
FEW_BAND_RATE_OUT       ?= $(RATE_OUT)/few_band
few_band_top_check = python3 scripts/rate_checks.py --files $(FEW_BAND_RATE_OUT)/$(3)_$(1)ns/files.f $(RATE_REPLACE) \
  --work $(FEW_BAND_RATE_OUT)/$(3)_$(1)ns --tests "$(2)" --periods $(1) --jobs $(RATE_JOBS) $(4) \
  --run "$(call BENCH_SIM,$(FEW_BAND_RATE_OUT)/$(3)_$(1)ns/files.f,dwe_tb,$(CHECK_SEED),{plusargs})"
few_band_slice_check = python3 scripts/slice_rate.py check --files $(FEW_BAND_RATE_OUT)/$(3)_lanes$(1)/files.f \
  $(SLICE_RATE_REPLACE) --work $(FEW_BAND_RATE_OUT)/$(3)_lanes$(1) --tests "$(2)" --lanes $(1) --jobs $(RATE_JOBS) \
  $(4) $(call slice_run,$(FEW_BAND_RATE_OUT)/$(3)_lanes$(1),$(1))
FEW_BAND_RATE_CHECKS = $(call few_band_top_check,0.703,$(SHORT_BAND_RATE_TESTS),short,--strict) || status=1; \
  $(call few_band_top_check,0.680,$(SHORT_BAND_RATE_TESTS),short,--strict) || status=1; \
  $(call few_band_slice_check,4,$(FEW_BAND_SLICE_TESTS_4),short,) || status=1; \
  $(call few_band_top_check,0.703,$(GROUP_RATE_TESTS_703),group,) || status=1; \
  $(call few_band_slice_check,3,$(GROUP_SLICE_TESTS),group,--pending signoff/pending) || status=1; \
  $(call few_band_slice_check,4,$(GROUP_SLICE_TESTS),group,--pending signoff/pending) || status=1

# every part runs, and the target fails at the end if any failed
rate-checks:
	@status=0; \
	$(TOP_RATE_CHECK) || status=1; \
	$(SLICE_RATE_CHECK) || status=1; \
	$(BAND_RATE_CHECKS); \
	$(SLICE_FINISH_CHECKS); \
	$(FEW_BAND_RATE_CHECKS); \
	exit $$status

slice-rate-checks:
	@$(SLICE_RATE_CHECK)

band-rate-checks:
	@status=0; \
	$(BAND_RATE_CHECKS); \
	exit $$status

slice-lanes-checks:
	@status=0; \
	$(SLICE_FINISH_CHECKS); \
	exit $$status

few-band-rate-checks:
	@status=0; \
	$(FEW_BAND_RATE_CHECKS); \
	exit $$status

# figures only: the slice's share of the ideal over K, B and three strip widths
SWEEP_KLENS ?= 3 4 5 6 7 8 9 10 11 16 17 24 31
SWEEP_BANDS ?= 1 2 3 4 6 10 16
SWEEP_STEPS ?= 3
SWEEP_OUT   ?= $(SLICE_RATE_OUT)/sweep
slice-rate-sweep:
	@python3 scripts/slice_rate.py sweep --files $(SWEEP_OUT)/files.f --work $(SWEEP_OUT) --klens "$(SWEEP_KLENS)" \
	  --bands "$(SWEEP_BANDS)" --steps $(SWEEP_STEPS) --lanes $(SLICE_LANES) --jobs $(RATE_JOBS) \
	  --table $(SWEEP_OUT)/table.txt $(call slice_rate_run,$(SWEEP_OUT))

# figures only: the steady rate of a grid of K and B
rate-table:
	@mkdir -p $(RATE_OUT)
	@python3 scripts/rate_table.py --files $(RATE_OUT)/table/files.f --work $(RATE_OUT)/table --period $(RATE_PERIOD) \
	  --jobs $(RATE_JOBS) --run "$(call BENCH_SIM,$(RATE_OUT)/table/files.f,dwe_tb,$(CHECK_SEED),{plusargs})" | tee $(RATE_OUT)/table.txt

rate-checks-selftest:
	@bash tests/cases/rate-checks/run.sh

# Vt mix of each level, from its final DEF, else its placed DEF
slvt-share:
	@status=0; \
	for level in dwe_slice dwe_top; do \
	  def=$(BUILD)/$${level}$(CHECK_SUFFIX)/final.def; \
	  [ -s $$def ] || def=$(BUILD)/$${level}$(CHECK_SUFFIX)/place.def; \
	  python3 scripts/slvt_share.py --level $$level --def $$def || status=1; \
	done; \
	exit $$status

slvt-share-selftest:
	@bash tests/cases/slvt-share/run.sh

# clock-path slew of each routed level, with its final parasitics
CLOCK_SLEW_SDC ?= $(OWN_SDC_DIR)
clock-slew: own-checks-sdc
	@status=0; \
	for level in dwe_slice dwe_top; do \
	  python3 scripts/clock_slew.py --level $$level --netlist $(BUILD)/$${level}$(CHECK_SUFFIX)/final.v \
	    --spef $(BUILD)/$${level}$(CHECK_SUFFIX)/final.spef \
	    --sdc-dir $(CLOCK_SLEW_SDC) --slice-views $(SLICE_DIR)/views --work $(CHECKS_OUT)/clock_slew/$$level \
	    --jobs $(CHECK_THREADS) || status=1; \
	done; \
	exit $$status

clock-slew-selftest:
	@bash tests/cases/clock-slew/run.sh

# the top with every slice flat, at SS and FF in both modes
FLAT_SDC         ?= $(OWN_SDC_DIR)
FLAT_TOP_NETLIST ?= $(TOP_DIR)/final.v
FLAT_TOP_SPEF    ?= $(TOP_DIR)/final.spef
FLAT_ONLY        ?=
flat-timing: own-checks-sdc
	@python3 scripts/flat_timing.py --top-netlist $(FLAT_TOP_NETLIST) --top-spef "$(FLAT_TOP_SPEF)" \
	  --slice-netlist $(SLICE_NETLIST) --slice-spef $(SLICE_SPEF) --sdc-dir $(FLAT_SDC) --timer "$(FLAT_TIMER)" \
	  --work $(CHECKS_OUT)/flat_timing --jobs $(CHECK_THREADS) $(if $(FLAT_ONLY),--only $(FLAT_ONLY))

flat-timing-selftest:
	@bash tests/cases/flat-timing/run.sh

# clock latency and skew of each routed level in the func mode, the top with every slice flat
# The crossings' 0.6 ns bound leaves 80 ps for clock skew at the bin's 680 ps
# (specification, Crossings), the limit on any clock over every sink of a level.
CLOCK_SKEW_MAX_PS  ?= 80
CLOCK_SKEW_LEVELS  ?= dwe_slice dwe_top
CLOCK_SKEW_CORNERS ?= SS TT FF
CLOCK_SKEW_SDC     ?= $(OWN_SDC_DIR)
clock-skew: own-checks-sdc
	@python3 scripts/clock_skew.py --slice-netlist $(SLICE_NETLIST) --slice-spef $(SLICE_SPEF) \
	  --top-netlist $(TOP_DIR)/final.v --top-spef $(TOP_DIR)/final.spef --levels $(CLOCK_SKEW_LEVELS) \
	  --corners $(CLOCK_SKEW_CORNERS) --sdc-dir $(CLOCK_SKEW_SDC) --limit-ps $(CLOCK_SKEW_MAX_PS) \
	  --timer "$(CLOCK_SKEW_TIMER)" --work $(CHECKS_OUT)/clock_skew --jobs $(CHECK_THREADS)

clock-skew-selftest:
	@bash tests/cases/clock-skew/run.sh
