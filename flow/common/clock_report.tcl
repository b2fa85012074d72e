# Clock insertion delay, skew and slew

# Load the level as the flat timing does
set tag clock
set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set clock_name [setting CLOCK_NAME clk_core]
set window [setting CLOCK_WINDOW 30]
set slew_limit [setting CLOCK_SLEW_LIMIT 320]
set out [setting CLOCK_OUT .]
file mkdir $out
set report_file $out/[setting CLOCK_LABEL ${top}_$corner].rpt
set report [open $report_file w]

# Write a line to the report and the log
proc record {text} {
  puts $::report $text
  say $text
}

if {!$clock_tree} {
  problem "clocks are ideal, so there is no tree to report"
}
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  problem "no clock $clock_name"
  close $report
  exit 1
}

# Take the arrival of the rising edge at every register clock pin, grouped by partition
set flops [dict create]
set macros [dict create]
set unreached 0
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    incr unreached
    continue
  }
  set name [get_full_name $pin]
  set group $top
  foreach partition [dict keys $partition_spefs] {
    if {[string match "$partition/*" $name]} {
      set group $partition
    }
  }
  set entry [list $name $early $late [expr {($early + $late) / 2.0}]]
  if {[get_property [get_cells -of_objects $pin] is_memory]} {
    dict lappend macros $group $entry
  } else {
    dict lappend flops $group $entry
  }
}
if {$unreached} {
  problem "$clock_name does not reach $unreached register clock pins"
}
if {![dict exists $flops $top]} {
  problem "$top has no registers of its own on $clock_name"
  close $report
  exit 1
}

# Summarize a group of clock pins against the reference arrival
proc arrivals {entries reference} {
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  set latest [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 2}]]
  set middles [lmap entry $entries {lindex $entry 3}]
  set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
  set spread [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set worst 0.0
  set worst_pin ""
  set outside 0
  foreach entry $entries {
    set offset [expr {[lindex $entry 3] - $reference}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_pin [lindex $entry 0]
    }
    if {abs($offset) > $::window} {
      incr outside
    }
  }
  return [list $earliest $mean $latest $spread [expr {$mean - $reference}] $worst $worst_pin $outside]
}

# Hold every flop to the window around the mean arrival at the level's own flops. An arrival is taken midway
# between early and late, as the port budgets count it.
set own [lmap entry [dict get $flops $top] {lindex $entry 3}]
set reference [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]
set groups [concat [list $top] [lsort [lsearch -all -inline -not -exact [dict keys $flops] $top]]]
record "Insertion delay of $clock_name at $corner, ps, against the mean of $top's own flops ([format %.1f $reference] ps)"
record [format "%-18s %7s %9s %9s %9s %8s %10s %10s %8s" group pins earliest mean latest spread "mean off" "worst off" outside]
foreach group $groups {
  set entries [dict get $flops $group]
  lassign [arrivals $entries $reference] earliest mean latest spread mean_offset worst worst_pin outside
  record [format "%-18s %7d %9.1f %9.1f %9.1f %8.1f %10.1f %10.1f %8d" $group [llength $entries] $earliest $mean $latest \
    $spread $mean_offset $worst $outside]
  if {$outside} {
    problem [format "%d flops of %s lie over %s ps from the reference, the worst %.1f ps at %s" $outside $group \
      $window $worst $worst_pin]
  }
}

# Show the macros' clock pins, which no window binds
foreach group [lsort [dict keys $macros]] {
  set entries [dict get $macros $group]
  lassign [arrivals $entries $reference] earliest mean latest spread mean_offset worst
  record [format "%-18s %7d %9.1f %9.1f %9.1f %8.1f %10.1f %10.1f %8s" "$group SRAM" [llength $entries] $earliest $mean \
    $latest $spread $mean_offset $worst -]
}

# Add the timer's own latency and skew reports
with_output_to_variable text {
  report_clock_latency -clock $clock -digits 1
  report_clock_skew -setup -clock $clock -digits 1
  report_clock_skew -hold -clock $clock -digits 1
}
puts $report $text

# Hold every clock pin to the kit's slew limit, or to its Liberty limit where that is tighter
set_max_transition -clock_path $slew_limit [all_clocks]
set checked 0
set failing {}
set worst_slack ""
set worst_line ""
set nets [sta::find_all_clk_nets]
foreach net $nets {
  with_output_to_variable text {
    report_check_types -max_slew -net $net -max_count 1000000 -no_line_splits -digits 1
  }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin limit slew slack verdict]} {
      incr checked
      if {$worst_slack eq "" || $slack < $worst_slack} {
        set worst_slack $slack
        set worst_line "$pin: slew $slew ps, limit $limit ps"
      }
      if {$slack < 0} {
        lappend failing "$pin: slew $slew ps, limit $limit ps"
      }
    } elseif {[string trim $line] ni {"" "max slew"} && ![regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] &&
              ![regexp {^-+$} $line]} {
      problem "unparsed line in the slew report: $line"
    }
  }
}
record "Clock slew at $corner: $checked pins on [llength $nets] clock nets, limit $slew_limit ps or the Liberty's"
if {$checked == 0} {
  problem "no clock pin was checked for slew"
} else {
  record "worst $worst_line"
}
foreach line [lrange $failing 0 19] {
  record "  over the limit: $line"
}
if {[llength $failing]} {
  problem "[llength $failing] clock pins are over their slew limit"
}

set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
foreach text $problems {
  puts $report "FAIL $text"
}
record "$top clock report at $corner: $result"
close $report
say "report in $report_file, after [expr {[clock seconds] - $started}] s"
if {[llength $problems]} {
  exit 1
}
