# ============================================================
# datapath.mk   Lint, elaboration and testbench of the datapath
# ============================================================

DATAPATH_BUILD   := build/rtl_datapath
DATAPATH_SEEDS   ?= 1 2 3 4 5
DATAPATH_THREADS ?= 4
DATAPATH_RTL     := rtl/ec_gf_array.sv rtl/ec_parity_bank.sv rtl/ec_sram_64x256.sv \
                    rtl/ec_sram_256x64.sv rtl/ec_clock_gate.sv
DATAPATH_TB      := tests/unit/ec_datapath_tb.sv tests/unit/datapath.f tests/unit/datapath.vlt \
                    views/models/fakeram7_64x256.sv views/models/fakeram_256x64.sv
ASAP7_SEQ_MODEL  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
ASAP7_NLDM       := $(FLOW_HOME)/platforms/asap7/lib/NLDM
DATAPATH_TB_BIN  := $(DATAPATH_BUILD)/obj_tb/ec_datapath_tb

# The bank hazard run starts one beat pair on an odd cycle and must fail.
DATAPATH_HAZARD  := read and written in one cycle

.PHONY: datapath datapath-lint datapath-elab datapath-tb datapath-tb-hazard datapath-tb4 datapath-tb4-hazard

datapath: datapath-lint datapath-elab datapath-tb datapath-tb-hazard datapath-tb4 datapath-tb4-hazard

$(DATAPATH_BUILD):
	mkdir -p $@

# Lint
datapath-lint:
	verilator --lint-only -Wall --top ec_gf_array rtl/ec_gf_array.sv
	verilator --lint-only -Wall --timescale 1ns/1ps --top ec_parity_bank tests/unit/datapath.vlt \
	  rtl/ec_parity_bank.sv rtl/ec_sram_64x256.sv rtl/ec_clock_gate.sv views/models/fakeram7_64x256.sv \
	  $(ASAP7_SEQ_MODEL)
	verilator --lint-only -Wall --top ec_sram_256x64 rtl/ec_sram_256x64.sv views/models/fakeram_256x64.sv

# Elaboration
datapath-elab: | $(DATAPATH_BUILD)
	for top in ec_gf_array ec_parity_bank ec_sram_256x64; do \
	  yosys -q -l $(DATAPATH_BUILD)/elab_$$top.log -p "read_liberty -lib $(ASAP7_NLDM)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
	    read_liberty -lib $(ASAP7_NLDM)/fakeram7_64x256.lib; read_liberty -lib $(ASAP7_NLDM)/fakeram_256x64.lib; \
	    read_slang $(DATAPATH_RTL) --top $$top; hierarchy -check -top $$top" || exit 1; \
	done

# Testbench in Verilator, memories and registers starting random
$(DATAPATH_TB_BIN): $(DATAPATH_RTL) $(DATAPATH_TB) | $(DATAPATH_BUILD)
	verilator --binary --timing --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  -j $(DATAPATH_THREADS) --top ec_datapath_tb tests/unit/datapath.vlt -f tests/unit/datapath.f \
	  --Mdir $(DATAPATH_BUILD)/obj_tb -o ec_datapath_tb > $(DATAPATH_BUILD)/tb_build.log 2>&1 \
	  || { tail -20 $(DATAPATH_BUILD)/tb_build.log; exit 1; }

datapath-tb: $(DATAPATH_TB_BIN)
	for seed in $(DATAPATH_SEEDS); do \
	  $(DATAPATH_TB_BIN) +verilator+seed+$$seed +verilator+rand+reset+2 > $(DATAPATH_BUILD)/tb_seed$$seed.log 2>&1 \
	    || { tail -20 $(DATAPATH_BUILD)/tb_seed$$seed.log; exit 1; }; \
	  grep 'passed,' $(DATAPATH_BUILD)/tb_seed$$seed.log; \
	done

datapath-tb-hazard: $(DATAPATH_TB_BIN)
	if $(DATAPATH_TB_BIN) +verilator+seed+1 +bad_gap > $(DATAPATH_BUILD)/tb_hazard.log 2>&1; then \
	  echo "bank hazard run passed, it must fail"; exit 1; fi
	grep -q '$(DATAPATH_HAZARD)' $(DATAPATH_BUILD)/tb_hazard.log
	echo "bank hazard run failed as it must"

# Testbench in the four-state simulator. SIM_RUN comes from the tool make
# file and takes the file list, top, seed and plusargs.
datapath-tb4: | $(DATAPATH_BUILD)
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	for seed in $(DATAPATH_SEEDS); do \
	  $(call SIM_RUN,tests/unit/datapath.f,ec_datapath_tb,$$seed,) > $(DATAPATH_BUILD)/tb4_seed$$seed.log 2>&1 \
	    || { tail -20 $(DATAPATH_BUILD)/tb4_seed$$seed.log; exit 1; }; \
	  grep 'passed,' $(DATAPATH_BUILD)/tb4_seed$$seed.log; \
	done

datapath-tb4-hazard: | $(DATAPATH_BUILD)
	$(if $(SIM_RUN),,$(error SIM_RUN is not set, include the tool make file))
	if $(call SIM_RUN,tests/unit/datapath.f,ec_datapath_tb,1,+bad_gap) > $(DATAPATH_BUILD)/tb4_hazard.log 2>&1; then \
	  echo "bank hazard run passed, it must fail"; exit 1; fi
	grep -q '$(DATAPATH_HAZARD)' $(DATAPATH_BUILD)/tb4_hazard.log
	echo "bank hazard run failed as it must"
