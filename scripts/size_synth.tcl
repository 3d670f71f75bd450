# ============================================================================
# size_synth.tcl : srp_port synthesis kept by unit
# ============================================================================
# Steps and settings follow flow/common/synth.tcl without -flatten, so every
# unit is mapped to the same cells as a module of its own.
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------
set synth_args [env_var_or_empty SYNTH_ARGS]
synth -top $::env(DESIGN_NAME) -run :fine {*}$synth_args

# Unused outputs and constant ports are removed across unit boundaries, as
# flattening would. Every unit is trimmed, since ABC's map crashes with
# signal 11 (status B) on the choice network that dch builds from the
# untrimmed field_extractor. The crash depends on the exact netlist, so an RTL
# change can bring it back on any unit, trimmed or not.
opt_hier
opt
opt_hier
opt
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print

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
# Reports
# ----------------------------------------------------------------------------
check -assert -mapped
tee -o $::env(REPORTS_DIR)/size_stat.txt stat {*}$lib_args
