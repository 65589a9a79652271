# ============================================================
# slice.mk   Lint, elaboration and smoke testbench of the slice
# ============================================================

SLICE_BUILD   := build/rtl_slice
SLICE_SEEDS   ?= 1 2 3
SLICE_THREADS ?= 4
SLICE_RTL     := rtl/ec_slice.sv rtl/ec_slice_ingress.sv rtl/ec_stripe_seq.sv rtl/ec_capsule_builder.sv \
                 rtl/ec_gf_array.sv rtl/ec_parity_bank.sv rtl/ec_sram_64x256.sv rtl/ec_sram_256x64.sv \
                 rtl/ec_clock_gate.sv
SLICE_MODELS  := views/models/fakeram7_64x256.sv views/models/fakeram_256x64.sv
SLICE_TB      := tests/unit/ec_slice_tb.sv tests/unit/slice.f tests/unit/slice.vlt
SLICE_SEQ     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SLICE_NLDM    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_TB_BIN  := $(SLICE_BUILD)/obj_tb/ec_slice_tb
SLICE_TB16    := $(SLICE_BUILD)/obj_tb16/ec_slice_tb

# Runs that must fail: a flipped old parity bit, and traffic one cycle
# before the slice leaves reset.
SLICE_BAD_PARITY := parity row 0 beat 0 differs
SLICE_BAD_EARLY  := FAIL

.PHONY: slice slice-lint slice-elab slice-tb slice-tb-bad slice-tb4 slice-tb4-bad slice-tb16 slice-tb16-bad
.PHONY: slice-throughput slice-throughput16

slice: slice-lint slice-elab slice-tb slice-tb-bad slice-tb4 slice-tb4-bad slice-tb16 slice-tb16-bad \
       slice-throughput slice-throughput16

$(SLICE_BUILD):
	mkdir -p $@

# Lint, at 32 and at 16 lanes
slice-lint:
	verilator --lint-only -Wall --timescale 1ns/1ps --top ec_slice tests/unit/slice.vlt \
	  $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_SEQ)
	verilator --lint-only -Wall --timescale 1ns/1ps --top ec_slice -GLANES=16 tests/unit/slice.vlt \
	  $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_SEQ)

# Elaboration, at 32 and at 16 lanes
slice-elab: | $(SLICE_BUILD)
	for lanes in 32 16; do \
	  yosys -q -l $(SLICE_BUILD)/elab$$lanes.log -p "read_liberty -lib $(SLICE_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	    read_liberty -lib $(SLICE_NLDM)/fakeram7_64x256.lib; read_liberty -lib $(SLICE_NLDM)/fakeram_256x64.lib; \
	    read_slang $(SLICE_RTL) --top ec_slice -G LANES=$$lanes; hierarchy -check -top ec_slice" || exit 1; \
	done

# Testbench in Verilator, registers starting random
$(SLICE_TB_BIN): $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_TB) | $(SLICE_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -j $(SLICE_THREADS) --top ec_slice_tb tests/unit/slice.vlt -f tests/unit/slice.f \
	  --Mdir $(SLICE_BUILD)/obj_tb -o ec_slice_tb > $(SLICE_BUILD)/tb_build.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/tb_build.log; exit 1; }

slice-tb: $(SLICE_TB_BIN)
	for seed in $(SLICE_SEEDS); do \
	  $(SLICE_TB_BIN) +verilator+seed+$$seed +verilator+rand+reset+2 > $(SLICE_BUILD)/tb_seed$$seed.log 2>&1 \
	    || { tail -20 $(SLICE_BUILD)/tb_seed$$seed.log; exit 1; }; \
	  grep -E 'latency|PASS' $(SLICE_BUILD)/tb_seed$$seed.log; \
	done

slice-tb-bad: $(SLICE_TB_BIN)
	if $(SLICE_TB_BIN) +verilator+seed+1 +corrupt_old_parity > $(SLICE_BUILD)/tb_bad_parity.log 2>&1; then \
	  echo "corrupted parity run passed, it must fail"; exit 1; fi
	grep -q '$(SLICE_BAD_PARITY)' $(SLICE_BUILD)/tb_bad_parity.log
	if $(SLICE_TB_BIN) +verilator+seed+1 +early_traffic > $(SLICE_BUILD)/tb_bad_early.log 2>&1; then \
	  echo "early traffic run passed, it must fail"; exit 1; fi
	grep -q '$(SLICE_BAD_EARLY)' $(SLICE_BUILD)/tb_bad_early.log
	echo "bad runs failed as they must"

# Testbench at 16 lanes in Verilator, where the datapath takes a beat every
# four cycles
$(SLICE_TB16): $(SLICE_RTL) $(SLICE_MODELS) $(SLICE_TB) | $(SLICE_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -j $(SLICE_THREADS) --top ec_slice_tb -GLANES=16 tests/unit/slice.vlt -f tests/unit/slice.f \
	  --Mdir $(SLICE_BUILD)/obj_tb16 -o ec_slice_tb > $(SLICE_BUILD)/tb16_build.log 2>&1 \
	  || { tail -20 $(SLICE_BUILD)/tb16_build.log; exit 1; }

slice-tb16: $(SLICE_TB16)
	for seed in $(SLICE_SEEDS); do \
	  $(SLICE_TB16) +verilator+seed+$$seed +verilator+rand+reset+2 > $(SLICE_BUILD)/tb16_seed$$seed.log 2>&1 \
	    || { tail -20 $(SLICE_BUILD)/tb16_seed$$seed.log; exit 1; }; \
	  grep -E 'latency|entered|PASS' $(SLICE_BUILD)/tb16_seed$$seed.log; \
	done

slice-tb16-bad: $(SLICE_TB16)
	if $(SLICE_TB16) +verilator+seed+1 +corrupt_old_parity > $(SLICE_BUILD)/tb16_bad_parity.log 2>&1; then \
	  echo "corrupted parity run at 16 lanes passed, it must fail"; exit 1; fi
	grep -q '$(SLICE_BAD_PARITY)' $(SLICE_BUILD)/tb16_bad_parity.log
	echo "bad run at 16 lanes failed as it must"

# Throughput of 8+4 full-stripe writes at 32 and at 16 lanes, which fails
# below the specification's write figure taken over four slices
slice-throughput: $(SLICE_TB_BIN)
	$(SLICE_TB_BIN) +verilator+seed+1 +verilator+rand+reset+2 +throughput > $(SLICE_BUILD)/tb_throughput.log 2>&1 \
	  || { grep -E 'ERROR|FAIL|throughput:|idle|credits' $(SLICE_BUILD)/tb_throughput.log | tail -20; exit 1; }
	grep -E 'throughput:|idle|credits|latency|PASS' $(SLICE_BUILD)/tb_throughput.log

slice-throughput16: $(SLICE_TB16)
	$(SLICE_TB16) +verilator+seed+1 +verilator+rand+reset+2 +throughput > $(SLICE_BUILD)/tb16_throughput.log 2>&1 \
	  || { grep -E 'ERROR|FAIL|throughput:|idle|credits' $(SLICE_BUILD)/tb16_throughput.log | tail -20; exit 1; }
	grep -E 'throughput:|idle|credits|latency|PASS' $(SLICE_BUILD)/tb16_throughput.log

# Testbench in the four-state simulator. SIM_RUN comes from the tool make
# file and takes the file list, top, seed and plusargs.
slice-tb4: | $(SLICE_BUILD)
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	for seed in $(SLICE_SEEDS); do \
	  $(call SIM_RUN,tests/unit/slice.f,ec_slice_tb,$$seed,) > $(SLICE_BUILD)/tb4_seed$$seed.log 2>&1 \
	    || { tail -20 $(SLICE_BUILD)/tb4_seed$$seed.log; exit 1; }; \
	  grep -E 'latency|PASS' $(SLICE_BUILD)/tb4_seed$$seed.log; \
	done

slice-tb4-bad: | $(SLICE_BUILD)
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	if $(call SIM_RUN,tests/unit/slice.f,ec_slice_tb,1,+corrupt_old_parity) > $(SLICE_BUILD)/tb4_bad_parity.log 2>&1; then \
	  echo "corrupted parity run passed, it must fail"; exit 1; fi
	grep -q '$(SLICE_BAD_PARITY)' $(SLICE_BUILD)/tb4_bad_parity.log
	echo "bad run failed as it must"
