# Hamadan-FDE build

LANES ?= 2
BUILD := build
PYTHON_EXE ?= python3

SYNTH_DIR := $(BUILD)/synth
FLOORPLAN_DIR := $(BUILD)/floorplan
PDN_DIR := $(BUILD)/pdn
PLACE_DIR := $(BUILD)/place
CTS_DIR := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
ECO_DIR := $(BUILD)/eco
FINISH_DIR := $(BUILD)/finish
EARLY_DIR := $(BUILD)/signoff_early

NETLIST := $(SYNTH_DIR)/hamadan_fde.v
FLOORPLAN_DB := $(FLOORPLAN_DIR)/floorplan.odb
PDN_DB := $(PDN_DIR)/pdn.odb
PLACE_DB := $(PLACE_DIR)/place.odb
PLACE_DEF := $(PLACE_DIR)/place.def
CTS_DB := $(CTS_DIR)/cts.odb
ROUTE_DB := $(ROUTE_DIR)/route.odb
ECO_DB := $(ECO_DIR)/eco.odb
FINAL_DB := $(FINISH_DIR)/final.odb
FINAL_DEF := $(FINISH_DIR)/final.def
FINAL_GDS := $(FINISH_DIR)/hamadan_fde.gds

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON = flow/settings.tcl constraints/func.sdc tools/flow.mk $(LAYOUT_HOOKS)

.PHONY: all check signoff power-sources synth floorplan pdn place cts route eco finish gds early picture check-floorplan check-floorplan-damaged FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

include tools/flow.mk
-include tb/bench.mk
-include tools/sim.mk
include tools/checks.mk
include tools/eqcheck.mk

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
finish: $(FINAL_DB)
gds: $(FINAL_GDS)

# A stage is redone when the content of its inputs changes, not their dates. Its
# inputs.sha256 holds the sums of its files and settings, and is rewritten only when
# they differ from the last run.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; echo '$3'; } > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; fi
endef

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,$(RTL) tools/synth.tcl constraints/func.sdc tools/flow.mk,LANES=$(LANES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(SYNTHESIS) tools/synth.tcl $(LANES) $(SYNTH_DIR) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; false; }

$(FLOORPLAN_DIR)/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON))

$(FLOORPLAN_DB): $(FLOORPLAN_DIR)/inputs.sha256
	NETLIST=$(NETLIST) OUT_DIR=$(FLOORPLAN_DIR) $(LAYOUT) flow/floorplan.tcl > $(FLOORPLAN_DIR)/floorplan.log 2>&1 \
	    || { tail -20 $(FLOORPLAN_DIR)/floorplan.log; false; }

$(PDN_DIR)/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$@,$(FLOORPLAN_DB) flow/pdn.tcl $(FLOW_COMMON))

$(PDN_DB): $(PDN_DIR)/inputs.sha256
	IN_DB=$(FLOORPLAN_DB) OUT_DIR=$(PDN_DIR) $(LAYOUT) flow/pdn.tcl > $(PDN_DIR)/pdn.log 2>&1 \
	    || { tail -20 $(PDN_DIR)/pdn.log; false; }

$(PLACE_DIR)/inputs.sha256: $(PDN_DB) FORCE
	$(call stamp,$@,$(PDN_DB) flow/place.tcl flow/scan_stitch.tcl flow/buffer_trees.tcl $(FLOW_COMMON))

$(PLACE_DB) $(PLACE_DEF) &: $(PLACE_DIR)/inputs.sha256
	IN_DB=$(PDN_DB) OUT_DIR=$(PLACE_DIR) $(LAYOUT) flow/place.tcl > $(PLACE_DIR)/place.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/place.log; false; }

$(CTS_DIR)/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$@,$(PLACE_DB) flow/cts.tcl $(FLOW_COMMON))

$(CTS_DB): $(CTS_DIR)/inputs.sha256
	IN_DB=$(PLACE_DB) OUT_DIR=$(CTS_DIR) $(LAYOUT) flow/cts.tcl > $(CTS_DIR)/cts.log 2>&1 \
	    || { tail -20 $(CTS_DIR)/cts.log; false; }

$(ROUTE_DIR)/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$@,$(CTS_DB) flow/route.tcl $(FLOW_COMMON))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	IN_DB=$(CTS_DB) OUT_DIR=$(ROUTE_DIR) $(LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/route.log; false; }

# the last hold misses, mended on the routed database
$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$@,$(ROUTE_DB) flow/eco.tcl $(FLOW_COMMON))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	IN_DB=$(ROUTE_DB) OUT_DIR=$(ECO_DIR) $(LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco.log; false; }

$(FINISH_DIR)/inputs.sha256: $(ECO_DB) FORCE
	$(call stamp,$@,$(ECO_DB) flow/finish.tcl $(FLOW_COMMON))

$(FINAL_DB) $(FINAL_DEF) &: $(FINISH_DIR)/inputs.sha256
	IN_DB=$(ECO_DB) OUT_DIR=$(FINISH_DIR) $(LAYOUT) flow/finish.tcl > $(FINISH_DIR)/finish.log 2>&1 \
	    || { tail -20 $(FINISH_DIR)/finish.log; false; }

# the routed DEF streamed with the cells' and the SRAMs' own layouts
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FINAL_DEF) $@ > $(FINISH_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINISH_DIR)/gds.log; false; }

# supply feed points of the IR drop analysis, from the routed straps
power-sources: $(FINAL_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(FINAL_DEF) signoff/hamadan_fde.power.toml

# constraints and placement against the sign-off limits, before routing
early: $(PLACE_DEF)
	signoff run signoff/hamadan_fde.toml --early $(PLACE_DEF) --out $(EARLY_DIR)

# Floorplan and scan rules on the finished design, whose clock trees and repair buffers
# count towards utilization, and once on a damaged copy that must fail. The damaged copy
# turns a macro and is held to a utilization window that it cannot meet.
check-floorplan: $(FINAL_DEF)
	python3 scripts/check_floorplan.py $(FINAL_DEF)

check-floorplan-damaged: $(FINAL_DEF)
	sed -E '/^ +- u_ring0\.u_macro /s/\) (N|FS) ;/) E ;/' $(FINAL_DEF) > $(BUILD)/damaged.def
	if python3 scripts/check_floorplan.py --min-utilization 90 $(BUILD)/damaged.def > $(BUILD)/damaged.log; then \
	    echo "the damaged layout passed the floorplan check"; false; fi
	grep 'u_ring0.u_macro is placed E' $(BUILD)/damaged.log
	grep -E 'utilization [0-9.]+% is below 90.0%' $(BUILD)/damaged.log

# layout picture of the placed design
picture: $(PLACE_DIR)/place.png

$(PLACE_DIR)/place.png: $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) IMAGE=$@ openroad -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log; false; }

# every check that CI runs, with the misses that signoff/pending lists
check:
	scripts/check_all.sh

# the whole sign-off of the routed block and the project's own checks beside it
signoff: gds power-sources
	signoff run signoff/hamadan_fde.toml --out $(BUILD)/signoff_full
	$(MAKE) scan-shift xcheck-rtl xcheck-netlist clock-report eqcheck

FORCE:
