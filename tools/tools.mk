# Tool choice: the rest of the project calls these variables only

SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Synthesis of one level: $(call synth_run,LOG)
synth_run = $(SYNTH) --run-record $(dir $(1))run_record.json tools/synth.tcl > $(1) 2>&1

# Layout step: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR) -no_splash -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# Procs for the layout tool's own steps, which the layout scripts source
export LAYOUT_HOOKS := tools/layout_hooks.tcl
