# TOP LEVEL FLOW
# Included by the Makefile, after the partition flow and the top's synthesis, whose folders, SDC files and
# stamp it shares.

VIEW_DIR := $(TOP_DIR)/views
PNR_TOP := tools/pnr_top.tcl
PORT_LEF := $(VIEW_DIR)/tarn_port.lef
PORT_LIB_SS := $(VIEW_DIR)/tarn_port.ss.lib
PORT_LIB_FF := $(VIEW_DIR)/tarn_port.ff.lib

.PHONY: views-port floorplan-top pdn-top place-top

# PARTITION VIEWS
# The abstract and the timing view of each corner come from the placed partition, one session a corner.
VIEW_ENV := TOP_SCRIPT=flow/tarn_ctr/views.tcl VIEW_DIR=$(VIEW_DIR) PORT_DB=$(PORT_DIR)/place.odb SDC=$(PORT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)

$(VIEW_DIR)/views.sha: $(PORT_DIR)/place.odb FORCE
	$(call stamp,$< $(PORT_SDC) flow/tarn_ctr/views.tcl flow/tarn_ctr/settings.tcl flow/common/settings.tcl tools/tools.mk $(PNR_STAGE) $(PNR_TOP))

$(PORT_LEF) $(PORT_LIB_SS) &: $(VIEW_DIR)/views.sha
	@mkdir -p $(TOP_DIR)/logs
	CORNER=ss $(VIEW_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/views.ss.record.json) > $(TOP_DIR)/logs/views.ss.log 2>&1 || { tail -40 $(TOP_DIR)/logs/views.ss.log; exit 1; }

$(PORT_LIB_FF): $(VIEW_DIR)/views.sha
	@mkdir -p $(TOP_DIR)/logs
	CORNER=ff $(VIEW_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/views.ff.record.json) > $(TOP_DIR)/logs/views.ff.log 2>&1 || { tail -40 $(TOP_DIR)/logs/views.ff.log; exit 1; }

views-port: $(PORT_LEF) $(PORT_LIB_SS) $(PORT_LIB_FF)

# TOP SYNTHESIS
# The partition's slow view times the paths across its pins.
$(TOP_DIR)/synth.v: TOP_SYNTH_ARGS += -lib $(PORT_LIB_SS)
$(TOP_DIR)/synth.v: $(PORT_LIB_SS)

# TOP LAYOUT
TOP_PNR_ENV := RESULTS_DIR=$(TOP_DIR) VIEW_DIR=$(VIEW_DIR) NETLIST=$(TOP_DIR)/synth.v SDC=$(TOP_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
TOP_FLOW_COMMON := flow/common/settings.tcl flow/tarn_ctr/settings.tcl $(TOP_SDC) tools/tools.mk $(PNR_STAGE) $(PNR_TOP)
TOP_IMAGE = QT_QPA_PLATFORM=offscreen VIEW_DIR=$(VIEW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/tarn_ctr/image.tcl

$(TOP_DIR)/floorplan.sha: $(TOP_DIR)/synth.v $(PORT_LEF) $(PORT_LIB_SS) FORCE
	$(call stamp,$(TOP_DIR)/synth.v $(PORT_LEF) $(PORT_LIB_SS) flow/tarn_ctr/floorplan.tcl flow/tarn_ctr/pins.tcl $(TOP_FLOW_COMMON))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha
	TOP_SCRIPT=flow/tarn_ctr/floorplan.tcl $(TOP_PNR_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/floorplan.record.json) > $(TOP_DIR)/logs/floorplan.log 2>&1 || { tail -40 $(TOP_DIR)/logs/floorplan.log; exit 1; }

$(TOP_DIR)/pdn.sha: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/tarn_ctr/pdn.tcl $(TOP_FLOW_COMMON))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sha
	TOP_SCRIPT=flow/tarn_ctr/pdn.tcl $(TOP_PNR_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/pdn.record.json) > $(TOP_DIR)/logs/pdn.log 2>&1 || { tail -40 $(TOP_DIR)/logs/pdn.log; exit 1; }

$(TOP_DIR)/place.sha: $(TOP_DIR)/pdn.odb FORCE
	$(call stamp,$< $(PORT_LIB_SS) flow/tarn_ctr/place.tcl flow/common/reports.tcl $(TOP_FLOW_COMMON))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha
	TOP_SCRIPT=flow/tarn_ctr/place.tcl $(TOP_PNR_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/place.record.json) > $(TOP_DIR)/logs/place.log 2>&1 || { tail -40 $(TOP_DIR)/logs/place.log; exit 1; }

# PICTURES
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/tarn_ctr/image.tcl
	DEF=$(TOP_DIR)/$*.def IMAGE=$@ $(TOP_IMAGE) > $(TOP_DIR)/logs/$*.image.log 2>&1 || { tail -20 $(TOP_DIR)/logs/$*.image.log; exit 1; }

floorplan-top: $(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.png
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png
