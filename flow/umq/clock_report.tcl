# ============================================================================
# clock_report.tcl : clock arrival through the hierarchy, root-gate enables
# ============================================================================
# Arrivals are measured with the clock_arrival procedures that the SDC
# sources. A stage that reads the written SDC has to load them itself.
global umq_view_cache
if {[namespace exists ::clock_arrival] == 0} {
  source /opt/signoff/sdc.tcl
}

# ----------------------------------------------------------------------------
# Partition clock arrivals
# ----------------------------------------------------------------------------
# Arrival of an edge at a pin, midway between early and late, in ps
proc umq_pin_arrival {pin corner {edge rise}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  if {![dict exists $times clk $corner]} {
    return {}
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Register clock arrivals that the views step measured in the partition,
# in ps from its clk pin: registers, mean, least, greatest, sram_least and
# sram_latest. A view without a clock tree has none, and nothing that
# needs them can run on it.
proc umq_part_clock {corner} {
  global umq_view_cache
  if {[info exists umq_view_cache(clock,$corner)]} {
    return $umq_view_cache(clock,$corner)
  }
  set tag [dict get {slow ss fast ff typical tt} $corner]
  set file [open $::env(UMQ_PART_VIEWS)/umq_part_$tag.clock]
  set facts {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(\w+)\s+([-\d.]+)\s*$} $line -> key value]} {
      dict set facts $key $value
    }
  }
  close $file
  if {![dict exists $facts registers] || [dict get $facts registers] == 0} {
    utl::error FLW 49 "The $tag view holds no register clock arrivals, so it was written without a clock tree."
  }
  set umq_view_cache(clock,$corner) $facts
  return $facts
}

# Top registers and their clock arrivals at one corner, in ps, by kind
# (flop or latch), lockup latches at their opening edge
proc umq_top_registers {corner} {
  set found {}
  dict for {pin latencies} [dict get [::clock_arrival::latencies {umq_part fakeram_256x64}] clk] {
    if {![dict exists $latencies $corner]} continue
    set kind flop
    if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set kind latch
    }
    dict lappend found $kind [expr {[dict get $latencies $corner] * 1e12}]
  }
  return $found
}

# Earliest and latest sink at one corner, in ps: the top's flops and
# descriptor SRAMs, then the partitions' registers and SRAMs. The top's
# lockup latches are left out, because the repair round moves them.
proc umq_clock_spans {corner} {
  set sinks [dict get [umq_top_registers $corner] flop]
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" *] -filter "name == clk"] {
    lappend sinks [umq_pin_arrival $pin $corner]
  }
  set inner [umq_part_clock $corner]
  set inner_least  [expr {min([dict get $inner least], [dict get $inner sram_least])}]
  set inner_latest [expr {max([dict get $inner greatest], [dict get $inner sram_latest])}]
  set part_least  1e9
  set part_latest -1e9
  foreach cell [get_cells -filter "ref_name == umq_part" *] {
    set arrival [umq_pin_arrival [get_pins [get_full_name $cell]/clk] $corner]
    set part_least  [expr {min($part_least, $arrival + $inner_least)}]
    set part_latest [expr {max($part_latest, $arrival + $inner_latest)}]
  }
  return [list [tcl::mathfunc::min {*}$sinks] [tcl::mathfunc::max {*}$sinks] $part_least $part_latest]
}

# How far the top's port reference lies after the flat one at one corner,
# in ps. The top's constraints refer the ports to the register nearest the
# mean of the top's own registers, while the flat timing refers them to
# the register nearest the mean of both levels, which the partitions'
# registers outnumber about three to one.
proc umq_reference_offset {corner} {
  set top [concat {*}[dict values [umq_top_registers $corner]]]
  set top_sum [tcl::mathop::+ {*}$top]
  set inner [umq_part_clock $corner]
  set count [dict get $inner registers]
  set flat_sum $top_sum
  set flat_count [llength $top]
  foreach cell [get_cells -filter "ref_name == umq_part" *] {
    set arrival [umq_pin_arrival [get_pins [get_full_name $cell]/clk] $corner]
    set flat_sum [expr {$flat_sum + $count * ($arrival + [dict get $inner mean])}]
    incr flat_count $count
  }
  return [expr {$top_sum / [llength $top] - $flat_sum / $flat_count}]
}

# Input hold against the earlier of the two references. Each input's
# minimum delay, 0 ps from the top's reference in the constraints, is made
# negative by the largest offset over the corners. The reference words are
# those that the constraints used, since OpenSTA can't take a new
# reference pin for a port.
proc umq_inputs_to_flat_reference {reference} {
  set shift 0.0
  foreach corner $::env(CORNERS) {
    set offset [umq_reference_offset $corner]
    utl::info FLW 70 [format "Port reference at %s: the top's lies %.1f ps after the flat one" $corner $offset]
    set shift [expr {max($shift, $offset)}]
  }
  set_input_delay {*}$reference -min [expr {-$shift}] [all_inputs -no_clocks]
  utl::info FLW 71 [format "Input minimum delays: %.1f ps" [expr {-$shift}]]
  return $shift
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc umq_clock_report {title} {
  set skip {umq_part fakeram_256x64}
  set registers [dict get [::clock_arrival::latencies $skip] clk]
  set partitions {}
  foreach cell [get_cells -filter "ref_name == umq_part" *] {
    lappend partitions [get_full_name $cell]
  }
  set srams [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x64" -hierarchical *] -filter "name == clk"]

  set corners {}
  dict for {pin times} $registers {
    lappend corners {*}[dict keys $times]
  }

  # Lockup latches open on the falling edge, whose tree delay differs from
  # the rising edge's, so they are listed apart from the flops.
  puts "Clock through the hierarchy, $title (ps)"
  puts [format "  %-7s %-22s %8s %8s %8s" corner group least mean greatest]
  foreach corner [lsort -unique $corners] {
    set flops   {}
    set latches {}
    dict for {pin latencies} $registers {
      if {![dict exists $latencies $corner]} {
        continue
      }
      set time [expr {[dict get $latencies $corner] * 1e12}]
      if {[string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend latches $time
      } else {
        lappend flops $time
      }
    }
    foreach {group times} [list "top flops" $flops "top lockup latches" $latches] {
      if {![llength $times]} {
        continue
      }
      set sum 0.0
      foreach time $times {
        set sum [expr {$sum + $time}]
      }
      puts [format "  %-7s %-22s %8.1f %8.1f %8.1f" $corner "$group ([llength $times])" \
        [tcl::mathfunc::min {*}$times] [expr {$sum / [llength $times]}] [tcl::mathfunc::max {*}$times]]
    }
    set least    [tcl::mathfunc::min {*}$flops]
    set greatest [tcl::mathfunc::max {*}$flops]

    set inner [umq_part_clock $corner]
    set inner_least    [dict get $inner least]
    set inner_greatest [dict get $inner greatest]
    foreach name [lsort $partitions] {
      set arrival [umq_pin_arrival [get_pins $name/clk] $corner]
      puts [format "  %-7s %-22s %8.1f %8.1f %8.1f   (clk pin %.1f)" $corner "$name registers" \
        [expr {$arrival + $inner_least}] [expr {$arrival + [dict get $inner mean]}] \
        [expr {$arrival + $inner_greatest}] $arrival]
      set least    [expr {min($least, $arrival + $inner_least)}]
      set greatest [expr {max($greatest, $arrival + $inner_greatest)}]
    }

    set sram_times {}
    foreach pin $srams {
      lappend sram_times [umq_pin_arrival $pin $corner]
    }
    if {[llength $sram_times]} {
      puts [format "  %-7s %-22s %8.1f %8s %8.1f" $corner "descriptor SRAMs" \
        [tcl::mathfunc::min {*}$sram_times] "" [tcl::mathfunc::max {*}$sram_times]]
    }
    puts [format "  %-7s %-22s %8.1f %8s %8.1f   skew %.1f" $corner "every flop" $least "" \
      $greatest [expr {$greatest - $least}]]
    puts [format "  %-7s %-22s %8.1f   (top reference after the flat one)" $corner "port reference" \
      [umq_reference_offset $corner]]
  }

  # Root-gate enables start on the ungated clock and end at gates whose own
  # clock arrives early.
  puts "Root-gate enables, $title (ps)"
  foreach pin [get_pins -of_objects [get_cells -hierarchical u_root_gate*] -filter "name == ENA"] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts [format "  %-28s setup %8.1f  hold %8.1f" [get_full_name $pin] $setup $hold]
  }
}
