# Netlist for the equivalence check

read_db $::env(EQ_DB)
set block [ord::get_db_block]

# Take off the ports that only the layout has, such as the stitched scan outputs
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(EQ_REMOVE_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}

# Drop the lockup latches and buffers that fed only those ports
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getBTermCount] > 0 || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return 1
}
set dropped 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set listed 0
    foreach pattern $::env(EQ_DROP_CELLS) {
      if {[string match $pattern [$inst getName]]} {
        set listed 1
      }
    }
    if {!$listed && ![regexp {^(BUF|INV|HB)} $master]} {
      continue
    }
    if {[drives_nothing $inst]} {
      # Free the kept tie nets of unused spare cells, which the database will not disconnect
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
      incr dropped
      set changed 1
    }
  }
}
puts "Equivalence netlist: $removed ports taken off, $dropped cells that fed them dropped"

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(EQ_NETLIST)
