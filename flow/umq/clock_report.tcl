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
# Partition insertion delay from the views
# ----------------------------------------------------------------------------
# The views carry the partition's own tree as a clock tree path on its clk
# pin (least and greatest latency of its registers), in ps. The third
# figure is the greatest latency of a falling edge, at which the
# partition's lockup latches open.
proc umq_view_tree {corner} {
  global umq_view_cache
  if {[info exists umq_view_cache($corner)]} {
    return $umq_view_cache($corner)
  }
  set tag [dict get {slow ss fast ff typical tt} $corner]
  set file [open $::env(UMQ_PART_VIEWS)/umq_part_$tag.lib]
  set text [read $file]
  close $file
  set tree {min_clock_tree_path 0 max_clock_tree_path 0}
  foreach {match kind value} [regexp -all -inline {timing_type : (m[a-z]+_clock_tree_path);\s*cell_rise\([^)]*\) \{\s*values\("\s*([-\d.]+)} $text] {
    dict set tree $kind $value
  }
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{[^\}]*\}\s*cell_fall\([^)]*\) \{\s*values\("\s*([-\d.]+)} $text -> fall]} {
    utl::error FLW 47 "The $tag view gives no falling clock tree path."
  }
  set umq_view_cache($corner) [list [dict get $tree min_clock_tree_path] [dict get $tree max_clock_tree_path] $fall]
  return $umq_view_cache($corner)
}

# Arrival of an edge at a pin, midway between early and late, in ps
proc umq_pin_arrival {pin corner {edge rise}} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] $edge 1]
  if {![dict exists $times clk $corner]} {
    return {}
  }
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# Earliest and latest sink of the top's flops and of the partitions at
# one corner, in ps. A partition's latest sink is a lockup latch, timed
# from the falling edge at its clk pin.
proc umq_clock_spans {corner} {
  set flops {}
  dict for {pin latencies} [dict get [::clock_arrival::latencies {umq_part fakeram_256x64}] clk] {
    if {[dict exists $latencies $corner] && ![string match DLL* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend flops [expr {[dict get $latencies $corner] * 1e12}]
    }
  }
  lassign [umq_view_tree $corner] inner_least inner_greatest inner_fall
  set part_least  1e9
  set part_latest -1e9
  foreach cell [get_cells -filter "ref_name == umq_part" *] {
    set pin [get_pins [get_full_name $cell]/clk]
    set part_least  [expr {min($part_least, [umq_pin_arrival $pin $corner] + $inner_least)}]
    set part_latest [expr {max($part_latest, [umq_pin_arrival $pin $corner fall] + $inner_fall)}]
  }
  return [list [tcl::mathfunc::min {*}$flops] [tcl::mathfunc::max {*}$flops] $part_least $part_latest]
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

    lassign [umq_view_tree $corner] inner_least inner_greatest
    foreach name [lsort $partitions] {
      set arrival [umq_pin_arrival [get_pins $name/clk] $corner]
      puts [format "  %-7s %-22s %8.1f %8s %8.1f   (clk pin %.1f)" $corner "$name registers" \
        [expr {$arrival + $inner_least}] "" [expr {$arrival + $inner_greatest}] $arrival]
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
