# ============================================================
# timing.mk   Flat timing of the top with its four slices
# ============================================================

FLAT_OUT        ?= $(BUILD)/timing
FLAT_THREADS    ?= 2
FLAT_SLICES     := u_slice_sw u_slice_se u_slice_nw u_slice_ne
FLAT_MODES      := func shift
FLAT_CORNERS    := ss ff
FLAT_SCENES     := $(foreach mode,$(FLAT_MODES),$(addprefix $(mode)_,$(FLAT_CORNERS)))

FLAT_TOP        := $(BUILD)/ec_top/finish.v
FLAT_TOP_SPEF   := $(BUILD)/ec_top/finish.spef
FLAT_SLICE      := $(BUILD)/ec_slice/finish.v
FLAT_SLICE_SPEF := $(BUILD)/ec_slice/finish.spef

# The SRAMs and the PLL are leaf cells with their own views, and the slice is linked from its netlist.
FLAT_LEFS       := $(MACRO_LEFS_ec_slice) $(PLL_VIEWS)/ec_pll.lef
FLAT_LIBS       := $(MACRO_LIBS_ec_slice) $(PLL_VIEWS)/ec_pll_%CORNER%.lib

FLAT_JUDGE      := python3 timing/judge.py --slices "$(FLAT_SLICES)"

# ------------------------------------------------------------
# One session a mode and corner
# ------------------------------------------------------------
# $(call flat_run,FOLDER,MODE,CORNER,TOP,TOP_SPEF,SLICE,SLICE_SPEF), one shell command. The exit
# status is kept beside the figures, and the judge reads both.
flat_run = rm -rf $(1) && mkdir -p $(1) && echo "flat timing: $(2) at $(3)" && \
	{ LEVEL=ec_top OUT=$(1) THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME) MODE=$(2) CORNER=$(3) \
	  SDC=constraints/ec_top.$(2).sdc SLICES="$(FLAT_SLICES)" \
	  TOP_NETLIST=$(4) TOP_SPEF=$(5) SLICE_NETLIST=$(6) SLICE_SPEF=$(7) \
	  MACRO_LEFS="$(FLAT_LEFS)" MACRO_LIBS="$(FLAT_LIBS)" \
	  $(LAYOUT) timing/flat.tcl > $(1)/session.log 2>&1; echo $$? > $(1)/status; }

# $(call flat_scenes,OUT,TOP,TOP_SPEF), every mode and corner in turn
flat_scenes = for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	$(call flat_run,$(1)/$${mode}_$$corner,$$mode,$$corner,$(2),$(3),$(FLAT_SLICE),$(FLAT_SLICE_SPEF)); done; done

# ------------------------------------------------------------
# Flat timing of the final netlists
# ------------------------------------------------------------
flat-timing: THREADS = $(FLAT_THREADS)
flat-timing: timing/flat.tcl timing/judge.py
	@$(call flat_scenes,$(FLAT_OUT),$(FLAT_TOP),$(FLAT_TOP_SPEF))
	$(FLAT_JUDGE) --out $(FLAT_OUT) --scenes "$(FLAT_SCENES)" \
	    --input top=$(FLAT_TOP) --input top_spef=$(FLAT_TOP_SPEF) \
	    --input slice=$(FLAT_SLICE) --input slice_spef=$(FLAT_SLICE_SPEF)

# ------------------------------------------------------------
# Development run on the top's clock-tree database
# ------------------------------------------------------------
# Before the top is routed, its netlist and placement estimates come from the clock tree stage.
# The report is marked as such, and this target never stands in for flat-timing.
FLAT_ESTIMATE_DB ?= $(BUILD)/ec_top/cts.odb
FLAT_ESTIMATED   := $(FLAT_OUT)/estimated

flat-timing-estimated: THREADS = $(FLAT_THREADS)
flat-timing-estimated: timing/flat.tcl timing/judge.py timing/estimate.tcl
	rm -rf $(FLAT_ESTIMATED) && mkdir -p $(FLAT_ESTIMATED)
	LEVEL=ec_top OUT=$(FLAT_ESTIMATED) THREADS=$(FLAT_THREADS) FLOW_HOME=$(FLOW_HOME) \
	 DATABASE=$(FLAT_ESTIMATE_DB) SDC=$(SDC_ec_top) \
	 MACRO_LEFS="$(MACRO_LEFS_ec_top)" MACRO_LIBS="$(MACRO_LIBS_ec_top)" \
	 $(LAYOUT) timing/estimate.tcl > $(FLAT_ESTIMATED)/estimate.log 2>&1 || { tail -20 $(FLAT_ESTIMATED)/estimate.log; false; }
	@$(call flat_scenes,$(FLAT_OUT),$(FLAT_ESTIMATED)/ec_top.v,$(FLAT_ESTIMATED)/ec_top.spef)
	$(FLAT_JUDGE) --out $(FLAT_OUT) --scenes "$(FLAT_SCENES)" --estimated \
	    --input top=$(FLAT_ESTIMATE_DB) --input top_spef=$(FLAT_ESTIMATED)/ec_top.spef \
	    --input slice=$(FLAT_SLICE) --input slice_spef=$(FLAT_SLICE_SPEF)

# ------------------------------------------------------------
# Self-test
# ------------------------------------------------------------
# Bad inputs, each of which the check must refuse for its own reason: an insertion window narrowed
# to 1 ps, a slice netlist whose first clock pin is left open, and the functional session's arrival
# list with one sink moved to 700 ps or left unparsed. The top netlist is the final one where it
# exists, else the development one.
FLAT_TEST       := $(FLAT_OUT)/selftest
FLAT_TEST_TOP   := $(if $(wildcard $(FLAT_TOP_SPEF)),$(FLAT_TOP),$(FLAT_ESTIMATED)/ec_top.v)
FLAT_TEST_SPEF  := $(if $(wildcard $(FLAT_TOP_SPEF)),$(FLAT_TOP_SPEF),$(FLAT_ESTIMATED)/ec_top.spef)
FLAT_TEST_FLAG  := $(if $(wildcard $(FLAT_TOP_SPEF)),,--estimated)

# $(call flat_arrivals,CASE,VALUE): the window case's session, with the first sink's arrivals
# without derates set to VALUE
flat_arrivals = rm -rf $(FLAT_TEST)/$(1) && mkdir -p $(FLAT_TEST)/$(1) && \
	cp -r $(FLAT_TEST)/window/func_ss $(FLAT_TEST)/$(1)/ && \
	awk -F'\t' -v OFS='\t' 'NR == 2 { $$4 = "$(2)"; $$5 = "$(2)" } { print }' \
	    $(FLAT_TEST)/window/func_ss/insertion.tsv > $(FLAT_TEST)/$(1)/func_ss/insertion.tsv

flat-timing-selftest: THREADS = $(FLAT_THREADS)
flat-timing-selftest: timing/flat.tcl timing/judge.py
	@mkdir -p $(FLAT_TEST)
	@$(call flat_run,$(FLAT_TEST)/window/func_ss,func,ss,$(FLAT_TEST_TOP),$(FLAT_TEST_SPEF),$(FLAT_SLICE),$(FLAT_SLICE_SPEF))
	@if $(FLAT_JUDGE) --out $(FLAT_TEST)/window --scenes func_ss $(FLAT_TEST_FLAG) --window 600 601 \
	    > $(FLAT_TEST)/window.out 2>&1; then \
	    echo "selftest: a 1 ps window was passed"; false; fi
	@grep -q "^miss: insertion .* outside the window 600 to 601 ps" $(FLAT_TEST)/window.out || \
	    { echo "selftest: the narrowed window was not refused for its insertion"; cat $(FLAT_TEST)/window.out; false; }
	@sed '0,/\.CLK([^)]*)/s//.CLK()/' $(FLAT_SLICE) > $(FLAT_TEST)/open_clock.v
	@cmp -s $(FLAT_SLICE) $(FLAT_TEST)/open_clock.v && { echo "selftest: no clock pin found to open"; false; } || true
	@$(call flat_run,$(FLAT_TEST)/open_clock/func_ss,func,ss,$(FLAT_TEST_TOP),$(FLAT_TEST_SPEF),$(FLAT_TEST)/open_clock.v,$(FLAT_SLICE_SPEF))
	@if $(FLAT_JUDGE) --out $(FLAT_TEST)/open_clock --scenes func_ss $(FLAT_TEST_FLAG) \
	    > $(FLAT_TEST)/open_clock.out 2>&1; then \
	    echo "selftest: an open clock pin was passed"; false; fi
	@grep -q "^cannot run: .*unclocked" $(FLAT_TEST)/open_clock.out || \
	    { echo "selftest: the open clock pin was not refused as unclocked"; cat $(FLAT_TEST)/open_clock.out; false; }
	@$(call flat_arrivals,late_sink,700.000)
	@if $(FLAT_JUDGE) --out $(FLAT_TEST)/late_sink --scenes func_ss $(FLAT_TEST_FLAG) \
	    > $(FLAT_TEST)/late_sink.out 2>&1; then \
	    echo "selftest: a sink at 700 ps was passed"; false; fi
	@grep -q "^miss: insertion func_ss: .* to 700.0 ps, outside the window 520 to 640 ps" $(FLAT_TEST)/late_sink.out || \
	    { echo "selftest: the sink at 700 ps was not refused for the window"; cat $(FLAT_TEST)/late_sink.out; false; }
	@$(call flat_arrivals,unparsed,n/a)
	@if $(FLAT_JUDGE) --out $(FLAT_TEST)/unparsed --scenes func_ss $(FLAT_TEST_FLAG) \
	    > $(FLAT_TEST)/unparsed.out 2>&1; then \
	    echo "selftest: an unparsed arrival was passed"; false; fi
	@grep -q "^cannot run: func_ss: insertion or forwarded clock section unreadable" $(FLAT_TEST)/unparsed.out || \
	    { echo "selftest: the unparsed arrival was not refused"; cat $(FLAT_TEST)/unparsed.out; false; }
	@echo "selftest: every bad input refused"
	@grep "^miss: insertion\|^cannot run" $(FLAT_TEST)/window.out $(FLAT_TEST)/open_clock.out \
	    $(FLAT_TEST)/late_sink.out $(FLAT_TEST)/unparsed.out

.PHONY: flat-timing flat-timing-estimated flat-timing-selftest
