# ============================================================================
# flow.sdc : flow constraints of umq, both modes in one
# ============================================================================
source constraints/umq_func.sdc

# The flow leaves scan_en free, so that the shift paths get hold repair
# alongside the functional ones. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en switches only in scan shift, at 10 ns.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold  7 -from [get_ports scan_en]

# The routed top's repair and hold steps also hold each input against the
# flat port reference (clock_report.tcl), with the reference words kept
# here. Before routing this is left out, because the hold buffers that it
# asks for crowd the rows beside the west and south pins, where the tree
# step's placement found no site for five of them.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  source [file join [file dirname [info script]] clock_report.tcl]
  set ::umq_port_reference $outside
}
