# Top pin constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]

# Lane fields and their widths
set lane_fields {
  luma  {luma_valid 1 luma_ready 1 luma_data 320 luma_mode 16 luma_hdr 17}
  wb    {wb_valid 1 wb_ready 1 wb_data 40 wb_hdr 15}
  fetch {fetch_req_valid 1 fetch_req_ready 1 fetch_req_op 3 fetch_req_x 6 fetch_req_y 6 fetch_req_log2w 3
         fetch_req_log2h 3 fetch_req_index 6 fetch_req_tr 4 fetch_req_bl 5 fetch_req_tag 4
         fetch_rsp_valid 1 fetch_rsp_tag 4 fetch_rsp_data 160}
}

proc lane_ports {fields lane} {
  set names {}
  foreach {field width} $fields {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend names "$field\[[expr {$lane * $width + $bit}]\]"
    }
  }
  return $names
}

# The y range of a partition's pins of one interface, as placed
proc pin_span {inst prefix} {
  set low ""
  set high ""
  foreach iterm [$inst getITerms] {
    if {![string match "$prefix*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$low eq "" || [$box yMin] < $low} {
      set low [$box yMin]
    }
    if {$high eq "" || [$box yMax] > $high} {
      set high [$box yMax]
    }
  }
  return [list [expr {$low / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
               [expr {$high / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Each lane's ports beside its partition's own pins: luma west, write-back and fetch east
foreach lane $::env(STAGE_LANES) {
  set inst [$block findInst [format $::env(STAGE_LANE_NAME) $lane]]
  foreach {interface edge} {luma left wb right fetch right} {
    lassign [pin_span $inst "${interface}_"] low high
    set_io_pin_constraint -pin_names [lane_ports [dict get $lane_fields $interface] $lane] \
      -region $edge:[format "%.3f-%.3f" $low $high]
  }
}

# Core clock in the middle of the east edge
set middle [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names clk_core -region right:[format "%.3f-%.3f" [expr {$middle - 0.5}] [expr {$middle + 0.5}]]

# Register port, resets, scan and MBIST status on the north edge
set north {}
foreach pattern {clk_reg rst_core_n rst_reg_n reg_* scan_* mbist_done mbist_fail} {
  foreach port [get_ports $pattern] {
    lappend north [get_name $port]
  }
}
set_io_pin_constraint -pin_names $north -region top:*
