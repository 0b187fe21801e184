# EXTRACTED REPORTS
# The Gray pointer buses and the clock trees of a routed level at both corners, from parasitics that
# OpenROAD extracts again from the final DEF. Each report writes its table to build/reports and fails
# on a missed limit.
REPORT_DIR := build/reports
REPORT_THREADS := 4
REPORT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(REPORT_THREADS) $(OPENROAD) -exit -no_splash -threads $(REPORT_THREADS)
PORT_REPORT_ENV := LEVEL=tarn_port RESULTS_DIR=$(PORT_DIR) SDC=$(PORT_SDC)
TOP_REPORT_ENV := LEVEL=tarn_ctr RESULTS_DIR=$(TOP_DIR) PORT_DIR=$(PORT_DIR) SDC=$(TOP_SDC)

# $(call extracted_report,SCRIPT,REPORT,ENV)
extracted_report = @mkdir -p $(REPORT_DIR); \
	REPORT=$(REPORT_DIR)/$(2).txt $(3) $(REPORT_RUN) flow/$(1).tcl > $(REPORT_DIR)/$(2).log 2>&1 \
	|| { grep -v WARNING $(REPORT_DIR)/$(2).log | tail -30; exit 1; }; cat $(REPORT_DIR)/$(2).txt

.PHONY: gray-report-port clock-report-port gray-report-top clock-report-top memory-paths-top top-routed ir-estimate-port ir-estimate-top

# GRAY POINTER BUSES
# The list names the partition's buses, and the top expects each of them in every partition instance.
GRAY_BUSES := flow/gray_buses.txt
PARTITIONS := $(foreach index,0 1 2 3 4 5 6 7,u_port_$(index))
GRAY_DELAY_LIMIT := 1000
GRAY_SKEW_LIMIT := 200
GRAY_ENV = GRAY_BUSES=$(GRAY_BUSES) PARTITIONS='$(PARTITIONS)' GRAY_DELAY_LIMIT=$(GRAY_DELAY_LIMIT) GRAY_SKEW_LIMIT=$(GRAY_SKEW_LIMIT)

gray-report-port: $(PORT_DIR)/final.def $(GRAY_BUSES)
	$(call extracted_report,gray_report,gray_buses,$(PORT_REPORT_ENV) $(GRAY_ENV))

clock-report-port: $(PORT_DIR)/final.def
	$(call extracted_report,clock_report,clock_trees_port,$(PORT_REPORT_ENV))

# The top is timed flat with every partition's netlist and SPEF, once its own route exists.
top-routed:
	@for file in $(TOP_DIR)/final.v $(TOP_DIR)/final.spef; do \
		test -f $$file || { echo "top not routed yet: $$file is missing"; exit 1; }; done

gray-report-top: top-routed $(PORT_DIR)/final.def $(GRAY_BUSES)
	$(call extracted_report,gray_report,gray_buses_top,$(TOP_REPORT_ENV) $(GRAY_ENV))

clock-report-top: top-routed $(PORT_DIR)/final.def
	$(call extracted_report,clock_report,clock_trees_top,$(TOP_REPORT_ENV))

memory-paths-top: top-routed $(PORT_DIR)/final.def
	$(call extracted_report,memory_paths,memory_paths_top,$(TOP_REPORT_ENV))

# The committed report of both levels, written from the two tables above.
GRAY_DOC := flow/gray_report.rst

.PHONY: gray-report gray-report-bad
gray-report: gray-report-port gray-report-top
	$(PYTHON) flow/gray_report.py --list $(GRAY_BUSES) --partitions '$(PARTITIONS)' \
		--port $(REPORT_DIR)/gray_buses.txt --top $(REPORT_DIR)/gray_buses_top.txt \
		--delay-limit $(GRAY_DELAY_LIMIT) --skew-limit $(GRAY_SKEW_LIMIT) \
		--commit "$$(git describe --always --dirty --abbrev=7 2>/dev/null || echo unknown)" \
		--port-stamp "$$(cat $(PORT_DIR)/final.sha)" --top-stamp "$$(cat $(TOP_DIR)/final.sha)" --output $(GRAY_DOC)

# The report must fail on three bad inputs, each of which passes this target only by failing with its
# own message: the partition with the limits cut to 300 ps and 20 ps, under its worst delay and skew,
# the partition with a list that names a fifth lane and garbles the transmit read pointer's line, and
# the merge with the top's table cut short.
GRAY_BAD_DIR := $(REPORT_DIR)/gray_bad
GRAY_BAD_ENV = $(PORT_REPORT_ENV) $(GRAY_ENV)

gray-report-bad: $(PORT_DIR)/final.def $(GRAY_BUSES)
	@mkdir -p $(GRAY_BAD_DIR)
	REPORT=$(GRAY_BAD_DIR)/limits.txt $(GRAY_BAD_ENV) GRAY_DELAY_LIMIT=300 GRAY_SKEW_LIMIT=20 \
		$(REPORT_RUN) flow/gray_report.tcl > $(GRAY_BAD_DIR)/limits.log 2>&1; test $$? -ne 0
	grep -E 'u_tx_path\.u_tx_fifo\.u_fifo\.rd_ptr_gray: delay [0-9.]+ ps at slow, limit 300 ps' $(GRAY_BAD_DIR)/limits.log
	grep -E 'u_rx_path\.g_lane\[[0-3]\]\.u_buffer\.u_fifo\.wr_ptr_gray: skew [0-9.]+ ps at slow, limit 20 ps' $(GRAY_BAD_DIR)/limits.log
	sed -e 's/^\(u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray\) 4$$/\1 four/' -e '$$a u_rx_path.g_lane[4].u_buffer.u_fifo.wr_ptr_gray 4' \
		$(GRAY_BUSES) > $(GRAY_BAD_DIR)/buses.txt
	grep -q ' four$$' $(GRAY_BAD_DIR)/buses.txt
	REPORT=$(GRAY_BAD_DIR)/list.txt $(GRAY_BAD_ENV) GRAY_BUSES=$(GRAY_BAD_DIR)/buses.txt \
		$(REPORT_RUN) flow/gray_report.tcl > $(GRAY_BAD_DIR)/list.log 2>&1; test $$? -ne 0
	grep -F 'unparsed line 13 of $(GRAY_BAD_DIR)/buses.txt: u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray four' $(GRAY_BAD_DIR)/list.log
	grep -F 'u_rx_path.g_lane[4].u_buffer.u_fifo.wr_ptr_gray: listed bus not found in the netlist' $(GRAY_BAD_DIR)/list.log
	grep -F 'u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray: bus synchronizer u_tx_path.u_tx_fifo.u_fifo.u_rd_ptr_sync not in the list' $(GRAY_BAD_DIR)/list.log
	head -n 100 $(REPORT_DIR)/gray_buses_top.txt > $(GRAY_BAD_DIR)/top_short.txt
	$(PYTHON) flow/gray_report.py --list $(GRAY_BUSES) --partitions '$(PARTITIONS)' \
		--port $(REPORT_DIR)/gray_buses.txt --top $(GRAY_BAD_DIR)/top_short.txt \
		--delay-limit $(GRAY_DELAY_LIMIT) --skew-limit $(GRAY_SKEW_LIMIT) --commit bad --port-stamp bad --top-stamp bad \
		--output $(GRAY_BAD_DIR)/short.rst > $(GRAY_BAD_DIR)/short.log 2>&1; test $$? -ne 0
	test ! -e $(GRAY_BAD_DIR)/short.rst
	grep -F 'bit table header missing' $(GRAY_BAD_DIR)/short.log

# STATIC IR DROP ESTIMATES
# Typical corner and a stated toggle rate, ahead of sign-off's own figure from the workload. The
# partition is fed over its block pins, the top at its sign-off bump points, with each partition at
# the power of the partition's own estimate. IR_TOP_DEF names the top's latest stage.
IR_DIR := build/ir
IR_TOP_DEF ?= $(TOP_DIR)/place.def
IR_RUN = PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(REPORT_THREADS) $(OPENROAD) -exit -no_splash -threads $(REPORT_THREADS) flow/ir_estimate.tcl

# $(call ir_summary,LEVEL)
ir_summary = grep -A9 "IR report" $(IR_DIR)/$(1).log | grep "Net\|Worstcase IR\|Percentage"

ir-estimate-port: $(PORT_DIR)/final.def
	@mkdir -p $(IR_DIR)
	LEVEL=tarn_port DEF=$< SPEF=$(PORT_DIR)/final.spef SDC=$(PORT_SDC) OUT_DIR=$(IR_DIR)/tarn_port \
		$(IR_RUN) > $(IR_DIR)/tarn_port.log 2>&1 || { tail -30 $(IR_DIR)/tarn_port.log; exit 1; }
	@$(call ir_summary,tarn_port)

ir-estimate-top: ir-estimate-port
	LEVEL=tarn_ctr DEF=$(IR_TOP_DEF) SDC=$(TOP_SDC) VIEW_DIR=$(VIEW_DIR) PORT_LIB=$(PORT_DIR)/views/tarn_port_typical.lib \
		BUMPS=signoff/tarn_ctr.toml PARTITION_MW=$$(cat $(IR_DIR)/tarn_port/power_mw) OUT_DIR=$(IR_DIR)/tarn_ctr \
		$(IR_RUN) > $(IR_DIR)/tarn_ctr.log 2>&1 || { tail -30 $(IR_DIR)/tarn_ctr.log; exit 1; }
	@$(call ir_summary,tarn_ctr)

# FLAT TIMING
# The routed top with every partition's netlist and SPEF, a session for each corner and mode.
FLAT_DIR := build/reports/flat
FLAT_SESSIONS := slow.func fast.func slow.shift fast.shift
FLAT_SDC_func := $(TOP_SDC)
FLAT_SDC_shift := constraints/tarn_ctr.shift.sdc
STA ?= sta
FLAT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(STA) -no_init -exit -threads $(REPORT_THREADS)

.PHONY: flat-timing flat-timing-bad flat-timing-mux-bad

$(FLAT_DIR)/%.txt: top-routed $(PORT_DIR)/final.v $(PORT_DIR)/final.spef FORCE
	@mkdir -p $(FLAT_DIR)
	CORNER=$(word 1,$(subst ., ,$*)) SDC=$(FLAT_SDC_$(word 2,$(subst ., ,$*))) REPORT=$@ \
		RESULTS_DIR=$(TOP_DIR) PORT_DIR=$(PORT_DIR) $(FLAT_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
		|| { grep -v WARNING $(FLAT_DIR)/$*.log | tail -30; exit 1; }

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session).txt)
	@cat $^

# The check must fail on a bad input: the functional constraints with core_clk at 700 ps.
flat-timing-bad: top-routed
	@mkdir -p $(FLAT_DIR)
	sed 's/^set core_period .*/set core_period 700.0/' $(TOP_SDC) > $(FLAT_DIR)/short_period.sdc
	grep -q "^set core_period 700.0" $(FLAT_DIR)/short_period.sdc
	CORNER=slow SDC=$(FLAT_DIR)/short_period.sdc REPORT=$(FLAT_DIR)/bad.txt RESULTS_DIR=$(TOP_DIR) PORT_DIR=$(PORT_DIR) \
		$(FLAT_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/bad.log 2>&1; test $$? -ne 0
	grep "setup.*fail" $(FLAT_DIR)/bad.txt

# The shift-mode check of the partitions' root muxes must fail on a bad input: a copy of the partition's
# netlist in which each root mux takes scan_mode on the pin of its inverse.
FLAT_MUX_BAD_DIR := $(FLAT_DIR)/mux_bad

flat-timing-mux-bad: top-routed
	@mkdir -p $(FLAT_MUX_BAD_DIR)
	perl -0pe 's/(OA222\w+ \S+ \(\.A1\()([^)]*)(\),\s*\.A2\([^)]*\),\s*\.B1\()scan_mode\)/$${1}scan_mode$${3}$${2})/g' \
		$(PORT_DIR)/final.v > $(FLAT_MUX_BAD_DIR)/final.v
	! cmp -s $(PORT_DIR)/final.v $(FLAT_MUX_BAD_DIR)/final.v
	ln -sf $(abspath $(PORT_DIR)/final.spef) $(FLAT_MUX_BAD_DIR)/final.spef
	CORNER=fast SDC=$(FLAT_SDC_shift) REPORT=$(FLAT_DIR)/mux_bad.txt RESULTS_DIR=$(TOP_DIR) PORT_DIR=$(FLAT_MUX_BAD_DIR) \
		$(FLAT_RUN) flow/flat_timing.tcl > $(FLAT_DIR)/mux_bad.log 2>&1; test $$? -ne 0
	grep "not (nS+C)(S+F)(C+F)" $(FLAT_DIR)/mux_bad.log

# PORT SEARCH COST
# Times OpenSTA's path search from and to a few ports, the search that sign-off's timing audit makes for
# every port, at SS on the layout of a sign-off run of the top (SIGNOFF_LAYOUT, SIGNOFF_SPEF_DIR) or on
# the partition's own. A measurement, not a check: each target prints its figures and the log keeps the
# rest.
SIGNOFF_OUT ?= build/signoff/tarn_ctr
SIGNOFF_LAYOUT ?= $(SIGNOFF_OUT)/layout/final.odb
SIGNOFF_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
SEARCH_DIR := $(REPORT_DIR)/search_cost
SEARCH_PORTS ?= rx_block[100] rx_header[3] cs_dn_data[144] scan_in[3] ahb_haddr[4] cs_up_data[23] tx_block[0]
SEARCH_PORT_PORTS ?= rx_block[100] rx_header[3] eg_data[100] scan_in[3] cfg_enable ig_data[23] tx_block[0]
SEARCH_THREADS ?= 1
SEARCH_REPEATS ?= 3
SEARCH_CRPR ?= on

# $(call search_cost,NAME,LEVEL,LAYOUT,SPEF,SDC,PORTS,THREAD_COUNTS)
search_cost = @mkdir -p $(SEARCH_DIR); \
	LEVEL=$(2) LAYOUT=$(3) SPEF=$(4) SDC=$(5) PORTS='$(6)' THREAD_COUNTS='$(7)' REPEATS=$(SEARCH_REPEATS) CRPR=$(SEARCH_CRPR) PLATFORM_DIR=$(PLATFORM_DIR) \
		PORT_DIR=$(PORT_DIR) $(OPENROAD) -exit -no_splash -threads 1 flow/port_search_cost.tcl > $(SEARCH_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(SEARCH_DIR)/$(1).log; exit 1; }; \
	grep -E '^(layout|constraints|size|endpoints|search|fanout|session)' $(SEARCH_DIR)/$(1).log | tee $(SEARCH_DIR)/$(1).txt
top_search_cost = $(call search_cost,$(1),tarn_ctr,$(SIGNOFF_LAYOUT),$(SIGNOFF_SPEF_DIR)/SS.spef,$(2),$(SEARCH_PORTS),$(3))

# SDC copies
# Without the path exceptions; with one clock for all 32 receive lanes and one for all eight transmit
# ports, the exceptions kept; and with core_clk alone, every port delay moved onto it and no exception.
# Each copy must differ from the committed file where it is meant to.
EXCEPTION_LINES := ^\s*(set_false_path|set_multicycle_path|set_max_delay|set_clock_groups)

$(SEARCH_DIR)/tarn_ctr.func.no-exceptions.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -Ev '$(EXCEPTION_LINES)' $< > $@
	test $$(grep -Ec '$(EXCEPTION_LINES)' $<) -gt 0 && ! grep -Eq '$(EXCEPTION_LINES)' $@

$(SEARCH_DIR)/tarn_port.func.no-exceptions.sdc: $(PORT_SDC)
	@mkdir -p $(@D)
	grep -Ev '$(EXCEPTION_LINES)' $< > $@
	test $$(grep -Ec '$(EXCEPTION_LINES)' $<) -gt 0 && ! grep -Eq '$(EXCEPTION_LINES)' $@

$(SEARCH_DIR)/tarn_ctr.func.merged-clocks.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	sed -e 's/^    create_clock -name rx_clk_\$$lane .*/    if {$$lane == 0} {create_clock -name rx_clk_all -period $$lane_period [get_ports {rx_clk[*]}]}/' \
		-e 's/^    create_clock -name tx_clk_\$$port .*/    if {$$port == 0} {create_clock -name tx_clk_all -period $$lane_period [get_ports {tx_clk[*]}]}/' \
		-e 's/-clock rx_clk_\$$lane/-clock rx_clk_all/' -e 's/-clock tx_clk_\$$port/-clock tx_clk_all/' \
		-e 's/rx_clk_\[expr {4 \* \$$port[ +2]*}\]/rx_clk_all/g' -e 's/tx_clk_\$$port\]/tx_clk_all]/' $< > $@
	! grep -Eq '(rx|tx)_clk_(\$$|\[expr)' $@
	test $$(grep -c 'create_clock' $@) -eq 4

$(SEARCH_DIR)/tarn_ctr.func.core-only.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	grep -Ev '$(EXCEPTION_LINES)|create_clock -name (rx_clk|tx_clk|hclk)|set_clock_uncertainty .*(rx_clk|hclk)' $< \
		| sed -e 's/-clock rx_clk_\$$lane/-clock core_clk/' -e 's/-clock tx_clk_\$$port/-clock core_clk/' \
		-e 's/at_mean_arrival hclk/at_mean_arrival core_clk/' \
		-e 's/rx_clk_\[expr {4 \* \$$port[ +2]*}\]/core_clk/g' -e 's/tx_clk_\$$port\]/core_clk]/' > $@
	! grep -Eq '(rx|tx)_clk_(\$$|\[expr)|hclk\]' $@
	test $$(grep -c 'create_clock' $@) -eq 1

.PHONY: port-search-cost port-search-cost-threads port-search-cost-func port-search-cost-func-no-exceptions \
	port-search-cost-func-merged-clocks port-search-cost-func-core-only port-search-cost-port port-search-cost-port-shift \
	port-search-cost-port-no-exceptions port-search-cost-port-no-crpr port-search-cost-port-no-crpr-run

# Shift mode, one thread, as sign-off's audit runs.
port-search-cost:
	$(call top_search_cost,shift.as-is,constraints/tarn_ctr.shift.sdc,$(SEARCH_THREADS))

# The only run above four threads: the same searches at 1, 4 and 8.
port-search-cost-threads:
	$(call top_search_cost,shift.threads,constraints/tarn_ctr.shift.sdc,1 4 8)

port-search-cost-func:
	$(call top_search_cost,func.as-is,$(TOP_SDC),$(SEARCH_THREADS))

port-search-cost-func-no-exceptions: $(SEARCH_DIR)/tarn_ctr.func.no-exceptions.sdc
	$(call top_search_cost,func.no-exceptions,$<,$(SEARCH_THREADS))

port-search-cost-func-merged-clocks: $(SEARCH_DIR)/tarn_ctr.func.merged-clocks.sdc
	$(call top_search_cost,func.merged-clocks,$<,$(SEARCH_THREADS))

port-search-cost-func-core-only: $(SEARCH_DIR)/tarn_ctr.func.core-only.sdc
	$(call top_search_cost,func.core-only,$<,$(SEARCH_THREADS))

# The partition's routed layout alone, read from its DEF (the router's database is not OpenROAD's).
port-search-cost-port:
	$(call search_cost,port.func.as-is,tarn_port,$(PORT_DIR)/final.def,$(PORT_DIR)/final.spef,$(PORT_SDC),$(SEARCH_PORT_PORTS),$(SEARCH_THREADS))

port-search-cost-port-no-exceptions: $(SEARCH_DIR)/tarn_port.func.no-exceptions.sdc
	$(call search_cost,port.func.no-exceptions,tarn_port,$(PORT_DIR)/final.def,$(PORT_DIR)/final.spef,$(SEARCH_DIR)/tarn_port.func.no-exceptions.sdc,$(SEARCH_PORT_PORTS),$(SEARCH_THREADS))

# The same with the timer's common-path pessimism removal off: not sign-off's analysis, only a measure of
# what that removal adds to the tags.
port-search-cost-port-no-crpr:
	$(MAKE) --no-print-directory SEARCH_CRPR=off port-search-cost-port-no-crpr-run

port-search-cost-port-no-crpr-run:
	$(call search_cost,port.func.no-crpr,tarn_port,$(PORT_DIR)/final.def,$(PORT_DIR)/final.spef,$(PORT_SDC),$(SEARCH_PORT_PORTS),$(SEARCH_THREADS))

port-search-cost-port-shift:
	$(call search_cost,port.shift.as-is,tarn_port,$(PORT_DIR)/final.def,$(PORT_DIR)/final.spef,$(PORT_SHIFT_SDC),$(SEARCH_PORT_PORTS),$(SEARCH_THREADS))

# PHY PORT TIMING
# Every receive input and transmit output of the top timed through the partitions' views, as sign-off
# reads the top: its flat layout and parasitics, one corner a session, the functional SDC. Like the
# search cost, it reads a sign-off run's layout and the partition's views as they stand, and starts no
# layout stage.
PHY_DIR := $(REPORT_DIR)/phy_ports
PHY_RUN = PLATFORM_DIR=$(PLATFORM_DIR) PORT_DIR=$(PORT_DIR) LAYOUT=$(SIGNOFF_LAYOUT) $(OPENROAD) -exit -no_splash \
	-threads $(REPORT_THREADS) flow/phy_port_timing.tcl

.PHONY: phy-port-timing phy-port-timing-bad

# The two corners run one after the other, since each session holds the whole top.
phy-port-timing:
	@mkdir -p $(PHY_DIR)
	@for corner in slow fast; do \
		spef=$(SIGNOFF_SPEF_DIR)/$$(test $$corner = slow && echo SS || echo FF).spef; \
		CORNER=$$corner SPEF=$$spef SDC=$(TOP_SDC) REPORT=$(PHY_DIR)/$$corner.txt $(PHY_RUN) > $(PHY_DIR)/$$corner.log 2>&1 \
			|| { grep -v WARNING $(PHY_DIR)/$$corner.log | tail -30; exit 1; }; \
		cat $(PHY_DIR)/$$corner.txt; done

# The check must fail on a bad input: the functional SDC with rx_block[100]'s input delays left out.
PHY_BAD_SDC := $(PHY_DIR)/no_rx_block_100.sdc

phy-port-timing-bad:
	@mkdir -p $(PHY_DIR)
	sed '/^    lappend lane_pins "rx_header/a\    set lane_pins [lsearch -all -inline -not -exact $$lane_pins {rx_block[100]}]' $(TOP_SDC) > $(PHY_BAD_SDC)
	grep -q 'lsearch -all -inline -not -exact $$lane_pins {rx_block\[100\]}' $(PHY_BAD_SDC)
	CORNER=slow SPEF=$(SIGNOFF_SPEF_DIR)/SS.spef SDC=$(PHY_BAD_SDC) REPORT=$(PHY_DIR)/bad.txt $(PHY_RUN) > $(PHY_DIR)/bad.log 2>&1; \
		test $$? -ne 0
	grep "FAIL rx_block\[100\] has no timed setup path" $(PHY_DIR)/bad.txt
