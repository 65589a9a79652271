# ============================================================
# xcheck.mk   Four-state reset check of ec_top
# ============================================================

XCHECK_BUILD  ?= build/xcheck
XCHECK_FILES  ?= tests/xcheck/xcheck.f
XCHECK_SEED   ?= 1
XCHECK_SLICES ?= 0 1 2 3
XCHECK_STARTS ?= both ref core

.PHONY: xcheck xcheck-selftest

# One run for each slice that takes the writes and each reset at power-up. SIM_RUN comes
# from the tool make file and takes the file list, top, seed and plusargs.
xcheck:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	mkdir -p $(XCHECK_BUILD)
	failed=0; \
	for start in $(XCHECK_STARTS); do \
	  for slice in $(XCHECK_SLICES); do \
	    log=$(XCHECK_BUILD)/xcheck_$${start}_slice$$slice.log; \
	    if $(call SIM_RUN,$(XCHECK_FILES),ec_xcheck_tb,$(XCHECK_SEED),+slice=$$slice +start=$$start) > $$log 2>&1 \
	       && grep -q '^XCHECK PASS' $$log; then \
	      grep '^xcheck: cycles' $$log; \
	    else \
	      failed=1; grep '^FAULT\|^xcheck:' $$log | head -30; tail -3 $$log; \
	    fi; \
	    echo "reset $$start, slice $$slice: $$(grep -h '^XCHECK' $$log || echo 'XCHECK FAIL, no result line') ($$log)"; \
	  done; \
	done; \
	exit $$failed

# ------------------------------------------------------------
# Self-test on copies of the RTL with one reset term removed
# ------------------------------------------------------------
# Each case names the file, the text of the reset line taken out of its copy, and the signal that
# the check must then report. A case passes only when exactly one line was removed, the run ends
# in XCHECK FAIL and a fault names the signal.
XCHECK_SELFTEST = $(XCHECK_BUILD)/selftest
XCHECK_CASES    = valid_bits write_credits

XCHECK_FILE_valid_bits    = rtl/ec_stripe_seq.sv
XCHECK_LINE_valid_bits    = table_valid <=
XCHECK_SIGNAL_valid_bits  = hazard-table valid bits

XCHECK_FILE_write_credits   = rtl/ec_ingress.sv
XCHECK_LINE_write_credits   = credit_count[d] <= 4
XCHECK_SIGNAL_write_credits = write credits

xcheck-selftest:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	mkdir -p $(XCHECK_SELFTEST)
	failed=0; \
	run_case() { \
	  dir=$(XCHECK_SELFTEST)/$$1; rm -rf $$dir; mkdir -p $$dir/rtl; \
	  cp rtl/*.sv $$dir/rtl/; \
	  grep -vF "$$3" $$2 > $$dir/$$2; \
	  removed=$$(( $$(wc -l < $$2) - $$(wc -l < $$dir/$$2) )); \
	  sed 's#^rtl/#'$$dir'/rtl/#' $(XCHECK_FILES) > $$dir/xcheck.f; \
	  log=$$dir/xcheck.log; \
	  $(call SIM_RUN,$$dir/xcheck.f,ec_xcheck_tb,$(XCHECK_SEED),+slice=0 +start=both) > $$log 2>&1; \
	  if [ $$removed -ne 1 ]; then \
	    failed=1; echo "$$1: '$$3' matched $$removed lines of $$2, 1 expected"; \
	  elif grep -q '^XCHECK FAIL' $$log && grep -qF "$$4" $$log; then \
	    echo "$$1: the check failed as it must: $$(grep -m1 -F "$$4" $$log)"; \
	  else \
	    failed=1; echo "$$1: the check did not report $$4 without '$$3' ($$log)"; \
	    grep -h '^XCHECK\|^FAULT' $$log | head -5; \
	  fi; \
	}; \
	$(foreach c,$(XCHECK_CASES),run_case $(c) "$(XCHECK_FILE_$(c))" "$(XCHECK_LINE_$(c))" "$(XCHECK_SIGNAL_$(c))";) \
	exit $$failed
