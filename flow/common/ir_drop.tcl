# Static IR drop estimate

foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
foreach {layer resistance} $::env(IR_LAYER_RESISTANCE) {
  set_layer_rc -layer $layer -resistance $resistance
}
estimate_parasitics -placement

# Give the logic a plain switching rate and each macro its full-load power
set_power_activity -global -activity $::env(IR_ACTIVITY)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $::env(IR_MACRO_MW) $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $::env(IR_MACRO_MW) $master] / 1000.0}]
  }
}
report_power

# Feed each net over its straps on the top supply layer
foreach net {VDD VSS} {
  puts "\n== IR drop of $net"
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
