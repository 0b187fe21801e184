# SCAN SHIFT
# A marked pattern is flushed through every scan chain of a level's stitched netlist in poppy.
SCAN_SHIFT_RUN = SIM=$(SIM) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) tools/scan_shift.sh
SCAN_SHIFT_DIR := build/scan_shift

.PHONY: scan-shift-port scan-shift-top scan-shift-cut

scan-shift-port: $(PORT_DIR)/final.v
	$(SCAN_SHIFT_RUN) tarn_port 8 $(SCAN_SHIFT_DIR)/tarn_port --netlist $(PORT_DIR)/final.v

# The top runs with the partition's netlist in every column, so its 72 chains are flushed together.
scan-shift-top: $(TOP_DIR)/final.v $(PORT_DIR)/final.v
	$(SCAN_SHIFT_RUN) tarn_ctr 72 $(SCAN_SHIFT_DIR)/tarn_ctr --netlist $(TOP_DIR)/final.v --netlist $(PORT_DIR)/final.v \
		--netlist tb/fakeregfile_128x64.sv

# The check must fail on a broken chain. The 1000th scan flip-flop of the netlist gets an open SI pin,
# and its chain must then give no known output.
scan-shift-cut: $(PORT_DIR)/final.v
	rm -rf $(SCAN_SHIFT_DIR)/cut
	$(SCAN_SHIFT_RUN) tarn_port 8 $(SCAN_SHIFT_DIR)/cut --netlist $(PORT_DIR)/final.v --cut-si 1000; test $$? -eq 1
	grep -q "FAIL at cycle .*no output" $(SCAN_SHIFT_DIR)/cut/sim.log
