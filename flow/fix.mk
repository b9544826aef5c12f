# settings copy fix of release 1.1, laid in by a scripted ECO on the routed databases
# of both revisions. rtl/ holds the fixed RTL, and the base flow synthesises the
# RTL of release 1.0.1, which is rtl/ with the fix patch taken out.
FIX_PATCH := eco/settings_copy.patch
BASE_SOURCE := $(BUILD)/source
BASE_RTL = $(addprefix $(BASE_SOURCE)/,$(RTL))
FIX_BUILD ?= build/rdp_fix
ECO_FIX_BUILD ?= build/rdp_eco_fix

.PHONY: base-source fix-synth fix-route fix-final eco-fix-route eco-fix-final

base-source: $(BASE_SOURCE)/rtl/rdp.sv
$(BASE_SOURCE)/rtl/rdp.sv: FORCE
	@test -f $@ || rm -f $(BUILD)/source.hash
	@$(STAGE) $(BUILD)/source.hash $(RTL) $(FIX_PATCH) -- sh -e -c '\
	  rm -rf $(BASE_SOURCE); \
	  mkdir -p $(BASE_SOURCE); \
	  cp -R rtl $(BASE_SOURCE)/; \
	  patch -R -d $(BASE_SOURCE) -p1 --batch --fuzz=0 --reject-file=- --no-backup-if-mismatch < $(FIX_PATCH) \
	    || { echo "fix: $(FIX_PATCH) does not come out of rtl/" >&2; rm -rf $(BASE_SOURCE); exit 1; }'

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
