# ============================================================================
# eco_hold.tcl : hold misses of a repaired level, on extracted parasitics
# ============================================================================
# The level's repair round times its changes before routing, with no wire
# on the outputs of its new buffers. This step extracts the routed result,
# repairs setup by threshold swaps and then by taking hold buffers out,
# finds every endpoint still short of the hold margin, and writes all of it
# to 5_6_eco_hold.tcl. The changes are made by eco_hold_apply.tcl in a
# session of its own, because extraction drops the router's min-area
# patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
if {[info exists ::env(UMQ_SDC_FILE)]} {
  source $::env(UMQ_SDC_FILE)
} else {
  source $::env(UMQ_FLOW_SDC)
}
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco_hold.spef
}

# The top's inputs against the flat port reference, now on extracted wires
if {[info exists ::umq_port_reference]} {
  umq_inputs_to_flat_reference $::umq_port_reference
}

puts [format "eco hold before: setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay max -group_path_count 5 > $::env(REPORTS_DIR)/5_6_eco_hold.rpt
report_checks -path_delay min -group_path_count 5 >> $::env(REPORTS_DIR)/5_6_eco_hold.rpt

set block [ord::get_db_block]
set db    [ord::get_db]
set repairs {}

# ----------------------------------------------------------------------------
# Setup repairs
# ----------------------------------------------------------------------------
# The round times its hold buffers before their wires exist. In run R2 it
# estimated setup at +35.7 ps, and once routed two of its hold buffers on
# the post_valid wire, one of them driving 9 fF, left setup at -14.6 ps.
# Failing paths first take SLVT twins in place, which changes no wire.
# A hold buffer on a path that still fails is taken out when every path
# through it keeps 5 ps of hold without the buffer's own delay. Taking
# one out means routing the whole block again (2 h 48 min on the top in
# run T22), so it comes second.
set setup_margin 5.0
set removal_margin 5.0
set removed [dict create]

# Delay of a buffer at the slow corner, the larger of its two edges
proc own_delay {name} {
  set delay 0.0
  foreach edge {rise fall} {
    set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_max_$edge] - \
                                 [get_property [get_pins $name/A] arrival_max_$edge])}]
  }
  return $delay
}

# Slack and cells of each failing path, the cells by name with their
# database instances. The path objects are read out first, because a hold
# query between them updates the timing they point into. The database
# escapes the brackets of flattened names, so instances come through the
# timer.
proc failing_paths {margin} {
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                 -slack_max $margin -sort_by_slack] {
    set cells [dict create]
    foreach pin [[$end path] pins] {
      foreach cell [get_cells -quiet -of_objects $pin] {
        dict set cells [get_full_name $cell] [sta::sta_to_db_inst $cell]
      }
    }
    lappend paths [list [get_property $end slack] [get_full_name [$end pin]] $cells]
  }
  return $paths
}

# A buffer taken out is still in the timing, and only three quarters of
# its own delay is counted as given back, because its driver then drives
# its wire and loads: in run R4 a 37.1 ps buffer gave back about 29 ps
# once routed, and the path that had been estimated at +4.1 ps ended at
# -3.8 ps.
set credit_share 0.75

proc credit {cells} {
  set credit 0.0
  foreach name [dict keys $cells] {
    if {[dict exists $::removed $name]} {
      set credit [expr {$credit + $::credit_share * [dict get $::removed $name]}]
    }
  }
  return $credit
}

# Threshold swaps on every path short of the margin. Hold buffers and
# clock gates keep their threshold.
proc swap_failing {} {
  global setup_margin removed db repairs
  set swapped 0
  for {set round 1} {$round <= 10} {incr round} {
    set changed 0
    foreach path [failing_paths $setup_margin] {
      lassign $path slack endpoint cells
      if {$slack + [credit $cells] >= $setup_margin} continue
      dict for {name inst} $cells {
        if {[dict exists $removed $name] || [regexp {^hold(\d+|_eco_buffer_\d+)$} $name]} continue
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} continue
        if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $master -> stem]} continue
        set twin [$db findMaster ${stem}SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        lappend repairs [list swap [$inst getName] ${stem}SL]
        incr changed
      }
    }
    incr swapped $changed
    if {$changed == 0} break
  }
  return $swapped
}

set swapped [swap_failing]

# The buffers of one path come out largest first. Each must leave the hold
# margin after the delay of every buffer of the path that is already out,
# since those are in series with it.
foreach path [failing_paths $setup_margin] {
  set cells [lindex $path 2]
  set given_back 0.0
  set candidates {}
  foreach name [dict keys $cells] {
    if {![regexp {^hold(\d+|_eco_buffer_\d+)$} $name]} continue
    if {[dict exists $removed $name]} {
      set given_back [expr {$given_back + [dict get $removed $name]}]
    } elseif {[lsearch -exact -index 0 $candidates $name] < 0} {
      lappend candidates [list $name [own_delay $name]]
    }
  }
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name own
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold - $own - $given_back < $removal_margin} {
      puts [format "eco hold: %s stays, hold %.1f ps through it, %.1f ps of its own, %.1f ps given back" \
        $name $hold $own $given_back]
      continue
    }
    puts [format "eco hold: %s comes out, hold %.1f ps through it, %.1f ps of its own, %.1f ps given back" \
      $name $hold $own $given_back]
    dict set removed $name $own
    set given_back [expr {$given_back + $own}]
    lappend repairs [list remove_buffer $name]
  }
}

# Paths through a buffer taken out count its delay as given back.
if {[dict size $removed]} {
  incr swapped [swap_failing]
}

# Setup as estimated once the buffers are out. The timer's worst slack
# still holds their delay, so it stands only for paths without a removed
# buffer, and those below the margin are all listed here.
set passing [find_timing_paths -path_delay max -group_path_count 1 -slack_min $setup_margin -sort_by_slack]
set estimate [expr {[llength $passing] ? [get_property [lindex $passing 0] slack] : "inf"}]
foreach path [failing_paths $setup_margin] {
  lassign $path slack endpoint cells
  set credit [credit $cells]
  set estimate [expr {min($estimate, $slack + $credit)}]
  if {$slack + $credit < $setup_margin} {
    puts [format "eco hold: %s stays short at %.1f ps, %.1f ps of it given back" \
      $endpoint [expr {$slack + $credit}] $credit]
  }
}
puts [format "eco hold: %d hold buffers come out, %d cells to SLVT, setup %.1f ps estimated, hold %.1f ps" \
  [dict size $removed] $swapped $estimate [sta::worst_slack -min]]

# ----------------------------------------------------------------------------
# Delay buffers for each short endpoint
# ----------------------------------------------------------------------------
# A BUFx2 adds at least 8 ps at FF with one load beside it, and about 25
# ps at SS, which the endpoint's setup slack must keep room for.
set buffer_delay  8.0
set buffer_setup  25.0

# The margin covers what can change between this timing and the
# sign-off's. With no buffer added or taken out no wire changes, and on
# run P14's partition the sign-off then found setup +8.0 ps and hold
# +10.8 ps, as this step had (run S21). A step that routes the block
# again changes every wire, so it keeps 5 ps.
set unrouted_margin 2.0
set rerouted_margin 5.0
set short [find_timing_paths -path_delay min -group_path_count 1 -slack_max $unrouted_margin]
if {[dict size $removed] || [llength $short]} {
  set hold_margin $rerouted_margin
} else {
  set hold_margin $unrouted_margin
}
puts [format "eco hold: hold margin %.1f ps" $hold_margin]

foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
               -slack_max $hold_margin -sort_by_slack] {
  set pin [$end pin]
  set name [get_full_name $pin]
  if {[get_cells -quiet -of_objects $pin] eq ""} {
    puts "eco hold: port $name is short of the margin and is left"
    continue
  }
  set slack [get_property $pin slack_min]
  set count [expr {int(ceil(($hold_margin - $slack) / $buffer_delay))}]
  set setup [get_property $pin slack_max]
  if {$setup ne "" && $setup < $count * $buffer_setup} {
    puts [format "eco hold: %s at %.1f ps has %.1f ps of setup slack, too little for %d buffers" \
      $name $slack $setup $count]
    continue
  }
  puts [format "eco hold: %s at %.1f ps takes %d buffers" $name $slack $count]
  lappend repairs [list hold_buffers $name $count]
}

set file [open $::env(RESULTS_DIR)/5_6_eco_hold.tcl w]
foreach repair $repairs {
  puts $file $repair
}
close $file
puts "eco hold: [llength $repairs] repairs"
