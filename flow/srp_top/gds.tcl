# ============================================================================
# gds.tcl : stream the final DEF with the cells' own GDS
# ============================================================================
set build $::env(BUILD_DIR)
set technology $::env(OBJECTS_DIR)/srp_top.lyt
file mkdir $::env(OBJECTS_DIR)

# KLayout finds the LEFs relative to the DEF's folder, so the technology
# file is written against the build folder. A wrong path costs the vias
# with only a warning.
exec $::env(PYTHON_EXE) $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $::env(KLAYOUT_TECH_FILE) \
  --output $technology \
  --lef-files $::env(TECH_LEF) {*}$::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $build

# ----------------------------------------------------------------------------
# Cells merged into the stream
# ----------------------------------------------------------------------------
# The tag banks have no layout and stay empty, as in every ASAP7 block. The
# partition is merged from its own GDS.
if {![file exists $::env(PORT_GDS)]} {
  error "no srp_port GDS at $::env(PORT_GDS)"
}
set streams [concat $::env(GDS_FILES) [list $::env(PORT_GDS)]]
set empty_allowed {fakeram.*}

set ::env(GDS_ALLOW_EMPTY) $empty_allowed
exec {*}$::env(KLAYOUT_CMD) -zz \
  -rd design_name=srp_top \
  -rd in_def=$build/final.def \
  -rd in_files=$streams \
  -rd seal_file= \
  -rd out_file=$build/final.gds \
  -rd tech_file=$technology \
  -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >@ stdout 2>@ stderr
