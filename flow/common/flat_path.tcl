# Worst setup path flat to one endpoint, with the credit that common-path pessimism removal gives it

set tag path
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Stop on any problem of the loaded session
if {[llength $problems]} {
  say "FAIL the session did not load cleanly"
  exit 1
}

# Take the endpoint as a port, else as a pin; "outputs" takes every output port
set name [setting FLAT_PATH_TO]
if {$name eq "outputs"} {
  set endpoint [all_outputs]
} else {
  set endpoint [get_ports -quiet $name]
  if {![llength $endpoint]} {
    set endpoint [get_pins -quiet $name]
  }
  if {$name eq "" || [llength $endpoint] != 1} {
    say "FAIL FLAT_PATH_TO '$name' names no single port or pin"
    exit 1
  }
}

# Report the worst path to each endpoint, and read slack and credit from each path in the report, since the path
# object does not give the credit
set out [setting FLAT_OUT .]
file mkdir $out
set report $out/path_[regsub -all {[^A-Za-z0-9_]} $name _]_${mode}_${corner}.rpt
report_checks -path_delay max -to $endpoint -group_path_count 100000 -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1 > $report
set rows {}
set start ""
set end ""
set credit 0.0
set handle [open $report r]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Startpoint: (\S+)} $line -> value]} {
    set start $value
    set credit 0.0
  } elseif {[regexp {^Endpoint: (\S+)} $line -> value]} {
    set end $value
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
    set credit $value
  } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> value]} {
    lappend rows [list $start $end $value $credit [expr {$value - $credit}]]
  }
}
close $handle
if {![llength $rows]} {
  say "FAIL no timed path ends at $name"
  exit 1
}
say "[llength $rows] endpoints with a timed path"

# The worst by slack, and the worst once the credit is taken off
foreach {label index} {"worst slack" 2 "worst without the credit" 4} {
  set row [lindex [lsort -real -index $index $rows] 0]
  lassign $row start end slack credit bare
  say [format "%s: %s -> %s: slack %.1f ps, common-path credit %.1f ps, slack without it %.1f ps" \
    $label $start $end $slack $credit $bare]
}
say "paths in $report"
