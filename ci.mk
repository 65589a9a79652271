# ============================================================
# ci.mk   Checks run on every landing
# ============================================================

CI_OUT ?= $(BUILD)/ci

.PHONY: ci ci-model ci-unit ci-function ci-goals ci-flow ci-gate ci-early ci-check ci-equiv

ci: ci-model ci-unit ci-function ci-flow ci-gate ci-early ci-check ci-equiv ci-goals
	@echo "ci: all steps passed"

# ------------------------------------------------------------
# Reference model and unit benches
# ------------------------------------------------------------
ci-model:
	python3 -m pytest model/tests -q

ci-unit: datapath slice xcheck xcheck-selftest review-cases review-misses bench-runs

# ------------------------------------------------------------
# Sign-off function checks, both levels
# ------------------------------------------------------------
# Each run gets its own folder, since a run empties the one it writes.
ci-function:
	signoff run signoff/ec_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function_ec_top
	signoff run signoff/ec_slice.toml --only lock,design,coverage --out $(CI_OUT)/function_ec_slice

# The top's outline is a goal, which the placement check measures on the routed layout, so the goals
# follow the flow.
ci-goals: ci-flow
	signoff run signoff/ec_top.toml --only lock,design,bench,goals,placement --out $(CI_OUT)/goals_ec_top

# ------------------------------------------------------------
# Layout at full size, as far as the flow goes
# ------------------------------------------------------------
# Both levels are taken through detailed routing to GDS, the slice first for its views.
ci-flow:
	$(MAKE) finish-ec_slice views-ec_slice
	$(MAKE) finish-ec_top

ci-gate: ci-flow
	python3 scripts/flow_gate.py --level ec_slice
	python3 scripts/flow_gate.py --level ec_top

ci-early: ci-flow
	signoff run signoff/ec_slice.toml --early $(BUILD)/ec_slice/place.def --out $(CI_OUT)/early_ec_slice
	signoff run signoff/ec_top.toml --early $(BUILD)/ec_top/place.def --out $(CI_OUT)/early_ec_top

ci-check: ci-flow
	$(MAKE) check

# The last netlist of the flow against the RTL, one level at a time. The top's proof passes
# through its placed netlist, which is proved against the RTL and then against the routed one.
ci-equiv: ci-flow
	$(MAKE) equiv-ec_slice
	$(MAKE) equiv-ec_top
