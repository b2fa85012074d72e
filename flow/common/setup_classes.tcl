# Worst setup path of each kind

set tag classes
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Stop on any problem of the loaded session
if {[llength $problems]} {
  say "FAIL the session did not load cleanly"
  exit 1
}

set registers [all_registers -edge_triggered -clock_pins]
set register_inputs [all_registers -edge_triggered -data_pins]
set latch_inputs [all_registers -level_sensitive -data_pins]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set kinds [list \
  "flop to flop"   [list -from $registers -to $register_inputs] \
  "input to flop"  [list -from $inputs -to $register_inputs] \
  "flop to output" [list -from $registers -to $outputs] \
  "input to output" [list -from $inputs -to $outputs] \
  "into a latch"   [list -to $latch_inputs]]

# Time the partitions' pins too where they are timing views
set partition_pins [get_pins -quiet -of_objects [get_cells -quiet u_lane*] -filter "direction == input"]
if {[llength $partition_pins] && ![get_property [lindex [get_cells u_lane*] 0] is_hierarchical]} {
  lappend kinds "into a partition" [list -to $partition_pins]
  lappend kinds "out of a partition" [list -from [get_pins -of_objects [get_cells u_lane*] -filter "direction == output"]]
}

# Report the worst path of each kind
set out [setting FLAT_OUT .]
file mkdir $out
set report $out/${mode}_${corner}_classes.rpt
file delete -force $report
foreach {kind options} $kinds {
  set paths [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    say [format "%-18s no path" $kind]
    continue
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    say "FAIL $kind: slack '$slack' is not a number"
    exit 1
  }
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  say [format "%-18s %8.1f ps  %s -> %s" $kind $slack $from $to]
  set handle [open $report a]
  puts $handle "== $kind"
  close $handle
  report_checks -path_delay max {*}$options -digits 1 -fields {slew cap fanout} >> $report
}
say "paths in $report"
