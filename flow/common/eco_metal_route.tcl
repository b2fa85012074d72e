# Metal ECO: route only the new connections

# Read the patched layout from DEF, since a scratch session from the database crashes the router
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the nets to route
set whole {}
set branch [dict create]
set handle [open $::env(METAL_ROUTES)]
while {[gets $handle line] >= 0} {
  switch [lindex $line 0] {
    whole {
      lappend whole [lindex $line 1]
    }
    branch {
      dict set branch [lindex $line 1] [lrange $line 2 end]
    }
  }
}
close $handle

# Copy a net's wiring into special wiring of the same net, but for one segment (layer and box) if given
proc hold_wiring {net {skip {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set count 0
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } elseif {$skip ne [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

# Hold every other net as special wiring, so that the router cannot move it
set held 0
set shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {$name in $whole || [dict exists $branch $name]} {
    continue
  }
  if {[$net isSpecial]} {
    continue
  }
  incr shapes [hold_wiring $net]
  $net setSpecial
  incr held
}
puts "metal: held $held nets ($shapes shapes) as special wiring"

# A gaining net keeps all its old wiring, held as its own special wiring, except the one segment on M2 to M4
# nearest its new pins, which becomes a pin of the net.  Its old loads are left out, so the router only joins
# the new pins to that segment; the splice keeps the old wiring whole.
proc anchor_segment {net x y} {
  set best ""
  set distance 1e18
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < 2 || $level > $::top_level || max([$box getDX], [$box getDY]) < 144} {
        continue
      }
      set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$d < $distance} {
        set distance $d
        set best [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $best
}

set top_level [[$tech findLayer [lindex [split $::env(METAL_SIGNAL_LAYERS) -] 1]] getRoutingLevel]
set anchors 0
dict for {name items} $branch {
  lassign $items anchor added
  set net [$block findNet $name]
  set x 0
  set y 0
  foreach item $added {
    set box [[$block findInst [lindex $item 0]] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $added]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $added]}]
  }
  set segment [anchor_segment $net $x $y]
  if {$segment eq ""} {
    puts "metal: FAIL net $name has no wire segment on M2 to the top signal layer to branch from"
    exit 1
  }
  lassign $segment layer x1 y1 x2 y2

  # Hold the rest of the wiring, then make the segment a pin
  incr shapes [hold_wiring $net $segment]
  set bterm [odb::dbBTerm_create $net metal_anchor_[incr anchors]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM

  # Keep only the new pins
  foreach iterm [$net getITerms] {
    set item "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {$item ni $added} {
      $iterm disconnect
    }
  }
  puts "metal: $name branches from [$layer getName] ($x1 $y1 $x2 $y2) to [llength [$net getITerms]] new pins"
}

# Route the new connections
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS) -clock $::env(METAL_CLOCK_LAYERS)
set_global_routing_layer_adjustment * $::env(METAL_LAYER_ADJUSTMENT)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(METAL_DRC) -verbose 1 -save_guide_updates

write_def $::env(METAL_OUT_DEF)
