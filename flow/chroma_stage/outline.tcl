# Top outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the partition's size from its view
set lane_master [[ord::get_db] findMaster chroma_lane]
if {$lane_master eq "NULL"} {
  utl::error FLW 930 "Top outline: no view of chroma_lane"
}
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lanes [llength $::env(STAGE_LANES)]

# Stack the slots with their channels, a north strip for the register target,
# MBIST controller and reset synchronizers, and strips for port buffers.
set die_width [expr {$lane_width + 2.0 * $::env(STAGE_SIDE_STRIP)}]
set die_height [expr {$::env(STAGE_SOUTH_STRIP) + $lanes * $lane_height \
                        + ($lanes - 1) * $::env(STAGE_CHANNEL) + $::env(STAGE_NORTH_STRIP)}]
set die_width [expr {ceil($die_width / 0.432 - 1e-9) * 0.432}]
set die_height [expr {ceil($die_height / 2.16 - 1e-9) * 2.16}]
set margin $::env(STAGE_CORE_MARGIN)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "Top outline: partition %.3f x %.3f um, %d slots" $lane_width $lane_height $lanes]
puts [format "Top outline: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_height / $die_width}]]
