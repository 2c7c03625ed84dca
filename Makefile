FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 10
SIGNOFF_CORES ?= 8
SIGNOFF_ARGS ?=

FLOW := build/flow
ORFS_WORK := $(CURDIR)/build/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/clu/base

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command
# line. DFFHQx4 has no scan twin and would otherwise take every flop.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

.PHONY: all synth floorplan place cts route final signoff cts_trial flow-ci early check-floorplan model bench slot-gate-check crossing-check ci clean FORCE
all: place

# own checks beside sign-off
include scripts/gate_checks.mk scripts/phys_checks.mk
include scripts/views.mk

# content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage
# reruns on new content and never on a new date alone.
define stamp
@mkdir -p $(dir $@)
@{ sha256sum $(filter-out FORCE,$^); echo '$(DONT_USE)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# own stages, each from the database before it
define stage
rm -f $@
$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)
test -s $@
endef

STAGE_SCRIPTS := flow/load.tcl flow/config.mk constraints/clu_func.sdc

# synthesis
$(FLOW)/synth.hash: rtl/clu_pkg.sv $(filter-out rtl/clu_pkg.sv,$(wildcard rtl/*.sv)) \
    flow/synth.tcl flow/config.mk constraints/clu_func.sdc FORCE
	$(stamp)

$(FLOW)/synth.odb: $(FLOW)/synth.hash
	rm -f $@
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

synth: $(FLOW)/synth.odb

# floorplan, grid, taps and scan flops
$(FLOW)/floorplan.hash: $(FLOW)/synth.odb flow/floorplan.tcl flow/pins.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/floorplan.odb: $(FLOW)/floorplan.hash
	$(call stage,floorplan)

$(FLOW)/grid.hash: $(FLOW)/floorplan.odb flow/grid.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/grid.odb: $(FLOW)/grid.hash
	$(call stage,grid)

$(FLOW)/taps.hash: $(FLOW)/grid.odb flow/taps.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/taps.odb: $(FLOW)/taps.hash
	$(call stage,taps)

$(FLOW)/scan.hash: $(FLOW)/taps.odb flow/scan.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/scan.odb: $(FLOW)/scan.hash
	$(call stage,scan)

floorplan: $(FLOW)/scan.odb

# placement
$(FLOW)/global_place.hash: $(FLOW)/scan.odb flow/global_place.tcl flow/pins.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/global_place.odb: $(FLOW)/global_place.hash
	$(call stage,global_place)

$(FLOW)/scan_stitch.hash: $(FLOW)/global_place.odb flow/scan_stitch.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/scan_stitch.odb: $(FLOW)/scan_stitch.hash
	$(call stage,scan_stitch)

$(FLOW)/repair.hash: $(FLOW)/scan_stitch.odb flow/repair.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/repair.odb: $(FLOW)/repair.hash
	$(call stage,repair)

$(FLOW)/detail_place.hash: $(FLOW)/repair.odb flow/detail_place.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/detail_place.odb: $(FLOW)/detail_place.hash
	$(call stage,detail_place)

place: $(FLOW)/detail_place.odb

# trial clock tree
$(FLOW)/cts_trial.hash: $(FLOW)/detail_place.odb flow/cts_trial.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/cts_trial.odb: $(FLOW)/cts_trial.hash
	$(call stage,cts_trial)

cts_trial: $(FLOW)/cts_trial.odb

# clock tree and its repair
$(FLOW)/cts.hash: $(FLOW)/detail_place.odb flow/cts.tcl flow/trunk.tcl scripts/clock_levels.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/cts.odb: $(FLOW)/cts.hash
	$(call stage,cts)

$(FLOW)/cts_repair.hash: $(FLOW)/cts.odb flow/cts_repair.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/cts_repair.odb: $(FLOW)/cts_repair.hash
	$(call stage,cts_repair)

cts: $(FLOW)/cts_repair.odb

# routing
$(FLOW)/global_route.hash: $(FLOW)/cts_repair.odb flow/global_route.tcl flow/trunk.tcl flow/route_rc.tcl scripts/clock_levels.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/global_route.odb: $(FLOW)/global_route.hash
	$(call stage,global_route)

$(FLOW)/detail_route.hash: $(FLOW)/global_route.odb flow/detail_route.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/detail_route.odb: $(FLOW)/detail_route.hash
	$(call stage,detail_route)

# last repairs on the routed database
# The repair is planned on extracted parasitics in a session of its own, since
# extraction drops the router's patches, and its list of swaps is then
# applied to the routed database as loaded.
$(FLOW)/eco_plan.hash: $(FLOW)/detail_route.odb flow/eco_plan.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/eco_changes.tcl: $(FLOW)/eco_plan.hash
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_plan.tcl RUN_LOG_NAME_STEM=eco_plan
	test -s $@

$(FLOW)/eco.hash: $(FLOW)/detail_route.odb $(FLOW)/eco_changes.tcl flow/eco.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/eco.odb: $(FLOW)/eco.hash
	$(call stage,eco)

route: $(FLOW)/eco.odb

# final views and stream
$(FLOW)/final.hash: $(FLOW)/eco.odb flow/final.tcl $(STAGE_SCRIPTS) FORCE
	$(stamp)
$(FLOW)/final.odb: $(FLOW)/final.hash
	rm -f $@ $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(ORFS_RESULTS) $(ORFS_WORK)/logs/asap7/clu/base
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/final.tcl RUN_LOG_NAME_STEM=final FINAL_DEF=$(ORFS_RESULTS)/6_final.def
	$(ORFS) do-gds
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW)/final.gds
	test -s $@

final: $(FLOW)/final.odb

# whole sign-off and the own checks
# Every check runs, and the target fails at the end if any of them failed.
signoff: $(FLOW)/final.odb
	@status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/clu.toml --out build/signoff -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FLOW)/final.v || status=1; \
	$(MAKE) --no-print-directory four-state FOUR_STATE_NETLIST=$(FLOW)/final.v || status=1; \
	$(MAKE) --no-print-directory clock-tree-check CTS_ODB=$(FLOW)/final.odb || status=1; \
	$(MAKE) --no-print-directory slvt-share outline-check || status=1; \
	$(MAKE) --no-print-directory power-ratio POWER_NETLIST=$(FLOW)/final.v POWER_UNITS=1 || status=1; \
	$(MAKE) --no-print-directory view-check || status=1; \
	$(MAKE) --no-print-directory slot-gate-check || status=1; \
	$(MAKE) --no-print-directory crossing-check || status=1; \
	exit $$status

# continuous integration
flow-ci: $(FLOW)/global_place.odb
	rm -f $(FLOW)/ci_checks.pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks \
	  CHECK_DB=$(CURDIR)/$(FLOW)/global_place.odb
	test -s $(FLOW)/ci_checks.pass

check-floorplan: $(FLOW)/detail_place.odb
	rm -f $(FLOW)/check_floorplan.pass
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  FLOORPLAN_DB=$(CURDIR)/$(FLOW)/floorplan.odb PLACED_DB=$(CURDIR)/$(FLOW)/detail_place.odb
	test -s $(FLOW)/check_floorplan.pass

early: $(FLOW)/global_place.odb
	signoff run signoff/clu.toml --early $(FLOW)/global_place.odb --out build/signoff-early

bench:
	signoff run signoff/clu.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench -j 4
	$(MAKE) --no-print-directory slot-gate-check
	$(MAKE) --no-print-directory crossing-check

# structural assertions on the sharing slot gates, beside the port-level bench
slot-gate-check:
	scripts/slot_gate_check.sh build/checks-slot-gate

# hold of both crossing bundles over every transfer, in the bench and at each pclk phase
crossing-check:
	scripts/crossing_check.sh build/checks-crossing

model:
	python3 model/gen_cases.py

ci: bench flow-ci check-floorplan early

clean:
	rm -rf $(FLOW) $(ORFS_WORK)

FORCE:
