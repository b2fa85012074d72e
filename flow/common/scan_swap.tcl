# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "Scan swap: no port $::env(SCAN_ENABLE_PORT)"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

# Replace each plain flop by its scan twin, keeping name, place and nets.
# The twin's QN has the same polarity as the plain flop's QN.
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name] \
          && ![string match SDFH* $master_name]} {
      incr plain_left
      puts "Scan swap: no scan twin for [$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster "SDFHx${drive}_$flavor"]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setOrient $orientation
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan_inst setDoNotTouch 1
  }
  incr swapped
}
puts "Scan swap: $swapped flops swapped to scan flops"
if {$plain_left > 0} {
  utl::error FLW 911 "Scan swap: $plain_left sequential cells have no scan twin"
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

# The port net, or a buffer that synthesis put behind the port
proc from_port {net port_net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Hold every clock gate open in shift
set gates 0
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {![from_port $old_net $enable_net]} {
    $test_enable disconnect
    $test_enable connect $enable_net
    if {$old_net ne "NULL"} {
      remove_lone_tie $old_net
    }
    incr rewired
  }
}
puts "Scan swap: $gates clock gates, $rewired test enables joined to $::env(SCAN_ENABLE_PORT)"
