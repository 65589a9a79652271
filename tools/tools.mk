# ============================================================
# tools.mk   Command lines of synthesis, layout and pictures
# ============================================================

# ------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------
SYNTHESIS       = gatesyn tools/synth.tcl
SYNTH_EFFORT   ?= medium

# Narrow cells crowd M1 pins. Scan flops, clock gates and latches come from the flow or the RTL's
# wrappers, and DFFHQx4 has no scan twin, so synthesis maps every flop to DFFHQN.
SYNTH_DONT_USE  = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQ*

# ------------------------------------------------------------
# Layout (laypnr), one session a stage
# ------------------------------------------------------------
LAYOUT          = laypnr -no_splash -threads $(THREADS) -exit

# Reports and repairs that only this tool gives, sourced by the flow's stages
LAYOUT_HOOKS    = REPORT_HOOK=tools/hooks/report.tcl ROUTABILITY_HOOK=tools/hooks/routability.tcl \
                  CLOCK_HOOK=tools/hooks/clock_tree.tcl

# ------------------------------------------------------------
# Pictures (OpenROAD, no display)
# ------------------------------------------------------------
PICTURE         = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

# ------------------------------------------------------------
# Simulation (poppy), four-state
# ------------------------------------------------------------
# $(call SIM_RUN,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_RUN = poppy sim --threads 4 --build-threads 4 -f $(1) --top $(2) --seed $(3) $(4)

# Gate-level netlists on two threads, without the cells' timing
# $(call SIM_RUN_GATES,FILE_LIST,TOP,SEED,PLUSARGS)
SIM_RUN_GATES = poppy sim --threads 2 --build-threads 2 -nospecify -f $(1) --top $(2) --seed $(3) $(4)
