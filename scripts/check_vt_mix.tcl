#!/usr/bin/env tclsh
# Threshold mix of a netlist

if {[llength $argv] != 2} {
  puts stderr "usage: check_vt_mix.tcl NETLIST MAX_SLVT_PERCENT"
  exit 2
}
lassign $argv netlist limit

# Count cell instances by threshold flavour
set counts [dict create L 0 SL 0 R 0]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*[A-Za-z0-9]+_ASAP7_75t_(L|SL|R|SRAM)\s} $line -> flavour]} {
    dict incr counts $flavour
  }
}
close $file

set total 0
dict for {flavour count} $counts {
  incr total $count
}
if {$total == 0} {
  puts "FAIL: no standard cells found in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "Threshold mix of %s: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d" \
        $netlist $total [dict get $counts L] [dict get $counts SL] $share [dict get $counts R]]
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.1f%% is over %s%%" $share $limit]
  exit 1
}
puts "PASS: SLVT share within $limit%"
