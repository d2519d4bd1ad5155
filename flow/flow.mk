# Physical flow

# Outputs go to FLOW_DIR. DIE_HEIGHT=um on the command line moves the outline from the one that
# flow/outline.tcl sets.
FLOW_DIR ?= build/flow
FLOW_LIB_DIR := $(FLOW_DIR)/lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CLOCK_PERIOD_PS ?= 1176
# Threads of the OpenROAD stages. A run is known to repeat exactly only at the same thread count, so the
# default is the count of the run that the README's figures come from: 12, with the detailed route and its
# mend at 8 (ROUTE_THREADS below). CI's placement passes 4.
FLOW_THREADS ?= 12
# Timing-driven global placement, 1 or 0; the CI flow leaves it out to keep within its time
GPL_TIMING_DRIVEN ?= 1

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)

# Threads of the detailed route and its mend, at most 8 unless asked for. The detailed router's memory grows
# with its threads: on clean-checkout run build/flowV (commit 65e675b) its first pass at 12 threads reached
# 45.4 GiB resident on a 47 GiB machine without swap and took 40 minutes, where build/flowY's whole detailed
# route of 13 passes took 1 h 35 min at 12 threads with a peak of 42.7 GB.
#
# Part of that memory is the allocator's: on clean-checkout run build/flowT (commit e3c4f68) at 8 threads the
# router held 46.4 GB resident in its second pass, and a malloc_trim(0) of the running process handed back
# 17.2 GB of freed pages. A fixed mmap threshold of 128 KiB (commit 8abff80) did not lower it (14.6 GB at
# 10% of the first pass, against 14.8 GB) and is not kept; runs record "Clean-checkout run build/flowT".
#
# The route of build/flowT finished only with such calls made from outside whenever memory ran short, so the
# router and its mend run with flow/route_trim.c preloaded, which makes the same call from a thread of its
# own below 15% of available memory and logs each call to logs/5_2_*_trim.log.
ROUTE_THREADS ?= $(if $(filter-out 1 2 3 4 5 6 7 8,$(FLOW_THREADS)),8,$(FLOW_THREADS))
ROUTE_TRIM_LIB := $(FLOW_LIB_DIR)/route_trim.so
ROUTE_OPENROAD = FLOW_THREADS=$(ROUTE_THREADS) LD_PRELOAD=$(abspath $(ROUTE_TRIM_LIB)) \
  openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# Setup margin (ps) and share of failing endpoints for the placement's repair; the CI flow lowers both
PLACE_SETUP_MARGIN ?= 59
PLACE_REPAIR_TNS ?= 100

export TOP FLOW_DIR FLOW_LIB_DIR PLATFORM_DIR RTL_FILES CLOCK_PERIOD_PS FLOW_THREADS GPL_TIMING_DRIVEN \
  PLACE_SETUP_MARGIN PLACE_REPAIR_TNS

FLOW_SCRIPTS := flow/platform.tcl flow/outline.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc

.PHONY: synth floorplan pdn pdn-check global-place place place-image ci-flow check-floorplan check-floorplan-bad flow-cases signoff-early \
  cts global-route route route-trim-check route-trim-check-bad route-mend eco final final-image gds signoff check-clocks check-clocks-bad \
  check-eco-hold check-eco-hold-bad

# Run-time copies of the slow and fast Liberty, unzipped for ABC
$(FLOW_LIB_DIR)/.done: flow/merge_liberty.py
	@mkdir -p $(FLOW_LIB_DIR)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_{SS,FF}_*.lib* \
	            $(PLATFORM_DIR)/lib/NLDM/{fakeram_256x64,fakeregfile_128x64,fakeregfile_64x64}.lib; do \
	  case $$lib in \
	    *.gz) gunzip -c $$lib > $(FLOW_LIB_DIR)/$$(basename $$lib .gz) ;; \
	    *) cp $$lib $(FLOW_LIB_DIR)/ ;; \
	  esac; \
	done
	python3 flow/merge_liberty.py $(FLOW_LIB_DIR)/merged_LVT_SS.lib $(FLOW_LIB_DIR)/asap7sc7p5t_{INVBUF,AO,OA,SIMPLE}_LVT_SS_*.lib
	@touch $@

# Run-time copies of the macros' one view, named for each corner, for the stages that load several corners
$(FLOW_LIB_DIR)/.corners:
	@mkdir -p $(FLOW_LIB_DIR)
	@for macro in fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64; do \
	  for corner in slow fast typical; do \
	    sed "1,/^ *library *(/s/library *( *$$macro *)/library ($${macro}_$$corner)/" $(PLATFORM_DIR)/lib/NLDM/$$macro.lib \
	      > $(FLOW_LIB_DIR)/$${macro}_$$corner.lib; \
	    grep -q "library ($${macro}_$$corner)" $(FLOW_LIB_DIR)/$${macro}_$$corner.lib || \
	      { echo "no library name in $$macro.lib"; exit 1; }; \
	  done; \
	done
	@touch $@

# Synthesis
$(FLOW_DIR)/1_synth.v: flow/synth.tcl flow/units.tcl flow/reset_enable_map.v rtl/clock_gate.sv $(RTL_FILES) $(FLOW_LIB_DIR)/.done
	@mkdir -p $(FLOW_DIR)/logs
	$(YOSYS) -q -c flow/synth.tcl -l $(FLOW_DIR)/logs/1_synth.log

synth: $(FLOW_DIR)/1_synth.v

# Floorplan, macros, pins, taps and scan flops
$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/check_macros.tcl flow/scan_swap.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/2_floorplan.log flow/floorplan.tcl

floorplan: $(FLOW_DIR)/2_floorplan.odb

# Power grid
$(FLOW_DIR)/3_pdn.odb: $(FLOW_DIR)/2_floorplan.odb flow/pdn.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_pdn.log flow/pdn.tcl

pdn: $(FLOW_DIR)/3_pdn.odb

# Grid connectivity, beside global placement
$(FLOW_DIR)/3_pdn.checked: $(FLOW_DIR)/3_pdn.odb flow/pdn_check.tcl $(FLOW_SCRIPTS)
	$(OPENROAD) -log $(FLOW_DIR)/logs/3_pdn_check.log flow/pdn_check.tcl

pdn-check: $(FLOW_DIR)/3_pdn.checked

# Global placement and scan stitching
$(FLOW_DIR)/4_1_global.odb: $(FLOW_DIR)/3_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl flow/measure.tcl flow/check_constraints.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/4_1_global.log flow/global_place.tcl

global-place: $(FLOW_DIR)/4_1_global.odb

# Repair, then detailed placement
$(FLOW_DIR)/4_2_repair.odb: $(FLOW_DIR)/4_1_global.odb flow/place_repair.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/4_2_repair.log flow/place_repair.tcl

$(FLOW_DIR)/4_place.odb: $(FLOW_DIR)/4_2_repair.odb flow/detail_place.tcl flow/measure.tcl flow/units.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/4_place.log flow/detail_place.tcl

place: $(FLOW_DIR)/4_place.odb

# Picture of the placement
$(FLOW_DIR)/4_place.png: $(FLOW_DIR)/4_place.odb flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd def=$(FLOW_DIR)/4_place.def -rd png=$@ -rd width=1200 \
	  -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)"

place-image: $(FLOW_DIR)/4_place.png

# Picture of the final layout for the README: macros, cells and the notch, without wires or fill
$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/layout_picture.py
	klayout -zz -r flow/layout_picture.py -rd def=$(FLOW_DIR)/6_final.def -rd png=$@ -rd width=900 \
	  -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef \
	    fakeregfile_64x64.lef)"

final-image: $(FLOW_DIR)/6_final.png

# Clock trees, with the SRAM clock pins hung on the register tree after it
$(FLOW_DIR)/5_0_tree.odb: $(FLOW_DIR)/4_place.odb $(FLOW_LIB_DIR)/.corners flow/cts.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_0_tree.log flow/cts.tcl

$(FLOW_DIR)/5_0_setup.odb: $(FLOW_DIR)/5_0_tree.odb flow/cts_repair.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_0_setup.log flow/cts_repair.tcl

$(FLOW_DIR)/5_0_hold.odb: $(FLOW_DIR)/5_0_setup.odb flow/cts_hold.tcl flow/hold_mend.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_0_hold.log flow/cts_hold.tcl

$(FLOW_DIR)/5_0_shift.odb: $(FLOW_DIR)/5_0_hold.odb flow/cts_shift_hold.tcl flow/hold_mend.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_0_shift.log flow/cts_shift_hold.tcl

$(FLOW_DIR)/5_cts.odb: $(FLOW_DIR)/5_0_shift.odb flow/cts_mend.tcl flow/hold_mend.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_cts.log flow/cts_mend.tcl

cts: $(FLOW_DIR)/5_cts.odb

# Global routing, which must end without overflow. GRT_ALLOW_OVERFLOW=1 on the command line lets the stage
# stand with overflow left, printed as a miss, for a trial run.
GRT_ALLOW_OVERFLOW ?= 0
$(FLOW_DIR)/5_1_grt.odb: $(FLOW_DIR)/5_cts.odb flow/global_route.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_1_grt.log flow/global_route.tcl
	@overflow=$$(grep -E "^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +/ +[0-9]+ +/ +[0-9]+ *$$" $(FLOW_DIR)/logs/5_1_grt.log | tail -1 | awk '{print $$NF}'); \
	  if [ -z "$$overflow" ]; then echo "global-route: no congestion report in the log"; rm -f $@; exit 1; fi; \
	  echo "global-route: overflow $$overflow"; \
	  if [ "$$overflow" != 0 ] && [ "$(GRT_ALLOW_OVERFLOW)" != 1 ]; then echo "global-route: overflow left"; rm -f $@; exit 1; fi; \
	  if [ "$$overflow" != 0 ]; then echo "global-route: MISS, overflow $$overflow left, going on as GRT_ALLOW_OVERFLOW=1 asks"; fi

# Hold repaired at both corners after the global route's repair of slew and setup, and the design routed
# globally again; the same overflow rule
$(FLOW_DIR)/5_1_hold.odb: $(FLOW_DIR)/5_1_grt.odb $(FLOW_LIB_DIR)/.corners flow/grt_hold.tcl flow/hold_mend.tcl flow/slew_split.tcl \
    $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_1_hold.log flow/grt_hold.tcl
	@overflow=$$(grep -E "^Total +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ +/ +[0-9]+ +/ +[0-9]+ *$$" $(FLOW_DIR)/logs/5_1_hold.log | tail -1 | awk '{print $$NF}'); \
	  if [ -z "$$overflow" ]; then echo "global-route: no congestion report in the hold stage's log"; rm -f $@; exit 1; fi; \
	  echo "global-route: overflow $$overflow after hold repair"; \
	  if [ "$$overflow" != 0 ] && [ "$(GRT_ALLOW_OVERFLOW)" != 1 ]; then echo "global-route: overflow left"; rm -f $@; exit 1; fi; \
	  if [ "$$overflow" != 0 ]; then echo "global-route: MISS, overflow $$overflow left, going on as GRT_ALLOW_OVERFLOW=1 asks"; fi

global-route: $(FLOW_DIR)/5_1_hold.odb

# The router's memory trim (see ROUTE_OPENROAD), built with the system's compiler and checked on a test load.
# Never -march=native: the machine's gcc 12 miscompiles under it.
$(ROUTE_TRIM_LIB): flow/route_trim.c flow/route_trim_case.c flow/route_trim_check.sh
	@mkdir -p $(FLOW_LIB_DIR)
	gcc -O2 -Wall -Wextra -fPIC -shared -o $@.new flow/route_trim.c -lpthread
	gcc -O2 -Wall -o $(FLOW_LIB_DIR)/route_trim_case flow/route_trim_case.c -lpthread
	flow/route_trim_check.sh $@.new $(FLOW_LIB_DIR)/route_trim_case $(FLOW_LIB_DIR)/route_trim_work
	@mv $@.new $@

route-trim-check: $(ROUTE_TRIM_LIB)

# The same check must fail on a run that never trims
route-trim-check-bad: $(ROUTE_TRIM_LIB)
	@if flow/route_trim_check.sh $< $(FLOW_LIB_DIR)/route_trim_case $(FLOW_LIB_DIR)/route_trim_work 0 \
	    > $(FLOW_LIB_DIR)/route_trim_work/bad.log 2>&1; then \
	  echo "route-trim-check-bad: the check passed a run without a trim"; exit 1; \
	fi
	@grep -q "^route-trim: no trim in" $(FLOW_LIB_DIR)/route_trim_work/bad.log || \
	  { echo "route-trim-check-bad: the check failed for another reason"; cat $(FLOW_LIB_DIR)/route_trim_work/bad.log; exit 1; }
	@echo "route-trim-check-bad: the check failed as it must: $$(grep '^route-trim:' $(FLOW_LIB_DIR)/route_trim_work/bad.log)"

# Detailed routing
$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_1_hold.odb flow/detail_route.tcl $(ROUTE_TRIM_LIB) $(FLOW_SCRIPTS)
	ROUTE_TRIM_LOG=$(abspath $(FLOW_DIR)/logs/5_2_route_trim.log) \
	  $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_2_route.log flow/detail_route.tcl

route: $(FLOW_DIR)/5_2_route.odb

# Nets named by the router's last markers, routed again. A run that stops on a pin without an access point
# lists that pin's net, and the next run routes it again too; six runs at most.
$(FLOW_DIR)/5_2_mend.odb: $(FLOW_DIR)/5_2_route.odb flow/route_mend.tcl $(ROUTE_TRIM_LIB) $(FLOW_SCRIPTS)
	@rm -f $(FLOW_DIR)/5_2_mend_nets.txt
	@for attempt in 1 2 3 4 5 6; do \
	  echo "route-mend: run $$attempt"; \
	  MEND_NETS_FILE=$(FLOW_DIR)/5_2_mend_nets.txt ROUTE_TRIM_LOG=$(abspath $(FLOW_DIR)/logs/5_2_mend_trim.log) \
	    $(ROUTE_OPENROAD) -log $(FLOW_DIR)/logs/5_2_mend_$$attempt.log \
	    flow/route_mend.tcl > /dev/null && exit 0; \
	  grep -q "^flow: route mend, pin .* without access point" $(FLOW_DIR)/logs/5_2_mend_$$attempt.log || \
	    { echo "route-mend: run $$attempt failed"; exit 1; }; \
	  grep "^flow: route mend, pin" $(FLOW_DIR)/logs/5_2_mend_$$attempt.log; \
	done; \
	echo "route-mend: six runs stopped on pins without access points"; exit 1

route-mend: $(FLOW_DIR)/5_2_mend.odb

# ECO on the routed design: setup, slew and hold repaired by threshold-voltage swaps on the flow's own
# extraction, which keep every wire
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_2_mend.odb $(FLOW_LIB_DIR)/.corners flow/eco.tcl flow/extract_routed.tcl \
    flow/slew_split.tcl flow/rvt.tcl $(FLOW_SCRIPTS) $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_3_extract.log flow/extract_routed.tcl
	$(OPENROAD) -log $(FLOW_DIR)/logs/5_3_eco.log flow/eco.tcl

eco: $(FLOW_DIR)/5_3_eco.odb

# Fill, the final database and its timing
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb $(FLOW_DIR)/3_pdn.checked flow/final.tcl flow/rvt.tcl $(FLOW_SCRIPTS) \
    $(SDC_FILES)
	$(OPENROAD) -log $(FLOW_DIR)/logs/6_final.log flow/final.tcl

final: $(FLOW_DIR)/6_final.odb

# GDS from the final DEF and the cells' layouts. The SRAM models have no layout and stay abstracts.
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def=$(FLOW_DIR)/6_final.def -rd gds=$@ \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	    asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef fakeram_256x64.lef fakeregfile_128x64.lef \
	    fakeregfile_64x64.lef)" \
	  -rd cell_gds="$(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds \
	    asap7sc7p5t_28_R_220121a.gds)" \
	  -rd abstract="fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64"

gds: $(FLOW_DIR)/6_final.gds

# Floorplan and scan check on the placed design
check-floorplan: $(FLOW_DIR)/4_place.odb
	CHECK_DB=$< $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan.log scripts/check_floorplan.tcl

# The same check must fail on a copy with one pin moved to the north edge
check-floorplan-bad: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	CASE_IN=$< CASE_OUT=$(FLOW_DIR)/cases/pin_on_north_edge.odb \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/case_pin_on_north_edge.log tests/cases/pin_on_north_edge.tcl
	@if CHECK_DB=$(FLOW_DIR)/cases/pin_on_north_edge.odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_bad.log \
	    scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-bad: the check passed a pin on the north edge"; exit 1; \
	fi
	@grep -q "mgmt_rx_valid is on the north edge" $(FLOW_DIR)/logs/check_floorplan_bad.log || \
	  { echo "check-floorplan-bad: the check failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: the check failed as it must: $$(grep 'mgmt_rx_valid is on' $(FLOW_DIR)/logs/check_floorplan_bad.log)"
	CASE_IN=$< CASE_OUT=$(FLOW_DIR)/cases/slvt_swap.odb \
	  $(OPENROAD) -log $(FLOW_DIR)/logs/case_slvt_swap.log tests/cases/slvt_swap.tcl
	@if CHECK_DB=$(FLOW_DIR)/cases/slvt_swap.odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_slvt.log \
	    scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check-floorplan-bad: the check passed half the cells in SLVT"; exit 1; \
	fi
	@grep -q "vt mix FAILED" $(FLOW_DIR)/logs/check_floorplan_slvt.log || \
	  { echo "check-floorplan-bad: the SLVT case failed for another reason"; exit 1; }
	@echo "check-floorplan-bad: the check failed as it must: $$(grep 'SLVT share' $(FLOW_DIR)/logs/check_floorplan_slvt.log)"

# The flow's own checks must fail on their cases: a constraint on no port, a register on no clock, a macro
# in the notch
flow-cases: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(FLOW_DIR)/cases
	@for case in sdc_unknown_port:FLW-0002 sdc_ring_clock_missing:FLW-0030; do \
	  name=$${case%%:*}; code=$${case#*:}; log=$(FLOW_DIR)/logs/case_$$name.log; \
	  echo "flow-cases: $$name"; \
	  if CASE_DB=$< CASE_SDC=tests/cases/$$name.sdc $(OPENROAD) -log $$log tests/cases/read_sdc_case.tcl > /dev/null; then \
	    echo "flow-cases: $$name passed, but must fail"; exit 1; \
	  fi; \
	  grep -q "$$code" $$log || { echo "flow-cases: $$name failed without $$code"; exit 1; }; \
	  echo "flow-cases: $$name failed as it must: $$(grep "$$code" $$log)"; \
	done
	@echo "flow-cases: macro_in_notch"
	@if CASE_DB=$(FLOW_DIR)/2_floorplan.odb $(OPENROAD) -log $(FLOW_DIR)/logs/case_macro_in_notch.log \
	    tests/cases/macro_in_notch.tcl > /dev/null; then \
	  echo "flow-cases: macro_in_notch passed, but must fail"; exit 1; \
	fi
	@grep -q "reaches into the notch" $(FLOW_DIR)/logs/case_macro_in_notch.log || \
	  { echo "flow-cases: macro_in_notch failed for another reason"; exit 1; }
	@echo "flow-cases: macro_in_notch failed as it must: $$(grep 'reaches into the notch' $(FLOW_DIR)/logs/case_macro_in_notch.log)"

# Constraints and taps on the placed design
SIGNOFF_CONFIG ?= signoff/task_manager.toml
signoff-early: $(FLOW_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out build/signoff/early

# Everything CI runs on the flow, placed without the timing-driven pass. The grid check runs beside
# placement when make is given two jobs, and the checks on the placed design run side by side, each log
# printed whole when its check ends.
ci-flow: GPL_TIMING_DRIVEN = 0
ci-flow: PLACE_SETUP_MARGIN = 0
ci-flow: PLACE_REPAIR_TNS = 0
ci-flow: $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/3_pdn.checked
	$(MAKE) -k -j 4 --output-sync=target check-floorplan check-floorplan-bad flow-cases signoff-early

# Whole sign-off, outside CI: the design to GDS, the sign-off command in both modes at every corner with its
# figures recorded, and the own checks beside it. All run to the end, and the target fails if any failed.
signoff: $(FLOW_DIR)/6_final.gds
	@mkdir -p build/signoff; status=0; \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out build/signoff/full > build/signoff/full.log 2>&1 & \
	  signoff_pid=$$!; \
	  $(MAKE) own-checks FLOW_DIR=$(FLOW_DIR) || status=1; \
	  $(MAKE) check-clocks FLOW_DIR=$(FLOW_DIR) || status=1; \
	  $(MAKE) check-m4-spacing FLOW_DIR=$(FLOW_DIR) || status=1; \
	  $(MAKE) check-slvt-paths FLOW_DIR=$(FLOW_DIR) || status=1; \
	  $(MAKE) check-eco-hold FLOW_DIR=$(FLOW_DIR) || status=1; \
	  CHECK_DB=$(FLOW_DIR)/6_final.odb $(OPENROAD) -log $(FLOW_DIR)/logs/check_floorplan_final.log \
	    scripts/check_floorplan.tcl > /dev/null || status=1; \
	  grep "^check:" $(FLOW_DIR)/logs/check_floorplan_final.log; \
	  wait $$signoff_pid || status=1; \
	  cat build/signoff/full.log; \
	  exit $$status

# Scan inputs that the routed ECO's swaps left under 0 ps, from the ECO's report (flow/eco.tcl), and the
# check's cases: a report with one such scan input, one whose count does not match its lines, one with a line
# it does not read, one written with a floor below 0 ps and a missing one must fail, and a clean one must pass
check-eco-hold: $(FLOW_DIR)/5_3_eco.odb scripts/check_eco_hold.py
	python3 scripts/check_eco_hold.py $(FLOW_DIR)/reports/eco_scan_hold.rpt

check-eco-hold-bad: scripts/check_eco_hold.py
	@mkdir -p build/cases
	@for case in miss:"1 scan inputs under 0 ps after the routed ECO, worst -1.4 ps" \
	    count:"counts 2 scan inputs and lists 1" garbled:"cannot read the line" floor:"a floor below 0 ps" \
	    missing:"cannot read"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  if python3 scripts/check_eco_hold.py tests/cases/eco_scan_hold_$$name.rpt > build/cases/eco_hold_$$name.log; then \
	    echo "check-eco-hold-bad: the check passed the $$name case"; exit 1; \
	  fi; \
	  grep -q "$$reason" build/cases/eco_hold_$$name.log || \
	    { cat build/cases/eco_hold_$$name.log; echo "check-eco-hold-bad: the $$name case failed for another reason"; exit 1; }; \
	  echo "check-eco-hold-bad: the $$name case failed as it must: $$(grep 'FAIL' build/cases/eco_hold_$$name.log)"; \
	done
	@python3 scripts/check_eco_hold.py tests/cases/eco_scan_hold_clean.rpt || \
	  { echo "check-eco-hold-bad: the check failed a clean report"; exit 1; }

# Clock arrival check at every mode and corner on the final layout, and its failing case
CLOCK_CHECK_DB ?= $(FLOW_DIR)/6_final.odb
CLOCK_CHECK_SPEF ?= $(FLOW_DIR)/6_final.spef
check-clocks: $(CLOCK_CHECK_DB)
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@status=0; for mode in func shift; do for corner in slow typical fast; do \
	  CHECK_DB=$(CLOCK_CHECK_DB) CHECK_SPEF=$(CLOCK_CHECK_SPEF) CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	    CHECK_REPORT=$(FLOW_DIR)/reports/clocks_$${mode}_$$corner.txt \
	    $(OPENROAD) -log $(FLOW_DIR)/logs/check_clocks_$${mode}_$$corner.log scripts/check_clocks.tcl > /dev/null || status=1; \
	  grep "^check-clocks:" $(FLOW_DIR)/logs/check_clocks_$${mode}_$$corner.log || status=1; \
	  grep -q "^check-clocks: PASS" $(FLOW_DIR)/logs/check_clocks_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

check-clocks-bad: $(FLOW_DIR)/5_cts.odb
	@mkdir -p $(FLOW_DIR)/cases
	@for case in func:8 shift:40; do \
	  mode=$${case%%:*}; buffers=$${case#*:}; \
	  log=$(FLOW_DIR)/logs/check_clocks_bad_$$mode.log; \
	  CASE_IN=$< CASE_OUT=$(FLOW_DIR)/cases/late_port_register_$$mode.odb CASE_BUFFERS=$$buffers \
	    $(OPENROAD) -log $(FLOW_DIR)/logs/case_late_port_register_$$mode.log tests/cases/late_port_register.tcl > /dev/null || \
	    { echo "check-clocks-bad: the case was not built"; exit 1; }; \
	  late=$$(sed -n 's/^case: \(.*\) clocked through [0-9]* more buffers$$/\1/p' $(FLOW_DIR)/logs/case_late_port_register_$$mode.log | tr -d '\\'); \
	  if CHECK_DB=$(FLOW_DIR)/cases/late_port_register_$$mode.odb CHECK_SPEF= CHECK_MODE=$$mode CHECK_CORNER=slow \
	      CHECK_REPORT=$(FLOW_DIR)/cases/late_port_register_clocks_$$mode.txt \
	      $(OPENROAD) -log $$log scripts/check_clocks.tcl > /dev/null; then \
	    echo "check-clocks-bad: the check passed a port register clocked through $$buffers more buffers in mode $$mode"; exit 1; \
	  fi; \
	  grep -qF "port register $$late is" $$log || \
	    { echo "check-clocks-bad: the check did not name $$late in mode $$mode"; grep "check-clocks:" $$log; exit 1; }; \
	  echo "check-clocks-bad: the check failed as it must in mode $$mode: $$(grep 'FAIL' $$log | head -1)"; \
	done
