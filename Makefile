include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

# The partition is synthesized at the RTL's own EB_DEPTH, which the top uses too. EB_DEPTH=N on the
# command line overrides it, for the sweep that sets it.
EB_DEPTH ?=

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PORT_DIR := build/tarn_port
TOP_DIR := build/tarn_ctr
FLOW_DIR := build/flow

.PHONY: all synth-port floorplan-port pdn-port place-port cts-port route-port final-port views-port check-floorplan-port synth-top eb-sweep counts clean FORCE

all: place-port check-floorplan-port synth-top counts

# CONTENT STAMPS
# A stage's stamp holds the hash of its input files and of its arguments, and is rewritten only when that
# hash changes. Each stage depends on its stamp, so it is redone when the content of an input changes and
# never for a timestamp alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# PARTITION SYNTHESIS
PORT_SDC := constraints/tarn_port.func.sdc
PORT_RESETS := -reset core_rst_n -reset rx_rst_n -reset tx_rst_n
# The partition reads only its own sources, listed in its design description, so that a change
# to the top's RTL leaves the partition's stages alone.
PORT_RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/tarn_port.json"))["files"]))')
PORT_SYNTH_ARGS := tarn_port $(PORT_DIR) $(PORT_SDC) $(if $(EB_DEPTH),EB_DEPTH=$(EB_DEPTH)) $(PORT_RESETS) $(PORT_RTL)

$(PORT_DIR)/synth.sha: FORCE
	$(call stamp,$(PORT_RTL) designs/tarn_port.json $(PORT_SDC) $(SYNTH_SCRIPT) flow/common/settings.tcl tools/tools.mk,$(PORT_SYNTH_ARGS))

$(PORT_DIR)/synth.v: $(PORT_DIR)/synth.sha
	@mkdir -p $(PORT_DIR)/logs
	$(SYNTH_RUN) $(PORT_SYNTH_ARGS) > $(PORT_DIR)/logs/synth.log 2>&1 || { tail -40 $(PORT_DIR)/logs/synth.log; exit 1; }

synth-port: $(PORT_DIR)/synth.v

# PARTITION LAYOUT
PORT_SHIFT_SDC := constraints/tarn_port.shift.sdc
PORT_PNR_ENV := RESULTS_DIR=$(PORT_DIR) NETLIST=$(PORT_DIR)/synth.v SDC=$(PORT_SDC) SHIFT_SDC=$(PORT_SHIFT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
PORT_FLOW_COMMON := flow/common/settings.tcl flow/tarn_port/settings.tcl $(PORT_SDC) tools/tools.mk $(PNR_STAGE)
PORT_TIMING := flow/tarn_port/modes.tcl flow/tarn_port/reports.tcl $(PORT_SHIFT_SDC)

# $(call port_stage,SCRIPT[,RUN]) runs one stage script of the partition; RUN names its log and record.
port_stage = $(PORT_PNR_ENV) $(call PNR_RUN,flow/tarn_port/$(1).tcl,$(PORT_DIR)/logs/$(or $(2),$(1)).record.json) \
	> $(PORT_DIR)/logs/$(or $(2),$(1)).log 2>&1 || { tail -40 $(PORT_DIR)/logs/$(or $(2),$(1)).log; exit 1; }

$(PORT_DIR)/floorplan.sha: $(PORT_DIR)/synth.v FORCE
	$(call stamp,$< flow/tarn_port/floorplan.tcl flow/common/scan.tcl flow/common/pins.tcl $(PORT_FLOW_COMMON))

$(PORT_DIR)/floorplan.odb: $(PORT_DIR)/floorplan.sha
	$(call port_stage,floorplan)

$(PORT_DIR)/pdn.sha: $(PORT_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/tarn_port/pdn.tcl $(PORT_FLOW_COMMON))

$(PORT_DIR)/pdn.odb: $(PORT_DIR)/pdn.sha
	$(call port_stage,pdn)

# Placement swaps the flip-flops for their scan twins and stitches the chains.
$(PORT_DIR)/place.sha: $(PORT_DIR)/pdn.odb FORCE
	$(call stamp,$< flow/tarn_port/place.tcl flow/common/scan.tcl flow/common/reports.tcl $(PORT_FLOW_COMMON))

$(PORT_DIR)/place.odb: $(PORT_DIR)/place.sha
	$(call port_stage,place)

$(PORT_DIR)/cts.sha: $(PORT_DIR)/place.odb FORCE
	$(call stamp,$< flow/tarn_port/cts.tcl $(PORT_TIMING) $(PORT_FLOW_COMMON))

$(PORT_DIR)/cts.odb: $(PORT_DIR)/cts.sha
	$(call port_stage,cts)

$(PORT_DIR)/route.sha: $(PORT_DIR)/cts.odb FORCE
	$(call stamp,$< flow/tarn_port/route.tcl $(PORT_TIMING) $(PORT_FLOW_COMMON))

$(PORT_DIR)/route.odb: $(PORT_DIR)/route.sha
	$(call port_stage,route)

# Fill, checks, the final database, DEF, netlist and SPEF.
$(PORT_DIR)/final.sha: $(PORT_DIR)/route.odb FORCE
	$(call stamp,$< flow/tarn_port/finish.tcl $(PORT_TIMING) $(PORT_FLOW_COMMON))

$(PORT_DIR)/final.odb $(PORT_DIR)/final.def $(PORT_DIR)/final.v $(PORT_DIR)/final.spef &: $(PORT_DIR)/final.sha
	$(call port_stage,finish)

# GDS
# The kit's cell layouts merged into the final DEF.
PORT_GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
PORT_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

$(PORT_DIR)/gds.sha: $(PORT_DIR)/final.def FORCE
	$(call stamp,$< flow/common/gds.py $(PORT_GDS_CELLS) $(PORT_GDS_LEFS))

$(PORT_DIR)/final.gds: $(PORT_DIR)/gds.sha
	$(KLAYOUT) -zz -rd design=$(PORT_DIR)/final.def -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd 'lefs=$(PORT_GDS_LEFS)' \
		-rd 'cells=$(PORT_GDS_CELLS)' -rd out=$@ -r flow/common/gds.py > $(PORT_DIR)/logs/gds.log 2>&1 || { tail -20 $(PORT_DIR)/logs/gds.log; exit 1; }

# PICTURE
$(PORT_DIR)/final.png: $(PORT_DIR)/final.def flow/tarn_port/image.tcl
	DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/tarn_port/image.tcl \
		> $(PORT_DIR)/logs/image.log 2>&1 || { tail -20 $(PORT_DIR)/logs/image.log; exit 1; }

# VIEWS
# The abstract and a timing view of each corner, one session a corner, from the final database.
PORT_VIEW_DIR := $(PORT_DIR)/views
PORT_VIEW_CORNERS := slow fast typical
PORT_VIEWS := $(PORT_VIEW_DIR)/tarn_port.lef $(foreach corner,$(PORT_VIEW_CORNERS),$(PORT_VIEW_DIR)/tarn_port_$(corner).lib)

$(PORT_VIEW_DIR)/views.sha: $(PORT_DIR)/final.odb $(PORT_DIR)/final.spef FORCE
	$(call stamp,$(PORT_DIR)/final.odb $(PORT_DIR)/final.spef flow/tarn_port/views.tcl $(PORT_FLOW_COMMON))

$(PORT_VIEW_DIR)/tarn_port.lef $(PORT_VIEW_DIR)/tarn_port_slow.lib &: $(PORT_VIEW_DIR)/views.sha
	CORNER=slow $(call port_stage,views,views.slow)

$(PORT_VIEW_DIR)/tarn_port_%.lib: $(PORT_VIEW_DIR)/views.sha
	CORNER=$* $(call port_stage,views,views.$*)

floorplan-port: $(PORT_DIR)/floorplan.odb
pdn-port: $(PORT_DIR)/pdn.odb
place-port: $(PORT_DIR)/place.odb
cts-port: $(PORT_DIR)/cts.odb
route-port: $(PORT_DIR)/route.odb
final-port: $(PORT_DIR)/final.odb $(PORT_DIR)/final.gds $(PORT_DIR)/final.png
views-port: $(PORT_VIEWS)

# FLOORPLAN CHECK
# Holds the placed partition and the flow's settings to the floorplan targets, in OpenROAD.
check-floorplan-port: $(PORT_DIR)/place.odb
	LEVEL=tarn_port DEF=$(PORT_DIR)/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

# The top's check reads the placed DEF as it stands, so that it never starts a layout stage.
.PHONY: check-floorplan-top check-floorplan-top-bad
TOP_FLOORPLAN_CHECK = PORT_LEF=$(PORT_LEF) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/check_floorplan_top.tcl
TOP_BAD_DEF := $(FLOW_DIR)/floorplan_top_bad.def

check-floorplan-top: $(TOP_DIR)/place.def
	DEF=$< $(TOP_FLOORPLAN_CHECK)

# A copy with hresetn moved to the middle of the north edge must fail on its pin sides, with that port
# as the only one misplaced.
check-floorplan-top-bad: $(TOP_DIR)/place.def
	@mkdir -p $(FLOW_DIR)
	awk '/^DIEAREA/ {width = $$7; height = $$8} \
		/^ *- hresetn \+ NET/ {moved = 1} \
		moved && /\+ LAYER/ {half = $$10} \
		moved && /\+ FIXED/ {$$0 = sprintf("        + FIXED ( %d %d ) N ;", width / 2, height - half); moved = 0} \
		{print}' $< > $(TOP_BAD_DEF)
	DEF=$(TOP_BAD_DEF) $(TOP_FLOORPLAN_CHECK) > $(FLOW_DIR)/floorplan_top_bad.log 2>&1; test $$? -ne 0
	grep -E '^FAIL +pin-sides +[0-9]+ ports checked, 1 misplaced: hresetn \(north ' $(FLOW_DIR)/floorplan_top_bad.log

# TOP SYNTHESIS
# The partition is a hardened block at the top, so synthesis leaves it a black box.
TOP_SDC := constraints/tarn_ctr.func.sdc
TOP_RESETS := -reset core_rst_n -reset hresetn -reset rx_rst_n -reset tx_rst_n
TOP_MACRO_LIBS := -lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
TOP_SYNTH_ARGS := tarn_ctr $(TOP_DIR) $(TOP_SDC) -blackbox tarn_port $(TOP_RESETS) $(TOP_MACRO_LIBS) $(RTL)

$(TOP_DIR)/synth.sha: FORCE
	$(call stamp,$(RTL) $(TOP_SDC) $(SYNTH_SCRIPT) flow/common/settings.tcl tools/tools.mk,$(TOP_SYNTH_ARGS))

$(TOP_DIR)/synth.v: $(TOP_DIR)/synth.sha
	@mkdir -p $(TOP_DIR)/logs
	$(SYNTH_RUN) $(TOP_SYNTH_ARGS) > $(TOP_DIR)/logs/synth.log 2>&1 || { tail -40 $(TOP_DIR)/logs/synth.log; exit 1; }

synth-top: $(TOP_DIR)/synth.v

# ELASTIC-BUFFER SWEEP
# Places the partition at each legal EB_DEPTH. The depth whose placed count comes nearest the plan's
# 28,000 cells is the one for the RTL.
EB_SWEEP := 6 7 8

eb-sweep:
	for depth in $(EB_SWEEP); do $(MAKE) --no-print-directory PORT_DIR=$(FLOW_DIR)/eb$$depth EB_DEPTH=$$depth place-port || exit 1; done

# CELL COUNTS
$(FLOW_DIR)/counts.txt: $(PORT_DIR)/synth.v $(PORT_DIR)/place.odb $(TOP_DIR)/synth.v flow/cell_counts.py eb-sweep
	@mkdir -p $(@D)
	$(PYTHON) flow/cell_counts.py --netlist tarn_port=$(PORT_DIR)/synth.v --netlist tarn_ctr=$(TOP_DIR)/synth.v \
		--placed tarn_port=$(PORT_DIR)/place.def \
		$(foreach depth,$(EB_SWEEP),--netlist tarn_port@eb$(depth)=$(FLOW_DIR)/eb$(depth)/synth.v --placed tarn_port@eb$(depth)=$(FLOW_DIR)/eb$(depth)/place.def) > $@
	cat $@

counts: $(FLOW_DIR)/counts.txt

# CELL TABLE
# Cells by kind at both levels after synthesis, after placement and at the end of the flow. It reads the
# netlists and DEFs in the build folder as they stand, so that it never starts a layout stage.
CELL_TABLE_LEFS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
CELL_TABLE_STAGES := port/synth=$(PORT_DIR)/synth.v port/place=$(PORT_DIR)/place.def port/final=$(PORT_DIR)/final.def \
	top/synth=$(TOP_DIR)/synth.v top/place=$(TOP_DIR)/place.def top/final=$(TOP_DIR)/final.def

.PHONY: cell-table
cell-table:
	@mkdir -p $(FLOW_DIR)
	$(PYTHON) flow/cell_counts.py $(foreach lef,$(CELL_TABLE_LEFS) $(PORT_LEF),--lef $(lef)) --top-settings flow/tarn_ctr/settings.tcl \
		$(foreach stage,$(CELL_TABLE_STAGES),--stage $(stage)) > $(FLOW_DIR)/cell_table.txt
	@cat $(FLOW_DIR)/cell_table.txt

clean:
	rm -rf $(PORT_DIR) $(TOP_DIR) $(FLOW_DIR)

# TOP LEVEL
include flow/tarn_ctr/top.mk

# EQUIVALENCE CHECK
include tools/equiv.mk
include tools/reset_x.mk
include flow/check_vt.mk

# PROTOCOL MODELS
include model/murphi/model.mk
include tools/scan_shift.mk
include flow/reports.mk

# README PICTURE
include flow/doc.mk

# WHOLE SIGN-OFF
include flow/signoff.mk

# HAND-OFF SET
include flow/handoff.mk
