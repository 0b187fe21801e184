# LAYOUT PICTURES
# The committed doc/images/tarn_ctr.png and tarn_port.png are made by this target from each level's
# final layout.
doc-image: $(TOP_DIR)/final.def $(PORT_DIR)/final.def
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_DIR)/final.def PORT_LEF=$(PORT_DIR)/views/tarn_port.lef IMAGE=doc/images/tarn_ctr.png \
		PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/tarn_ctr/doc_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PORT_DIR)/final.def IMAGE=doc/images/tarn_port.png \
		PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/tarn_port/doc_image.tcl
