# Clock tree completion

set block [ord::get_db_block]

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the ungated leaf nets of each root clock net: nets driven by a tree
# buffer, reached from the root through buffers and inverters alone, with a
# register clock pin among their loads.
proc ungated_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        set has_register 1
      }
    }
    set driver [$net getFirstOutput]
    if {$has_register && $driver ne "NULL"} {
      lappend leaves [list $net [pin_center $driver]]
    }
  }
  return $leaves
}

# Hang each SRAM clock pin on the register tree, at the level of its leaves: a
# buffer of its own, beside the pin, fed from the same net as the nearest
# ungated leaf buffer.  A clock pin of an SRAM loads 25 fF, more than a leaf
# can take on top of its registers.
set leaves_of [dict create]
set macro_buffers 0
foreach entry $::detached_clock_pins {
  lassign $entry inst_name pin_name root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [ungated_leaves [$block findNet $root_name]]
  }
  set leaves [dict get $leaves_of $root_name]
  if {[llength $leaves] == 0} {
    utl::error FLW 930 "No ungated leaf of $root_name for $inst_name/$pin_name"
  }
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_center $iterm] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net center
    lassign $center leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  set feed [[$leaf_driver findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)] "clkbuf_macro_$macro_buffers"]
  set output [odb::dbNet_create $block "clknet_macro_$macro_buffers"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts [format "Clock of %s/%s from %s, beside %s" $inst_name $pin_name [$feed getName] [$leaf_driver getName]]
}
if {$macro_buffers > 0} {
  global_connect
  detailed_placement
}

# Report the clock arrival at the registers and at each block's clock pin
proc report_clock_arrivals {label} {
  set register_sum 0.0
  set register_count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set register_sum [expr {$register_sum + $arrival}]
      incr register_count
    }
  }
  if {$register_count > 0} {
    puts [format "Clock arrival %s: %d register pins, mean %.1f ps" $label $register_count \
      [expr {$register_sum / $register_count}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master findMTerm clk_core] ne "NULL"} {
      set pin [get_pins [$inst getName]/clk_core]
      puts [format "Clock arrival %s: %s/clk_core %.1f ps" $label [$inst getName] [get_property $pin arrival_max_rise]]
    }
  }
}

# Mean clock arrival at the level's own clk_core registers, and at the inner
# registers of each block: its pin's arrival plus the insertion delay that its
# timing view gives
proc register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    set clock [get_property $pin clocks]
    if {$clock ne "" && [get_property $clock name] eq "clk_core"} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc block_mean {insertion} {
  set sum 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm clk_core] ne "NULL"} {
      set sum [expr {$sum + [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise] + $insertion}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Read a block's insertion delay from its slow view: the first entry of its
# max_clock_tree_path table, at a sharp edge as the top's leaves give.
proc view_insertion {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first max_clock_tree_path $text]
  if {$start < 0 || ![regexp {values\s*\(\s*"\s*([-0-9.]+)} [string range $text $start end] -> value]} {
    utl::error FLW 933 "No max_clock_tree_path in $path"
  }
  return $value
}

# Put one more buffer behind each leaf of the level's own registers
proc delay_register_leaves {round} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      continue
    }
    set registers 0
    set blocks 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        incr blocks
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0 && $blocks == 0} {
      lappend leaves $net
    }
  }
  set index 0
  foreach net $leaves {
    set driver [[$net getFirstOutput] getInst]
    set name "clkbuf_delay_${round}_$index"
    set buffer [odb::dbInst_create $block [$driver getMaster] $name]
    set output [odb::dbNet_create $block "clknet_delay_${round}_$index"]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set box [$driver getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}

# Balance the level's own registers to the blocks' inner registers, a buffer
# stage at a time, where the tree left the blocks late.
if {[info exists ::env(BLOCK_CLOCK_VIEW)] && $::env(BLOCK_CLOCK_VIEW) ne ""} {
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  estimate_parasitics -placement
  set insertion [view_insertion $::env(BLOCK_CLOCK_VIEW)]
  for {set round 0} {$round < 8} {incr round} {
    set lag [expr {[block_mean $insertion] - [register_mean]}]
    puts [format "Block clocks: inner registers %.1f ps after the level's own (insertion %.1f ps)" $lag $insertion]
    if {$lag < $::env(BLOCK_CLOCK_TOLERANCE)} {
      break
    }
    puts "Block clocks: delayed [delay_register_leaves $round] register leaves"
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# Keep the tree's cells as built and where they stand, where a level's
# balance to its blocks must hold.  Timing repair otherwise sizes and moves
# them, which made the partitions' clock pins up to 75 ps later at the top.
if {$::env(KEEP_CLOCK_TREE)} {
  set tree_cells 0
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus FIRM
      incr tree_cells
    }
  }
  puts "Kept $tree_cells clock tree cells"
}

# Recompute the port budgets from the built tree, then repair setup and hold.
# Every SRAM input needs 50 ps of hold at each corner, some five buffers a pin,
# which is more than the default share of new buffers allows.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
report_clock_arrivals "before repair"
repair_timing_helper -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Repair hold in the shift mode too, where the test bypass takes the reset
# ports straight to the reset pipelines, then go back to the functional
# constraints for the later steps.
if {[info exists ::env(LEVEL_SHIFT_SDC)] && $::env(LEVEL_SHIFT_SDC) ne ""} {
  source $::env(LEVEL_SHIFT_SDC)
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  source $::env(LEVEL_SDC)
  estimate_parasitics -placement
}
report_clock_arrivals "after repair"
detailed_placement
check_placement -verbose
