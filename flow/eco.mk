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

.PHONY: eco-source eco-synth eco-bench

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
