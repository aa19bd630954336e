# clock tree, repair, routing and the final layout, each stage reading the
# database of the one before
ROUTE_THREADS := 12
PLACED_DB ?= $(RUN_DIR)/3_4_detail_place.odb
FAST_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export FAST_LIB

ROUTE_STAGES := 4_1_cts 4_2_cts_repair 5_1_global_route 5_2_detail_route 5_3_eco 6_final
SCRIPT_4_1_cts := flow/cts.tcl
SCRIPT_4_2_cts_repair := flow/cts_repair.tcl
SCRIPT_5_1_global_route := flow/global_route.tcl
SCRIPT_5_2_detail_route := flow/detail_route.tcl
SCRIPT_5_3_eco := flow/eco.tcl
EXTRA_5_3_eco := flow/extract.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_antenna.tcl
SCRIPT_6_final := flow/finish.tcl

INPUT_4_1_cts := $(PLACED_DB)
INPUT_4_2_cts_repair := $(RUN_DIR)/4_1_cts.odb
INPUT_5_1_global_route := $(RUN_DIR)/4_2_cts_repair.odb
INPUT_5_2_detail_route := $(RUN_DIR)/5_1_global_route.odb
INPUT_5_3_eco := $(RUN_DIR)/5_2_detail_route.odb
INPUT_6_final := $(RUN_DIR)/5_3_eco.odb

define route_stage_rule
$(STAMPS)/$(1).stamp: $(INPUT_$(1)) $(FUNC_SDC) FORCE
	@scripts/stamp.sh $$@ $(SCRIPT_$(1)) $(EXTRA_$(1)) $(SHARED_TCL) $(INPUT_$(1)) $(FUNC_SDC) $(PLATFORM_FILES) -- THREADS=$(ROUTE_THREADS)

$(RUN_DIR)/$(1).odb: $(STAMPS)/$(1).stamp
	@mkdir -p $(RUN_DIR)/logs
	@echo "stage $(1)"
	@INPUT=$(INPUT_$(1)) OUTPUT=$$@ RUN_DIR=$(RUN_DIR) $(TIME) -o $(RUN_DIR)/logs/$(1).time \
	  $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) $(SCRIPT_$(1)) > $(RUN_DIR)/logs/$(1).log 2>&1 \
	  || (tail -40 $(RUN_DIR)/logs/$(1).log; rm -f $$@; exit 1)
	@grep -h '^figure' $(RUN_DIR)/logs/$(1).log || true
	@cat $(RUN_DIR)/logs/$(1).time
endef
$(foreach stage,$(ROUTE_STAGES),$(eval $(call route_stage_rule,$(stage))))

.PHONY: cts route final clock-figures

cts: $(RUN_DIR)/4_2_cts_repair.odb
route: $(RUN_DIR)/5_2_detail_route.odb
final: $(RUN_DIR)/6_final.odb

# the project's own clock figures, one corner a session
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_DB ?= $(RUN_DIR)/4_2_cts_repair.odb

clock-figures: $(CLOCK_DB) scripts/clock_figures.tcl
	@mkdir -p $(RUN_DIR)/logs
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  INPUT=$(CLOCK_DB) CORNER=$$corner $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) \
	    scripts/clock_figures.tcl > $(RUN_DIR)/logs/clock_figures_$$corner.log 2>&1 || status=1; \
	  grep -h '^\(figure\|PASS\|FAIL\)' $(RUN_DIR)/logs/clock_figures_$$corner.log; \
	done; exit $$status
