# physical checks beside sign-off
# Each target runs its script in OpenROAD through the platform's run target,
# with its own work folder and four threads.
CHECKS := build/checks-phys

CHECK_ODB ?= $(FLOW)/final.odb
CTS_ODB ?= $(FLOW)/cts.odb
CTS_SPEF ?=
CTS_ESTIMATE ?=
POWER_ODB ?= $(FLOW)/final.odb
POWER_NETLIST ?=
POWER_SPEF ?=
POWER_ESTIMATE ?= 0
POWER_UNITS ?= 0
BUMP_ODB ?= $(CHECK_ODB)
BUMP_PITCH ?= 40
BUMP_PAD ?= 16
BUMP_PHASE ?=

IDLE_POWER_MAX_PCT := 15
QUARTER_POWER_MAX_PCT := 45

CHECK_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(CHECKS)/orfs NUM_CORES=4 run

PICTURE_ODB ?= $(FLOW)/final.odb

.PHONY: estimate-spef cell-kinds cell-roles power-split synth-chains hold-drift hold-headroom trunk-budget trunk-report clock-picture clock-tree-check clock-levels worst-paths slvt-share outline-check power-ratio bump-map rc-correlation fanout-nets hold-near-critical tree-delay-cells balance-replay setup-drift setup-endpoints clock-branches clock-costs

# both corners run before the verdict
clock-tree-check:
	@status=0; \
	for corner in slow fast; do \
	  $(CHECK_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_check.tcl \
	    RUN_LOG_NAME_STEM=clock_tree_$$corner CHECK_ODB=$(abspath $(CTS_ODB)) \
	    CHECK_SPEF=$(if $(CTS_SPEF),$(abspath $(CTS_SPEF))) CHECK_ESTIMATE=$(CTS_ESTIMATE) CHECK_DIR=$(abspath $(CHECKS)) || status=1; \
	done; \
	exit $$status

slvt-share:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/slvt_share.tcl RUN_LOG_NAME_STEM=slvt_share \
	  CHECK_ODB=$(abspath $(CHECK_ODB))

# a stage's estimate as a SPEF at TT, for make power-ratio before routing
ESTIMATE_ODB ?= $(FLOW)/global_route.odb
ESTIMATE ?= global_route
ESTIMATE_SPEF ?= $(CHECKS)/estimate.spef
estimate-spef:
	@mkdir -p $(dir $(ESTIMATE_SPEF))
	$(CHECK_RUN) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=$(CURDIR)/scripts/estimate_spef.tcl RUN_LOG_NAME_STEM=estimate_spef \
	  ESTIMATE_ODB=$(abspath $(ESTIMATE_ODB)) ESTIMATE=$(ESTIMATE) ESTIMATE_SPEF=$(abspath $(ESTIMATE_SPEF))

# cells and area by kind and by threshold (a report)
cell-kinds:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/cell_kinds.tcl RUN_LOG_NAME_STEM=cell_kinds \
	  CHECK_ODB=$(abspath $(CHECK_ODB))

outline-check:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/outline_check.tcl RUN_LOG_NAME_STEM=outline_check \
	  CHECK_ODB=$(abspath $(CHECK_ODB))

# power ratios
# The netlist is written from the database unless one is named. Activity
# comes from the gate-level bench, power at the typical corner.
# POWER_UNITS=1 adds a table of power by unit and clock branch (units.txt).
POWER_DIR := $(CHECKS)/power
POWER_SETTINGS = CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
  RUN_SCRIPT=$(CURDIR)/scripts/power_ratio.tcl POWER_ODB=$(abspath $(POWER_ODB)) \
  POWER_DIR=$(abspath $(POWER_DIR)) POWER_SPEF=$(if $(POWER_SPEF),$(abspath $(POWER_SPEF))) \
  POWER_ESTIMATE=$(POWER_ESTIMATE) POWER_NETLIST=$(POWER_NETLIST) POWER_UNITS=$(POWER_UNITS) \
  IDLE_POWER_MAX_PCT=$(IDLE_POWER_MAX_PCT) QUARTER_POWER_MAX_PCT=$(QUARTER_POWER_MAX_PCT)

power-ratio:
	mkdir -p $(POWER_DIR)
	$(CHECK_RUN) $(POWER_SETTINGS) POWER_STEP=netlist RUN_LOG_NAME_STEM=power_netlist
	$(if $(POWER_NETLIST),cp $(POWER_NETLIST) $(POWER_DIR)/clu.v.new)
	FLOW_HOME=$(FLOW_HOME) scripts/power_ratio.sh $(POWER_DIR)
	$(CHECK_RUN) $(POWER_SETTINGS) POWER_STEP=report RUN_LOG_NAME_STEM=power_ratio

bump-map:
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/bump_map.tcl RUN_LOG_NAME_STEM=bump_map \
	  BUMP_ODB=$(abspath $(BUMP_ODB)) BUMP_PITCH=$(BUMP_PITCH) BUMP_PAD=$(BUMP_PAD) BUMP_PHASE="$(BUMP_PHASE)" \
	  BUMP_CSV=$(CURDIR)/$(CHECKS)/clu_bumps.csv BUMP_TOML=$(CURDIR)/signoff/clu.bumps.toml

# clock insertion by level on the routed database, clk and pclk, SS and FF
# Parasitics are extracted from the database unless a SPEF is named.
LEVELS_ODB ?= $(FLOW)/final.odb
LEVELS_SPEF_SLOW ?=
LEVELS_SPEF_FAST ?=
LEVELS_RUN = $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_levels_routed.tcl \
  LEVELS_ODB=$(abspath $(LEVELS_ODB)) LEVELS_DIR=$(abspath $(CHECKS))
clock-levels:
	@mkdir -p $(CHECKS)
	@status=0; \
	$(LEVELS_RUN) CORNERS=slow RUN_LOG_NAME_STEM=clock_levels_slow \
	  LEVELS_SPEF=$(if $(LEVELS_SPEF_SLOW),$(abspath $(LEVELS_SPEF_SLOW))) || status=1; \
	$(LEVELS_RUN) CORNERS=fast RUN_LOG_NAME_STEM=clock_levels_fast \
	  LEVELS_SPEF=$(if $(LEVELS_SPEF_FAST),$(abspath $(LEVELS_SPEF_FAST))) || status=1; \
	exit $$status

# worst setup path at SS and worst hold path at FF, each mode, on the views' parasitics
PATHS_ODB ?= $(FLOW)/final.odb
PATHS_VIEWS ?= build/views
PATHS_RUN = $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/worst_paths.tcl PATHS_ODB=$(abspath $(PATHS_ODB)) \
  PATHS_SPEF_DIR=$(abspath $(PATHS_VIEWS))
worst-paths:
	@status=0; \
	for mode in func scan; do \
	  for corner in slow fast; do \
	    $(PATHS_RUN) CORNERS=$$corner PATHS_MODE=$$mode PATHS_SDC=$(CURDIR)/constraints/clu_$$mode.sdc \
	      RUN_LOG_NAME_STEM=worst_paths_$${mode}_$$corner || status=1; \
	  done; \
	done; \
	exit $$status

# the global-route estimate against the sign-off extraction, by layer
# (doc/physical_plan.rst): the estimate with the platform's RC and with
# flow/route_rc.tcl on the global-route database, the extraction on the final
# one. RC_WRITE=1 writes flow/route_rc.tcl from this run's fit.
RC_GR_ODB ?= $(FLOW)/global_route.odb
RC_FINAL_ODB ?= $(FLOW)/final.odb
RC_SIGNOFF ?= build/signoff
RC_RUN_NAME ?= this build
RC_WRITE ?= 0
RC_KINDS ?= 0
RC_DIR := $(CHECKS)/rc
PLATFORM_RC ?= $(FLOW_HOME)/platforms/asap7/setRC.tcl
RC_TCL = $(CHECK_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/rc_correlation.tcl
rc-correlation:
	@mkdir -p $(RC_DIR)
	$(RC_TCL) RUN_LOG_NAME_STEM=rc_platform RC_SIDE=estimate RC_ODB=$(abspath $(RC_GR_ODB)) \
	  RC_OUT=$(abspath $(RC_DIR))/platform RC_OWN=0
	$(RC_TCL) RUN_LOG_NAME_STEM=rc_own RC_SIDE=estimate RC_ODB=$(abspath $(RC_GR_ODB)) \
	  RC_OUT=$(abspath $(RC_DIR))/own RC_OWN=1
	$(RC_TCL) RUN_LOG_NAME_STEM=rc_extracted RC_SIDE=extracted RC_ODB=$(abspath $(RC_FINAL_ODB)) \
	  RC_OUT=$(abspath $(RC_DIR))/extracted RC_SPEF=$(abspath $(firstword $(wildcard $(RC_SIGNOFF)/parasitics/*.spef)))
	python3 scripts/rc_correlation.py --def $(RC_SIGNOFF)/layout/final.def \
	  --ext $(firstword $(wildcard $(RC_SIGNOFF)/parasitics/*.spef)) --ext-slew $(RC_DIR)/extracted.slew \
	  --platform $(RC_DIR)/platform --own $(RC_DIR)/own --platform-rc $(PLATFORM_RC) \
	  --run "$(RC_RUN_NAME)" $(if $(filter 1,$(RC_KINDS)),--kinds) $(if $(filter 1,$(RC_WRITE)),--write-rc flow/route_rc.tcl) > $(RC_DIR)/table.rst
	@cat $(RC_DIR)/table.rst

# picture of the clock tree of clk over the die (build/checks-phys/clock_tree.png)
clock-picture:
	@mkdir -p $(CHECKS)
	rm -f $(CHECKS)/clock_tree.tsv $(CHECKS)/clock_tree.png
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/clock_picture.tcl RUN_LOG_NAME_STEM=clock_picture \
	  PICTURE_ODB=$(abspath $(PICTURE_ODB)) PICTURE_TSV=$(abspath $(CHECKS))/clock_tree.tsv
	python3 scripts/clock_picture.py $(CHECKS)/clock_tree.tsv $(CHECKS)/clock_tree.png

# the designed trunk's budget from the layer RC and the libraries, at SS and
# FF, without a database (scripts/trunk_budget.tcl)
BUDGET_DIE ?= 230.904 116.64
BUDGET_PORT ?= 2.0 91.884
BUDGET_LEAVES ?= 4
BUDGET_LEAF_LOADS ?= 5
BUDGET_LEAF_REACH ?= 10
BUDGET_TREE_STAGE ?= 0
trunk-budget:
	@mkdir -p $(CHECKS)/trunk_budget
	@status=0; \
	for corner in slow fast; do \
	  $(CHECK_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/trunk_budget.tcl RUN_LOG_NAME_STEM=trunk_budget_$$corner \
	    'BUDGET_DIE=$(BUDGET_DIE)' 'BUDGET_PORT=$(BUDGET_PORT)' BUDGET_LEAVES=$(BUDGET_LEAVES) \
	    BUDGET_LEAF_LOADS=$(BUDGET_LEAF_LOADS) BUDGET_LEAF_REACH=$(BUDGET_LEAF_REACH) BUDGET_TREE_STAGE=$(BUDGET_TREE_STAGE) \
	    BUDGET_DIR=$(abspath $(CHECKS))/trunk_budget || status=1; \
	done; \
	exit $$status

# the designed trunk's nets against their plan: guides, and wires once routed
TRUNK_ODB ?= $(FLOW)/final.odb
TRUNK_JOG ?= 20
trunk-report:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/trunk_report.tcl RUN_LOG_NAME_STEM=trunk_report \
	  TRUNK_ODB=$(abspath $(TRUNK_ODB)) TRUNK_JOG=$(TRUNK_JOG)

# buffers and delay cells by what they serve: hold paths at FF and setup
# slack at SS on the sign-off's parasitics, power at TT on make power-ratio's
# full-load activity and parasitics (run make power-ratio first)
ROLES_ODB ?= $(FLOW)/final.odb
ROLES_SIGNOFF ?= build/signoff
ROLES_DIR := $(CHECKS)/roles
ROLES_RUN = $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/cell_roles.tcl ROLES_ODB=$(abspath $(ROLES_ODB)) \
  ROLES_FLOW=$(abspath $(FLOW)) ROLES_DIR=$(abspath $(ROLES_DIR)) ROLES_ACTIVITY=$(abspath $(POWER_DIR))
cell-roles:
	@mkdir -p $(ROLES_DIR)
	$(ROLES_RUN) CORNERS=fast ROLES_STEP=hold RUN_LOG_NAME_STEM=cell_roles_hold \
	  ROLES_SPEF=$(abspath $(ROLES_SIGNOFF))/parasitics/FF.spef
	$(ROLES_RUN) CORNERS=slow ROLES_STEP=setup RUN_LOG_NAME_STEM=cell_roles_setup \
	  ROLES_SPEF=$(abspath $(ROLES_SIGNOFF))/parasitics/SS.spef
	$(ROLES_RUN) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' ROLES_STEP=power \
	  RUN_LOG_NAME_STEM=cell_roles_power ROLES_SPEF=$(abspath $(POWER_DIR))/clu.spef

# power by kind of cell, on power-ratio's parasitics and dump
SPLIT_TEST ?= workload
power-split:
	$(CHECK_RUN) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  RUN_SCRIPT=$(CURDIR)/scripts/power_split.tcl RUN_LOG_NAME_STEM=power_split_$(SPLIT_TEST) \
	  SPLIT_ODB=$(abspath $(POWER_ODB)) SPLIT_DIR=$(abspath $(POWER_DIR)) SPLIT_TEST=$(SPLIT_TEST) SPLIT_LEVELS=$(SPLIT_LEVELS)

# synthesis buffer structures, and what later databases keep of them
CHAINS_ODBS ?= $(FLOW)/synth.odb $(FLOW)/repair.odb $(FLOW)/final.odb
synth-chains:
	@mkdir -p $(CHECKS)/chains
	$(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/synth_chains.tcl RUN_LOG_NAME_STEM=synth_chains \
	  'CHAINS_ODBS=$(abspath $(CHAINS_ODBS))' CHAINS_DIR=$(abspath $(CHECKS))/chains

# hold drift from an estimate to the routed block, one corner a session
HOLD_DIR := $(CHECKS)/hold
HOLD_CORNER ?= fast
HOLD_ESTIMATE_ODB ?= $(FLOW)/global_route.odb
HOLD_ESTIMATE ?= global_route
HOLD_ROUTED_ODB ?= $(FLOW)/detail_route.odb
HOLD_ROUTED_SPEF ?= $(FLOW)/eco_plan.spef
HOLD_WINDOW ?= 50
HOLD_RUN = $(CHECK_RUN) CORNERS=$(HOLD_CORNER) 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
hold-drift:
	@mkdir -p $(HOLD_DIR)
	$(HOLD_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_drift.tcl RUN_LOG_NAME_STEM=hold_drift_estimate_$(HOLD_CORNER) \
	  DRIFT_STEP=endpoints DRIFT_ODB=$(abspath $(HOLD_ESTIMATE_ODB)) DRIFT_PARASITICS=$(HOLD_ESTIMATE) \
	  DRIFT_OUT=$(abspath $(HOLD_DIR))/estimate_$(HOLD_CORNER)
	$(HOLD_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_drift.tcl RUN_LOG_NAME_STEM=hold_drift_routed_$(HOLD_CORNER) \
	  DRIFT_STEP=endpoints DRIFT_ODB=$(abspath $(HOLD_ROUTED_ODB)) DRIFT_PARASITICS=$(abspath $(HOLD_ROUTED_SPEF)) \
	  DRIFT_OUT=$(abspath $(HOLD_DIR))/routed_$(HOLD_CORNER)
	$(HOLD_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_drift.tcl RUN_LOG_NAME_STEM=hold_drift_$(HOLD_CORNER) \
	  DRIFT_STEP=compare DRIFT_WINDOW=$(HOLD_WINDOW) \
	  DRIFT_ESTIMATE=$(abspath $(HOLD_DIR))/estimate_$(HOLD_CORNER) DRIFT_ROUTED=$(abspath $(HOLD_DIR))/routed_$(HOLD_CORNER)

# endpoints that need the hold cells: the cells removed on the global-route
# database
hold-headroom:
	@mkdir -p $(HOLD_DIR)
	$(HOLD_RUN) RUN_SCRIPT=$(CURDIR)/scripts/hold_headroom.tcl RUN_LOG_NAME_STEM=hold_headroom_$(HOLD_CORNER) \
	  HEADROOM_ODB=$(abspath $(HOLD_ESTIMATE_ODB)) HEADROOM_OUT=$(abspath $(HOLD_DIR))/headroom_$(HOLD_CORNER).tsv

# setup drift from the global-route estimate to the routed block at SS, one
# corner a session; where the routed worst path of an endpoint near the limit
# is another, the routed session also reads the estimate's worst path through
# its own pins, so that both reads time one path
SETUP_DIR := $(CHECKS)/setup
SETUP_CORNER ?= slow
SETUP_ESTIMATE_ODB ?= $(FLOW)/global_route.odb
SETUP_ROUTED_ODB ?= $(FLOW)/detail_route.odb
SETUP_ROUTED_SPEF ?= $(FLOW)/eco_plan.spef
SETUP_WINDOW ?= 150
SETUP_DETAIL ?= 400
SETUP_RUN = $(CHECK_RUN) CORNERS=$(SETUP_CORNER) RUN_SCRIPT=$(CURDIR)/scripts/setup_drift.tcl \
  DRIFT_DETAIL=$(SETUP_DETAIL) DRIFT_WINDOW=$(SETUP_WINDOW)
setup-drift:
	@mkdir -p $(SETUP_DIR)
	$(SETUP_RUN) RUN_LOG_NAME_STEM=setup_drift_estimate_$(SETUP_CORNER) DRIFT_STEP=endpoints \
	  DRIFT_ODB=$(abspath $(SETUP_ESTIMATE_ODB)) DRIFT_PARASITICS=global_route DRIFT_PAIRS= \
	  DRIFT_OUT=$(abspath $(SETUP_DIR))/estimate_$(SETUP_CORNER)
	$(SETUP_RUN) RUN_LOG_NAME_STEM=setup_drift_routed_$(SETUP_CORNER) DRIFT_STEP=endpoints \
	  DRIFT_ODB=$(abspath $(SETUP_ROUTED_ODB)) DRIFT_PARASITICS=$(abspath $(SETUP_ROUTED_SPEF)) \
	  DRIFT_PAIRS=$(abspath $(SETUP_DIR))/estimate_$(SETUP_CORNER) DRIFT_OUT=$(abspath $(SETUP_DIR))/routed_$(SETUP_CORNER)
	$(SETUP_RUN) RUN_LOG_NAME_STEM=setup_drift_$(SETUP_CORNER) DRIFT_STEP=compare \
	  DRIFT_ESTIMATE=$(abspath $(SETUP_DIR))/estimate_$(SETUP_CORNER) DRIFT_ROUTED=$(abspath $(SETUP_DIR))/routed_$(SETUP_CORNER)

# high-fanout signal nets and their repeater trees: loads by unit and setup
# slack at SS on the sign-off's parasitics, the repeaters' power at TT on
# make power-ratio's full-load activity and parasitics
FANOUT_ODB ?= $(FLOW)/final.odb
FANOUT_SIGNOFF ?= build/signoff
FANOUT_ACTIVITY ?= $(POWER_DIR)
FANOUT_DIR := $(CHECKS)/fanout
FANOUT_RUN = $(CHECK_RUN) RUN_SCRIPT=$(CURDIR)/scripts/fanout_nets.tcl \
  FANOUT_ODB=$(abspath $(FANOUT_ODB)) FANOUT_DIR=$(abspath $(FANOUT_DIR))
fanout-nets:
	@mkdir -p $(FANOUT_DIR)
	$(FANOUT_RUN) CORNERS=slow FANOUT_STEP=trees RUN_LOG_NAME_STEM=fanout_trees \
	  FANOUT_SPEF=$(abspath $(FANOUT_SIGNOFF))/parasitics/SS.spef
	$(FANOUT_RUN) CORNERS=typical 'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' FANOUT_STEP=power \
	  RUN_LOG_NAME_STEM=fanout_power FANOUT_SPEF=$(abspath $(FANOUT_ACTIVITY))/clu.spef \
	  FANOUT_ACTIVITY=$(abspath $(FANOUT_ACTIVITY))

# hold cells on setup paths near the limit at SS: routed on the sign-off's
# parasitics, with their setup slack on the global-route estimate beside it
NEAR_ESTIMATE_ODB ?= $(FLOW)/global_route.odb
NEAR_ROUTED_ODB ?= $(FLOW)/final.odb
NEAR_SPEF ?= build/signoff/parasitics/SS.spef
NEAR_WINDOW ?= 100
NEAR_WIDE_LOADS ?= 64
NEAR_FIRST_DRIVER ?= u_control/process_parity*
NEAR_DIR := $(CHECKS)/hold
NEAR_RUN = $(CHECK_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/hold_near_critical.tcl NEAR_DIR=$(abspath $(NEAR_DIR))
hold-near-critical:
	@mkdir -p $(NEAR_DIR)
	$(NEAR_RUN) NEAR_STEP=global_route NEAR_ODB=$(abspath $(NEAR_ESTIMATE_ODB)) RUN_LOG_NAME_STEM=hold_near_critical_global_route
	$(NEAR_RUN) NEAR_STEP=routed NEAR_ODB=$(abspath $(NEAR_ROUTED_ODB)) NEAR_SPEF=$(abspath $(NEAR_SPEF)) \
	  NEAR_WINDOW=$(NEAR_WINDOW) NEAR_WIDE_LOADS=$(NEAR_WIDE_LOADS) 'NEAR_FIRST_DRIVER=$(NEAR_FIRST_DRIVER)' \
	  RUN_LOG_NAME_STEM=hold_near_critical

# balancing delay cells of a tree database, chain by chain, with the branch
# and the sinks' latest arrival with and without the chain
DELAY_ODB ?= $(FLOW)/cts.odb
DELAY_NAME ?= cts
tree-delay-cells:
	@mkdir -p $(CHECKS)/delay
	$(CHECK_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/tree_delay_cells.tcl \
	  RUN_LOG_NAME_STEM=tree_delay_cells_$(DELAY_NAME) DELAY_ODB=$(abspath $(DELAY_ODB)) \
	  DELAY_OUT=$(abspath $(CHECKS))/delay/$(DELAY_NAME).tsv

# the balancing walk replayed on tree-delay-cells' sink table, with the
# stage's settings or others given in REPLAY_ARGS
REPLAY_CELL_DELAY ?= 23.4
REPLAY_ARGS ?=
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
balance-replay:
	python3 scripts/balance_replay.py $(CHECKS)/delay/$(DELAY_NAME).sinks.tsv \
	  --window $(call flow_setting,CTS_BALANCE_WINDOW) --step $(call flow_setting,CTS_DELAY_STEP) \
	  --percentile $(call flow_setting,CTS_BALANCE_PERCENTILE) --cell-delay $(REPLAY_CELL_DELAY) $(REPLAY_ARGS)

# the worst setup endpoints at SS on the sign-off's parasitics, with the hold
# cells, repair repeaters and clock skew on each one's worst path
ENDPOINTS_ODB ?= $(FLOW)/final.odb
ENDPOINTS_SPEF ?= build/signoff/parasitics/SS.spef
ENDPOINTS_COUNT ?= 20
setup-endpoints:
	@mkdir -p $(CHECKS)/paths
	$(CHECK_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/setup_endpoints.tcl RUN_LOG_NAME_STEM=setup_endpoints \
	  ENDPOINTS_ODB=$(abspath $(ENDPOINTS_ODB)) ENDPOINTS_SPEF=$(abspath $(ENDPOINTS_SPEF)) \
	  ENDPOINTS_COUNT=$(ENDPOINTS_COUNT) ENDPOINTS_OUT=$(abspath $(CHECKS))/paths/setup_endpoints.rst

# insertion of clk by level at SS, cell and wire apart, on the sign-off's
# parasitics, with the branch of each of the latest 1% of sinks
BRANCHES_ODB ?= $(FLOW)/final.odb
BRANCHES_SPEF ?= build/signoff/parasitics/SS.spef
clock-branches:
	@mkdir -p $(CHECKS)
	$(CHECK_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/clock_branches.tcl RUN_LOG_NAME_STEM=clock_branches_slow \
	  BRANCHES_ODB=$(abspath $(BRANCHES_ODB)) BRANCHES_SPEF=$(abspath $(BRANCHES_SPEF)) BRANCHES_DIR=$(abspath $(CHECKS))

# unit costs of the routed tree of clk at SS on the sign-off's parasitics:
# clock buffers by master, wire delay by distance, clock gates by size and load
COSTS_ODB ?= $(FLOW)/final.odb
COSTS_SPEF ?= build/signoff/parasitics/SS.spef

clock-costs:
	@mkdir -p $(CHECKS)/clock_costs
	$(CHECK_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/clock_costs.tcl RUN_LOG_NAME_STEM=clock_costs \
	  COSTS_ODB=$(abspath $(COSTS_ODB)) COSTS_SPEF=$(abspath $(COSTS_SPEF)) COSTS_DIR=$(abspath $(CHECKS))/clock_costs
