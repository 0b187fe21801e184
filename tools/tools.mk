# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# At most eight threads a run, so that two runs fit side by side.
THREADS ?= 8

# SYNTHESIS
# $(SYNTH_RUN) TOP OUTDIR SDC [NAME=VALUE ..] [-blackbox MODULE ..] [-reset PORT ..] SOURCES..
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) $(SYNTH) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# $(call PNR_RUN,SCRIPT,RECORD), with the stage's inputs in the environment. The stage runs under
# pnr_stage.tcl, which names the checks that end it, and --no-guess stops it at a constraint that
# matches nothing. RECORD is the run record in JSON.
PNR_STAGE := tools/pnr_stage.tcl
PNR_RUN = STAGE_SCRIPT=$(1) $(PNR) --run-record $(2) --no-guess --allow $(PNR_ALLOW) -exit -no_splash -threads $(THREADS) $(PNR_STAGE)

# The partition's timing view holds arcs against its core_clk and its scan_clk pin alike. In the top's
# shift mode scan_clk reaches both, and laypnr stops with STA-3792, since a model cannot show paths
# between two pins that switch together. Inside the partition scan_mode then clocks every register from
# the scan_clk pin, so no such path exists, and the message is let pass for the scan_clk pins.
PNR_ALLOW := STA-3792:/scan_clk
