# Layout picture with marked cells

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Mark each cell whose name matches with a dot of the pattern's colour.  The
# dots are labels, because the highlight of a cell a few sites wide does not
# show at the scale of a whole die.
set size 10
if {[info exists ::env(PICTURE_MARK_SIZE)]} {
  set size $::env(PICTURE_MARK_SIZE)
}
set marked 0
foreach {pattern colour} $::env(PICTURE_MARKS) {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    add_label -position [list $x $y] -anchor center -color $colour -size $size "\u25cf"
    incr count
  }
  if {$count == 0} {
    puts "FAIL: no cell matches $pattern"
    exit 1
  }
  puts "picture: $count cells match $pattern, marked $colour"
  incr marked $count
}

# Highlight the listed nets in the first and second highlight colours, such as an ECO's new nets and the
# nets that gained a branch
foreach {variable group} {PICTURE_HIGHLIGHT 0 PICTURE_HIGHLIGHT_SECOND 1} {
  if {![info exists ::env($variable)]} {
    continue
  }
  foreach name $::env($variable) {
    if {[$block findNet $name] eq "NULL"} {
      puts "FAIL: no net $name to highlight"
      exit 1
    }
    select -type Net -name $name -highlight $group
  }
  puts "picture: [llength $::env($variable)] nets highlighted in group $group"
}

set width 2000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
set options [list -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} \
               -display_option {Misc/Instances/Names false}]
if {[info exists ::env(PICTURE_NETS)] && !$::env(PICTURE_NETS)} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}

# Crop to a box in um, the whole die by default.  Give the box in any case:
# in a session with the GUI, an image without one is not written.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
            [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  set area $::env(PICTURE_AREA)
}
save_image -area $area {*}$options $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  puts "FAIL: no picture written to $::env(PICTURE_PNG)"
  exit 1
}
puts "picture: $marked cells marked in $::env(PICTURE_PNG)"
exit
