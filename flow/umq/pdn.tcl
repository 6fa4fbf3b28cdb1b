# ============================================================================
# pdn.tcl : top power grid from the bumps down to the rails
# ============================================================================
global keepouts bump_pitch strap_gap columns rows first_x first_y
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump pattern
# ----------------------------------------------------------------------------
# Bumps on a 50 um pitch, centred on the die, alternate VDD and VSS in both
# directions. M9 straps run 5 um apart, so every 16 um bump pad covers two
# straps of its own net.
set bump_pitch 50.0
set strap_gap  5.0
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns    [expr {int(($die_width - $strap_gap) / $bump_pitch)}]
set rows       [expr {int(($die_height - $strap_gap) / $bump_pitch)}]
set first_x    [expr {$die_width / 2.0 - ($columns - 1) * $bump_pitch / 2.0}]
set first_y    [expr {$die_height / 2.0 - ($rows - 1) * $bump_pitch / 2.0}]

# VDD straps sit 2.5 um west of a bump column and VSS straps 2.5 um east,
# repeating every 10 um. The offset places a strap's centre from the core
# edge.
set core_llx   [expr {[$core xMin] / double($dbu)}]
set core_lly   [expr {[$core yMin] / double($dbu)}]
set top_width  1.6
set top_offset_x [expr {fmod($first_x - $strap_gap / 2.0 - $core_llx + 100.0, 2 * $strap_gap)}]
set top_offset_y [expr {fmod($first_y - $strap_gap / 2.0 - $core_lly + 100.0, 2 * $strap_gap)}]

# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------
# The horizontal channels get no straps of their own, only the M7 straps
# that cross them. Temporary obstructions on M5 and M6 hold the core grid
# out of them. pdn_finish.tcl removes them once the flow has built the grid.
set part_master [[$block findInst u_part0] getMaster]
set part_width  [$part_master getWidth]
set part_height [$part_master getHeight]
set channel_lly [expr {[$core yMin] + $part_height}]
set channel_ury [expr {[$core yMax] - $part_height}]
set keepouts {}
foreach layer_name {M5 M6} {
  set layer [$tech findLayer $layer_name]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [$die xMin] $channel_lly [expr {[$core xMin] + $part_width}] $channel_ury]
  lappend keepouts [odb::dbObstruction_create $block $layer \
    [expr {[$core xMax] - $part_width}] $channel_lly [$die xMax] $channel_ury]
}

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M5 strap pairs every 2.7 um and M7 straps every 2.7 um, alternating nets.
# With both at twice the pitch the drop at 1.25 x full load was 2.30% (VDD)
# and 2.37% (VSS) against the top's 2.25%, and 1.91% and 1.95% with these,
# on the routed database of run T8.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $top_width -spacing [expr {$strap_gap - $top_width}] \
  -pitch [expr {2 * $strap_gap}] -offset $top_offset_y -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $top_width -spacing [expr {$strap_gap - $top_width}] \
  -pitch [expr {2 * $strap_gap}] -offset $top_offset_x -starts_with POWER -extend_to_boundary

# Vias above M6 get a wider cut pitch, since the default arrays break the
# cut spacing rules of V6 and V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each partition brings its own grid with supply pins on M6. The top's M7
# straps cross it and drop onto those pins.
define_pdn_grid -name partition -macro -cells umq_part -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# ----------------------------------------------------------------------------
# Descriptor SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins are M4 bars. M5 straps of the core grid pass over
# the macro and meet them.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid sram -layers {M4 M5}
