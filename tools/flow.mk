# Tool command lines of the flow, included by the Makefile

THREADS := 8

# synthesis: tools/synth.tcl LANES OUT_DIR
SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json

# layout stages: one script of flow/ each, in a fresh session; the scripts source the
# steps that need laypnr's own commands from tools/hooks
LAYOUT_HOOKS := $(sort $(wildcard tools/hooks/*.tcl))
LAYOUT = HOOKS=tools/hooks laypnr -threads $(THREADS) -no_splash -exit
