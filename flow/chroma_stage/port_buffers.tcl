# Top port buffers

source $::env(COMMON_FLOW)/row_sites.tcl

# Global placement would spread the port buffers out of the thin side strips,
# far from their pins, and the legalizer sends them to distant rows as well.
# Put one buffer on each port, give it the free site nearest to its pin in
# the rows beside its die edge, and hold it there.  dont_touch keeps it from
# the buffer removal ahead of timing-driven placement.
buffer_ports -inputs -outputs -buffer_cell $::env(STAGE_PORT_BUFFER)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::port_die [$block getDieArea]
set ::port_reach [expr {round($::env(STAGE_SIDE_STRIP) * $dbu)}]
set site [[[lindex [$block getRows] 0] getSite] getWidth]

proc edge_side {box} {
  if {[$box xMax] - [$::port_die xMin] <= $::port_reach} {
    return left
  }
  if {[$::port_die xMax] - [$box xMin] <= $::port_reach} {
    return right
  }
  if {[$::port_die yMax] - [$box yMax] <= $::port_reach} {
    return top
  }
  return ""
}
set pieces [row_pieces edge_side]
set sides [pieces_by_side $pieces]

set placed 0
set missed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      lappend cells $inst
    }
  }
  if {[llength $cells] != 1 || [[[lindex $cells 0] getMaster] getName] ne $::env(STAGE_PORT_BUFFER)} {
    continue
  }
  set buffer [lindex $cells 0]
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$pin xMin] <= [$::port_die xMin]} {
    set side left
  } elseif {[$pin xMax] >= [$::port_die xMax]} {
    set side right
  } else {
    set side top
  }
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {![hold_near pieces [dict get $sides $side] $buffer $x $y $site]} {
    incr missed
    continue
  }
  $buffer setDoNotTouch 1
  incr placed
}
global_connect
puts "Port buffers: $placed placed beside their pins and held, $missed without a free site"
if {$missed > 0} {
  utl::error FLW 940 "Port buffers: $missed buffers found no free site near their pins"
}

source $::env(STAGE_FLOW)/reset_pipeline.tcl
