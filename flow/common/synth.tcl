# ============================================================================
# synth.tcl : Yosys synthesis for scan-ready flip-flops
# ============================================================================
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -flatten -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

# Keep the RTL register names on the flip-flops
splitnets
yosys rename -wire t:*DFF*
opt -purge

if {[env_var_exists_and_non_empty ADDER_MAP_FILE]} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}

# ----------------------------------------------------------------------------
# Flip-flops and logic
# ----------------------------------------------------------------------------
# DFFHQx4 is on the don't-use list, so every flip-flop becomes a DFFHQN with
# an SDFH twin.
if {[env_var_exists_and_non_empty LATCH_MAP_FILE]} {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
