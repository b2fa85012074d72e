# Layout targets of either level

set level $::env(CHECK_LEVEL)
if {$level ni {lane stage}} {
  puts "FAIL: CHECK_LEVEL is $level, not lane or stage"
  exit 1
}

# Targets
set target_lane_die      {237.2 118.8}
set target_lane_core     {235.0 116.6}
set target_stage_die     {249.3 779.8}
set target_outline_slack 0.05
set target_start_util    54
set target_lanes         6
set target_lane_master   chroma_lane
set target_channel       12.0
set target_aspect        {2.5 3.5}

# Fail above 80% of the row area.  The clock tree, hold buffers and repairs
# after placement need free sites, and the router needs free M1 and M2 tracks
# to reach the pins of dense rows.
set target_cell_density  80.0

set target_lane_edges {
  left   {luma_*}
  right  {wb_* fetch_* clk_core}
  top    {link_in_* mbist_in_* scan_in*}
  bottom {link_out_* mbist_out_* scan_out*}
}
set target_stage_edges {
  left   {luma_*}
  right  {wb_* fetch_* clk_core}
  top    {reg_* clk_reg scan_* mbist_done mbist_fail}
}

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

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Read the layout
foreach lef $::env(CHECK_LEFS) {
  if {![file readable $lef]} {
    puts "FAIL: no LEF $lef"
    exit 1
  }
}
if {![file readable $::env(CHECK_DEF)]} {
  puts "FAIL: no layout $::env(CHECK_DEF)"
  exit 1
}
puts "Reading $::env(CHECK_DEF) as the $level"
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL: $::env(CHECK_DEF) holds no design"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Outline
puts "\nOutline"
set target_die [set target_${level}_die]
lassign $target_die target_width target_height
check {abs($die_width - $target_width) <= $target_outline_slack && abs($die_height - $target_height) <= $target_outline_slack} \
  [format "outline: die %.3f x %.3f um (target %s x %s um)" $die_width $die_height $target_width $target_height]

# The rows start at the core's lower left corner, and the core sits in the
# middle of the die, which gives the core box that a DEF does not keep.
set rows [$block getRows]
if {![llength $rows]} {
  fail "outline: the layout has no rows"
  puts "\n$checks checks, $failures failed\nLAYOUT CHECK FAIL"
  exit 1
}
set row_x [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]
set row_y [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set core_width [um [expr {[$die dx] - 2 * ($row_x - [$die xMin])}]]
set core_height [um [expr {[$die dy] - 2 * ($row_y - [$die yMin])}]]
set core_area [expr {$core_width * $core_height}]
if {$level eq "lane"} {
  lassign $target_lane_core target_width target_height
  check {abs($core_width - $target_width) <= $target_outline_slack && abs($core_height - $target_height) <= $target_outline_slack} \
    [format "outline: core %.3f x %.3f um (target %s x %s um)" $core_width $core_height $target_width $target_height]
} else {
  puts [format "  core %.3f x %.3f um" $core_width $core_height]
  set aspect [expr {$die_height / $die_width}]
  lassign $target_aspect low high
  check {$aspect >= $low && $aspect <= $high} [format "outline: aspect %.2f:1, taller than wide (%s to %s)" $aspect $low $high]
}

# Utilization: cells and macros over the core, as at the start, and cells over
# the rows that are left to them
puts "\nUtilization"
set cell_area 0.0
set macro_area 0.0
set cells 0
set fill 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set row_area 0.0
foreach row $rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set density [expr {100.0 * $cell_area / $row_area}]
puts [format "  %d standard cells, %.1f um2 (%d fill and decap cells left out)" $cells $cell_area $fill]
puts [format "  %d macros, %.1f um2" [llength $macros] $macro_area]
puts [format "  core %.1f um2, rows %.1f um2" $core_area $row_area]
if {$level eq "lane"} {
  puts [format "  utilization %.1f%% of the core, cells and macros (started at %d%%)" $utilization $target_start_util]
} else {
  puts [format "  utilization %.1f%% of the core, cells and partitions" $utilization]
}
check {$unplaced == 0} "utilization: $unplaced instances are unplaced"
check {$cells > 0 && $density <= $target_cell_density} \
  [format "utilization: standard cells fill %.1f%% of the rows (at most %.0f%%)" $density $target_cell_density]

# Partitions of the top
if {$level eq "stage"} {
  puts "\nPartitions"
  set masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
  check {[llength $macros] == $target_lanes} "partitions: [llength $macros] placed (target $target_lanes)"
  check {$masters eq $target_lane_master} "partitions: one master, $masters (target $target_lane_master)"
  lassign $target_lane_die lane_width lane_height
  set slots {}
  foreach inst $macros {
    set box [$inst getBBox]
    set width [um [$box dx]]
    set height [um [$box dy]]
    check {abs($width - $lane_width) <= $target_outline_slack && abs($height - $lane_height) <= $target_outline_slack} \
      [format "partitions: %s is %.3f x %.3f um (target %s x %s um)" [$inst getName] $width $height $lane_width $lane_height]
    lappend slots [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName] [$inst getOrient]]
  }
  set slots [lsort -integer -decreasing -index 0 $slots]
  set west [lsort -unique [lmap slot $slots {lindex $slot 2}]]
  set east [lsort -unique [lmap slot $slots {lindex $slot 3}]]
  check {[llength $west] == 1 && [llength $east] == 1} \
    [format "column: partitions span x %s to %s um" [join [lmap x $west {format %.3f [um $x]}] /] [join [lmap x $east {format %.3f [um $x]}] /]]
  puts "  north to south: [join [lmap slot $slots {format "%s %s" [lindex $slot 4] [lindex $slot 5]}] {, }]"

  # Channels between neighbours in the column
  for {set i 1} {$i < [llength $slots]} {incr i} {
    lassign [lindex $slots [expr {$i - 1}]] upper_low upper_high upper_west upper_east upper_name
    lassign [lindex $slots $i] lower_low lower_high lower_west lower_east lower_name
    set channel [um [expr {$upper_low - $lower_high}]]
    check {$channel > 0 && $channel <= $target_channel} \
      [format "channel: %.3f um between %s and %s (at most %.0f um)" $channel $upper_name $lower_name $target_channel]
  }
  if {[llength $slots]} {
    puts [format "  strips: north %.3f um, south %.3f um, west %.3f um, east %.3f um" \
            [um [expr {[$die yMax] - [lindex $slots 0 1]}]] [um [expr {[lindex $slots end 0] - [$die yMin]}]] \
            [um [expr {[lindex $slots 0 2] - [$die xMin]}]] [um [expr {[$die xMax] - [lindex $slots 0 3]}]]]
  }
}

# Pin sides
puts "\nPins"
proc edge_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  return inside
}
set edges [set target_${level}_edges]
set wrong 0
set judged 0
set free [dict create]
set sides [dict create left 0 right 0 top 0 bottom 0 inside 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    incr wrong
    puts "  $name has no pin shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      dict incr sides $edge
      if {$expected eq ""} {
        dict lappend free $edge [regsub {\[[0-9]+\]$} $name {}]
        if {$edge eq "inside"} {
          incr wrong
          puts "  $name stands inside the die"
        }
        continue
      }
      incr judged
      if {$edge ne $expected} {
        incr wrong
        if {$wrong <= 10} {
          puts "  $name is on the $edge edge, not $expected"
        }
      }
    }
  }
}
puts "  pin shapes by edge: [join [lmap {side count} $sides {format "%s %d" $side $count}] {, }]"
dict for {edge names} $free {
  puts "  not in the targets: [join [lsort -unique $names] { }] ($edge)"
}
check {$judged > 0 && $wrong == 0} "pins: $wrong of $judged pin shapes stand on the wrong edge or inside the die"

# The core clock enters at the middle of the east edge
if {$level eq "stage"} {
  set clock [$block findBTerm clk_core]
  if {$clock eq "NULL" || ![llength [$clock getBPins]]} {
    fail "pins: clk_core has no pin"
  } else {
    set clock_box [lindex [[lindex [$clock getBPins] 0] getBoxes] 0]
    set clock_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
    check {abs($clock_y - $die_height / 2.0) < 0.05 * $die_height} \
      [format "pins: clk_core at y %.1f um, the middle of the east edge is %.1f um" $clock_y [expr {$die_height / 2.0}]]
  }
}

puts "\n$checks checks, $failures failed"
if {$failures > 0} {
  puts "LAYOUT CHECK FAIL"
  exit 1
}
puts "LAYOUT CHECK PASS"
