add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# rails, straps and the top mesh, as release 1.x's
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tap SRAMs
# Release 1.1's worst drop on both rails is at the supply pins of the tap
# SRAMs (run r17), whose current climbs the M5 straps to M7 and M8. Over them
# the M5 and M6 straps run at half the core's 5.4 um pitch.
set tap_master fakeram7_64x28
define_pdn_grid -name tap_macros -voltage_domains Core -macro -cells $tap_master \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid tap_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tap_macros -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid tap_macros -layers {M4 M5}
add_pdn_connect -grid tap_macros -layers {M5 M6}
add_pdn_connect -grid tap_macros -layers {M6 M7} -cut_pitch {0.078 0.078}

# the other SRAMs, fed from the M5 straps that cross their M4 supply pins
define_pdn_grid -name macros -voltage_domains Core -macro \
  -cells [lsearch -all -inline -not $macro_masters $tap_master] \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# VDD M7 straps over the tap SRAMs
# Release 1.x added these in its ECO stage (run r10: 3.65% on VDD with one
# VDD M7 strap across g_tap[0]). The grade builds them with the grid: a VDD M7
# strap 2.7 um either side of each VDD M7 strap over the tap SRAMs, up to the
# first VDD M8 strap above them, with the grid's own vias to the M6 and M8
# VDD straps that it crosses.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set vdd_wire [lindex [[$block findNet VDD] getSWires] 0]
set straps {}
set crossings {M6 {} M8 {}}
set vias {}
foreach box [$vdd_wire getWires] {
  if {[$box isVia]} {
    set via [$box getBlockVia]
    if {$via eq "NULL"} continue
    set bottom [[$via getBottomLayer] getName]
    if {$bottom in {M6 M7} && ![dict exists $vias $bottom]} {
      dict set vias $bottom [list $via {*}[$box getViaXY] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  set layer [[$box getTechLayer] getName]
  if {$layer eq "M7"} {
    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$layer in {M6 M8}} {
    dict lappend crossings $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taps [lmap name {{g_tap\[0\].u_tap_ram.u_macro} {g_tap\[1\].u_tap_ram.u_macro}} {[$block findInst $name] getBBox}]
set west [expr {min([[lindex $taps 0] xMin], [[lindex $taps 1] xMin])}]
set east [expr {max([[lindex $taps 0] xMax], [[lindex $taps 1] xMax])}]
set top [expr {max([[lindex $taps 0] yMax], [[lindex $taps 1] yMax])}]
set half_pitch [expr {round(2.7 * $dbu)}]
set added 0
foreach strap $straps {
  lassign $strap x1 y1 x2 y2
  foreach shift [list -$half_pitch $half_pitch] {
    set nx1 [expr {$x1 + $shift}]
    set nx2 [expr {$x2 + $shift}]
    if {$nx2 < $west || $nx1 > $east} continue
    # end on the first VDD M8 strap above the SRAMs
    set end ""
    foreach m8 [dict get $crossings M8] {
      lassign $m8 mx1 my1 mx2 my2
      if {$my1 > $top && $mx1 <= $nx1 && $mx2 >= $nx2 && ($end eq "" || $my2 < $end)} {
        set end $my2
      }
    }
    odb::dbSBox_create $vdd_wire [$tech findLayer M7] $nx1 $y1 $nx2 $end STRIPE
    incr added
    set centre [expr {($nx1 + $nx2) / 2}]
    foreach layer {M6 M8} bottom {M6 M7} {
      lassign [dict get $vias $bottom] via via_x via_y vx1 vy1 vx2 vy2
      set offset_x [expr {$via_x - ($vx1 + $vx2) / 2}]
      set offset_y [expr {$via_y - ($vy1 + $vy2) / 2}]
      foreach cross [dict get $crossings $layer] {
        lassign $cross cx1 cy1 cx2 cy2
        if {$cx1 > $nx1 || $cx2 < $nx2 || $cy2 <= $y1 || $cy1 >= $end} continue
        odb::dbSBox_create $vdd_wire $via [expr {$centre + $offset_x}] [expr {($cy1 + $cy2) / 2 + $offset_y}] STRIPE
      }
    }
  }
}
puts "supply: $added VDD M7 straps added over the tap SRAMs"
