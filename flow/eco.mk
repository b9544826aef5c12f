ECO_BUILD := build/rdp_eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := eco/bank_address.patch eco/rdp_model.patch
ECO_INPUTS := design.json $(wildcard rtl/*.sv tb/*.sv tests/cases/*) $(ECO_PATCHES)
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SOURCE)/design.json'))['files']))")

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

.PHONY: eco-source eco-synth eco-bench eco-route eco-final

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
	@$(STAGE) $(ECO_BUILD)/1_synth.hash $(ECO_RTL) flow/synth.tcl -- \
	  env TOP=rdp OUT_DIR=$(CURDIR)/$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" \
	  sh -c 'yosys -q -l $(ECO_BUILD)/logs/1_synth.log -c flow/synth.tcl'

# testbench on the patched RTL and model
eco-bench: eco-source
	signoff run signoff/rdp_eco.toml -j $(THREADS) --only design,bench --out $(ECO_BUILD)/signoff_bench

# patch of the routed base
ECO_BUILD_DIR := $(CURDIR)/$(ECO_BUILD)
eco-route: $(ECO_BUILD)/5_route.odb
$(ECO_BUILD)/5_route.odb: $(BUILD)/6_final.gds FORCE
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@$(STAGE) $(ECO_BUILD)/5_route.hash $(BUILD)/6_final.odb $(BUILD)/reports/eco_leaf.rpt $(COMMON) $(FLOW)/repair.tcl $(FLOW)/extract.tcl $(FLOW)/incremental.tcl $(FLOW)/eco.tcl -- \
	  sh -c 'BUILD_DIR=$(ECO_BUILD_DIR) BASE_DB=$(BUILD_DIR)/6_final.odb BASE_BUILD=$(BUILD_DIR) \
	    $(OPENROAD) $(FLOW)/eco.tcl > $(ECO_BUILD)/logs/5_route.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/5_route.log; exit 1; }'

# final database, netlist and GDS of the revision
eco-final: $(ECO_BUILD)/6_final.gds
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/5_route.odb FORCE
	@$(STAGE) $(ECO_BUILD)/6_final.hash $< $(COMMON) $(FLOW)/finish.tcl $(FLOW)/stream.py -- \
	  sh -c 'BUILD_DIR=$(ECO_BUILD_DIR) ROUTED_STAGE=5_route $(OPENROAD) $(FLOW)/finish.tcl > $(ECO_BUILD)/logs/6_final.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/6_final.log; exit 1; }'
