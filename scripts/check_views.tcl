# ============================================================================
# check_views.tcl : one session of the hand-off view check
# ============================================================================
# Run by scripts/check_views.sh, one session for each CHECK_STEP.
set step     $::env(CHECK_STEP)
set handoff  $::env(HANDOFF_DIR)
set out      $::env(CHECK_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set period   1250.0

proc fail {message} {
  puts "CHECK FAIL $message"
  exit 1
}

proc need {file} {
  if {![file exists $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
  return $file
}

# Port declarations of a level's module in its netlist
proc ports_of {netlist module} {
  set stream [open $netlist]
  set ports {}
  set inside 0
  while {[gets $stream line] >= 0} {
    if {[regexp "^module $module\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports [list $direction $range $name]
    } elseif {$inside && [regexp {^\s*(wire|\w+_ASAP7|endmodule)} $line]} {
      break
    }
  }
  close $stream
  if {![llength $ports]} {
    fail "no ports of $module in $netlist"
  }
  return $ports
}

# A module with the level's ports around one instance of its view
proc write_wrapper {netlist module file} {
  set stream [open $file w]
  set names {}
  set connections {}
  foreach port [ports_of $netlist $module] {
    lassign $port direction range name
    lappend names $name
    lappend connections ".$name\($name\)"
  }
  puts $stream "module ${module}_view ([join $names {, }]);"
  foreach port [ports_of $netlist $module] {
    lassign $port direction range name
    puts $stream "  $direction $range $name;"
  }
  puts $stream "  $module u_view ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
}

proc read_cells {platform corner} {
  set tag [dict get {ss SS tt TT ff FF} $corner]
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}_nldm_2*.lib*]] {
    if {![string match *SRAM* $file]} {
      read_liberty $file
    }
  }
  foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
}

# The slack is read before the next search, which frees the paths found
proc worst_slack_of {side port delay} {
  set paths [find_timing_paths $side $port -path_delay $delay]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Port figures against an ideal clock edge at the clk port: every input
# arrives at 0 ps and every output is captured at 0 ps, so an output's
# latest arrival is the period less its setup slack and its earliest the
# hold slack, and an input's setup and hold figures are the period less
# its setup slack and the negated hold slack. No derate, uncertainty or
# driving cell applies, as when the view was written.
proc port_figures {out} {
  global period
  create_clock -name clk -period $period [get_ports clk]
  set_propagated_clock [get_clocks clk]
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set_input_delay 0 -clock clk $inputs
  set_output_delay 0 -clock clk $outputs
  set_load 4 $outputs

  set stream [open $out w]
  foreach port $outputs {
    set late [worst_slack_of -to $port max]
    set early [worst_slack_of -to $port min]
    if {$late ne "" && $early ne ""} {
      puts $stream [format "output %s %.1f %.1f" [get_full_name $port] [expr {$period - $late}] $early]
    }
  }
  foreach port $inputs {
    set late [worst_slack_of -from $port max]
    set early [worst_slack_of -from $port min]
    if {$late ne "" && $early ne ""} {
      puts $stream [format "input %s %.1f %.1f" [get_full_name $port] [expr {$period - $late}] [expr {-$early}]]
    }
  }
  close $stream
}

# Slow and fast corners, as the hand-off constraints were resolved. The
# 250407 file of the RVT FF cells stays out, as in the flow's lists.
proc read_corners {platform level handoff} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
        read_liberty -corner $corner $file
      }
    }
    if {$level eq "umq"} {
      read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
      read_liberty -corner $corner [need $handoff/umq_part/umq_part_[string tolower $tag].lib]
    } else {
      foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
      }
    }
  }
}

# Input delays show as the arrival at the port and output delays as the
# required time there, each counted from the clock edge with the reference
# register's arrival. The first and last bit of every bus are sampled.
proc port_delays {out} {
  set bits {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set base $name
      set bit 0
    }
    dict lappend bits $base [list $bit $name]
  }
  set sample {}
  dict for {base names} $bits {
    set names [lsort -integer -index 0 $names]
    lappend sample [lindex $names 0 1]
    if {[llength $names] > 1} {
      lappend sample [lindex $names end 1]
    }
  }

  set stream [open $out w]
  set inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  foreach name [lsort $sample] {
    set port [get_ports $name]
    set direction [expr {$name in $inputs ? "input" : "output"}]
    foreach scene {slow fast} {
      foreach delay {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from $port -path_delay $delay -scenes $scene]
        } else {
          set ends [find_timing_paths -to $port -path_delay $delay -scenes $scene]
        }
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set points [get_property $end points]
        set slack [get_property $end slack]
        if {$direction eq "input"} {
          set figure [get_property [lindex $points 0] arrival]
        } elseif {$delay eq "max"} {
          set figure [expr {[get_property [lindex $points end] arrival] + $slack}]
        } else {
          set figure [expr {[get_property [lindex $points end] arrival] - $slack}]
        }
        puts $stream [format "%s %s %s %s %.3f" $name $direction $delay $scene $figure]
      }
    }
  }
  close $stream
}

# Area of the union of rectangles {x_min y_min x_max y_max}, taken slab by
# slab between their vertical edges
proc union_area {rects} {
  set edges {}
  foreach rect $rects {
    lappend edges [lindex $rect 0] [lindex $rect 2]
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x_min y_min x_max y_max
      if {$x_min <= $left && $x_max >= $right && $y_max > $y_min} {
        lappend spans [list $y_min $y_max]
      }
    }
    set height 0
    set reached ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y_min y_max
      if {$reached ne ""} {
        set y_min [expr {max($y_min, $reached)}]
      }
      if {$y_max > $y_min} {
        incr height [expr {$y_max - $y_min}]
      }
      set reached [expr {$reached eq "" ? $y_max : max($reached, $y_max)}]
    }
    set area [expr {$area + wide($height) * ($right - $left)}]
  }
  return $area
}

# Overlaps of two lists of rectangles
proc overlaps {rects others} {
  set found {}
  foreach rect $rects {
    lassign $rect x_min y_min x_max y_max
    foreach other $others {
      lassign $other left bottom right top
      set overlap [list [expr {max($x_min, $left)}] [expr {max($y_min, $bottom)}] \
        [expr {min($x_max, $right)}] [expr {min($y_max, $top)}]]
      if {[lindex $overlap 0] < [lindex $overlap 2] && [lindex $overlap 1] < [lindex $overlap 3]} {
        lappend found $overlap
      }
    }
  }
  return $found
}

switch $step {
  flat {
    # Routed partition with its SPEF
    set corner  $::env(CHECK_CORNER)
    set results $::env(PART_RESULTS)
    read_cells $platform $corner
    read_verilog [need $results/6_final.v]
    link_design umq_part
    read_spef [need $results/6_final.spef]
    port_figures $out
  }
  model {
    # Partition view in a wrapper
    set corner $::env(CHECK_CORNER)
    read_liberty [need $handoff/umq_part/umq_part_$corner.lib]
    write_wrapper [need $handoff/umq_part/umq_part.v] umq_part $out.v
    read_verilog $out.v
    link_design umq_part_view
    port_figures $out
  }
  top {
    # Top view in a wrapper
    read_liberty [need $handoff/umq/umq_ss.lib]
    write_wrapper [need $handoff/umq/umq.v] umq $out.v
    read_verilog $out.v
    link_design umq_view
    port_figures $out
  }
  lef {
    # Abstracts of both levels beside their views, in OpenROAD
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
      read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef [need $handoff/umq_part/umq_part.lef]
    read_lef [need $handoff/umq/umq.lef]
    foreach corner {ss tt ff} {
      read_liberty [need $handoff/umq_part/umq_part_$corner.lib]
      read_liberty [need $handoff/umq/umq_$corner.lib]
    }

    # Every abstract pin is a port of the netlist, and the reverse, and
    # every signal pin has a Liberty port
    set stream [open $out w]
    foreach level {umq_part umq} {
      set master [[ord::get_db] findMaster $level]
      if {$master eq "NULL"} {
        fail "no macro $level in $handoff/$level/$level.lef"
      }
      set bits {}
      foreach port [ports_of $handoff/$level/$level.v $level] {
        lassign $port direction range name
        if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
          for {set bit $low} {$bit <= $high} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
        } else {
          lappend bits $name
        }
      }
      set pins {}
      set supply {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              dict incr supply "[$mterm getName] [[$box getTechLayer] getName]"
            }
          }
        } else {
          lappend pins [$mterm getName]
        }
      }
      set missing [lmap bit $bits {if {$bit in $pins} continue; set bit}]
      set extra [lmap pin $pins {if {$pin in $bits} continue; set pin}]
      if {[llength $missing] || [llength $extra]} {
        fail "$level abstract and netlist differ: missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
      }
      if {![dict size $supply]} {
        fail "$level abstract has no supply pins"
      }
      set grid_layer [dict get {umq_part M6 umq M9} $level]
      foreach net_name {VDD VSS} {
        if {![dict exists $supply "$net_name $grid_layer"]} {
          fail "$level abstract has no $net_name pin shape on $grid_layer, its grid layer"
        }
      }
      set unmodelled {}
      foreach corner {ss tt ff} {
        if {[get_lib_cells -quiet ${level}_$corner/$level] eq ""} {
          fail "no cell $level in ${level}_$corner"
        }
        set modelled [lmap port [get_lib_pins ${level}_$corner/$level/*] {get_full_name $port}]
        foreach pin $pins {
          if {$pin ni $modelled} {
            lappend unmodelled "$corner $pin"
          }
        }
      }
      if {[llength $unmodelled]} {
        fail "$level pins without a Liberty port: [lrange $unmodelled 0 4]"
      }
      set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
      puts $stream [format "abstract %s %.3f x %.3f um, class %s, %d signal pins" $level \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
        [$master getType] [llength $pins]]
      dict for {key shapes} $supply {
        puts $stream "abstract $level supply $key $shapes shapes"
      }
    }
    close $stream
  }
  supply {
    # Supply pins of the top abstract against the M9 straps of the top's
    # final database, on which the bumps land
    set results $::env(TOP_RESULTS)
    read_db [need $results/6_final.odb]
    read_lef -library [need $handoff/umq/umq.lef]
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster umq]
    set dbu    [$block getDbUnitsPerMicron]
    set obstructions {}
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }

    set stream [open $out w]
    set problems {}
    foreach net_name {VDD VSS} {
      set straps {}
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
            lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
      set pins {}
      foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M9"} {
            lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {![llength $straps]} {
        fail "no M9 straps of $net_name in $results/6_final.odb"
      }
      set strap_area [union_area $straps]
      set covered    [expr {100.0 * [union_area [overlaps $pins $straps]] / $strap_area}]
      set blocked    [expr {[union_area [overlaps $obstructions $pins]] / double($dbu) / $dbu}]
      set summary [format "supply umq %s M9: %d straps of %.1f um2, %d pin shapes cover %.2f%% of them, obstruction over the pins %.1f um2" \
        $net_name [llength $straps] [expr {$strap_area / double($dbu) / $dbu}] [llength $pins] $covered $blocked]
      puts $stream $summary
      puts $summary
      if {$covered < 90.0 || $blocked > 0} {
        lappend problems "$net_name [format %.2f $covered]% covered, [format %.1f $blocked] um2 obstructed"
      }
    }
    close $stream
    if {[llength $problems]} {
      fail "top abstract leaves the M9 straps without pins: [join $problems {; }] (at least 90% and none)"
    }
  }
  sdc_source {
    # Source constraints on the level's final database, as they were
    # resolved, with the sign-off command's procedures
    lassign [split $::env(CHECK_CORNER) :] level mode
    set results [dict get [list umq_part $::env(PART_RESULTS) umq $::env(TOP_RESULTS)] $level]
    read_db [need $results/6_final.odb]
    read_corners $platform $level $handoff
    foreach corner {slow fast} {
      read_spef -corner $corner [need $handoff/$level/$level.spef]
    }
    set ::clock_tree_built 1
    read_sdc [need constraints/${level}_$mode.sdc]
    set_propagated_clock [all_clocks]
    port_delays $out
  }
  sdc_plain {
    # Resolved constraints in a session without the sign-off command, on
    # the hand-off netlist and parasitics
    lassign [split $::env(CHECK_CORNER) :] level mode
    set sdc [need $handoff/$level/${level}_$mode.sdc]
    set standard {
      current_design create_clock create_generated_clock group_path set_case_analysis
      set_clock_gating_check set_clock_groups set_clock_latency set_clock_transition
      set_clock_uncertainty set_disable_timing set_driving_cell set_false_path set_fanout_load
      set_input_delay set_input_transition set_load set_max_capacitance set_max_delay
      set_max_fanout set_max_transition set_min_delay set_multicycle_path set_output_delay
      set_propagated_clock set_timing_derate set_units
    }
    set stream [open $sdc]
    set text [regsub -all {\\\n} [read $stream] { }]
    close $stream
    foreach line [split $text "\n"] {
      set command [lindex [regexp -inline {^\s*([^\s#]\S*)} $line] 1]
      if {$command ne "" && $command ni $standard} {
        fail "$sdc: $command is not a standard SDC command"
      }
    }
    if {[info commands at_mean_arrival] ne ""} {
      fail "the session knows at_mean_arrival, so it is not a plain one"
    }

    read_corners $platform $level $handoff
    read_verilog [need $handoff/$level/$level.v]
    link_design $level
    foreach corner {slow fast} {
      read_spef -corner $corner [need $handoff/$level/$level.spef]
    }
    read_sdc $sdc
    port_delays $out
  }
  default {
    fail "CHECK_STEP must be flat, model, top, lef, supply, sdc_source or sdc_plain"
  }
}
puts "CHECK DONE $step"
