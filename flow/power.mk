# power diagnosis of a signed-off revision
# The clock network, its loads and arrivals come from the routed database and the SPEF,
# the power and activity from the sign-off run folder.
POWER_RUN ?= build/signoff/rdp
POWER_DB ?= $(BUILD)/6_final.odb
POWER_SPEF ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_OUT ?= $(POWER_WORK)/power.rst
POWER_WORK ?= build/power
POWER_THREADS ?= 2

.PHONY: power-report

power-report:
	@mkdir -p $(POWER_WORK)
	BUILD_DIR=$(abspath $(POWER_WORK)) THREADS=$(POWER_THREADS) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
	  POWER_NETWORK=$(POWER_WORK)/network.tsv \
	  openroad -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/power_report.tcl \
	  > $(POWER_WORK)/power_report.log 2>&1 || { tail -5 $(POWER_WORK)/power_report.log; exit 1; }
	python3 scripts/power_tables.py $(POWER_RUN) $(POWER_WORK)/network.tsv $(POWER_OUT) \
	  "make power-report POWER_RUN=$(POWER_RUN) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT)"
