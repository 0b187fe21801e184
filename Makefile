include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON ?= python3

# The partition is synthesized at the RTL's own EB_DEPTH, which the top uses too. EB_DEPTH=N on the
# command line overrides it, for the sweep that sets it.
EB_DEPTH ?=

RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

PORT_DIR := build/tarn_port
TOP_DIR := build/tarn_ctr
FLOW_DIR := build/flow

.PHONY: all synth-port floorplan-port pdn-port place-port check-floorplan-port synth-top eb-sweep counts clean FORCE

all: place-port check-floorplan-port synth-top counts

# CONTENT STAMPS
# A stage's stamp holds the hash of its input files and of its arguments, and is rewritten only when that
# hash changes. Each stage depends on its stamp, so it is redone when the content of an input changes and
# never for a timestamp alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# PARTITION SYNTHESIS
PORT_SDC := constraints/tarn_port.func.sdc
PORT_RESETS := -reset core_rst_n -reset rx_rst_n -reset tx_rst_n
PORT_SYNTH_ARGS := tarn_port $(PORT_DIR) $(PORT_SDC) $(if $(EB_DEPTH),EB_DEPTH=$(EB_DEPTH)) $(PORT_RESETS) $(RTL)

$(PORT_DIR)/synth.sha: FORCE
	$(call stamp,$(RTL) $(PORT_SDC) $(SYNTH_SCRIPT) flow/common/settings.tcl tools/tools.mk,$(PORT_SYNTH_ARGS))

$(PORT_DIR)/synth.v: $(PORT_DIR)/synth.sha
	@mkdir -p $(PORT_DIR)/logs
	$(SYNTH_RUN) $(PORT_SYNTH_ARGS) > $(PORT_DIR)/logs/synth.log 2>&1 || { tail -40 $(PORT_DIR)/logs/synth.log; exit 1; }

synth-port: $(PORT_DIR)/synth.v

# PARTITION LAYOUT
PORT_PNR_ENV := RESULTS_DIR=$(PORT_DIR) NETLIST=$(PORT_DIR)/synth.v SDC=$(PORT_SDC) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS)
PORT_FLOW_COMMON := flow/common/settings.tcl flow/tarn_port/settings.tcl $(PORT_SDC) tools/tools.mk $(PNR_STAGE)

$(PORT_DIR)/floorplan.sha: $(PORT_DIR)/synth.v FORCE
	$(call stamp,$< flow/tarn_port/floorplan.tcl flow/tarn_port/scan.tcl flow/common/pins.tcl $(PORT_FLOW_COMMON))

$(PORT_DIR)/floorplan.odb: $(PORT_DIR)/floorplan.sha
	$(PORT_PNR_ENV) $(call PNR_RUN,flow/tarn_port/floorplan.tcl,$(PORT_DIR)/logs/floorplan.record.json) > $(PORT_DIR)/logs/floorplan.log 2>&1 || { tail -40 $(PORT_DIR)/logs/floorplan.log; exit 1; }

$(PORT_DIR)/pdn.sha: $(PORT_DIR)/floorplan.odb FORCE
	$(call stamp,$< flow/tarn_port/pdn.tcl $(PORT_FLOW_COMMON))

$(PORT_DIR)/pdn.odb: $(PORT_DIR)/pdn.sha
	$(PORT_PNR_ENV) $(call PNR_RUN,flow/tarn_port/pdn.tcl,$(PORT_DIR)/logs/pdn.record.json) > $(PORT_DIR)/logs/pdn.log 2>&1 || { tail -40 $(PORT_DIR)/logs/pdn.log; exit 1; }

# Placement swaps the flip-flops for their scan twins and stitches the chains.
$(PORT_DIR)/place.sha: $(PORT_DIR)/pdn.odb FORCE
	$(call stamp,$< flow/tarn_port/place.tcl flow/tarn_port/scan.tcl flow/common/reports.tcl $(PORT_FLOW_COMMON))

$(PORT_DIR)/place.odb: $(PORT_DIR)/place.sha
	$(PORT_PNR_ENV) $(call PNR_RUN,flow/tarn_port/place.tcl,$(PORT_DIR)/logs/place.record.json) > $(PORT_DIR)/logs/place.log 2>&1 || { tail -40 $(PORT_DIR)/logs/place.log; exit 1; }

floorplan-port: $(PORT_DIR)/floorplan.odb
pdn-port: $(PORT_DIR)/pdn.odb
place-port: $(PORT_DIR)/place.odb

# FLOORPLAN CHECK
# Holds the placed partition and the flow's settings to the floorplan targets, in OpenROAD.
check-floorplan-port: $(PORT_DIR)/place.odb
	LEVEL=tarn_port DEF=$(PORT_DIR)/place.def PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_splash flow/check_floorplan.tcl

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

clean:
	rm -rf $(PORT_DIR) $(TOP_DIR) $(FLOW_DIR)

# TOP LEVEL
-include flow/tarn_ctr/top.mk

# EQUIVALENCE CHECK
include tools/equiv.mk
include tools/reset_x.mk
include flow/check_vt.mk
