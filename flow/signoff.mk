# WHOLE SIGN-OFF
# Rebuilds both levels to GDS, runs the sign-off command on the partition and then on the top, and
# then the project's own checks. Each run writes to build/signoff/NAME, where the top's levels check
# reads the partition's verdict. Every step runs even after a failure, and the target fails if any did.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 3
OWN_CHECKS := check-floorplan-port check-vt-port check-vt-top reset-x-port reset-x-top scan-shift-port \
	scan-shift-top gray-report-port clock-report-port clock-report-top

.PHONY: signoff signoff-port signoff-top own-checks

signoff-port: final-port views-port
	$(SIGNOFF) run signoff/tarn_port.toml --out build/signoff/tarn_port

# The top is the largest run, so it gets fewer checks side by side to stay within memory.
signoff-top: final-top
	$(SIGNOFF) run signoff/tarn_ctr.toml -j $(SIGNOFF_JOBS) --out build/signoff/tarn_ctr

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

signoff:
	@failed=""; for step in signoff-port signoff-top own-checks; do $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; done; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi; echo "make signoff passed"
