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
FLOW_COMMON = flow/settings.tcl constraints/func.sdc constraints/func_eco125.sdc tools/flow.mk $(LAYOUT_HOOKS)

.PHONY: all check signoff power-sources synth floorplan pdn place cts route eco finish gds early picture check-floorplan check-floorplan-damaged route-report-damaged \
        listed-figures-test signoff-slack correlation eco125 eco125-equivalence eco125-signoff eco125-round eco125-row eco125-touched-damaged \
        eco125-period-binds signoff-125 eco125-signoff-full slack125 handoff handoff-120 handoff-125 handoff-read close close-status-test eco125-bench FORCE
.DELETE_ON_ERROR:

all: place check-floorplan

include tools/flow.mk
-include tb/bench.mk
-include tools/sim.mk
include tools/checks.mk
include tools/equivalence.mk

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
	$(call stamp,$@,$(CTS_DB) flow/route.tcl flow/route_reports.tcl flow/buffer_trees.tcl $(FLOW_COMMON))

$(ROUTE_DB): $(ROUTE_DIR)/inputs.sha256
	IN_DB=$(CTS_DB) OUT_DIR=$(ROUTE_DIR) $(LAYOUT) flow/route.tcl > $(ROUTE_DIR)/route.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/route.log; false; }

# the last hold misses, mended on the routed database
$(ECO_DIR)/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$@,$(ROUTE_DB) flow/eco.tcl flow/route_reports.tcl $(FLOW_COMMON))

$(ECO_DB): $(ECO_DIR)/inputs.sha256
	IN_DB=$(ROUTE_DB) OUT_DIR=$(ECO_DIR) $(LAYOUT) flow/eco.tcl > $(ECO_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/eco.log; false; }

$(FINISH_DIR)/inputs.sha256: $(ECO_DB) FORCE
	$(call stamp,$@,$(ECO_DB) flow/finish.tcl flow/route_reports.tcl $(FLOW_COMMON))

$(FINAL_DB) $(FINAL_DEF) &: $(FINISH_DIR)/inputs.sha256
	IN_DB=$(ECO_DB) OUT_DIR=$(FINISH_DIR) $(LAYOUT) flow/finish.tcl > $(FINISH_DIR)/finish.log 2>&1 \
	    || { tail -20 $(FINISH_DIR)/finish.log; false; }

# the routed DEF streamed with the cells' and the SRAMs' own layouts
$(FINAL_GDS): $(FINAL_DEF) scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $(FINAL_DEF) $@ > $(FINISH_DIR)/gds.log 2>&1 \
	    || { tail -20 $(FINISH_DIR)/gds.log; false; }

# Timing closure at 120 MHz. Sign-off's extraction weighs the long wires of the bin pass
# 12% heavier than the flow's own (runs/correlation.rst), so the finished design gets
# rounds of sizing timed on sign-off's SPEF: round N sizes on what sign-off's slack check
# extracted from round N-1, round 0 being the finished database. The closure may also
# resize registers, and give a tap one more delay stage where its registers miss setup
# as captures and have room as launches. Sign-off's slack and electrical checks run again on the last round,
# which is the 120 MHz database that sign-off, the project's checks, the hand-off and
# the 125 MHz stepping take. Round 2 of the trials on run W left 5 endpoints, so there
# are three rounds.
CLOSE_DIR := $(BUILD)/close
CLOSE_ROUNDS := 3
CLOSE_ROUND_LIMIT := 2000
CLOSE_PERIOD := 8.0
CLOSED_DIR := $(CLOSE_DIR)/round_$(CLOSE_ROUNDS)
CLOSED_DB := $(CLOSED_DIR)/final.odb
CLOSED_DEF := $(CLOSED_DIR)/final.def
CLOSED_NETLIST := $(CLOSED_DIR)/final.v
CLOSED_GDS := $(CLOSED_DIR)/hamadan_fde.gds
CLOSED_SIGNOFF := $(CLOSE_DIR)/signoff_$(CLOSE_ROUNDS)
SIGNOFF_CONFIG := signoff/hamadan_fde.toml signoff/hamadan_fde.design.toml signoff/hamadan_fde.limits.toml \
                  signoff/hamadan_fde.power.toml design.json constraints/func.sdc constraints/scan_shift.sdc

close_layout = $(if $(filter 0,$(1)),$(FINISH_DIR),$(CLOSE_DIR)/round_$(1))

# $(1) round whose layout sign-off extracts and times. A slack check that fails is the
# next round's work, so only a run that leaves no report or no SPEF stops make.
define close_signoff
$(CLOSE_DIR)/signoff_$(1).sha256: $(call close_layout,$(1))/final.def $(call close_layout,$(1))/hamadan_fde.gds FORCE
	$$(call stamp,$$@,$(call close_layout,$(1))/final.def $(SIGNOFF_CONFIG))

$(CLOSE_DIR)/signoff_$(1)/report.json: $(CLOSE_DIR)/signoff_$(1).sha256
	signoff run signoff/hamadan_fde.toml -D layout=$(call close_layout,$(1)) --only slack,electrical \
	    --out $(CLOSE_DIR)/signoff_$(1) > $(CLOSE_DIR)/signoff_$(1).log 2>&1 || true
	python3 scripts/close_status.py $(CLOSE_DIR)/signoff_$(1)
endef

# Every round of the closure balances the clock taps again on the routed wires
# (CLOSE_BALANCE=1, flow/timing_eco.tcl), which brought run AQ's skew to 0.553 ns from
# run AK's 0.657. Two options stay off (runs/close_ao.rst). CLOSE_RESET_REPEATERS=1 gives
# the reset tree's repeaters larger sizes in round 1, which took the crosstalk estimate's
# worst branch net in run AO from 0.67 to only 0.65 of the supply. The rounds named in
# CLOSE_RECOVER_ROUNDS give area back on paths with slack and size nothing for setup:
# with rounds 1 and 2 recovering (run AO) the sizing of the later rounds had its nets
# detoured by up to 267 um, and sign-off fell from +0.18 to -0.25 ns.
CLOSE_BALANCE ?= 1
CLOSE_RESET_REPEATERS ?= 0
CLOSE_RECOVER_ROUNDS ?=
close_options = BALANCE_TAPS=$(CLOSE_BALANCE) \
    RESET_REPEATERS=$(if $(filter 1,$(1)),$(CLOSE_RESET_REPEATERS),0) \
    RECOVER_AREA=$(if $(filter $(1),$(CLOSE_RECOVER_ROUNDS)),1,0)

# $(1) round, $(2) the round before
define close_round
$(CLOSE_DIR)/round_$(1)/inputs.sha256: $(CLOSE_DIR)/signoff_$(2)/report.json FORCE
	$$(call stamp,$$@,$(call close_layout,$(2))/final.odb $(CLOSE_DIR)/signoff_$(2).sha256 \
	    flow/timing_eco.tcl flow/signoff_session.tcl $(FLOW_COMMON),SIZE_REGISTERS=1 SKEW_TAPS=1 ROUND_LIMIT=$(CLOSE_ROUND_LIMIT) \
	    CLK_DSP_PERIOD=$(CLOSE_PERIOD) $(call close_options,$(1)))

$(CLOSE_DIR)/round_$(1)/final.odb $(CLOSE_DIR)/round_$(1)/final.def $(CLOSE_DIR)/round_$(1)/final.v &: \
        $(CLOSE_DIR)/round_$(1)/inputs.sha256
	IN_DB=$(call close_layout,$(2))/final.odb SPEF_DIR=$(CLOSE_DIR)/signoff_$(2)/parasitics \
	    OUT_DIR=$(CLOSE_DIR)/round_$(1) SIZE_REGISTERS=1 SKEW_TAPS=1 ROUND_LIMIT=$(CLOSE_ROUND_LIMIT) \
	    CLK_DSP_PERIOD=$(CLOSE_PERIOD) EXTRA_SDC=constraints/func_eco125.sdc $(call close_options,$(1)) \
	    $(LAYOUT) flow/timing_eco.tcl > $(CLOSE_DIR)/round_$(1)/eco.log 2>&1 \
	    || { tail -20 $(CLOSE_DIR)/round_$(1)/eco.log; false; }
	grep -E '^(kept|sized|limits|changed)' $(CLOSE_DIR)/round_$(1)/eco.log

$(CLOSE_DIR)/round_$(1)/hamadan_fde.gds: $(CLOSE_DIR)/round_$(1)/final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $$< $$@ > $(CLOSE_DIR)/round_$(1)/gds.log 2>&1 \
	    || { tail -20 $(CLOSE_DIR)/round_$(1)/gds.log; false; }
endef

$(eval $(call close_signoff,0))
$(foreach round,$(shell seq 1 $(CLOSE_ROUNDS)),\
    $(eval $(call close_round,$(round),$(shell expr $(round) - 1)))\
    $(eval $(call close_signoff,$(round))))

close: $(CLOSED_GDS) $(CLOSED_SIGNOFF)/report.json
	python3 scripts/close_status.py --summary $(CLOSE_DIR)/signoff_*/

# The reader of the rounds' sign-off runs passes a trimmed report of a trial round and
# fails on the same report without its recovery item.
close-status-test:
	python3 scripts/close_status.py tests/cases/close_status/complete
	if python3 scripts/close_status.py tests/cases/close_status/no_recovery; then \
	    echo "a report without its recovery item passed"; false; fi

# The judge of the listed skew passes a clock report whose skew lies at its row's figure,
# and fails on copies with the skew 1 ps over, an insertion delay fault, unclocked
# register pins, and a report that stopped before its end.
LISTED_CASES := tests/cases/listed_figures
LISTED_DIR := $(BUILD)/listed_figures
listed_figures = python3 scripts/listed_figures.py --pending $(LISTED_CASES)/pending

listed-figures-test:
	@rm -rf $(LISTED_DIR) && mkdir -p $(LISTED_DIR)
	$(listed_figures) $(LISTED_CASES)/clock.log 1
	sed 's/skew 0.650 ns is above/skew 0.651 ns is above/' $(LISTED_CASES)/clock.log > $(LISTED_DIR)/over.log
	sed -e '/^FAULT/a FAULT clk_dsp insertion delay 3.001 ns is above 3.000 ns' -e 's/: 1 faults/: 2 faults/' \
	    $(LISTED_CASES)/clock.log > $(LISTED_DIR)/insertion.log
	sed -e '/^FAULT/a FAULT 12 register clock pins have no clock' -e 's/: 1 faults/: 2 faults/' \
	    $(LISTED_CASES)/clock.log > $(LISTED_DIR)/unclocked.log
	sed '$$d' $(LISTED_CASES)/clock.log > $(LISTED_DIR)/stopped.log
	$(call expect_failure,$(listed_figures) $(LISTED_DIR)/over.log 1,$(LISTED_DIR)/over.out,skew 0.651 ns is above .*over the listed 0.650 ns)
	$(call expect_failure,$(listed_figures) $(LISTED_DIR)/insertion.log 1,$(LISTED_DIR)/insertion.out,insertion delay 3.001 ns is above)
	$(call expect_failure,$(listed_figures) $(LISTED_DIR)/unclocked.log 1,$(LISTED_DIR)/unclocked.out,12 register clock pins have no clock)
	$(call expect_failure,$(listed_figures) $(LISTED_DIR)/stopped.log 1,$(LISTED_DIR)/stopped.out,did not run to its end)

# supply feed points of the IR drop analysis, from the routed straps
power-sources: $(CLOSED_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(CLOSED_DEF) signoff/hamadan_fde.power.toml

# constraints and placement against the sign-off limits, before routing
early: $(PLACE_DEF)
	signoff run signoff/hamadan_fde.toml --early $(PLACE_DEF) --out $(EARLY_DIR)

# Floorplan and scan rules on the finished design, whose clock trees and repair buffers
# count towards utilization, and once on a damaged copy that must fail. The damaged copy
# turns a macro and is held to a utilization window that it cannot meet.
FLOORPLAN_DEF ?= $(FINAL_DEF)

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $(FLOORPLAN_DEF)

check-floorplan-damaged: $(FLOORPLAN_DEF)
	sed -E '/^ +- u_ring0\.u_macro /s/\) (N|FS) ;/) E ;/' $(FLOORPLAN_DEF) > $(BUILD)/damaged.def
	if python3 scripts/check_floorplan.py --min-utilization 90 $(BUILD)/damaged.def > $(BUILD)/damaged.log; then \
	    echo "the damaged layout passed the floorplan check"; false; fi
	grep 'u_ring0.u_macro is placed E' $(BUILD)/damaged.log
	grep -E 'utilization [0-9.]+% is below 90.0%' $(BUILD)/damaged.log

# The reader that stops the route, ECO and finish stages on the router's report passes
# the finished layout's report and fails on damaged copies: a short added, its entry cut
# short, a count of the router's that the report does not show, and no report.
ROUTE_REPORTS_DIR ?= $(FINISH_DIR)/reports
DAMAGED_REPORTS_DIR := $(BUILD)/damaged_reports
read_route_report = tclsh scripts/read_route_report.tcl

route-report-damaged:
	@rm -rf $(DAMAGED_REPORTS_DIR) && mkdir -p $(DAMAGED_REPORTS_DIR)
	$(read_route_report) router $(ROUTE_REPORTS_DIR)/drc.rpt 0
	{ cat $(ROUTE_REPORTS_DIR)/drc.rpt; printf 'violation type: Short\n\tsrcs: net:n1 net:n2\n\tbbox = ( 100.0, 20.0 ) - ( 100.2, 20.2 ) on Layer Metal2\n'; } \
	    > $(DAMAGED_REPORTS_DIR)/short.rpt
	sed '$$d' $(DAMAGED_REPORTS_DIR)/short.rpt > $(DAMAGED_REPORTS_DIR)/cut.rpt
	$(call expect_failure,$(read_route_report) router $(DAMAGED_REPORTS_DIR)/short.rpt 1,$(DAMAGED_REPORTS_DIR)/short.log,^router violations: 1 .1 listed .*the first Short on Metal2)
	$(call expect_failure,$(read_route_report) router $(DAMAGED_REPORTS_DIR)/cut.rpt 1,$(DAMAGED_REPORTS_DIR)/cut.log,cut.rpt ends inside an entry)
	$(call expect_failure,$(read_route_report) router $(ROUTE_REPORTS_DIR)/drc.rpt 1,$(DAMAGED_REPORTS_DIR)/uncounted.log,^router violations: 1 .0 listed)
	$(call expect_failure,$(read_route_report) router $(DAMAGED_REPORTS_DIR)/missing.rpt 0,$(DAMAGED_REPORTS_DIR)/missing.log,missing.rpt can.t be read)

# layout picture of the placed design
picture: $(PLACE_DIR)/place.png

$(PLACE_DIR)/place.png: $(PLACE_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PLACE_DEF) IMAGE=$@ openroad -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	    || { tail -20 $(PLACE_DIR)/picture.log; false; }

# Sign-off's slack and load checks alone, with its extraction of each corner kept in
# parasitics/ of the out folder. It takes about 6 minutes and 20 GB.
SIGNOFF_SLACK_DIR ?= $(BUILD)/signoff_slack

signoff-slack: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/hamadan_fde.toml -D layout=$(FINISH_DIR) --only slack,electrical --out $(SIGNOFF_SLACK_DIR)

# The flow's timer on the database that sign-off timed, once on its own extraction and
# once on sign-off's SPEF, against sign-off's reports
CORRELATION_DB ?= $(FINAL_DB)
CORRELATION_DIR := $(BUILD)/correlation

correlation: $(CORRELATION_DB) flow/signoff_timing.tcl scripts/correlation.py
	@mkdir -p $(CORRELATION_DIR)
	python3 scripts/correlation.py --signoff $(SIGNOFF_SLACK_DIR) --pick $(CORRELATION_DIR)/load_pins.txt
	IN_DB=$(CORRELATION_DB) SPEF_DIR=$(SIGNOFF_SLACK_DIR)/parasitics OUT_DIR=$(CORRELATION_DIR)/spef \
	    LOAD_PINS=$(CORRELATION_DIR)/load_pins.txt $(LAYOUT) flow/signoff_timing.tcl > $(CORRELATION_DIR)/spef.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/spef.log; false; }
	IN_DB=$(CORRELATION_DB) OUT_DIR=$(CORRELATION_DIR)/own \
	    LOAD_PINS=$(CORRELATION_DIR)/load_pins.txt $(LAYOUT) flow/signoff_timing.tcl > $(CORRELATION_DIR)/own.log 2>&1 \
	    || { tail -20 $(CORRELATION_DIR)/own.log; false; }
	python3 scripts/correlation.py --signoff $(SIGNOFF_SLACK_DIR) --own $(CORRELATION_DIR)/own \
	    --spef $(CORRELATION_DIR)/spef --pins $(CORRELATION_DIR)/load_pins.txt | tee $(CORRELATION_DIR)/table.rst

# 125 MHz timing ECO in rounds on the routed 120 MHz database: make eco125-round ROUND=N.
# Round N starts from round N-1, or from the frozen database, and repairs on sign-off's
# SPEF of its start. The frozen database, its DEF, netlist and SPEF are inputs, so that
# the rounds can start from any closed 120 MHz run.
ECO125_START_DB      ?= $(CLOSED_DB)
ECO125_START_DEF     ?= $(CLOSED_DEF)
ECO125_START_NETLIST ?= $(CLOSED_NETLIST)
ECO125_START_SPEF    ?= $(CLOSED_SIGNOFF)/parasitics
ECO125_ROUND_LIMIT   ?= 2000
ECO125_SIZE_REGISTERS ?= 0
ECO125_REPAIR_BUFFERS ?= 0
ECO125_CHECKS        ?= timing,frozen,placement,routing,antenna
ROUND ?= 1

ECO125_DIR ?= $(BUILD)/eco125
ECO125_ROUND_DIR := $(ECO125_DIR)/round_$(ROUND)
ECO125_BEFORE := $(shell expr $(ROUND) - 1)
ifeq ($(ECO125_BEFORE),0)
ECO125_IN_DB := $(ECO125_START_DB)
ECO125_IN_DEF := $(ECO125_START_DEF)
ECO125_IN_SPEF := $(ECO125_START_SPEF)
else
ECO125_IN_DB := $(ECO125_DIR)/round_$(ECO125_BEFORE)/final.odb
ECO125_IN_DEF := $(ECO125_DIR)/round_$(ECO125_BEFORE)/final.def
ECO125_IN_SPEF := $(ECO125_DIR)/signoff_round_$(ECO125_BEFORE)/parasitics
endif
ECO125_SIGNOFF = signoff run signoff/hamadan_fde_eco125.toml -D rounds=$(ECO125_DIR) -D round=$(ROUND) \
    -D frozen=$(ECO125_START_DEF)

# A round runs the sizing script, or the repeater script with
# ECO125_ROUND_SCRIPT=flow/eco_repeaters.tcl.
ECO125_ROUND_SCRIPT ?= flow/timing_eco.tcl

eco125: $(ECO125_IN_DB) $(ECO125_ROUND_SCRIPT) flow/signoff_session.tcl constraints/func_eco125.sdc
	@mkdir -p $(ECO125_ROUND_DIR)
	IN_DB=$(ECO125_IN_DB) SPEF_DIR=$(ECO125_IN_SPEF) OUT_DIR=$(ECO125_ROUND_DIR) CLK_DSP_PERIOD=8.0 \
	    EXTRA_SDC=constraints/func_eco125.sdc ROUND_LIMIT=$(ECO125_ROUND_LIMIT) \
	    SIZE_REGISTERS=$(ECO125_SIZE_REGISTERS) REPAIR_BUFFERS=$(ECO125_REPAIR_BUFFERS) \
	    $(LAYOUT) $(ECO125_ROUND_SCRIPT) > $(ECO125_ROUND_DIR)/eco.log 2>&1 \
	    || { tail -20 $(ECO125_ROUND_DIR)/eco.log; false; }
	$(PYTHON_EXE) scripts/merge_gds.py $(ECO125_ROUND_DIR)/final.def $(ECO125_ROUND_DIR)/hamadan_fde.gds \
	    > $(ECO125_ROUND_DIR)/gds.log 2>&1 || { tail -20 $(ECO125_ROUND_DIR)/gds.log; false; }
	python3 scripts/count_touched.py --frozen $(ECO125_START_DEF) --layout $(ECO125_ROUND_DIR)/final.def \
	    --previous $(ECO125_IN_DEF) --list $(ECO125_ROUND_DIR)/touched.txt \
	    --frozen-except $(ECO125_ROUND_DIR)/frozen_except.toml > $(ECO125_ROUND_DIR)/touched.log \
	    || { cat $(ECO125_ROUND_DIR)/touched.log; false; }
	cat $(ECO125_ROUND_DIR)/touched.log

# the round's netlist against the frozen netlist, register by register
eco125-equivalence:
	$(MAKE) equivalence-layout EQ_DIR=$(ECO125_ROUND_DIR)/eq EQ_LAYOUT_NETLIST=$(ECO125_ROUND_DIR)/final.v \
	    EQ_SYNTH_NETLIST=$(ECO125_START_NETLIST)

eco125-signoff: eco125-bench
	$(ECO125_SIGNOFF) --only $(ECO125_CHECKS) --out $(ECO125_DIR)/signoff_round_$(ROUND)

# The stepping's testbench is a copy of tb/ with the patches of eco/ applied, named by a
# design file with clk_dsp at 8.0 ns, which sign-off's configuration of the stepping reads.
ECO125_BENCH_DIR := $(BUILD)/eco125_bench

eco125-bench:
	rm -rf $(ECO125_BENCH_DIR) && mkdir -p $(ECO125_BENCH_DIR)/tb
	cp tb/*.sv $(ECO125_BENCH_DIR)/tb/
	for patch in eco/*.patch; do patch -s -d $(ECO125_BENCH_DIR) -p1 < $$patch || exit 1; done
	python3 scripts/eco125_design.py design.json $(ECO125_BENCH_DIR)/tb $(ECO125_BENCH_DIR)/design.json

eco125-round: eco125
	$(MAKE) eco125-equivalence eco125-signoff ROUND=$(ROUND)

# The 125 MHz stepping: round 1 of runs/eco125.rst (one sizing round with registers
# resized in place; S1 on run AS, Q1 on run AQ, B1 on run Z) on the closed 120 MHz
# database, its proof against the frozen netlist, and the whole sign-off of the
# stepping's configuration, which judges the same layout checks as the 120 MHz run.
# SIGNOFF_FLAGS applies as for make signoff.
ECO125_RELEASE := ROUND=1 ECO125_SIZE_REGISTERS=1

signoff-125: close power-sources
	$(MAKE) eco125 eco125-equivalence eco125-bench $(ECO125_RELEASE)
	$(MAKE) eco125-signoff-full $(ECO125_RELEASE)

eco125-signoff-full:
	$(ECO125_SIGNOFF) $(SIGNOFF_FLAGS) --out $(ECO125_DIR)/signoff_full

# the round's row of runs/eco125.rst
ECO125_LABEL ?= round $(ROUND)

eco125-row:
	python3 scripts/eco125_row.py --label "$(ECO125_LABEL)" --signoff $(ECO125_DIR)/signoff_round_$(ROUND) \
	    --touched $(ECO125_ROUND_DIR)/touched.log --proof $(ECO125_ROUND_DIR)/eq/layout/run.log

# The count must fail on a copy of the frozen DEF with one cell more moved than the
# limit allows, and pass on one with exactly the limit.
ECO125_DAMAGED_DIR := $(ECO125_DIR)/damaged
shift_cells = awk -v count=$(1) '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
    inside && count > 0 && / \+ PLACED \( / && $$3 !~ /fill|decap|tap/ { \
        for (i = 1; i < NF; i++) if ($$i == "(") { $$(i + 1) += 480; break }; count-- } { print }'

eco125-touched-damaged: $(ECO125_START_DEF) scripts/count_touched.py
	@mkdir -p $(ECO125_DAMAGED_DIR)
	limit=$$(python3 scripts/count_touched.py --frozen $(ECO125_START_DEF) --layout $(ECO125_START_DEF) \
	    | awk '/^limit/ { print $$2 }'); \
	$(call shift_cells,$$limit) $(ECO125_START_DEF) > $(ECO125_DAMAGED_DIR)/at_limit.def; \
	$(call shift_cells,$$((limit + 1))) $(ECO125_START_DEF) > $(ECO125_DAMAGED_DIR)/over_limit.def
	python3 scripts/count_touched.py --frozen $(ECO125_START_DEF) --layout $(ECO125_DAMAGED_DIR)/at_limit.def
	if python3 scripts/count_touched.py --frozen $(ECO125_START_DEF) --layout $(ECO125_DAMAGED_DIR)/over_limit.def \
	    > $(ECO125_DAMAGED_DIR)/over_limit.log; then echo "one cell over the limit passed"; false; fi
	cat $(ECO125_DAMAGED_DIR)/over_limit.log
	grep -q '^TOUCHED FAIL' $(ECO125_DAMAGED_DIR)/over_limit.log

# With the 120 MHz period, the stepping's configuration must fail its sdc check.
eco125-period-binds: eco125-bench
	if $(ECO125_SIGNOFF) -D period=8.333 --only sdc --out $(ECO125_DIR)/sdc_8333 > $(ECO125_DIR)/sdc_8333.log 2>&1; then \
	    echo "the 8.333 ns constraints passed the 125 MHz sdc check"; false; fi
	grep -E '^(FAIL|ERROR)|fail ' $(ECO125_DIR)/sdc_8333.log
	grep -qE 'fail (period/func|target/clk_dsp)' $(ECO125_DIR)/sdc_8333.log

# Slack at 8.0 ns by path class (SRAM read, multipliers, read-back, ports, others) of a
# closed database, timed on the SPEF that sign-off extracted from that same database
SLACK125_DB   ?= $(CLOSED_DB)
SLACK125_SPEF ?= $(CLOSED_SIGNOFF)/parasitics
SLACK125_DIR  := $(BUILD)/slack125

slack125: $(SLACK125_DB) flow/signoff_timing.tcl flow/signoff_session.tcl scripts/slack_classes.py
	@mkdir -p $(SLACK125_DIR)
	IN_DB=$(SLACK125_DB) SPEF_DIR=$(SLACK125_SPEF) OUT_DIR=$(SLACK125_DIR) CLK_DSP_PERIOD=8.0 \
	    EXTRA_SDC=constraints/func_eco125.sdc $(LAYOUT) flow/signoff_timing.tcl > $(SLACK125_DIR)/timing.log 2>&1 \
	    || { tail -20 $(SLACK125_DIR)/timing.log; false; }
	python3 scripts/slack_classes.py setup=$(SLACK125_DIR)/setup_slow_failing.txt \
	    hold_slow=$(SLACK125_DIR)/hold_slow_failing.txt hold_fast=$(SLACK125_DIR)/hold_fast_failing.txt \
	    > $(SLACK125_DIR)/classes.txt || { cat $(SLACK125_DIR)/classes.txt; false; }
	cat $(SLACK125_DIR)/classes.txt

# Hand-off views of each stepping, one folder each: GDS with the cells' and SRAMs'
# layouts, LEF abstract, Liberty models of the functional mode at three corners, netlist,
# sign-off's SPEF of each corner and the constraints of both modes with plain numbers.
HANDOFF_DIR := $(BUILD)/handoff
TIMER := sta -no_splash -exit
ECO125_LAST_ROUND ?= 1
HANDOFF_120_DB      ?= $(CLOSED_DB)
HANDOFF_120_GDS     ?= $(CLOSED_GDS)
HANDOFF_120_NETLIST ?= $(CLOSED_NETLIST)
HANDOFF_120_SPEF    ?= $(CLOSED_SIGNOFF)/parasitics
HANDOFF_125_DB      ?= $(ECO125_DIR)/round_$(ECO125_LAST_ROUND)/final.odb
HANDOFF_125_GDS     ?= $(ECO125_DIR)/round_$(ECO125_LAST_ROUND)/hamadan_fde.gds
HANDOFF_125_NETLIST ?= $(ECO125_DIR)/round_$(ECO125_LAST_ROUND)/final.v
HANDOFF_125_SPEF    ?= $(ECO125_DIR)/signoff_round_$(ECO125_LAST_ROUND)/parasitics
HANDOFF_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C

# $(1) stepping, $(2) database, $(3) GDS, $(4) netlist, $(5) SPEF folder,
# $(6) clk_dsp period (empty for the constraints' own), $(7) more functional constraints
define handoff_views
	@rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1)/logs
	cp $(3) $(HANDOFF_DIR)/$(1)/hamadan_fde.gds
	cp $(4) $(HANDOFF_DIR)/$(1)/hamadan_fde.v
	IN_DB=$(2) OUT=$(HANDOFF_DIR)/$(1)/logs/abstract.lef $(LAYOUT) flow/handoff_abstract.tcl \
	    > $(HANDOFF_DIR)/$(1)/logs/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$(1)/logs/abstract.log; false; }
	python3 scripts/handoff_lef.py $(HANDOFF_DIR)/$(1)/logs/abstract.lef $(HANDOFF_DIR)/$(1)/hamadan_fde.lef
	IN_DB=$(2) SDC="constraints/func.sdc $(7)" CLK_DSP_PERIOD=$(6) OUT=$(HANDOFF_DIR)/$(1)/hamadan_fde_func.sdc \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/func_sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/func_sdc.log; false; }
	IN_DB=$(2) SDC=constraints/scan_shift.sdc OUT=$(HANDOFF_DIR)/$(1)/hamadan_fde_scan_shift.sdc \
	    $(LAYOUT) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/logs/scan_shift_sdc.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$(1)/logs/scan_shift_sdc.log; false; }
	grep -v '^set_driving_cell' $(HANDOFF_DIR)/$(1)/hamadan_fde_func.sdc > $(HANDOFF_DIR)/$(1)/logs/model.sdc
	for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair#*:}; \
	    cp $(5)/$$name.spef $(HANDOFF_DIR)/$(1)/hamadan_fde_$$name.spef || exit 1; \
	    IN_DB=$(2) CORNER=$$corner SPEF=$(5)/$$name.spef SDC=$(HANDOFF_DIR)/$(1)/logs/model.sdc \
	        OUT=$(HANDOFF_DIR)/$(1)/hamadan_fde_$$corner.lib $(LAYOUT) flow/handoff_model.tcl \
	        > $(HANDOFF_DIR)/$(1)/logs/model_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_DIR)/$(1)/logs/model_$$corner.log; exit 1; }; \
	done
endef

HANDOFF_SCRIPTS := flow/handoff_abstract.tcl flow/handoff_sdc.tcl flow/handoff_model.tcl scripts/handoff_lef.py

handoff: handoff-120 handoff-125
	$(MAKE) handoff-read

handoff-120: $(HANDOFF_120_DB) $(HANDOFF_120_GDS) $(HANDOFF_SCRIPTS)
	$(call handoff_views,120,$(HANDOFF_120_DB),$(HANDOFF_120_GDS),$(HANDOFF_120_NETLIST),$(HANDOFF_120_SPEF),,)

handoff-125: $(HANDOFF_125_DB) $(HANDOFF_125_GDS) $(HANDOFF_SCRIPTS)
	$(call handoff_views,125,$(HANDOFF_125_DB),$(HANDOFF_125_GDS),$(HANDOFF_125_NETLIST),$(HANDOFF_125_SPEF),8.0,constraints/func_eco125.sdc)

# the abstract and the models of each stepping, read once by the layout tool and once by
# the static timer
HANDOFF_STEPPINGS ?= 120 125

handoff-read:
	for stepping in $(HANDOFF_STEPPINGS); do \
	    HANDOFF=$(HANDOFF_DIR)/$$stepping $(LAYOUT) scripts/handoff_read.tcl \
	        > $(HANDOFF_DIR)/$$stepping/logs/read_layout.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$stepping/logs/read_layout.log; exit 1; }; \
	    HANDOFF=$(HANDOFF_DIR)/$$stepping $(TIMER) scripts/handoff_read.tcl \
	        > $(HANDOFF_DIR)/$$stepping/logs/read_timer.log 2>&1 || { tail -20 $(HANDOFF_DIR)/$$stepping/logs/read_timer.log; exit 1; }; \
	    grep -hE '^(lef|liberty) ' $(HANDOFF_DIR)/$$stepping/logs/read_layout.log $(HANDOFF_DIR)/$$stepping/logs/read_timer.log \
	        | sed "s/^/$$stepping: /"; \
	done

# every check that CI runs, with the misses that signoff/pending lists
check:
	scripts/check_all.sh

# The whole sign-off of the closed 120 MHz database, and the project's own checks on the
# same database beside it. Both run even if the other fails. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv, and SIGNOFF_FLAGS=--release judges the release bars. The clock report
# reads the SPEF of the slow corner that the closure's last sign-off run extracted.
CLOSED_CHECKS := FLOORPLAN_DEF=$(CLOSED_DEF) CHECK_NETLIST=$(CLOSED_NETLIST) CHECK_LAYOUT=$(CLOSED_DB) \
                 CHECK_SPEF=$(CLOSED_SIGNOFF)/parasitics/slow_1p08V_125C.spef EQ_LAYOUT_NETLIST=$(CLOSED_NETLIST)

SIGNOFF_FLAGS ?=

signoff: close power-sources
	signoff run signoff/hamadan_fde.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff_full; status=$$?; \
	$(MAKE) -k check-floorplan scan-shift xcheck-rtl xcheck-netlist clock-report clock-report-spef-broken clock-report-own equivalence \
	    $(CLOSED_CHECKS) || status=1; \
	exit $$status

FORCE:
