# ============================================================
# review.mk   Review cases of aborted write packets
# ============================================================

REVIEW_BUILD ?= build/review
REVIEW_FILES ?= tests/review/review.f
REVIEW_SEED  ?= 1
REVIEW_CASES ?= stale retry cut cut63 waiting onebeat hazard_window waiting_abort cut_return cut_after_abort cut_meets_abort \
                waiting_race cut_twice cut_nomatch cut_midwrite cut_drain cut_reset \
                window_race b3_recount b3_resend request_first discard_slot abort_copy discard_join

# Cases of open faults, expected to fail on this RTL
REVIEW_MISSES ?=

.PHONY: review-cases review-misses

# One run a case, each from reset. The target fails while any case fails, and
# a run without its verdict line counts as failed. SIM_RUN comes from the tool
# make file and takes the file list, top, seed and plusargs.
review-cases:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	mkdir -p $(REVIEW_BUILD)
	failed=""; \
	for name in $(REVIEW_CASES); do \
	  log=$(REVIEW_BUILD)/$$name.log; \
	  $(call SIM_RUN,$(REVIEW_FILES),ec_review_tb,$(REVIEW_SEED),+case=$$name) > $$log 2>&1; \
	  status=$$?; \
	  grep '^ERROR' $$log | head -10; \
	  if [ $$status -eq 0 ] && grep -q "^case $$name: PASS" $$log; then \
	    echo "case $$name: PASS ($$log)"; \
	  else \
	    failed="$$failed $$name"; \
	    echo "case $$name: FAIL, exit $$status ($$log)"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "review-cases: failed:$$failed"; exit 1; fi; \
	echo "review-cases: every case passed"

# A listed miss must still fail with its verdict line. One that passes, or a
# run that ends without a verdict, fails the target, so the list is kept true.
# With no miss listed nothing runs, and the target says so.
review-misses:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	if [ -z "$(strip $(REVIEW_MISSES))" ]; then \
	  echo "review-misses: no miss is listed, no case run"; exit 0; \
	fi; \
	mkdir -p $(REVIEW_BUILD); \
	wrong=""; \
	for name in $(REVIEW_MISSES); do \
	  log=$(REVIEW_BUILD)/$$name.log; \
	  $(call SIM_RUN,$(REVIEW_FILES),ec_review_tb,$(REVIEW_SEED),+case=$$name) > $$log 2>&1; \
	  status=$$?; \
	  grep '^ERROR' $$log | head -10; \
	  if grep -q "unknown case $$name" $$log; then \
	    wrong="$$wrong $$name"; \
	    echo "case $$name: no such case ($$log)"; \
	  elif [ $$status -ne 0 ] && grep -q "^case $$name: FAIL" $$log; then \
	    echo "case $$name: FAIL (listed miss)"; \
	  elif [ $$status -eq 0 ] && grep -q "^case $$name: PASS" $$log; then \
	    wrong="$$wrong $$name"; \
	    echo "case $$name: PASS, but listed as a miss ($$log)"; \
	  else \
	    wrong="$$wrong $$name"; \
	    echo "case $$name: no verdict, exit $$status ($$log)"; \
	  fi; \
	done; \
	if [ -n "$$wrong" ]; then echo "review-misses: update the list or the run:$$wrong"; exit 1; fi; \
	echo "review-misses: every listed miss failed"
