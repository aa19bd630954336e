# clock tree, repair, routing and the final layout, each stage reading the
# database of the one before
ROUTE_THREADS := 12
PLACED_DB ?= $(RUN_DIR)/3_4_detail_place.odb
FAST_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export FAST_LIB

ROUTE_STAGES := 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_eco 5_4_eco_final 5_5_eco_electrical 6_final
SCRIPT_4_1_cts := flow/cts.tcl
SCRIPT_4_2_cts_repair := flow/cts_repair.tcl
SCRIPT_5_1_global_route := flow/global_route.tcl
EXTRA_5_1_global_route := flow/route_layers.tcl flow/clock_layers.tcl
SCRIPT_5_2_detail_route := flow/detail_route.tcl
SCRIPT_5_3_eco := flow/eco.tcl
EXTRA_5_3_eco := flow/route_layers.tcl flow/eco_setup.tcl flow/extract.tcl flow/eco_clock.tcl flow/eco_trim.tcl flow/eco_route.tcl flow/eco_antenna.tcl flow/clock_layers.tcl
SCRIPT_5_4_eco_final := flow/eco_final.tcl
EXTRA_5_4_eco_final := flow/eco_taps.tcl flow/route_layers.tcl flow/eco_setup.tcl flow/extract.tcl flow/eco_clock.tcl flow/eco_trim.tcl flow/eco_route.tcl flow/eco_antenna.tcl flow/clock_layers.tcl flow/shift_hold.tcl
SCRIPT_5_5_eco_electrical := flow/eco_electrical.tcl
EXTRA_5_5_eco_electrical := flow/route_layers.tcl flow/eco_setup.tcl flow/extract.tcl flow/eco_route.tcl flow/eco_antenna.tcl flow/clock_layers.tcl
SCRIPT_6_final := flow/finish.tcl

INPUT_4_1_cts := $(PLACED_DB)
INPUT_4_2_cts_repair := $(RUN_DIR)/4_1_cts.odb
INPUT_5_1_global_route := $(RUN_DIR)/4_2_cts_repair.odb
INPUT_5_2_detail_route := $(RUN_DIR)/5_1_global_route.odb
INPUT_5_3_eco := $(RUN_DIR)/5_2_detail_route.odb
INPUT_5_4_eco_final := $(RUN_DIR)/5_3_eco.odb
INPUT_5_5_eco_electrical := $(RUN_DIR)/5_4_eco_final.odb
INPUT_6_final := $(RUN_DIR)/5_5_eco_electrical.odb

define route_stage_rule
$(STAMPS)/$(1).stamp: $(INPUT_$(1)) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	@scripts/stamp.sh $$@ $(SCRIPT_$(1)) $(EXTRA_$(1)) $(SHARED_TCL) $(INPUT_$(1)) $(FUNC_SDC) $(SHIFT_SDC) $(PLATFORM_FILES) $(KIT_FILES) \
	  -- THREADS=$(ROUTE_THREADS) $(ENV_$(1)) OPENROAD=$(OPENROAD_VERSION)

$(RUN_DIR)/$(1).odb: $(STAMPS)/$(1).stamp
	@mkdir -p $(RUN_DIR)/logs
	@echo "stage $(1)"
	@INPUT=$(INPUT_$(1)) OUTPUT=$$@ RUN_DIR=$(RUN_DIR) $(ENV_$(1)) $(TIME) -o $(RUN_DIR)/logs/$(1).time \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) $(SCRIPT_$(1)) > $(RUN_DIR)/logs/$(1).log 2>&1 \
	  || (tail -40 $(RUN_DIR)/logs/$(1).log; rm -f $$@; exit 1)
	@grep -h '^figure' $(RUN_DIR)/logs/$(1).log || true
	@cat $(RUN_DIR)/logs/$(1).time
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage_rule,$(stage))))

.PHONY: cts route final clock-figures gate-enables sram-estimate

cts: $(RUN_DIR)/4_2_cts_repair.odb
route: $(RUN_DIR)/5_2_detail_route.odb
final: $(RUN_DIR)/6_final.odb

# the project's own clock figures, one corner and mode a session
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES := func shift
CLOCK_DB ?= $(RUN_DIR)/4_2_cts_repair.odb
CLOCK_SPEF_DIR ?=

clock-figures: $(CLOCK_DB) scripts/clock_figures.tcl
	@mkdir -p $(RUN_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
	  name=clock_figures_$$corner; [ $$mode = func ] || name=clock_figures_$${mode}_$$corner; \
	  INPUT=$(CLOCK_DB) CORNER=$$corner MODE=$$mode TABLE=$(RUN_DIR)/logs/clock_latency_$${mode}_$$corner.rst \
	    $(if $(CLOCK_SPEF_DIR),SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef) \
	    $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) scripts/clock_figures.tcl > $(RUN_DIR)/logs/$$name.log 2>&1 || status=1; \
	  grep -h '^\(figure\|PASS\|FAIL\)' $(RUN_DIR)/logs/$$name.log; \
	done; done; exit $$status

# regional gate enables, on sign-off's parasitics
GATE_CORNERS := ss_100C_1v60 ff_n40C_1v95
GATE_DB ?= $(RUN_DIR)/6_final.odb
GATE_SPEF_DIR ?= build/signoff/rich_pid/parasitics

gate-enables: $(GATE_DB) scripts/gate_enables.tcl
	@mkdir -p $(RUN_DIR)/logs
	@status=0; for corner in $(GATE_CORNERS); do for mode in func shift; do \
	  INPUT=$(GATE_DB) CORNER=$$corner MODE=$$mode SPEF=$(GATE_SPEF_DIR)/$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) scripts/gate_enables.tcl \
	    > $(RUN_DIR)/logs/gate_enables_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -h '^\(PASS\|FAIL\)' $(RUN_DIR)/logs/gate_enables_$${mode}_$$corner.log; \
	done; done; exit $$status

# SRAM read capture, input setup and hold, and input transitions, with the
# typical-only macro view scaled to the corner (estimates)
SRAM_CORNERS := ss_100C_1v60 ff_n40C_1v95

sram-estimate: $(GATE_DB) scripts/sram_estimate.tcl
	@mkdir -p $(RUN_DIR)/logs
	@status=0; for corner in $(SRAM_CORNERS); do \
	  INPUT=$(GATE_DB) CORNER=$$corner SDC=$(FUNC_SDC) SPEF=$(GATE_SPEF_DIR)/$$corner.spef \
	    $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) scripts/sram_estimate.tcl \
	    > $(RUN_DIR)/logs/sram_estimate_$$corner.log 2>&1 || status=1; \
	  grep -h '^\(estimate\|transition .*:\|sram_estimate\)' $(RUN_DIR)/logs/sram_estimate_$$corner.log; \
	done; exit $$status
