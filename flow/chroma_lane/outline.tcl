# Partition outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# Count each flop at the area of its scan twin, which replaces it after the floorplan.
set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_count 0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
    incr macro_count
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $name -> drive flavor]} {
    set twin [[ord::get_db] findMaster "SDFHx${drive}_$flavor"]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}

set margin $::env(LANE_CORE_MARGIN)
set row_step 2.16
set column_step 0.432

if {[info exists ::env(LANE_CORE_SIZE)] && $::env(LANE_CORE_SIZE) ne ""} {
  lassign $::env(LANE_CORE_SIZE) core_width core_height
  puts "Outline: core fixed at $core_width x $core_height um"
} else {
  # Size the core at the starting utilization, with the height chosen so that
  # six stacked copies with their channels and strips give the top its aspect ratio.
  set utilization [expr {$::env(LANE_UTILIZATION) / 100.0}]
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set aspect $::env(STAGE_ASPECT)
  set linear [expr {12.0 * $margin + 5.0 * $::env(STAGE_CHANNEL) + $::env(STAGE_NORTH_STRIP) \
                    - 2.0 * $aspect * ($margin + $::env(STAGE_SIDE_STRIP))}]
  set core_height [expr {(-$linear + sqrt($linear * $linear + 24.0 * $aspect * $core_target)) / 12.0}]
  set core_height [snap_up $core_height $row_step]
  set core_width [snap_up [expr {$core_target / $core_height}] $column_step]
  puts [format "Outline: cells %.1f um2 (%d flops at scan size), macros %.1f um2" $cell_area $flops $macro_area]
  puts [format "Outline: %.1f um2 at %.0f%% gives a core of %.3f x %.3f um" \
          $core_target $::env(LANE_UTILIZATION) $core_width $core_height]

  # Widen the core, at the same area, where the macro band would not fit.
  # Pairs share a pin channel, so there is about one channel for every two
  # macros, and each macro may lose up to a site to the grid.
  set band_width [expr {$macro_width + ($macro_count / 2) * $::env(LANE_PIN_CHANNEL) \
                          + $::env(LANE_MIDDLE_GAP) + $macro_count * 0.054}]
  if {$core_width < $band_width} {
    set core_width [snap_up $band_width $column_step]
    set core_height [snap_up [expr {$core_target / $core_width}] $row_step]
    puts [format "Outline: the macro band needs %.3f um, so the core becomes %.3f x %.3f um" \
            $band_width $core_width $core_height]
  }
}

set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                        [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
puts "Outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
puts [format "Outline: starting utilization %.1f%%" \
        [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
