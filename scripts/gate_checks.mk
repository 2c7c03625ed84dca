FLOW_HOME ?= /opt/orfs/flow

SCAN_NETLIST ?= build/flow/final.v
SCAN_CHAINS ?= build/flow/scan_chains.tsv
FOUR_STATE_NETLIST ?= build/flow/synth.v

GATE_CHECKS := build/checks-gate
GATE_CELLS := $(GATE_CHECKS)/cells.v
GATE_STDCELL := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
GATE_STDCELL_FILES := $(addprefix $(GATE_STDCELL)/,asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v empty.v)

.PHONY: scan-shift four-state

scan-shift: $(GATE_CELLS)
	tclsh scripts/scan_shift.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) $(GATE_CELLS)

four-state: $(GATE_CELLS)
	tclsh scripts/four_state.tcl $(FOUR_STATE_NETLIST) $(GATE_CELLS)

# cell models
# The kit has models under its RVT names only, so each is copied under the L,
# R and SL names that the netlists use. Flop and latch outputs get 50 ps, so
# that a flop behind a clock gate or clock buffers never sees its driver
# change in the same time step.
$(GATE_CELLS): $(GATE_STDCELL_FILES) scripts/gate_checks.mk
	mkdir -p $(GATE_CHECKS)
	for flavour in L R SL; do \
	  sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" \
	    -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' $(GATE_STDCELL_FILES); \
	done > $@.new
	mv $@.new $@
