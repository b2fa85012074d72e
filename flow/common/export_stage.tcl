# Stage export

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
if {[info exists ::env(STAGE_NETLIST)] && $::env(STAGE_NETLIST) ne ""} {
  write_verilog $::env(STAGE_NETLIST)
}
