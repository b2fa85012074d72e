# Floorplan and scan check

# Targets
set target_top_layer       M6
set target_supply_layer    M6
set target_pin_layers      {left M4 right M4 top M5 bottom M5}
set target_chains          8
set target_chain_balance   0.10
set target_utilization     54
set target_placed_util     {50 72}
set target_short_row       14.0
set target_pin_channel     6.0
set target_enable_fanout   32
set target_edges {
  left   {luma_*}
  right  {wb_* fetch_* clk_core}
  top    {link_in_* mbist_in_* scan_in*}
  bottom {link_out_* mbist_out_* scan_out*}
}
set target_macros {fakeram7_256x32 10 fakeram_256x64 5 fakeregfile_32x46 2}

set failures 0
set checks 0

proc pass {text} {
  incr ::checks
  puts "PASS: $text"
}

proc fail {text} {
  incr ::checks
  incr ::failures
  puts "FAIL: $text"
}

proc check {condition text} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $text
  } else {
    fail $text
  }
}

# Read the flow's settings
set settings [dict create]
foreach file $::env(CHECK_SETTINGS) {
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $handle
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing from the flow"
    return ""
  }
  return [dict get $::settings $name]
}

# Read the layout
puts "Reading $::env(CHECK_DEF)"
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# A DEF keeps no core box, so take it from the die and the flow's margin.
set margin [expr {round([setting LANE_CORE_MARGIN] * $dbu)}]
set core [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Flow settings against the targets
puts "\nSettings"
check {[setting MAX_ROUTING_LAYER] eq $target_top_layer} "top routing layer is [setting MAX_ROUTING_LAYER] (target $target_top_layer)"
check {[setting SCAN_CHAINS] == $target_chains} "scan chains set to [setting SCAN_CHAINS] (target $target_chains)"
check {[setting LANE_UTILIZATION] == $target_utilization} \
  "starting utilization set to [setting LANE_UTILIZATION]% (target $target_utilization%)"
check {[setting LANE_PIN_CHANNEL] <= $target_pin_channel} \
  "pin channels set to [setting LANE_PIN_CHANNEL] um (narrow: at most $target_pin_channel um)"
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $dbu)}]

# Outline and utilization
puts "\nOutline"
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
check {$die_width > $die_height} [format "die %.3f x %.3f um is wider than tall" [um $die_width] [um $die_height]]
set cell_area 0.0
set macro_area 0.0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign $target_placed_util low high
check {$utilization >= $low && $utilization <= $high} \
  [format "placed utilization %.1f%% lies in %s%% to %s%%" $utilization $low $high]
check {$unplaced == 0} "$unplaced instances are unplaced"

# Macros
puts "\nMacros"
set counts [dict create]
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
}
foreach {master count} $target_macros {
  set found [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
  check {$found == $count} "$found $master macros (target $count)"
}
set west_edge [$core xMin]
set east_edge [$core xMax]
set boxes {}
set west_group {}
set east_group {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set orientation [$inst getOrient]
  set master [[$inst getMaster] getName]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $orientation $name $master]
  check {$orientation eq "R0" || $orientation eq "MY"} "$name stands upright ($orientation)"
  check {[$core yMax] - [$box yMax] < 0.1 * $dbu} "$name is flush with the north core edge"
  check {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} "$name is fixed ([$inst getPlacementStatus])"
  set x_offset [expr {([$box xMin] - [$core xMin]) % round(0.054 * $dbu)}]
  set y_offset [expr {[$box yMin] % round(0.048 * $dbu)}]
  check {$x_offset == 0 && $y_offset == 0} "$name is on the site grid in x and the M4 track grid in y"
  if {$master eq "fakeram7_256x32" || [string match [setting LANE_MODE_STORE] $name]} {
    lappend west_group $name [$box xMax]
  } else {
    lappend east_group $name [$box xMin]
  }
}
set west_end [tcl::mathfunc::max {*}[dict values $west_group]]
set east_start [tcl::mathfunc::min {*}[dict values $east_group]]
check {$west_end <= $east_start} \
  "the downsampled luma and mode stores stand west of the above row and edge stores"
set boxes [lsort -integer -index 0 $boxes]
check {[lindex $boxes 0 0] - $west_edge < round(0.054 * $dbu)} "the west macro is flush with the west core edge"
check {$east_edge - [lindex $boxes end 2] < round(0.054 * $dbu)} "the east macro is flush with the east core edge"

# Each macro's pin edge (left in R0, right in MY) must face a channel, and a
# narrow channel must be met by the pin edge of its neighbour.
set channel_limit [expr {round($target_pin_channel * $dbu)}]
set facing_backs 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] x0 y0 x1 y1 orientation name
  if {$orientation eq "R0"} {
    set neighbour [expr {$i - 1}]
  } else {
    set neighbour [expr {$i + 1}]
  }
  if {$neighbour < 0 || $neighbour >= [llength $boxes]} {
    fail "$name faces its pins to the core edge"
    continue
  }
  lassign [lindex $boxes $neighbour] n_x0 n_y0 n_x1 n_y1 n_orientation n_name
  set gap [expr {$orientation eq "R0" ? $x0 - $n_x1 : $n_x0 - $x1}]
  set faces [expr {($orientation eq "R0" && $n_orientation eq "MY") || ($orientation eq "MY" && $n_orientation eq "R0")}]
  set same_group [expr {[dict exists $west_group $name] == [dict exists $west_group $n_name]}]
  if {$faces} {
    check {$gap > 0 && $gap <= $channel_limit && $same_group} \
      [format "%s faces %s of its own group across a %.2f um pin channel" $name $n_name [um $gap]]
  } else {
    incr facing_backs
    check {$gap >= round([setting LANE_PIN_CHANNEL] * $dbu)} \
      [format "%s faces the back of %s across %.2f um, at least a pin channel" $name $n_name [um $gap]]
  }
}
check {$facing_backs <= 1} "$facing_backs macros face a macro's back, where pairs leave one at most"

# Keep-outs: nothing in a macro's halo, a soft blockage at every pin channel, no short rows
puts "\nKeep-outs"
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $boxes {
    lassign $macro x0 y0 x1 y1
    if {[$box xMax] > $x0 - $halo_x && [$box xMin] < $x1 + $halo_x && [$box yMax] > $y0 - $halo_y && [$box yMin] < $y1 + $halo_y} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] lies in the halo of a macro"
      }
      break
    }
  }
}
check {$intruders == 0} "$intruders standard cells lie in macro halos"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend soft [list [$box xMin] [$box xMax]]
  }
}
for {set i 1} {$i < [llength $boxes]} {incr i} {
  set left_x1 [lindex $boxes [expr {$i - 1}] 2]
  set right_x0 [lindex $boxes $i 0]
  set gap [expr {$right_x0 - $left_x1}]
  if {$gap <= 0 || $gap >= round($target_short_row * $dbu)} {
    continue
  }
  set covered 0
  foreach span $soft {
    if {[lindex $span 0] <= $left_x1 && [lindex $span 1] >= $right_x0} {
      set covered 1
    }
  }
  check {$covered} [format "soft blockage over the channel at x %.2f um" [um $left_x1]]
}
set short_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $target_short_row} {
    incr short_rows
  }
}
check {$short_rows == 0} "$short_rows rows are shorter than $target_short_row um"

# Pins
puts "\nPins"
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  return inside
}
set wrong 0
set wrong_layer 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$type eq "POWER" || $type eq "GROUND"} {
        if {$layer ne $target_supply_layer} {
          incr wrong_layer
          puts "  supply pin $name on $layer"
        }
        continue
      }
      incr signal_pins
      set edge [edge_of $box]
      set expected ""
      dict for {side patterns} $target_edges {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set expected $side
          }
        }
      }
      if {$expected ne "" && $edge ne $expected} {
        incr wrong
        puts "  $name is on the $edge edge, not $expected"
      }
      if {$edge ne "inside" && $layer ne [dict get $target_pin_layers $edge]} {
        incr wrong_layer
        puts "  $name is on $layer"
      }
    }
  }
}
check {$signal_pins > 0} "$signal_pins signal pins placed"
check {$wrong == 0} "$wrong pins stand on the wrong edge"
check {$wrong_layer == 0} "$wrong_layer pins stand on the wrong layer"
set clock_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
set clock_y [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0}]
set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
check {abs($clock_y - $middle) < 0.15 * $die_height} [format "clk_core at %.1f um, near the middle of the east edge (%.1f um)" [um $clock_y] [um $middle]]

# Routing layers of any wires
set top_level [[[$block getTech] findLayer $target_top_layer] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          incr high_wires
        }
      }
    }
  }
}
check {$high_wires == 0} "$high_wires supply shapes above $target_top_layer"

# Scan
puts "\nScan"
set plain_flops 0
set scan_flops {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFFH* $master]} {
    incr plain_flops
  }
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  }
}
check {$plain_flops == 0} "$plain_flops flops without scan"
check {[llength $scan_flops] > 0} "[llength $scan_flops] scan flops"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

# Follow a net through buffers, and the gate that holds a scan output low
# outside test mode, to the next element of a chain: a scan input, a lockup
# latch or a scan output port.
proc chain_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend found [list latch $inst]
    } elseif {[is_buffer $inst] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} {
        lappend found {*}[chain_sinks $out]
      }
    }
  }
  return $found
}

set lengths {}
set seen [dict create]
set broken 0
set end_latches 0
for {set k 0} {$k < $target_chains} {incr k} {
  set port [$block findBTerm "scan_in\[$k\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$k\] is missing or unconnected"
    incr broken
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $k forks or stops after $length flops ([llength $sinks] next elements)"
      foreach sink $sinks {
        lassign $sink kind element
        puts "  next: $kind [expr {$kind eq "port" ? $element : [$element getName]}]"
      }
      incr broken
      break
    }
    lassign [lindex $sinks 0] kind element
    if {$kind eq "port"} {
      check {$element eq "scan_out\[$k\]"} "chain $k ends at $element"
      if {$last eq "latch"} {
        incr end_latches
      }
      break
    }
    if {$kind eq "flop"} {
      if {[dict exists $seen [$element getName]]} {
        fail "chain $k passes [$element getName] twice"
        incr broken
        break
      }
      dict set seen [$element getName] $k
      incr length
      set net [[$element findITerm QN] getNet]
    } else {
      set net [[$element findITerm Q] getNet]
    }
    set last $kind
    if {$net eq "NULL"} {
      fail "chain $k stops at an unconnected output"
      incr broken
      break
    }
  }
  lappend lengths $length
}
check {$broken == 0} "chains traced from scan_in to scan_out"
check {[dict size $seen] == [llength $scan_flops]} "[dict size $seen] of [llength $scan_flops] scan flops lie on a chain"
if {[llength $lengths] == $target_chains} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  check {$shortest > 0 && $longest <= (1.0 + $target_chain_balance) * $shortest} "chain lengths $lengths balanced within 10%"
}
check {$end_latches == $target_chains} "$end_latches chains end on a lockup latch"

# Scan enable: a buffer tree to every scan flop and every clock gate's test enable
proc enable_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getBTermCount] > 0} {
      if {$inversions % 2} {
        return ""
      }
      return [[$net get1stBTerm] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return ""
    }
    if {[regexp {^(INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}
set off_tree 0
set gates 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match ICG* $master]} {
    if {[string match ICG* $master]} {
      incr gates
    }
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL" || [enable_root $net] ne "scan_en"} {
      incr off_tree
      if {$off_tree <= 3} {
        puts "  [$inst getName]: test enable on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
      }
    }
  }
}
check {$off_tree == 0} "$off_tree scan flops or clock gates ($gates gates) have a test enable that scan_en does not drive"
set enable_net [[$block findBTerm scan_en] getNet]
set enable_fanout [llength [$enable_net getITerms]]
check {$enable_fanout <= $target_enable_fanout} "scan_en drives $enable_fanout pins through its buffer tree (at most $target_enable_fanout)"

puts "\n$checks checks, $failures failed"
if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
