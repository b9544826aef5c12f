THREADS ?= 8
BUILD ?= build/rdp
FLOW := flow/rdp
STAGE := flow/stage.sh
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/rdp_func.sdc constraints/rdp_shift.sdc
COMMON := $(FLOW)/setup.tcl $(FLOW)/settings.tcl $(SDC)

export BUILD_DIR := $(CURDIR)/$(BUILD)
export THREADS
export TMPDIR ?= /tmp

.PHONY: handoff eco-handoff
.PHONY: all synth floorplan place cts route post-route closure sizing skew final gds views signoff early ci-flow bench ci clean picture units-picture routed-picture

all: final

# synthesis
synth: $(BUILD)/1_synth.v
$(BUILD)/1_synth.v: FORCE
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@test -f $@ || rm -f $(BUILD)/1_synth.hash
	@$(STAGE) $(BUILD)/1_synth.hash $(RTL) flow/synth.tcl flow/kept_dff.v constraints/rdp_func.sdc -- \
	  env TOP=rdp OUT_DIR=$(BUILD) RTL_FILES="$(RTL)" \
	  sh -c 'yosys -q -l $(BUILD)/logs/1_synth.log -c flow/synth.tcl'

# floorplan, macros, pins and power grid
floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v FORCE
	@$(STAGE) $(BUILD)/2_floorplan.hash $< $(COMMON) $(FLOW)/floorplan.tcl $(FLOW)/pdn.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/floorplan.tcl > $(BUILD)/logs/2_floorplan.log 2>&1 || { tail -20 $(BUILD)/logs/2_floorplan.log; exit 1; }'

# global placement, scan chains, repair, legal placement
place: $(BUILD)/3_place.odb
$(BUILD)/3_place.odb: $(BUILD)/2_floorplan.odb FORCE
	@$(STAGE) $(BUILD)/3_place.hash $< $(COMMON) $(FLOW)/repair.tcl $(FLOW)/units.tcl $(FLOW)/place.tcl $(FLOW)/scan_chains.tcl $(FLOW)/spares.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/place.tcl > $(BUILD)/logs/3_place.log 2>&1 || { tail -20 $(BUILD)/logs/3_place.log; exit 1; }'

# clock trees and timing repair
cts: $(BUILD)/4_cts.odb
$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb FORCE
	@$(STAGE) $(BUILD)/4_cts.hash $< $(COMMON) $(FLOW)/repair.tcl $(FLOW)/clock_gates.tcl $(FLOW)/clock_tree.tcl $(FLOW)/clock.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/clock.tcl > $(BUILD)/logs/4_cts.log 2>&1 || { tail -20 $(BUILD)/logs/4_cts.log; exit 1; }'

# global and detailed routing
route: $(BUILD)/5_route.odb
$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb FORCE
	@$(STAGE) $(BUILD)/5_route.hash $< $(COMMON) $(FLOW)/repair.tcl $(FLOW)/route.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/route.tcl > $(BUILD)/logs/5_route.log 2>&1 || { tail -20 $(BUILD)/logs/5_route.log; exit 1; }'

# repair on extracted parasitics of the routed wires, changed nets routed again
post-route: $(BUILD)/5_2_repair.odb
$(BUILD)/5_2_repair.odb: $(BUILD)/5_route.odb FORCE
	@$(STAGE) $(BUILD)/5_2_repair.hash $< $(COMMON) $(FLOW)/repair.tcl $(FLOW)/extract.tcl $(FLOW)/incremental.tcl $(FLOW)/post_route.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/post_route.tcl > $(BUILD)/logs/5_2_repair.log 2>&1 || { tail -20 $(BUILD)/logs/5_2_repair.log; exit 1; }'

# last repairs on the routed database by a scripted ECO
closure: $(BUILD)/5_3_closure.odb
$(BUILD)/5_3_closure.odb: $(BUILD)/5_2_repair.odb FORCE
	@$(STAGE) $(BUILD)/5_3_closure.hash $< $(COMMON) $(FLOW)/repair.tcl $(FLOW)/extract.tcl $(FLOW)/incremental.tcl $(FLOW)/closure.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/closure.tcl > $(BUILD)/logs/5_3_closure.log 2>&1 || { tail -20 $(BUILD)/logs/5_3_closure.log; exit 1; }'

# sizing on the extracted wires of every net
sizing: $(BUILD)/5_4_sizing.odb
$(BUILD)/5_4_sizing.odb: $(BUILD)/5_3_closure.odb FORCE
	@$(STAGE) $(BUILD)/5_4_sizing.hash $< $(COMMON) $(FLOW)/repair.tcl $(FLOW)/extract.tcl $(FLOW)/incremental.tcl $(FLOW)/sizing.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/sizing.tcl > $(BUILD)/logs/5_4_sizing.log 2>&1 || { tail -20 $(BUILD)/logs/5_4_sizing.log; exit 1; }'

# useful skew on the last setup misses, by a scripted ECO on the routed database
skew: $(BUILD)/5_5_skew.odb
$(BUILD)/5_5_skew.odb: $(BUILD)/5_4_sizing.odb FORCE
	@$(STAGE) $(BUILD)/5_5_skew.hash $< $(COMMON) $(FLOW)/repair.tcl $(FLOW)/extract.tcl $(FLOW)/incremental.tcl $(FLOW)/skew.tcl -- \
	  sh -c '$(OPENROAD) $(FLOW)/skew.tcl > $(BUILD)/logs/5_5_skew.log 2>&1 || { tail -20 $(BUILD)/logs/5_5_skew.log; exit 1; }'

# final database, netlist and GDS
final: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/5_5_skew.odb FORCE
	@$(STAGE) $(BUILD)/6_final.hash $< $(COMMON) $(FLOW)/finish.tcl $(FLOW)/stream.py -- \
	  sh -c '$(OPENROAD) $(FLOW)/finish.tcl > $(BUILD)/logs/6_final.log 2>&1 || { tail -20 $(BUILD)/logs/6_final.log; exit 1; }'

gds: final

# sign-off
# Every level from a clean checkout to GDS and the hand-off views: the base flow and the
# Doppler ECO on its routed database, then the sign-off runs of both revisions side by
# side, the project's own checks and the hand-off sets. A failing run does not stop the
# others. SIGNOFF_FLAGS=--release runs the release bars, where nothing may be open.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 7
signoff: final views eco-synth eco-final eco-views
	@mkdir -p build/signoff
	signoff run signoff/rdp.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rdp > build/signoff/rdp.log 2>&1 & \
	  base_run=$$!; \
	  signoff run signoff/rdp_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/rdp_eco > build/signoff/rdp_eco.log 2>&1 & \
	  eco_run=$$!; \
	  wait $$base_run; \
	  base=$$?; \
	  wait $$eco_run; \
	  eco=$$?; \
	  tail -q -n 1 build/signoff/rdp.log build/signoff/rdp_eco.log; \
	  $(MAKE) checks eco-checks check-base-layers check-masks; \
	  own=$$?; \
	  $(MAKE) views-120 && $(MAKE) handoff eco-handoff; \
	  gathered=$$?; \
	  test $$base -eq 0 -a $$eco -eq 0 -a $$own -eq 0 -a $$gathered -eq 0

# hand-off set of each signed-off revision: views, sign-off report, tool reports and a
# manifest
handoff:
	python3 scripts/handoff.py rdp $(BUILD) build/signoff/rdp signoff/rdp.toml $(BUILD)/handoff

eco-handoff:
	python3 scripts/handoff.py rdp_eco $(ECO_BUILD) build/signoff/rdp_eco signoff/rdp_eco.toml $(ECO_BUILD)/handoff

early: place
	signoff run signoff/rdp.toml --early $(BUILD)/3_place.odb -D handoff=constraints

# the flow through placement with its own checks
ci-flow: place
	$(MAKE) check-floorplan
	$(MAKE) early

bench:
	signoff run signoff/rdp.toml --only lock,design,bench

# continuous integration: bench, coverage and mutants, then the flow through placement
ci:
	signoff run signoff/rdp.toml -j $(THREADS) --only lock,design,bench,coverage,mutants
	$(MAKE) ci-flow
	$(MAKE) check-scan check-x check-gating bench-status
	$(MAKE) eco-ci

clean:
	rm -rf $(BUILD)

FORCE:

include flow/checks.mk

# layout picture for the run records
PICTURE_STAGE ?= 3_place
picture:
	PICTURE_DB=$(BUILD)/$(PICTURE_STAGE).odb PICTURE_DEF=$(BUILD)/$(PICTURE_STAGE).def \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	klayout -zz -r flow/picture.py -rd def_file=$(BUILD)/$(PICTURE_STAGE).def \
	  -rd png_file=runs/$(PICTURE_STAGE).png
include flow/eco.mk
include flow/views.mk
include flow/power_estimate.mk
include flow/gating.mk
include flow/bench.mk

# placement picture coloured by unit, and the routed one with the grid straps
UNITS_STAGE ?= 3_place
UNITS_STRAPS ?= 0
UNITS_WORK = $(BUILD)/pictures/$(UNITS_STAGE)
units-picture:
	@mkdir -p $(BUILD)/pictures
	PICTURE_DB=$(BUILD)/$(UNITS_STAGE).odb PICTURE_DEF=$(UNITS_WORK).def PICTURE_UNITS=$(UNITS_WORK).units \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(BUILD)/logs/units_picture.log 2>&1
	klayout -zz -r flow/units_picture.py -rd def_file=$(UNITS_WORK).def -rd unit_file=$(UNITS_WORK).units \
	  -rd draw_straps=$(UNITS_STRAPS) -rd png_file=runs/$(UNITS_STAGE)_units.png

routed-picture:
	$(MAKE) units-picture UNITS_STAGE=6_final UNITS_STRAPS=1

include flow/power.mk
include flow/masks.mk
