# Testbench runs in Poppy, four-state, with the files and runs that tb/bench.mk takes from design.json

ifndef BENCH_RUNS
include tb/bench.mk
endif

SIM_DIR     ?= build/bench-sim
SIM_THREADS ?= 2
SIM_SEED    ?= 1

SIM_OPTIONS = --top $(BENCH_TOP) --timescale 1ns/1ps +define+FUNCTIONAL \
              --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --cache $(SIM_DIR)/cache --seed $(SIM_SEED)

# The resets run starts the design from random register values, the others from unknown ones.
sim_start = $(if $(filter resets,$(1)),--two-state=random:$(SIM_SEED) --two-state-module $(DESIGN_TOP))

DESIGN_TOP := $(call design_list,[d["top"]])

.PHONY: bench-sim $(addprefix bench-sim-,$(BENCH_RUNS))

$(addprefix bench-sim-,$(BENCH_RUNS)): bench-sim-%:
	$(call bench_judged_run,$*,poppy sim $(SRAM_MODELS) $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) $(SIM_OPTIONS) $(call sim_start,$*) +test=$* +period_ns=$(BENCH_PERIOD),$(SIM_DIR)/$*.log)

bench-sim:
	$(call bench_summary,bench-sim-)
