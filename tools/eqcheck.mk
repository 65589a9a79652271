# ============================================================
# eqcheck.mk   Equivalence of each level's last netlist to RTL
# ============================================================
# EQCHECK_NETLIST=FILE checks another netlist of the level in place of the flow's last one.

# The include may come before the Makefile's first target, so the default goal is kept.
eqcheck_goal         := $(.DEFAULT_GOAL)

EQCHECK_RUN           = tools/eqcheck/run.sh
EQCHECK_THREADS      ?= $(THREADS)

# Scan outputs are tied off in the RTL and driven by the chains in the layout.
EQCHECK_PORTS         = scan_out

# Macro views whose cells the netlists hold; the slices are black boxes of the top.
EQCHECK_LIBS_ec_slice = $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
EQCHECK_LIBS_ec_top   = $(PLATFORM)/lib/NLDM/fakeram7_64x256.lib $(PLL_VIEWS)/ec_pll_ss.lib

# Box pins that the scan chains rewire
EQCHECK_OPEN_ec_slice =
EQCHECK_OPEN_ec_top   = ec_slice.scan_in

# Stage whose netlist the top's proof passes through. eqcheck gives no answer between the
# synthesized netlist and the top's netlists after the clock tree, which copies the clock gates.
EQCHECK_VIA_ec_slice  =
EQCHECK_VIA_ec_top    = place

eqcheck_args = --level $(1) --top $(TOP_$(1)) --build $(BUILD) --platform $(PLATFORM) \
	--threads $(EQCHECK_THREADS) --rtl "$(RTL_$(1))" --boxes "$(BOXES_$(1))" \
	--libs "$(EQCHECK_LIBS_$(1))" --ports "$(EQCHECK_PORTS)" --open "$(EQCHECK_OPEN_$(1))" \
	$(if $(EQCHECK_VIA_$(1)),--via $(EQCHECK_VIA_$(1))) $(if $(EQCHECK_NETLIST),--netlist $(EQCHECK_NETLIST))

eqcheck-ec_slice eqcheck-ec_top: eqcheck-%:
	@$(EQCHECK_RUN) $(call eqcheck_args,$*)

eqcheck-fault-ec_slice eqcheck-fault-ec_top: eqcheck-fault-%:
	@$(EQCHECK_RUN) $(call eqcheck_args,$*) --fault gate

eqcheck-fault-enable-ec_top: eqcheck-fault-enable-%:
	@$(EQCHECK_RUN) $(call eqcheck_args,$*) --fault enable

# Names without the tool's, for scripts and documents outside tools/
equiv-ec_slice: eqcheck-ec_slice
equiv-ec_top: eqcheck-ec_top
equiv-fault-ec_slice: eqcheck-fault-ec_slice
equiv-fault-ec_top: eqcheck-fault-ec_top
equiv-fault-enable-ec_top: eqcheck-fault-enable-ec_top

.PHONY: eqcheck-ec_slice eqcheck-ec_top eqcheck-fault-ec_slice eqcheck-fault-ec_top eqcheck-fault-enable-ec_top \
	equiv-ec_slice equiv-ec_top equiv-fault-ec_slice equiv-fault-ec_top equiv-fault-enable-ec_top

.DEFAULT_GOAL := $(eqcheck_goal)
