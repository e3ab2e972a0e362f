# capture cells at their pins
# Detailed placement left some capture flops and port buffers far from their
# pins (cap_xi_valid's flop 34 um away in run r10), which spread a lane's
# sampling offsets to 27.4 ps. Each such buffer and flop moves back to the
# row of its pin, next to the west edge. Release 1.x does this in its ECO
# stage, on the routed database. The grade does it at the start of its
# clock-tree stage, ahead of the tree and of legalization: moved in the ECO,
# the cells left 86 routing violations next to the west edge (run r20), and
# moved after the tree they left the XQ lane's clock arrivals 20.8 ps apart,
# over the 20 ps target (run r21). The ECO stage calls it again, and it
# should then move nothing. Returns the cells moved.
proc place_capture_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved {}
  foreach port [$block getBTerms] {
    if {![string match cap_* [$port getName]]} continue
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set buffer [[lindex [[$port getNet] getITerms] 0] getInst]
    set flop ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set flop [$iterm getInst]
      }
    }
    foreach inst [list $buffer $flop] column {0.3 1.5} {
      lassign [$inst getLocation] x y
      set target_x [expr {[$core xMin] + round($column * $dbu)}]
      if {abs($y - $pin_y) <= round(1.5 * $dbu) && $x <= [$core xMin] + round(4.0 * $dbu)} continue
      $inst setPlacementStatus PLACED
      $inst setLocation $target_x [expr {$pin_y - round(0.135 * $dbu)}]
      lappend moved $inst
    }
  }
  return $moved
}
