#!/usr/bin/env tclsh
# Threshold mix of a netlist

if {[llength $argv] < 2} {
  puts stderr "usage: check_vt_mix.tcl NETLIST MAX_SLVT_PERCENT ?BLOCK=NETLIST ...?"
  exit 2
}
set blocks [lassign $argv netlist limit]

# Count the instances of a Verilog netlist or of a DEF's components by master.
# Taps, fill and decaps carry no logic, so they stay out of the share.
proc count_cells {netlist} {
  if {![file readable $netlist]} {
    puts "FAIL: no netlist $netlist"
    exit 1
  }
  set counts [dict create L 0 SL 0 R 0 SRAM 0]
  set physical 0
  set others [dict create]
  set def [string match *.def $netlist]
  set inside [expr {!$def}]
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {$def} {
      if {[regexp {^COMPONENTS\s} $line]} {
        set inside 1
        continue
      }
      if {[regexp {^END COMPONENTS} $line]} {
        set inside 0
      }
      if {!$inside || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
        continue
      }
    } elseif {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(;]*)\s*(\(|$)} $line -> master]
              || $master in {module input output inout wire reg assign}} {
      continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      incr physical
    } elseif {[regexp {^[A-Za-z0-9]+_ASAP7_75t_(L|SL|R|SRAM)$} $master -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr others $master
    }
  }
  close $file
  return [list $counts $physical $others]
}

proc total {counts} {
  set sum 0
  dict for {flavour count} $counts {
    incr sum $count
  }
  return $sum
}

proc report {name counts} {
  set sum [total $counts]
  set share [expr {$sum ? 100.0 * [dict get $counts SL] / $sum : 0.0}]
  puts [format "Threshold mix of %s: %d cells, LVT %d, SLVT %d (%.1f%%), RVT %d, SRAM %d" $name $sum \
          [dict get $counts L] [dict get $counts SL] $share [dict get $counts R] [dict get $counts SRAM]]
  return $share
}

# Count the netlist's own cells
lassign [count_cells $netlist] counts physical others
set share [report $netlist $counts]
puts "  $physical taps, fill and decap cells left out"
set failed 0
if {[total $counts] == 0} {
  puts "FAIL: no standard cells found in $netlist"
  exit 1
}

# Add the cells of each hardened block once for every instance of it
foreach entry $blocks {
  if {![regexp {^([^=]+)=(.+)$} $entry -> block block_netlist]} {
    puts "FAIL: block argument $entry is not BLOCK=NETLIST"
    exit 1
  }
  set copies [expr {[dict exists $others $block] ? [dict get $others $block] : 0}]
  dict unset others $block
  if {$copies == 0} {
    puts "FAIL: $netlist has no instance of $block"
    set failed 1
    continue
  }
  lassign [count_cells $block_netlist] block_counts
  if {[total $block_counts] == 0} {
    puts "FAIL: no standard cells found in $block_netlist"
    exit 1
  }
  report "$block ($block_netlist)" $block_counts
  puts "  counted $copies times"
  dict for {flavour count} $block_counts {
    dict incr counts $flavour [expr {$copies * $count}]
  }
}

# Name the macros and blocks that are not counted
dict for {master count} $others {
  puts "  not counted: $count x $master"
}

if {[llength $blocks]} {
  set share [report "$netlist with its blocks" $counts]
}
if {$share > $limit} {
  puts [format "FAIL: SLVT share %.1f%% is over %s%%" $share $limit]
  exit 1
}
if {$failed} {
  exit 1
}
puts "PASS: SLVT share within $limit%"
