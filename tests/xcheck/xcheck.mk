# ============================================================
# xcheck.mk   Four-state reset check of ec_top
# ============================================================

XCHECK_BUILD  ?= build/xcheck
XCHECK_FILES  ?= tests/xcheck/xcheck.f
XCHECK_SEED   ?= 1
XCHECK_SLICES ?= 0 1 2 3

.PHONY: xcheck

# One run for each slice that takes the write. SIM_RUN comes from the tool make
# file and takes the file list, top, seed and plusargs.
xcheck:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	mkdir -p $(XCHECK_BUILD)
	failed=0; \
	for slice in $(XCHECK_SLICES); do \
	  log=$(XCHECK_BUILD)/xcheck_slice$$slice.log; \
	  if $(call SIM_RUN,$(XCHECK_FILES),ec_xcheck_tb,$(XCHECK_SEED),+slice=$$slice) > $$log 2>&1 \
	     && grep -q '^XCHECK PASS' $$log; then \
	    grep '^xcheck:' $$log; \
	  else \
	    failed=1; grep '^FAULT\|^xcheck:' $$log | head -30; tail -3 $$log; \
	  fi; \
	  echo "slice $$slice: $$(grep -h '^XCHECK' $$log || echo 'XCHECK FAIL, no result line') ($$log)"; \
	done; \
	exit $$failed
