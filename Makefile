DESIGN_COLUMNS := 20
DENSE_COLUMNS ?= $(DESIGN_COLUMNS)
NUM_CORES ?= 8
export NUM_CORES

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT

PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout

# run and its inputs
ifdef STUB
RUN ?= stub
RTL_FILES := build/flow/stub/rich_pid_stub.sv
else
RUN ?= dc$(DENSE_COLUMNS)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

FUNC_SDC := constraints/rich_pid.func.sdc
SHIFT_SDC := constraints/rich_pid.shift.sdc
PLATFORM_COPY := build/platform
SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
PLATFORM_FILES := $(PLATFORM_COPY)/$(SRAM).lib $(PLATFORM_COPY)/$(SRAM).lef
KIT_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

RUN_DIR := build/flow/$(RUN)
STAMPS := $(RUN_DIR)/stamps
ORFS_WORK := build/flow/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/rich_pid/$(RUN)
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/rich_pid/$(RUN)
TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

export FUNC_SDC SHIFT_SDC SLOW_LIB
export SRAM_LEF := $(CURDIR)/$(PLATFORM_COPY)/$(SRAM).lef
export SRAM_LIB := $(CURDIR)/$(PLATFORM_COPY)/$(SRAM).lib
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd

.PHONY: all synth floorplan place picture final-picture check-floorplan ci-flow timing clean clean-run test scan-flush FORCE
.PHONY: views signoff

all: synth place check-floorplan picture

# kit copies
$(PLATFORM_COPY)/copies.stamp: FORCE
	@scripts/stamp.sh $@ scripts/platform_copies.sh $(KIT_SRAM)/lib/$(SRAM)_TT_1p8V_25C.lib $(KIT_SRAM)/lef/$(SRAM).lef

$(PLATFORM_FILES) &: $(PLATFORM_COPY)/copies.stamp
	scripts/platform_copies.sh $(PLATFORM_COPY)

# synthesis
SYNTH_CORES := $(if $(filter 1,$(SWEEP)),4,$(NUM_CORES))
ORFS_MAKE := $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ORFS_WORK) FLOW_VARIANT=$(RUN) \
  NUM_CORES=$(SYNTH_CORES) DENSE_COLUMNS=$(DENSE_COLUMNS) PLATFORM_COPY=$(CURDIR)/$(PLATFORM_COPY) \
  RTL_FILES="$(abspath $(RTL_FILES))" FUNC_SDC=$(abspath $(FUNC_SDC))

$(STAMPS)/synth.stamp: $(PLATFORM_FILES) $(FUNC_SDC) FORCE
	@scripts/stamp.sh $@ flow/config.mk $(RTL_FILES) $(FUNC_SDC) $(PLATFORM_FILES) -- DENSE_COLUMNS=$(DENSE_COLUMNS)

$(RUN_DIR)/1_synth.v: $(STAMPS)/synth.stamp
	@mkdir -p $(RUN_DIR)/logs
	@echo "stage synth, DENSE_COLUMNS=$(DENSE_COLUMNS)"
	@$(ORFS_MAKE) clean_synth > /dev/null
	@$(TIME) -o $(RUN_DIR)/logs/synth.time $(ORFS_MAKE) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v > $(RUN_DIR)/logs/synth.log 2>&1 || (tail -40 $(RUN_DIR)/logs/synth.log; exit 1)
	@cp $(ORFS_RESULTS)/1_2_yosys.v $@
	@cp $(ORFS_REPORTS)/synth_stat.txt $(RUN_DIR)/synth_stat.txt
	@NETLIST=$@ $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/cell_count.tcl > $(RUN_DIR)/cell_count.txt
	@grep '^figure' $(RUN_DIR)/cell_count.txt

synth: $(RUN_DIR)/1_synth.v

# the design's own width is the netlist that sign-off reads
ifeq ($(RUN),dc$(DESIGN_COLUMNS))
build/flow/synth/rich_pid.v: $(RUN_DIR)/1_synth.v
	@mkdir -p $(dir $@)
	cp $< $@

synth: build/flow/synth/rich_pid.v
endif

# openroad stages, each reading the database of the one before
STAGES := 2_1_floorplan 2_2_macros 2_3_pins 2_4_pdn 2_5_taps 2_6_clock_root 2_7_scan \
          3_1_global_place 3_2_scan_chains 3_3_repair 3_4_detail_place
SCRIPT_2_1_floorplan := flow/floorplan.tcl
SCRIPT_2_2_macros := flow/macros.tcl
SCRIPT_2_3_pins := flow/pins.tcl
SCRIPT_2_4_pdn := flow/pdn.tcl
SCRIPT_2_5_taps := flow/taps.tcl
SCRIPT_2_6_clock_root := flow/clock_root.tcl
SCRIPT_2_7_scan := flow/scan.tcl
SCRIPT_3_1_global_place := flow/global_place.tcl
SCRIPT_3_2_scan_chains := flow/scan_chains.tcl
SCRIPT_3_3_repair := flow/repair.tcl
SCRIPT_3_4_detail_place := flow/detail_place.tcl

INPUT_2_1_floorplan := $(RUN_DIR)/1_synth.v
INPUT_2_2_macros := $(RUN_DIR)/2_1_floorplan.odb
INPUT_2_3_pins := $(RUN_DIR)/2_2_macros.odb
INPUT_2_4_pdn := $(RUN_DIR)/2_3_pins.odb
INPUT_2_5_taps := $(RUN_DIR)/2_4_pdn.odb
INPUT_2_6_clock_root := $(RUN_DIR)/2_5_taps.odb
INPUT_2_7_scan := $(RUN_DIR)/2_6_clock_root.odb
INPUT_3_1_global_place := $(RUN_DIR)/2_7_scan.odb
INPUT_3_2_scan_chains := $(RUN_DIR)/3_1_global_place.odb
INPUT_3_3_repair := $(RUN_DIR)/3_2_scan_chains.odb
INPUT_3_4_detail_place := $(RUN_DIR)/3_3_repair.odb
SHARED_TCL := flow/setup.tcl flow/settings.tcl flow/wire_rc.tcl flow/keepout.tcl

# the kit, the SDC helper and the tool version are stage inputs as well
KIT_FILES = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(PLATFORM_DIR)/setRC.tcl $(SLOW_LIB) $(subst ss_100C_1v60,tt_025C_1v80,$(SLOW_LIB)) $(FAST_LIB) /opt/signoff/sdc.tcl
OPENROAD_VERSION := $(shell $(OPENROAD) -version 2>/dev/null)

define stage_rule
$(STAMPS)/$(1).stamp: $(INPUT_$(1)) $(FUNC_SDC) $(SHIFT_SDC) FORCE
	@scripts/stamp.sh $$@ $(SCRIPT_$(1)) $(SHARED_TCL) $(INPUT_$(1)) $(FUNC_SDC) $(SHIFT_SDC) $(PLATFORM_FILES) $(KIT_FILES) \
	  -- NUM_CORES=$(NUM_CORES) OPENROAD=$(OPENROAD_VERSION)

$(RUN_DIR)/$(1).odb: $(STAMPS)/$(1).stamp
	@echo "stage $(1)"
	@INPUT=$(INPUT_$(1)) OUTPUT=$$@ RUN_DIR=$(RUN_DIR) $(TIME) -o $(RUN_DIR)/logs/$(1).time \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) $(SCRIPT_$(1)) > $(RUN_DIR)/logs/$(1).log 2>&1 \
	  || (tail -40 $(RUN_DIR)/logs/$(1).log; rm -f $$@; exit 1)
	@grep -h '^figure' $(RUN_DIR)/logs/$(1).log || true
	@cat $(RUN_DIR)/logs/$(1).time
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage))))

floorplan: $(RUN_DIR)/2_7_scan.odb
place: $(RUN_DIR)/3_4_detail_place.odb $(RUN_DIR)/timing.txt

# judgement at placement
$(RUN_DIR)/timing.txt: $(RUN_DIR)/3_4_detail_place.odb flow/report.tcl $(SHARED_TCL)
	INPUT=$< RUN_DIR=$(RUN_DIR) $(TIME) -o $(RUN_DIR)/logs/report.time \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/report.tcl > $(RUN_DIR)/logs/report.log 2>&1 \
	  || (tail -40 $(RUN_DIR)/logs/report.log; exit 1)
	cp $(RUN_DIR)/logs/report.log $@
	@grep -h '^figure' $@

timing: $(RUN_DIR)/timing.txt

check-floorplan: $(RUN_DIR)/3_4_detail_place.odb
	FLOORPLAN_DB=$(RUN_DIR)/2_1_floorplan.odb PLACED_DB=$(RUN_DIR)/3_4_detail_place.odb SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

picture: runs/placed.png

runs/placed.png: $(RUN_DIR)/3_4_detail_place.odb scripts/picture.tcl scripts/picture.py
	INPUT=$< SHAPES=$(RUN_DIR)/placed.shapes $(OPENROAD) -exit -no_init scripts/picture.tcl > $(RUN_DIR)/logs/picture.log 2>&1
	SHAPES=$(RUN_DIR)/placed.shapes OUTPUT=$(RUN_DIR)/placed.png $(KLAYOUT) -zz -r scripts/picture.py >> $(RUN_DIR)/logs/picture.log 2>&1
	cp $(RUN_DIR)/placed.png $@

final-picture: runs/final.png

runs/final.png: $(RUN_DIR)/6_final.odb scripts/picture.tcl scripts/picture.py
	INPUT=$< SHAPES=$(RUN_DIR)/final.shapes $(OPENROAD) -exit -no_init scripts/picture.tcl > $(RUN_DIR)/logs/final_picture.log 2>&1
	SHAPES=$(RUN_DIR)/final.shapes OUTPUT=$(RUN_DIR)/final.png $(KLAYOUT) -zz -r scripts/picture.py >> $(RUN_DIR)/logs/final_picture.log 2>&1
	cp $(RUN_DIR)/final.png $@

ci-flow: synth $(RUN_DIR)/3_2_scan_chains.odb
	FLOORPLAN_DB=$(RUN_DIR)/2_1_floorplan.odb PLACED_DB=$(RUN_DIR)/3_2_scan_chains.odb SETTINGS=flow/settings.tcl \
	  $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# clock tree, routing and the final layout
include flow/route.mk

include flow/views.mk

# scan shift through every chain of the placed database
scan-flush: $(RUN_DIR)/3_4_detail_place.odb
	scripts/scan_flush.sh $<

# the test command of the README and of CI
test:
	CORES=$(NUM_CORES) RUN=ci scripts/test.sh

clean-run:
	rm -rf $(RUN_DIR) $(ORFS_WORK)/*/sky130hd/rich_pid/$(RUN)

clean:
	rm -rf build/flow build/platform
