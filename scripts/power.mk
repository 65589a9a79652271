# ============================================================
# power.mk   PLL supply and keep-out checks of the routed top
# ============================================================

# The top's IR-drop results: a sign-off output folder, whose ir/ holds the voltages
PLL_IR      ?= $(BUILD)/signoff/ec_top
POWER_TEST  ?= $(BUILD)/power_selftest
FINAL_DEF   ?= $(BUILD)/ec_top/final.def

.PHONY: pll-supply pll-supply-selftest check-final-ec_top check-final-selftest

# ------------------------------------------------------------
# PLL supply
# ------------------------------------------------------------
pll-supply:
	python3 scripts/pll_supply.py --results $(PLL_IR)

# Each bad input must fail: a lowered limit, a copy of the results with the PLL pins 10 mV further
# from the rails, and an empty results folder.
pll-supply-selftest:
	@rm -rf $(POWER_TEST)/pll && mkdir -p $(POWER_TEST)/pll/empty $(POWER_TEST)/pll/shifted/ir
	! python3 scripts/pll_supply.py --results $(PLL_IR) --limit-pct 0.01
	awk -F, -v OFS=, '$$1 == "u_pll" { $$6 = $$6 - 0.010 } 1' $(PLL_IR)/ir/VDD_PLL.voltage.csv \
	    > $(POWER_TEST)/pll/shifted/ir/VDD_PLL.voltage.csv
	awk -F, -v OFS=, '$$1 == "u_pll" { $$6 = $$6 + 0.010 } 1' $(PLL_IR)/ir/VSS_PLL.voltage.csv \
	    > $(POWER_TEST)/pll/shifted/ir/VSS_PLL.voltage.csv
	! python3 scripts/pll_supply.py --results $(POWER_TEST)/pll/shifted
	! python3 scripts/pll_supply.py --results $(POWER_TEST)/pll/empty
	@echo "pll-supply-selftest: every bad input failed"

# ------------------------------------------------------------
# Keep-out ring of the routed top
# ------------------------------------------------------------
# The final DEF is not made here: a missing one fails.
check-final-ec_top:
	@test -f $(FINAL_DEF) || { echo "FAIL  no routed top at $(FINAL_DEF)"; false; }
	python3 scripts/check_floorplan.py --level ec_top --routed --def $(FINAL_DEF) $(CHECK_ARGS_ec_top) \
	    --pending signoff/pending $(addprefix --lef ,$(CHECK_LEFS) $(MACRO_LEFS_ec_top))

check-final-selftest:
	@test -f $(FINAL_DEF) || { echo "FAIL  no routed top at $(FINAL_DEF)"; false; }
	@mkdir -p $(POWER_TEST)
	python3 scripts/doctor_def.py --def $(FINAL_DEF) --out $(POWER_TEST)/keepout.def
	! python3 scripts/check_floorplan.py --level ec_top --routed --def $(POWER_TEST)/keepout.def \
	    $(CHECK_ARGS_ec_top) --pending signoff/pending $(addprefix --lef ,$(CHECK_LEFS) $(MACRO_LEFS_ec_top))
	@echo "check-final-selftest: the doctored layout failed"
