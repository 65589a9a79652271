# ============================================================
# bench.mk   Every run of the top-level testbench's run list
# ============================================================

BENCH_BUILD ?= build/bench
BENCH_RUNS  ?= tb/runs.txt
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench-runs

# One simulator run a line of the run list, the RTL as design.json names it. A run passes when the
# simulator exits with 0 and its log ends in BENCH PASS; a run without that line counts as failed.
# The seed goes to the simulator and, as the plusarg that the testbench reads, to the bench itself.
bench-runs:
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	mkdir -p $(BENCH_BUILD)
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" > $(BENCH_BUILD)/files.f
	ls views/models/*.sv >> $(BENCH_BUILD)/files.f
	echo $(BENCH_CELLS) >> $(BENCH_BUILD)/files.f
	grep -v '^//' tb/files.f >> $(BENCH_BUILD)/files.f
	@failed=""; \
	while read -r test seed rest; do \
	  [ -n "$$test" ] || continue; \
	  name=$${test#+test=}_$${seed#+seed=}; \
	  log=$(BENCH_BUILD)/$$name.log; \
	  $(call SIM_RUN,$(BENCH_BUILD)/files.f,ec_top_tb,$${seed#+seed=},$$test $$seed $$rest) > $$log 2>&1; \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ]; then \
	    echo "bench $$name: PASS ($$log)"; \
	  else \
	    failed="$$failed $$name"; \
	    grep -m 5 -E 'ERROR|BENCH FAIL|Error' $$log; \
	    echo "bench $$name: FAIL, exit $$status ($$log)"; \
	  fi; \
	done < $(BENCH_RUNS); \
	if [ -n "$$failed" ]; then echo "bench-runs: failed:$$failed"; exit 1; fi; \
	echo "bench-runs: every run passed"

# ------------------------------------------------------------
# Ingest windows over further seeds
# ------------------------------------------------------------
.PHONY: ingest-seeds ingest-lowest

ingest-seeds:
	$(MAKE) bench-runs BENCH_RUNS=tb/ingest_seeds.txt BENCH_BUILD=$(BENCH_BUILD)/ingest_seeds
	$(MAKE) ingest-lowest

# Lowest window with each source and over all of them, from the logs of the last ingest-seeds
ingest-lowest:
	@logs=$$(sed -n 's|^+test=\([a-z_]*\) +seed=\([0-9]*\).*|$(BENCH_BUILD)/ingest_seeds/\1_\2.log|p' tb/ingest_seeds.txt); \
	for log in $$logs; do \
	  grep -q '^ingest: lowest window' $$log || { echo "ingest-lowest: no lowest window in $$log"; exit 1; }; \
	done; \
	awk -F': ' '/^ingest window/ { \
	    count++; rate = $$2 + 0; source = ($$1 ~ /in turn/) ? "in turn" : "at random"; \
	    name = FILENAME; sub(/.*\//, "", name); place = $$1; sub(/.*, seed /, "seed ", place); \
	    if (!(source in low) || rate < low[source]) { low[source] = rate; at[source] = name ", " place } \
	    if (count == 1 || rate < lowest) { lowest = rate; where = name ", " source ", " place } \
	    if (count == 1 || rate > highest) highest = rate } \
	  END { \
	    if (count == 0) { print "ingest-lowest: no ingest windows"; exit 1 } \
	    for (source in low) printf "ingest-lowest: lowest window %s %.2f B/cycle (%s)\n", source, low[source], at[source]; \
	    printf "ingest-lowest: lowest window %.2f B/cycle (%s), %d windows from %.2f to %.2f\n", lowest, where, count, lowest, highest }' $$logs
