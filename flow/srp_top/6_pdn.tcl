# ============================================================================
# 6_pdn.tcl : bump mesh on M8 and M9, straps to partition pins
# ============================================================================
source flow/srp_top/views.tcl
source flow/srp_top/settings.tcl

read_db $::env(BUILD_DIR)/5_tapcell.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump grid
# ----------------------------------------------------------------------------
# Bumps are centred on the die, VDD where column plus row is even. Each
# bump line carries a VDD strap on its west or south side and a VSS strap on
# the other, so every bump lands on a strap of its own net.
set columns    [expr {round($die_width / $bump_pitch)}]
set rows       [expr {round($die_height / $bump_pitch)}]
set bump_x0    [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
set bump_y0    [expr {($die_height - ($rows - 1) * $bump_pitch) / 2.0}]

# pdngen places a strap's centre at its offset.
set mesh_x0 [expr {$bump_x0 - ($mesh_width + $mesh_spacing) / 2.0}]
set mesh_y0 [expr {$bump_y0 - ($mesh_width + $mesh_spacing) / 2.0}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 1.5
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8  -offset 3.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing \
  -pitch $bump_pitch -offset $mesh_y0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing \
  -pitch $bump_pitch -offset $mesh_x0 -starts_with POWER

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default V6 and V8 arrays break the via spacing rules, so their cut
# pitches are set by hand.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# A partition's supply pins are its M5 straps, which the top's M6 straps
# cross.
define_pdn_grid -name partition -macro -cells srp_port -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid partition -layers {M5 M6}

# ----------------------------------------------------------------------------
# Tag banks
# ----------------------------------------------------------------------------
# SRAM supply pins are M4 bars, joined by M5 straps at 2.16 um.
define_pdn_grid -name bank -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}

pdngen

# ----------------------------------------------------------------------------
# Bump record
# ----------------------------------------------------------------------------
set half [expr {($mesh_width + $mesh_spacing) / 2.0}]
set bump_file [open $::env(BUILD_DIR)/reports/6_bumps.txt w]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {($column + $row) % 2 == 0} {
      puts $bump_file [format "VDD M9 %8.3f %8.3f" [expr {$x - $half}] $y]
    } else {
      puts $bump_file [format "VSS M9 %8.3f %8.3f" [expr {$x + $half}] $y]
    }
  }
}
close $bump_file

save_stage 6_pdn.odb
