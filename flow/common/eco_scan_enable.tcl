# Scan-enable hold ECO

# Delays scan_en by a chain of buffers between its port and the port's old
# loads until every pin that it reaches meets the hold margin in shift at the
# corner of the libraries, so the tree below keeps its balance.
# Only the new buffers are placed, and only the port net and the chain's nets
# are routed again.
#
# ECO_LIBS      Liberty files of the corner, views of hardened blocks included
# ECO_DB        routed database to read
# ECO_SDC       shift constraints, with scan_en timed
# ECO_OUT       database to write
# ECO_REPORT    text report of what was found and done
# ECO_MARGIN    hold slack to reach at every scan_en endpoint, in ps
# ECO_BUFFER    buffer cell of the chain
# ECO_MAX_CELLS most buffers in the chain
# ECO_SIGNAL_LAYERS, ECO_CLOCK_LAYERS, ECO_LAYER_ADJUSTMENT  as the level's routing

proc eco_log {message} {
  puts "eco: $message"
  puts $::eco_report "eco: $message"
  flush $::eco_report
}

set ::eco_report [open $::env(ECO_REPORT) w]

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::rules
}

# Read the constraints after the extraction, as the hold ECO does
eco_extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_MARGIN)
set block [ord::get_db_block]

# Worst hold slack from the port, with its endpoint
proc worst_from_port {} {
  set paths [find_timing_paths -path_delay min -from [get_ports scan_en] -group_path_count 1]
  if {[llength $paths] == 0} {
    eco_log "FAIL: no timed path from scan_en"
    close $::eco_report
    exit 1
  }
  set path [lindex $paths 0]
  return [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# Count the endpoints under the margin
proc misses_from_port {margin} {
  return [llength [find_timing_paths -path_delay min -from [get_ports scan_en] -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max [expr {$margin - 1e-3}]]]
}

lassign [worst_from_port] endpoint slack
eco_log [format "%d scan_en endpoints under a hold slack of %s ps, the worst %.2f ps at %s" \
           [misses_from_port $margin] $margin $slack $endpoint]

if {$slack >= $margin} {
  write_db $::env(ECO_OUT)
  eco_log "database written unchanged"
  close $::eco_report
  exit 0
}

# Note the filler masters, to put the same back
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

# Lock the layout, so that only new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Place the chain at the middle of the port's loads, where the port's wire ended
set port_net [$block findNet scan_en]
set sum_x 0
set sum_y 0
set count 0
foreach iterm [$port_net getITerms] {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
}
if {$count == 0} {
  eco_log "FAIL: scan_en reaches no placed pin"
  close $::eco_report
  exit 1
}
set x [ord::dbu_to_microns [expr {$sum_x / $count}]]
set y [ord::dbu_to_microns [expr {$sum_y / $count}]]

# Add one buffer at the port a round, each ahead of the last
set touched [list scan_en]
set cells 0
while {$slack < $margin && $cells < $::env(ECO_MAX_CELLS)} {
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads [get_pins [$iterm getName]]
  }
  insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $loads -location [list $x $y] \
    -buffer_name scan_en_delay_$cells -net_name scan_en_delay_net_$cells
  lappend touched scan_en_delay_net_$cells
  incr cells
  eco_extract
  lassign [worst_from_port] endpoint slack
  eco_log [format "buffer %d: worst hold slack %.2f ps at %s" $cells $slack $endpoint]
}
if {$slack < $margin} {
  eco_log [format "FAIL: still %.2f ps under the margin after %d buffers" [expr {$margin - $slack}] $cells]
}

# Legalize the new buffers among the locked cells, then unlock
detailed_placement -max_displacement {100 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again: take off their old wires first
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64
filler_placement $fillers

# Tie the supply pins of the new cells and fillers.  The metal layout was read back from DEF, which keeps no
# connection rules of the grid.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

eco_extract
lassign [worst_from_port] endpoint slack
eco_log [format "%d buffers inserted; %d scan_en endpoints under the margin after routing, the worst %.2f ps at %s" \
           $cells [misses_from_port $margin] $slack $endpoint]
write_db $::env(ECO_OUT)
close $::eco_report
if {$slack < $margin} {
  exit 1
}
