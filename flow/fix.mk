# settings copy fix of release 1.1, laid in by a scripted ECO on the routed databases
# of both revisions: build/rdp_fix is the base revision, build/rdp_eco_fix the Doppler
# revision. The fixed RTL is rtl/ for the base, and the Doppler revision's patched copy
# (build/rdp_eco/source), which is made from rtl/.
FIX_BUILD ?= build/rdp_fix
ECO_FIX_BUILD ?= build/rdp_eco_fix

.PHONY: fix-synth fix-route fix-final eco-fix-route eco-fix-final fix-views eco-fix-views fix-checks fix-check fix-check-scan

# synthesis of the fixed RTL, which the base revision's patched netlist must equal
fix-synth: $(FIX_BUILD)/1_synth.v
$(FIX_BUILD)/1_synth.v: FORCE
	@mkdir -p $(FIX_BUILD)/logs $(FIX_BUILD)/reports
	@test -f $@ || rm -f $(FIX_BUILD)/1_synth.hash
	@$(STAGE) $(FIX_BUILD)/1_synth.hash $(RTL) flow/synth.tcl flow/kept_dff.v -- \
	  env TOP=rdp OUT_DIR=$(FIX_BUILD) RTL_FILES="$(RTL)" \
	  sh -c 'yosys -q -l $(FIX_BUILD)/logs/1_synth.log -c flow/synth.tcl'

# patch of a routed database, and its final database, netlist and GDS
# $(1) is the patched build, $(2) the build of the routed database that it starts from.
define FIX_STAGES
$(1)/5_route.odb: $(2)/6_final.gds FORCE
	@mkdir -p $(1)/logs $(1)/reports
	@$$(STAGE) $(1)/5_route.hash $(2)/6_final.odb $(2)/5_2_slow.spef $(2)/5_2_typ.spef $(2)/5_2_fast.spef \
	  $$(COMMON) $$(FLOW)/repair.tcl $$(FLOW)/extract.tcl $$(FLOW)/incremental.tcl $$(FLOW)/eco_common.tcl \
	  $$(FLOW)/eco_settings.tcl -- \
	  sh -c 'BUILD_DIR=$(1) BASE_DB=$(2)/6_final.odb BASE_BUILD=$(2) \
	    $$(OPENROAD) $$(FLOW)/eco_settings.tcl > $(1)/logs/5_route.log 2>&1 || { tail -20 $(1)/logs/5_route.log; exit 1; }'

$(1)/6_final.gds: $(1)/5_route.odb FORCE
	@$$(STAGE) $(1)/6_final.hash $$< $$(COMMON) $$(FLOW)/finish.tcl $$(FLOW)/stream.py -- \
	  sh -c 'BUILD_DIR=$(1) ROUTED_STAGE=5_route $$(OPENROAD) $$(FLOW)/finish.tcl > $(1)/logs/6_final.log 2>&1 || { tail -20 $(1)/logs/6_final.log; exit 1; }'
endef

$(eval $(call FIX_STAGES,$(FIX_BUILD),$(BUILD)))
$(eval $(call FIX_STAGES,$(ECO_FIX_BUILD),$(ECO_BUILD)))

fix-route: $(FIX_BUILD)/5_route.odb
fix-final: $(FIX_BUILD)/6_final.gds
eco-fix-route: $(ECO_FIX_BUILD)/5_route.odb
eco-fix-final: $(ECO_FIX_BUILD)/6_final.gds

fix-views: $(addprefix $(FIX_BUILD)/views/,$(VIEW_FILES))
eco-fix-views: $(addprefix $(ECO_FIX_BUILD)/views/,$(VIEW_FILES))

# own checks of the fixed base revision, as those of the Doppler revision
FIX_DB ?= $(FIX_BUILD)/6_final.odb
FIX_DB_STAGE := $(if $(filter command line,$(origin FIX_DB)),,fix-final)
FIX_CHAINS := $(FIX_BUILD)/reports/eco_scan_chains.rpt

fix-checks: fix-check fix-check-scan

fix-check: $(FIX_DB_STAGE)
	ECO_DB=$(FIX_DB) BASE_DB=$(BUILD)/6_final.odb BASE_BUILD=$(BUILD) ECO_CHAINS=$(FIX_CHAINS) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/eco_check.tcl

fix-check-scan: fix-check
	PLACED_DB=$(FIX_DB) SCAN_REPORT=$(FIX_CHAINS) SCAN_WORK=$(FIX_BUILD)/scan_shift scripts/scan_shift.sh
