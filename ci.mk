# landing checks: sign-off's function groups and coverage, the flow at full
# size through the hand-off views, the early constraint check on each placed
# level, the own layout checks and equivalence of the last netlists

CI_OUT      := $(BUILD)/ci
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_JOBS     ?= 6
CI_LEVELS_ROUTED ?= dwe_slice dwe_top

.PHONY: ci ci-layout ci-function ci-flow ci-early ci-checks ci-layout-gate

# the function checks run beside the flow, since neither reads the other's results
ci:
	@mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory ci-function > $(CI_OUT)/function.log 2>&1 & function=$$!; \
	  layout=0; $(MAKE) --no-print-directory ci-layout || layout=$$?; \
	  status=0; wait $$function || status=$$?; \
	  cat $(CI_OUT)/function.log; \
	  echo "ci: layout $$layout, function $$status"; \
	  test $$layout -eq 0 -a $$status -eq 0

ci-layout: ci-flow ci-early ci-checks ci-layout-gate

ci-function:
	signoff run signoff/dwe_slice.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/dwe_slice.function
	signoff run signoff/dwe_top.toml --only $(CI_FUNCTION) -j $(CI_JOBS) --out $(CI_OUT)/dwe_top.function

ci-flow:
	$(MAKE) --no-print-directory gds-slice views-slice gds-top views

ci-early: ci-flow
	signoff run signoff/dwe_slice.toml --early $(BUILD)/dwe_slice/place.def -j $(CI_JOBS) --out $(CI_OUT)/dwe_slice.early
	signoff run signoff/dwe_top.toml --early $(BUILD)/dwe_top/place.def -j $(CI_JOBS) --out $(CI_OUT)/dwe_top.early

ci-checks: ci-flow
	$(MAKE) --no-print-directory check-floorplan check-floorplan-selftest
	$(MAKE) --no-print-directory check-place check-place-selftest
	$(MAKE) --no-print-directory equivalence-slice equivalence-top
	$(MAKE) --no-print-directory check-supply-points check-supply-points-selftest

# router markers and negative slack of each routed level must be listed in signoff/pending
ci-layout-gate: ci-flow
	@for level in $(CI_LEVELS_ROUTED); do \
	  python3 scripts/layout_gate.py --level $$level --reports $(BUILD)/$$level/reports || exit 1; \
	done
	bash tests/cases/layout-gate/run.sh
