# Project checks beside sign-off: scan shift, four-state run, clock and utilization report,
# and the wiring report's reader

ifndef BENCH_RUNS
include tb/bench.mk
endif

CHECKS_DIR    ?= build/checks
CHECK_THREADS ?= 4

# the newest layout of the flow, unless one is named
CHECK_NETLIST ?= $(firstword $(wildcard build/finish/final.v) build/place/place.v)
CHECK_LAYOUT  ?= $(firstword $(wildcard build/finish/final.odb build/cts/cts.odb) build/place/place.odb)
# sign-off's SPEF of the slow corner for CHECK_LAYOUT; empty, the report extracts the wires itself
CHECK_SPEF    ?=

CHECK_SIM    = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_LAYOUT_TOOL = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# netlists run on the kit's cell models at zero delay
CELL_VERILOG   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
NETLIST_MODELS = $(CELL_VERILOG)/sg13g2_udp.v $(CELL_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS)
XCHECK_BENCH   = tb/fde_tb_pkg.sv tb/fde_tb_ahb_master.sv tb/hamadan_fde_xcheck_tb.sv

.PHONY: checks scan-shift scan-shift-broken xcheck-rtl xcheck-netlist xcheck-broken clock-report clock-report-tight \
        clock-report-spef-broken clock-report-own wiring-report-damaged hold-cells

checks: scan-shift xcheck-rtl xcheck-netlist clock-report

# $(1) command, $(2) log, $(3) word of the verdict line: passes on exit 0 and "WORD PASS"
define check_run
	@mkdir -p $(dir $(2))
	@start=$$(date +%s); \
	{ $(1); } > $(2) 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q '^$(3) PASS' $(2); then \
	    echo "$(3) pass, $$seconds s ($(2))"; \
	else \
	    echo "$(3) FAIL, $$seconds s ($(2))"; grep -E '^(ERROR|FAULT)|FAIL' $(2) | head -20; exit 1; \
	fi
endef

# $(1) command, $(2) log, $(3) pattern that the failure must show
define expect_failure
	@mkdir -p $(dir $(2))
	@if { $(1); } > $(2) 2>&1; then echo "the broken input passed ($(2))"; exit 1; fi
	@grep -E '$(3)' $(2) | head -5
	@grep -qE '$(3)' $(2) || { echo "the broken input failed otherwise ($(2))"; exit 1; }
endef

# scan shift through all 16 chains in shift mode
scan_sim = python3 scripts/scan_shift.py $(1) --plusargs $(2)/lengths.f && \
           $(CHECK_SIM) -nospecify --cache $(2)/cache -f $(2)/lengths.f --top hamadan_fde_scan_tb \
           tb/hamadan_fde_scan_tb.sv $(1) $(NETLIST_MODELS)

scan-shift:
	$(call check_run,$(call scan_sim,$(CHECK_NETLIST),$(CHECKS_DIR)/scan),$(CHECKS_DIR)/scan/scan.log,SCAN)

# The first scan flop of the netlist gets its scan enable tied low, so its chain loads
# functional data in shift and the pattern breaks there.
scan-shift-broken:
	@mkdir -p $(CHECKS_DIR)/scan-broken
	perl -0777 -pe "s/(sg13g2_sdfrbp_1 [^;]*?\.SCE\()[^)]*\)/\$${1}1'b0)/" $(CHECK_NETLIST) > $(CHECKS_DIR)/scan-broken/netlist.v
	$(call expect_failure,$(call scan_sim,$(CHECKS_DIR)/scan-broken/netlist.v,$(CHECKS_DIR)/scan-broken),$(CHECKS_DIR)/scan-broken/scan.log,^chain +[0-9]+ .*FAIL$$)

# four-state run: no control output unknown after reset
xcheck_rtl = $(CHECK_SIM) --cache $(CHECKS_DIR)/xcheck/cache +define+FUNCTIONAL --top hamadan_fde_xcheck_tb \
             $(SRAM_MODELS) tb/sg13g2_slgcp_1.v $(1) $(XCHECK_BENCH)
xcheck_netlist = $(CHECK_SIM) -nospecify --cache $(CHECKS_DIR)/xcheck/cache --top hamadan_fde_xcheck_tb \
                 $(XCHECK_BENCH) $(1) $(NETLIST_MODELS)

xcheck-rtl:
	$(call check_run,$(call xcheck_rtl,$(DESIGN_FILES)),$(CHECKS_DIR)/xcheck/rtl.log,XCHECK)

xcheck-netlist:
	$(call check_run,$(call xcheck_netlist,$(CHECK_NETLIST)),$(CHECKS_DIR)/xcheck/netlist.log,XCHECK)

# Broken copies: m_axis_tvalid loses its reset in the RTL, and m_axis_tlast in the netlist.
# The netlist's m_axis_tvalid would not do, because its enable logic clears it during reset.
xcheck-broken:
	@rm -rf $(CHECKS_DIR)/xcheck-broken/rtl
	@mkdir -p $(CHECKS_DIR)/xcheck-broken/rtl
	cp $(DESIGN_FILES) $(CHECKS_DIR)/xcheck-broken/rtl/
	sed -i 's/m_axis_tvalid <= 1.b0;/m_axis_tvalid <= m_axis_tvalid;/' $(CHECKS_DIR)/xcheck-broken/rtl/fde_canceller.sv
	$(call expect_failure,$(call xcheck_rtl,$(addprefix $(CHECKS_DIR)/xcheck-broken/,$(DESIGN_FILES))),$(CHECKS_DIR)/xcheck-broken/rtl.log,m_axis_tvalid x)
	sed '/u_dfe\.m_axis_tlast\$$/s/\.RESET_B([^)]*)/.RESET_B(1'"'"'b1)/' $(CHECK_NETLIST) > $(CHECKS_DIR)/xcheck-broken/netlist.v
	$(call expect_failure,$(call xcheck_netlist,$(CHECKS_DIR)/xcheck-broken/netlist.v),$(CHECKS_DIR)/xcheck-broken/netlist.log,m_axis_tlast x)

# Utilization, insertion delay and skew against the specification's limits. A skew that
# signoff/pending lists with its figure (row clock-report:skew:CLOCK) passes up to that
# figure; any other fault, or a report that did not end, fails.
clock_report = LAYOUT_IN=$(CHECK_LAYOUT) SPEF_IN=$(CHECK_SPEF) $(1) $(CHECK_LAYOUT_TOOL) scripts/clock_report.tcl

clock-report:
	@mkdir -p $(CHECKS_DIR)/clock
	@$(call clock_report,) > $(CHECKS_DIR)/clock/report.log 2>&1; status=$$?; \
	grep -E '^(parasitics|utilization|clock|FAULT)' $(CHECKS_DIR)/clock/report.log; \
	python3 scripts/listed_figures.py $(CHECKS_DIR)/clock/report.log $$status

# A skew bound of 10 ps, which no tree of this size meets, must fail the report.
clock-report-tight:
	$(call expect_failure,$(call clock_report,MAX_SKEW_NS=0.01),$(CHECKS_DIR)/clock/tight.log,^FAULT .* skew .* above 0.010 ns)

# The same report on the flow's own extraction, which takes the wide rule's drawn width
# where sign-off's does not (signoff/pending, row wide-rule-extraction)
clock-report-own:
	$(MAKE) --no-print-directory clock-report CHECK_SPEF= CHECKS_DIR=$(CHECKS_DIR)/own

# Sign-off's SPEF cut off after its first 100,000 nets must fail the report, as a SPEF of
# another database would.
clock-report-spef-broken:
	@test -f "$(CHECK_SPEF)" || { echo "CHECK_SPEF names no SPEF: '$(CHECK_SPEF)'"; exit 1; }
	@mkdir -p $(CHECKS_DIR)/clock
	awk '/^\*D_NET/ && ++nets > 100000 { exit } { print }' $(CHECK_SPEF) > $(CHECKS_DIR)/clock/cut.spef
	$(call expect_failure,$(call clock_report,SPEF_IN=$(CHECKS_DIR)/clock/cut.spef),$(CHECKS_DIR)/clock/cut.log,^FAULT [0-9]+ routed nets have no parasitics)

# The reader of check_wiring's report, which stops the finish stage, passes the finished
# layout's report, where loops are the only faults, and fails on damaged copies: an open
# net in place of the loops, the count line cut off, and a count of the command's that
# the report does not show.
wiring_loops = $$(grep -c '^Loop ' $(ROUTE_REPORTS_DIR)/wiring.txt)

wiring-report-damaged:
	@mkdir -p $(DAMAGED_REPORTS_DIR)
	$(read_route_report) wiring $(ROUTE_REPORTS_DIR)/wiring.txt $(wiring_loops)
	sed -E -e '1i Open n1 Metal2 (100.0, 20.0)' -e '/^Loop /d' -e 's/check_wiring: [0-9]+ faults/check_wiring: 1 faults/' \
	    $(ROUTE_REPORTS_DIR)/wiring.txt > $(DAMAGED_REPORTS_DIR)/open.txt
	grep -v 'check_wiring: [0-9]* faults' $(ROUTE_REPORTS_DIR)/wiring.txt > $(DAMAGED_REPORTS_DIR)/uncounted.txt
	$(call expect_failure,$(read_route_report) wiring $(DAMAGED_REPORTS_DIR)/open.txt 1,$(DAMAGED_REPORTS_DIR)/open.log,^wiring faults: 1 .*the first Open n1 on Metal2)
	$(call expect_failure,$(read_route_report) wiring $(DAMAGED_REPORTS_DIR)/uncounted.txt $(wiring_loops),$(DAMAGED_REPORTS_DIR)/uncounted.log,has no fault count)
	$(call expect_failure,$(read_route_report) wiring $(ROUTE_REPORTS_DIR)/wiring.txt 99999,$(DAMAGED_REPORTS_DIR)/miscounted.log,the check counted 99999)

# hold cells by the class of the endpoint that they pad
hold-cells:
	@mkdir -p $(CHECKS_DIR)/hold
	@LAYOUT_IN=$(CHECK_LAYOUT) $(CHECK_LAYOUT_TOOL) scripts/hold_cells.tcl > $(CHECKS_DIR)/hold/report.log 2>&1; status=$$?; \
	grep -E '^(class|sram|crossing|scan|other|total|FAULT) ' $(CHECKS_DIR)/hold/report.log; exit $$status
