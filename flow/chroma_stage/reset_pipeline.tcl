# Top reset pipeline

source $::env(COMMON_FLOW)/row_sites.tcl

# Each lane has a reset pipeline of its own from the synchronizer in the north
# strip.  Left to the placer, every stage stays in the strip and the last hop
# crosses the whole stack, so hold each stage at its share of the way down to
# its lane's reset pin, in the channels between the slots, whose rows run the
# full width.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set start_y [expr {[$die yMax] - round($::env(STAGE_NORTH_STRIP) * $dbu / 2)}]

set ::full_width [expr {[$die dx] / 2}]
proc channel_rows {box} {
  if {[$box dx] > $::full_width} {
    return all
  }
  return ""
}
set pieces [row_pieces channel_rows]
set heights [dict get [pieces_by_side $pieces] all]

# Walk back from a lane's reset pin through flops and buffers that feed
# nothing else but the scan chain
proc single_load {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"
        || [string match scan_lockup_* [[$iterm getInst] getName]]} {
      continue
    }
    incr loads
  }
  return [expr {$loads == 1 && [$net getBTermCount] == 0}]
}

proc pipeline_of {pin} {
  set stages {}
  set net [$pin getNet]
  while {$net ne "NULL" && [single_load $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set stages [linsert $stages 0 $inst]
      set net [[$inst findITerm D] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set stages [linsert $stages 0 $inst]
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return $stages
}

set held 0
foreach lane $::env(STAGE_LANES) {
  set inst [$block findInst [format $::env(STAGE_LANE_NAME) $lane]]
  set pin [$inst findITerm $::env(STAGE_LANE_RESET)]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set stages [pipeline_of $pin]
  set count 0
  foreach stage $stages {
    if {[string match SDFH* [[$stage getMaster] getName]]} {
      incr count
    }
  }

  # Hold each flop at its share of the way, and each inverter or buffer
  # between two stages beside the flop or pin that it drives, so that the
  # placer cannot pull it toward the stage's scan neighbour.
  set index 0
  set targets {}
  foreach stage $stages {
    if {[string match SDFH* [[$stage getMaster] getName]]} {
      incr index
      lappend targets [expr {$start_y + ($pin_y - $start_y) * $index / $count}]
    } else {
      lappend targets ""
    }
  }
  set next_y $pin_y
  for {set i [expr {[llength $stages] - 1}]} {$i >= 0} {incr i -1} {
    set target [lindex $targets $i]
    if {$target eq ""} {
      set target $next_y
    }
    set stage [lindex $stages $i]
    if {![hold_near pieces $heights $stage $pin_x $target $site]} {
      utl::error FLW 941 "Reset pipeline: no free site for [$stage getName]"
    }
    set next_y $target
    incr held
  }
  puts "Reset pipeline: lane $lane, $count stages and [expr {[llength $stages] - $count}] inverters or buffers held along the way to its reset pin"
}
global_connect
