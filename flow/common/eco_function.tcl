# Functional ECO on a routed level

proc eco_log {message} {
  puts "eco: $message"
  puts $::eco_report "eco: $message"
  flush $::eco_report
}

proc eco_fail {message} {
  eco_log "FAIL: $message"
  close $::eco_report
  exit 1
}

set ::eco_report [open $::env(ECO_REPORT) w]

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_CONES)

# Note where every start cell stands
set start_places {}
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Check the patch list against the database
proc base_net {register pin} {
  set inst [$::block findInst $register]
  if {$inst eq "NULL"} {
    eco_fail "register $register of the cones is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_fail "register $register has no net on $pin"
  }
  return [$iterm getNet]
}

foreach register $eco_changed {
  base_net $register D
}
foreach entry $eco_registers {
  if {[$block findInst [lindex $entry 0]] ne "NULL"} {
    eco_fail "new register [lindex $entry 0] is already in the database"
  }
}
eco_log "[llength $eco_cells] gates, [llength $eco_registers] new registers, [llength $eco_changed] changed registers"

# Take out the fillers and lock the layout, so that only new cells move
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Create the gates and the new registers, the latter as scan flops
set new_insts {}
foreach entry $eco_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  lappend new_insts [odb::dbInst_create $block $master $name]
}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master_name
  if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor]} {
    eco_fail "register $name is a $master_name, which has no scan twin here"
  }
  set master [$db findMaster "SDFHx${drive}_$flavor"]
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  lappend new_registers $inst
}

# Join the pins as the new netlist does
set touched {}
set new_nets {}
foreach entry $eco_links {
  lassign $entry inst_name pin kind ref ref_pin
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "$inst_name has no pin $pin"
  }
  if {$kind eq "base"} {
    set net [base_net $ref $ref_pin]
  } else {
    set net [$block findNet $ref]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $ref]
      dict set new_nets $ref 1
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend touched [$net getName]
}

# Start each new cell at the mean of what it joins: the driver of a start
# net, every pin of a new one
proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set placed {}
foreach inst $new_insts {
  dict set placed [$inst getName] 0
}
for {set round 0} {$round < 20} {incr round} {
  set moved 0
  foreach inst $new_insts {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[dict exists $new_nets [$net getName]]} {
        set others [$net getITerms]
      } else {
        set others [list [$net getFirstOutput]]
      }
      foreach other $others {
        if {$other eq "NULL"} {
          continue
        }
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $placed $other_name] && ![dict get $placed $other_name]} {
          continue
        }
        lassign [pin_center $other] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$xs / $count}] [expr {$ys / $count}]
      if {![dict get $placed [$inst getName]]} {
        dict set placed [$inst getName] 1
        incr moved
      }
    }
  }
  if {$moved == 0 && $round > 2} {
    break
  }
}
foreach inst $new_insts {
  if {![dict get $placed [$inst getName]]} {
    eco_fail "[$inst getName] joins no placed cell"
  }
  $inst setPlacementStatus PLACED
}

# Stitch the new flops into a top chain in placement order, between two
# flops of the same clock (ECO_SCAN_ANCHOR) that lie nearest to them
set sum_x 0
set sum_y 0
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / max(1, [llength $new_registers])}]
set center_y [expr {$sum_y / max(1, [llength $new_registers])}]
set anchor NULL
set best 1e30
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_registers $inst] >= 0
      || ![string match $::env(ECO_SCAN_ANCHOR) [$inst getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set si_net [$si getNet]
  if {$si_net eq "NULL"} {
    continue
  }
  set source [$si_net getFirstOutput]
  if {$source eq "NULL" || ![string match SDFH* [[[$source getInst] getMaster] getName]]
      || ![string match $::env(ECO_SCAN_ANCHOR) [[$source getInst] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
  if {$distance < $best} {
    set best $distance
    set anchor $inst
  }
}
if {[llength $new_registers] > 0} {
  if {$anchor eq "NULL"} {
    eco_fail "no top scan flop fed by another to stitch the new flops in front of"
  }
  set anchor_si [$anchor findITerm SI]
  set chain_net [$anchor_si getNet]
  set source_inst [[$chain_net getFirstOutput] getInst]
  set se_net [[$anchor findITerm SE] getNet]
  set clock_net [[$anchor findITerm CLK] getNet]
  eco_log "new flops go between [$source_inst getName] and [$anchor getName] on net [$chain_net getName]"

  # Order the flops by a walk from the chain's source to its anchor
  lassign [$source_inst getLocation] walk_x walk_y
  set left $new_registers
  set order {}
  while {[llength $left] > 0} {
    set best 1e30
    set next ""
    foreach inst $left {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $walk_x) + abs($y - $walk_y)}]
      if {$distance < $best} {
        set best $distance
        set next $inst
      }
    }
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    lassign [$next getLocation] walk_x walk_y
  }

  lappend touched [$chain_net getName] [$se_net getName] [$clock_net getName]
  [$anchor findITerm SI] disconnect
  set previous $chain_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $se_net
    [$inst findITerm CLK] connect $clock_net
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
    lappend touched [$previous getName]
  }
  $anchor_si connect $previous
  eco_log "chain order: [join [lmap inst $order {$inst getName}] {, }]"
  eco_log "new flops clocked from net [$clock_net getName], scan enable from [$se_net getName]"
}

# Give the new cells their supplies and legalize them among the locked cells
global_connect
detailed_placement -max_displacement {200 40}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again: take off their old wires first
set touched [lsort -unique $touched]
foreach net_name $touched {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
eco_log "[llength $touched] nets to route"
global_route -end_incremental
detailed_route -droute_end_iter 64
filler_placement $fillers
global_connect

# Count what moved, changed or went
set moved 0
set resized 0
set removed 0
dict for {name place} $start_places {
  if {[lindex $place 3] in $fillers} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
    eco_log "removed: $name"
    continue
  }
  lassign $place x y orient master
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
    incr moved
    eco_log "moved: $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
}
# List the start gates that the change left without a load; they stay in place
set unloaded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getName] in [lmap new $new_insts {$new getName}]} {
    continue
  }
  set outputs 0
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$outputs > 0 && $loads == 0 && ![string match TIE* [[$inst getMaster] getName]]} {
    incr unloaded
    eco_log "left without a load: [$inst getName] ([[$inst getMaster] getName])"
  }
}
eco_log "$unloaded start gates left without a load, kept in place"
eco_log "[llength $new_insts] cells added, $moved start cells moved, $resized resized, $removed removed"
if {$moved > 0 || $removed > 0} {
  eco_fail "start cells moved or removed"
}
write_db $::env(ECO_OUT)
close $::eco_report
