# Free sites in rows

# Row pieces by height, each with the spans that fixed cells take
proc row_pieces {keep} {
  set block [ord::get_db_block]
  set pieces [dict create]
  set by_height [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set side [{*}$keep $box]
    if {$side eq ""} {
      continue
    }
    set name [$row getName]
    dict set pieces $name [dict create side $side x0 [$box xMin] x1 [$box xMax] y0 [$box yMin] \
                             orientation [$row getOrient] taken {}]
    dict lappend by_height [$box yMin] $name
  }
  foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {![dict exists $by_height [$box yMin]]} {
      continue
    }
    foreach name [dict get $by_height [$box yMin]] {
      if {[$box xMax] > [dict get $pieces $name x0] && [$box xMin] < [dict get $pieces $name x1]} {
        dict with pieces $name {
          lappend taken [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  return $pieces
}

# Pieces of each side in order of height, as {y0 name}
proc pieces_by_side {pieces} {
  set sides [dict create]
  dict for {name piece} $pieces {
    dict lappend sides [dict get $piece side] [list [dict get $piece y0] $name]
  }
  dict for {side list} $sides {
    dict set sides $side [lsort -integer -index 0 $list]
  }
  return $sides
}

# The free site of a piece nearest to x for a cell of this width
proc free_site {piece width x site} {
  set x0 [dict get $piece x0]
  set x1 [dict get $piece x1]
  set start [expr {$x0 + max(0, min(($x1 - $x0 - $width) / $site, ($x - $x0) / $site)) * $site}]
  for {set step 0} {$step <= ($x1 - $x0) / $site} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} {
        continue
      }
      set clear 1
      foreach span [dict get $piece taken] {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# Hold a cell at the free site nearest to x and y among pieces of one side,
# with the pieces kept in the caller's variable; returns 0 if none had room.
proc hold_near {pieces_name heights inst x y site} {
  upvar 1 $pieces_name pieces
  set width [[$inst getMaster] getWidth]
  set low 0
  set high [expr {[llength $heights] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $heights $middle 0] < $y} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  set below [expr {$low - 1}]
  set above $low
  set tries 0
  while {($below >= 0 || $above < [llength $heights]) && $tries < 400} {
    set take_above [expr {$below < 0 || ($above < [llength $heights]
      && abs([lindex $heights $above 0] - $y) <= abs([lindex $heights $below 0] - $y))}]
    if {$take_above} {
      set name [lindex $heights $above 1]
      incr above
    } else {
      set name [lindex $heights $below 1]
      incr below -1
    }
    incr tries
    set found [free_site [dict get $pieces $name] $width $x $site]
    if {$found eq ""} {
      continue
    }
    $inst setOrient [dict get $pieces $name orientation]
    $inst setLocation $found [dict get $pieces $name y0]
    $inst setPlacementStatus FIRM
    dict with pieces $name {
      lappend taken [list $found [expr {$found + $width}]]
    }
    return 1
  }
  return 0
}
