# Clock tree set-up

# Estimate clock wires on M5, where the tree is routed, not at the platform's average.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net, so that the tree builder does not
# give them a macro tree of their own, earlier than the registers that feed them.
set ::detached_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[lsearch -exact $::env(MACRO_CLOCK_PINS) $name] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::detached_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "Detached [llength $::detached_clock_pins] macro clock pins"
