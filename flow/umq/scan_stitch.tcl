# ============================================================================
# scan_stitch.tcl : top scan chains through the partition chains
# ============================================================================
# Chain k runs from scan_in[k] through chain k mod 4 of u_part(k/4), then
# through a sixteenth of the top's own flops, taken from the quarter of the
# middle column next to that partition. A partition's scan_out comes from
# its last flop through a buffer and no latch, so a lockup latch (DLLx1) is
# put beside each partition port as well as wherever the chain changes clock
# branch among the top's flops. scan_out[k] gets a buffer and no latch, so
# that the port is launched on the rising edge in both modes.
set block  [ord::get_db_block]
set db     [ord::get_db]
set dbu    [$block getDbUnitsPerMicron]
set lockup [$db findMaster DLLx1_ASAP7_75t_R]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]

# Serpentine order over rows of the given height: west to east, then back.
proc serpentine {points band} {
  set rows {}
  foreach point $points {
    dict lappend rows [expr {int([lindex $point 1] / $band)}] $point
  }
  set order {}
  foreach row [lsort -integer [dict keys $rows]] {
    set sweep [lsort -real -index 0 [dict get $rows $row]]
    if {$row % 2} { set sweep [lreverse $sweep] }
    lappend order {*}$sweep
  }
  return $order
}

# Flops of one group, branch by branch, in serpentine order
proc chain_order {points dbu} {
  set branches {}
  foreach point $points {
    set clock [[[lindex $point 2] findITerm CLK] getNet]
    dict lappend branches [$clock getName] $point
  }
  set centres {}
  dict for {clock members} $branches {
    set sum_x 0
    set sum_y 0
    foreach point $members {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $members]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock]
  }
  set order {}
  foreach centre [serpentine $centres [expr {10 * $dbu}]] {
    foreach point [serpentine [dict get $branches [lindex $centre 2]] [expr {3 * $dbu}]] {
      lappend order [lindex $point 2]
    }
  }
  return $order
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# A latch clocked by the branch behind it, open while that clock is low
proc add_lockup {block master name data clock x y} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect $clock
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $out
}

proc midpoint {from to} {
  lassign [$from getLocation] x0 y0
  lassign [$to getLocation] x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Just outside the partition edge that holds the pin, clear of the 2 um
# row halo, so that the legalizer keeps the latch beside the port.
proc beside_port {partition iterm dbu} {
  set edge [$partition getBBox]
  set pin  [$iterm getBBox]
  set gap  [expr {3 * $dbu}]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin xMax] >= [$edge xMax]} {
    set x [expr {[$edge xMax] + $gap}]
  } elseif {[$pin xMin] <= [$edge xMin]} {
    set x [expr {[$edge xMin] - $gap}]
  } elseif {[$pin yMax] >= [$edge yMax]} {
    set y [expr {[$edge yMax] + $gap}]
  } else {
    set y [expr {[$edge yMin] - $gap}]
  }
  return [list $x $y]
}

# ----------------------------------------------------------------------------
# Top flops by quarter of the middle column
# ----------------------------------------------------------------------------
# Split at the median in y, then each half at its median in x, so that the
# four groups are equal to one flop. North-west serves u_part0, north-east
# u_part1, south-west u_part2 and south-east u_part3.
set points {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend points [list $x $y $inst]
  }
}
set points [lsort -integer -index 1 $points]
set half   [expr {[llength $points] / 2}]
set groups {}
foreach rows [list [lrange $points $half end] [lrange $points 0 [expr {$half - 1}]]] {
  set rows [lsort -integer -index 0 $rows]
  set middle [expr {[llength $rows] / 2}]
  lappend groups [lrange $rows 0 [expr {$middle - 1}]] [lrange $rows $middle end]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set latches 0
for {set part 0} {$part < 4} {incr part} {
  set partition [$block findInst u_part$part]
  set flops [chain_order [lindex $groups $part] $dbu]
  set total [llength $flops]

  for {set local 0} {$local < 4} {incr local} {
    set chain [expr {4 * $part + $local}]
    set members [lrange $flops [expr {$local * $total / 4}] [expr {($local + 1) * $total / 4 - 1}]]

    # Into the partition chain, through a buffer at the port
    set port [$block findBTerm "scan_in\[$chain\]"]
    set receiver [odb::dbInst_create $block $buffer "scan_in_buffer_$chain"]
    [$receiver findITerm A] connect [port_net $block "scan_in\[$chain\]"]
    set data [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$receiver findITerm Y] connect $data
    set pin [$port getBBox]
    $receiver setLocation [$pin xMin] [expr {[$pin yMax] + 2 * $dbu}]
    $receiver setPlacementStatus PLACED
    set scan_in [$partition findITerm "scan_in\[$local\]"]
    $scan_in disconnect
    $scan_in connect $data

    set scan_out [$partition findITerm "scan_out\[$local\]"]
    $scan_out disconnect
    set data [odb::dbNet_create $block "scan_u_part${part}_out_$local"]
    $scan_out connect $data
    puts $report "chain $chain scan_in\[$chain\] -> u_part$part chain $local -> [llength $members] flops -> scan_out\[$chain\]"

    # Lockup at the partition port. The partition's flops are clocked
    # through its root gate and its own tree, so the latch takes the root
    # gate's output and holds the partition's last bit for half a cycle.
    set data [add_lockup $block $lockup "scan_lockup_u_part${part}_$local" $data \
      [[$partition findITerm clk] getNet] {*}[beside_port $partition $scan_out $dbu]]
    puts $report "  lockup [[[[lindex $members 0] findITerm CLK] getNet] getName]"
    incr latches

    # Through the top's flops
    set previous ""
    foreach flop $members {
      set clock [[$flop findITerm CLK] getNet]
      if {$previous ne "" && $clock ne [[$previous findITerm CLK] getNet]} {
        set data [add_lockup $block $lockup "scan_lockup_${chain}_$latches" $data \
          [[$previous findITerm CLK] getNet] {*}[midpoint $previous $flop]]
        puts $report "  lockup [$clock getName]"
        incr latches
      }
      [$flop findITerm SI] connect $data
      puts $report "  [$flop getName]"
      set data [output_net $block $flop QN]
      set previous $flop
    }

    # Whatever the RTL put on scan_out gives way to the port buffer.
    set out [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$out getITerms] {
      if {[$iterm isOutputSignal]} { $iterm disconnect }
    }
    set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
    [$driver findITerm A] connect $data
    [$driver findITerm Y] connect $out
    lassign [$previous getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }
}
close $report
eliminate_dead_logic

utl::info FLW 32 "[llength $points] top flops in 16 chains behind the partition chains, $latches lockup latches"
