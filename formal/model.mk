# ============================================================
# model.mk   Murphi model runs of the slice protocol
# ============================================================

MODEL_DIR     ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

RUN_MODEL = MODEL_DIR=$(MODEL_DIR) MODEL_THREADS=$(MODEL_THREADS) \
            MODEL_TIMEOUT=$(MODEL_TIMEOUT) bash formal/run_model.sh

MODEL_RUNS = 14

# Checked models, then one run for each switch, which must fail
.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	@rm -f $(MODEL_DIR)/summary.txt
	@$(RUN_MODEL) partial_write            partial_write  pass
	@$(RUN_MODEL) partial_write_two_resets partial_write  pass RESETS=2 CHECK_PROGRESS=false
	@$(RUN_MODEL) table_pipeline           table_pipeline pass
	@$(RUN_MODEL) bank_pipeline            table_pipeline pass BANK_PART=true
	@$(RUN_MODEL) no_return_fence          partial_write  'return from before the reset taken' FENCE_DRAINS_RETURNS=false
	@$(RUN_MODEL) partial_retry            partial_write  'parity at the targets matches their data when idle' RETRY_AS_FULL=false
	@$(RUN_MODEL) early_release            partial_write  'new data sent before the old data was read' RELEASE_AFTER_OLD_DATA=false
	@$(RUN_MODEL) table_odd_start          table_pipeline 'hazard table read and written in one cycle' EVEN_START=false
	@$(RUN_MODEL) table_no_bypass          table_pipeline 'table disagrees with the reference' TABLE_BYPASS=false
	@$(RUN_MODEL) table_valid_in_sram      table_pipeline 'idle table agrees with the reference' VALID_FLOPS=false
	@$(RUN_MODEL) bank_odd_start           table_pipeline 'parity bank read and written in one cycle' BANK_PART=true EVEN_START=false
	@$(RUN_MODEL) bank_short_strip         table_pipeline 'parity word lost a contribution' BANK_PART=true STRIP_BEATS=2 WORD_GUARD=false
	@$(RUN_MODEL) bank_join_first          table_pipeline 'parity word lost a contribution' BANK_PART=true JOIN_RULE=false
	@$(RUN_MODEL) bank_no_word_guard       table_pipeline 'parity word lost a contribution' BANK_PART=true WORD_GUARD=false
	@cat $(MODEL_DIR)/summary.txt
	@test $$(wc -l < $(MODEL_DIR)/summary.txt) -eq $(MODEL_RUNS)
	@! grep -q ' FAIL ' $(MODEL_DIR)/summary.txt
