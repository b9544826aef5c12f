# floorplan, scan and reset checks of the project's own
# A database named on the command line (PLACED_DB=...) is checked as it is, without
# remaking the placement first.
PLACED_DB ?= $(BUILD)/3_place.odb
PLACED_STAGE := $(if $(filter command line,$(origin PLACED_DB)),,place)

.PHONY: check-floorplan check-scan check-x checks hold-cells feed-points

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

# feed points of the IR drop in both sign-off configurations, where the top's TopMetal2
# straps cross the block's TopMetal1 straps (Navsari-RDP integration, section Supply)
feed-points:
	ROUTED_DB=$(ROUTED_DB) FEED_TOML=signoff/feed.toml openroad -no_init -no_splash -exit -threads 1 scripts/feed_points.tcl
