# Spare cell ECO

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
  return $default
}

proc spare_log {message} {
  puts "spares: $message"
  puts $::spare_report $message
  flush $::spare_report
}

set level [setting SPARE_LEVEL]
if {$level ni {lane stage}} {
  puts "FAIL: SPARE_LEVEL must be lane or stage, not $level"
  exit 1
}
set ::spare_report [open [setting SPARE_REPORT] w]
read_db [setting SPARE_DB]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Note the start cells and the filler masters
set fillers {}
set physical {}
set start_cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE_SPACER"} {
    lappend fillers [[$inst getMaster] getName]
    continue
  }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    lappend physical [[$inst getMaster] getName]
  }
  dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set fillers [lsort -unique $fillers]
set physical [lsort -unique [concat $fillers $physical]]
spare_log "read [setting SPARE_DB]: [dict size $start_cells] cells, fillers of [llength $fillers] masters"

set_routing_layers -signal [setting SPARE_SIGNAL_LAYERS] -clock [setting SPARE_CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting SPARE_SIGNAL_LAYERS] [setting SPARE_LAYER_ADJUSTMENT 0.3]
remove_fillers

# Collect the rows by height
set rows_at {}
set row_height 0
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set row_height [$site getHeight]
  set width [expr {[$row getSiteCount] * [$row getSpacing]}]
  dict lappend rows_at $y [list $x [expr {$x + $width}] [$row getSpacing] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows_at]]

# Collect what occupies each row: cells, macros and hard blockages.  Soft
# blockages are left free on purpose, because the macro channels that they
# cover hold the cells beside the macro pins.
set taken {}
proc occupy {xlo ylo xhi yhi} {
  set first [expr {max(0, [lsearch -integer -sorted -bisect $::row_ys $ylo])}]
  foreach y [lrange $::row_ys $first end] {
    if {$y + $::row_height <= $ylo} {
      continue
    }
    if {$y >= $yhi} {
      break
    }
    dict lappend ::taken $y [list $xlo $xhi]
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] && ![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set xlo [$box xMin]
  set ylo [$box yMin]
  set xhi [$box xMax]
  set yhi [$box yMax]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set xlo [expr {$xlo - [$halo xMin]}]
      set ylo [expr {$ylo - [$halo yMin]}]
      set xhi [expr {$xhi + [$halo xMax]}]
      set yhi [expr {$yhi + [$halo yMax]}]
    }
    lappend blocks [list $xlo $ylo $xhi $yhi]
  }
  occupy $xlo $ylo $xhi $yhi
}
set hard 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr hard
}
spare_log "[llength $row_ys] row heights, [llength $blocks] macros, $hard hard blockages"

# Find the free gaps of each row, on its sites
set gaps {}
foreach y $row_ys {
  set used [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  foreach row [dict get $rows_at $y] {
    lassign $row row_lo row_hi step orient
    set cursor $row_lo
    foreach interval [concat $used [list [list $row_hi $row_hi]]] {
      lassign $interval lo hi
      if {$hi <= $row_lo || $lo >= $row_hi + 1} {
        continue
      }
      set lo [expr {min($lo, $row_hi)}]
      set start [expr {$row_lo + int(ceil(double($cursor - $row_lo) / $step)) * $step}]
      set end [expr {$row_lo + (($lo - $row_lo) / $step) * $step}]
      if {$end > $start} {
        dict lappend gaps $y [list $start $end $row_lo $step $orient]
      }
      set cursor [expr {max($cursor, $hi)}]
    }
  }
}

# Place one cell in the free gap nearest a point, and take the sites
proc nearest_site {target_x target_y width} {
  set best {}
  set best_distance 1e18
  # Widen the search until the best site lies within its reach
  for {set reach [expr {8 * $::row_height}]} {$best_distance > $reach && $reach < 1600 * $::row_height} {set reach [expr {$reach * 2}]} {
    foreach y $::row_ys {
      set dy [expr {$y + $::row_height / 2.0 - $target_y}]
      if {abs($dy) > $reach || ![dict exists $::gaps $y]} {
        continue
      }
      set index 0
      foreach gap [dict get $::gaps $y] {
        lassign $gap lo hi row_lo step orient
        if {$hi - $lo >= $width} {
          set x [expr {$row_lo + int(round(($target_x - $width / 2.0 - $row_lo) / double($step))) * $step}]
          set x [expr {min(max($x, $lo), $hi - $width)}]
          set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
          if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $y $index $x $orient]
          }
        }
        incr index
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  lassign $best y index x orient
  set row_gaps [dict get $::gaps $y]
  lassign [lindex $row_gaps $index] lo hi row_lo step orient
  set pieces {}
  if {$x > $lo} {
    lappend pieces [list $lo $x $row_lo $step $orient]
  }
  if {$x + $width < $hi} {
    lappend pieces [list [expr {$x + $width}] $hi $row_lo $step $orient]
  }
  dict set ::gaps $y [lreplace $row_gaps $index $index {*}$pieces]
  return [list $x $y $orient]
}

# Read the cluster mixes: master:count, the short name from the master's
proc read_mix {text} {
  set mix {}
  foreach item $text {
    lassign [split $item :] name count
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
      puts "FAIL: no master $name"
      exit 1
    }
    regexp {^([A-Z]+[0-9]*)} $name -> short
    lappend mix [list $master [string tolower $short] $count]
  }
  return $mix
}
set full_mix [read_mix [setting SPARE_CLUSTER]]
set tie_master [$db findMaster [setting SPARE_TIE_CELL]]
set tie_fanout [setting SPARE_TIE_FANOUT]
foreach mterm [$tie_master getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
    set tie_pin [$mterm getName]
  }
}
set core [$block getCoreArea]

# Lay the grid: clusters over the whole core in the partition; at the top
# full clusters along the north strip and small ones along the channels and
# the edge strips, which are found as the core bands that no block covers
proc spread {lo hi pitch} {
  set count [expr {max(1, int(ceil(double($hi - $lo) / $pitch)))}]
  set step [expr {double($hi - $lo) / $count}]
  set points {}
  for {set i 0} {$i < $count} {incr i} {
    lappend points [expr {int($lo + ($i + 0.5) * $step)}]
  }
  return [list $points $step]
}
proc free_bands {lo hi spans} {
  set bands {}
  set cursor $lo
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span span_lo span_hi
    if {$span_lo > $cursor} {
      lappend bands [list $cursor $span_lo]
    }
    set cursor [expr {max($cursor, $span_hi)}]
  }
  if {$cursor < $hi} {
    lappend bands [list $cursor $hi]
  }
  return $bands
}

set clusters {}
set core_xlo [$core xMin]
set core_ylo [$core yMin]
set core_xhi [$core xMax]
set core_yhi [$core yMax]
if {$level eq "lane"} {
  lassign [setting SPARE_PITCH] pitch_x pitch_y
  lassign [spread $core_xlo $core_xhi [expr {$pitch_x * $dbu}]] xs step_x
  lassign [spread $core_ylo $core_yhi [expr {$pitch_y * $dbu}]] ys step_y
  spare_log [format "grid: %d x %d clusters at %.2f x %.2f um over the core" [llength $xs] [llength $ys] [um $step_x] [um $step_y]]
  set row 0
  foreach y $ys {
    set column 0
    foreach x $xs {
      lappend clusters [list [format c%02d_%02d $column $row] core $x $y $full_mix]
      incr column
    }
    incr row
  }
} else {
  set small_mix [read_mix [setting SPARE_SMALL_CLUSTER]]
  set pitch [expr {[setting SPARE_PITCH] * $dbu}]
  set small_pitch [expr {[setting SPARE_SMALL_PITCH] * $dbu}]
  set min_width [expr {[setting SPARE_MIN_STRIP 2] * $dbu}]
  set y_spans {}
  set blocks_ylo $core_yhi
  set blocks_yhi $core_ylo
  foreach box $blocks {
    lassign $box xlo ylo xhi yhi
    lappend y_spans [list $ylo $yhi]
    set blocks_ylo [expr {min($blocks_ylo, $ylo)}]
    set blocks_yhi [expr {max($blocks_yhi, $yhi)}]
  }
  set strips {}
  set channel 0
  foreach band [free_bands $core_ylo $core_yhi $y_spans] {
    lassign $band lo hi
    if {$hi - $lo < $min_width} {
      continue
    }
    if {$lo >= $blocks_yhi} {
      lappend strips [list north h $core_xlo $core_xhi [expr {($lo + $hi) / 2}] $pitch $full_mix]
    } elseif {$hi <= $blocks_ylo} {
      lappend strips [list south h $core_xlo $core_xhi [expr {($lo + $hi) / 2}] $small_pitch $small_mix]
    } else {
      incr channel
      lappend strips [list channel$channel h $core_xlo $core_xhi [expr {($lo + $hi) / 2}] $small_pitch $small_mix]
    }
  }
  # Only the x spans of blocks that reach the middle height count here
  set x_spans {}
  foreach box $blocks {
    lassign $box xlo ylo xhi yhi
    lappend x_spans [list $xlo $xhi]
  }
  foreach band [free_bands $core_xlo $core_xhi $x_spans] {
    lassign $band lo hi
    if {$hi - $lo < $min_width} {
      continue
    }
    set name [expr {$lo == $core_xlo ? "west" : ($hi == $core_xhi ? "east" : "column")}]
    lappend strips [list $name v $blocks_ylo $blocks_yhi [expr {($lo + $hi) / 2}] $small_pitch $small_mix]
  }
  foreach strip $strips {
    lassign $strip name direction lo hi middle strip_pitch mix
    lassign [spread $lo $hi $strip_pitch] points step
    spare_log [format "grid: %s, %d clusters of %d cells at %.2f um along %s %.2f um" $name [llength $points] \
                 [tcl::mathop::+ {*}[lmap item $mix {lindex $item 2}]] [um $step] \
                 [expr {$direction eq "h" ? "y" : "x"}] [um $middle]]
    set index 0
    foreach point $points {
      set id [format %s_%02d $name $index]
      if {$direction eq "h"} {
        lappend clusters [list $id $name $point $middle $mix]
      } else {
        lappend clusters [list $id $name $middle $point $mix]
      }
      incr index
    }
  }
}

# Lock the layout as it stands, so that no start cell moves
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental

# Make each cluster: cells in the free sites nearest its grid point, largest
# first, then the tie cells, each feeding at most SPARE_TIE_FANOUT inputs
set spares {}
set ties {}
set counts {}
set intended {}
spare_log "placements:"
foreach cluster $clusters {
  lassign $cluster id strip target_x target_y mix
  set inputs {}
  set made {}
  foreach item [lsort -integer -decreasing -index 0 [lmap item $mix {list [[lindex $item 0] getWidth] {*}$item}]] {
    lassign $item width master short count
    for {set n 0} {$n < $count} {incr n} {
      lappend made [list spare_${id}_${short}_$n $master]
    }
  }
  set input_count 0
  foreach item $made {
    foreach mterm [[lindex $item 1] getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        incr input_count
      }
    }
  }
  set tie_count [expr {($input_count + $tie_fanout - 1) / $tie_fanout}]
  for {set n 0} {$n < $tie_count} {incr n} {
    lappend made [list spare_tie_${id}_$n $tie_master]
  }
  foreach item $made {
    lassign $item name master
    set site [nearest_site $target_x $target_y [$master getWidth]]
    if {$site eq ""} {
      spare_log "FAIL: no free site for $name"
      exit 1
    }
    lassign $site x y orient
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set intended $name [list $x $y $orient]
    if {$master eq $tie_master} {
      lappend ties $inst
    } else {
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
          lappend inputs $iterm
        }
      }
    }
    dict incr counts [$master getName]
    spare_log [format "  %-28s %-22s %-9s %9.3f %9.3f %s" $name [$master getName] $strip [um $x] [um $y] $orient]
  }
  set tie_index 0
  foreach tie [lrange $ties end-[expr {$tie_count - 1}] end] {
    set net [odb::dbNet_create $block [$tie getName]_net]
    $net setSigType SIGNAL
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    incr tie_index
  }
}

# Keep later repair from sizing or removing them, once they are connected
foreach inst [concat $spares $ties] {
  $inst setDoNotTouch 1
}

# Check that the new cells are legal among the locked ones, then unlock
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
spare_log "check_placement passed"
set shifted 0
foreach inst [concat $spares $ties] {
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [dict get $intended [$inst getName]]} {
    incr shifted
  }
}

# Route the tie nets, then fill and connect the supplies
global_route -end_incremental
set drc_report [file rootname [setting SPARE_REPORT]]_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 \
  -bottom_routing_layer [lindex [split [setting SPARE_SIGNAL_LAYERS] -] 0] \
  -top_routing_layer [lindex [split [setting SPARE_SIGNAL_LAYERS] -] 1]
filler_placement $fillers
global_connect

# Compare the start cells with the result
set moved {}
set removed {}
set changed {}
dict for {name place} $start_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed $name
    continue
  }
  set now [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[lrange $now 0 2] ne [lrange $place 0 2]} {
    lappend moved $name
  } elseif {[lindex $now 3] ne [lindex $place 3]} {
    lappend changed $name
  }
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
} else {
  spare_log "FAIL: no report $drc_report from the router"
  set violations -1
}

spare_log "summary:"
spare_log "  level $level, [llength $clusters] clusters, [llength $spares] spare cells, [llength $ties] tie cells"
foreach master [lsort [dict keys $counts]] {
  spare_log [format "  %-24s %5d" $master [dict get $counts $master]]
}
spare_log "  start cells moved [llength $moved], removed [llength $removed], resized [llength $changed]"
foreach name [lrange [concat $moved $removed $changed] 0 19] {
  spare_log "    $name"
}
spare_log "  new cells moved by the legalizer $shifted"
spare_log "  routing violations $violations"

write_db [setting SPARE_OUT]
if {[info exists ::env(SPARE_DEF)]} {
  write_def $::env(SPARE_DEF)
}
if {[info exists ::env(SPARE_NETLIST)]} {
  write_verilog -remove_cells $physical $::env(SPARE_NETLIST)
}
close $::spare_report
if {[llength $moved] || [llength $removed] || [llength $changed] || $violations != 0} {
  puts "FAIL: start cells changed or routing not clean"
  exit 1
}
