# Tool command lines of the flow, included by the Makefile

THREADS := 8

# synthesis: tools/synth.tcl LANES OUT_DIR
SYNTHESIS = gatesyn --run-record $(SYNTH_DIR)/run.json

# layout stages: one script of flow/ each, in a fresh session
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
