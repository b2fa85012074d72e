# Metal ECO: database from the spliced DEF

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_DEF)
set block [ord::get_db_block]

# Report the wiring of every touched net
set handle [open $::env(METAL_ROUTES)]
while {[gets $handle line] >= 0} {
  set net [$block findNet [lindex $line 1]]
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
  puts [format "metal: %-6s %-40s %3d pins %8.2f um" [lindex $line 0] [lindex $line 1] [llength [$net getITerms]] $length]
}
close $handle

# Check the routing rules around every touched net, and keep the findings that name one
set touched {}
set boxes {}
set handle [open $::env(METAL_ROUTES)]
while {[gets $handle line] >= 0} {
  set net [$block findNet [lindex $line 1]]
  lappend touched [$net getName]
  if {[$net getWire] ne "NULL"} {
    set box [[$net getWire] getBBox]
    lappend boxes [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
  }
}
close $handle
if {[$block getGCellGrid] eq "NULL"} {
  odb::dbGCellGrid_create $block
}
set findings [open $::env(METAL_FINDINGS) w]
set count 0
set index 0
foreach box $boxes {
  set report $::env(METAL_FINDINGS).[incr index]
  drt::check_drc -box $box -output_file $report -marker_name metal_$index
  set text [read [set handle [open $report]]]
  close $handle
  file delete $report
  foreach item [lrange [split [regsub -all {\n\s+} $text " "] "\n"] 0 end] {
    if {![regexp {violation type: (\S+).*srcs: (.*) bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\) on Layer (\S+)} $item -> type sources x1 y1 x2 y2 layer]} {
      continue
    }
    set ours 0
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name] && $name in $touched} {
        set ours 1
      }
    }
    if {$ours} {
      puts $findings [list $type $layer $x1 $y1 $x2 $y2 $sources]
      incr count
    }
  }
}
close $findings
puts "metal: $count routing findings on touched nets"

write_db $::env(METAL_OUT_DB)
