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

.PHONY: gray-report-port clock-report-port gray-report-top clock-report-top top-routed

gray-report-port: $(PORT_DIR)/final.def
	$(call extracted_report,gray_report,gray_buses,$(PORT_REPORT_ENV))

clock-report-port: $(PORT_DIR)/final.def
	$(call extracted_report,clock_report,clock_trees_port,$(PORT_REPORT_ENV))

# The top is timed flat with every partition's netlist and SPEF, once its own route exists.
top-routed:
	@for file in $(TOP_DIR)/final.v $(TOP_DIR)/final.spef; do \
		test -f $$file || { echo "top not routed yet: $$file is missing"; exit 1; }; done

gray-report-top: top-routed $(PORT_DIR)/final.def
	$(call extracted_report,gray_report,gray_buses_top,$(TOP_REPORT_ENV))

clock-report-top: top-routed $(PORT_DIR)/final.def
	$(call extracted_report,clock_report,clock_trees_top,$(TOP_REPORT_ENV))
