read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set width $::env(PICTURE_WIDTH)
set scale [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $scale}] [expr {[$die yMax] / $scale}]]

# routed view
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit
save_image -width $width -area $area [file normalize $::env(PICTURE_ROUTED)]

# floorplan view
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# units and their highlight colours
# The viewer has eight highlight colours, so the register file shares one
# with the AHB slave beside it.
set units {
  u_correlator   {0 correlator}
  u_solver       {1 solver}
  g_capture_lane {2 capture}
  u_capture_ctrl {2 capture}
  g_capture      {2 capture}
  g_pattern_lane {3 pattern}
  u_pattern_ctrl {3 pattern}
  g_pattern      {3 pattern}
  u_regs         {5 registers}
  u_ahb_slave    {5 AHB}
  u_sequencer    {6 sequencer}
  u_coef_writer  {7 {coefficient writer}}
}
set clock_colour 4

# Cells that reach no flop or macro stay grey with the top's own logic.
source scripts/cells_by_unit.tcl
set unit [cell_units $block]

# shading
# Cells are also counted on a grid of bins, where each unit is later named at
# its densest spot.
set bin 4.0
set counts [dict create]
set clock_cells 0
dict for {inst name} $unit {
  if {[[$inst getMaster] isBlock]} continue
  if {$name eq "clock"} {
    gui::highlight_inst [$inst getName] $clock_colour
    incr clock_cells
    continue
  }
  if {![dict exists $units $name]} continue
  lassign [dict get $units $name] colour label
  gui::highlight_inst [$inst getName] $colour
  lassign [$inst getLocation] x y
  dict incr counts [list $label [expr {int($x / $scale / $bin)}] [expr {int($y / $scale / $bin)}]]
}

# Bins under a macro or a label are not used for a unit's name.
set covered [dict create]
proc cover {x0 y0 x1 y1} {
  global bin covered
  for {set column [expr {int($x0 / $bin)}]} {$column <= int($x1 / $bin)} {incr column} {
    for {set row [expr {int($y0 / $bin)}]} {$row <= int($y1 / $bin)} {incr row} {
      dict set covered [list $column $row] 1
    }
  }
}

proc label {x y text size} {
  gui::add_label $x $y $text center white $size
  set half [expr {[string length $text] * $size * 0.09}]
  cover [expr {$x - $half}] [expr {$y - 2.0}] [expr {$x + $half}] [expr {$y + 2.0}]
}

# macros, by role and lane, buffer, phase or channel
set lanes {XI XQ YI YQ}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / $scale}]
  set y0 [expr {[$box yMin] / $scale}]
  set x1 [expr {[$box xMax] / $scale}]
  set y1 [expr {[$box yMax] / $scale}]
  cover [expr {$x0 - $bin}] [expr {$y0 - $bin}] [expr {$x1 + $bin}] [expr {$y1 + $bin}]
  if {[regexp {^g_capture\[(\d)\]\.g_buffer\[(\d)\]} $name -> lane buffer]} {
    set lines [list [lindex {ping pong} $buffer] [lindex $lanes $lane]]
  } elseif {[regexp {^g_pattern\[(\d)\]} $name -> lane]} {
    set lines [list pattern [lindex $lanes $lane]]
  } elseif {[regexp {^g_result\[(\d)\]} $name -> phase]} {
    set lines [list result "phase $phase"]
  } elseif {[regexp {^g_tap\[(\d)\]} $name -> channel]} {
    set lines [list "[lindex {tx rx} $channel] taps"]
  } elseif {[string match u_gram_ram* $name]} {
    set lines [list Gram]
  } else {
    set lines [list [leading_name $name]]
  }
  set step 3.0
  set y [expr {($y0 + $y1) / 2 + $step * ([llength $lines] - 1) / 2}]
  foreach line $lines {
    gui::add_label [expr {($x0 + $x1) / 2}] $y $line center white 8
    set y [expr {$y - $step}]
  }
}

# core_clk trunk and quadrant taps
# The trunk is the tree of fixed buffers that the clock tree script places
# below the core_clk pin. A trunk net that drives no trunk buffer but several
# loads is a quadrant tap.
set pending [list [[$block findBTerm core_clk] getNet]]
set trunk_nets {}
set taps {}
while {[llength $pending]} {
  set pending [lassign $pending net]
  lappend trunk_nets $net
  set loads 0
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
    lappend next [[$inst findITerm Y] getNet]
  }
  if {![llength $next] && $loads > 1} {
    lappend taps $net
  }
  lappend pending {*}$next
}
if {![llength $taps]} {
  puts "picture: no quadrant taps below core_clk in $::env(PICTURE_DB)"
}
foreach net $trunk_nets {
  gui::highlight_net [$net getName] $clock_colour
}
foreach net $taps {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    label [expr {[$box xMax] / $scale + 3.0}] [expr {[$box yMax] / $scale + 1.5}] tap 8
  }
}
set box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
label [expr {[$box xMin] / $scale - 8.0}] [expr {[$box yMin] / $scale - 5.0}] core_clk 8

# unit names
# Smaller units are named first, because a large one has more places left.
set sizes [dict create]
dict for {key count} $counts {
  dict incr sizes [lindex $key 0] $count
}
set order [lsort -stride 2 -index 1 -integer $sizes]
foreach {name size} $order {
  set best ""
  set best_score 0
  dict for {key count} $counts {
    lassign $key label column row
    if {$label ne $name || [dict exists $covered [list $column $row]]} continue
    set score 0
    foreach dx {-2 -1 0 1 2} {
      foreach dy {-1 0 1} {
        set near [list $name [expr {$column + $dx}] [expr {$row + $dy}]]
        if {[dict exists $counts $near]} {
          incr score [dict get $counts $near]
        }
      }
    }
    if {$score > $best_score} {
      set best [list $column $row]
      set best_score $score
    }
  }
  if {$best eq ""} continue
  lassign $best column row
  label [expr {($column + 0.5) * $bin}] [expr {($row + 0.5) * $bin}] $name 9
}

save_image -width $width -area $area [file normalize $::env(PICTURE_FILE)]
puts "picture: [llength $trunk_nets] trunk nets, [llength $taps] quadrant taps, $clock_cells clock tree cells, [dict size $sizes] units"
