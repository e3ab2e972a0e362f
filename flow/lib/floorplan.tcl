proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# the one macro of this master whose name matches the pattern
proc find_macro {master pattern} {
  set found {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

# lower-left corner in microns, on the manufacturing grid
proc place_macro_at {inst x y orient} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation [expr {[dbu $x] / $grid * $grid}] [expr {[dbu $y] / $grid * $grid}]
  $inst setPlacementStatus FIRM
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Spreads the ports in order along one edge, from low to high coordinate, on
# the tracks of the layer and centred in the span from..to (microns).
proc place_pin_line {ports edge layer from to} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set die [$block getDieArea]
  if {$edge in {west east}} {
    set tracks [$grid getGridY]
    set size [list 0.5 [microns [$tech_layer getWidth]]]
  } else {
    set tracks [$grid getGridX]
    set size [list [microns [$tech_layer getWidth]] 0.5]
  }
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set count [llength $ports]
  set step [expr {$count > 1 ? int(([dbu $to] - [dbu $from]) / ($count - 1) / $track_pitch) * $track_pitch : 0}]
  if {$count > 1 && $step < $track_pitch} {
    error "$count pins do not fit between $from and $to on $layer"
  }
  set centre [expr {([dbu $from] + [dbu $to]) / 2}]
  set first [expr {$centre - $step * ($count - 1) / 2}]
  set first [expr {[lindex $tracks 0] + round(double($first - [lindex $tracks 0]) / $track_pitch) * $track_pitch}]
  foreach port $ports {
    if {[$block findBTerm $port] eq "NULL"} {
      error "no port $port"
    }
    set along [microns $first]
    switch $edge {
      west  { set location [list [expr {[microns [$die xMin]] + 0.25}] $along] }
      east  { set location [list [expr {[microns [$die xMax]] - 0.25}] $along] }
      south { set location [list $along [expr {[microns [$die yMin]] + 0.25}]] }
      north { set location [list $along [expr {[microns [$die yMax]] - 0.25}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary -placed_status
    incr first $step
  }
}

# Gaps narrower than the limit between two macros, or between a macro and the
# core edge, as {x1 y1 x2 y2} in database units.
proc narrow_gaps {limit} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set limit [dbu $limit]
  set boxes {}
  foreach inst [macros] {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gaps {}
  foreach a $boxes {
    lassign $a ax1 ay1 ax2 ay2
    set west [list [$core xMin] $ay1 $ax1 $ay2]
    set south [list $ax1 [$core yMin] $ax2 $ay1]
    set east [list $ax2 $ay1 [$core xMax] $ay2]
    set north [list $ax1 $ay2 $ax2 [$core yMax]]
    foreach b $boxes {
      lassign $b bx1 by1 bx2 by2
      if {$a eq $b} continue
      set y1 [expr {max($ay1, $by1)}]
      set y2 [expr {min($ay2, $by2)}]
      set x1 [expr {max($ax1, $bx1)}]
      set x2 [expr {min($ax2, $bx2)}]
      if {$y2 > $y1 && $bx1 >= $ax2 && $bx1 < [lindex $east 2]} {
        set east [list $ax2 $y1 $bx1 $y2]
      }
      if {$y2 > $y1 && $bx2 <= $ax1 && $bx2 > [lindex $west 0]} {
        set west [list $bx2 $y1 $ax1 $y2]
      }
      if {$x2 > $x1 && $by1 >= $ay2 && $by1 < [lindex $north 3]} {
        set north [list $x1 $ay2 $x2 $by1]
      }
      if {$x2 > $x1 && $by2 <= $ay1 && $by2 > [lindex $south 1]} {
        set south [list $x1 $by2 $x2 $ay1]
      }
    }
    foreach side [list $west $east $south $north] across {x x y y} {
      lassign $side x1 y1 x2 y2
      set width [expr {$across eq "x" ? $x2 - $x1 : $y2 - $y1}]
      if {$width > 0 && $width < $limit && [lsearch -exact $gaps $side] < 0} {
        lappend gaps $side
      }
    }
  }
  return $gaps
}
