# the revision's build and the routed base that it patches, both overridable
ECO_BUILD ?= build/rdp_eco
ECO_BASE ?= $(BUILD)
ECO_BUILD_DIR = $(abspath $(ECO_BUILD))
ECO_BASE_DIR = $(abspath $(ECO_BASE))
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/bank_address.patch eco/rdp_model.patch
ECO_INPUTS := design.json $(wildcard rtl/*.sv tb/*.sv tests/cases/*) $(ECO_PATCHES)
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))")
ECO_VARS = -D source=$(ECO_BUILD) -D base=$(ECO_BASE)

# design.json of the copy
# signoff and the bench resolve every path from the project root, so the copied
# files are named with the copy's folder in front. The specification and the flow
# files are not copied and keep their names.
define ECO_DESIGN
import json, sys
source = sys.argv[1]
design = json.load(open("design.json"))
design["files"] = [f"{source}/{name}" for name in design["files"]]
design["bench"]["files"] = [f"{source}/{name}" for name in design["bench"]["files"]]
design["bench"]["data"] = [f"{source}/{name}" for name in design["bench"]["data"]]
design["model"] = f"{source}/{design['model']}"
with open(f"{source}/design.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
endef
export ECO_DESIGN

.PHONY: eco-source eco-synth eco-bench eco-route eco-final eco-views eco-ci
.PHONY: eco-checks eco-check eco-check-scan

# patched copy of the sources
# A patch must apply without fuzz, so that a change to the base RTL or bench stops the
# build here instead of landing the ECO at a shifted place.
eco-source: $(ECO_SOURCE)/design.json
$(ECO_SOURCE)/design.json: FORCE
	@test -f $@ || rm -f $(ECO_BUILD)/source.hash
	@$(STAGE) $(ECO_BUILD)/source.hash $(ECO_INPUTS) -- sh -e -c '\
	  rm -rf $(ECO_SOURCE); \
	  mkdir -p $(ECO_SOURCE)/tests; \
	  cp -R rtl tb $(ECO_SOURCE)/; \
	  cp -R tests/cases $(ECO_SOURCE)/tests/; \
	  for file in $(ECO_PATCHES); do \
	    patch -d $(ECO_SOURCE) -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch < $$file \
	      || { echo "eco: $$file does not apply" >&2; rm -rf $(ECO_SOURCE); exit 1; }; \
	  done; \
	  python3 -c "$$ECO_DESIGN" $(ECO_SOURCE)'

# synthesis of the patched RTL
eco-synth: $(ECO_BUILD)/1_synth.v
$(ECO_BUILD)/1_synth.v: $(ECO_SOURCE)/design.json FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@test -f $@ || rm -f $(ECO_BUILD)/1_synth.hash
	@$(STAGE) $(ECO_BUILD)/1_synth.hash $(ECO_RTL) flow/synth.tcl flow/kept_dff.v -- \
	  env TOP=rdp OUT_DIR=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
	  sh -c 'yosys -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl'

# testbench on the patched RTL and model
eco-bench: eco-source
	signoff run signoff/rdp_eco.toml -j $(THREADS) $(ECO_VARS) --only design,bench --out $(ECO_BUILD)/signoff_bench

# continuous integration of the revision
# CI builds no routed base, so the revision's constraints are judged on its synthesised
# netlist, and the layout checks wait for the sign-off run.
eco-ci: eco-bench eco-synth
	signoff run signoff/rdp_eco.toml $(ECO_VARS) --early $(ECO_BUILD)/1_synth.v -D handoff=constraints --out $(ECO_BUILD)/signoff_early

# patch of the routed base
ECO_BASE_FILES := $(addprefix $(ECO_BASE)/,6_final.odb 6_final.def reports/eco_leaf.rpt 5_2_slow.spef 5_2_typ.spef 5_2_fast.spef)
eco-route: $(ECO_BUILD)/5_route.odb
$(ECO_BUILD)/5_route.odb: $(ECO_BASE)/6_final.gds FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(STAGE) $(ECO_BUILD)/5_route.hash $(ECO_BASE_FILES) $(COMMON) $(FLOW)/extract.tcl $(FLOW)/incremental.tcl $(FLOW)/eco_common.tcl $(FLOW)/eco_spares.tcl \
	  $(FLOW)/metal_eco.tcl $(FLOW)/metal_route.tcl $(FLOW)/held_def.py $(FLOW)/net_layers.py $(FLOW)/spare_access.py $(FLOW)/eco.tcl -- \
	  sh -c 'BUILD_DIR=$(ECO_BUILD) BASE_DB=$(ECO_BASE)/6_final.odb BASE_BUILD=$(ECO_BASE) \
	    $(OPENROAD) $(FLOW)/eco.tcl > $(ECO_BUILD)/logs/5_route.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/5_route.log; exit 1; }'

# final database, netlist and GDS of the revision
eco-final: $(ECO_BUILD)/6_final.gds
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/5_route.odb FORCE
	@$(STAGE) $(ECO_BUILD)/6_final.hash $< $(COMMON) $(FLOW)/finish.tcl $(FLOW)/stream.py -- \
	  sh -c 'BUILD_DIR=$(ECO_BUILD) ROUTED_STAGE=5_route $(OPENROAD) $(FLOW)/finish.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/6_final.log; exit 1; }'

# own checks of the revision against the base flow's database
# A database named on the command line (ECO_DB=...) is checked as it is, without
# remaking the patch first. The floorplan check is not run here, since it judges a placed
# database: on a routed one its utilization band fails and its routing-layer item cannot
# read the drawn wires. eco-check compares the macros' places and orientations with the
# base instead.
ECO_DB ?= $(ECO_BUILD)/6_final.odb
ECO_DB_STAGE := $(if $(filter command line,$(origin ECO_DB)),,eco-final)
ECO_CHAINS := $(ECO_BUILD)/reports/eco_scan_chains.rpt

eco-checks: eco-check eco-check-scan

eco-check: $(ECO_DB_STAGE)
	ECO_DB=$(ECO_DB) BASE_DB=$(ECO_BASE)/6_final.odb BASE_BUILD=$(ECO_BASE) ECO_CHAINS=$(ECO_CHAINS) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/eco_check.tcl

eco-check-scan: eco-check
	PLACED_DB=$(ECO_DB) SCAN_REPORT=$(ECO_CHAINS) SCAN_WORK=$(ECO_BUILD)/scan_shift scripts/scan_shift.sh
