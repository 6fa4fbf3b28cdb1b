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
  default {
    fail "CHECK_STEP must be flat, model, top or lef"
  }
}
puts "CHECK DONE $step"
