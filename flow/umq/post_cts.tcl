# ============================================================================
# post_cts.tcl : root buffer, top against partitions, repair on the tree
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Root buffer at the clock pin
# ----------------------------------------------------------------------------
# The tree starts at the die centre, so the port's weak driver would carry
# the clock 120 um up the middle column. A strong buffer beside the pin
# drives that trunk instead. It goes in after the tree, because the tree
# builder skips a clock net that already holds a buffer (CTS-0105).
set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 / double($dbu)}]
set root_y [expr {[$pin_box yMax] / double($dbu) + 3.0}]
insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx24_ASAP7_75t_L \
  -location [list $root_x $root_y] -buffer_name clk_root_buffer -net_name clk_root
detailed_placement

# ----------------------------------------------------------------------------
# Partition branches
# ----------------------------------------------------------------------------
# Each partition's clk pin is a single sink behind its root gate, and the
# tree builder still puts two buffers in a row beside the pin. The one next
# to the pin is taken out, which saves 25 ps of insertion at the slow
# corner, and the first still holds the pin's slew to about 25 ps.
set_propagated_clock [all_clocks]
set removed {}
foreach cell [get_cells -filter "ref_name == umq_part" *] {
  set pin    [get_pins [get_full_name $cell]/clk]
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set above  [get_pins -of_objects $driver -filter "direction == input"]
  set feeder [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $above] -filter "direction == output"]]
  set loads  [get_pins -of_objects [get_nets -of_objects $above] -filter "direction == input"]
  if {[string match BUF* [get_property $driver ref_name]] && [string match BUF* [get_property $feeder ref_name]] \
      && [llength $loads] == 1} {
    lappend removed [get_full_name $driver]
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
utl::info FLW 44 "Partition branches: removed [llength $removed] buffers"

# ----------------------------------------------------------------------------
# Top registers against the partitions'
# ----------------------------------------------------------------------------
# The tree builder lines the top's registers up with the partitions' latest
# registers (the greatest clock tree path of the view), so the top runs late
# by about half of a partition's own skew. The skew through the hierarchy
# is set by the extremes, so the middle of the top's flop span is brought
# to the middle of the partitions' span, whose late end is a lockup latch
# on the falling edge. Run R2 aligned the top's mean, 11 ps after the
# middle of a 74 ps spread, and its flat skew came to 108 ps between a top
# flop and a partition latch alone. The offset is measured in delay
# buffers, averaged over both corners. Delay buffers that the builder put
# ahead of the top's root gate, and as many ahead of the ungated registers,
# are taken out, so that both parts of the top move together. Whatever the
# gate's chain cannot give is added ahead of each partition's clk pin.
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_report.tcl]

# Single-fanout delay buffers in one run straight above a clock pin
proc umq_delay_chain {pin} {
  set chain {}
  while 1 {
    set net    [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set inst [get_cells -of_objects $driver]
    if {![string match BUF* [get_property $inst ref_name]]} {
      break
    }
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[string match delaybuf_* [get_full_name $inst]] && [llength $loads] == 1} {
      lappend chain [get_full_name $inst]
    } elseif {[llength $chain]} {
      break
    }
    set pin [get_pins -of_objects $inst -filter "direction == input"]
  }
  return $chain
}

set gate_pin      [get_pins u_root_gate_top.u_icg/CLK]
set ungated_pin   [lindex [get_pins -of_objects [get_cells u_gate_control.*] -filter "name == CLK"] 0]
set gate_chain    [umq_delay_chain $gate_pin]
set ungated_chain [umq_delay_chain $ungated_pin]
set delay_master  BUFx24_ASAP7_75t_L

# One delay buffer of the master above, driving another, is about 25 ps at
# the slow corner and 15 ps at the fast one.
set steps 0.0
foreach {corner step} {slow 25.0 fast 15.0} {
  lassign [umq_clock_spans $corner] top_least top_latest part_least part_latest
  set offset [expr {($top_least + $top_latest - $part_least - $part_latest) / 2.0}]
  set steps [expr {$steps + $offset / $step / 2.0}]
  utl::info FLW 41 [format "Top flops %.1f to %.1f ps, partitions %.1f to %.1f ps at %s, offset %.1f ps" \
    $top_least $top_latest $part_least $part_latest $corner $offset]
}
set count [expr {int(round($steps))}]

set shift [expr {max(0, min($count, [llength $gate_chain], [llength $ungated_chain]))}]
if {$shift > 0} {
  set removed [concat [lrange $gate_chain 0 [expr {$shift - 1}]] [lrange $ungated_chain 0 [expr {$shift - 1}]]]
  remove_buffers {*}$removed
  utl::info FLW 42 "Top branches: removed $shift delay buffers from each, $removed"
}

set extra [expr {$count - $shift}]
if {$extra > 0} {
  foreach cell [get_cells -filter "ref_name == umq_part" *] {
    set name   [get_full_name $cell]
    set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    for {set index 0} {$index < $extra} {incr index} {
      insert_buffer -buffer_cell $delay_master -load_pins [list $name/clk] \
        -location [list [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock
    }
  }
  utl::info FLW 43 "Partition branches: added $extra delay buffers to each"
} elseif {$extra < 0} {
  utl::warn FLW 46 "Top registers run early by [expr {-$extra}] delay buffers"
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which the
# SDC can find only on the built tree, so it is read again here. The flow
# has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(UMQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
umq_clock_report "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
umq_clock_report "after repair"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_tns
