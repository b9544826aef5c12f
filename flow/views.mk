# hand-off views
# The rules take the build folder as the stem (%), so one set serves both revisions:
# views builds them in $(BUILD), eco-views in $(ECO_BUILD).
VIEW_MODES := func shift
VIEW_CORNERS := slow typ fast
VIEW_FILES := $(foreach mode,$(VIEW_MODES),rdp_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),rdp_$(mode)_$(corner).lib)) \
  $(foreach corner,$(VIEW_CORNERS),rdp_$(corner).spef) rdp.lef rdp.gds rdp.v

.PHONY: views eco-views check-models eco-check-models

views: $(addprefix $(BUILD)/views/,$(VIEW_FILES))
eco-views: $(addprefix $(ECO_BUILD)/views/,$(VIEW_FILES))

# layout and netlist
%/views/rdp.gds: %/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

%/views/rdp.v: %/6_final.gds
	@mkdir -p $(@D)
	cp $*/6_final.v $@

# parasitics, one extraction for every corner
%/views/rdp_slow.spef %/views/rdp_typ.spef %/views/rdp_fast.spef: %/6_final.gds FORCE
	@mkdir -p $*/views $*/logs
	@$(STAGE) $*/views_parasitics.hash $*/6_final.odb $(FLOW)/setup.tcl $(FLOW)/settings.tcl $(FLOW)/extract.tcl \
	  $(FLOW)/view_parasitics.tcl -- \
	  sh -c 'BUILD_DIR=$* $(OPENROAD) $(FLOW)/view_parasitics.tcl > $*/logs/views_parasitics.log 2>&1 || { tail -20 $*/logs/views_parasitics.log; exit 1; }'

# constraints of each mode, written from the sign-off constraints on the routed design
# and then read alone in sta
define HANDOFF_RULE
%/views/rdp_$(1).sdc: %/views/rdp_slow.spef FORCE
	@$$(STAGE) $$*/views_sdc_$(1).hash $$*/6_final.odb $$*/6_final.v $$(foreach corner,$$(VIEW_CORNERS),$$*/views/rdp_$$(corner).spef) \
	  constraints/rdp_$(1).sdc /opt/signoff/sdc.tcl $$(FLOW)/setup.tcl $$(FLOW)/settings.tcl $$(FLOW)/handoff_sdc.tcl $$(FLOW)/handoff_check.tcl -- \
	  sh -c 'BUILD_DIR=$$* MODE=$(1) $$(OPENROAD) $$(FLOW)/handoff_sdc.tcl > $$*/logs/views_sdc_$(1).log 2>&1 && \
	    BUILD_DIR=$$* MODE=$(1) sta -no_init -no_splash -exit $$(FLOW)/handoff_check.tcl >> $$*/logs/views_sdc_$(1).log 2>&1 || \
	    { tail -20 $$*/logs/views_sdc_$(1).log; exit 1; }'
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call HANDOFF_RULE,$(mode))))

# timing model of each mode and corner, one corner to a session
define MODEL_RULE
%/views/rdp_$(1)_$(2).lib: %/views/rdp_$(1).sdc FORCE
	@$$(STAGE) $$*/views_$(1)_$(2).hash $$*/6_final.odb $$*/views/rdp_$(2).spef $$*/views/rdp_$(1).sdc \
	  $$(FLOW)/setup.tcl $$(FLOW)/settings.tcl $$(FLOW)/views.tcl -- \
	  sh -c 'BUILD_DIR=$$* MODE=$(1) CORNER=$(2) $$(OPENROAD) $$(FLOW)/views.tcl > $$*/logs/views_$(1)_$(2).log 2>&1 || { tail -20 $$*/logs/views_$(1)_$(2).log; exit 1; }'
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call MODEL_RULE,$(mode),$(corner)))))

# abstract, with its pins held to the netlist
%/views/rdp.lef: $(foreach mode,$(VIEW_MODES),%/views/rdp_$(mode).sdc) FORCE
	@$(STAGE) $*/views_abstract.hash $*/6_final.odb $*/6_final.v $(foreach mode,$(VIEW_MODES),$*/views/rdp_$(mode).sdc) \
	  $(FLOW)/setup.tcl $(FLOW)/settings.tcl $(FLOW)/abstract.tcl -- \
	  sh -c 'BUILD_DIR=$* $(OPENROAD) $(FLOW)/abstract.tcl > $*/logs/views_abstract.log 2>&1 || { tail -20 $*/logs/views_abstract.log; exit 1; }'

# timing models against the routed netlist, in the own checks of each revision
# A folder named on the command line (MODEL_DIR=... or ECO_MODEL_DIR=...) is checked as it
# is, without building the views first.
MODEL_DIR ?= $(BUILD)/views
MODEL_STAGE := $(if $(filter command line,$(origin MODEL_DIR)),,views)
ECO_MODEL_DIR ?= $(ECO_BUILD)/views
ECO_MODEL_STAGE := $(if $(filter command line,$(origin ECO_MODEL_DIR)),,eco-views)

check-models: $(MODEL_STAGE)
	MODEL_DIR=$(MODEL_DIR) scripts/check_models.py $(patsubst %/views,%,$(MODEL_DIR))

eco-check-models: $(ECO_MODEL_STAGE)
	MODEL_DIR=$(ECO_MODEL_DIR) scripts/check_models.py $(patsubst %/views,%,$(ECO_MODEL_DIR))

checks: check-models
eco-checks: eco-check-models

# constraints of the 120 MHz grade
# The hand-off views hold the 132 MHz grade's numbers. The 120 MHz grade's set is written
# from the same sources with the core period at 8.333 ns into a folder of its own in each
# revision's build folder, and timed there by sign-off runs of their own.
.PHONY: views-120 timing-120

define GRADE_120_SDC
	@mkdir -p $(1)/views_120
	for mode in $(VIEW_MODES); do \
	  BUILD_DIR=$(1) MODE=$$mode SDC_DIR=$(1)/views_120 RDP_CORE_PERIOD=8.333 \
	    $(OPENROAD) $(FLOW)/handoff_sdc.tcl > $(1)/logs/views_120_$$mode.log 2>&1 && \
	  BUILD_DIR=$(1) MODE=$$mode SDC_DIR=$(1)/views_120 \
	    sta -no_init -no_splash -exit $(FLOW)/handoff_check.tcl >> $(1)/logs/views_120_$$mode.log 2>&1 || \
	  { tail -20 $(1)/logs/views_120_$$mode.log; exit 1; }; \
	done
endef

views-120: views eco-views
	$(call GRADE_120_SDC,$(BUILD))
	$(call GRADE_120_SDC,$(ECO_BUILD))

timing-120: views-120
	@mkdir -p build/signoff
	signoff run signoff/rdp.toml -j $(SIGNOFF_JOBS) --only corners,parasitics,slack,clocks,sdc,constrained,exceptions \
	  -D handoff=$(BUILD)/views_120 --out build/signoff/rdp_120 > build/signoff/rdp_120.log 2>&1; \
	  signoff run signoff/rdp_eco.toml -j $(SIGNOFF_JOBS) --only corners,parasitics,slack,clocks,sdc,constrained,exceptions \
	  -D handoff=$(ECO_BUILD)/views_120 --out build/signoff/rdp_eco_120 > build/signoff/rdp_eco_120.log 2>&1; \
	  tail -q -n 1 build/signoff/rdp_120.log build/signoff/rdp_eco_120.log
