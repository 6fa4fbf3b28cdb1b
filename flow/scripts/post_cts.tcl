# ============================================================================
# post_cts.tcl : port budgets and timing repair on the built tree
# ============================================================================
# ORFS clears SDC_FILE before this stage, so the flow SDC comes from
# UMQ_SDC_FILE. With the tree built, its port delays count from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
source $::env(UMQ_SDC_FILE)

source [file join [file dirname [info script]] gate_balance.tcl]
source [file join [file dirname [info script]] clock_report.tcl]

# Repair
repair_timing_helper
detailed_placement
check_placement -verbose

# Figures after repair
estimate_parasitics -placement
report_metrics 4 "cts post repair"
