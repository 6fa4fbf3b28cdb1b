# ============================================================================
# eco_round.tcl : buffer and clock repairs on the routed top
# ============================================================================
# Third step of the repair stage, after the threshold swaps. It reads the
# swapped database with the parasitics that eco.tcl extracted, makes the
# repairs below, legalizes only the cells it added, and routes only the nets
# it changed. Slews and arrivals are read at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(UMQ_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc report_state {label} {
  puts [format "eco round %s: setup %.1f ps, hold %.1f ps, slew violations %d" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
report_state before

# Nets whose wires are rebuilt at the end
set touched [dict create]
proc touch {name} {
  dict set ::touched $name 1
}

# The database escapes the brackets of flattened names, which STA does not.
proc pin_name {iterm} {
  return [string map {\\ {}} [$iterm getName /]]
}

# Centre of a pin, which on a partition lies far from the instance origin
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# insert_buffer appends a number to the names it is given, so the new
# buffer is found from what it returns. Its nets are routed again.
proc add_buffer {args} {
  set inst [$::block findInst [get_full_name [insert_buffer {*}$args]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [[$iterm getNet] getName]
    }
  }
  return $inst
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

# Cells of the routed database, which stay where they are
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Input ports far from their loads
# ----------------------------------------------------------------------------
# The port's driving cell (BUFx2) cannot drive the 100 um or more from a
# west or south pin to the input buffer beside the logic, which reached
# 388 ps of slew in run S8. A buffer beside the pin drives that wire.
set port_reach   80.0
set port_buffers 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach 0.0
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    set reach [expr {max($reach, [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
  }
  if {$reach <= $port_reach} continue

  # Just inside the core, level with the pin
  set x [expr {min(max($pin_x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
  set name [$net getName]
  add_buffer -net [get_nets $name] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer_ -net_name port_net_
  incr port_buffers
}
puts "eco round: $port_buffers input ports buffered beside their pins"

# ----------------------------------------------------------------------------
# Signal nets over the slew limit
# ----------------------------------------------------------------------------
# A net of many loads can be routed as a long comb on the lower layers, so
# its far loads see several times the slew that placement estimated (net3858
# of run T9: 128 loads, 384 ps). Its loads are split into groups of at most
# 24 by position, each behind a buffer at the group's centre.
set slew_limit [expr {0.8 * [sta::max_slew_check_limit]}]
set group_size 24

proc split_loads {loads} {
  if {[llength $loads] <= $::group_size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
      [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

set split_nets {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit} continue
  set net [get_nets -of_objects $pin]
  if {[dict exists $touched [get_full_name $net]]} continue
  if {[lsearch -exact $split_nets [get_full_name $net]] < 0} {
    lappend split_nets [get_full_name $net]
  }
}

set split_buffers 0
foreach name $split_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    lappend loads [list [pin_name $iterm] [microns $x] [microns $y]]
  }
  # A long net of few loads takes one repeater halfway to its loads.
  set groups [split_loads $loads]
  set halfway [expr {[llength $groups] == 1}]
  set driver [$net getFirstOutput]
  if {$halfway && $driver eq "NULL"} continue
  foreach group $groups {
    set pins [lmap load $group { lindex $load 0 }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    if {$halfway} {
      lassign [pin_xy $driver] driver_x driver_y
      set x [expr {($x + [microns $driver_x]) / 2}]
      set y [expr {($y + [microns $driver_y]) / 2}]
    }
    add_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name split_buffer_ -net_name split_net_
    incr split_buffers
  }
  touch $name
}
puts "eco round: [llength $split_nets] nets over $slew_limit ps of slew, $split_buffers buffers"

# ----------------------------------------------------------------------------
# Clock nets over the clock slew limit
# ----------------------------------------------------------------------------
# The clock slew limit is 60 ps at the typical corner. A leaf net whose
# sinks spread over 40 um can exceed it at the far end. The sinks beyond
# 20 um of the driver go behind a clock buffer at their centre.
set clock_slew 55.0
set clock_nets {}
set sinks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DLL*"] -filter "name == CLK"]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $clock_slew} continue
  set name [get_full_name [get_nets -of_objects $pin]]
  if {[lsearch -exact $clock_nets $name] < 0} {
    lappend clock_nets $name
  }
}

set clock_buffers 0
foreach name $clock_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [pin_xy $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 20.0} {
      lappend far [list [pin_name $iterm] [microns $x] [microns $y]]
    }
  }
  if {[llength $far] == 0} continue
  set pins [lmap load $far { lindex $load 0 }]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
  set buffer [add_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name clock_split_buffer_ -net_name clock_split_net_]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts "eco round: $name, [llength $far] of its sinks behind [$buffer getName]"
  incr clock_buffers
}

# ----------------------------------------------------------------------------
# Lockup latches on late branches
# ----------------------------------------------------------------------------
# A lockup latch opens on the falling edge. Through the delay buffers of the
# top's own root branch the falling edge runs up to 75 ps behind the rising
# one, so latches there opened up to 72 ps after the latest flop (run T9,
# flat skew 152.6 ps). Each latch whose falling edge arrives late takes the
# nearest net of the top's tree whose falling edge arrives early. An earlier
# latch clock also adds to the latch's hold margin against the flop before
# it in the chain. Arrivals are midway between early and late at the slow
# corner, as the flat skew check takes them, and the limits follow the
# tree that this database holds: a latch must open within the skew limit
# of the earliest sink, less a margin for the wire to its new net. Limits
# fixed from run T9's tree found 16 early nets on run R2's, which arrives
# 24 ps later.
source [file join [file dirname [info script]] clock_report.tcl]
set skew_limit   100.0
set latch_margin 10.0
lassign [umq_clock_spans slow] top_least top_latest part_least part_latest
set earliest     [expr {min($top_least, $part_least)}]
set latest       [expr {max($top_latest, $part_latest)}]
set latch_latest [expr {$earliest + $skew_limit - $latch_margin}]
set latch_window [list [expr {max($latch_latest - 55.0, $latest - $skew_limit + $latch_margin)}] \
                       [expr {$latch_latest - $latch_margin}]]
puts [format "eco round: sinks from %.1f to %.1f ps, latches open by %.1f ps, early nets %.1f to %.1f ps" \
  $earliest $latest $latch_latest {*}$latch_window]

proc fall_latency {pin} {
  return [umq_pin_arrival $pin slow fall]
}

# Only leaf nets, which drive registers alone, take latches, and at most a
# few each. In run T10 twenty latches on one trunk net of the register tree
# took it to 65 fF and made the leaves below it 30 ps late. The balancing
# loads that clock tree synthesis adds to a leaf drive nothing and do not
# make it a trunk. Run T11 counted them as tree cells, so most leaves near
# the partition ports were passed over.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set latches_per_net 3
set early_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} continue
  set load ""
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(SDFH|DLL)} [[[$iterm getInst] getMaster] getName]]} {
      if {[drives_nothing [$iterm getInst]]} continue
      set leaf 0
      break
    }
    lappend points [pin_xy $iterm]
    if {$load eq ""} {
      set load [get_pins [pin_name $iterm]]
    }
  }
  if {!$leaf || $load eq ""} continue
  set latency [fall_latency $load]
  if {$latency < [lindex $latch_window 0] || $latency > [lindex $latch_window 1]} continue
  dict set early_nets [$net getName] $points
}
puts "eco round: [dict size $early_nets] clock nets with the falling edge in $latch_window ps"

# A pin's own uncertainty replaces that of its clock.
set hold_uncertainty 8.0
set wire_hold_per_um 0.6

# Latencies are read before the first latch moves, because the arrival
# search gives nothing on a graph that a move has left untimed.
set late_latches {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*"] -filter "name == CLK"] {
  set latency [fall_latency $pin]
  if {$latency eq ""} {
    utl::error FLW 48 "No falling clock edge reaches [get_full_name $pin]."
  }
  if {$latency > $latch_latest} {
    lappend late_latches [list $pin $latency]
  }
}

set latch_reach 30.0
set moved 0
set taken [dict create]
foreach late $late_latches {
  lassign $late pin before
  set latch [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$latch getLocation] latch_x latch_y
  set best ""
  set best_distance 1e12
  dict for {name points} $early_nets {
    if {[dict exists $taken $name] && [dict get $taken $name] >= $latches_per_net} continue
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $latch_x) + abs([lindex $point 1] - $latch_y)}]
      if {$distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
  }
  # A latch moved 36.9 um in run R2 saw 62.3 ps of clock slew at TT.
  if {$best eq "" || [microns $best_distance] > $latch_reach} {
    puts "eco round: no early leaf net within $latch_reach um of [$latch getName]"
    continue
  }
  set clock [$latch findITerm CLK]
  touch [[$clock getNet] getName]
  $clock disconnect
  $clock connect [$block findNet $best]
  touch $best
  dict incr taken $best

  # The parasitics of the old routes have no wire to the moved latch, so
  # its clock arrives later than this session sees. In run T11 the wire
  # made a latch 17.6 ps later at FF 29 um away, and hold missed by 5.0
  # ps. The hold repair below gets that much more margin at the latch.
  set allowance [expr {max(4.0, $wire_hold_per_um * [microns $best_distance])}]
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $allowance}] $pin
  puts [format "eco round: %s from %.1f ps to %s, %.1f um away" [$latch getName] \
    $before $best [microns $best_distance]]
  incr moved
}
puts "eco round: $moved of [llength $late_latches] late lockup latches moved to early clock nets"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Sign-off read hold 3.5 ps below this session on run T9, and the routes
# of the changed clock nets cost up to 10 ps more in run T10, which the
# estimate before routing does not see. New nets have no wire here either,
# and in run R2 setup fell from +35.7 ps here to -14.6 ps once routed, on
# a path through two hold buffers, so hold buffers keep 25 ps of setup.
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin -setup_margin 25 -verbose
report_state "after repairs, before routing"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell that was placed before stays where it is.
set fixed {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  } else {
    lappend added $inst
  }
}
puts "eco round: [llength $added] cells added"
# The cells beside the west and south pins crowd a few rows of the channel,
# and the default search of 27 um left 26 hold buffers unplaced there.
detailed_placement -max_displacement {80 40} \
  -report_file_name $::env(REPORTS_DIR)/5_6_eco_round_placement.json
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the cells that moved into place
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch [$net getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco round: [dict size $touched] nets to route again"
# Access points of the cells beside the new ones
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_round_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The router can still stop on an untouched net whose pin has lost its
# access point (DRT-1231). That net is routed again from scratch.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round: detailed route stopped at $pin, whose nets are routed again"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
