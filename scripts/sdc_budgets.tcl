# Port budgets of a constraints file

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh sdc_budgets.tcl FILE.sdc"
  exit 2
}
set constraints [file normalize [lindex $argv 0]]
set folder [file dirname $constraints]

rename source tcl_source

# Read files of the constraints folder, and skip helpers from elsewhere
proc source {path} {
  set path [file normalize $path]
  if {[file dirname $path] eq $::folder} {
    uplevel #0 [list tcl_source $path]
  } else {
    puts "skip $path"
  }
}

# Print clocks, port delays and case values as Tcl lists, one a line.  Any
# command not stubbed here is unknown to tclsh and stops the run, so that no
# budget is lost silently.

# Reference of the helper that counts budgets from the mean clock arrival
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

proc get_ports {args} {
  set patterns {}
  foreach word $args {
    if {[string match -* $word]} {
      error "get_ports $word is not read"
    }
    lappend patterns {*}$word
  }
  return [list ports {*}$patterns]
}

proc all_inputs {} { return [list ports *inputs*] }
proc all_outputs {} { return [list ports *outputs*] }
proc get_clocks {args} { return [list clocks {*}[lindex $args end]] }
proc all_clocks {} { return [list clocks *] }

proc port_patterns {objects} {
  if {[lindex $objects 0] ne "ports"} {
    return {}
  }
  return [lrange $objects 1 end]
}

proc create_clock {args} {
  set name ""
  set period ""
  set objects {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -name { set name [lindex $args [incr index]] }
      -period { set period [lindex $args [incr index]] }
      -waveform { incr index }
      default { set objects $word }
    }
  }
  puts [list clock $name $period [port_patterns $objects]]
}

proc record_delay {kind arguments} {
  set clock ""
  set limit ""
  set values {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock { set clock [lindex $arguments [incr index]] }
      -reference_pin { incr index }
      -max - -min { set limit [string range $word 1 end] }
      -add_delay - -clock_fall - -rise - -fall - -network_latency_included - -source_latency_included {}
      default { lappend values $word }
    }
  }
  if {[llength $values] != 2} {
    error "set_${kind}_delay $arguments: expected a delay and ports"
  }
  lassign $values delay objects
  set limits [expr {$limit eq "" ? {max min} : [list $limit]}]
  foreach limit $limits {
    puts [list delay $kind $limit $delay $clock [port_patterns $objects]]
  }
}

proc set_input_delay {args} { record_delay input $args }
proc set_output_delay {args} { record_delay output $args }

proc set_case_analysis {value objects} {
  puts [list case $value [port_patterns $objects]]
}

# Commands that set no port budget
foreach command {set_clock_uncertainty set_propagated_clock set_timing_derate get_lib_cells set_driving_cell
                 set_load set_max_delay set_false_path set_multicycle_path get_pins get_cells all_registers} {
  proc $command {args} { return {} }
}
proc get_property {args} { return "" }

if {[catch {source $constraints} message]} {
  puts stderr "sdc_budgets: $constraints: $message"
  exit 1
}
