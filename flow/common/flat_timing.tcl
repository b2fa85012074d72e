# Flat timing across the levels

# Read a setting from the environment
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Print progress, and note a failure and go on, so that one run lists them all
if {![info exists tag]} {
  set tag flat
}
set problems {}

proc say {text} {
  puts "$::tag: $text"
}

proc problem {text} {
  lappend ::problems $text
  say "FAIL $text"
}

# Write one level's placement estimate as SPEF and stop. No constraints are read here, because the estimate
# leaves out nets held constant by case analysis, and the flat session would then find them unannotated.
if {[setting FLAT_ESTIMATE_DB] ne ""} {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  read_db $::env(FLAT_ESTIMATE_DB)
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(FLAT_ESTIMATE_SPEF)
  say "wrote the placement estimate of $::env(FLAT_ESTIMATE_DB) to $::env(FLAT_ESTIMATE_SPEF)"
  exit 0
}

set started [clock seconds]
set top $::env(FLAT_TOP)
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER SS]
set parasitics [setting FLAT_PARASITICS extracted]
set clock_tree [setting FLAT_CLOCK_TREE 1]
set partition_spefs [setting FLAT_PARTITION_SPEFS]
set summary [setting FLAT_SUMMARY]

# Append this session's row to the summary table
proc write_summary {result {figures {}}} {
  if {$::summary eq ""} {
    return
  }
  set row [dict merge {setup_wns - setup_tns - hold_wns - hold_tns - violations -} $figures]
  set columns "%-6s %-6s %-10s %-10s %10s %12s %10s %12s %10s  %s"
  if {![file exists $::summary]} {
    set handle [open $::summary w]
    puts $handle [format $columns mode corner parasitics clocks "setup WNS" "setup TNS" "hold WNS" "hold TNS" violations result]
  } else {
    set handle [open $::summary a]
  }
  puts $handle [format $columns $::mode $::corner $::parasitics [expr {$::clock_tree ? "propagated" : "ideal"}] \
    [dict get $row setup_wns] [dict get $row setup_tns] [dict get $row hold_wns] [dict get $row hold_tns] \
    [dict get $row violations] $result]
  close $handle
}

say "$top, mode $mode, corner $corner, $parasitics parasitics, [expr {$clock_tree ? "propagated" : "ideal"}] clocks"
if {$parasitics ne "extracted"} {
  say "the parasitics are a placement estimate, not an extraction of the routed layout"
}

# Check that every input is there
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) [list [setting FLAT_SPEF]] [dict values $partition_spefs] \
  $::env(FLAT_SDC)]
foreach file $inputs {
  if {$file eq "" || ![file readable $file]} {
    problem "missing input '$file'"
  }
}
if {[llength $problems]} {
  write_summary "FAIL missing input"
  exit 1
}

# Read the corner's libraries and link both levels
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $top

# Find instances without a timing model. Cells with no function, such as taps, are allowed by name.
set physical [dict create]
set unlinked [dict create]
set leaves 0
foreach inst [sta::network_leaf_instances] {
  incr leaves
  if {[$inst liberty_cell] ne "NULL"} {
    continue
  }
  set cell [[$inst cell] name]
  set allowed 0
  foreach pattern [setting FLAT_PHYSICAL_CELLS] {
    if {[string match $pattern $cell]} {
      set allowed 1
    }
  }
  if {$allowed} {
    dict incr physical $cell
  } else {
    dict incr unlinked $cell
  }
}
say "$leaves leaf instances, physical cells without timing: [expr {[dict size $physical] ? $physical : "none"}]"
dict for {cell count} $unlinked {
  problem "$count instances of $cell have no timing model"
}

# Read the parasitics of the top and of each partition copy
say "reading [setting FLAT_SPEF]"
if {[catch {read_spef [setting FLAT_SPEF]} message]} {
  problem "cannot read [setting FLAT_SPEF]: $message"
}
dict for {instance spef} $partition_spefs {
  set cell [get_cells -quiet $instance]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    problem "partition $instance is missing or not linked to its netlist"
    continue
  }
  say "reading $spef for $instance"
  if {[catch {read_spef -path $instance $spef} message]} {
    problem "cannot read $spef for $instance: $message"
  }
}

# Count drivers without parasitics. Tie cells and drivers that reach no load (an unused adder output) are left
# out, because no delay depends on them. The placement estimate skips tie nets.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set section ""
set loaded {}
set dangling 0
set tied 0
set sections 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
    incr sections
    continue
  }
  set name [string trim $line]
  if {$name eq "" || [string match {\[*} $line]} {
    continue
  }
  if {$section eq ""} {
    problem "unparsed line in the annotation report: $line"
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver]} {
    set port [get_lib_pins -quiet [get_property [get_cells -of_objects $driver] ref_name]/[get_property $driver lib_pin_name]]
    if {[llength $port] && [get_property $port function] in {0 1}} {
      incr tied
      continue
    }
  } else {
    set driver [get_ports -quiet $name]
  }
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
  set loads 0
  if {[llength $net]} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads == 0} {
    incr dangling
  } else {
    lappend loaded "$name ($section)"
  }
}
if {$sections != 2} {
  problem "the annotation report has $sections of its 2 sections"
}
set unannotated_limit [setting FLAT_UNANNOTATED_LIMIT 0]
say "[llength $loaded] drivers lack parasitics (limit $unannotated_limit), leaving out $tied tie cells and $dangling drivers without loads"
foreach name [lrange $loaded 0 9] {
  puts "  $name"
}
if {[llength $loaded] > $unannotated_limit} {
  problem "[llength $loaded] drivers with loads lack parasitics, over the limit of $unannotated_limit"
}

# Read the mode's constraints
if {$clock_tree} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
  say "reading $sdc"
  if {[catch {read_sdc $sdc} message]} {
    problem "cannot read $sdc: $message"
  }
}
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Look for endpoints that no constraint reaches
with_output_to_variable setup_text {
  check_setup -verbose
}
set heading ""
set unconstrained {}
foreach line [split $setup_text "\n"] {
  if {[string trim $line] eq "" || [string match {\[*} $line]} {
    continue
  }
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    say "check_setup: $heading"
    continue
  }
  if {$heading eq "" || ![string match "  *" $line]} {
    problem "unparsed line in check_setup: $line"
    continue
  }
  if {[string match "*unconstrained endpoint*" $heading]} {
    lappend unconstrained [string trim $line]
  }
}
set unconstrained_limit [setting FLAT_UNCONSTRAINED_LIMIT 0]
say "[llength $unconstrained] unconstrained endpoints (limit $unconstrained_limit)"
foreach name [lrange $unconstrained 0 9] {
  puts "  $name"
}
if {[llength $unconstrained] > $unconstrained_limit} {
  problem "[llength $unconstrained] unconstrained endpoints, over the limit of $unconstrained_limit"
}

# Stop here when another script only needs the loaded session
if {[info exists flat_load_only] && $flat_load_only} {
  return
}

# Measure each check that the corner owns
set out [setting FLAT_OUT .]
file mkdir $out
set figures [dict create violations 0]
foreach check [setting FLAT_CHECKS {setup hold}] {
  set side [dict get {setup max hold min} $check]
  set worst [sta::worst_slack -$side]
  if {![string is double -strict $worst] || abs($worst) > 1e20} {
    problem "no $check path is timed"
    continue
  }
  set total [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  dict set figures ${check}_wns [format %.1f $worst]
  dict set figures ${check}_tns [format %.1f $total]
  dict incr figures violations $failing
  say [format "%s worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" $check $worst $total $failing]
  if {$worst < 0} {
    problem [format "%s slack %.1f ps at %d endpoints" $check $worst $failing]
  }

  # Write the worst endpoints and paths
  set report $out/${mode}_${corner}_$check
  report_checks -path_delay $side -format end -group_path_count 50 -digits 1 > $report.end.rpt
  report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.paths.rpt
  say "worst $check path ($report.paths.rpt holds five per group)"
  report_checks -path_delay $side -digits 1
}

# Read the scan enable's own paths in the mode that times it, down to every SE and test-enable pin
if {$mode in [setting FLAT_ENABLE_MODES shift] && [llength [get_ports -quiet scan_en]]} {
  foreach check [setting FLAT_CHECKS {setup hold}] {
    set side [dict get {setup max hold min} $check]
    set paths [find_timing_paths -path_delay $side -from [get_ports scan_en] -group_path_count 1]
    if {[llength $paths] == 0} {
      problem "no $check path from scan_en is timed in $mode"
      continue
    }
    set path [lindex $paths 0]
    say [format "scan_en %s worst slack %.1f ps at %s" $check [get_property $path slack] \
           [get_full_name [get_property $path endpoint]]]
  }
}

# Time the outputs again without the common-path credit. An output budget counts from a reference flop inside the
# block, and the clock path that the launching flop shares with it earns a credit that the chip's capture flop
# does not get, so in the functional modes each output must also meet its budget with that credit turned off.
set output_modes [setting FLAT_OUTPUT_MODES {func mbist}]
if {"setup" in [setting FLAT_CHECKS {setup hold}] && $mode in $output_modes} {
  set credited [dict create]
  foreach port [all_outputs] {
    dict set credited [get_full_name $port] [get_property $port slack_max]
  }
  if {![info exists ::sta_crpr_enabled]} {
    problem "the timer offers no switch for the common-path credit"
  } else {
    set ::sta_crpr_enabled 0
  }

  # Read each output again, grouped by bus
  set groups [dict create]
  set timed [dict create]
  set untimed 0
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set bare [get_property $port slack_max]
    set slack [dict get $credited $name]
    regsub {\[[0-9]+\]$} $name "" group
    dict lappend groups $group $name
    if {![string is double -strict $bare] || ![string is double -strict $slack]} {
      problem "unreadable slack '$bare' or '$slack' at output $name"
    } elseif {$bare > 1e20} {
      incr untimed
    } else {
      if {$bare > $slack + 0.05} {
        problem [format "output %s reads %.1f ps without the credit, above its %.1f ps with it" $name $bare $slack]
      }
      dict set timed $group $name [list $slack $bare]
    }
  }

  # Report each group and its worst port
  set rows {}
  set failing 0
  set worst ""
  dict for {group names} $groups {
    if {![dict exists $timed $group]} {
      lappend rows [list $group [llength $names] 0 - - -]
      continue
    }
    set paths [dict get $timed $group]
    set least ""
    set tightest ""
    dict for {name pair} $paths {
      lassign $pair slack bare
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
      if {$tightest eq "" || $bare < [lindex [dict get $paths $tightest] 1]} {
        set tightest $name
      }
      if {$bare < 0} {
        incr failing
      }
    }
    set bare [lindex [dict get $paths $tightest] 1]
    if {$worst eq "" || $bare < [lindex [dict get $timed {*}$worst] 1]} {
      set worst [list $group $tightest]
    }
    lappend rows [list $group [llength $names] [dict size $paths] [format %.1f $least] [format %.1f $bare] $tightest]
  }
  say "[expr {[dict size $credited] - $untimed}] of [dict size $credited] outputs timed, slack with and without the common-path credit:"
  foreach row [lsort -index 0 $rows] {
    lassign $row group count ports least bare name
    if {$ports == 0} {
      puts [format "  %-16s %4d ports, none timed" $group $count]
    } else {
      puts [format "  %-16s %4d ports, %4d timed, worst %.1f ps, without the credit %.1f ps at %s" {*}$row]
    }
  }
  if {$worst eq ""} {
    problem "no output path is timed"
  } else {
    set name [lindex $worst 1]
    set bare [lindex [dict get $timed {*}$worst] 1]
    say [format "worst output without the common-path credit: %s at %.1f ps" $name $bare]
    report_checks -path_delay max -to [get_ports $name] -format full_clock_expanded -digits 1 > $out/${mode}_${corner}_outputs.rpt
    if {$bare < 0} {
      problem [format "output slack without the common-path credit %.1f ps at %d ports, worst %s" $bare $failing $name]
    }
  }

  # Add the groups to the outputs table
  set output_summary [setting FLAT_OUTPUT_SUMMARY]
  if {$output_summary ne ""} {
    set columns "%-6s %-6s %-18s %6s %6s %10s %15s  %s"
    set fresh [expr {![file exists $output_summary]}]
    set handle [open $output_summary a]
    if {$fresh} {
      puts $handle [format $columns mode corner ports count timed "setup WNS" "without credit" "worst port"]
    }
    foreach row [lsort -index 0 $rows] {
      puts $handle [format $columns $mode $corner {*}$row]
    }
    close $handle
  }

  if {[info exists ::sta_crpr_enabled]} {
    set ::sta_crpr_enabled 1
  }
}

set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
write_summary $result $figures
say "$mode $corner $result after [expr {[clock seconds] - $started}] s"
if {[llength $problems]} {
  exit 1
}
