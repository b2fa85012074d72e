# Partition macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

set pin_channel $::env(LANE_PIN_CHANNEL)
set back_gap $::env(LANE_BACK_GAP)
set site_step 0.054
set track_step 0.048

proc natural_order {names} {
  return [lsort -dictionary $names]
}

# Find the stores by master and instance name
set groups [dict create dsy {} mode {} above {} edge {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -glob -- $master {
    fakeram7_256x32 {
      dict lappend groups dsy $name
    }
    fakeram_256x64 {
      if {[string match $::env(LANE_MODE_STORE) $name]} {
        dict lappend groups mode $name
      } else {
        dict lappend groups above $name
      }
    }
    fakeregfile_32x46 {
      dict lappend groups edge $name
    }
  }
}
foreach {group count} {dsy 10 mode 1 above 4 edge 2} {
  set found [llength [dict get $groups $group]]
  if {$found != $count} {
    utl::error FLW 901 "Macro placement: $found $group macros found, $count expected"
  }
}

# Pair the macros with their pin edges facing across a channel.  In R0 the
# pins are on the left edge, so the left macro of each pair is mirrored (MY).
set west [concat [dict get $groups mode] [natural_order [dict get $groups dsy]]]
set east [concat [natural_order [dict get $groups above]] [natural_order [dict get $groups edge]]]

proc macro_width {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
  set inst [[ord::get_db_block] findInst $name]
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# Build the rows of macros, west group from the west core edge and east group
# from the east core edge, each as a list of {name orientation gap_before}.
set west_row {}
set index 0
foreach name $west {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  if {$index == [llength $west] - 1 && $orientation eq "R0"} {
    # The odd macro out faces its pins east, into the open gap between the groups.
    set orientation MY
  }
  set gap [expr {$index == 0 ? 0.0 : ($orientation eq "R0" ? $pin_channel : $back_gap)}]
  lappend west_row [list $name $orientation $gap]
  incr index
}
set east_row {}
set index 0
foreach name $east {
  set orientation [expr {$index % 2 == 0 ? "MY" : "R0"}]
  set gap [expr {$index == 0 ? 0.0 : ($orientation eq "R0" ? $pin_channel : $back_gap)}]
  lappend east_row [list $name $orientation $gap]
  incr index
}

# Place on the site grid in x and with the pins on the M4 tracks in y: the
# west group from the west core edge eastwards, the east group from the east
# core edge westwards.
set placed {}
set x $core_left
foreach entry $west_row {
  lassign $entry name orientation gap
  set x [snap_up [expr {$x + $gap}] $core_left $site_step]
  set y [snap_down [expr {$core_top - [macro_height $name]}] 0.0 $track_step]
  lappend placed [list $name $x $y $orientation]
  set x [expr {$x + [macro_width $name]}]
}
set west_end $x

set right $core_right
set next_gap 0.0
foreach entry [lreverse $east_row] {
  lassign $entry name orientation gap
  set x [snap_down [expr {$right - $next_gap - [macro_width $name]}] $core_left $site_step]
  set y [snap_down [expr {$core_top - [macro_height $name]}] 0.0 $track_step]
  lappend placed [list $name $x $y $orientation]
  set right $x
  set next_gap $gap
}
set east_start $right

set middle_gap [expr {$east_start - $west_end}]
if {$middle_gap < 0} {
  utl::error FLW 902 [format "Macro placement: the band is %.2f um too wide for the core" [expr {-$middle_gap}]]
}
puts [format "Macro placement: west group ends at %.3f, east group starts at %.3f, gap %.3f um" \
        $west_end $east_start $middle_gap]

foreach entry $placed {
  lassign $entry name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "  %-50s %-3s %9.3f %9.3f" $name $orientation $x $y]
}

# Keep global placement out of the mouth of every channel too narrow for rows,
# where macro pins meet the logic band; repair buffers may still go there.
set mouth_depth $::env(LANE_CHANNEL_MOUTH)
set macro_insts {}
foreach entry $placed {
  lappend macro_insts [$block findInst [lindex $entry 0]]
}
set boxes {}
foreach inst $macro_insts {
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$inst getMaster] getName]]
}
set boxes [lsort -integer -index 0 $boxes]
set channel_limit [expr {round($::env(ROW_MIN_WIDTH) * $dbu)}]
set mouth [expr {round($mouth_depth * $dbu)}]
for {set i 1} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes [expr {$i - 1}]] left_x0 left_y0 left_x1 left_y1
  lassign [lindex $boxes $i] right_x0 right_y0 right_x1 right_y1
  set width [expr {$right_x0 - $left_x1}]
  if {$width <= 0 || $width > $channel_limit} {
    continue
  }
  set bottom [expr {min($left_y0, $right_y0)}]
  set blockage [odb::dbBlockage_create $block $left_x1 [expr {$bottom - $mouth}] $right_x0 [expr {max($left_y1, $right_y1)}]]
  $blockage setSoft
}
