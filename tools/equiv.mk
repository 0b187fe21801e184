# EQUIVALENCE
# Each level is proved in a folder of its own below the real build path, because eqcheck refuses a path
# through a symbolic link. A second gatesyn run, with the flow's script and arguments, writes the
# reference and the inner stages that guide the proof. Its netlist should match the flow's byte for
# byte. Where it does not, the stages still guide the proof, but it may end without an answer.
EQUIV_JOB := tools/equiv_job.py
EQUIV_SYNTH := tools/equiv_synth.tcl
EQUIV_NETLIST := tools/equiv_netlist.tcl

# Wall budget of each proof, in seconds. A proof that runs out of it ends with no answer, which fails.
EQUIV_PORT_WALL ?= 100
EQUIV_TOP_WALL ?= 300

.PHONY: equiv-port equiv-top

real_path = $(or $(realpath $(1)),$(error $(1) does not exist))

# $(call equiv_reference,WORK,SYNTH_ARGS,FLOW_NETLIST)
define equiv_reference
	rm -rf $(1) && mkdir -p $(1)
	EQUIV_INPUTS=$(1)/in PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) $(SYNTH) $(EQUIV_SYNTH) $(firstword $(2)) $(1)/synth $(wordlist 3,$(words $(2)),$(2)) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	@cmp -s $(1)/synth/synth.v $(3) || echo "Note: the reference run's netlist differs from $(3)"
endef

# $(call equiv_prove,WORK,NAME,TOP,NETLIST,CLOCKS,CONSTANTS,WALL[,TIED_LOW])
# TIED_LOW names outputs that the netlist's copy cuts from their drivers and ties low, as the RTL has them.
define equiv_prove
	$(PYTHON) $(EQUIV_JOB) --work $(1) --name $(2) --top $(3) --netlist $(4) --threads $(THREADS) --wall $(7) \
		$(foreach clock,$(5),--clock '$(clock)') $(foreach constant,$(6),--constant $(constant)) \
		$(foreach port,$(8),--tie-low $(port))
	@cd $(1) && { $(EQUIV) --config $(2).yaml > $(2).out 2>&1; status=$$?; sed -n 's/.*Verdict: /$(3) $(2): /p' $(2).out; exit $$status; }
endef

# PARTITION
# The check proves the synthesized netlist and the placed one, which is written from the database. The
# placed netlist has its scan chains, which scan_en at 0 keeps out of the function, but scan_out carries the
# last flip-flop of each chain where the RTL ties it low. Its copy therefore has scan_out tied low again.
EQUIV_PORT_DIR = $(call real_path,$(PORT_DIR))/equiv
EQUIV_PORT_CLOCKS := core_clk rx_clk[0] rx_clk[1] rx_clk[2] rx_clk[3] tx_clk scan_clk
EQUIV_PORT_CONSTANTS := scan_mode=0 scan_en=0

equiv-port: $(PORT_DIR)/synth.v $(PORT_DIR)/place.odb
	$(call equiv_reference,$(EQUIV_PORT_DIR),$(PORT_SYNTH_ARGS),$(PORT_DIR)/synth.v)
	DB=$(PORT_DIR)/place.odb NETLIST=$(EQUIV_PORT_DIR)/in/place.v $(PNR) -exit -no_splash -threads $(THREADS) $(EQUIV_NETLIST) > $(EQUIV_PORT_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_PORT_DIR)/netlist.log; exit 1; }
	$(call equiv_prove,$(EQUIV_PORT_DIR),synth,tarn_port,$(PORT_DIR)/synth.v,$(EQUIV_PORT_CLOCKS),$(EQUIV_PORT_CONSTANTS),$(EQUIV_PORT_WALL))
	$(call equiv_prove,$(EQUIV_PORT_DIR),place,tarn_port,$(EQUIV_PORT_DIR)/in/place.v,$(EQUIV_PORT_CLOCKS),$(EQUIV_PORT_CONSTANTS),$(EQUIV_PORT_WALL),scan_out)

# TOP
# The partitions and the VL buffer macros are compared at their pins.
EQUIV_TOP_DIR = $(call real_path,$(TOP_DIR))/equiv
EQUIV_TOP_CLOCKS := core_clk hclk scan_clk $(foreach index,$(shell seq 0 31),rx_clk[$(index)]) $(foreach index,$(shell seq 0 7),tx_clk[$(index)])
EQUIV_TOP_CONSTANTS := scan_mode=0 scan_en=0

# The top's synthesis also reads the partition's slow view, which the top flow adds to the netlist's own
# rule alone, so it is added here again.
EQUIV_TOP_SYNTH_ARGS = $(TOP_SYNTH_ARGS) $(if $(PORT_LIB_SS),-lib $(PORT_LIB_SS))

equiv-top: $(TOP_DIR)/synth.v
	$(call equiv_reference,$(EQUIV_TOP_DIR),$(EQUIV_TOP_SYNTH_ARGS),$(TOP_DIR)/synth.v)
	$(call equiv_prove,$(EQUIV_TOP_DIR),synth,tarn_ctr,$(TOP_DIR)/synth.v,$(EQUIV_TOP_CLOCKS),$(EQUIV_TOP_CONSTANTS),$(EQUIV_TOP_WALL))
