# ============================================================================
# eco_hold.tcl : hold misses of the repaired top, on extracted parasitics
# ============================================================================
# The buffer and clock round times its changes before routing, with no wire
# for a moved latch's new clock connection. This step extracts the routed
# result, finds every endpoint still short of the hold margin and writes
# the delay buffers each needs to 5_6_eco_hold.tcl. The buffers are put in
# by eco_hold_apply.tcl in a session of its own, because extraction drops
# the router's min-area patches from the database in memory.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(UMQ_FLOW_SDC)
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_6_eco_hold.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco_hold.spef
}

puts [format "eco hold before: setup %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/5_6_eco_hold.rpt

# ----------------------------------------------------------------------------
# Delay buffers for each short endpoint
# ----------------------------------------------------------------------------
# A BUFx2 adds at least 8 ps at FF with one load beside it, and about 25
# ps at SS, which the endpoint's setup slack must keep room for.
set hold_margin   5.0
set buffer_delay  8.0
set buffer_setup  25.0

set repairs {}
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
puts "eco hold: [llength $repairs] endpoints to repair"
