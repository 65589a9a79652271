# ============================================================
# ci.mk   Checks run on every landing
# ============================================================

CI_OUT ?= $(BUILD)/ci

.PHONY: ci ci-model ci-unit ci-function ci-flow ci-early ci-check

ci: ci-model ci-unit ci-function ci-flow ci-early ci-check
	@echo "ci: all steps passed"

# ------------------------------------------------------------
# Reference model and unit benches
# ------------------------------------------------------------
ci-model:
	python3 -m pytest model/tests -q

ci-unit: datapath slice xcheck

# ------------------------------------------------------------
# Sign-off function checks, both levels
# ------------------------------------------------------------
# Each run gets its own folder, since a run empties the one it writes.
ci-function:
	signoff run signoff/ec_top.toml --only lock,design,bench,mutants --out $(CI_OUT)/function_ec_top
	signoff run signoff/ec_slice.toml --only lock,design --out $(CI_OUT)/function_ec_slice

# ------------------------------------------------------------
# Layout at full size, as far as the flow goes
# ------------------------------------------------------------
ci-flow: place views-ec_slice

ci-early: ci-flow
	signoff run signoff/ec_slice.toml --early $(BUILD)/ec_slice/place.def --out $(CI_OUT)/early_ec_slice
	signoff run signoff/ec_top.toml --early $(BUILD)/ec_top/place.def --out $(CI_OUT)/early_ec_top

ci-check: ci-flow
	$(MAKE) check
