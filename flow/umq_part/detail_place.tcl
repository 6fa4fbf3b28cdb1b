# ============================================================================
# detail_place.tcl : cells over the SRAM row moved below it
# ============================================================================
# Global placement leaves a few cells of the SRAM pin nets (wrapper clock
# gates, chip enable logic, repair buffers) over a macro near its pin
# edge, where the channel blockages leave no site within the legalizer's
# reach. Each is moved to the mouth of the nearest pin channel first.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The SRAMs with their 2 um halo, which has no rows, and the channels
set halo [expr {round(2.0 * $dbu)}]
set obstacles {}
set row_bottom ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {$row_bottom eq "" || [$box yMin] < $row_bottom} {
    set row_bottom [$box yMin]
  }
}
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channels [list [$box xMin] [$box xMax]]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set mouth_y [expr {$row_bottom - $halo - round(1.0 * $dbu)}]

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inside 0
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      set inside 1
      break
    }
  }
  if {!$inside} continue

  # Nearest channel in x
  set best_x $x
  set best_distance -1
  foreach channel $channels {
    lassign $channel x0 x1
    set clamped [expr {min(max($x, $x0), $x1)}]
    set distance [expr {abs($clamped - $x)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best_x $clamped
    }
  }
  $inst setLocation [expr {$best_x - [$box getDX] / 2}] $mouth_y
  incr moved
}
utl::info FLW 123 "$moved cells moved from the SRAM row to the channel mouths"
