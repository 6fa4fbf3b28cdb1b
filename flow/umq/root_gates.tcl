# ============================================================================
# root_gates.tcl : root clock gates and their enable flops at the centre
# ============================================================================
global near_rows taken
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

# Rows near the centre, with the cells already in them
set near_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {abs([$box yMin] - $centre_y) < 20 * $dbu && [$box xMin] < $centre_x && [$box xMax] > $centre_x} {
    lappend near_rows $row
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {abs([$box yMin] - $centre_y) < 20 * $dbu} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free site of a row to a target x, searched outward
proc free_site {row target width} {
  global taken
  set box   [$row getBBox]
  set step  [[$row getSite] getWidth]
  set y     [$box yMin]
  set used  [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
  set first [expr {[$box xMin] + round(($target - [$box xMin]) / double($step)) * $step}]
  for {set k 0} {$k < 400} {incr k} {
    foreach x [list [expr {$first + $k * $step}] [expr {$first - $k * $step}]] {
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set clear 1
      foreach span $used {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $x
      }
    }
  }
  return {}
}

# Places an instance at the free site nearest a target, trying rows in
# order of distance from the target. A flop shared by several enables
# stays where the first gate put it.
proc place_near {inst target_x target_y} {
  global near_rows taken
  if {[$inst getPlacementStatus] eq "FIRM"} {
    return
  }
  set width [[$inst getMaster] getWidth]
  set rows  [lsort -command [list apply {{y a b} {
    expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}
  }} $target_y] $near_rows]
  foreach row $rows {
    set x [free_site $row $target_x $width]
    if {$x ne ""} {
      set y [[$row getBBox] yMin]
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict lappend taken $y [list $x [expr {$x + $width}]]
      return
    }
  }
  utl::error FLW 3 "No free site near the die centre for [$inst getName]."
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------
# The top's gate sits at the centre and each partition's gate on the side
# of its partition, all within 8 um of the centre. The flops that launch
# each enable go right beside their gate, because the gate's clock arrives
# early and leaves the enable path short of a full cycle.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

foreach {suffix offset_x offset_y} {_top 0 0  0 -6 3  1 6 3  2 -6 -3  3 6 -3} {
  set gate {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_root_gate${suffix}(\[./\]|\$)" [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
      set gate $inst
    }
  }
  if {$gate eq ""} {
    utl::error FLW 4 "Root gate u_root_gate$suffix not found."
  }
  set target_x [expr {$centre_x + round($offset_x * $dbu)}]
  set target_y [expr {$centre_y + round($offset_y * $dbu)}]
  place_near $gate $target_x $target_y

  # The flops go in name order. Database handles carry memory addresses,
  # and sorted by handle they came out in another order in another checkout
  # (runs T9 and R2, same RTL).
  set launchers {}
  set enable [get_pins [$gate getName]/ENA]
  foreach cell [get_fanin -to $enable -flat -only_cells -startpoints_only] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend launchers [list [get_full_name $cell] [sta::sta_to_db_inst $cell]]
    }
  }
  set launchers [lsort -unique -index 0 $launchers]
  foreach launcher $launchers {
    place_near [lindex $launcher 1] $target_x $target_y
  }
  utl::info FLW 33 "Root gate [$gate getName]: [llength $launchers] enable flops beside it"
}
