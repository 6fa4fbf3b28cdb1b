# ============================================================================
# gate_balance.tcl : gated clock branches moved into the ungated span
# ============================================================================
# The tree builder balances each clock gate's branch against the others
# coarsely. In run P9 the branches under the gates ended from 257.0 to
# 318.7 ps at this stage, while the registers that hang on the clock port
# without a gate span 283.0 to 305.6 ps and cannot move. Each branch that
# ends outside that span, widened by 5 ps each side, has its gate's clock
# pin moved to the pin of the ungated tree, within 25 um, whose arrival
# brings the branch nearest the middle. A branch with no such pin that is
# early gets a buffer ahead of its gate. Arrivals are midway between early
# and late at the slow corner, as sign-off takes them, with the placement
# estimate of the tree's wires.
if {[namespace exists ::clock_arrival] == 0} {
  source /opt/signoff/sdc.tcl
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc pin_name {iterm} {
  return [string map {\\ {}} [$iterm getName /]]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc rise_latency {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk slow]} {
    return {}
  }
  return [expr {[dict get $times clk slow] * 1e12}]
}

# Register latencies by the clock gate above them, in ps
proc gate_groups {block} {
  set groups [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set net [$block findNet [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]]
    set gate ""
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate [$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict lappend groups $gate [expr {[dict get $corners slow] * 1e12}]
  }
  return $groups
}

proc span_of {groups} {
  set times [lsort -real [concat {*}[dict values $groups]]]
  return [list [lindex $times 0] [lindex $times end]]
}

estimate_parasitics -placement
set groups [gate_groups $block]
lassign [span_of $groups] least greatest
utl::info FLW 140 [format "Clock gates: registers from %.1f to %.1f ps before balancing" $least $greatest]

# Window of the ungated registers
set ungated_times [lsort -real [dict get $groups ""]]
set window_low  [expr {[lindex $ungated_times 0] - 5.0}]
set window_high [expr {[lindex $ungated_times end] + 5.0}]
set window_mid  [expr {($window_low + $window_high) / 2.0}]

# Pins of the ungated tree, from the clock port down to the gates
set nets [list [[$block findBTerm clk] getNet]]
set taps {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set latency [rise_latency [get_pins [pin_name $iterm]]]
    if {$latency ne ""} {
      lappend taps [list [$net getName] $latency {*}[pin_xy $iterm]]
    }
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Moves
# A tree net takes at most two gate clock pins, so that its own arrival
# moves little. Moves are chosen on the arrivals before any move.
set tap_reach    25.0
set taps_per_net 2
set delay_master BUFx2_ASAP7_75t_R
set taken  [dict create]
set moved  0
set delays 0
set gate_now [dict create]
dict for {gate times} $groups {
  if {$gate eq ""} continue
  dict set gate_now $gate [rise_latency [get_pins [pin_name [[$block findInst $gate] findITerm CLK]]]]
}
dict for {gate times} $groups {
  if {$gate eq ""} continue
  set times [lsort -real $times]
  set low  [lindex $times 0]
  set high [lindex $times end]
  if {$low >= $window_low && $high <= $window_high} continue
  if {$high - $low > $window_high - $window_low} continue

  set shift [expr {$window_mid - ($low + $high) / 2.0}]
  set clock [[$block findInst $gate] findITerm CLK]
  set now [dict get $gate_now $gate]
  lassign [pin_xy $clock] gate_x gate_y
  set best ""
  set best_score 1e12
  foreach tap $taps {
    lassign $tap name latency x y
    if {$name eq [[$clock getNet] getName]} continue
    if {[dict exists $taken $name] && [dict get $taken $name] >= $taps_per_net} continue
    set distance [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
    if {$distance > $tap_reach} continue
    if {$low + $latency - $now < $window_low || $high + $latency - $now > $window_high} continue
    set score [expr {abs($latency - $now - $shift) + 0.2 * $distance}]
    if {$score < $best_score} {
      set best $tap
      set best_score $score
    }
  }

  if {$best ne ""} {
    lassign $best name latency
    dict incr taken $name
    $clock disconnect
    $clock connect [$block findNet $name]
    utl::info FLW 141 [format "Clock gates: %s from %.1f-%.1f ps, clock pin %.1f to %.1f ps on %s" \
      $gate $low $high $now $latency $name]
    incr moved
  } elseif {$shift > 0} {
    # A moved clock pin leaves the placement parasitics stale, and
    # insert_buffer then stops with EST-0104
    estimate_parasitics -placement
    set buffer [insert_buffer -load_pins [get_pins [pin_name $clock]] -buffer_cell $delay_master \
      -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]] \
      -buffer_name gate_delay_ -net_name gate_delay_net_]
    [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
    utl::info FLW 142 [format "Clock gates: %s from %.1f-%.1f ps, buffer ahead of its clock pin" $gate $low $high]
    incr delays
  } else {
    utl::warn FLW 143 [format "Clock gates: %s from %.1f-%.1f ps, no tree pin within %.0f um" \
      $gate $low $high $tap_reach]
  }
}

estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [span_of [gate_groups $block]] least greatest
utl::info FLW 144 [format "Clock gates: %d clock pins moved, %d buffers, registers from %.1f to %.1f ps" \
  $moved $delays $least $greatest]
