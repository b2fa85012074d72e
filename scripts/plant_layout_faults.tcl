# Faulty copies for the layout and threshold checks

set kind $::env(FAULT_KIND)
set target $::env(FAULT_OUT)
file mkdir [file dirname $target]

# Turn every other LVT logic cell of a netlist or DEF to SLVT
if {$kind eq "slvt"} {
  set source [open $::env(FAULT_NETLIST)]
  set output [open $target w]
  set turned 0
  set seen 0
  while {[gets $source line] >= 0} {
    if {[regexp {^(\s*(?:-\s+\S+\s+)?)([A-Za-z0-9]+)_ASAP7_75t_L(\s.*)?$} $line -> head cell tail]
        && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell] && [incr seen] % 2} {
      set line "$head${cell}_ASAP7_75t_SL$tail"
      incr turned
    }
    puts $output $line
  }
  close $source
  close $output
  if {$turned == 0} {
    puts "FAIL: no LVT cell to turn in $::env(FAULT_NETLIST)"
    exit 1
  }
  puts "Planted: $turned of $seen LVT cells turned to SLVT in $target"
  exit 0
}

# Read the layout
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found [list [[$inst getBBox] yMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Fixed instances keep their origin, so free one for the move and fix it again.
proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

proc planted {text} {
  puts "Planted: $text"
}

switch $kind {
  channel {
    # Move the southern partition away from its neighbour, to a 13 um channel
    lassign [partitions] lowest above
    set height [[$lowest getBBox] dy]
    set y [expr {[[$above getBBox] yMin] - 13 * $dbu - $height}]
    if {$y < [$die yMin]} {
      puts "FAIL: no room to widen the southern channel"
      exit 1
    }
    move $lowest [[$lowest getBBox] xMin] $y
    planted "[$lowest getName] moved south, 13 um from [$above getName]"
  }
  column {
    # Move one partition 2 um east of the column
    set inst [lindex [partitions] 2]
    move $inst [expr {[[$inst getBBox] xMin] + 2 * $dbu}] [[$inst getBBox] yMin]
    planted "[$inst getName] moved 2 um east"
  }
  count {
    set inst [lindex [partitions] 0]
    set name [$inst getName]
    odb::dbInst_destroy $inst
    planted "$name removed"
  }
  master {
    # Give one partition a second master, 2.16 um taller than the first
    set inst [lindex [partitions] 2]
    set master [$inst getMaster]
    set name [$master getName]
    set source [open $::env(FAULT_MASTER_LEF)]
    set text [read $source]
    close $source
    if {![regexp "\nMACRO $name\n.*?\nEND $name\n" $text body]} {
      puts "FAIL: no MACRO $name in $::env(FAULT_MASTER_LEF)"
      exit 1
    }
    set spare ${name}_spare
    regsub -all "(MACRO|FOREIGN|END) $name\\y" $body "\\1 $spare" body
    regexp {SIZE ([0-9.]+) BY ([0-9.]+)} $body -> width height
    regsub {SIZE [0-9.]+ BY [0-9.]+} $body "SIZE $width BY [expr {$height + 2.16}]" body
    set lef [file rootname $target].lef
    set output [open $lef w]
    puts $output "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n$body\nEND LIBRARY"
    close $output
    read_lef $lef
    $inst swapMaster [[ord::get_db] findMaster $spare]
    planted "[$inst getName] turned to $spare ([expr {$height + 2.16}] um tall), in $lef"
  }
  pin {
    # Move the first luma pin to the east edge
    set bterm [$block findBTerm {luma_data[0]}]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set low [$box yMin]
    set high [$box yMax]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
    $bpin setPlacementStatus PLACED
    planted "luma_data\[0\] moved to the east edge"
  }
  outline {
    # Widen the die by 30%
    set wider [odb::Rect]
    $wider init [$die xMin] [$die yMin] [expr {[$die xMin] + round(1.3 * [$die dx])}] [$die yMax]
    $block setDieArea $wider
    planted "die widened to [expr {[$wider dx] / double($dbu)}] um"
  }
  utilization {
    # Add buffers until the cells fill 90% of the rows
    set cell_area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
      }
    }
    set row_area 0
    foreach row [$block getRows] {
      incr row_area [expr {[[$row getBBox] dx] * [[$row getBBox] dy]}]
    }
    set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set count [expr {int(ceil((0.9 * $row_area - $cell_area) / double($area)))}]
    set row [[lindex [$block getRows] 0] getBBox]
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $master fault_buffer_$i]
      $inst setLocation [$row xMin] [$row yMin]
      $inst setPlacementStatus PLACED
    }
    planted "$count [$master getName] cells added"
  }
  default {
    puts "FAIL: no fault of kind $kind"
    exit 1
  }
}

write_def $target
puts "Wrote $target"
