# Testbench runs in Verilator, with the design and bench files of design.json

BENCH_DIR     ?= build/bench
BENCH_THREADS ?= 2
BENCH_PERIOD  ?= 8.333
BENCH_SEED    ?= 1

SRAM_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS  = $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
               $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# the clock gate model stands in for the kit cell outside sign-off
CELL_MODELS = tb/sg13g2_slgcp_1.v

design_list   = $(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')
DESIGN_FILES := $(call design_list,d["files"])
BENCH_FILES  := $(call design_list,d["bench"]["files"])
BENCH_TOP    := $(call design_list,[d["bench"]["top"]])
BENCH_RUNS   := $(call design_list,[p.split("=")[1] for p in d["bench"]["plusargs"]])

BENCH_BINARY = $(BENCH_DIR)/obj/V$(BENCH_TOP)

$(BENCH_BINARY): design.json $(DESIGN_FILES) $(BENCH_FILES) $(CELL_MODELS)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    -j $(BENCH_THREADS) -O3 --x-assign unique --x-initial unique \
	    +define+FUNCTIONAL --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj \
	    $(SRAM_MODELS) $(CELL_MODELS) $(DESIGN_FILES) $(BENCH_FILES) \
	    > $(BENCH_DIR)/build.log 2>&1 || (tail -40 $(BENCH_DIR)/build.log; exit 1)

# Runs command $(2) as run $(1) with its log in $(3), and prints the verdict, which is
# the last BENCH line of the log.
define bench_judged_run
	@mkdir -p $(dir $(3)); \
	start=$$(date +%s%N); \
	$(2) > $(3) 2>&1; \
	status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", ($$(date +%s%N) - $$start) / 1e9 }"); \
	if [ $$status -eq 0 ] && [ "$$(grep '^BENCH ' $(3) | tail -1)" = "BENCH PASS" ]; then \
	    printf '%-10s pass  %5s s\n' $(1) $$seconds; \
	else \
	    printf '%-10s FAIL  %5s s  (%s)\n' $(1) $$seconds $(3); \
	    grep -m5 'ERROR' $(3); \
	    exit 1; \
	fi
endef

# Makes target $(1)RUN for every run and prints the summary line.
define bench_summary
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)$$run; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS))

bench-build: $(BENCH_BINARY)

# every run starts from random register and memory contents
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(BENCH_BINARY)
	$(call bench_judged_run,$*,$(BENCH_BINARY) +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) +test=$* +period_ns=$(BENCH_PERIOD),$(BENCH_DIR)/$*.log)

bench: $(BENCH_BINARY)
	$(call bench_summary,bench-)
