# Cluster task manager

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/task_manager.toml
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: help test bench coverage mutants model signoff-early ci

help:
	@echo "make test           sign-off of lock, design and bench (the CI test)"
	@echo "make bench          build and run every bench run with Verilator"
	@echo "make coverage       sign-off of line and branch coverage over every bench run"
	@echo "make mutants        sign-off of mutants against every bench run (about 10 minutes)"
	@echo "make model          run the Murphi protocol models (outside CI)"
	@echo "make synth | floorplan | place | ci-flow   the physical flow"
	@echo "make signoff-early  constraints and taps on the placed database"
	@echo "make handoff        the views for chip integration, in build/handoff"

# Sign-off of the sources alone
test:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/test

bench:
	bash tb/run_all.sh

# Line and branch coverage, with the exclusions in the sign-off configuration
coverage:
	@echo "coverage: building the bench with line coverage and running every run"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only coverage --out build/signoff/coverage -v
	@listing=build/signoff/coverage/coverage/uncovered.txt; \
	if [ -f $$listing ]; then \
	  echo "coverage: uncovered points by unit, listed in $$listing"; \
	  cut -f2 $$listing | sort | uniq -c; \
	else \
	  echo "coverage: no list of uncovered points, so nothing was measured"; \
	fi

# Mutants drawn from the RTL, each run against every bench run
mutants:
	@echo "mutants: drawing mutants and running the bench against each"
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only mutants --out build/signoff/mutants -v

model:
	bash model/murphi/run.sh

-include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk
