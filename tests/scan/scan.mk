# ============================================================
# scan.mk   Scan chain trace and shift simulation by level
# ============================================================

SCAN_BUILD   ?= build/h3
SCAN_SLICE   ?= build/ec_slice/finish.v
SCAN_TOP     ?= build/ec_top/finish.v
SCAN_SEED    ?= 1
SCAN_TABLE   ?= doc/scan_chains.inc
SCAN_CELLS   := $(addprefix $(PLATFORM)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
                asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
                asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The self-test moves one SI pin of the slice onto another flop's SI net.
SCAN_BROKEN  := $(SCAN_BUILD)/selftest/ec_slice_broken.v

.PHONY: scan-ec_slice scan-ec_top scan-selftest scan-selftest-top

# ------------------------------------------------------------
# Netlists of unfinished top stages
# ------------------------------------------------------------
# make scan-ec_top SCAN_TOP_STAGE=cts writes the top's netlist from that stage's database into
# the scan folder. The database is read where it lies and never named as a prerequisite, so
# that make does not try to run the layout stages behind it.
ifdef SCAN_TOP_STAGE
SCAN_TOP := $(SCAN_BUILD)/ec_top/$(SCAN_TOP_STAGE).v
endif

define scan_write_netlist
	@mkdir -p $(SCAN_BUILD)/ec_top
	@test -s $(BUILD)/ec_top/$(1).odb || { echo "scan: FAIL, no database $(BUILD)/ec_top/$(1).odb"; exit 1; }
	@SCAN_DB=$(BUILD)/ec_top/$(1).odb SCAN_NETLIST=$(SCAN_BUILD)/ec_top/$(1).v $(LAYOUT) tests/scan/write_netlist.tcl \
	  > $(SCAN_BUILD)/ec_top/$(1)_netlist.log 2>&1 || { tail -20 $(SCAN_BUILD)/ec_top/$(1)_netlist.log; exit 1; }
endef

# ------------------------------------------------------------
# One level: trace, cell aliases, simulation
# ------------------------------------------------------------
# $(call scan_level,NAME,TOP,NETLISTS,TRACE_ARGUMENTS,LENGTHS)
# The trace writes the chain lengths that the testbench checks against; LENGTHS may name
# another level's file, as the self-test does.
define scan_level
	@mkdir -p $(SCAN_BUILD)/$(1)
	@echo "scan trace of $(1)"
	@python3 tests/scan/scan_trace.py --top $(2) $(4) > $(SCAN_BUILD)/$(1)/trace.log 2>&1; \
	  status=$$?; grep '^FAULT\|^SCAN TRACE' $(SCAN_BUILD)/$(1)/trace.log | cut -c1-400; \
	  echo $$status > $(SCAN_BUILD)/$(1)/trace.status
	@python3 tests/scan/cell_aliases.py --models $(SCAN_CELLS) --netlist $(3) \
	  --out $(SCAN_BUILD)/$(1)/cell_aliases.v > $(SCAN_BUILD)/$(1)/aliases.log 2>&1 \
	  || { cat $(SCAN_BUILD)/$(1)/aliases.log; exit 1; }
	@printf '%s\n' '-f tests/scan/scan.f' tests/scan/ec_scan_checker.sv tests/scan/$(2)_scan_tb.sv \
	  $(SCAN_BUILD)/$(1)/cell_aliases.v $(3) > $(SCAN_BUILD)/$(1)/run.f
	@echo "scan shift simulation of $(1)"
	@test -s $(5) || { echo "FAULT no chain lengths in $(5)"; echo 1 > $(SCAN_BUILD)/$(1)/sim.status; exit 0; }; \
	  $(call SIM_RUN_GATES,$(SCAN_BUILD)/$(1)/run.f,$(2)_scan_tb,$(SCAN_SEED),+chains=$(5)) \
	    > $(SCAN_BUILD)/$(1)/sim.log 2>&1; status=$$?; \
	  grep '^FAULT\|^SCAN SIM\|error' $(SCAN_BUILD)/$(1)/sim.log | head -40; \
	  grep -q '^SCAN SIM PASS' $(SCAN_BUILD)/$(1)/sim.log || status=1; \
	  echo $$status > $(SCAN_BUILD)/$(1)/sim.status
endef

# Passes only when the trace and the simulation both passed
define scan_verdict
	@trace=$$(cat $(SCAN_BUILD)/$(1)/trace.status); sim=$$(cat $(SCAN_BUILD)/$(1)/sim.status); \
	  if [ "$$trace" = 0 ] && [ "$$sim" = 0 ]; then echo "scan $(1): PASS"; \
	  else echo "scan $(1): FAIL (trace exit $$trace, simulation exit $$sim)"; exit 1; fi
endef

scan-ec_slice:
	$(call check_netlists,$(SCAN_SLICE))
	@rm -f $(SCAN_BUILD)/ec_slice/chains.txt
	$(call scan_level,ec_slice,ec_slice,$(SCAN_SLICE),--netlist $(SCAN_SLICE) \
	  --lengths $(SCAN_BUILD)/ec_slice/chains.txt,$(SCAN_BUILD)/ec_slice/chains.txt)
	$(call scan_verdict,ec_slice)

# The top's run also writes the table of both levels for the verification document.
scan-ec_top: THREADS = 2
scan-ec_top:
	$(if $(SCAN_TOP_STAGE),$(call scan_write_netlist,$(SCAN_TOP_STAGE)))
	$(call check_netlists,$(SCAN_SLICE) $(SCAN_TOP))
	@rm -f $(SCAN_BUILD)/ec_top/chains.txt
	$(call scan_level,ec_top,ec_top,$(SCAN_SLICE) $(SCAN_TOP),--netlist $(SCAN_TOP) --block $(SCAN_SLICE) \
	  --lengths $(SCAN_BUILD)/ec_top/chains.txt --table $(SCAN_TABLE),$(SCAN_BUILD)/ec_top/chains.txt)
	$(call scan_verdict,ec_top)

# A missing netlist fails here, ahead of the trace.
check_netlists = @for netlist in $(1); do test -s $$netlist || { echo "scan: FAIL, no netlist $$netlist"; exit 1; }; done

# ------------------------------------------------------------
# Self-test on a broken slice
# ------------------------------------------------------------
# Both the trace and the simulation must fail on the broken copy; the simulation checks it
# against the chain lengths of the intact slice.
scan-selftest: scan-ec_slice
	@mkdir -p $(dir $(SCAN_BROKEN))
	@python3 tests/scan/break_chain.py --netlist $(SCAN_SLICE) --out $(SCAN_BROKEN)
	$(call scan_level,selftest,ec_slice,$(SCAN_BROKEN),--netlist $(SCAN_BROKEN),$(SCAN_BUILD)/ec_slice/chains.txt)
	@trace=$$(cat $(SCAN_BUILD)/selftest/trace.status); sim=$$(cat $(SCAN_BUILD)/selftest/sim.status); \
	  grep -q '^SCAN TRACE FAIL' $(SCAN_BUILD)/selftest/trace.log || trace=0; \
	  grep -q '^SCAN SIM FAIL' $(SCAN_BUILD)/selftest/sim.log || sim=0; \
	  if [ "$$trace" != 0 ] && [ "$$sim" != 0 ]; then echo "scan self-test: PASS, the broken slice failed both checks"; \
	  else echo "scan self-test: FAIL (trace exit $$trace, simulation exit $$sim on the broken slice)"; exit 1; fi

# The top's own checks: a spine flop fed from the lock synchronizer's first stage, that stage
# made a scan flop on the chain, and a lock-up latch replaced by a buffer. The trace must fail
# on each.
SCAN_SYNC_STAGE := u_clocking.u_lock_sync.meta\$$_DFF_P_
SCAN_LOCKUP     := scan_lockup_u_slice_se_7

scan-selftest-top: THREADS = 2
scan-selftest-top:
	$(if $(SCAN_TOP_STAGE),$(call scan_write_netlist,$(SCAN_TOP_STAGE)))
	$(call check_netlists,$(SCAN_SLICE) $(SCAN_TOP))
	@mkdir -p $(SCAN_BUILD)/selftest_top
	@failed=0; for mode in fed inserted bypassed; do \
	  broken=$(SCAN_BUILD)/selftest_top/ec_top_$$mode.v; log=$(SCAN_BUILD)/selftest_top/trace_$$mode.log; \
	  case $$mode in \
	    fed)      change="--source $(SCAN_SYNC_STAGE)"; expected='synchronizer first stage';; \
	    inserted) change="--source $(SCAN_SYNC_STAGE) --insert"; expected='ec_sync register';; \
	    bypassed) change="--bypass $(SCAN_LOCKUP)"; expected='no lock-up latch';; \
	  esac; \
	  python3 tests/scan/break_chain.py --netlist $(SCAN_TOP) --out $$broken $$change || exit 1; \
	  python3 tests/scan/scan_trace.py --top ec_top --netlist $$broken --block $(SCAN_SLICE) > $$log 2>&1 \
	    && { echo "scan self-test ($$mode): the trace passed the broken top"; failed=1; continue; }; \
	  grep "^FAULT.*$$expected" $$log | cut -c1-200 | grep . \
	    || { echo "scan self-test ($$mode): the trace failed for another reason"; failed=1; }; \
	done; \
	if [ $$failed = 0 ]; then echo "scan self-test of the top: PASS, the trace failed every broken copy"; \
	else echo "scan self-test of the top: FAIL"; exit 1; fi
