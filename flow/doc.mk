# LAYOUT PICTURES
# The committed doc/images/tarn_ctr.png and tarn_port.png are made by this target from each level's
# final layout.
doc-image: $(TOP_DIR)/final.def $(PORT_DIR)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def PORT_LEF=$(PORT_DIR)/views/tarn_port.lef IMAGE=doc/images/tarn_ctr.png \
		PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/tarn_ctr/doc_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PORT_DIR)/final.def IMAGE=doc/images/tarn_port.png \
		PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/tarn_port/doc_image.tcl

# UNIT PICTURE
# The top's placed cells coloured by unit over its floorplan, committed as doc/images/tarn_ctr_units.png.
# The drawing reads only the final DEF and the LEF sizes, so it needs no timing session.
UNIT_IMAGE_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PORT_DIR)/views/tarn_port.lef

.PHONY: unit-image

unit-image: $(TOP_DIR)/final.def $(PORT_DIR)/views/tarn_port.lef flow/tarn_ctr/unit_image.py
	@mkdir -p doc/images $(TOP_DIR)/logs
	$(KLAYOUT) -zz -rd design=$(TOP_DIR)/final.def -rd 'lefs=$(UNIT_IMAGE_LEFS)' -rd width_px=1600 \
		-rd out=doc/images/tarn_ctr_units.png -r flow/tarn_ctr/unit_image.py > $(TOP_DIR)/logs/unit_image.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/logs/unit_image.log; exit 1; }
	cat $(TOP_DIR)/logs/unit_image.log
