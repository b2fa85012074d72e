# Hold ECO on a routed level, one mode in one session at one corner
#
# Reads the routed database, extracts its wires, times the mode's constraints
# at the corner that the libraries give, and puts delay buffers in front of
# each register data pin whose hold slack lies under the margin, one buffer a
# round until the pin meets it.  Only the new buffers are placed; the rest of
# the layout stays locked.  The touched nets are routed again incrementally and
# fillers put back.  With no pin under the margin the database is written
# unchanged.
#
# ECO_LIBS      Liberty files of the corner, views of hardened blocks included
# ECO_DB        routed database to read
# ECO_SDC       the mode's constraints
# ECO_OUT       database to write
# ECO_REPORT    text report of what was found and done
# ECO_MARGIN    hold slack to reach, in ps
# ECO_BUFFER    buffer cell to insert
# ECO_MAX_CELLS most buffers in front of one pin
# ECO_SIGNAL_LAYERS, ECO_CLOCK_LAYERS, ECO_LAYER_ADJUSTMENT  as the level's routing
# ECO_SETUP_GUARD  setup slack in ps under which a pin is guarded: a buffer
#               costs up to 40 ps at SS there.  A guarded pin is mended only
#               under ECO_GUARD_MARGIN, first by setting its driving buffer to
#               ECO_SMALL_BUFFER, which costs a third of that, and only then by
#               a buffer
# ECO_SETUP_LIST   file of the pins under that guard, one a line
#
# With ECO_SETUP_SCAN set, the session (at the slow corner) only writes the
# pins whose setup slack lies under ECO_SETUP_GUARD to ECO_SETUP_LIST.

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
# budgets is the one nearest the mean clock arrival when they are read.  Read
# before the extraction, they moved the port paths of stage-route-18 by 18 ps
# against the same paths timed on the sign-off command's parasitics.
eco_extract
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set margin $::env(ECO_MARGIN)
set block [ord::get_db_block]

# Data pins of registers whose hold slack lies under the margin
proc hold_misses {margin} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max [expr {$margin - 1e-3}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set slack [get_property $path slack]
    lappend misses [list [get_full_name $pin] $slack]
  }
  return $misses
}

# Data pins whose setup slack lies under a guard
proc setup_short {guard} {
  set pins {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {$guard - 1e-3}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend pins [list [get_full_name $pin] [get_property $path slack]]
  }
  return $pins
}

if {[info exists ::env(ECO_SETUP_SCAN)] && $::env(ECO_SETUP_SCAN)} {
  set short [setup_short $::env(ECO_SETUP_GUARD)]
  set list [open $::env(ECO_SETUP_LIST) w]
  foreach item $short {
    puts $list [lindex $item 0]
  }
  close $list
  eco_log "[llength $short] register pins under a setup slack of $::env(ECO_SETUP_GUARD) ps in [file tail $::env(ECO_SDC)]"
  close $::eco_report
  exit 0
}

set guarded {}
if {[info exists ::env(ECO_SETUP_LIST)] && $::env(ECO_SETUP_LIST) ne ""} {
  set list [open $::env(ECO_SETUP_LIST)]
  foreach line [split [read $list] "\n"] {
    if {$line ne ""} {
      dict set guarded $line 1
    }
  }
  close $list
}

set misses {}
foreach miss [hold_misses $margin] {
  if {[dict exists $guarded [lindex $miss 0]] && [lindex $miss 1] >= $::env(ECO_GUARD_MARGIN)} {
    eco_log [format "  %-60s %8.2f ps: left, setup slack under the guard" {*}$miss]
  } else {
    lappend misses $miss
  }
}
eco_log "[llength $misses] register pins under a hold slack of $margin ps in [file tail $::env(ECO_SDC)]"
foreach miss $misses {
  eco_log [format "  %-60s %8.2f ps" {*}$miss]
}

if {[llength $misses] == 0} {
  write_db $::env(ECO_OUT)
  eco_log "database written unchanged"
  close $::eco_report
  exit 0
}

# Note the filler masters, to put the same back
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
  }
}
set fillers [lsort -unique $fillers]
eco_log "filler masters: $fillers"

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
remove_fillers

# Lock the layout as it stands, fillers taken out first, so that only new
# cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

set touched {}
set inserted 0
foreach miss $misses {
  set name [lindex $miss 0]
  set slack [lindex $miss 1]
  set guard [dict exists $guarded $name]
  set target [expr {$guard ? $::env(ECO_GUARD_MARGIN) : $margin}]
  set resized 0
  for {set cells 0} {$cells < $::env(ECO_MAX_CELLS) && $slack < $target} {incr cells} {
    set pin [get_pins $name]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      eco_log "FAIL: no pin $name in the database"
      close $::eco_report
      exit 1
    }
    set old_net [[$iterm getNet] getName]
    lappend touched $old_net
    # A guarded pin: a weaker driving buffer first
    set driver [[$iterm getNet] getFirstOutput]
    if {$guard && !$resized && $driver ne "NULL"} {
      set resized 1
      set driver_inst [$driver getInst]
      set master [[$driver_inst getMaster] getName]
      # A kept port buffer stays kept, at its smaller size
      set kept [$driver_inst isDoNotTouch]
      $driver_inst setDoNotTouch 0
      set done 0
      if {[string match BUFx* $master] && $master ne $::env(ECO_SMALL_BUFFER)
          && [catch {replace_cell [get_cells [$driver_inst getName]] $::env(ECO_SMALL_BUFFER)} done]} {
        eco_log "  $name: driver [$driver_inst getName] not resized: $done"
        set done 0
      }
      $driver_inst setDoNotTouch $kept
      if {$done} {
        foreach driver_iterm [$driver_inst getITerms] {
          if {[$driver_iterm getNet] ne "NULL" && [[$driver_iterm getNet] getSigType] eq "SIGNAL"} {
            lappend touched [[$driver_iterm getNet] getName]
          }
        }
        eco_extract
        set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
        eco_log [format "  %s: driver %s from %s to %s, hold slack now %.2f ps" $name [$driver_inst getName] \
                   $master $::env(ECO_SMALL_BUFFER) $slack]
        continue
      }
    }
    # At the pin that it drives, so that the net's own driver keeps the long
    # wire and the new buffer drives a short one.  A block's pin lies on its
    # edge, and legalizing takes the buffer to the nearest free site outside.
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set buffer [insert_buffer -buffer_cell $::env(ECO_BUFFER) -load_pins $pin -location [list $x $y] \
                  -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted]
    incr inserted
    lappend touched [[$iterm getNet] getName]
    eco_extract
    set slack [get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack]
    eco_log [format "  %s: buffer %d on %s, hold slack now %.2f ps" $name $cells $old_net $slack]
  }
  if {$slack < $target} {
    eco_log [format "FAIL: %s still %.2f ps under the margin after %d changes" $name [expr {$target - $slack}] $cells]
  }
}

# Legalize the new buffers among the locked cells, then unlock
detailed_placement -max_displacement {100 20}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the touched nets again: take off their old wires first
foreach net_name [lsort -unique $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -droute_end_iter 64
filler_placement $fillers
global_connect

eco_extract
set left [hold_misses $margin]
eco_log "$inserted buffers inserted; [llength $left] register pins under the margin after routing"
foreach miss $left {
  eco_log [format "  %-60s %8.2f ps" {*}$miss]
}
write_db $::env(ECO_OUT)
close $::eco_report
