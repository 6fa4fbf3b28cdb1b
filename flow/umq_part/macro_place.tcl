# ============================================================================
# macro_place.tcl : SRAM row along the north edge of umq_part
# ============================================================================
# West to east. Pairs face each other across a pin channel: bank 0 key and
# bucket links, the two arrival-link SRAMs of the alternating walk, bank 1
# bucket links and key. The bucket heads face the port side. The third
# column is the pin channel east of the macro, sized in the specification's
# floorplan section from the nets it carries.
set row {
  u_key_sram0     MY  12.0
  u_bucket_sram0  R0  0
  u_arrival_sram0 MY  10.0
  u_arrival_sram1 R0  0
  u_bucket_sram1  MY  12.0
  u_key_sram1     R0  0
  u_head_sram     MY  6.0
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# SRAMs by master, named by their wrapper
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    dict set srams [lindex [split [$inst getName] .] 0] $inst
  }
}
if {[dict size $srams] != [llength $row] / 3} {
  utl::error FLW 121 "expected [expr {[llength $row] / 3}] SRAMs, found [dict keys $srams]"
}

# Pins sit on M4 tracks (pitch 48 nm) when the origin is on that pitch.
set pitch 0.048
set x [expr {double([$core xMin]) / $dbu}]
set top [expr {double([$core yMax]) / $dbu}]

foreach {wrapper orientation channel} $row {
  set inst [dict get $srams $wrapper]
  set master [$inst getMaster]
  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x_grid [expr {ceil($x / $pitch - 1e-6) * $pitch}]
  set y_grid [expr {floor(($top - $height) / $pitch + 1e-6) * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x_grid $y_grid] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x_grid + $width + $channel}]
}

# ----------------------------------------------------------------------------
# Pin channel blockages
# ----------------------------------------------------------------------------
# Cells in a channel take the tracks of the SRAM nets that run through it
# and are clocked from leaf buffers around the row, so every channel is
# kept free of cells down to the bottom of the row. The halo already has
# no rows. The channel rows are cut as well, so that no well tap or end cap
# is put inside a blockage.
set halo 2.0
set placed {}
foreach {wrapper orientation channel} $row {
  lappend placed [dict get $srams $wrapper] $channel
}
foreach {inst channel} $placed {next -} [lrange $placed 2 end] {
  if {$channel == 0} {
    continue
  }
  set box [$inst getBBox]
  set x_low [expr {double([$box xMax]) / $dbu + $halo}]
  if {$next ne ""} {
    set x_high [expr {double([[$next getBBox] xMin]) / $dbu - $halo}]
  } else {
    set x_high [expr {double([$box xMax]) / $dbu + $channel}]
  }
  set y_low [expr {double([$box yMin]) / $dbu}]
  odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
    [expr {round($x_high * $dbu)}] [$core yMax]
  utl::info FLW 122 [format "pin channel east of %s blocked from x %.3f to %.3f um" \
    [$inst getName] $x_low $x_high]
}

# Channel rows
set cut 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    lassign [$row getOrigin] origin_x origin_y
    set spacing [$row getSpacing]
    set sites   [$row getSiteCount]
    set west    [expr {max(0, ([$box xMin] - $origin_x) / $spacing)}]
    set east    [expr {min($sites, ([$box xMax] - $origin_x + $spacing - 1) / $spacing)}]
    set name    [$row getName]
    set site    [$row getSite]
    set orient  [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orient $direction $west $spacing
    }
    if {$east < $sites} {
      odb::dbRow_create $block ${name}_east $site [expr {$origin_x + $east * $spacing}] $origin_y \
        $orient $direction [expr {$sites - $east}] $spacing
    }
    incr cut
  }
}
utl::info FLW 124 "$cut rows cut at the pin channels"
