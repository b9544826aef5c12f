# floorplan, scan and reset checks of the project's own
# A database named on the command line (PLACED_DB=...) is checked as it is, without
# remaking the placement first.
PLACED_DB ?= $(BUILD)/3_place.odb
PLACED_STAGE := $(if $(filter command line,$(origin PLACED_DB)),,place)

.PHONY: check-floorplan check-scan check-x checks hold-cells

check-floorplan: $(PLACED_STAGE)
	PLACED_DB=$(PLACED_DB) openroad -no_init -no_splash -exit -threads 1 scripts/check_floorplan.tcl

check-scan: $(PLACED_STAGE)
	PLACED_DB=$(PLACED_DB) scripts/scan_shift.sh

check-x:
	scripts/xcheck.sh

checks: check-floorplan check-scan check-x

# hold cells on the SRAM inputs, against the budget of the design review
ROUTED_DB ?= $(BUILD)/6_final.odb
hold-cells:
	ROUTED_DB=$(ROUTED_DB) openroad -no_init -no_splash -exit -threads 1 scripts/hold_cells.tcl
