# ============================================================================
# check_floorplan.tcl : floorplan and scan rules of umq_part
# ============================================================================
# Run from the repository root on a placed database, with the floorplan
# database of the same run in FLOORPLAN_DB:
#   FLOORPLAN_DB=build/umq_part/.../2_floorplan.odb \
#     openroad -exit -no_splash -db build/umq_part/.../3_place.odb scripts/check_floorplan.tcl
# It prints one line a rule and exits with 1 if any rule fails.

set max_start_utilization 0.54
set max_utilization 0.65
set halo            2.0
set min_channel     8.0
set head_channel    6.0
set chains          4
set max_imbalance   0.10
set planned_row {
  u_key_sram0     MY
  u_bucket_sram0  R0
  u_arrival_sram0 MY
  u_arrival_sram1 R0
  u_bucket_sram1  MY
  u_key_sram1     R0
  u_head_sram     MY
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc result {rule ok detail} {
  global failures
  puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $rule $detail]
  if {!$ok} { incr failures }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings {}
set config [open flow/umq_part/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set layers [list [dict get $settings MIN_ROUTING_LAYER] [dict get $settings MAX_ROUTING_LAYER]]
result routing_layers [expr {$layers eq {M2 M5}}] "signals on [join $layers -]"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match fakeram* [$master getName]]} {
    dict set srams [lindex [split [$inst getName] .] 0] $inst
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$cell_area / $core_area}]
result utilization [expr {$utilization <= $max_utilization}] \
  [format "%.1f%% of %.0f um2 (limit %.0f%%)" [expr {100 * $utilization}] $core_area [expr {100 * $max_utilization}]]

# The starting utilization is read from the floorplan database, which holds
# the synthesized cells after the scan swap, the taps and the SRAMs, before
# placement adds any buffer.
set start_db [odb::dbDatabase_create]
if {![info exists ::env(FLOORPLAN_DB)] || ![file exists $::env(FLOORPLAN_DB)]} {
  result start_utilization 0 "no floorplan database in FLOORPLAN_DB"
} else {
  odb::read_db $start_db $::env(FLOORPLAN_DB)
  set start_block [[$start_db getChip] getBlock]
  set start_area 0.0
  foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set start_core [$start_block getCoreArea]
  set start_core_area [expr {[microns [$start_core dx]] * [microns [$start_core dy]]}]
  set start_utilization [expr {$start_area / $start_core_area}]
  result start_utilization [expr {$start_utilization <= $max_start_utilization && $start_core_area == $core_area}] \
    [format "%.1f%% (%.0f of %.0f um2, limit %.0f%%)" [expr {100 * $start_utilization}] $start_area \
      $start_core_area [expr {100 * $max_start_utilization}]]
}

# ----------------------------------------------------------------------------
# SRAM row
# ----------------------------------------------------------------------------
set planned [dict keys $planned_row]
result sram_count [expr {[lsort [dict keys $srams]] eq [lsort $planned]}] \
  "[dict size $srams] SRAMs: [lsort [dict keys $srams]]"

set row {}
dict for {wrapper inst} $srams {
  lappend row [list [[$inst getBBox] xMin] $wrapper $inst]
}
set row [lsort -integer -index 0 $row]
set order [lmap entry $row { lindex $entry 1 }]
result sram_order [expr {$order eq $planned}] [join $order " "]

set wrong {}
foreach entry $row {
  lassign $entry x wrapper inst
  set box [$inst getBBox]
  if {[$inst getOrient] ne [dict get $planned_row $wrapper]} { lappend wrong "$wrapper [$inst getOrient]" }
  if {[$core yMax] - [$box yMax] > 0.05 * $dbu} { lappend wrong "$wrapper below the north edge" }
  if {![$inst isFixed]} { lappend wrong "$wrapper not fixed" }
}
result sram_orientation [expr {![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "mirrored in pairs, flush with the north edge, fixed"}]

# Neighbours whose pins face each other need a channel between them.
set narrow {}
foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
  set west [lindex $left 2]
  set east [lindex $right 2]
  set gap [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  if {$gap < 0} { lappend narrow "[lindex $left 1] overlaps [lindex $right 1]" }
  if {[$west getOrient] eq "MY" && [$east getOrient] eq "R0" && $gap < $min_channel} {
    lappend narrow [format "%s-%s %.1f um" [lindex $left 1] [lindex $right 1] $gap]
  }
}
result sram_channels [expr {![llength $narrow]}] \
  [expr {[llength $narrow] ? [join $narrow ", "] : "pin channels at least $min_channel um"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set keepouts {}
foreach entry $row {
  set box [[lindex $entry 2] getBBox]
  set margin [expr {round($halo * $dbu)}]
  lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] [lindex $entry 1]]
}
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1 wrapper
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[$inst getName] at $wrapper"
    }
  }
}
result keepouts [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "no cell within $halo um of an SRAM"}]

# Pin channels hold SRAM nets only, so no cell but a well tap may sit
# between an SRAM's pin edge and its neighbour, or within the last SRAM's
# channel.
set channels {}
foreach left $row right [lrange $row 1 end] {
  set west [lindex $left 2]
  if {[$west getOrient] ne "MY"} continue
  set box [$west getBBox]
  if {$right ne ""} {
    set x1 [[[lindex $right 2] getBBox] xMin]
  } else {
    set x1 [expr {[$box xMax] + round($head_channel * $dbu)}]
  }
  lappend channels [list [$box xMax] [$box yMin] $x1 [$box yMax] [lindex $left 1]]
}
set occupants {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set box [$inst getBBox]
  foreach channel $channels {
    lassign $channel x0 y0 x1 y1 wrapper
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend occupants "[$inst getName] east of $wrapper"
    }
  }
}
result pin_channels [expr {![llength $occupants]}] \
  [expr {[llength $occupants] ? "[llength $occupants] cells, first [lindex $occupants 0]" : "[llength $channels] SRAM pin channels hold no cells"}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set max_level [[$tech findLayer M5] getRoutingLevel]
set misplaced {}
set supply_layers {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$supply} {
        dict set supply_layers [$layer getName] 1
      } elseif {[$box xMax] != [$die xMax] || [$layer getRoutingLevel] > $max_level} {
        lappend misplaced "[$bterm getName] [$layer getName]"
      }
    }
  }
  if {![llength [$bterm getBPins]]} { lappend misplaced "[$bterm getName] unplaced" }
}
result signal_pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off the east edge or above M5, first [lindex $misplaced 0]" : "all on the east edge, M5 and below"}]
result supply_pins [expr {[dict keys $supply_layers] eq {M6}}] "supply pins on [dict keys $supply_layers]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Loads on the scan path behind a net, looking through buffers.
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_buffer $inst]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} { lappend found {*}[scan_loads $out] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}

# The clock branch of a pin: the gate or port behind the clock buffers.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [$net getName] }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|CLKBUF|HB|INV)} [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set lengths {}
set visited {}
set chain_errors {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set branch ""
  set latched 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_errors "chain $chain forks or stops after $length flops ([llength $loads] loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} { lappend chain_errors "chain $chain ends at [$object getName]" }
      break
    }
    if {$kind eq "latch"} {
      set latched 1
      set net [[$object findITerm Q] getNet]
      continue
    }
    set here [clock_branch [$object findITerm CLK]]
    if {$branch ne "" && $here ne $branch && !$latched} {
      lappend chain_errors "chain $chain changes branch at [$object getName] without a lockup"
    }
    if {[dict exists $visited [$object getName]]} {
      lappend chain_errors "[$object getName] is in two chains"
      break
    }
    dict set visited [$object getName] $chain
    set branch $here
    set latched 0
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}

set unchained 0
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]] && ![dict exists $visited [$inst getName]]} { incr unchained }
  if {[string match DFF* [$master getName]]} { incr plain }
}
if {$unchained} { lappend chain_errors "$unchained scan flops in no chain" }
if {$plain} { lappend chain_errors "$plain flops without scan" }
result scan_chains [expr {![llength $chain_errors]}] \
  [expr {[llength $chain_errors] ? [join [lrange $chain_errors 0 2] "; "] : "$chains chains through every flop, lockups at branch changes"}]

# Every flop and every clock gate takes its scan enable from scan_en.
set enables 0
set stray {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  incr enables
  if {[clock_branch [$inst findITerm SE]] ne "scan_en"} { lappend stray [$inst getName] }
}
result scan_enable [expr {![llength $stray]}] \
  [expr {[llength $stray] ? "[llength $stray] SE pins off scan_en, first [lindex $stray 0]" : "$enables SE pins on scan_en"}]

set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
result scan_balance [expr {$shortest > 0 && $longest <= (1 + $max_imbalance) * $shortest}] \
  "lengths [join $lengths " "]"

# ----------------------------------------------------------------------------
if {$failures} {
  puts "$failures rules failed"
  exit 1
}
puts "all rules pass"
