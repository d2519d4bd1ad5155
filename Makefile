# Cluster task manager

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF_CONFIG := signoff/task_manager.toml
THREADS ?= 4

export TMPDIR := /tmp

.PHONY: help test bench bench-banks coverage mutants model signoff-early ci crossbar-cosim crossbar-cosim-bad \
        crossbar-turns crossbar-turns-bad crossbar-waits-bad network-node-proof network-node-proof-bad

help:
	@echo "make test           sign-off of lock, design and bench (the CI test)"
	@echo "make bench          build and run every bench run with Verilator"
	@echo "make bench-banks    the workload run on a copy of the RTL at BENCH_BANKS (8) banks"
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

# The rate goals at another bank count, from a copy of the RTL with that default
BENCH_BANKS ?= 8
bench-banks:
	bash tb/run_banks.sh $(BENCH_BANKS)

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

# The crossbar of commit fe9c448, whose queue entries are ranked from registers, against the one before
# that change, on random inputs, and a copy that must fail: an entry second in age that never goes
# first. Later crossbars grant in least-recently-granted order, so the comparison stays on fe9c448,
# the last commit whose arbiters grant as those of 219d4ab do.
CROSSBAR_REFERENCE ?= 219d4ab
CROSSBAR_RANKED    ?= fe9c448
crossbar-cosim:
	@mkdir -p build/crossbar_cosim
	@git show $(CROSSBAR_RANKED):rtl/crossbar.sv > build/crossbar_cosim/crossbar_ranked.sv
	bash tests/crossbar_cosim/run.sh $(CROSSBAR_REFERENCE) build/crossbar_cosim/crossbar_ranked.sv

crossbar-cosim-bad:
	@mkdir -p build/crossbar_cosim_bad
	@git show $(CROSSBAR_RANKED):rtl/crossbar.sv > build/crossbar_cosim_bad/crossbar_ranked.sv
	@sed "s/second\[i\] \&\& own_took\[i\]/1'b0/" build/crossbar_cosim_bad/crossbar_ranked.sv > build/crossbar_cosim_bad/crossbar.sv
	@! cmp -s build/crossbar_cosim_bad/crossbar_ranked.sv build/crossbar_cosim_bad/crossbar.sv \
	  || { echo "crossbar-cosim-bad: the change did not apply"; exit 1; }
	@if COSIM_DIR=build/crossbar_cosim_bad bash tests/crossbar_cosim/run.sh $(CROSSBAR_REFERENCE) \
	    build/crossbar_cosim_bad/crossbar.sv > build/crossbar_cosim_bad/out.log; then \
	  echo "crossbar-cosim-bad: the comparison passed a crossbar that never promotes the second entry"; exit 1; \
	fi
	@grep -m1 "outputs differ" build/crossbar_cosim_bad/out.log
	@echo "crossbar-cosim-bad: the comparison failed as it must"

# Walker and record scan taking turns at each bank, and every claimant of every target granted within
# its bound under random traffic, holds and readiness. Two copies must fail: one whose bank 4 puts the
# scan ahead of the walker after reset, as mutant 29 of the draw at commit 29d1c0a does with its turn
# flop, and the round-robin crossbar of commit fe9c448, which passes over held requesters.
crossbar-turns:
	bash tests/crossbar_turns/run.sh

crossbar-turns-bad:
	@mkdir -p build/crossbar_turns_bad
	@sed "0,/earlier <= 1'b1;/s//earlier <= !(t == 4 \&\& i == REQ_WALKER \&\& j == SCAN);/" rtl/crossbar.sv \
	  > build/crossbar_turns_bad/crossbar.sv
	@! cmp -s rtl/crossbar.sv build/crossbar_turns_bad/crossbar.sv || { echo "crossbar-turns-bad: the change did not apply"; exit 1; }
	@if TURNS_DIR=build/crossbar_turns_bad bash tests/crossbar_turns/run.sh build/crossbar_turns_bad/crossbar.sv \
	    > build/crossbar_turns_bad/out.log; then \
	  echo "crossbar-turns-bad: the test passed a crossbar whose bank 4 puts the scan first after reset"; exit 1; \
	fi
	@grep "bank 4 took" build/crossbar_turns_bad/out.log | head -3
	@grep "checks," build/crossbar_turns_bad/out.log
	@echo "crossbar-turns-bad: the test failed as it must"

crossbar-waits-bad:
	@mkdir -p build/crossbar_waits_bad
	@git show $(CROSSBAR_RANKED):rtl/crossbar.sv > build/crossbar_waits_bad/crossbar.sv
	@if TURNS_DIR=build/crossbar_waits_bad bash tests/crossbar_turns/run.sh build/crossbar_waits_bad/crossbar.sv \
	    > build/crossbar_waits_bad/out.log; then \
	  echo "crossbar-waits-bad: the test passed the round-robin crossbar of $(CROSSBAR_RANKED)"; exit 1; \
	fi
	@grep -q "^crossbar-waits: FAIL" build/crossbar_waits_bad/out.log \
	  || { echo "crossbar-waits-bad: the round-robin crossbar failed, but not on its waits"; exit 1; }
	@grep "passed over" build/crossbar_waits_bad/out.log | head -3
	@grep "most grants to others" build/crossbar_waits_bad/out.log
	@echo "crossbar-waits-bad: the test failed as it must"

# Proof that the node of a network request reaches no output, so mutant 30 of the draw at commit 29d1c0a
# is equivalent. The failing cases: the same bit inverted in the key request, which the directory sees,
# and a bank pair that lets an ADD_SUCCESSORS request carry the differing node.
network-node-proof:
	bash tests/network_node/run.sh

network-node-proof-bad:
	@mkdir -p build/network_node_bad
	@sed -e 's/^module migration$$/module migration_mutant/' \
	    -e "s/key_next.node      = NODE_NULL;/key_next.node      = NODE_NULL ^ 10'h200;/" \
	    rtl/migration.sv > build/network_node_bad/migration_key.sv
	@sed "s/assume (req.data\[63:60\] == OP_DECREMENT/assume (req.data[63:60] == OP_ADD_SUCCESSORS || req.data[63:60] == OP_DECREMENT/" \
	    tests/network_node/bank_pair.sv > build/network_node_bad/bank_pair.sv
	@[ "$$(diff rtl/migration.sv build/network_node_bad/migration_key.sv | grep -c '^>')" = 2 ] \
	  && ! cmp -s tests/network_node/bank_pair.sv build/network_node_bad/bank_pair.sv \
	  || { echo "network-node-proof-bad: the changes did not apply"; exit 1; }
	@if PROOF_DIR=build/network_node_bad bash tests/network_node/run.sh build/network_node_bad/migration_key.sv \
	    build/network_node_bad/bank_pair.sv > build/network_node_bad/out.log; then \
	  echo "network-node-proof-bad: the proof passed a key request that differs and a bank that stores the node"; \
	  exit 1; \
	fi
	@cat build/network_node_bad/out.log
	@grep -q "^network-node: migration: FAIL" build/network_node_bad/out.log \
	  && grep -q "^network-node: bank0: FAIL" build/network_node_bad/out.log \
	  || { echo "network-node-proof-bad: a failing case was not caught"; exit 1; }
	@echo "network-node-proof-bad: the proof failed as it must"

-include flow/flow.mk
-include flow/checks.mk
-include flow/handoff.mk
