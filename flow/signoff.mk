# WHOLE SIGN-OFF
# Rebuilds both levels to GDS, then runs the sign-off command on each level and the project's own
# checks. Each run writes to build/signoff/NAME, where the top's levels check, one of the last of its
# run, reads the partition's verdict. The target fails if any step did.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 3
# SIGNOFF_ARGS=--record adds both runs' figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
OWN_CHECKS := check-floorplan-port check-floorplan-top check-vt-port check-vt-top reset-x-port reset-x-top \
	scan-shift-port scan-shift-top gray-report-port clock-report-port clock-report-top flat-timing

.PHONY: signoff signoff-port signoff-top own-checks

signoff-port: final-port views-port
	$(SIGNOFF) run signoff/tarn_port.toml $(SIGNOFF_ARGS) --out build/signoff/tarn_port

# The top is the largest run, so it gets fewer checks side by side to stay within memory.
signoff-top: final-top
	$(SIGNOFF) run signoff/tarn_ctr.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/tarn_ctr

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Both levels are built first. The two sign-off runs and the own checks then run side by side, and each
# goes on after a failure of another.
signoff:
	@$(MAKE) --no-print-directory final-port views-port final-top || { echo "make signoff failed: the build"; exit 1; }
	@$(MAKE) --no-print-directory -k -j 3 signoff-port signoff-top own-checks \
		&& echo "make signoff passed" || { echo "make signoff failed: see the failed targets above"; exit 1; }
