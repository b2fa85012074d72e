# Top partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Stack the slots from north to south in ring order, so that no ring hop
# crosses more than one partition.  Mirrored slots face their link_in south.
set lane_master [[ord::get_db] findMaster chroma_lane]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set x $::env(STAGE_SIDE_STRIP)
set top [expr {$die_top - $::env(STAGE_NORTH_STRIP)}]
set slot 0
foreach lane $::env(STAGE_LANES) {
  set name [format $::env(STAGE_LANE_NAME) $lane]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getMaster] ne $lane_master} {
    utl::error FLW 931 "Top placement: no partition $name"
  }
  set orientation [expr {$lane in $::env(STAGE_MIRRORED) ? "MX" : "R0"}]
  set y [expr {$top - $slot * ($lane_height + $::env(STAGE_CHANNEL)) - $lane_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "Top placement: slot %d lane %d %s %s at %.3f %.3f" $slot $lane $name $orientation \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  incr slot
}

set count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $lane_master} {
    incr count
  }
}
if {$count != [llength $::env(STAGE_LANES)]} {
  utl::error FLW 932 "Top placement: $count partitions, [llength $::env(STAGE_LANES)] slots"
}
