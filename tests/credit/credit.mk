# ============================================================
# credit.mk   Slice queue depth against the credit round trip
# ============================================================

CREDIT_BUILD := $(BUILD)/credit

.PHONY: check-credit-loop check-credit-loop-bad

check-credit-loop: check-credit-loop-bad
	python3 scripts/check_credit_loop.py --rtl rtl

# Six entries are one short for the north slices' write loop, so this run
# must end with a miss (status 1), not with a pass or a read error.
check-credit-loop-bad:
	@mkdir -p $(CREDIT_BUILD)
	@python3 scripts/check_credit_loop.py --rtl rtl --depth 6 > $(CREDIT_BUILD)/bad.log; status=$$?; \
	cat $(CREDIT_BUILD)/bad.log; \
	if [ $$status -ne 1 ]; then echo "check-credit-loop-bad: status $$status, a miss was expected"; exit 1; fi; \
	echo "check-credit-loop-bad: the six-entry queue misses, as it must"
