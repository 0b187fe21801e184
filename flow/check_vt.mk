# THRESHOLD FLAVOURS
# SLVT cells may be at most a quarter of a level's standard cells. The top is counted on its placed DEF
# where its layout stages exist, or else on its synthesized netlist, with partitions and macros left out.
CHECK_VT := flow/check_vt.py
TOP_VT_DEPEND := $(if $(wildcard flow/tarn_ctr/top.mk),$(TOP_DIR)/place.odb,$(TOP_DIR)/synth.v)
TOP_VT_NETLIST := $(if $(wildcard flow/tarn_ctr/top.mk),$(TOP_DIR)/place.def,$(TOP_DIR)/synth.v)

.PHONY: check-vt-port check-vt-top check-vt-case

check-vt-port: $(PORT_DIR)/place.odb
	$(PYTHON) $(CHECK_VT) $(PORT_DIR)/place.def

check-vt-top: $(TOP_VT_DEPEND)
	$(PYTHON) $(CHECK_VT) $(TOP_VT_NETLIST)

# The case has four SLVT cells out of seven, so the check must fail on the share and on nothing else.
check-vt-case:
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) $(CHECK_VT) tests/cases/check_vt_slvt_heavy.def > $(FLOW_DIR)/check_vt_case.log; test $$? -eq 1
	grep "check-vt FAIL: SLVT share 57.1%" $(FLOW_DIR)/check_vt_case.log
