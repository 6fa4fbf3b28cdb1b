# ============================================================================
# eco_hold_apply.tcl : delay buffers chosen by eco_hold.tcl
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

set touched [dict create]
set added {}
proc touch_nets {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set ::touched [$net getName] 1
    }
  }
}

# Each buffer goes in just ahead of the pin, so a second one goes between
# the first and the pin. insert_buffer appends a number to the names it is
# given, so the new buffer is found from what it returns.
proc hold_buffers {name count} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    utl::error FLW 131 "hold repair names $name, which the design does not hold"
  }
  # The database escapes the brackets of flattened names, so the instance
  # is found through the timer and not by its name.
  set cell [get_cells -of_objects $pin]
  lassign [[sta::sta_to_db_inst $cell] getLocation] x y
  set dbu [$::block getDbUnitsPerMicron]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_buffer_ -net_name hold_eco_net_]
    set inst [$::block findInst [get_full_name $buffer]]
    lappend ::added $inst
    touch_nets $inst
  }
}

# A threshold twin has the same footprint and pins, so no wire changes.
proc swap {name master} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 132 "threshold swap names $name, which the design does not hold"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
}

# The buffer's two nets become one, which is routed again. The loads move
# pin by pin, because remove_buffers merges the two global routes, and on
# run T20's routed top that merge stopped on a pin without a segment
# (GRT-0703). The net of a port is the one that stays.
proc remove_buffer {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 133 "buffer removal names $name, which the design does not hold"
  }
  set input  [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input eq "NULL" || $output eq "NULL"} {
    utl::error FLW 134 "buffer $name to be removed is not connected on both sides"
  }
  set kept $input
  set gone $output
  if {[llength [$output getBTerms]] > 0} {
    if {[llength [$input getBTerms]] > 0} {
      utl::error FLW 135 "buffer $name joins two ports and stays"
    }
    set kept $output
    set gone $input
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      $iterm disconnect
    }
  }
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $kept
  }
  foreach bterm [$gone getBTerms] {
    $bterm disconnect
    $bterm connect $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $gone
  dict set ::touched [$kept getName] 1
}

set file [open $::env(RESULTS_DIR)/5_6_eco_hold.tcl]
set repairs [lsearch -all -inline -not -exact [split [read $file] "\n"] ""]
close $file

# Threshold swaps change no wire. The router takes the whole block again
# whenever it runs (a repair round on run P13's partition restarted from
# 23,372 violations), so it runs only when a buffer goes in or out.
set swaps [lsearch -all -inline -glob $repairs "swap *"]
foreach repair $swaps {
  eval $repair
}
set repairs [lsearch -all -inline -not -glob $repairs "swap *"]
puts "eco hold: [llength $swaps] threshold swaps"

if {[llength $repairs] > 0} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  foreach repair $repairs {
    eval $repair
  }
  puts "eco hold: [llength $repairs] buffer repairs, [llength $added] buffers added"

  # --------------------------------------------------------------------------
  # Placement of the new cells
  # --------------------------------------------------------------------------
  set fixed {}
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement -max_displacement {40 20}
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach inst $added {
    touch_nets $inst
  }

  # --------------------------------------------------------------------------
  # Routing of the changed nets
  # --------------------------------------------------------------------------
  dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco hold: [dict size $touched] nets to route again"
  set access_args {}
  append_env_var access_args dbProcessNode -db_process_node 1
  append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$access_args
  global_route -end_incremental

  set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_hold_drc.rpt -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args OR_K -or_k 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

  # As in the round before it, a pin beside a new cell can lose its access
  # point (DRT-1231), and its nets are then routed again from scratch.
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
    puts "eco hold: detailed route stopped at $pin, whose nets are routed again"
  }

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
