export DESIGN_NAME = clu
export PLATFORM = asap7
export NUM_CORES ?= 8

CLU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# sources
# The macros' behavioural models under rtl/models are left out, so that the
# macros stay black boxes with their Liberty views.
export VERILOG_FILES = $(CLU_ROOT)/rtl/clu_pkg.sv \
  $(filter-out %/clu_pkg.sv,$(sort $(wildcard $(CLU_ROOT)/rtl/*.sv)))
export SDC_FILE = $(CLU_ROOT)/constraints/clu_func.sdc
export SCAN_SDC_FILE = $(CLU_ROOT)/constraints/clu_scan.sdc

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# Synthesis maps at the slow corner. Placement and repair see both corners,
# each with the macros' single view.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The stages that repair or judge hold read this one first, so that the fast
# corner keeps its XOR2, XNOR2 and HAxp5 arcs (flow/load.tcl).
export FAST_LINK_LIB_FILES = $(filter %_SIMPLE_RVT_FF_nldm_211120.lib.gz,$(FAST_LIB_FILES))

# threshold voltages
# LVT comes first, since the first flavour gives the flops, ties and clock
# buffers. SLVT stays in reach of the mapper for the critical paths.
export ASAP7_USE_VT = LVT RVT SLVT
export SLVT_MAX_SHARE = 0.32

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(CLU_ROOT)/flow/synth.tcl
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1250
export FLOP_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# floorplan
export CORE_UTILIZATION = 54
export FROZEN_AREA = 14142
export CORE_ASPECT_RATIO = 0.5
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.16
export MACRO_CHANNEL = 10.8
export PIN_LAYER_HORIZONTAL = M4
export PIN_LAYER_VERTICAL = M5
export TAP_DISTANCE = 25

# scan
export SCAN_FLOP_MAP = DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# placement
export PLACE_DENSITY = 0.62
# Setup is repaired to the target at SS plus the setup drift from global
# route to the routed block, and hold cells keep paths above it where they
# can (doc/physical_plan.rst). The ECO stage works on extracted parasitics
# and keeps a little.
export SETUP_SLACK_MARGIN = 100
export ROUTE_SETUP_FLOOR = 97
export ECO_SETUP_MARGIN = 5
# The ECO plan's threshold passes move logic cells whose outputs keep more
# setup slack than each guard, in ps, from SLVT to LVT.
export ECO_POWER_GUARDS = 400 300 200 150
export ECO_SLEW_LIMIT = 320
# Hold margins cover the drift of hold at FF from each estimate to the
# routed block, read on release 1.4's clean run (doc/physical_plan.rst).
export HOLD_SLACK_MARGIN = 14
export ROUTE_HOLD_MARGIN = 14
export ECO_HOLD_TARGET = 2
# Slew and capacitance repair keep a margin in percent of the limit, and
# long nets get repeaters (doc/physical_plan.rst).
export REPAIR_SLEW_MARGIN = 27
export REPAIR_CAP_MARGIN = 20
export REPAIR_MAX_WIRE_LENGTH = 100
# Closing rounds on global-route parasitics after the timing passes, each
# with its own incremental route, at most this many: they stop once no pin
# is over the slew target at SS, and hold at FF and setup at SS are at or
# above their floors (doc/physical_plan.rst derives the target and floors).
# At ten threads release 1.4's first clean start left 142, 89, 33, 14, 16
# and 3 pins over the target after its six rounds, and a seventh round on its
# database closed (trial t13); ten leaves three rounds more.
export ROUTE_CLOSING_ROUNDS = 10
export ROUTE_SLEW_TARGET = 235
export ROUTE_HOLD_FLOOR = 9

# clock tree
# Register gates are cloned to small groups that each copy drives directly,
# unit gates to groups that get a small tree each, and early branches get
# one delay chain towards a high percentile of the arrivals.
export CTS_FLAVOUR = SL
export CTS_BUF_LIST = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
export CTS_CLOCK_LAYER = M5
export CTS_LATENCY_LIMIT = 350
export CTS_SKEW_LIMIT = 80
# The trunk rule of double width and spacing left Rect Only markers on M4 to
# M6 that the detailed router did not clear (the LEF's RECTONLY on M2 to M7).
export CTS_TRUNK_NDR = 0
# The designed trunk (flow/trunk.tcl): an H-tree from the die's centre whose
# nets run on M6 and M7 as planned, with 2^CTS_TRUNK_LEVELS taps and the
# cells of each level (root first, the last repeats). With 0, the builder
# builds the trunk, as in releases 1.0 to 1.4; the sixth attempt's trials
# set 1 (doc/physical_plan.rst, "Designed trunk").
export CTS_TRUNK ?= 0
export CTS_TRUNK_LEVELS = 3
export CTS_TRUNK_CELLS = BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
# Below each tap, a leaf buffer drives each group of at most this many sinks
# within this span (width plus height, um).
export CTS_TRUNK_LEAF_CELL = BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_LEAF_SINKS = 6
export CTS_TRUNK_LEAF_SPAN = 30
# With 1, each tap's net to its leaves is routed as a comb as well: an M6
# spine at the tap's height and an M5 tooth to each leaf (flow/trunk.tcl).
export CTS_TRUNK_TAP_COMB ?= 0
export CTS_DIRECT_SINKS = 16
export CTS_DIRECT_SPAN = 24
export CTS_UNIT_SINKS = 24
export CTS_UNIT_SPAN = 48
# With 0, a unit-gate copy drives its register-gate copies, memory gates and
# registers directly, sized by their number. That was the fifth attempt at the
# insertion target: 47.4 ps of skew and 320.7 ps at the tree stage, but
# 441.9 ps and 110.3 ps at global route (runs/closing_1_5.rst), so the
# release 1.4 structure, with the builder's tree under each copy, stays.
export CTS_UNIT_TREE = 1
# The unit gates on clk stay single, stand together at the mean of their
# sinks and take the cell below; each drives its own tree across its unit
# (doc/physical_plan.rst, "Seventh attempt"). With 0, they are cloned as in
# releases 1.0 to 1.6. ICGx8DC's clock pin (5.9 fF against 2.2 fF) would
# load the source buffer more than its drive gains on the gate's wire.
export CTS_UNIT_SOURCE ?= 1
export CTS_SOURCE_GATE = ICGx4_ASAP7_75t_SL
export CTS_LEAF_MOVE = 5
export CTS_BALANCE_WINDOW = 45
# At the 99th percentile one late gate copy's group set the target alone and
# took 243 delay cells more than release 1.4's tree (runs/closing_1_6.rst).
export CTS_BALANCE_PERCENTILE = 97
# The balancing settings of release 1.4. Without unit trees, 34 ps a cell
# and six passes were needed (runs/closing_1_5.rst); with them, release 1.4
# read 57.7 ps of skew at the tree stage with one pass at 24 ps.
export CTS_DELAY_STEP = 24
export CTS_BALANCE_PASSES = 1
# The driver of a gate's enable, shared by its copies, is sized up to this
# drive strength where the cell has such a size.
export GATE_ENABLE_MAX_SIZE = 6

# test enable
# A buffer of the scan_en tree drives at most this many enables within the
# span, so that routed wire keeps the slew at SS well under 0.32 ns.
export SCAN_EN_FANOUT = 32
export SCAN_EN_SPAN = 40
export SCAN_EN_BUFFER = BUFx4f_ASAP7_75t_R

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
