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
# own message: the partition with the limits cut to 300 ps and 30 ps, the partition with a list that
# names a fifth lane and garbles the transmit read pointer's line, and the merge with the top's table cut
# short.
GRAY_BAD_DIR := $(REPORT_DIR)/gray_bad
GRAY_BAD_ENV = $(PORT_REPORT_ENV) $(GRAY_ENV)

gray-report-bad: $(PORT_DIR)/final.def $(GRAY_BUSES)
	@mkdir -p $(GRAY_BAD_DIR)
	REPORT=$(GRAY_BAD_DIR)/limits.txt $(GRAY_BAD_ENV) GRAY_DELAY_LIMIT=300 GRAY_SKEW_LIMIT=30 \
		$(REPORT_RUN) flow/gray_report.tcl > $(GRAY_BAD_DIR)/limits.log 2>&1; test $$? -ne 0
	grep -F 'u_tx_path.u_tx_fifo.u_fifo.rd_ptr_gray: delay 347.2 ps at slow, limit 300 ps' $(GRAY_BAD_DIR)/limits.log
	grep -F 'u_rx_path.g_lane[3].u_buffer.u_fifo.wr_ptr_gray: skew 35.3 ps at slow, limit 30 ps' $(GRAY_BAD_DIR)/limits.log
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
# Times OpenSTA's path search from and to a few of the top's ports on the layout of a sign-off run
# (SIGNOFF_OUT), the search that sign-off's timing audit makes for every port. A measurement, not a check.
SIGNOFF_OUT ?= build/signoff/tarn_ctr
SEARCH_PORTS ?= cs_dn_data[144] cs_dn_data[145] rx_block[100] scan_in[3] cs_up_data[23]

.PHONY: port-search-cost
port-search-cost:
	@mkdir -p $(REPORT_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_OUT=$(SIGNOFF_OUT) PORT_DIR=$(PORT_DIR) PORTS='$(SEARCH_PORTS)' \
		$(OPENROAD) -exit -no_splash -threads 1 flow/port_search_cost.tcl > $(REPORT_DIR)/port_search_cost.log 2>&1 \
		|| { tail -20 $(REPORT_DIR)/port_search_cost.log; exit 1; }
	@grep -v "^\[WARN\|^Warning" $(REPORT_DIR)/port_search_cost.log | grep "ms$$\|full timing"
