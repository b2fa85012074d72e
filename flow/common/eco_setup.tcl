# Setup ECO on a routed level by threshold voltage, one mode in one session at the slow corner
#
# Reads the routed database, extracts its wires, then reads the mode's
# constraints, so that the port budgets take their reference register from the
# extracted clock tree as the sign-off command does.  For each endpoint whose
# setup slack lies under the margin, worst first, it gives the level's own LVT
# cells on the worst path to the endpoint their SLVT twins, the slowest stage
# first, one at a time, until the path meets the margin or has no LVT cell
# left.  A twin has the same footprint and pins, so no cell moves and no wire
# changes.  Clock tree cells and hardened blocks are left alone.
#
# ECO_LIBS          Liberty files of the slow corner, views of hardened blocks included
# ECO_DB            routed database to read
# ECO_SDC           the mode's constraints
# ECO_OUT           database to write
# ECO_REPORT        text report of what was found and done
# ECO_SETUP_MARGIN  setup slack to reach, in ps
# ECO_MAX_SWAPS     most cells changed in this session

proc eco_log {message} {
  puts "eco: $message"
  puts $::eco_report "eco: $message"
  flush $::eco_report
}

set ::eco_report [open $::env(ECO_REPORT) w]

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
proc eco_extract {} {
  extract_parasitics -for_timing -ext_model_file $::rules
}

# Wires first, then the constraints: the reference register of the port
# budgets is the one nearest the mean clock arrival when they are read.
eco_extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_SETUP_MARGIN)
set block [ord::get_db_block]

# Endpoints under the margin, worst first
proc setup_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin - 1e-3}] -sort_by_slack] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $misses
}

proc worst_path {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return [lindex [find_timing_paths -path_delay max -to $pin] 0]
}

# The level's own LVT cells on a path with an SLVT twin, slowest stage first
proc candidates {path} {
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port]} {
      set inst [get_property $pin instance]
      set name [get_full_name $inst]
      set db_inst [$::block findInst $name]
      if {$db_inst ne "NULL" && [get_property $pin direction] eq "output"} {
        set master [[$db_inst getMaster] getName]
        set twin [regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL}]
        if {$twin ne $master && ![string match clkbuf_* $name] && ![[$db_inst getMaster] isBlock]
            && [get_lib_cells -quiet */$twin] ne ""} {
          lappend stages [list $name $twin [expr {$arrival - $previous}]]
        }
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 2 $stages]
}

set misses [setup_misses $margin]
eco_log "[llength $misses] endpoints under a setup slack of $margin ps in [file tail $::env(ECO_SDC)]"
foreach miss $misses {
  eco_log [format "  %-60s %8.2f ps" {*}$miss]
}

set swaps 0
foreach miss $misses {
  set name [lindex $miss 0]
  set path [worst_path $name]
  set slack [get_property $path slack]
  while {$slack < $margin && $swaps < $::env(ECO_MAX_SWAPS)} {
    set stages [candidates $path]
    if {[llength $stages] == 0} {
      break
    }
    lassign [lindex $stages 0] inst_name twin delay
    set db_inst [$block findInst $inst_name]
    set master [[$db_inst getMaster] getName]
    # A kept cell, such as a port buffer, stays kept in its new flavour
    set kept [$db_inst isDoNotTouch]
    $db_inst setDoNotTouch 0
    replace_cell [get_cells $inst_name] $twin
    $db_inst setDoNotTouch $kept
    incr swaps
    eco_extract
    set path [worst_path $name]
    set slack [get_property $path slack]
    eco_log [format "  %s: %s from %s to %s (%.1f ps), setup slack now %.2f ps" $name $inst_name $master $twin \
               $delay $slack]
  }
  if {$slack < $margin} {
    eco_log [format "  %s left at %.2f ps: no LVT cell of the level on its worst path" $name $slack]
  }
}

set left [setup_misses $margin]
set worst [expr {[llength $left] ? [format "%.2f ps" [lindex $left 0 1]] : "none"}]
eco_log "$swaps cells changed to SLVT; [llength $left] endpoints under the margin after, the worst $worst"
write_db $::env(ECO_OUT)
close $::eco_report
