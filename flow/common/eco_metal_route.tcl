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

# Copy a net's wiring into special wiring of the same net, leaving out shapes up to M2 over a given box
proc hold_wiring {net {keep_clear {}}} {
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
      if {$keep_clear ne "" && [$box xMin] < [$keep_clear xMax] && [$box xMax] > [$keep_clear xMin]
          && [$box yMin] < [$keep_clear yMax] && [$box yMax] > [$keep_clear yMin]} {
        if {[$box isVia]} {
          set via [$box getTechVia]
          set layer [expr {$via eq "NULL" ? [[$box getVia] getBottomLayer] : [$via getBottomLayer]}]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] <= 2} {
          continue
        }
      }
      if {[$box isVia]} {
        set point [$shape cget -point]
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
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

# Leave a gaining net only its nearest old pin and its new pins.  Its old wiring is held as its own special
# wiring, but not over that pin, since the router shuts in a pin under such wiring; the splice keeps it all.
dict for {name items} $branch {
  lassign $items anchor added
  set net [$block findNet $name]
  set anchor_iterm [[$block findInst [lindex $anchor 0]] findITerm [lindex $anchor 1]]
  incr shapes [hold_wiring $net [$anchor_iterm getBBox]]
  set keep [concat [list $anchor] $added]
  foreach iterm [$net getITerms] {
    set item "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    if {$item ni $keep} {
      $iterm disconnect
    }
  }
  puts "metal: $name keeps [llength [$net getITerms]] pins for its branch"
}

# Route the new connections
set_routing_layers -signal $::env(METAL_SIGNAL_LAYERS) -clock $::env(METAL_CLOCK_LAYERS)
set_global_routing_layer_adjustment * $::env(METAL_LAYER_ADJUSTMENT)
global_route -allow_congestion -verbose
detailed_route -output_drc $::env(METAL_DRC) -verbose 1 -save_guide_updates

write_def $::env(METAL_OUT_DEF)
