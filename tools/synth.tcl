# Synthesis script for gatesyn

proc env_list {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return {}
}

set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_OUT)

# libraries, cells first and macros last
set_thread_count $::env(SYNTH_THREADS)
foreach lib [env_list SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [env_list SYNTH_LEFS] {
  read_lef $lef
}

# cell choice
set_dont_use [env_list SYNTH_DONT_USE]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Keep every register under its RTL name, in its RTL polarity, so that the
# register-by-register checks against the RTL can follow the netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
foreach box [env_list SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}[env_list SYNTH_RTL]

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# build
set stage_args {}
if {[env_list SYNTH_STAGES] ne ""} {
  file mkdir $::env(SYNTH_STAGES)
  set stage_args [list -stages $::env(SYNTH_STAGES)]
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stage_args

# reports
report_results
report_cell_usage -flat
report_estimate -path_count 5

write_netlist -flat $netlist
