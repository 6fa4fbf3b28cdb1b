# ============================================================================
# eco_round.tcl : buffer and clock repairs on the routed top
# ============================================================================
# Third step of the repair stage, after the threshold swaps. It reads the
# swapped database with the parasitics that eco.tcl extracted, makes the
# repairs below and legalizes only the cells it added. The router then
# takes the whole block again, from about as many violations as the
# detailed route began with. Slews and arrivals are read at the slow corner.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_1_grt.sdc
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
source $::env(UMQ_FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}

proc report_state {label} {
  puts [format "eco round %s: setup %.1f ps, hold %.1f ps, slew violations %d" \
    $label [sta::worst_slack -max] [sta::worst_slack -min] [sta::max_slew_violation_count]]
}
report_state before

# Nets whose wires are rebuilt at the end
set touched [dict create]
proc touch {name} {
  dict set ::touched $name 1
}

# The database escapes the brackets of flattened names, which STA does not.
proc pin_name {iterm} {
  return [string map {\\ {}} [$iterm getName /]]
}

# Centre of a pin, which on a partition lies far from the instance origin
proc pin_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# insert_buffer appends a number to the names it is given, so the new
# buffer is found from what it returns. Its nets are routed again.
proc add_buffer {args} {
  set inst [$::block findInst [get_full_name [insert_buffer {*}$args]]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      touch [[$iterm getNet] getName]
    }
  }
  return $inst
}

proc microns {dbu_value} {
  return [expr {double($dbu_value) / $::dbu}]
}

# Cells of the routed database, which stay where they are
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Input ports far from their loads
# ----------------------------------------------------------------------------
# The port's driving cell (BUFx2) cannot drive the 100 um or more from a
# west or south pin to the input buffer beside the logic, which reached
# 388 ps of slew in run S8. A buffer beside the pin drives that wire.
set port_reach   80.0
set port_buffers 0
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach 0.0
  foreach iterm [$net getITerms] {
    lassign [pin_xy $iterm] x y
    set reach [expr {max($reach, [microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
  }
  if {$reach <= $port_reach} continue

  # Just inside the core, level with the pin
  set x [expr {min(max($pin_x, [$core xMin] + $dbu), [$core xMax] - 2 * $dbu)}]
  set y [expr {min(max($pin_y, [$core yMin] + $dbu), [$core yMax] - 2 * $dbu)}]
  set name [$net getName]
  add_buffer -net [get_nets $name] -buffer_cell BUFx6f_ASAP7_75t_L \
    -location [list [microns $x] [microns $y]] \
    -buffer_name port_buffer_ -net_name port_net_
  incr port_buffers
}
puts "eco round: $port_buffers input ports buffered beside their pins"

# ----------------------------------------------------------------------------
# Signal nets over the slew limit
# ----------------------------------------------------------------------------
# A net of many loads can be routed as a long comb on the lower layers, so
# its far loads see several times the slew that placement estimated (net3858
# of run T9: 128 loads, 384 ps). Its loads are split into groups of at most
# 24 by position, each behind a buffer at the group's centre.
set slew_limit [expr {0.8 * [sta::max_slew_check_limit]}]
set group_size 24

proc split_loads {loads} {
  if {[llength $loads] <= $::group_size} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis 1
  if {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] >
      [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]} {
    set axis 2
  }
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

set split_nets {}
foreach pin [get_pins -of_objects [get_cells *] -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $slew_limit} continue
  set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  if {[dict exists $touched $name]} continue
  if {[lsearch -exact $split_nets $name] < 0} {
    lappend split_nets $name
  }
}

set split_buffers 0
foreach name $split_nets {
  set net [$block findNet $name]
  if {[$net getSigType] eq "CLOCK"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    lappend loads [list [pin_name $iterm] [microns $x] [microns $y]]
  }
  # A long net of few loads takes one repeater halfway to its loads.
  set groups [split_loads $loads]
  set halfway [expr {[llength $groups] == 1}]
  set driver [$net getFirstOutput]
  if {$halfway && $driver eq "NULL"} continue
  foreach group $groups {
    set pins [lmap load $group { lindex $load 0 }]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    if {$halfway} {
      lassign [pin_xy $driver] driver_x driver_y
      set x [expr {($x + [microns $driver_x]) / 2}]
      set y [expr {($y + [microns $driver_y]) / 2}]
    }
    add_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins $pins] \
      -location [list $x $y] -buffer_name split_buffer_ -net_name split_net_
    incr split_buffers
  }
  touch $name
}
puts "eco round: [llength $split_nets] nets over $slew_limit ps of slew, $split_buffers buffers"

# ----------------------------------------------------------------------------
# Clock nets over the clock slew limit
# ----------------------------------------------------------------------------
# The clock slew limit is 60 ps at the typical corner. A leaf net whose
# sinks spread over 40 um can exceed it at the far end. The sinks beyond
# 20 um of the driver go behind a clock buffer at their centre.
set clock_slew 55.0
set clock_nets {}
set sinks [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DLL*"] -filter "name == CLK"]
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew < $clock_slew} continue
  set name [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
  if {[lsearch -exact $clock_nets $name] < 0} {
    lappend clock_nets $name
  }
}

set clock_buffers 0
foreach name $clock_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [pin_xy $driver] driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_xy $iterm] x y
    if {[microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > 20.0} {
      lappend far [list [pin_name $iterm] [microns $x] [microns $y]]
    }
  }
  if {[llength $far] == 0} continue
  set pins [lmap load $far { lindex $load 0 }]
  set x [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / [llength $far]}]
  set y [expr {[tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / [llength $far]}]
  set buffer [add_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $pins] \
    -location [list $x $y] -buffer_name clock_split_buffer_ -net_name clock_split_net_]
  [[$buffer findITerm Y] getNet] setSigType CLOCK
  puts "eco round: $name, [llength $far] of its sinks behind [$buffer getName]"
  incr clock_buffers
}

# ----------------------------------------------------------------------------
# Partitions against the top's flops
# ----------------------------------------------------------------------------
# The tree step lines the top's flops up with the partitions on placement
# estimates, and routing leaves the top's flops later than estimated. The
# spans are read again on the extracted layout, each partition's from its
# clk pin and the register arrivals of its view. Whole delay buffers
# ahead of every partition's clk pin are added, or taken out where the
# tree step added them, to give the least span over both corners within
# the insertion limit.
source [file join [file dirname [info script]] clock_report.tcl]
set skew_limit      100.0
set insertion_limit 595.0
set latch_margin    10.0
set delay_master    BUFx24_ASAP7_75t_L
set delay_step      {slow 25.0 fast 15.0}

set spans {}
foreach corner {slow fast} {
  dict set spans $corner [umq_clock_spans $corner]
  puts [format "eco round: %s top sinks %.1f to %.1f ps, partitions %.1f to %.1f ps" \
    $corner {*}[dict get $spans $corner]]
}

proc shifted_span {spans corner count} {
  lassign [dict get $spans $corner] top_least top_latest part_least part_latest
  set move [expr {$count * [dict get $::delay_step $corner]}]
  return [list [expr {min($top_least, $part_least + $move)}] [expr {max($top_latest, $part_latest + $move)}]]
}

set partitions [lmap cell [get_cells -filter "ref_name == umq_part" *] {get_full_name $cell}]
set delay_buffers {}
foreach name $partitions {
  foreach cell [get_cells -quiet ${name}_clock_delay*] {
    lappend delay_buffers [get_full_name $cell]
  }
}
set removable [expr {[llength $delay_buffers] / [llength $partitions]}]

set best_count 0
set best_span  1e9
for {set count [expr {-$removable}]} {$count <= 3} {incr count} {
  set worst 0.0
  foreach corner {slow fast} {
    lassign [shifted_span $spans $corner $count] least latest
    if {$latest > $insertion_limit - $latch_margin} {
      set worst 1e9
    }
    set worst [expr {max($worst, $latest - $least)}]
  }
  if {$worst < $best_span - 1.0 || ($worst < $best_span + 1.0 && abs($count) < abs($best_count))} {
    set best_count $count
    set best_span  $worst
  }
}

if {$best_span >= 1e9} {
  lassign [dict get $spans slow] top_least top_latest part_least part_latest
  utl::error FLW 64 [format "The sinks other than lockup latches reach %.1f ps at SS, beyond %.1f ps." \
    [expr {max($top_latest, $part_latest)}] [expr {$insertion_limit - $latch_margin}]]
}

if {$best_count > 0} {
  foreach name $partitions {
    set driver [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    lassign [[$driver getInst] getLocation] driver_x driver_y
    for {set index 0} {$index < $best_count} {incr index} {
      add_buffer -buffer_cell $delay_master -load_pins [list $name/clk] \
        -location [list [microns $driver_x] [microns $driver_y]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock
    }
  }
} elseif {$best_count < 0} {
  set removed {}
  foreach name $partitions {
    set own [lsearch -all -inline $delay_buffers ${name}_clock_delay*]
    lappend removed {*}[lrange $own 0 [expr {-$best_count - 1}]]
  }
  foreach name $removed {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} {
        touch [[sta::sta_to_db_net $net] getName]
      }
    }
  }
  remove_buffers {*}$removed
}
foreach corner {slow fast} {
  puts [format "eco round: %s sinks %.1f to %.1f ps with %d delay buffers more ahead of each partition" \
    $corner {*}[shifted_span $spans $corner $best_count] $best_count]
}

# The port reference of the flat timing moves with the partitions.
umq_inputs_to_flat_reference $::umq_port_reference

# ----------------------------------------------------------------------------
# Lockup latches on late branches
# ----------------------------------------------------------------------------
# A lockup latch opens on the falling edge, which runs up to 75 ps behind
# the rising one through the top's tree, so latches on ordinary leaf nets
# opened up to 30 ps after the latest flop (run T13, flat skew 129.1 ps).
# Each group of late latches gets a clock buffer of its own, fed from the
# nearby tree pin whose falling edge lands the group nearest the middle of
# the allowed window. Hanging the latches on early leaf nets instead (runs
# R2 and T13) added their wire to those nets and broke the clock slew limit
# (66.0 ps at TT), and 14 latches found no early leaf within reach.
# Arrivals are midway between early and late at the slow corner, as the
# flat skew check takes them. The window follows the other sinks, as
# placed above, and ends inside the insertion limit.
lassign [shifted_span $spans slow $best_count] earliest latest
set latch_earliest [expr {$latest - $skew_limit + $latch_margin}]
set latch_latest   [expr {min($earliest + $skew_limit, $insertion_limit) - $latch_margin}]
set latch_target   [expr {($latch_earliest + $latch_latest) / 2}]
puts [format "eco round: sinks from %.1f to %.1f ps, latches open from %.1f to %.1f ps" \
  $earliest $latest $latch_earliest $latch_latest]
if {$latch_earliest >= $latch_latest} {
  utl::error FLW 62 "The sinks other than lockup latches span more than [expr {$skew_limit - 2 * $latch_margin}] ps."
}

proc fall_latency {pin} {
  return [umq_pin_arrival $pin slow fall]
}

# Latencies are read before the first change, because the arrival search
# reads the timing graph as it was last updated. Latches within the margin
# of the limit take a buffer too, because in run R3 the routed changes made
# latches that had opened in time up to 14 ps later (520.8 ps at the end).
set late_latches {}
set latch_latency {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ DLL*"] -filter "name == CLK"] {
  set latency [fall_latency $pin]
  if {$latency eq ""} {
    utl::error FLW 48 "No falling clock edge reaches [get_full_name $pin]."
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  dict set latch_latency [$inst getName] $latency
  if {$latency > $latch_latest - $latch_margin} {
    lappend late_latches [list $inst $latency {*}[pin_xy [$inst findITerm CLK]]]
  }
}

# Polarity of a clock net, from the inverters between it and the clock port
proc inverted {net} {
  set flips 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $flips
    }
    set inst [$driver getInst]
    if {[regexp {^(CK)?INV} [[$inst getMaster] getName]]} {
      set flips [expr {!$flips}]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 1
    }
    set net [$input getNet]
  }
  return 1
}

# Tap points: the sink pins of every upright clock net that feeds no
# partition or SRAM, whose arrivals stay as the top's balance set them. A
# clock gate's output is no tap point, because the gate drives its tree's
# root buffer weakly. In run R3 two buffers on gate _23335_'s output made
# the whole branch under it later.
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
  set pins {}
  set usable 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(umq_part|fakeram)} [[[$iterm getInst] getMaster] getName]]} {
      set usable 0
      break
    }
    lappend pins $iterm
  }
  if {!$usable || [llength $pins] == 0 || [inverted $net]} continue
  foreach iterm $pins {
    set latency [fall_latency [get_pins [pin_name $iterm]]]
    if {$latency eq ""} continue
    lappend taps [list [$net getName] $latency {*}[pin_xy $iterm]]
  }
}
puts "eco round: [llength $taps] tap points for [llength $late_latches] late lockup latches"

# The buffer delay is that of a BUFx4f with up to four latches and no
# wire, 18 to 34 ps at SS on run T13's database. Its wire to the latches
# adds about 0.6 ps per um (run T11: 29 um, 17.6 ps). Late latches within
# 10 um share a buffer, and a tree net feeds at most two new buffers. A
# group with no tap point within 40 um looks as far as 80 um.
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set buffer_delay  25.0
set wire_delay_per_um 0.6
set group_reach   10.0
set group_size    4
set tap_reaches   {40.0 80.0}
set taps_per_net  2
set hold_uncertainty 8.0
set taken    [dict create]
set grouped  [dict create]
set branches 0
set made_branches {}
foreach late [lsort -real -index 2 $late_latches] {
  lassign $late seed seed_latency seed_x seed_y
  if {[dict exists $grouped [$seed getName]]} continue
  set group [list $late]
  dict set grouped [$seed getName] 1
  foreach other $late_latches {
    lassign $other inst latency x y
    if {[dict exists $grouped [$inst getName]] || [llength $group] >= $group_size} continue
    if {[microns [expr {abs($x - $seed_x) + abs($y - $seed_y)}]] <= $group_reach} {
      lappend group $other
      dict set grouped [$inst getName] 1
    }
  }
  set group_x [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
  set group_y [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 3}]] / [llength $group]}]
  set names [lmap member $group {[lindex $member 0] getName}]

  # Nearest the window's middle, with a quarter of a ps for each um of wire
  set best ""
  set best_score 1e12
  foreach tap_reach $tap_reaches {
    foreach tap $taps {
      lassign $tap name latency x y
      if {[dict exists $taken $name] && [dict get $taken $name] >= $taps_per_net} continue
      set distance [microns [expr {abs($x - $group_x) + abs($y - $group_y)}]]
      if {$distance > $tap_reach} continue
      set predicted [expr {$latency + $buffer_delay + $wire_delay_per_um * $distance}]
      if {$predicted < $latch_earliest + 5.0 || $predicted > $latch_latest - 5.0} continue
      set score [expr {abs($predicted - $latch_target) + 0.25 * $distance}]
      if {$score < $best_score} {
        set best $tap
        set best_score $score
      }
    }
    if {$best ne ""} break
  }
  # Where every suitable tree net already feeds two new buffers, the
  # group joins a new buffer nearby that drives at most two latches more.
  set joined ""
  if {$best eq ""} {
    set best_score 1e12
    foreach made $made_branches {
      lassign $made branch_name name latency x y members
      if {$members + [llength $group] > $group_size + 2} continue
      set distance [microns [expr {abs($x - $group_x) + abs($y - $group_y)}]]
      if {$distance > [lindex $tap_reaches end]} continue
      set predicted [expr {$latency + $buffer_delay + $wire_delay_per_um * $distance}]
      if {$predicted < $latch_earliest + 5.0 || $predicted > $latch_latest - 5.0} continue
      set score [expr {abs($predicted - $latch_target) + 0.25 * $distance}]
      if {$score < $best_score} {
        set joined $made
        set best_score $score
      }
    }
  }
  if {$best eq "" && $joined eq ""} {
    puts "eco round: no tap point within [lindex $tap_reaches end] um of [join $names]"
    continue
  }

  if {$joined ne ""} {
    lassign $joined branch_name name latency x y members
    set branch [$block findNet $branch_name]
    set buffer [[$branch getFirstOutput] getInst]
    set index [lsearch -exact -index 0 $made_branches $branch_name]
    lset made_branches $index 5 [expr {$members + [llength $group]}]
  } else {
    lassign $best name latency x y
    dict incr taken $name
    set buffer [odb::dbInst_create $block $buffer_master latch_clock_buffer_$branches]
    set branch [odb::dbNet_create $block latch_clock_net_$branches]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect [$block findNet $name]
    [$buffer findITerm Y] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    touch $name
    touch [$branch getName]
    lappend made_branches [list [$branch getName] $name $latency $x $y [llength $group]]
    incr branches
  }
  foreach member $group {
    lassign $member inst before latch_x latch_y
    set clock [$inst findITerm CLK]
    touch [[$clock getNet] getName]
    $clock disconnect
    $clock connect $branch

    # The parasitics hold no wire from the buffer to the latch, so its
    # clock arrives later than this session sees. In run T11 a 29 um wire
    # made a latch 17.6 ps later at FF, and hold missed by 5.0 ps. The hold
    # repair below gets that much more margin at the latch.
    set distance [microns [expr {abs($latch_x - $x) + abs($latch_y - $y)}]]
    set allowance [expr {max(4.0, $wire_delay_per_um * $distance)}]
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $allowance}] [get_pins [pin_name $clock]]
    dict set latch_latency [$inst getName] [expr {$latency + $buffer_delay + $wire_delay_per_um * $distance}]
  }
  puts [format "eco round: %s on %s (%.1f ps, %.1f um) for %s" [$buffer getName] $name $latency \
    [microns [expr {abs($x - $group_x) + abs($y - $group_y)}]] \
    [join [lmap member $group {format "%s %.1f" [[lindex $member 0] getName] [lindex $member 1]}] ", "]]
}

# Arrivals without the new wires
sta::worst_slack_cmd max
set opened {}
foreach late $late_latches {
  lappend opened [fall_latency [get_pins [pin_name [[lindex $late 0] findITerm CLK]]]]
}
puts [format "eco round: %d clock buffers for %d late lockup latches, which now open from %.1f to %.1f ps" \
  $branches [llength $late_latches] [tcl::mathfunc::min {*}$opened] [tcl::mathfunc::max {*}$opened]]

# Every latch against the window, the new wires counted. Routing a block
# whose latches miss the flat limits would take hours for nothing.
set misplaced {}
dict for {name latency} $latch_latency {
  if {$latency < $latch_earliest || $latency > $latch_latest} {
    lappend misplaced [format "%s %.1f" $name $latency]
  }
}
set predicted [dict values $latch_latency]
puts [format "eco round: with their wires the %d lockup latches open from %.1f to %.1f ps" \
  [llength $predicted] [tcl::mathfunc::min {*}$predicted] [tcl::mathfunc::max {*}$predicted]]
if {[llength $misplaced]} {
  utl::error FLW 63 "[llength $misplaced] lockup latches open outside [format %.1f $latch_earliest] to\
    [format %.1f $latch_latest] ps: [join [lrange $misplaced 0 9] {, }]"
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
# Sign-off read hold 3.5 ps below this session on run T9, and the routes
# of the changed clock nets cost up to 10 ps more in run T10, which the
# estimate before routing does not see. New nets have no wire here either,
# and in run R2 setup fell from +35.7 ps here to -14.6 ps once routed, on
# a path through two hold buffers, so hold buffers keep 25 ps of setup.
#
# The nets from each input port through its port buffer have one load
# each, so a hold buffer there delays every load of the port. In run T20
# two hold buffers on the post_valid chain, one of them driving 81 ps of
# wire once routed, left a root clock-gate enable at -29.3 ps of setup.
# Those nets are held, so the hold buffers go in beside the flops.
set port_chain {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  lappend port_chain $net
}
foreach net [$block getNets] {
  if {[string match port_net_* [$net getName]]} {
    lappend port_chain $net
  }
}
foreach net $port_chain {
  $net setDoNotTouch 1
}
set hold_margin 12
repair_timing -hold -hold_margin $hold_margin -setup_margin 25 -verbose
foreach net $port_chain {
  $net setDoNotTouch 0
}
set chain_buffers 0
foreach net $port_chain {
  foreach iterm [$net getITerms] {
    if {[string match hold* [[$iterm getInst] getName]]} {
      incr chain_buffers
    }
  }
}
puts "eco round: [llength $port_chain] port nets held, $chain_buffers hold buffers on them"
report_state "after repairs, before routing"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Every cell that was placed before stays where it is.
set fixed {}
set added {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  } else {
    lappend added $inst
  }
}
puts "eco round: [llength $added] cells added"
# The cells beside the west and south pins crowd a few rows of the channel,
# and the default search of 27 um left 26 hold buffers unplaced there.
detailed_placement -max_displacement {80 40} \
  -report_file_name $::env(REPORTS_DIR)/5_6_eco_round_placement.json
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of the cells that moved into place
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      touch [$net getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco round: [dict size $touched] nets to route again"
# Access points of the cells beside the new ones
set access_args {}
append_env_var access_args dbProcessNode -db_process_node 1
append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
pin_access {*}$access_args

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_round.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/5_6_eco_round_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1

# The router can still stop on an untouched net whose pin has lost its
# access point (DRT-1231). That net is routed again from scratch.
for {set attempt 1} {$attempt <= 3} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin]} {
    error $message
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  foreach other [$inst getITerms] {
    set net [$other getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round: detailed route stopped at $pin, whose nets are routed again"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
