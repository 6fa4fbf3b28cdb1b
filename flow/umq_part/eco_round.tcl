# ============================================================================
# eco_round.tcl : slew repairs on the routed partition
# ============================================================================
# Third step of the repair stage, after the threshold swaps. It reads the
# swapped database with the parasitics that eco.tcl extracted, splits
# slow signal nets, brings slow clock leaves next to their sinks, repairs
# hold, legalizes only the cells it added or moved, and routes only the
# nets it changed. Slews are read at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(UMQ_SDC_FILE)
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
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched [$net getName] 1
  }
}

# The database escapes the brackets of flattened names, which STA does not.
proc pin_name {iterm} {
  return [string map {\\ {}} [$iterm getName /]]
}

proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

proc centre {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}] \
               [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]]
}

# Cells of the routed database, which stay where they are
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}
set moved {}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Signal nets near the slew limit
# ----------------------------------------------------------------------------
# A resizer buffer before the window's 74 key-compare gates was routed as
# a 25 um comb, and reached 318 ps at SS and 335 ps at FF in run S19,
# against 320 ps. Slews at FF run up to 5% above those at SS here, so nets
# above 85% of the limit at SS have their loads split into groups of at
# most 24 by position, each behind a buffer at the group's centre.
set slew_limit [expr {0.85 * [sta::max_slew_check_limit]}]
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
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[lsearch -exact $split_nets [$net getName]] < 0} {
    lappend split_nets [$net getName]
  }
}

set split_buffers 0
foreach name $split_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    lappend loads [list [pin_name $iterm] [microns $x] [microns $y]]
  }

  # A long net of few loads takes one repeater halfway to its loads.
  set groups [split_loads $loads]
  set halfway [expr {[llength $groups] == 1}]
  foreach group $groups {
    set pins [lmap load $group { lindex $load 0 }]
    lassign [centre [lmap load $group { lrange $load 1 2 }]] x y
    if {$halfway} {
      lassign [pin_xy $driver] driver_x driver_y
      set x [expr {($x + [microns $driver_x]) / 2}]
      set y [expr {($y + [microns $driver_y]) / 2}]
    }
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name split_buffer_ -net_name split_net_]
    foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
      touch [$iterm getNet]
    }
    incr split_buffers
  }
  touch $net
  puts "eco round: $name, [llength $loads] loads in [llength $groups] groups"
}
puts "eco round: [llength $split_nets] nets over $slew_limit ps of slew, $split_buffers buffers"

# ----------------------------------------------------------------------------
# Clock leaves far from their sinks
# ----------------------------------------------------------------------------
# The clock pin limit is 60 ps at TT, and slews at SS are higher than at
# TT, so every register and clock-gate pin over 60 ps at SS is repaired.
# In run S19 a leaf buffer of gate _44136_ sat 50 um from all seven of its
# flops (69.6 ps at TT). The slow pins and every sink within 10 um of
# their centre get a driver at that centre, fed from the leaf driver's own
# input, so that they keep the same number of stages and about the same
# arrival. A driver left with only the tree's balance loads (clkload*)
# moves there with them instead of being copied.
set clock_slew  60.0
set group_reach 10.0
set clock_nets [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DLL* || ref_name =~ ICG*"] \
               -filter "name == CLK"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $clock_slew} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict lappend clock_nets [$net getName] [get_full_name $pin]
}

set clock_copies 0
dict for {name slow_pins} $clock_nets {
  set net [$block findNet $name]
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "eco round: $name is driven by [$driver getName], which has no buffer input, and is left"
    continue
  }

  set slow_points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [pin_name $iterm] in $slow_pins} {
      lappend slow_points [lmap value [pin_xy $iterm] { microns $value }]
    }
  }
  lassign [centre $slow_points] x y
  set group {}
  set others {}
  set balance {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [lmap value [pin_xy $iterm] { microns $value }] sink_x sink_y
    if {[pin_name $iterm] in $slow_pins || abs($sink_x - $x) + abs($sink_y - $y) <= $group_reach} {
      lappend group $iterm
    } elseif {[string match clkload* [[$iterm getInst] getName]]} {
      lappend balance [$iterm getInst]
    } else {
      lappend others $iterm
    }
  }

  set location [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  if {[llength $others] == 0} {
    foreach inst [concat [list $driver] $balance] {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend moved $inst
    }
    touch $net
    touch [$input getNet]
    puts [format "eco round: %s, %d slow sinks, driver %s moved to (%.1f, %.1f)" \
      $name [llength $slow_pins] [$driver getName] $x $y]
    continue
  }

  set copy [odb::dbInst_create $block [$driver getMaster] clock_copy_buffer_$clock_copies]
  set branch [odb::dbNet_create $block clock_copy_net_$clock_copies]
  $branch setSigType CLOCK
  [$copy findITerm A] connect [$input getNet]
  [$copy findITerm Y] connect $branch
  $copy setLocation {*}$location
  $copy setPlacementStatus PLACED
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $branch
  }
  touch $net
  touch $branch
  touch [$input getNet]
  puts [format "eco round: %s, %d slow sinks, %d of %d sinks on %s at (%.1f, %.1f)" \
    $name [llength $slow_pins] [llength $group] [expr {[llength $group] + [llength $others] + [llength $balance]}] \
    [$copy getName] $x $y]
  incr clock_copies
}
puts "eco round: [dict size $clock_nets] clock nets over $clock_slew ps at some sink, $clock_copies driver copies"

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Margins as in the top's round: new nets have no wire here, so hold
# buffers keep 25 ps of setup.
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin -setup_margin 25 -verbose
report_state "after repairs, before routing"

# ----------------------------------------------------------------------------
# Placement of the new and moved cells
# ----------------------------------------------------------------------------
set fixed {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [lsearch -exact $moved $inst] < 0} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  } else {
    lappend added $inst
  }
}
puts "eco round: [llength $added] cells added or moved"
detailed_placement -max_displacement {40 20} \
  -report_file_name $::env(REPORTS_DIR)/5_6_eco_round_placement.json
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach inst $added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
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

# A pin beside a new cell can lose its access point (DRT-1231), and its
# nets are then routed again from scratch.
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
