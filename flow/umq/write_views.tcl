# ============================================================================
# write_views.tcl : abstract and timing view of one level and corner
# ============================================================================
set corner   $::env(VIEW_CORNER)
set level    [expr {[info exists ::env(VIEW_LEVEL)] ? $::env(VIEW_LEVEL) : "umq_part"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {ss SS tt TT ff FF} $corner]

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# Standard cells of every threshold at this corner, and the SRAMs' one view.
# Only this corner is loaded, because with several corners in one session
# every view gets the slow corner's clock-to-output.
foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${corner_tag}_nldm_2*.lib*]] {
  if {![string match *SRAM* $file]} {
    read_liberty $file
  }
}
foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# The top times its partitions through their views of the same corner
if {$level eq "umq"} {
  read_liberty $::env(UMQ_PART_VIEWS)/umq_part_$corner.lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A database with a clock tree is timed with propagated clocks, so the view
# carries the level's own insertion delay, which the tree above allows for.
set tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
set ::clock_tree_built $tree_built

# Without a tree the view still takes the unbuffered clock net's delay as
# its clock tree path (1.48 ns at SS on the placed partition). With ideal
# clocks the top subtracts that path from each clock-to-output arc, which
# gave scan_out arrivals near -1.29 ns, so such a view serves only the
# top's synthesis and placement.
if {!$tree_built} {
  utl::warn FLW 50 "[$block getName] has no clock tree, so the view's clock tree path is not its insertion delay."
}

# The constraints are read without set_driving_cell, because
# write_timing_model counts the clock port's driver into every arc.
set sdc [open constraints/${level}_func.sdc]
set text [regsub -all {\\\n} [read $sdc] { }]
close $sdc
set filtered {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend filtered $line
  }
}
eval [join $filtered "\n"]

# Scan arcs belong in the view too, for the top's shift mode.
unset_case_analysis [get_ports scan_en]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A SPEF of this corner is read if one is given. A routed database is
# otherwise extracted with the platform's rules, and a placed one estimated
# with clock wires on M5, as its tree was built.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set source "SPEF $::env(VIEW_SPEF)"
} elseif {$routed} {
  # Extracted parasitics reach the timer only through a SPEF read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef $::env(VIEW_DIR)/${level}_$corner.spef
  write_spef $spef
  read_spef $spef
  set source "extracted"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimate"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set lib_file $::env(VIEW_DIR)/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $lib_file

# ----------------------------------------------------------------------------
# Register clock arrivals
# ----------------------------------------------------------------------------
# The view's clock tree paths give only the extremes of the rising edge.
# The top also needs the count and mean of the partition's registers, at
# their active edges, because the flat port reference is the register
# nearest the mean of both levels, and the span of the SRAM clock pins.
# Arrivals count from clk with an ideal edge, as the view's paths do.
if {$level eq "umq_part"} {
  set clock_file $::env(VIEW_DIR)/${level}_$corner.clock
  set stream [open $clock_file.new w]
  puts $stream "# Written by flow/umq/write_views.tcl: clock arrivals of $level at $corner, ps"
  if {$tree_built} {
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      lappend times [expr {1e12 * [lindex $corners 1]}]
    }
    set sram_times {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *] -filter "name == clk"] {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      lappend sram_times [expr {1e12 * [lindex [dict get $rising clk] 1]}]
    }
    puts $stream [format "registers   %d" [llength $times]]
    puts $stream [format "mean        %.2f" [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    puts $stream [format "least       %.2f" [tcl::mathfunc::min {*}$times]]
    puts $stream [format "greatest    %.2f" [tcl::mathfunc::max {*}$times]]
    puts $stream [format "sram_least  %.2f" [tcl::mathfunc::min {*}$sram_times]]
    puts $stream [format "sram_latest %.2f" [tcl::mathfunc::max {*}$sram_times]]
  } else {
    puts $stream "registers   0"
  }
  close $stream
  file rename -force $clock_file.new $clock_file
}

# The top's bumps land on its M9 straps, so each strap becomes a port of
# its supply pin, in place of the 40 nm stubs that the grid leaves at the
# die edge. The edge stubs on M8 stay. The database is not saved.
set bump_straps {}
if {$corner eq "ss" && $level eq "umq"} {
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
      set status [$bpin getPlacementStatus]
      set edge_boxes {}
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend edge_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
      if {[llength $edge_boxes]} {
        set bpin [odb::dbBPin_create $bterm]
        foreach box $edge_boxes {
          odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
      }
    }

    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
          continue
        }
        set strap [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$sbox getTechLayer] {*}$strap
        $bpin setPlacementStatus FIRM
        lappend bump_straps $strap
      }
    }
  }
  utl::info FLW 60 "Abstract: [llength $bump_straps] M9 straps as supply pins"
}

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
}

# The abstract writer obstructs each used layer over the whole outline. On
# M9 the obstruction is cut to the gaps between the straps, so that the
# straps stay open to the bumps. Each slab between two strap edges keeps
# the parts that no strap covers.
if {[llength $bump_straps]} {
  set lef_file $::env(VIEW_DIR)/$level.lef
  set stream [open $lef_file]
  set text [read $stream]
  close $stream
  set number {(-?[\d.]+)}
  set pattern "(\n    LAYER M9 ;\n) +RECT +$number $number $number $number ;\n"
  if {![regexp -indices $pattern $text match]} {
    utl::error FLW 61 "No M9 obstruction in $lef_file"
  }
  regexp $pattern $text -> layer_line left bottom right top
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}] left bottom right top

  set edges [list $left $right]
  foreach strap $bump_straps {
    lassign $strap x_min y_min x_max y_max
    lappend edges [expr {max($left, min($right, $x_min))}] [expr {max($left, min($right, $x_max))}]
  }
  set edges [lsort -integer -unique $edges]
  set obstruction $layer_line
  foreach slab_left [lrange $edges 0 end-1] slab_right [lrange $edges 1 end] {
    set covered {}
    foreach strap $bump_straps {
      lassign $strap x_min y_min x_max y_max
      if {$x_min <= $slab_left && $x_max >= $slab_right} {
        lappend covered [list $y_min $y_max]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span y_min y_max
      if {$y_min > $y} {
        append obstruction [format "     RECT  %g %g %g %g ;\n" [expr {$slab_left / double($dbu)}] \
          [expr {$y / double($dbu)}] [expr {$slab_right / double($dbu)}] [expr {min($y_min, $top) / double($dbu)}]]
      }
      set y [expr {max($y, $y_max)}]
    }
    if {$y < $top} {
      append obstruction [format "     RECT  %g %g %g %g ;\n" [expr {$slab_left / double($dbu)}] \
        [expr {$y / double($dbu)}] [expr {$slab_right / double($dbu)}] [expr {$top / double($dbu)}]]
    }
  }
  lassign $match first last
  set stream [open $lef_file w]
  puts -nonewline $stream [string replace $text $first $last $obstruction]
  close $stream
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# The clock tree path of the view, and its clock-to-output at the smallest
# load. The make rules compare the corners.
set file [open $lib_file]
set text [read $file]
close $file
set tree {}
foreach {match kind value} [regexp -all -inline {timing_type : (m[a-z]+)_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("\s*([-\d.]+)} $text] {
  lappend tree $kind $value
}
set outputs {}
foreach {match value} [regexp -all -inline {timing_type : rising_edge;\s*cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*values\("\s*([-\d.]+)} $text] {
  lappend outputs $value
}
set outputs [lsort -real $outputs]
puts [format "view %s: %s, clock %s, clock tree path %s" $corner $source \
  [expr {$tree_built ? "propagated" : "ideal"}] $tree]
puts [format "view %s: clock-to-output min %.1f max %.1f ps over %d arcs" $corner \
  [lindex $outputs 0] [lindex $outputs end] [llength $outputs]]
