# Firecrest-FHRX build: RTL checks, reference models, layout of both levels and sign-off.
# `make ci` is what continuous integration runs; `make signoff` rebuilds every level to GDS.

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

help:
	@echo "make ci        checks run on every landing"
	@echo "make model     reference models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# tool layer: synthesis, layout, simulation and equivalence commands
-include tools/tools.mk
# layout flow of both levels
-include flow/flow.mk
-include flow/top.mk
# hand-off views of both levels and a check of their timing models
-include flow/handoff.mk
# reference models
-include model/model.mk
# our own checks of targets that the sign-off command doesn't measure
-include checks/offsets.mk
-include checks/skew_schedule.mk
-include checks/area.mk
-include checks/flat.mk
-include checks/mutant_proof.mk
-include checks/cell_budget.mk
# continuous integration and sign-off targets
-include signoff/signoff.mk

.PHONY: help
