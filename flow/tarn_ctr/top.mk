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
	$(call stamp,$(TOP_DIR)/synth.v $(PORT_LEF) $(PORT_LIB_SS) flow/tarn_ctr/floorplan.tcl flow/tarn_ctr/pins.tcl flow/common/scan.tcl $(TOP_FLOW_COMMON))

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.sha
	TOP_SCRIPT=flow/tarn_ctr/floorplan.tcl $(TOP_PNR_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/floorplan.record.json) > $(TOP_DIR)/logs/floorplan.log 2>&1 || { tail -40 $(TOP_DIR)/logs/floorplan.log; exit 1; }

$(TOP_DIR)/pdn.sha: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/tarn_ctr/pdn.tcl $(TOP_FLOW_COMMON))

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.sha
	TOP_SCRIPT=flow/tarn_ctr/pdn.tcl $(TOP_PNR_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/pdn.record.json) > $(TOP_DIR)/logs/pdn.log 2>&1 || { tail -40 $(TOP_DIR)/logs/pdn.log; exit 1; }

$(TOP_DIR)/place.sha: $(TOP_DIR)/pdn.odb FORCE
	$(call stamp,$< $(PORT_LIB_SS) flow/tarn_ctr/place.tcl flow/common/scan.tcl flow/common/reports.tcl $(TOP_FLOW_COMMON))

$(TOP_DIR)/place.odb: $(TOP_DIR)/place.sha
	TOP_SCRIPT=flow/tarn_ctr/place.tcl $(TOP_PNR_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/place.record.json) > $(TOP_DIR)/logs/place.log 2>&1 || { tail -40 $(TOP_DIR)/logs/place.log; exit 1; }

# PICTURES
$(TOP_DIR)/%.png: $(TOP_DIR)/%.odb flow/tarn_ctr/image.tcl
	DEF=$(TOP_DIR)/$*.def IMAGE=$@ $(TOP_IMAGE) > $(TOP_DIR)/logs/$*.image.log 2>&1 || { tail -20 $(TOP_DIR)/logs/$*.image.log; exit 1; }

floorplan-top: $(TOP_DIR)/floorplan.odb $(TOP_DIR)/floorplan.png
pdn-top: $(TOP_DIR)/pdn.odb
place-top: $(TOP_DIR)/place.odb $(TOP_DIR)/floorplan.png $(TOP_DIR)/place.png

# CLOCK TREE TO GDS
# From the clock tree on, the partition is timed by its routed views, whose insertion delay the top's
# tree is balanced to, and both modes are loaded at the slow and the fast corner.
PORT_ROUTED_LIBS := $(PORT_VIEW_DIR)/tarn_port_slow.lib $(PORT_VIEW_DIR)/tarn_port_fast.lib
TOP_SHIFT_SDC := constraints/tarn_ctr.shift.sdc
TOP_TIMING := flow/tarn_ctr/modes.tcl flow/tarn_ctr/clocks.tcl flow/tarn_port/reports.tcl $(TOP_SHIFT_SDC) $(PORT_ROUTED_LIBS)
TOP_STAGE_ENV := $(TOP_PNR_ENV) SHIFT_SDC=$(TOP_SHIFT_SDC) PORT_VIEW_DIR=$(PORT_VIEW_DIR) PORT_DIR=$(PORT_DIR)

.PHONY: cts-top route-top eco-top final-top handoff-top

# $(call top_stage,SCRIPT[,RUN]) runs one stage script of the top; RUN names its log and record.
top_stage = TOP_SCRIPT=flow/tarn_ctr/$(1).tcl $(TOP_STAGE_ENV) $(call PNR_RUN,$(PNR_TOP),$(TOP_DIR)/logs/$(or $(2),$(1)).record.json) \
	> $(TOP_DIR)/logs/$(or $(2),$(1)).log 2>&1 || { tail -40 $(TOP_DIR)/logs/$(or $(2),$(1)).log; exit 1; }

$(TOP_DIR)/cts.sha: $(TOP_DIR)/place.odb $(PORT_ROUTED_LIBS) FORCE
	$(call stamp,$(TOP_DIR)/place.odb flow/tarn_ctr/cts.tcl $(TOP_TIMING) $(TOP_FLOW_COMMON))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.sha
	$(call top_stage,cts)

$(TOP_DIR)/route.sha: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$< flow/tarn_ctr/route.tcl $(TOP_TIMING) $(TOP_FLOW_COMMON))

$(TOP_DIR)/route.odb: $(TOP_DIR)/route.sha
	$(call top_stage,route)

# Delay cells on the partition pins whose shift-mode hold only flat timing sees, read from flat timing of
# the routed top with the partition's netlist and SPEF.
TOP_ECO_INPUTS := flow/tarn_ctr/eco.tcl flow/tarn_ctr/eco_hold.tcl flow/tarn_ctr/eco_rails.tcl flow/flat_design.tcl $(PORT_DIR)/final.v $(PORT_DIR)/final.spef

$(TOP_DIR)/eco.sha: $(TOP_DIR)/route.odb $(PORT_DIR)/final.v $(PORT_DIR)/final.spef FORCE
	$(call stamp,$< $(TOP_ECO_INPUTS) $(TOP_TIMING) $(TOP_FLOW_COMMON))

$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.sha
	$(call top_stage,eco)

# Fill, checks, the final database, DEF, netlist and SPEF.
$(TOP_DIR)/final.sha: $(TOP_DIR)/eco.odb FORCE
	$(call stamp,$< flow/tarn_ctr/finish.tcl $(TOP_TIMING) $(TOP_FLOW_COMMON))

$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/final.sha
	$(call top_stage,finish)

# GDS
# The kit's cells and the routed partition merged into the final DEF. The register files have no layout,
# so their cells stay empty. The merge finds relative paths from the DEF's folder, so these are absolute.
TOP_GDS_CELLS := $(PORT_GDS_CELLS) $(abspath $(PORT_DIR)/final.gds)
TOP_GDS_LEFS := $(PORT_GDS_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(PORT_VIEW_DIR)/tarn_port.lef)
TOP_GDS_EMPTY := fakeregfile_.*

# The stamp takes the partition's files by their paths in the checkout, since a hash listing of absolute
# paths changes with the checkout's folder and would redo the merge in every clone.
TOP_GDS_STAMPED := $(PORT_GDS_CELLS) $(PORT_DIR)/final.gds $(PORT_GDS_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(PORT_VIEW_DIR)/tarn_port.lef

$(TOP_DIR)/gds.sha: $(TOP_DIR)/final.def $(PORT_DIR)/final.gds $(PORT_VIEW_DIR)/tarn_port.lef FORCE
	$(call stamp,$< flow/common/gds.py $(TOP_GDS_STAMPED),$(TOP_GDS_EMPTY))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.sha
	$(KLAYOUT) -zz -rd design=$(TOP_DIR)/final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lefs=$(TOP_GDS_LEFS)' \
		-rd 'cells=$(TOP_GDS_CELLS)' -rd 'empty=$(TOP_GDS_EMPTY)' -rd out=$@ -r flow/common/gds.py \
		> $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; exit 1; }

# HAND-OFF VIEWS
# The top's abstract and a timing view of each corner, one session a corner, from the final database.
HANDOFF_DIR := $(TOP_DIR)/handoff
HANDOFF_CORNERS := slow fast typical
HANDOFF_VIEWS := $(HANDOFF_DIR)/tarn_ctr.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tarn_ctr_$(corner).lib)

$(HANDOFF_DIR)/handoff.sha: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PORT_VIEW_DIR)/tarn_port_typical.lib FORCE
	$(call stamp,$(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(PORT_VIEW_DIR)/tarn_port_typical.lib flow/tarn_ctr/handoff.tcl \
		$(TOP_TIMING) $(TOP_FLOW_COMMON))

$(HANDOFF_DIR)/tarn_ctr.lef $(HANDOFF_DIR)/tarn_ctr_slow.lib &: $(HANDOFF_DIR)/handoff.sha
	CORNER=slow HANDOFF_DIR=$(HANDOFF_DIR) $(call top_stage,handoff,handoff.slow)

$(HANDOFF_DIR)/tarn_ctr_%.lib: $(HANDOFF_DIR)/handoff.sha
	CORNER=$* HANDOFF_DIR=$(HANDOFF_DIR) $(call top_stage,handoff,handoff.$*)

cts-top: $(TOP_DIR)/cts.odb $(TOP_DIR)/cts.png
route-top: $(TOP_DIR)/route.odb
eco-top: $(TOP_DIR)/eco.odb
final-top: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.png
handoff-top: $(HANDOFF_VIEWS)
