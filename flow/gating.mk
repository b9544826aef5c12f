# clock gate activity on the workload against tests/gating/pulses.csv
# RTL_DIR names another copy of the RTL, for example one that carries a mutant.
RTL_DIR ?= rtl
GATING_WORK ?= $(BUILD)/gating
GATING_JOBS ?= 2

.PHONY: check-gating gating-table

check-gating:
	RTL_DIR=$(RTL_DIR) GATING_WORK=$(GATING_WORK) GATING_JOBS=$(GATING_JOBS) python3 scripts/check_gating.py

gating-table:
	RTL_DIR=$(RTL_DIR) GATING_WORK=$(GATING_WORK) GATING_JOBS=$(GATING_JOBS) python3 scripts/check_gating.py --write

checks: check-gating
