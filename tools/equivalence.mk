# Equivalence of the flow's netlists with the RTL

EQ_DIR      ?= build/checks/eq
EQ_THREADS  ?= 4
EQ_BUDGET_S ?= 3600

EQ_SYNTH_NETLIST  ?= build/synth/hamadan_fde.v
EQ_LAYOUT_NETLIST ?= $(firstword $(wildcard build/finish/final.v) build/place/place.v)
EQ_HINTS          ?= build/synth/stages

EQ_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
EQ_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
          $(EQ_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
          $(EQ_KIT)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

EQ_REFERENCE = $(EQ_DIR)/ref/ref.v

.PHONY: equivalence equivalence-synth equivalence-layout equivalence-layout-broken

equivalence: equivalence-synth equivalence-layout

# The scan outputs are left out of both designs, because the RTL ties them low and the
# layout stitches the chains onto them.
$(EQ_REFERENCE): $(RTL) tools/equivalence.mk
	@mkdir -p $(dir $@)
	gatesyn ref --top hamadan_fde $(addprefix --lib ,$(EQ_LIBS)) -G LANES=$(LANES) --remove-port scan_out \
	    --findings $(dir $@)findings.txt -o $@ $(RTL) > $(dir $@)ref.log 2>&1 || { tail -20 $(dir $@)ref.log; false; }

# $(1) run name, $(2) netlist, $(3) golden. Only exit 0 is a proof: 1 is a difference,
# 2 no answer.
define eq_run
	python3 tools/eqcheck_job.py --netlist $(2) $(3) \
	    --work $(EQ_DIR)/$(1) $(addprefix --lib ,$(EQ_LIBS)) --clock clk_dsp --clock hclk \
	    --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
	    --threads $(EQ_THREADS) --budget $(EQ_BUDGET_S) > /dev/null
	@cd $$(realpath $(EQ_DIR)/$(1)) && start=$$(date +%s); \
	eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	echo "equivalence $(1): exit $$status in $$(( $$(date +%s) - start )) s"; \
	grep -m1 'Verdict' run.log; exit $$status
endef

equivalence-synth: $(EQ_REFERENCE)
	$(call eq_run,synth,$(EQ_SYNTH_NETLIST),--reference $(EQ_REFERENCE) --hints $(EQ_HINTS))

# The layout netlist is proved equal to the synthesized one, register by register, and
# equivalence-synth proves that one equal to the RTL. Proved against the RTL directly, the
# cones that repair rebuilt in u_bin stayed undecided after an hour.
equivalence-layout:
	$(call eq_run,layout,$(EQ_LAYOUT_NETLIST),--golden-netlist $(EQ_SYNTH_NETLIST))

# The first NAND of the layout netlist turned into a NOR must end in a difference
# (exit 1), not in a proof or no answer.
equivalence-layout-broken:
	@mkdir -p $(EQ_DIR)/broken-input
	perl -pe '$$swapped += s/^(\s*)sg13g2_nand2_1 /$$1sg13g2_nor2_1 / unless $$swapped' \
	    $(EQ_LAYOUT_NETLIST) > $(EQ_DIR)/broken-input/net.v
	python3 tools/eqcheck_job.py --netlist $(EQ_DIR)/broken-input/net.v --golden-netlist $(EQ_SYNTH_NETLIST) \
	    --work $(EQ_DIR)/broken $(addprefix --lib ,$(EQ_LIBS)) --clock clk_dsp --clock hclk \
	    --constant scan_en=0 --constant test_mode=0 --remove-port scan_out \
	    --threads $(EQ_THREADS) --budget $(EQ_BUDGET_S) > /dev/null
	@cd $$(realpath $(EQ_DIR)/broken) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	grep -m1 'Verdict' run.log; \
	if [ $$status -ne 1 ]; then echo "equivalence of the broken layout netlist: exit $$status, not 1"; exit 1; fi
