# Partition pin constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Keep edge pins beside rows, below the macros that stand at each edge.
set clearance [expr {round($::env(LANE_PIN_CLEARANCE) * $dbu)}]
set left_high [$core yMax]
set right_high [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] - [$core xMin] < $clearance} {
    set left_high [expr {min($left_high, [$box yMin] - $clearance)}]
  }
  if {[$core xMax] - [$box xMax] < $clearance} {
    set right_high [expr {min($right_high, [$box yMin] - $clearance)}]
  }
}
set side_low [expr {$core_bottom + 1.0}]
set left_high [expr {$left_high / double($dbu)}]
set right_high [expr {$right_high / double($dbu)}]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

proc span {low high} {
  return [format "%.3f-%.3f" $low $high]
}

# Clock in the middle of the east edge
set middle [expr {min($die_height / 2.0, $right_high - 8.0)}]
set_io_pin_constraint -pin_names clk_core -region right:[span [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# Luma ingest on the west edge
set_io_pin_constraint -pin_names [ports luma_*] -region left:[span $side_low $left_high]

# Write-back and fetch on the east edge, write-back above the clock
set_io_pin_constraint -pin_names [ports wb_*] -region right:[span [expr {$middle + 1.0}] $right_high]
set_io_pin_constraint -pin_names [ports fetch_*] -region right:[span $side_low [expr {$middle - 1.0}]]

# Ring, MBIST ring and scan: inputs north, outputs south, at the same x so
# that stacked copies connect by straight wires.  The ring sits over the
# above store on the east half.
set ring_low [expr {$die_width * 0.55}]
set ring_high [expr {$die_width * 0.95}]
set test_low [expr {$die_width * 0.30}]
set test_high [expr {$die_width * 0.50}]
set_io_pin_constraint -pin_names [ports {link_in_*}] -region top:[span $ring_low $ring_high]
set_io_pin_constraint -pin_names [ports {link_out_*}] -region bottom:[span $ring_low $ring_high]
set_io_pin_constraint -pin_names [ports {mbist_in_* scan_in* rst_core_n scan_en scan_mode}] \
  -region top:[span $test_low $test_high]
set_io_pin_constraint -pin_names [ports {mbist_out_* scan_out*}] -region bottom:[span $test_low $test_high]
