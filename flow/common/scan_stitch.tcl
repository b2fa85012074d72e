# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)
set band [expr {round($::env(SCAN_BAND) * $dbu)}]

proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return [[$net get1stBTerm] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return [$net getName]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 920 "Scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Drop a tie cell that no longer drives anything
proc remove_lone_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [$net getBTermCount] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Split flops into strips of equal count from west to east, each ordered as a
# serpentine from the first row to the last, so that chains cross the block
# in short hops.  The rows run from north to south unless SCAN_FIRST_ROW is
# south.
proc strips {flops count band} {
  set from_south [expr {[info exists ::env(SCAN_FIRST_ROW)] && $::env(SCAN_FIRST_ROW) eq "south"}]
  set placed {}
  foreach inst $flops {
    lassign [center $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]
  set result {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {($k * $total) / $count}]
    set last [expr {(($k + 1) * $total) / $count - 1}]
    set strip [lsort -integer {*}[expr {$from_south ? "-increasing" : "-decreasing"}] -index 2 [lrange $placed $first $last]]
    set ordered {}
    set row {}
    set row_top {}
    set direction 0
    foreach item $strip {
      if {$row_top ne "" && abs($row_top - [lindex $item 2]) > $band} {
        lappend ordered {*}[lsort -integer {*}[expr {$direction ? "-decreasing" : ""}] -index 1 $row]
        set direction [expr {!$direction}]
        set row {}
        set row_top {}
      }
      if {$row_top eq ""} {
        set row_top [lindex $item 2]
      }
      lappend row $item
    }
    lappend ordered {*}[lsort -integer {*}[expr {$direction ? "-decreasing" : ""}] -index 1 $row]
    set names {}
    foreach item $ordered {
      lappend names [lindex $item 0]
    }
    lappend result $names
  }
  return $result
}

proc add_lockup {name clock_net location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $latch
}

# Group the scan flops by the clock tree that they hang on
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  dict lappend domains $root $inst
  incr flop_count
}
set domain_names [lsort [dict keys $domains]]

# Cut each domain into one segment per chain
set segments [dict create]
foreach root $domain_names {
  dict set segments $root [strips [dict get $domains $root] $chain_count $band]
}

# Keep the first stage of a synchronizer away from the end of a segment,
# where it would drive a lockup latch or a port: move the last other flop of
# the segment to its end.
proc is_sync_first {name} {
  foreach pattern [regexp -all -inline {\S+} $::env(SCAN_SYNC_FIRST)] {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
foreach root $domain_names {
  set fixed {}
  foreach segment [dict get $segments $root] {
    set last [expr {[llength $segment] - 1}]
    set other $last
    while {$other >= 0 && [is_sync_first [[lindex $segment $other] getName]]} {
      incr other -1
    }
    if {$other >= 0 && $other < $last} {
      set flop [lindex $segment $other]
      set segment [concat [lreplace $segment $other $other] [list $flop]]
    }
    lappend fixed $segment
  }
  dict set segments $root $fixed
}

# Stitch
set lengths {}
set latches 0
for {set k 0} {$k < $chain_count} {incr k} {
  set previous [port_net "$::env(SCAN_IN_PORT)\[$k\]"]
  if {[info exists ::env(SCAN_TAIL_INST)] && $::env(SCAN_TAIL_INST) ne ""} {
    # At the top the chain runs through the partitions as the RTL joins
    # them, from the scan input port, and the top's own segment follows the
    # last partition ahead of the scan output port.
    set tail [$block findInst $::env(SCAN_TAIL_INST)]
    set tail_pin [expr {$tail eq "NULL" ? "NULL" : [$tail findITerm "$::env(SCAN_OUT_PORT)\[$k\]"]}]
    if {$tail_pin eq "NULL" || [$tail_pin getNet] eq "NULL"} {
      utl::error FLW 924 "Scan stitch: no driven pin $::env(SCAN_TAIL_INST)/$::env(SCAN_OUT_PORT)\[$k\]"
    }
    set previous [$tail_pin getNet]
    set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$k\]"]
    if {$out_port ne "NULL" && [$out_port getNet] eq $previous} {
      $out_port disconnect
      # Rename the net, which kept the port's name and would read as a
      # second driver of the port.
      $previous rename "scan_tail_$k"
    }
  }
  set length 0
  set index 0
  set last_flop ""
  foreach root $domain_names {
    set segment [lindex [dict get $segments $root] $k]
    if {[llength $segment] == 0} {
      continue
    }
    if {$last_flop ne ""} {
      # The chain leaves one clock tree for another here.
      set latch [add_lockup "scan_lockup_${k}_$index" [[$last_flop findITerm CLK] getNet] [$last_flop getLocation]]
      [$latch findITerm D] connect $previous
      set previous [output_net $latch Q]
      incr latches
      incr index
    }
    foreach inst $segment {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $inst QN]
      incr length
      set last_flop $inst
    }
  }
  if {$last_flop ne "" && $::env(SCAN_END_LOCKUP)} {
    # A lockup latch at the end lets the chain be joined to one on any other tree.
    set latch [add_lockup "scan_lockup_${k}_end" [[$last_flop findITerm CLK] getNet] [$last_flop getLocation]]
    [$latch findITerm D] connect $previous
    set previous [output_net $latch Q]
    incr latches
  }
  set out_port [$block findBTerm "$::env(SCAN_OUT_PORT)\[$k\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 921 "Scan stitch: no port $::env(SCAN_OUT_PORT)\[$k\]"
  }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_lone_tie $old_net
  }
  if {[info exists ::env(SCAN_OUT_GATE)] && $::env(SCAN_OUT_GATE) ne ""} {
    # Hold the scan output low outside test mode, as the RTL does: the
    # chain's last stage has no reset, and in the functional modes the
    # output then carries neither an unknown nor a path to time.
    set gate [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_GATE)] "scan_out_gate_$k"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [port_net $::env(SCAN_MODE_PORT)]
    if {$last_flop ne ""} {
      $gate setLocation {*}[$last_flop getLocation]
      $gate setPlacementStatus PLACED
    }
    set previous [output_net $gate Y]

    # Drive the port from a buffer that repair keeps: the flow's port
    # buffering skips an output that case analysis holds constant.
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUT_BUFFER)] "scan_out_buffer_$k"]
    [$buffer findITerm A] connect $previous
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    set previous [output_net $buffer Y]
    $buffer setDoNotTouch 1
  }
  $out_port connect $previous
  lappend lengths $length
}

# Join the new latches to the supplies
global_connect

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Scan stitch: $chain_count chains over $flop_count flops, lengths $lengths, $latches lockup latches"
if {$shortest == 0 || $longest > 1.1 * $shortest} {
  utl::error FLW 922 "Scan stitch: chains are not balanced within 10%"
}
