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
PNR_RUN = STAGE_SCRIPT=$(1) $(PNR) --run-record $(2) --no-guess -exit -no_splash -threads $(THREADS) $(PNR_STAGE)
