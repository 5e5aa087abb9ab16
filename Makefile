# Hummingbird-PDCCH build
.DEFAULT_GOAL := help
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/pdcch.toml

include tools/tools.mk
include model/model.mk
include tb/tb.mk
include flow/flow.mk
include checks/checks.mk

.PHONY: help ci function early signoff

help:
	@echo "make ci        checks run by continuous integration"
	@echo "make signoff   full build to GDS, then sign-off and the project's own checks"

# SIGN-OFF FUNCTION CHECKS
function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/function
