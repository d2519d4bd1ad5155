# Hand-off views for chip integration

# The views are made from the final database in FLOW_DIR and the files beside it, which these rules only
# read: none of them names a flow stage's output as a prerequisite, so that make never rebuilds the flow
# from here. A list of the inputs' sizes and times stands in for them, and changes when they do.
FLOW_DIR ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_INPUTS := $(addprefix $(FLOW_DIR)/,6_final.odb 6_final.def 6_final.gds 6_final.v)
HANDOFF_PROCESSES := SS TT FF
HANDOFF_MODES := func shift
# The run's name for the notes, for example HANDOFF_RUN=flowN
HANDOFF_RUN ?= $(abspath $(FLOW_DIR))
HANDOFF_ENV := FLOW_DIR=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR)
handoff_corner_of = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

HANDOFF_VIEWS := task_manager.gds task_manager.def task_manager.lef task_manager_pins.tsv task_manager.v task_manager.pg.v \
  $(foreach process,$(HANDOFF_PROCESSES),task_manager_$(process).spef \
    $(foreach mode,$(HANDOFF_MODES),task_manager_$(mode)_$(process).lib task_manager_$(mode)_$(process)_early.lib)) \
  $(foreach mode,$(HANDOFF_MODES),task_manager_$(mode).sdc) timing_model_check.tsv

.PHONY: handoff handoff-inputs handoff-check-lef handoff-check-bad handoff-check-lef-bad handoff-check-gds-bad \
  handoff-check-spef-bad handoff-check-model-bad handoff-model-check

handoff: $(HANDOFF_DIR)/NOTES.txt
	@echo "handoff: every view is in $(HANDOFF_DIR), notes in $(HANDOFF_DIR)/NOTES.txt"

# Inputs, listed again at every run and replaced only when they changed
handoff-inputs:
	@mkdir -p $(HANDOFF_WORK)
	@for file in $(HANDOFF_INPUTS) $(PLATFORM_DIR)/rcx_patterns.rules; do \
	  [ -s $$file ] || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	@[ $(FLOW_DIR)/6_final.gds -nt $(FLOW_DIR)/6_final.def ] || \
	  { echo "handoff: $(FLOW_DIR)/6_final.gds is older than its DEF, run make gds"; exit 1; }
	@ls -lL --time-style=full-iso $(HANDOFF_INPUTS) | awk '{print $$5, $$6, $$7, $$9}' > $(HANDOFF_WORK)/inputs.new
	@cmp -s $(HANDOFF_WORK)/inputs.new $(HANDOFF_WORK)/inputs.txt && rm $(HANDOFF_WORK)/inputs.new || \
	  { mv $(HANDOFF_WORK)/inputs.new $(HANDOFF_WORK)/inputs.txt; echo "handoff: inputs from $(FLOW_DIR)"; }

$(HANDOFF_WORK)/inputs.txt: handoff-inputs
	@:

# Run-time copies of the sequential Liberty without the clock gate's when condition, as sign-off times it:
# with scan_en held at 1 in shift mode, OpenSTA passes no clock edge through the conditional arc and leaves
# the gated registers untimed
$(HANDOFF_WORK)/lib/.done:
	@mkdir -p $(@D)
	@for lib in $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_{LVT,SLVT}_{SS,TT,FF}_nldm_*.lib; do \
	  copy=$(@D)/$$(basename $$lib); \
	  grep -v -F 'when : "(ENA) + (!ENA * SE)";' $$lib > $$copy; \
	  removed=$$(( $$(wc -l < $$lib) - $$(wc -l < $$copy) )); \
	  [ $$removed -gt 0 ] || { echo "handoff: no clock gate condition in $$lib"; exit 1; }; \
	done
	@echo "handoff: sequential Liberty copied without the clock gate's condition"
	@touch $@

# GDS, as streamed by make gds: the cells' layouts merged, the SRAM macros as their LEF abstracts
$(HANDOFF_DIR)/task_manager.gds: $(HANDOFF_WORK)/inputs.txt flow/handoff_gds.py
	@echo "handoff: checking $(FLOW_DIR)/6_final.gds and writing the copy without the blockage marker"
	klayout -zz -r flow/handoff_gds.py -rd gds=$(FLOW_DIR)/6_final.gds -rd out=$@ -rd report=$(HANDOFF_WORK)/gds_cells.tsv \
	  -rd abstract="fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64" > $(HANDOFF_WORK)/gds.log 2>&1 || \
	  { cat $(HANDOFF_WORK)/gds.log; exit 1; }
	@grep "^handoff-gds:" $(HANDOFF_WORK)/gds.log

# DEF and netlists, without and with the supply connections
$(HANDOFF_DIR)/task_manager.def $(HANDOFF_DIR)/task_manager.v $(HANDOFF_DIR)/task_manager.pg.v &: \
    $(HANDOFF_WORK)/inputs.txt flow/handoff_netlist.tcl flow/handoff_check_netlist.py
	@echo "handoff: writing the DEF and the netlists"
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/netlist.log flow/handoff_netlist.tcl > /dev/null
	@grep "^handoff:" $(HANDOFF_WORK)/netlist.log
	python3 flow/handoff_check_netlist.py $(HANDOFF_DIR)/task_manager.v $(HANDOFF_DIR)/task_manager.pg.v \
	  $(HANDOFF_WORK)/netlist_counts.tsv

# Abstract and pin order
$(HANDOFF_DIR)/task_manager.lef $(HANDOFF_DIR)/task_manager_pins.tsv &: $(HANDOFF_WORK)/inputs.txt flow/handoff_lef.tcl \
    flow/handoff_lef.py flow/handoff_outline.py flow/handoff_check_lef.py flow/handoff_read_lef.tcl flow/outline.tcl
	@echo "handoff: writing the abstract and the pin order"
	$(HANDOFF_ENV) $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/lef.log flow/handoff_lef.tcl > /dev/null
	@grep "^handoff:" $(HANDOFF_WORK)/lef.log
	python3 flow/handoff_lef.py $(HANDOFF_WORK)/abstract_raw.lef $(HANDOFF_WORK)/layers.tsv $(HANDOFF_DIR)/task_manager.lef
	python3 flow/handoff_check_lef.py $(HANDOFF_DIR)/task_manager.lef $(HANDOFF_DIR)/task_manager_pins.tsv || \
	  { rm -f $(HANDOFF_DIR)/task_manager.lef; exit 1; }
	@PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LEF=$(HANDOFF_DIR)/task_manager.lef \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/read_lef.log flow/handoff_read_lef.tcl > /dev/null || \
	  { rm -f $(HANDOFF_DIR)/task_manager.lef; cat $(HANDOFF_WORK)/read_lef.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/read_lef.log

handoff-check-lef: $(HANDOFF_DIR)/task_manager.lef
	python3 flow/handoff_check_lef.py $< $(HANDOFF_DIR)/task_manager_pins.tsv

# The check must fail on the tool's own abstract, which covers the notch, and on the hand-off abstract with
# one M3 obstruction added in the notch
handoff-check-lef-bad: $(HANDOFF_DIR)/task_manager.lef
	@mkdir -p $(HANDOFF_WORK)/cases
	@if python3 flow/handoff_check_lef.py $(HANDOFF_WORK)/abstract_tool.lef $(HANDOFF_DIR)/task_manager_pins.tsv \
	    > $(HANDOFF_WORK)/cases/tool_abstract.log; then \
	  echo "handoff-check-lef-bad: the check passed the tool's abstract"; exit 1; \
	fi
	@grep -q "obstruction on M1 covers .* of the notch" $(HANDOFF_WORK)/cases/tool_abstract.log || \
	  { echo "handoff-check-lef-bad: the tool's abstract failed for another reason"; exit 1; }
	@echo "handoff-check-lef-bad: the check failed on the tool's abstract as it must: $$(grep -m1 'of the notch' $(HANDOFF_WORK)/cases/tool_abstract.log)"
	@sed '0,/^    LAYER M3 ;$$/s//    LAYER M3 ;\n     RECT  250.000 100.000 251.000 101.000 ;/' $< > $(HANDOFF_WORK)/cases/notch_obstruction.lef
	@if python3 flow/handoff_check_lef.py $(HANDOFF_WORK)/cases/notch_obstruction.lef $(HANDOFF_DIR)/task_manager_pins.tsv \
	    > $(HANDOFF_WORK)/cases/notch_obstruction.log; then \
	  echo "handoff-check-lef-bad: the check passed an M3 obstruction in the notch"; exit 1; \
	fi
	@grep -q "obstruction on M3 covers 1.000 um2 of the notch" $(HANDOFF_WORK)/cases/notch_obstruction.log || \
	  { echo "handoff-check-lef-bad: the M3 case failed for another reason"; cat $(HANDOFF_WORK)/cases/notch_obstruction.log; exit 1; }
	@echo "handoff-check-lef-bad: the check failed on the M3 case as it must: $$(grep 'of the notch' $(HANDOFF_WORK)/cases/notch_obstruction.log)"

# The GDS check must fail on a layout with an M3 box in the notch
handoff-check-gds-bad: flow/handoff_gds.py flow/handoff_gds_case.py
	@mkdir -p $(HANDOFF_WORK)/cases
	@klayout -zz -r flow/handoff_gds_case.py -rd out=$(HANDOFF_WORK)/cases/notch_wire.gds > /dev/null
	@if klayout -zz -r flow/handoff_gds.py -rd gds=$(HANDOFF_WORK)/cases/notch_wire.gds \
	    -rd out=$(HANDOFF_WORK)/cases/notch_wire_copy.gds -rd report=$(HANDOFF_WORK)/cases/notch_wire_cells.tsv \
	    > $(HANDOFF_WORK)/cases/notch_wire.log 2>&1; then \
	  echo "handoff-check-gds-bad: the check passed an M3 box in the notch"; exit 1; \
	fi
	@grep -q "1 shapes on layer 30/0 lie in the notch" $(HANDOFF_WORK)/cases/notch_wire.log || \
	  { echo "handoff-check-gds-bad: the case failed for another reason"; cat $(HANDOFF_WORK)/cases/notch_wire.log; exit 1; }
	@echo "handoff-check-gds-bad: the check failed as it must: $$(grep 'lie in the notch' $(HANDOFF_WORK)/cases/notch_wire.log)"

# The parasitics check must fail on a listing of unannotated drivers that names the loaded clk port
handoff-check-spef-bad: flow/handoff_unannotated.tcl
	@mkdir -p $(HANDOFF_WORK)/cases
	@printf "Found 1 unannotated drivers.\n clk\n" > $(HANDOFF_WORK)/cases/unannotated_clk.txt
	@if FLOW_DIR=$(FLOW_DIR) HANDOFF_LISTING=$(HANDOFF_WORK)/cases/unannotated_clk.txt \
	    $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/cases/unannotated_clk.log flow/handoff_unannotated.tcl > /dev/null; then \
	  echo "handoff-check-spef-bad: the check passed the loaded clk net without parasitics"; exit 1; \
	fi
	@grep -q "FLW-0141" $(HANDOFF_WORK)/cases/unannotated_clk.log || \
	  { echo "handoff-check-spef-bad: the case failed for another reason"; exit 1; }
	@echo "handoff-check-spef-bad: the check failed as it must: $$(grep 'FLW-0141' $(HANDOFF_WORK)/cases/unannotated_clk.log)"

handoff-check-bad: handoff-check-lef-bad handoff-check-gds-bad handoff-check-spef-bad handoff-check-model-bad

# Parasitics and the functional timing model at each corner, one OpenROAD run a corner; the shift model
# reads the same parasitics in a run of its own. Each run also times every port of the block.
define handoff_corner
$(HANDOFF_DIR)/task_manager_$(1).spef $(HANDOFF_WORK)/model_func_$(1).lib $(HANDOFF_WORK)/latency_func_$(1).tsv \
    $(HANDOFF_WORK)/ports_block_func_$(1).tsv &: \
    $(HANDOFF_WORK)/inputs.txt $(HANDOFF_WORK)/lib/.done flow/handoff_corner.tcl flow/handoff_ports.tcl \
    flow/handoff_unannotated.tcl constraints/func.sdc
	@echo "handoff: extracting and writing the functional model at $(1)"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$(call handoff_corner_of,$(1)) HANDOFF_MODE=func \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/corner_func_$(1).log flow/handoff_corner.tcl \
	  > $(HANDOFF_WORK)/corner_func_$(1).out 2>&1; status=$$$$?; \
	  grep "^handoff:" $(HANDOFF_WORK)/corner_func_$(1).log; \
	  [ $$$$status = 0 ] || { echo "handoff: OpenROAD stopped with status $$$$status"; grep -v STA-1010 $(HANDOFF_WORK)/corner_func_$(1).out | tail -5; exit 1; }

$(HANDOFF_WORK)/model_shift_$(1).lib $(HANDOFF_WORK)/latency_shift_$(1).tsv $(HANDOFF_WORK)/ports_block_shift_$(1).tsv &: \
    $(HANDOFF_DIR)/task_manager_$(1).spef flow/handoff_corner.tcl flow/handoff_ports.tcl flow/handoff_unannotated.tcl \
    constraints/shift.sdc
	@echo "handoff: writing the shift model at $(1)"
	@$(HANDOFF_ENV) HANDOFF_CORNER=$(call handoff_corner_of,$(1)) HANDOFF_MODE=shift \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/corner_shift_$(1).log flow/handoff_corner.tcl \
	  > $(HANDOFF_WORK)/corner_shift_$(1).out 2>&1; status=$$$$?; \
	  grep "^handoff:" $(HANDOFF_WORK)/corner_shift_$(1).log; \
	  [ $$$$status = 0 ] || { echo "handoff: OpenROAD stopped with status $$$$status"; grep -v STA-1010 $(HANDOFF_WORK)/corner_shift_$(1).out | tail -5; exit 1; }
endef
$(foreach process,$(HANDOFF_PROCESSES),$(eval $(call handoff_corner,$(process))))

# Integration constraints, one file a mode, with the insertion delay of every corner
$(HANDOFF_DIR)/task_manager_%.sdc: constraints/%.sdc flow/handoff_sdc.py \
    $(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_WORK)/latency_%_$(process).tsv)
	python3 flow/handoff_sdc.py $* $< $(HANDOFF_WORK) $(HANDOFF_RUN) $@

# The model as written, with its supply pins. The raw models and their timing are kept, so that make does
# not time them again at every run.
HANDOFF_RAW := $(foreach mode,$(HANDOFF_MODES),$(foreach process,$(HANDOFF_PROCESSES),\
  $(HANDOFF_WORK)/raw_$(mode)_$(process).lib $(HANDOFF_WORK)/ports_probe_$(mode)_$(process).tsv))
.SECONDARY: $(HANDOFF_RAW)
$(HANDOFF_WORK)/raw_%.lib: $(HANDOFF_WORK)/model_%.lib flow/handoff_liberty.py
	python3 flow/handoff_liberty.py $< $@

$(HANDOFF_WORK)/task_manager_top.v: $(HANDOFF_DIR)/task_manager.v flow/handoff_wrapper.py
	python3 flow/handoff_wrapper.py $< $@

# Time a model at every port in a wrapper with one instance, read with the integration constraints of its
# mode and corner: handoff_model_timing,LIB,EARLY_LIB,OUT_TSV,MODE_CORNER
define handoff_model_timing
	@mode=$$(echo $(4) | cut -d_ -f1); process=$$(echo $(4) | cut -d_ -f2); \
	  corner=$$(case $$process in SS) echo slow;; TT) echo typical;; FF) echo fast;; esac); \
	  echo "handoff: timing $(notdir $(1)) at every port"; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_LIB=$(1) HANDOFF_EARLY_LIB=$(2) HANDOFF_PORTS=$(3) \
	    $(HANDOFF_OPENROAD) -log $(basename $(3)).log flow/handoff_model_check.tcl > /dev/null || \
	    { grep -E "ERROR|Error" $(basename $(3)).log; exit 1; }; \
	  grep "^handoff:" $(basename $(3)).log
endef
HANDOFF_MODEL_INPUTS := $(HANDOFF_DIR)/task_manager.lef $(HANDOFF_WORK)/task_manager_top.v \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/task_manager_$(mode).sdc) flow/handoff_model_check.tcl flow/handoff_ports.tcl

# The model as written, timed as the chip reads it, against the block's own derated timing
$(HANDOFF_WORK)/ports_probe_%.tsv: $(HANDOFF_WORK)/raw_%.lib $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model_timing,$<,,$@,$*)

# The models that bound the block: each arc moved by the difference between the block and the model as
# written, the clock-to-output tables at each of their loads, and the early copy with the shortest
# clock-to-output, for hold
$(HANDOFF_DIR)/task_manager_%.lib $(HANDOFF_DIR)/task_manager_%_early.lib: $(HANDOFF_WORK)/raw_%.lib \
    $(HANDOFF_WORK)/ports_block_%.tsv $(HANDOFF_WORK)/ports_probe_%.tsv \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/task_manager_$(mode).sdc) flow/handoff_bound.py
	python3 flow/handoff_bound.py $< $(HANDOFF_WORK)/ports_block_$*.tsv $(HANDOFF_WORK)/ports_probe_$*.tsv \
	  $(HANDOFF_DIR)/task_manager_$(firstword $(subst _, ,$*)).sdc $(HANDOFF_DIR)/task_manager_$*.lib \
	  $(HANDOFF_DIR)/task_manager_$*_early.lib

# Each model and its early copy at every port, beside the block
HANDOFF_MODEL_PORTS := $(foreach mode,$(HANDOFF_MODES),$(foreach process,$(HANDOFF_PROCESSES),$(HANDOFF_WORK)/ports_model_$(mode)_$(process).tsv))
$(HANDOFF_WORK)/ports_model_%.tsv: $(HANDOFF_DIR)/task_manager_%.lib $(HANDOFF_DIR)/task_manager_%_early.lib $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model_timing,$<,$(word 2,$^),$@,$*)

$(HANDOFF_DIR)/timing_model_check.tsv: $(HANDOFF_MODEL_PORTS) flow/handoff_compare.py
	python3 flow/handoff_compare.py $(HANDOFF_WORK) $(HANDOFF_RUN) $@

handoff-model-check: $(HANDOFF_DIR)/timing_model_check.tsv

# The check must fail on a model with one setup check 5 ps short and one early clock-to-output 5 ps late
HANDOFF_CASE := $(HANDOFF_WORK)/cases
$(HANDOFF_CASE)/model_bad.done: $(HANDOFF_DIR)/task_manager_func_SS.lib $(HANDOFF_DIR)/task_manager_func_SS_early.lib \
    $(HANDOFF_WORK)/ports_block_func_SS.tsv $(HANDOFF_MODEL_INPUTS) flow/handoff_model_case.py flow/handoff_compare.py
	@mkdir -p $(@D)
	python3 flow/handoff_model_case.py $(HANDOFF_DIR)/task_manager_func_SS.lib $(HANDOFF_DIR)/task_manager_func_SS_early.lib \
	  "core3_req_valid" "mgmt_rx_credit" 5 $(@D)/bad_func_SS.lib $(@D)/bad_func_SS_early.lib
	$(call handoff_model_timing,$(@D)/bad_func_SS.lib,$(@D)/bad_func_SS_early.lib,$(@D)/ports_bad_func_SS.tsv,func_SS)
	@cp $(HANDOFF_WORK)/ports_block_func_SS.tsv $(@D)/ports_block_func_SS.tsv
	@if python3 flow/handoff_compare.py $(@D) case $(@D)/model_bad_check.tsv ports_bad func_SS > $(@D)/model_bad.log; then \
	  echo "handoff-check-model-bad: the check passed an optimistic model"; exit 1; \
	fi
	@grep -q "core3_req_valid setup .* optimistic by" $(@D)/model_bad.log && \
	  grep -q "mgmt_rx_credit clock_to_output_min .* optimistic by" $(@D)/model_bad.log || \
	  { echo "handoff-check-model-bad: the case failed for another reason"; cat $(@D)/model_bad.log; exit 1; }
	@echo "handoff-check-model-bad: the check failed as it must:"; grep "optimistic by" $(@D)/model_bad.log | grep " sdc:"
	@touch $@

handoff-check-model-bad: $(HANDOFF_CASE)/model_bad.done

# Notes on the views, written last, once every view is there
$(HANDOFF_DIR)/NOTES.txt: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_CASE)/model_bad.done flow/handoff_notes.py
	python3 flow/handoff_notes.py $(HANDOFF_DIR) $(HANDOFF_RUN) $(HANDOFF_VIEWS)
