# FOUR-STATE RESET CHECK
# Every control output of a level must be known after reset, on RTL and on the synthesized netlists.
RESET_X_RUN = SIM=$(SIM) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) tools/reset_x.sh
RESET_X_DIR := build/reset_x

.PHONY: reset-x-port reset-x-port-rtl reset-x-port-netlist reset-x-top reset-x-top-rtl reset-x-top-netlist reset-x-undriven

reset-x-port: reset-x-port-rtl reset-x-port-netlist
reset-x-top: reset-x-top-rtl reset-x-top-netlist

reset-x-port-rtl:
	$(RESET_X_RUN) tarn_port $(RESET_X_DIR)/tarn_port_rtl

reset-x-port-netlist: $(PORT_DIR)/synth.v
	$(RESET_X_RUN) tarn_port $(RESET_X_DIR)/tarn_port_netlist --netlist $(PORT_DIR)/synth.v

reset-x-top-rtl:
	$(RESET_X_RUN) tarn_ctr $(RESET_X_DIR)/tarn_ctr_rtl

reset-x-top-netlist: $(TOP_DIR)/synth.v $(PORT_DIR)/synth.v
	$(RESET_X_RUN) tarn_ctr $(RESET_X_DIR)/tarn_ctr_netlist --netlist $(TOP_DIR)/synth.v --netlist $(PORT_DIR)/synth.v

# The check must fail when an input is left floating. An undriven fc_release_valid makes the FCCL in
# the transmitted FC blocks unknown in RTL, and an undriven eg_valid makes eg_credit unknown in the netlist.
reset-x-undriven: $(PORT_DIR)/synth.v
	$(RESET_X_RUN) tarn_port $(RESET_X_DIR)/undriven_rtl +float=fc_release_valid; test $$? -eq 1
	grep -q "unknown tx_block" $(RESET_X_DIR)/undriven_rtl/sim.log
	$(RESET_X_RUN) tarn_port $(RESET_X_DIR)/undriven_netlist --netlist $(PORT_DIR)/synth.v +float=eg_valid; test $$? -eq 1
	grep -q "unknown eg_credit" $(RESET_X_DIR)/undriven_netlist/sim.log
