source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# sources
# The sources are read again instead of the canonical checkpoint, because the
# purge that writes it names a register after any wire that carries the same
# bits (a lane remainder after the next digit's shifted copy), and the flops
# would then take that name.
read_design_sources
hierarchy -check -top $::env(DESIGN_NAME)

set synth_args [list {*}[env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# coarse synthesis, every module kept
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# register clock gates
# A synchronous reset that overrides the enable is first folded into the
# enable, so that a gated register still sees every reset edge.
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFFE_??_} 01 -cell {$_SDFF_???_} 01 \
  -cell {$_SDFFCE_????_} 01 -cell {$_DLATCH_?_} x
opt_merge
opt_clean
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# flops and logic
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(FLOP_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
