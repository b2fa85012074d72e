# Placement review

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Timing at the slow corner
puts "\n== Timing"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# Area and utilization
puts "\n== Area"
report_design_area
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    incr cells
  }
}
puts "standard cells $cells"

# Congestion from a global route of the placed cells
puts "\n== Congestion"
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -congestion_report_file $::env(REPORT_CONGESTION) -allow_congestion -verbose
