# Metal ECO: spare cells rewired by a plan

read_db $::env(METAL_DB)
set block [ord::get_db_block]
set report [open $::env(METAL_REPORT) w]
set failures 0

proc note {text} {
  global report
  puts $text
  puts $report $text
}

proc fail {text} {
  global failures
  incr failures
  note "FAIL: $text"
}

# Nets by role: new ones, existing ones that lose a pin, existing ones that gain one
set new_nets {}
set lost_pin {}
set gained_pin {}
set added_iterms [dict create]
set instances_before [llength [$block getInsts]]

proc plan_net {name} {
  global block new_nets
  if {[string match "new:*" $name]} {
    set name [string range $name 4 end]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend new_nets $name
    }
    return $net
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "net $name is not in the layout"
  }
  return $net
}

proc move_pin {inst pin net_name} {
  global lost_pin gained_pin added_iterms
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
    return
  }
  set net [plan_net $net_name]
  if {$net eq "NULL"} {
    return
  }
  # Clear dont_touch on the spares' tie nets and on the nets that they join
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    if {[$old getName] eq [$net getName]} {
      return
    }
    lappend lost_pin [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend gained_pin [$net getName]
  dict lappend added_iterms [$net getName] $iterm
}

# Apply the plan
set scan_lines {}
set handle [open $::env(METAL_PLAN)]
while {[gets $handle line] >= 0} {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  switch [lindex $fields 0] {
    spare {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        fail "spare [lindex $fields 1] is not in the layout"
        continue
      }
      $inst setDoNotTouch 0
      foreach pair [lrange $fields 3 end] {
        lassign [split $pair "="] pin net_name
        move_pin $inst $pin $net_name
      }
      if {[lindex $fields 2] ne "-"} {
        $inst rename [lindex $fields 2]
      }
      note "used [lindex $fields 1] ([[$inst getMaster] getName]) as [$inst getName]"
    }
    pin {
      set inst [$block findInst [lindex $fields 1]]
      if {$inst eq "NULL"} {
        fail "instance [lindex $fields 1] is not in the layout"
        continue
      }
      move_pin $inst [lindex $fields 2] [lindex $fields 3]
      note "moved [lindex $fields 1]/[lindex $fields 2] to [string map {new: {}} [lindex $fields 3]]"
    }
    scan {
      lappend scan_lines $fields
    }
    default {
      fail "unknown plan line: $line"
    }
  }
}
close $handle

# Check that no cell was added or removed
if {[llength [$block getInsts]] != $instances_before} {
  fail "the instance count changed from $instances_before to [llength [$block getInsts]]"
}

# Classify the touched nets
set lost_pin [lsort -unique $lost_pin]
set gained_pin [lsort -unique $gained_pin]
set whole [lsort -unique [concat $new_nets $lost_pin]]
set branch {}
foreach name $gained_pin {
  if {$name ni $whole} {
    lappend branch $name
  }
}

# Every net must keep one driver
foreach name [concat $whole $branch] {
  set net [$block findNet $name]
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  incr drivers [llength [$net getBTerms]]
  if {$drivers != 1} {
    fail "net $name has $drivers drivers"
  }
}

# Remove the old wiring of nets that lost a pin, since it still reaches that pin
set route_list [open $::env(METAL_ROUTES) w]
foreach name $whole {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads < 1} {
    note "net $name: no load left, its wiring removed"
    puts $route_list "empty $name"
  } else {
    note "net $name: routed whole ($loads loads)"
    puts $route_list "whole $name"
  }
}

# Keep the wiring of nets that only gain pins, and route a branch from their nearest old pin
foreach name $branch {
  set net [$block findNet $name]
  set added {}
  foreach iterm [dict get $added_iterms $name] {
    lappend added "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
  }
  set x 0
  set y 0
  foreach iterm [dict get $added_iterms $name] {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $added]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $added]}]
  }
  set anchor ""
  set best 1e12
  foreach iterm [$net getITerms] {
    set item "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {$item in $added || [$iterm isOutputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best} {
      set best $distance
      set anchor $item
    }
  }
  if {$anchor eq ""} {
    fail "net $name has no old load to branch from"
    continue
  }
  note "net $name: branch from $anchor to [join $added {, }]"
  puts $route_list "branch $name [list $anchor] [list $added]"
}
close $route_list

# List the scan legs for the scan checks
foreach fields $scan_lines {
  note "scan: [lindex $fields 1] through [join [lrange $fields 2 end] {, }]"
}

note "metal: [llength $new_nets] new nets, [llength $whole] routed whole, [llength $branch] with a new branch"
if {$failures} {
  note "metal: $failures failures"
  close $report
  exit 1
}

write_db $::env(METAL_OUT_DB)
write_def $::env(METAL_OUT_DEF)
close $report
