#!/usr/bin/env tclsh
# Faulty copy of a placed layout for the floorplan check

lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle

# Turn the first mirrored macro back to R0
set die_width [lindex [regexp -inline {DIEAREA \( 0 0 \) \( ([0-9]+) [0-9]+ \)} $text] 1]
if {![regsub {(fakeram_256x64 \+ (?:FIXED|FIRM|PLACED) \( [0-9]+ [0-9]+ \)) FN ;} $text {\1 N ;} text]} {
  puts "FAIL: no mirrored macro to turn"
  exit 1
}
puts "Planted: a mirrored macro turned to R0"

# Move a luma pin from the west edge to the east edge
if {![regsub {(- luma_data\[0\] .*?\+ PLACED \( )[0-9]+( [0-9]+ \))} $text "\\1$die_width\\2" text]} {
  puts "FAIL: no luma pin to move"
  exit 1
}
puts "Planted: luma_data\[0\] moved to the east edge"

# Cut a scan chain at its first scan input
if {![regsub {( \( [^ ]+ QN \)) \( ([^ ]+) SI \)} $text {\1} text]} {
  puts "FAIL: no scan connection to cut"
  exit 1
}
puts "Planted: one scan input cut from its chain"

set handle [open $target w]
puts -nonewline $handle $text
close $handle
