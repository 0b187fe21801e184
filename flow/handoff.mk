# HAND-OFF SET
# Each level's GDS, abstract, timing views, netlist, SPEF and constraints by mode, gathered in one folder
# a level for chip integration. Files are named LEVEL.CORNER.EXT, with the corners ss, ff and tt.
HANDOFF_SET := build/handoff
HANDOFF_CORNERS_NAMED := slow:ss fast:ff typical:tt

# The kit's extraction rules hold a single corner, so the flow's one SPEF of each level is handed over
# under every corner's name.
HANDOFF_PORT_FILES := $(PORT_DIR)/final.gds $(PORT_DIR)/final.v $(PORT_DIR)/final.spef $(PORT_VIEWS) $(PORT_SDC) $(PORT_SHIFT_SDC)
HANDOFF_TOP_FILES := $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef $(HANDOFF_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC)

# $(call handoff_level,LEVEL,RESULTS,VIEWS,FUNC_SDC,SHIFT_SDC) copies one level into the set.
define handoff_level
	@mkdir -p $(HANDOFF_SET)/$(1)
	cp $(2)/final.gds $(HANDOFF_SET)/$(1)/$(1).gds
	cp $(2)/final.v $(HANDOFF_SET)/$(1)/$(1).v
	cp $(3)/$(1).lef $(HANDOFF_SET)/$(1)/$(1).lef
	for pair in $(HANDOFF_CORNERS_NAMED); do \
		cp $(3)/$(1)_$${pair%%:*}.lib $(HANDOFF_SET)/$(1)/$(1).$${pair##*:}.lib || exit 1; \
		cp $(2)/final.spef $(HANDOFF_SET)/$(1)/$(1).$${pair##*:}.spef || exit 1; \
	done
	cp $(4) $(HANDOFF_SET)/$(1)/$(1).func.sdc
	cp $(5) $(HANDOFF_SET)/$(1)/$(1).shift.sdc
	cd $(HANDOFF_SET)/$(1) && sha256sum $(1).* > SHA256SUMS
endef

.PHONY: views

views: views-port $(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES)
	rm -rf $(HANDOFF_SET)
	$(call handoff_level,tarn_port,$(PORT_DIR),$(PORT_VIEW_DIR),$(PORT_SDC),$(PORT_SHIFT_SDC))
	$(call handoff_level,tarn_ctr,$(TOP_DIR),$(HANDOFF_DIR),$(TOP_SDC),$(TOP_SHIFT_SDC))
	@ls -l $(HANDOFF_SET)/tarn_port $(HANDOFF_SET)/tarn_ctr
