# layer hashes of the released base GDS
# A respin is checked against the record of the released GDS and never against a
# rebuild, so these targets read the GDS as it is and do not remake it.
BASE_LAYERS ?= signoff/base_layers.txt
PLANNED_MASKS ?= Metal1 Via1 Metal2 Via2 Metal3
PYTHON_EXE ?= python3

.PHONY: base-layers check-base-layers check-masks

base-layers:
	$(PYTHON_EXE) scripts/layer_hashes.py write $(BUILD)/6_final.gds $(BASE_LAYERS)

check-base-layers:
	$(PYTHON_EXE) scripts/layer_hashes.py compare $(BASE_LAYERS) $(BUILD)/6_final.gds

# layers of the revision that differ from the base, each within the planned masks
check-masks:
	@mkdir -p $(ECO_BUILD)/reports
	$(PYTHON_EXE) scripts/layer_hashes.py compare $(BASE_LAYERS) $(ECO_BUILD)/6_final.gds \
	  $(addprefix --may-differ ,$(PLANNED_MASKS)) --masks $(ECO_BUILD)/reports/masks.txt
