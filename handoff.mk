# ============================================================
# handoff.mk   Hand-off views of both levels and their checks
# ============================================================

HANDOFF          := $(BUILD)/handoff
HANDOFF_THREADS  ?= 4
HANDOFF_SLICES   := u_slice_sw u_slice_se u_slice_nw u_slice_ne
HANDOFF_MODES    := func shift
BUDGET_CORNERS   := ss ff
MODEL_CORNERS    := ss ff

# With HANDOFF_BUILT=1 the flow's files are taken as they stand and make walks no layout stage,
# for a build folder that the flow filled from another checkout. The slice's views are then taken
# too, since the top was built on them; the top's views are hand-off views and are written here.
handoff_built    = $(filter 1,$(HANDOFF_BUILT))
handoff_layout   = $(if $(handoff_built),,$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/finish.odb)
handoff_views    = $(if $(and $(handoff_built),$(filter ec_slice,$(1))),,$(BUILD)/$(1)/views/$(1).lef \
                   $(foreach c,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib))
handoff_slice    = $(if $(handoff_built),,$(SLICE_VIEWS))

# The macro views that a session of the routed top reads
TOP_SESSION_ENV  = LEVEL=ec_top THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) \
                   MACRO_LEFS="$(MACRO_LEFS_ec_top)" MACRO_LIBS="$(MACRO_LIBS_ec_top)"

# ------------------------------------------------------------
# Layout, abstract, timing views, netlist and parasitics
# ------------------------------------------------------------
# The kit's extraction rules hold one corner, so each corner's SPEF is the same extraction under
# the corner's name.
define handoff_level
$$(HANDOFF)/$(1)/$(1).gds: $$(call handoff_layout,$(1)) $$(call handoff_views,$(1))
	@mkdir -p $$(@D)
	@for file in final.gds finish.v finish.spef finish.def; do \
	  test -s $$(BUILD)/$(1)/$$$$file || { echo "handoff: $$(BUILD)/$(1)/$$$$file is missing"; exit 1; }; done
	@for file in $$(call handoff_views_files,$(1)); do \
	  test -s $$$$file || { echo "handoff: $$$$file is missing"; exit 1; }; done
	cp $$(BUILD)/$(1)/finish.v $$(@D)/$(1).v
	cp $$(BUILD)/$(1)/views/$(1).lef $$(@D)/$(1).lef
	for corner in $$(CORNERS); do cp $$(BUILD)/$(1)/views/$(1)_$$$$corner.lib $$(@D)/; done
	rm -f $$(@D)/$(1)_*.spef
	cp $$(BUILD)/$(1)/finish.spef $$(@D)/$(1)_$$(firstword $$(CORNERS)).spef
	for corner in $$(wordlist 2,9,$$(CORNERS)); do \
	  ln $$(@D)/$(1)_$$(firstword $$(CORNERS)).spef $$(@D)/$(1)_$$$$corner.spef; done
	cp $$(BUILD)/$(1)/final.gds $$@.part && mv $$@.part $$@

handoff-$(1): $$(HANDOFF)/$(1)/$(1).gds $$(foreach m,$$(HANDOFF_MODES),$$(HANDOFF)/$(1)/$(1).$$(m).sdc)
endef
handoff_views_files = $(BUILD)/$(1)/views/$(1).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/views/$(1)_$(c).lib)
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

# ------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------
# Written by the timer from the routed database, so that the port delays name the reference
# register that the sign-off procedures pick, and the file needs none of them.
define handoff_sdc
$$(HANDOFF)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc scripts/handoff_sdc.tcl $$(call handoff_layout,$(1)) \
                             $$(if $$(filter ec_top,$(1)),$$(handoff_slice))
	@mkdir -p $$(@D)
	@LEVEL=$(1) THREADS=$$(HANDOFF_THREADS) FLOW_HOME=$$(FLOW_HOME) CORNER=ss \
	 DATABASE=$$(BUILD)/$(1)/finish.odb SPEF=$$(BUILD)/$(1)/finish.spef SDC=$$< OUT=$$@ \
	 MACRO_LEFS="$$(MACRO_LEFS_$(1))" MACRO_LIBS="$$(MACRO_LIBS_$(1))" \
	 $$(LAYOUT) scripts/handoff_sdc.tcl > $$@.log 2>&1 || { tail -20 $$@.log; rm -f $$@; false; }
	@echo "handoff: $$@"
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc,$(level))))

# ------------------------------------------------------------
# PLL views and the figures they come from
# ------------------------------------------------------------
# The figures stand in the constraints document, section 8, which is taken whole.
PLL_FILES := $(wildcard $(PLL_VIEWS)/*) views/models/ec_pll.sv

$(HANDOFF)/ec_pll/ec_pll_figures.rst: $(PLL_FILES) doc/constraints.rst
	@mkdir -p $(@D)
	cp $(PLL_FILES) $(@D)/
	@sed -n '/^8\. PLL views/,$$p' doc/constraints.rst > $@.part
	@grep -q "Energy a" $@.part || { echo "handoff: no PLL figures in doc/constraints.rst"; rm $@.part; false; }
	@mv $@.part $@

# ------------------------------------------------------------
# Port budgets of each slice copy
# ------------------------------------------------------------
BUDGET_OUT     := $(HANDOFF)/budgets
BUDGET_FIGURES := $(foreach c,$(BUDGET_CORNERS),$(BUDGET_OUT)/figures_$(c).tsv)

$(BUDGET_OUT)/figures_%.tsv: scripts/port_budgets.tcl constraints/ec_top.func.sdc $(call handoff_layout,ec_top) \
                             $(handoff_slice) $(BUILD)/ec_slice/finish_insertion.rpt
	@mkdir -p $(@D)
	@echo "budgets of the slice copies at $*"
	@$(TOP_SESSION_ENV) CORNER=$* TOP_DB=$(BUILD)/ec_top/finish.odb TOP_SPEF=$(BUILD)/ec_top/finish.spef \
	 SDC=constraints/ec_top.func.sdc SLICES="$(HANDOFF_SLICES)" SLICE_INSERTION=$(BUILD)/ec_slice/finish_insertion.rpt \
	 OUT=$@.part $(LAYOUT) scripts/port_budgets.tcl > $(@D)/session_$*.log 2>&1 || { tail -20 $(@D)/session_$*.log; false; }
	@mv $@.part $@

$(BUDGET_OUT)/budgets.rst: $(BUDGET_FIGURES) scripts/port_budgets.py
	python3 scripts/port_budgets.py tables --figures $(BUDGET_FIGURES) --corners $(BUDGET_CORNERS) \
	    --period 640 --out $(@D) --source "the routed top ($(BUILD)/ec_top/finish.odb)"

# ------------------------------------------------------------
# Flat timing report
# ------------------------------------------------------------
# Taken from the last flat-timing run where there is one; the hand-off does not run it.
$(HANDOFF)/timing/flat_timing.rpt: FORCE
	@mkdir -p $(@D)
	@if [ -s $(FLAT_OUT)/flat_timing.rpt ]; then \
	  cp $(FLAT_OUT)/flat_timing.rpt $(FLAT_OUT)/flat_timing.json $(@D)/; \
	else echo "handoff: no flat timing report in $(FLAT_OUT) (make flat-timing)"; \
	  echo "No flat timing report: make flat-timing had not been run." > $@; fi

# ------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------
$(HANDOFF)/MANIFEST.tsv: $(addprefix handoff-,$(LEVELS)) $(HANDOFF)/ec_pll/ec_pll_figures.rst \
                         $(BUDGET_OUT)/budgets.rst $(HANDOFF)/timing/flat_timing.rpt FORCE
	@{ printf "file\tbytes\tsha256\n"; \
	   cd $(HANDOFF) && find . -type f ! -name MANIFEST.tsv ! -name '*.log' ! -name '*.part' | sort | \
	   while read file; do printf "%s\t%s\t%s\n" "$${file#./}" "$$(stat -c %s $$file)" "$$(sha256sum < $$file | cut -c1-16)"; done; \
	 } > $@.part
	@printf "commit\t%s\n" "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' (changed)')" > $(HANDOFF)/SOURCE.tsv
	@mv $@.part $@

handoff: $(HANDOFF)/MANIFEST.tsv
	@echo "hand-off views in $(HANDOFF): $$(($$(wc -l < $(HANDOFF)/MANIFEST.tsv) - 1)) files"

# ------------------------------------------------------------
# View checks
# ------------------------------------------------------------
CHECK_OUT := $(HANDOFF)/checks

# The top's abstract against its routed database, as written to DEF by the same stage
check-abstract: $(HANDOFF)/ec_top/ec_top.gds scripts/check_abstract.py
	@mkdir -p $(CHECK_OUT)
	python3 scripts/check_abstract.py --lef $(HANDOFF)/ec_top/ec_top.lef --def $(BUILD)/ec_top/finish.def \
	    --supply-layer M9 --supply VDD VSS VDD_PLL VSS_PLL | tee $(CHECK_OUT)/abstract.txt; exit $${PIPESTATUS[0]}

# Each timing model of the top against flat timing of the routed top
MODEL_FIGURES := $(foreach c,$(MODEL_CORNERS),$(CHECK_OUT)/model_flat_$(c).tsv)
MODEL_TOLERANCE ?= 0.5

$(CHECK_OUT)/model_flat_%.tsv: scripts/model_flat.tcl $(FLAT_TOP) $(FLAT_TOP_SPEF) $(FLAT_SLICE) $(FLAT_SLICE_SPEF)
	@mkdir -p $(@D)
	@echo "flat figures of the top's model at $*"
	@LEVEL=ec_top THREADS=$(HANDOFF_THREADS) FLOW_HOME=$(FLOW_HOME) CORNER=$* \
	 SLICES="$(HANDOFF_SLICES)" TOP_NETLIST=$(FLAT_TOP) TOP_SPEF=$(FLAT_TOP_SPEF) \
	 SLICE_NETLIST=$(FLAT_SLICE) SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	 MACRO_LEFS="$(FLAT_LEFS)" MACRO_LIBS="$(FLAT_LIBS)" OUT=$@.part \
	 $(LAYOUT) scripts/model_flat.tcl > $(@D)/model_flat_$*.log 2>&1 || { tail -20 $(@D)/model_flat_$*.log; false; }
	@mv $@.part $@

check-models: $(HANDOFF)/ec_top/ec_top.gds $(MODEL_FIGURES) scripts/check_model.py
	python3 scripts/check_model.py --tolerance $(MODEL_TOLERANCE) --latency-derate 0.95 1.05 \
	    $(foreach c,$(MODEL_CORNERS),--corner $(c) $(HANDOFF)/ec_top/ec_top_$(c).lib $(CHECK_OUT)/model_flat_$(c).tsv) \
	    | tee $(CHECK_OUT)/models.txt; exit $${PIPESTATUS[0]}

# The budgets of every slice copy against the slice's own functional constraints. The scan ports
# are false paths at the top in this mode, and the mode and slice number pins are constants.
BUDGET_UNTIMED := scan_in scan_out scan_en test_mode slice_id

check-budgets: $(BUDGET_OUT)/budgets.rst
	@mkdir -p $(CHECK_OUT)
	python3 scripts/port_budgets.py check --figures $(BUDGET_FIGURES) --corners $(BUDGET_CORNERS) --period 640 \
	    --slice-sdc constraints/ec_slice.func.sdc --slices $(HANDOFF_SLICES) --untimed $(BUDGET_UNTIMED) \
	    | tee $(CHECK_OUT)/budgets.txt; exit $${PIPESTATUS[0]}

# Every check runs, and the target fails at the end if one of them failed.
handoff-checks:
	@failed=""; \
	for target in check-abstract check-models check-budgets; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff-checks: failed:$$failed"; exit 1; fi; \
	echo "handoff-checks: every check passed"

# ------------------------------------------------------------
# Self-test
# ------------------------------------------------------------
# Each check must refuse a bad copy of its real input, for its own reason, and stop on a file it
# cannot read.
SELFTEST := $(BUILD)/handoff_selftest

handoff-selftest: $(HANDOFF)/ec_top/ec_top.gds $(MODEL_FIGURES) $(BUDGET_OUT)/budgets.rst
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@tests/handoff/selftest.sh $(SELFTEST) $(HANDOFF) $(BUILD)/ec_top/finish.def "$(MODEL_TOLERANCE)" \
	    "$(BUDGET_FIGURES)" "$(BUDGET_UNTIMED)" "$(HANDOFF_SLICES)"

.PHONY: handoff handoff-checks handoff-selftest check-abstract check-models check-budgets \
        $(addprefix handoff-,$(LEVELS))
