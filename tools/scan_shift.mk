# SCAN SHIFT
# A marked pattern is flushed through every scan chain of a level's stitched netlist in poppy.
SCAN_SHIFT_RUN = SIM=$(SIM) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON=$(PYTHON) tools/scan_shift.sh
SCAN_SHIFT_DIR := build/scan_shift

.PHONY: scan-shift-port scan-shift-top scan-shift-cut

scan-shift-port: $(PORT_DIR)/final.v
	$(SCAN_SHIFT_RUN) tarn_port 8 $(SCAN_SHIFT_DIR)/tarn_port --netlist $(PORT_DIR)/final.v

# The top's placement does not stitch its own chains (scan_in[71:64]) yet, so there is nothing to run.
scan-shift-top:
	@echo "tarn_ctr scan-shift FAIL: the top's own scan chains are not stitched yet" >&2
	@exit 1

# The check must fail on a broken chain. The 1000th scan flip-flop of the netlist gets an open SI pin,
# and its chain must then give no known output.
scan-shift-cut: $(PORT_DIR)/final.v
	rm -rf $(SCAN_SHIFT_DIR)/cut
	$(SCAN_SHIFT_RUN) tarn_port 8 $(SCAN_SHIFT_DIR)/cut --netlist $(PORT_DIR)/final.v --cut-si 1000; test $$? -eq 1
	grep -q "FAIL at cycle .*no output" $(SCAN_SHIFT_DIR)/cut/sim.log
