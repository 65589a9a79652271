# ============================================================
# Makefile   Doldrums-EC build from RTL to layout, by level
# ============================================================
# Targets are STAGE-LEVEL (synth-ec_slice, place-ec_top, ...) or STAGE for both levels.
# A stage reruns only when the content of one of its inputs changes.

include tools/tools.mk

SHELL     := /bin/bash
BUILD     := build
THREADS   ?= 8
PLATFORM  := $(FLOW_HOME)/platforms/asap7
LEVELS    := ec_slice ec_top
STAGES    := synth floorplan place cts route eco finish

RTL       ?= $(sort $(wildcard rtl/*.sv))
PLL_VIEWS ?= views/ec_pll
CORNERS   := ss ff tt

# ------------------------------------------------------------
# Levels
# ------------------------------------------------------------
TOP_ec_slice        := ec_slice
RTL_ec_slice        ?= $(RTL)
SDC_ec_slice        ?= constraints/ec_slice.func.sdc
VIEWS_SDC_ec_slice  ?= constraints/ec_slice.views.sdc
BOXES_ec_slice      :=
MACRO_LEFS_ec_slice := $(PLATFORM)/lef/fakeram7_64x256.lef $(PLATFORM)/lef/fakeram_256x64.lef
MACRO_LIBS_ec_slice := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib

SLICE_VIEWS         := $(BUILD)/ec_slice/views/ec_slice.lef $(foreach c,$(CORNERS),$(BUILD)/ec_slice/views/ec_slice_$(c).lib)

TOP_ec_top          := ec_top
RTL_ec_top          ?= $(RTL)
SDC_ec_top          ?= constraints/ec_top.func.sdc
VIEWS_SDC_ec_top    ?= constraints/ec_top.views.sdc
# The top's clock tree stage reads the slice's insertion and sources procedures from its own
# folder, and its eco stage reads the shift constraints.
CTS_INPUTS_ec_top   := $(BUILD)/ec_slice/finish_insertion.rpt flow/ec_top/clock_ports.tcl
ECO_INPUTS_ec_top   := constraints/ec_top.shift.sdc
BOXES_ec_top        := ec_slice ec_pll
MACRO_LEFS_ec_top   := $(PLATFORM)/lef/fakeram7_64x256.lef $(PLL_VIEWS)/ec_pll.lef $(BUILD)/ec_slice/views/ec_slice.lef
MACRO_LIBS_ec_top   := $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(PLL_VIEWS)/ec_pll_%CORNER%.lib \
                       $(BUILD)/ec_slice/views/ec_slice_%CORNER%.lib

# Synthesis reads the slow views of the macros
synth_libs = $(subst %CORNER%,ss,$(MACRO_LIBS_$(1)))

# ------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------
# A stamp holds the sums of a stage's inputs and is rewritten only when they change, so that
# make compares content, not dates.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = $(filter-out flow/common/image.tcl,$(wildcard flow/common/*.tcl)) flow/$*/settings.tcl

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
$(BUILD)/%/synth.inputs: FORCE
	$(call stamp,$(RTL_$*) $(SDC_$*) tools/synth.tcl tools/tools.mk $(call synth_libs,$*))

$(BUILD)/%/synth/synth.v: $(BUILD)/%/synth.inputs
	@mkdir -p $(@D)
	@echo "synthesis of $*"
	@SYNTH_TOP=$(TOP_$*) SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	 PLATFORM_DIR=$(PLATFORM) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	 SYNTH_MACRO_LIBS="$(call synth_libs,$*)" SYNTH_MACRO_LEFS="$(MACRO_LEFS_$*)" \
	 SYNTH_BLACKBOXES="$(BOXES_$*)" SYNTH_INCLUDE=$(dir $(firstword $(RTL_$*))) \
	 SYNTH_FILES="$(RTL_$*)" SYNTH_SDC=$(SDC_$*) SYNTH_SDC_DIR=/opt/signoff \
	 $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; false; }
	@grep -h "cells\|registers\|worst slack" $(@D)/results.rpt

# ------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------
layout_env = LEVEL=$* OUT=$(BUILD)/$* THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_HOOKS) \
	NETLIST=$(BUILD)/$*/synth/synth.v SDC=$(SDC_$*) \
	MACRO_LEFS="$(MACRO_LEFS_$*)" MACRO_LIBS="$(MACRO_LIBS_$*)"

define run_stage
	@echo "$(1) of $*"
	@$(layout_env) $(LAYOUT) flow/$(1).tcl > $(BUILD)/$*/$(1).log 2>&1 || { tail -30 $(BUILD)/$*/$(1).log; false; }
endef

$(BUILD)/%/floorplan.inputs: $(BUILD)/%/synth/synth.v FORCE
	$(call stamp,$< $(SDC_$*) flow/floorplan.tcl $(FLOW_COMMON) $(wildcard flow/$*/*.tcl) $(MACRO_LEFS_$*))

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.inputs
	$(call run_stage,floorplan)

$(BUILD)/%/place.inputs: $(BUILD)/%/floorplan.odb FORCE
	$(call stamp,$< flow/place.tcl $(FLOW_COMMON) $(PLACE_INPUTS_$*))

$(BUILD)/%/place.odb: $(BUILD)/%/place.inputs
	$(call run_stage,place)

$(BUILD)/%/cts.inputs: $(BUILD)/%/place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(FLOW_COMMON) $(CTS_INPUTS_$*))

$(BUILD)/%/cts.odb: $(BUILD)/%/cts.inputs
	$(call run_stage,cts)

$(BUILD)/%/route.inputs: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(FLOW_COMMON))

$(BUILD)/%/route.odb: $(BUILD)/%/route.inputs
	$(call run_stage,route)

$(BUILD)/%/eco.inputs: $(BUILD)/%/route.odb FORCE
	$(call stamp,$< flow/eco.tcl $(FLOW_COMMON) $(ECO_INPUTS_$*))

$(BUILD)/%/eco.odb: $(BUILD)/%/eco.inputs
	$(call run_stage,eco)

$(BUILD)/%/finish.inputs: $(BUILD)/%/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl $(FLOW_COMMON))

$(BUILD)/%/finish.odb: $(BUILD)/%/finish.inputs
	$(call run_stage,finish)


.SECONDEXPANSION:

# ------------------------------------------------------------
# Hand-off files
# ------------------------------------------------------------
# Sign-off reads final.def, final.gds and the synthesized netlist beside them.
CELL_GDS = $(wildcard $(PLATFORM)/gds/asap7sc7p5t_28_*_220121a.gds)

$(BUILD)/%/final.def: $(BUILD)/%/finish.odb
	@cp $(BUILD)/$*/finish.def $@

# The top takes the slice's drawing from the slice's GDS. The SRAMs and the PLL are black boxes with
# no drawing of their own, so their cells stay empty.
GDS_BLOCKS_ec_top := $(BUILD)/ec_slice/final.gds

$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/gds_merge.py $$(GDS_BLOCKS_$$*)
	@$(PYTHON_EXE) scripts/gds_merge.py --def $< --top $(TOP_$*) --lyt $(PLATFORM)/KLayout/asap7.lyt \
	    $(addprefix --lef ,$(CHECK_LEFS) $(MACRO_LEFS_$*)) $(addprefix --gds ,$(CELL_GDS) $(GDS_BLOCKS_$*)) \
	    --allow-empty 'fakeram.*|ec_pll' --out $@ > $(BUILD)/$*/final_gds.log 2>&1 || { tail -20 $(BUILD)/$*/final_gds.log; false; }

$(BUILD)/%/synth.v: $(BUILD)/%/synth/synth.v
	@cp $< $@

# ------------------------------------------------------------
# Pictures and floorplan checks
# ------------------------------------------------------------
$(BUILD)/%.png: $(BUILD)/%.odb flow/common/image.tcl
	@MACRO_LEFS="$(MACRO_LEFS_$(firstword $(subst /, ,$*)))" IMAGE_DEF=$(BUILD)/$*.def IMAGE_PNG=$@ \
	 IMAGE_RESOLUTION=0.25 FLOW_HOME=$(FLOW_HOME) \
	 $(PICTURE) flow/common/image.tcl > $(BUILD)/$*_image.log 2>&1 || { tail -20 $(BUILD)/$*_image.log; false; }

$(BUILD)/%/place_congestion.png: $(BUILD)/%/place.odb scripts/congestion_map.py
	@python3 scripts/congestion_map.py --def $(BUILD)/$*/place.def --crowded $(BUILD)/$*/place_crowded.rpt \
	    $(addprefix --lef ,$(MACRO_LEFS_$*)) --png $@

# The slice is held to its placed figures; the top's starting utilization comes from the
# floorplans of both levels.
CHECK_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(wildcard $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef)
CHECK_ARGS_ec_slice = --metrics $(BUILD)/ec_slice/place.metrics
CHECK_ARGS_ec_top   = --metrics $(BUILD)/ec_top/floorplan.metrics --slice-metrics $(BUILD)/ec_slice/floorplan.metrics

define check_rule
check-$(1): $(BUILD)/$(1)/place.odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place.def $$(CHECK_ARGS_$(1)) --pending signoff/pending \
	    $$(addprefix --lef ,$$(CHECK_LEFS) $$(MACRO_LEFS_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call check_rule,$(level))))

# ------------------------------------------------------------
# Abstract and timing views
# ------------------------------------------------------------
# One session for each corner, so that each view carries its own corner's delays. The slow session
# also writes the abstract. The slice's views serve the top; the top's are hand-off views.
VIEW_STAGE ?= finish

# The top's abstract carries its supply pins on the M9 straps, where the bumps land.
SUPPLY_PINS_ec_slice :=
SUPPLY_PINS_ec_top   := M9 VDD POWER VSS GROUND VDD_PLL POWER VSS_PLL GROUND

# With HANDOFF_BUILT=1 the views are written from the database as it stands, without walking the
# layout stages before it (a build folder that the flow filled from another checkout).
view_database = $(if $(filter 1,$(HANDOFF_BUILT)),,$(BUILD)/$(1)/$(VIEW_STAGE).odb)

define views_rule
$$(BUILD)/$(1)/views/$(1)_%.lib: $$(call view_database,$(1)) flow/views.tcl flow/supply_pins.tcl $$(VIEWS_SDC_$(1))
	@mkdir -p $$(@D)
	@echo "views of $(1) at $$*"
	@LEVEL=$(1) OUT=$$(BUILD)/$(1) THREADS=$$(THREADS) FLOW_HOME=$$(FLOW_HOME) CORNER=$$* \
	 VIEW_STAGE=$$(VIEW_STAGE) SDC=$$(VIEWS_SDC_$(1)) SUPPLY_PINS="$$(SUPPLY_PINS_$(1))" \
	 MACRO_LEFS="$$(MACRO_LEFS_$(1))" MACRO_LIBS="$$(MACRO_LIBS_$(1))" \
	 $$(LAYOUT) flow/views.tcl > $$(@D)/views_$$*.log 2>&1 || { tail -30 $$(@D)/views_$$*.log; false; }

$$(BUILD)/$(1)/views/$(1).lef: $$(BUILD)/$(1)/views/$(1)_ss.lib
	@test -f $$@

views-$(1): $$(BUILD)/$(1)/views/$(1).lef $$(foreach c,$$(CORNERS),$$(BUILD)/$(1)/views/$(1)_$$(c).lib)
endef
$(foreach level,$(LEVELS),$(eval $(call views_rule,$(level))))

$(BUILD)/ec_top/synth.inputs: $(SLICE_VIEWS)

# ------------------------------------------------------------
# Targets by stage and level
# ------------------------------------------------------------
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/synth.v))
$(foreach stage,floorplan place cts route eco finish,$(foreach level,$(LEVELS),\
	$(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage).odb $(BUILD)/$(level)/$(stage).png)))
$(foreach level,$(LEVELS),$(eval finish-$(level): $(BUILD)/$(level)/final.gds $(BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval place-$(level): $(BUILD)/$(level)/place_congestion.png))
$(foreach stage,$(STAGES),$(eval $(stage): $(addprefix $(stage)-,$(LEVELS))))
check: $(addprefix check-,$(LEVELS))

.PHONY: $(STAGES) check $(addprefix views-,$(LEVELS)) $(foreach s,$(STAGES),$(addprefix $(s)-,$(LEVELS))) $(addprefix check-,$(LEVELS))
.SECONDARY:

# ------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------
# Every view of both levels, the PLL's views, the slices' port budgets and the flat timing report
# in one folder, with the checks of the views (handoff.mk). The flat timing rules come first, since
# the hand-off rules name their netlists and parasitics as prerequisites.
include timing/timing.mk
include handoff.mk

# ------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------
# Every level from this checkout to GDS, the sign-off command on each level, one at a time, and the
# project's own checks. Every step runs; the target fails at the end if one of them failed.
SIGNOFF_OUT := $(BUILD)/signoff
OWN_CHECKS  ?= check flat-timing scan-ec_slice scan-ec_top pll-supply check-final-ec_top xcheck check-credit-loop

signoff: finish-ec_slice views-ec_slice finish-ec_top
	@failed=""; \
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --out $(SIGNOFF_OUT)/$$level || failed="$$failed $$level"; \
	done; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and own check passed"

.PHONY: signoff

# ------------------------------------------------------------
# Other targets
# ------------------------------------------------------------
# make model runs the protocol models; its rules live beside them.
include formal/model.mk

clean-%:
	rm -rf $(BUILD)/$*

# Unit benches, four-state reset check and the checks of every landing
include tests/unit/datapath.mk
include tests/unit/slice.mk
include tests/review/review.mk
include tb/bench.mk
include tests/xcheck/xcheck.mk
include tools/eqcheck.mk
include ci.mk
include tests/credit/credit.mk
include scripts/power.mk
include tests/scan/scan.mk
