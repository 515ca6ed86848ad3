# landing checks: sign-off's function groups and coverage, the flow at full
# size through the hand-off views, the early constraint check on each placed
# level, the own layout checks and equivalence of the last netlists

CI_OUT      := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_JOBS     ?= 4
CI_LEVELS_ROUTED ?= dwe_slice dwe_top dwe_slice_eco dwe_top_eco

# The slice is tested where it stands, by the top's bench on the same RTL, so
# its bench runs are the top's. The landing check runs them at the top only;
# the slice's mutants check still runs them once with no mutant on.
comma := ,
CI_FUNCTION_SLICE ?= $(subst bench$(comma),,$(CI_FUNCTION))

.PHONY: ci ci-layout ci-function ci-flow ci-early ci-checks ci-layout-gate

# The function checks run beside the flow, since neither reads the other's
# results. Each part's time goes to $(CI_OUT)/times.txt.
ci:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	  ( $(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1; status=$$?; \
	    echo "function $$(( $$(date +%s) - start )) s" >> $(CI_OUT)/times.txt; exit $$status ) & function=$$!; \
	  layout=0; $(MAKE) --no-print-directory ci-layout || layout=$$?; \
	  echo "layout $$(( $$(date +%s) - start )) s" >> $(CI_OUT)/times.txt; \
	  status=0; wait $$function || status=$$?; \
	  cat $(CI_OUT)/function.log; \
	  cat $(CI_OUT)/times.txt; \
	  echo "ci: layout $$layout, function $$status"; \
	  test $$layout -eq 0 -a $$status -eq 0

# both levels at once, each with its own log
ci-function:
	@signoff run signoff/dwe_slice.toml --only $(CI_FUNCTION_SLICE) -j $(CI_JOBS) --out $(CI_OUT)/dwe_slice.function \
	  > $(CI_OUT)/dwe_slice.function.log 2>&1 & slice=$$!; \
	  top=0; signoff run signoff/dwe_top.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/dwe_top.function \
	    > $(CI_OUT)/dwe_top.function.log 2>&1 || top=$$?; \
	  status=0; wait $$slice || status=$$?; \
	  cat $(CI_OUT)/dwe_slice.function.log $(CI_OUT)/dwe_top.function.log; \
	  test $$status -eq 0 -a $$top -eq 0

# The checks after the flow read its results only, and run side by side.
# They take the flow's results as they are, so run ci-flow first.
ci-layout: ci-flow
	@start=$$(date +%s); \
	  $(MAKE) --no-print-directory -j 3 ci-early ci-checks ci-layout-gate; status=$$?; \
	  echo "layout checks $$(( $$(date +%s) - start )) s" >> $(CI_OUT)/times.txt; \
	  exit $$status

# The flow runs as three make calls: the slice with its extraction, then the
# top's layout beside the slice's ECO round and the bin's slice extraction,
# then the rest of the views. Each call is serial, since make -j would hand
# its job server to the flow's own make, which then runs a stage's goals at
# once; the levels' locks keep the two calls in the middle apart.
ci-flow:
	@mkdir -p $(CI_OUT)
	@start=$$(date +%s); status=0; \
	  $(MAKE) --no-print-directory gds-slice views-slice extraction-base-slice || status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    ( $(MAKE) --no-print-directory gds-top views-top extraction-base-top > $(CI_OUT)/flow_top.log 2>&1 ) & top=$$!; \
	    eco=0; $(MAKE) --no-print-directory views-slice-eco extraction-eco-slice > $(CI_OUT)/flow_eco_slice.log 2>&1 || eco=$$?; \
	    wait $$top || status=$$?; \
	    cat $(CI_OUT)/flow_eco_slice.log $(CI_OUT)/flow_top.log; \
	    [ $$eco -eq 0 ] || status=$$eco; \
	  fi; \
	  if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory views || status=$$?; fi; \
	  echo "flow $$(( $$(date +%s) - start )) s" >> $(CI_OUT)/times.txt; \
	  exit $$status

ci-early:
	signoff run signoff/dwe_slice.toml --early $(BUILD)/dwe_slice/place.def -j $(CI_JOBS) --out $(CI_OUT)/dwe_slice.early
	signoff run signoff/dwe_top.toml --early $(BUILD)/dwe_top/place.def -j $(CI_JOBS) --out $(CI_OUT)/dwe_top.early

ci-checks:
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest
	$(MAKE) --no-print-directory check-place check-place-selftest
	$(MAKE) --no-print-directory equivalence-slice equivalence-top
	$(MAKE) --no-print-directory check-supply-points check-supply-points-selftest
	$(MAKE) --no-print-directory handoff-manifest-selftest drc-windows-selftest
	$(MAKE) --no-print-directory rate-checks rate-checks-selftest
	$(MAKE) --no-print-directory bench-checks bench-checks-selftest

# router markers and negative slack of each routed level, the bin's ECO
# rounds too, must be listed in signoff/pending
ci-layout-gate:
	@for level in $(CI_LEVELS_ROUTED); do \
	  python3 scripts/layout_gate.py --level $$level --reports $(BUILD)/$$level/reports || exit 1; \
	done
	bash tests/cases/layout-gate/run.sh
