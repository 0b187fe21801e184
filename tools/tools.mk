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
# $(PNR_RUN) SCRIPT, with the stage's inputs in the environment.
PNR_RUN = $(PNR) -exit -no_splash -threads $(THREADS)
