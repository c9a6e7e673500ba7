# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL  := /bin/bash
PYTHON ?= python3
BUILD  ?= build

.PHONY: all help
all: help

help:
	@echo "make test      design and bench checks at both levels"
	@echo "make vectors   regenerate tests/cases from the reference model"
	@echo "make synth     synthesize both levels"
	@echo "make place     place pcs_lane and pcs_top"
	@echo "make signoff   rebuild every level and run the sign-off"

-include mk/*.mk
