# floorplan, scan and reset checks of the project's own
# A database named on the command line (PLACED_DB=...) is checked as it is, without
# remaking the placement first.
PLACED_DB ?= $(BUILD)/3_place.odb
PLACED_STAGE := $(if $(filter command line,$(origin PLACED_DB)),,place)

.PHONY: check-floorplan check-scan check-x checks hold-cells feed-points path-classes rtl-equiv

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

# setup paths by class at the slow corner, for the speed grade's run record
# CLASS_STAGE names the database: placement is timed on its estimate with ideal clocks,
# the tree on its estimate, the final database on the slow corner of its views.
CLASS_STAGE ?= 3_place
CLASS_SPEF := $(if $(filter 6_final,$(CLASS_STAGE)),$(BUILD)/views/rdp_slow.spef,)
CLASS_TREE := $(if $(filter 3_place,$(CLASS_STAGE)),0,1)
path-classes:
	CLASS_DB=$(BUILD)/$(CLASS_STAGE).odb CLASS_SPEF=$(CLASS_SPEF) CLASS_TREE=$(CLASS_TREE) \
	  CLASS_REPORT=$(BUILD)/reports/classes_$(CLASS_STAGE).txt \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/path_classes.tcl

# equivalence of the RTL with an earlier release's, by register correspondence
# The status fix changed the ring segment's function, so that file is taken at the fix's
# commit and stands on make bench-status. Every other file is taken at release 1.3.
RTL_BASE ?= d268757
RTL_FIXED ?= rtl/ring_segment.sv@4e3c9c8
rtl-equiv:
	rm -rf build/rtl_equiv
	for file in $(RTL); do \
	  commit=$(RTL_BASE); \
	  for fixed in $(RTL_FIXED); do [ "$${fixed%@*}" = "$$file" ] && commit=$${fixed#*@}; done; \
	  mkdir -p build/rtl_equiv/$$(dirname $$file) && git show $$commit:$$file > build/rtl_equiv/$$file || exit 1; \
	done
	GOLD_DIR=build/rtl_equiv EQUIV_WORK=build/rtl_equiv yosys -q -l build/rtl_equiv/equiv.log -c scripts/rtl_equiv.tcl
