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
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$level.lef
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
