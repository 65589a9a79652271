# ============================================================
# power.mk   Power and keep-out checks of the routed top
# ============================================================

POWER_TEST  ?= $(BUILD)/power_selftest
FINAL_DEF   ?= $(BUILD)/ec_top/final.def

.PHONY: check-final-ec_top check-final-selftest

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
