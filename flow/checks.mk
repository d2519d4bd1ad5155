# Own checks on the final netlist

# CHECK_DB=path on the command line runs the checks on another database, for example the placed one.
CHECKS_MK := $(lastword $(MAKEFILE_LIST))
FLOW_DIR ?= build/flow
CHECK_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_DIR ?= build/checks
CHECK_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_CASE_DIR := $(CHECK_DIR)/cases
CHECK_MAKE := $(MAKE) --no-print-directory -f $(CHECKS_MK) FLOW_DIR=$(FLOW_DIR) CHECK_THREADS=$(CHECK_THREADS)

.PHONY: own-checks own-checks-bad check-netlist scan-shift scan-shift-bad four-state four-state-bad \
  netlist-latency netlist-latency-bad check-m4-spacing check-m4-spacing-bad hold-census hold-census-bad \
  scan-hold-probe scan-hold-probe-bad check-slvt-paths check-slvt-paths-bad

# Netlist and cell models, written again at every run so that they always follow CHECK_DB
check-netlist: $(CHECK_DB) scripts/write_netlist.tcl scripts/cell_models.tcl
	@mkdir -p $(CHECK_DIR)
	@echo "check-netlist: writing $(CHECK_DIR)/netlist.v from $(CHECK_DB)"
	NETLIST_DB=$(CHECK_DB) NETLIST_OUT=$(CHECK_DIR)/netlist.v \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/netlist.log scripts/write_netlist.tcl > /dev/null
	@grep '^netlist:' $(CHECK_DIR)/netlist.log
	PLATFORM_DIR=$(PLATFORM_DIR) CELLS_OUT=$(CHECK_DIR)/asap7_cells.v yosys -q -c scripts/cell_models.tcl

# Scan shift through every chain
scan-shift: check-netlist
	CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR) CHECK_THREADS=$(CHECK_THREADS) scripts/check_scan_shift.sh

# Four-state reset from all unknown
four-state: check-netlist
	CHECK_DIR=$(CHECK_DIR) scripts/check_four_state.sh

# Decrement latency from every core port to every bank
# Write the netlist in a make of this file alone, which has no rule for the database. A database in another
# FLOW_DIR, older than the sources, is then read as it is and never built again into that folder.
netlist-latency:
	@$(CHECK_MAKE) check-netlist CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR) CHECK_THREADS=$(CHECK_THREADS) scripts/check_netlist_latency.sh

# Every own check, each run even when another fails
own-checks: $(CHECK_DB)
	@failed=""; \
	for check in scan-shift four-state netlist-latency; do \
	  $(CHECK_MAKE) $$check CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Each check must fail on a database broken for it, and for the reason given
define expect_failure
	@mkdir -p $(CHECK_CASE_DIR)/$(1)
	CASE_IN=$(CHECK_DB) CASE_OUT=$(CHECK_CASE_DIR)/$(1).odb \
	  $(CHECK_OPENROAD) -log $(CHECK_CASE_DIR)/$(1).log tests/cases/$(1).tcl > /dev/null
	@grep '^case:' $(CHECK_CASE_DIR)/$(1).log
	@if $(CHECK_MAKE) $(2) CHECK_DB=$(CHECK_CASE_DIR)/$(1).odb CHECK_DIR=$(CHECK_CASE_DIR)/$(1) \
	    > $(CHECK_CASE_DIR)/$(1)/check.log 2>&1; then \
	  echo "$(2)-bad: $(2) passed on $(1)"; exit 1; \
	fi
	@grep -q '$(3)' $(CHECK_CASE_DIR)/$(1)/check.log || \
	  { tail -20 $(CHECK_CASE_DIR)/$(1)/check.log; echo "$(2)-bad: $(2) failed on $(1) for another reason"; exit 1; }
	@echo "$(2)-bad: $(2) failed on $(1) as it must:"
	@grep '$(3)' $(CHECK_CASE_DIR)/$(1)/check.log | head -5
endef

scan-shift-bad: $(CHECK_DB)
	$(call expect_failure,clock_gate_test_pin_low,scan-shift,[1-9][0-9]* wrong. FAIL)

four-state-bad: $(CHECK_DB)
	$(call expect_failure,ring_output_without_reset,four-state,ring_out_valid is unknown)

# No prerequisite on the database, for the reason given at netlist-latency
netlist-latency-bad:
	@[ -f $(CHECK_DB) ] || { echo "netlist-latency-bad: no database at $(CHECK_DB)"; exit 1; }
	$(call expect_failure,response_delayed,netlist-latency,over the 7-cycle bound)
	$(call expect_failure,request_port_tied,netlist-latency,pairs were not measured)

# M4 horizontal spacing of the design's metal in the GDS, with the spacing inside the kit's SRAM abstracts left
# out: it stands in for the sign-off's drc item rule/M4.S.2, which counts those (signoff/pending, drc row)
CHECK_GDS ?= $(FLOW_DIR)/6_final.gds
CHECK_MACROS := fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
check-m4-spacing:
	@mkdir -p $(CHECK_DIR)
	@[ -s $(CHECK_GDS) ] || { echo "check-m4: $(CHECK_GDS) is missing"; exit 1; }
	klayout -b -r flow/check_m4_spacing.py -rd gds=$(CHECK_GDS) -rd macros="$(CHECK_MACROS)" \
	  -rd report=$(CHECK_DIR)/m4_spacing.txt > $(CHECK_DIR)/m4_spacing.log 2>&1; status=$$?; \
	  grep '^check-m4:' $(CHECK_DIR)/m4_spacing.log; \
	  grep -q '^check-m4: PASS' $(CHECK_DIR)/m4_spacing.log && [ $$status -eq 0 ]

# The same check with one shape added 24 nm beyond a routed wire's end must fail on that shape's edges
check-m4-spacing-bad:
	@mkdir -p $(CHECK_CASE_DIR)
	@[ -s $(CHECK_GDS) ] || { echo "check-m4: $(CHECK_GDS) is missing"; exit 1; }
	@if klayout -b -r flow/check_m4_spacing.py -rd gds=$(CHECK_GDS) -rd macros="$(CHECK_MACROS)" -rd bad=1 \
	    -rd report=$(CHECK_CASE_DIR)/m4_spacing_bad.txt > $(CHECK_CASE_DIR)/m4_spacing_bad.log 2>&1; then \
	  echo "check-m4-spacing-bad: the check passed with the added shape"; exit 1; \
	fi
	@added=$$(sed -n 's/^check-m4: added a bad shape at \([0-9.]*\),\([0-9.]*\) um$$/\1 \2/p' \
	    $(CHECK_CASE_DIR)/m4_spacing_bad.log); \
	  [ -n "$$added" ] || { echo "check-m4-spacing-bad: no shape was added"; exit 1; }; \
	  set -- $$added; \
	  grep -q "^M4.S.2 $$1 $$2 " $(CHECK_CASE_DIR)/m4_spacing_bad.txt || \
	    { echo "check-m4-spacing-bad: the check failed, but not at the added shape ($$1, $$2)"; exit 1; }; \
	  echo "check-m4-spacing-bad: PASS, the check fails at the added shape ($$1, $$2)"

own-checks-bad: $(CHECK_DB)
	@failed=""; \
	for check in scan-shift-bad four-state-bad netlist-latency-bad; do \
	  $(CHECK_MAKE) $$check CHECK_DB=$(CHECK_DB) CHECK_DIR=$(CHECK_DIR) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-bad: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-bad: PASS"

# Where the hold cells sit (ports, macros, scan, reset, other), a report on the final database, and its
# failing case: the placed database holds no hold cell
hold-census: $(CHECK_DB) flow/hold_census.tcl
	@mkdir -p $(CHECK_DIR)
	CENSUS_DB=$(CHECK_DB) CENSUS_REPORT=$(CHECK_DIR)/hold_census.txt $(CHECK_OPENROAD) \
	  -log $(CHECK_DIR)/hold_census.log flow/hold_census.tcl > /dev/null || { grep '^census:' $(CHECK_DIR)/hold_census.log; exit 1; }
	@grep '^census:' $(CHECK_DIR)/hold_census.log

hold-census-bad: $(FLOW_DIR)/4_place.odb flow/hold_census.tcl
	@mkdir -p $(CHECK_CASE_DIR)
	@if CENSUS_DB=$(FLOW_DIR)/4_place.odb CENSUS_REPORT=$(CHECK_CASE_DIR)/hold_census_place.txt $(CHECK_OPENROAD) \
	    -log $(CHECK_CASE_DIR)/hold_census_place.log flow/hold_census.tcl > /dev/null; then \
	  echo "hold-census-bad: the census passed on the placed database, which has no hold cell"; exit 1; \
	fi
	@grep -q '^census: FAIL no hold cell' $(CHECK_CASE_DIR)/hold_census_place.log || \
	  { echo "hold-census-bad: the census failed for another reason"; exit 1; }
	@echo "hold-census-bad: the census failed as it must on the placed database"

# Scan-link hold probe on the routed database at one mode and corner: for every register-to-register scan
# link, the clock skew, the hold cells' delay and the slack with them taken out (flow/scan_hold_probe.tcl)
PROBE_SPEF ?= $(FLOW_DIR)/6_final.spef
PROBE_MODE ?= shift
PROBE_CORNER ?= fast
scan-hold-probe: $(CHECK_DB) flow/scan_hold_probe.tcl
	@mkdir -p $(CHECK_DIR)
	PROBE_DB=$(CHECK_DB) PROBE_SPEF=$(PROBE_SPEF) PROBE_MODE=$(PROBE_MODE) PROBE_CORNER=$(PROBE_CORNER) \
	  PROBE_REPORT=$(CHECK_DIR)/scan_hold_$(PROBE_MODE)_$(PROBE_CORNER).tsv PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/scan_hold_$(PROBE_MODE)_$(PROBE_CORNER).log flow/scan_hold_probe.tcl \
	  > /dev/null || { grep '^scan-hold:' $(CHECK_DIR)/scan_hold_$(PROBE_MODE)_$(PROBE_CORNER).log; exit 1; }
	@grep '^scan-hold:' $(CHECK_DIR)/scan_hold_$(PROBE_MODE)_$(PROBE_CORNER).log

# The probe must fail on the floorplan, whose scan inputs are not yet stitched
scan-hold-probe-bad: $(FLOW_DIR)/2_floorplan.odb $(PROBE_SPEF) flow/scan_hold_probe.tcl
	@mkdir -p $(CHECK_CASE_DIR)
	@if PROBE_DB=$(FLOW_DIR)/2_floorplan.odb PROBE_SPEF=$(PROBE_SPEF) PROBE_MODE=shift PROBE_CORNER=fast \
	    PROBE_REPORT=$(CHECK_CASE_DIR)/scan_hold_floorplan.tsv PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_OPENROAD) \
	    -log $(CHECK_CASE_DIR)/scan_hold_floorplan.log flow/scan_hold_probe.tcl > /dev/null; then \
	  echo "scan-hold-probe-bad: the probe passed on the floorplan, whose scan inputs are open"; exit 1; \
	fi
	@grep -Eq '^scan-hold: FAIL (.* has no scan input net|no scan flop)' $(CHECK_CASE_DIR)/scan_hold_floorplan.log || \
	  { echo "scan-hold-probe-bad: the probe failed for another reason"; tail -3 $(CHECK_CASE_DIR)/scan_hold_floorplan.log; exit 1; }
	@echo "scan-hold-probe-bad: the probe failed as it must on the floorplan"

# Setup paths within 30 ps of failing at SS must keep a cell that is not SLVT, so that the routed ECO can still
# speed them up. The failing case swaps the worst path whole to SLVT, which takes it out of 30 ps, so its
# check looks 100 ps deep.
SLVT_SPEF ?= $(FLOW_DIR)/6_final.spef
SLVT_WINDOW_PS ?= 30
check-slvt-paths: $(CHECK_DB)
	@mkdir -p $(CHECK_DIR)
	CHECK_DB=$(CHECK_DB) CHECK_SPEF=$(SLVT_SPEF) CHECK_WINDOW_PS=$(SLVT_WINDOW_PS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_OPENROAD) -log $(CHECK_DIR)/slvt_paths.log scripts/check_slvt_paths.tcl > /dev/null || \
	  { grep '^check-slvt:' $(CHECK_DIR)/slvt_paths.log; exit 1; }
	@grep '^check-slvt:' $(CHECK_DIR)/slvt_paths.log

check-slvt-paths-bad: $(CHECK_DB)
	@mkdir -p $(CHECK_CASE_DIR)
	CASE_IN=$(CHECK_DB) CASE_SPEF=$(SLVT_SPEF) CASE_OUT=$(CHECK_CASE_DIR)/slvt_worst_path.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(CHECK_OPENROAD) -log $(CHECK_CASE_DIR)/slvt_worst_path.log tests/cases/slvt_worst_path.tcl > /dev/null
	@grep '^case:' $(CHECK_CASE_DIR)/slvt_worst_path.log
	@if CHECK_DB=$(CHECK_CASE_DIR)/slvt_worst_path.odb CHECK_SPEF=$(SLVT_SPEF) CHECK_WINDOW_PS=100 \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(CHECK_OPENROAD) -log $(CHECK_CASE_DIR)/slvt_paths_bad.log \
	    scripts/check_slvt_paths.tcl > /dev/null; then \
	  echo "check-slvt-paths-bad: the check passed a path that is SLVT end to end"; exit 1; \
	fi
	@grep -q 'every one SLVT' $(CHECK_CASE_DIR)/slvt_paths_bad.log || \
	  { echo "check-slvt-paths-bad: the check failed for another reason"; exit 1; }
	@echo "check-slvt-paths-bad: the check failed as it must: $$(grep -m1 'every one SLVT' $(CHECK_CASE_DIR)/slvt_paths_bad.log)"
