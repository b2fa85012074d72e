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

write_db $::env(METAL_OUT_DB)
