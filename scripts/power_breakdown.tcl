# ============================================================================
# power_breakdown.tcl : standard-cell power by category, clock gate and level
# ============================================================================
# Reads the variables of scripts/power.tcl. POWER_STAGE=placed takes
# netlists written from the placed databases, which hold no clock tree or
# hold buffers yet.

proc fail {message} {
  puts "POWER FAIL breakdown: $message"
  exit 1
}

foreach name {POWER_RUN POWER_PERIOD_PS POWER_LIBS POWER_PART_NETLIST POWER_TOP_NETLIST
              POWER_PART_SPEF POWER_TOP_SPEF POWER_SAIF} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    fail "$name is not set"
  }
}
foreach file [concat $::env(POWER_LIBS) $::env(POWER_PART_NETLIST) $::env(POWER_TOP_NETLIST) \
                $::env(POWER_PART_SPEF) $::env(POWER_TOP_SPEF) $::env(POWER_SAIF)] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "$file is missing or empty"
  }
}
set run       $::env(POWER_RUN)
set period_ps $::env(POWER_PERIOD_PS)
set stage     [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "final"}]
if {$stage ni {final placed}} {
  fail "POWER_STAGE is $stage, not final or placed"
}

# ----------------------------------------------------------------------------
# Design, parasitics and activity
# ----------------------------------------------------------------------------
# As in scripts/power.tcl, so that the total matches its report
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_PART_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design umq

read_spef $::env(POWER_TOP_SPEF)
set levels {top u_part0 u_part1 u_part2 u_part3}
foreach partition [lrange $levels 1 end] {
  read_spef -path $partition $::env(POWER_PART_SPEF)
}
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

create_clock -name clk -period $period_ps [get_ports clk]
read_saif -scope bench/umq_tb/dut $::env(POWER_SAIF)
set scene [sta::cmd_scene]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# Every buffer, inverter and sink on the clock takes the nearest gate above
# it as its domain, or "port" on the ungated clock.
proc gate_kind {gate} {
  if {$gate eq "port"} {
    return ungated
  }
  set name [get_full_name $gate]
  if {[regexp {^u_root_gate(\d|_top)\.u_icg$} $name]} {
    return root
  } elseif {[regexp {sram\d*\.u_gate\.u_icg$} $name]} {
    return sram
  }
  return inner
}

proc walk {net domain} {
  global domain_of tree
  foreach load [sta::net_load_pins $net] {
    set inst [$load instance]
    set domain_of($inst) $domain
    set below ""
    if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      set tree($inst) 1
      set below $domain
    } elseif {[get_property $inst is_clock_gate]} {
      set below $inst
    }
    if {$below ne ""} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[$output net] ne "NULL"} {
          walk [$output net] $below
        }
      }
    }
  }
}

array set domain_of {}
array set tree {}
walk [get_nets clk] port
set gates [get_cells -hierarchical -filter "is_clock_gate == 1" *]
foreach gate $gates {
  if {![info exists domain_of($gate)]} {
    fail "clock gate [get_full_name $gate] is not on the clock"
  }
}
foreach suffix {_top 0 1 2 3} {
  if {[get_cells -quiet u_root_gate$suffix.u_icg] eq ""} {
    fail "root gate u_root_gate$suffix.u_icg is missing"
  }
}

# OpenSTA caps a pin's toggle rate at one over its slew. The unbuffered
# clock nets of a placed netlist have slews of nanoseconds, which would cut
# the simulated rate of the clock pins on them, so those pins take 20 ps.
if {$stage eq "placed"} {
  set clock_pins [sta::net_load_pins [get_nets clk]]
  foreach driver [concat $gates [array names tree]] {
    foreach output [get_pins -of_objects $driver -filter "direction == output"] {
      if {[$output net] ne "NULL"} {
        lappend clock_pins $output {*}[sta::net_load_pins [$output net]]
      }
    }
  }
  set_assigned_transition 20 $clock_pins
}

foreach gate $gates {
  foreach pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA || direction == output"] {
    if {[lindex [get_property $pin activity] 2] ne "saif"} {
      fail "[get_full_name $pin] has no activity from $::env(POWER_SAIF)"
    }
  }
}

# ----------------------------------------------------------------------------
# Power by instance
# ----------------------------------------------------------------------------
# Net switching power counts at the driver, so the clock tree carries the
# wire and the clock pins that it drives.
set rows {
  tree_ungated   "clock tree, ungated"
  tree_root      "clock tree, behind root gates only"
  tree_gated     "clock tree, behind other gates"
  gate_root      "root gates"
  gate_sram      "SRAM gates"
  gate_inner     "other clock gates"
  clock_ungated  "register clock pins, ungated"
  clock_root     "register clock pins, root gates only"
  clock_gated    "register clock pins, other gates"
  data           "register data and internal"
  hold           "hold buffers"
  logic          "logic"
  leakage        "leakage"
}
foreach {row label} $rows {
  foreach level $levels {
    set power($row,$level) 0.0
    set cells($row,$level) 0
  }
}

proc add {row level watts} {
  global power cells
  set power($row,$level) [expr {$power($row,$level) + $watts}]
  incr cells($row,$level)
}

array set is_register {}
foreach register [all_registers -cells] {
  set is_register($register) 1
}

set macros 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    incr macros
    if {![info exists domain_of($inst)] || [gate_kind $domain_of($inst)] ne "sram"} {
      fail "SRAM [get_full_name $inst] is not clocked by its wrapper gate"
    }
    continue
  }
  set name  [get_full_name $inst]
  set level [expr {[regexp {^(u_part\d)/} $name -> part] ? $part : "top"}]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set dynamic [expr {$internal + $switching}]
  add leakage $level $leakage

  if {[get_property $inst is_clock_gate]} {
    add gate_[gate_kind $inst] $level $dynamic
    set gate_power($inst) $dynamic
  } elseif {[info exists tree($inst)]} {
    set kind [gate_kind $domain_of($inst)]
    add tree_[expr {$kind in {ungated root} ? $kind : "gated"}] $level $dynamic
  } elseif {[info exists is_register($inst)]} {
    if {![info exists domain_of($inst)]} {
      fail "register $name is not on the clock"
    }
    set register_power($inst) [list $level $internal $switching]
  } elseif {[regexp {(^|/)hold\d+$} $name]} {
    add hold $level $dynamic
  } else {
    add logic $level $dynamic
  }
}

# Standard cells are the design less its macros (groups: total, sequential,
# combinational, clock, macro, pad).
set groups [sta::design_power $scene]
set cells_total [expr {[lindex $groups 3] - [lindex $groups 19]}]

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------
# OpenSTA gives one internal power for a cell. With every pin but the clock
# held still (density 0, duty kept for the when conditions), what remains
# is the clock pin's own; the rest, with the output net, is data power.
# Setting an activity drops the propagated ones, so every duty is read first.
set still {}
foreach inst [array names register_power] {
  foreach pin [get_pins -of_objects $inst] {
    if {![get_property $pin is_clock]} {
      lappend still $pin [lindex [get_property $pin activity] 1]
    }
  }
}
foreach {pin duty} $still {
  set_power_activity -pins $pin -density 0 -duty $duty
}
foreach inst [array names register_power] {
  lassign $register_power($inst) level internal switching
  set clock_pin [lindex [sta::instance_power $inst $scene] 0]
  set kind [gate_kind $domain_of($inst)]
  add clock_[expr {$kind in {ungated root} ? $kind : "gated"}] $level $clock_pin
  add data $level [expr {$internal - $clock_pin + $switching}]
  set clock_power($inst) $clock_pin
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# A category with no cell stops the report. The clock tree and the hold
# buffers exist only from the clock-tree stage on.
foreach {row label} $rows {
  set count 0
  foreach level $levels {
    incr count $cells($row,$level)
  }
  set expected [expr {$row in {tree_ungated tree_root tree_gated hold} ? ($stage eq "final") : 1}]
  if {$expected && $count == 0} {
    fail "no cell in the category \"$label\""
  }
  if {$row eq "hold" && $stage eq "placed" && $count > 0} {
    fail "$count hold buffers in a placed netlist"
  }
}
if {$macros == 0} {
  fail "no SRAM in the netlists"
}

# OpenSTA sums its total in single precision, which drifts by a few tenths
# of a percent over 180,000 cells of leakage at idle.
set sum 0.0
foreach {row label} $rows {
  foreach level $levels {
    set sum [expr {$sum + $power($row,$level)}]
  }
}
if {abs($sum - $cells_total) > 0.01 * $cells_total} {
  fail [format "categories add up to %.4f mW, the standard cells draw %.4f mW" [expr {$sum * 1e3}] [expr {$cells_total * 1e3}]]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts [format "Standard-cell power of the %s run by category and level, mW (%s netlists)" $run $stage]
puts [format "%-38s %8s %8s %8s %8s %8s %9s %7s %7s" category {*}$levels block share cells]
foreach {row label} $rows {
  set block 0.0
  set count 0
  set values {}
  foreach level $levels {
    lappend values [expr {$power($row,$level) * 1e3}]
    set block [expr {$block + $power($row,$level)}]
    incr count $cells($row,$level)
  }
  puts [format "%-38s %8.4f %8.4f %8.4f %8.4f %8.4f %9.4f %6.1f%% %7d" $label {*}$values \
          [expr {$block * 1e3}] [expr {100.0 * $block / $sum}] $count]
}
set values {}
foreach level $levels {
  set level_sum 0.0
  foreach {row label} $rows {
    set level_sum [expr {$level_sum + $power($row,$level)}]
  }
  lappend values [expr {$level_sum * 1e3}]
}
puts [format "%-38s %8.4f %8.4f %8.4f %8.4f %8.4f %9.4f %6.1f%%" total {*}$values [expr {$sum * 1e3}] 100.0]

# Gate duty and branch power
# A branch is the gate, the tree in its domain and the clock pins of the
# registers that it clocks directly. The inner gates listed are those of
# u_part0 with the most sinks.
foreach inst [array names domain_of] {
  set gate $domain_of($inst)
  if {$gate eq "port"} {
    continue
  }
  if {[info exists tree($inst)]} {
    lappend branch_tree($gate) $inst
  } else {
    lappend branch_sinks($gate) $inst
  }
}

set listed {}
set inner {}
foreach gate $gates {
  set kind [gate_kind $gate]
  if {$kind eq "root"} {
    lappend listed $gate
  } elseif {$kind eq "inner" && [string match u_part0/* [get_full_name $gate]]} {
    lappend inner [list $gate [llength [expr {[info exists branch_sinks($gate)] ? $branch_sinks($gate) : {}}]]]
  }
}
foreach pair [lrange [lsort -integer -decreasing -index 1 $inner] 0 7] {
  lappend listed [lindex $pair 0]
}

puts ""
puts [format "Clock gates of the %s run: enable high and clocked as a share of cycles, power in mW" $run]
puts [format "%-38s %6s %7s %7s %8s %8s %8s %8s" gate sinks buffers gates "enable" clocked own branch]
foreach gate $listed {
  set sinks [expr {[info exists branch_sinks($gate)] ? $branch_sinks($gate) : {}}]
  set buffers [expr {[info exists branch_tree($gate)] ? $branch_tree($gate) : {}}]
  set branch $gate_power($gate)
  set registers 0
  set subgates 0
  foreach sink $sinks {
    if {[info exists clock_power($sink)]} {
      set branch [expr {$branch + $clock_power($sink)}]
      incr registers
    } elseif {[get_property $sink is_clock_gate]} {
      incr subgates
    }
  }
  foreach buffer $buffers {
    lassign [sta::instance_power $buffer $scene] internal switching
    set branch [expr {$branch + $internal + $switching}]
  }
  set enable_duty   [lindex [get_property [get_pins -of_objects $gate -filter "lib_pin_name == ENA"] activity] 1]
  set clock_density [lindex [get_property [get_pins -of_objects $gate -filter "direction == output"] activity] 0]
  puts [format "%-38s %6d %7d %7d %7.1f%% %7.1f%% %8.4f %8.4f" [get_full_name $gate] $registers [llength $buffers] \
          $subgates [expr {100.0 * $enable_duty}] [expr {100.0 * $clock_density * $period_ps * 1e-12 / 2}] \
          [expr {$gate_power($gate) * 1e3}] [expr {$branch * 1e3}]]
}
