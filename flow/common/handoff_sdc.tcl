# Hand-off constraints

proc say {text} {
  puts "handoff: $text"
}

# Read each corner's libraries
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# Link the routed netlist and read its parasitics before any constraint
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the constraints on the built clock tree, so that port budgets count from the registers' mean arrival
set ::clock_tree_built 1
set sdc $::env(HANDOFF_SDC)
say "reading $sdc"
read_sdc $sdc
say "read $sdc"

# Report the worst slack and total negative slack over all corners
set figures {}
foreach {side check} {max setup min hold} {
  tee -variable worst -quiet "report_worst_slack -$side -digits 4"
  tee -variable total -quiet "report_tns -$side -digits 4"
  if {![regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> wns] || ![regexp {(-?[0-9.]+)\s*$} [string trim $total] -> tns]} {
    say "FAIL cannot read the $check slack from '[string trim $worst]' and '[string trim $total]'"
    exit 1
  }
  lappend figures "$check WNS $wns TNS $tns"
}
say "timing [join $figures { }]"

# Write the constraints as plain commands when asked
if {![info exists ::env(HANDOFF_SDC_OUT)]} {
  exit 0
}
set raw $::env(HANDOFF_SDC_OUT).raw
write_sdc -no_timestamp -digits 4 $raw

# Drop the driver's library name, which names the slow corner's file and would fail in a session of another
# corner.  Drop the writer's stamp and library list too, which the header below replaces.
set handle [open $raw]
set text [read $handle]
close $handle
set lines {}
foreach line [split [string trimright $text \n] \n] {
  if {[string match "# generated-by:*" $line] || [string match "# libraries:*" $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  lappend lines $line
}

# Put the origin above the written constraints
set handle [open $::env(HANDOFF_SDC_OUT) w]
puts $handle "# $::env(HANDOFF_TOP), $::env(HANDOFF_MODE) mode: stand-alone constraints written by make handoff"
puts $handle "# from [file tail $sdc] on the routed netlist with the sign-off parasitics at [join $corners {, }]."
puts $handle "# Port budgets are given against the register clock pin nearest the mean clock arrival at every corner."
puts $handle [join $lines \n]
close $handle
file delete $raw
say "wrote $::env(HANDOFF_SDC_OUT)"
