# HAND-OFF SET
# Each level's GDS, abstract, timing views, netlist, SPEF and constraints by mode, gathered in one folder
# a level for chip integration.
HANDOFF_SET := build/handoff

.PHONY: views

views: final-port views-port final-top handoff-top
	@mkdir -p $(HANDOFF_SET)/tarn_port $(HANDOFF_SET)/tarn_ctr
	cp $(PORT_DIR)/final.gds $(HANDOFF_SET)/tarn_port/tarn_port.gds
	cp $(PORT_DIR)/final.v $(HANDOFF_SET)/tarn_port/tarn_port.v
	cp $(PORT_DIR)/final.spef $(HANDOFF_SET)/tarn_port/tarn_port.spef
	cp $(PORT_VIEWS) $(HANDOFF_SET)/tarn_port/
	cp $(PORT_SDC) $(HANDOFF_SET)/tarn_port/tarn_port.func.sdc
	cp $(PORT_SHIFT_SDC) $(HANDOFF_SET)/tarn_port/tarn_port.shift.sdc
	cp $(TOP_DIR)/final.gds $(HANDOFF_SET)/tarn_ctr/tarn_ctr.gds
	cp $(TOP_DIR)/final.v $(HANDOFF_SET)/tarn_ctr/tarn_ctr.v
	cp $(TOP_DIR)/final.spef $(HANDOFF_SET)/tarn_ctr/tarn_ctr.spef
	cp $(HANDOFF_VIEWS) $(HANDOFF_SET)/tarn_ctr/
	cp $(TOP_SDC) $(HANDOFF_SET)/tarn_ctr/tarn_ctr.func.sdc
	cp $(TOP_SHIFT_SDC) $(HANDOFF_SET)/tarn_ctr/tarn_ctr.shift.sdc
	@ls -l $(HANDOFF_SET)/tarn_port $(HANDOFF_SET)/tarn_ctr
