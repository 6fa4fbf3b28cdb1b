# ============================================================================
# resolve_sdc.tcl : hand-off constraints with port references resolved
# ============================================================================
# Run by flow/views.mk, one session for each level and mode:
#   SDC_LEVEL=umq SDC_MODE=func SDC_DB=6_final.odb SDC_SPEF=6_final.spef \
#   SDC_OUT=umq_func.sdc openroad -exit -no_splash scripts/resolve_sdc.tcl
set level    $::env(SDC_LEVEL)
set mode     $::env(SDC_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(SDC_DB)

# Slow and fast corners, as in the final report
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  # The 250407 file of the RVT FF cells stays out, as in the flow's lists.
  foreach vt {LVT RVT SLVT} {
    foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $file
    }
  }
  if {$level eq "umq"} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    read_liberty -corner $corner $::env(UMQ_PART_VIEWS)/umq_part_[string tolower $tag].lib
  } else {
    foreach master {fakeram_256x64 fakeram7_256x34 fakeram7_256x32} {
      read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
  }
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(SDC_SPEF)
}

# The constraints are read on the built tree, so at_mean_arrival picks the
# register nearest the mean at both corners together.
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(SDC_OUT)

# Reference register and mean arrival
# The mean is taken first, because it brings the arrivals up to date.
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    set arrival [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($name) vertices] 0] rise 1]
    puts [format "sdc %s %s %s: register mean %.2f ps, reference %s at %.2f ps" $level $mode $corner \
      $mean $pin [expr {[dict get $arrival $clock $corner] * 1e12}]]
  }
}
