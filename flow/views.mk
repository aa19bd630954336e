# hand-off views of the final layout
VIEWS_DIR ?= build/views
VIEWS_DB ?= $(RUN_DIR)/6_final.odb
VIEWS_PARASITICS ?= spef
VIEWS_THREADS ?= 4
VIEWS_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES := func shift

SPEF_VIEWS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rich_pid.$(corner).spef)
SDC_VIEWS := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/rich_pid.$(mode).sdc)
LIBERTY_VIEWS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rich_pid.$(mode).$(corner).lib))
VIEW_FILES := $(VIEWS_DIR)/rich_pid.gds $(VIEWS_DIR)/rich_pid.lef $(VIEWS_DIR)/rich_pid.v $(VIEWS_DIR)/rich_pid.pg.v \
  $(SPEF_VIEWS) $(SDC_VIEWS) $(LIBERTY_VIEWS)

views: $(VIEW_FILES)

# one session: view, corners, mode, files that it writes
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(4)
	@echo "views $(notdir $(4))"
	@INPUT=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEW=$(1) CORNERS="$(2)" MODE=$(3) SDC=$(if $(3),constraints/rich_pid.$(3).sdc) \
	  PARASITICS=$(VIEWS_PARASITICS) $(TIME) -o $(VIEWS_DIR)/logs/$(notdir $(firstword $(4))).time \
	  $(OPENROAD) -exit -no_init -threads $(VIEWS_THREADS) flow/views.tcl > $(VIEWS_DIR)/logs/$(notdir $(firstword $(4))).log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/logs/$(notdir $(firstword $(4))).log; rm -f $(4); exit 1)
	@for file in $(4); do \
	  test -s $$file || { echo "views: $$file is missing or empty" >&2; rm -f $(4); exit 1; }; \
	done
	@cat $(VIEWS_DIR)/logs/$(notdir $(firstword $(4))).time
endef

# finish.tcl writes the GDS together with the database
$(RUN_DIR)/6_final.gds: $(RUN_DIR)/6_final.odb
	@test -s $@ || { echo "views: $@ is missing or empty" >&2; exit 1; }

$(VIEWS_DIR)/rich_pid.gds: $(VIEWS_DB:.odb=.gds)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
	@test -s $@ || { echo "views: $@ is empty" >&2; rm -f $@; exit 1; }

$(VIEWS_DIR)/rich_pid.lef: $(VIEWS_DB) flow/views.tcl $(PLATFORM_FILES)
	$(call views_session,abstract,,,$@)

$(VIEWS_DIR)/rich_pid.v $(VIEWS_DIR)/rich_pid.pg.v &: $(VIEWS_DB) flow/views.tcl $(PLATFORM_FILES)
	$(call views_session,netlist,,,$(VIEWS_DIR)/rich_pid.v $(VIEWS_DIR)/rich_pid.pg.v)

# parasitics, then constraints and timing models on them
# VIEWS_PARASITICS=placement writes constraints and models on placement
# estimates, for trying the views on a database that is not routed yet.
PARASITIC_VIEWS = $(if $(filter spef,$(VIEWS_PARASITICS)),$(1))

define corner_views
$(VIEWS_DIR)/rich_pid.$(1).spef: $(VIEWS_DB) flow/views.tcl $(PLATFORM_FILES)
	$$(call views_session,spef,$(1),,$$@)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call corner_views,$(corner))))

define sdc_view
$(VIEWS_DIR)/rich_pid.$(1).sdc: $(VIEWS_DB) constraints/rich_pid.$(1).sdc flow/views.tcl $(PLATFORM_FILES) \
  $(call PARASITIC_VIEWS,$(SPEF_VIEWS))
	$$(call views_session,sdc,$(VIEWS_CORNERS),$(1),$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call sdc_view,$(mode))))

define model_view
$(VIEWS_DIR)/rich_pid.$(1).$(2).lib: $(VIEWS_DB) constraints/rich_pid.$(1).sdc flow/views.tcl $(PLATFORM_FILES) \
  $(call PARASITIC_VIEWS,$(VIEWS_DIR)/rich_pid.$(2).spef)
	$$(call views_session,model,$(2),$(1),$$@)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model_view,$(mode),$(corner)))))

# files that the sign-off configuration reads
.PHONY: signoff-files

ifeq ($(RUN),dc$(DESIGN_COLUMNS))
$(STAMPS)/final_copy.stamp: $(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.gds FORCE
	@scripts/stamp.sh $@ $(RUN_DIR)/6_final.odb $(RUN_DIR)/6_final.gds

build/flow/final/rich_pid.odb build/flow/final/rich_pid.gds &: $(STAMPS)/final_copy.stamp
	@mkdir -p build/flow/final
	cp $(RUN_DIR)/6_final.odb build/flow/final/rich_pid.odb
	cp $(RUN_DIR)/6_final.gds build/flow/final/rich_pid.gds

signoff-files: synth build/flow/final/rich_pid.odb build/flow/final/rich_pid.gds
else
signoff-files:
	@echo "signoff-files: sign-off reads the run dc$(DESIGN_COLUMNS), not $(RUN)" >&2; exit 1
endif

# the full sign-off, from the flow to the project's own checks
signoff:
	CORES=$(NUM_CORES) RUN=$(RUN) scripts/signoff.sh
