# chroma_stage after the clock tree
#
# The shared step attaches the macro clocks, balances the top to the
# partitions, repairs, and repairs hold in the shift mode too, then reads the
# functional constraints again.  Reading them again replaces what both modes
# set, but leaves the input budgets that only the shift mode gives the reset
# ports, which made the later repairs and the final report time the reset
# pipelines from a 4 ns input delay in the functional mode.  Take those back,
# so that the functional mode's bound on the reset ports stands alone.
source [file join [file dirname [info script]] .. common cts_attach.tcl]

foreach {port clock} {rst_core_n clk_core rst_reg_n clk_reg} {
  unset_input_delay -clock [get_clocks $clock] [get_ports $port]
}
report_checks -from [get_ports {rst_core_n rst_reg_n}] -format end -group_path_count 2
