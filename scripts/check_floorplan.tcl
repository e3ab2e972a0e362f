foreach name {CHECK_DB CHECK_STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_floorplan: $name is not set"
    exit 1
  }
}
set db_path $::env(CHECK_DB)
set stage $::env(CHECK_STAGE)

if {[catch {source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]} message]} {
  puts "check_floorplan: cannot read the flow settings: $message"
  exit 1
}
source flow/lib/load.tcl
if {![file exists $db_path]} {
  puts "check_floorplan: no database $db_path"
  exit 1
}
read_db $db_path
read_timing slow

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set targets 0

proc report {target figure passed} {
  incr ::targets
  if {!$passed} {
    incr ::failures
  }
  puts [format "%-22s %-96s %s" $target $figure [expr {$passed ? "PASS" : "FAIL"}]]
}

# A target that cannot be measured fails with the reason.
proc measure {target body} {
  if {[catch {uplevel #0 $body} message]} {
    report $target "cannot measure: $message" 0
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc plain {object} {
  return [string map {\\ ""} [$object getName]]
}

proc macro_name {inst} {
  return [regsub {\.u_macro$} [plain $inst] ""]
}

# the first few items of a list of offenders
proc sample {items} {
  set shown [join [lrange $items 0 2] ", "]
  if {[llength $items] > 3} {
    append shown " and [expr {[llength $items] - 3}] more"
  }
  return $shown
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc is_port {object} {
  return [string match *odb__dbBTerm $object]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set core [box [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2

# utilization
measure utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double($core_x2 - $core_x1) * ($core_y2 - $core_y1) / $dbu / $dbu}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  # The lower bound holds only on the final database, since placement comes
  # before the trees and repair.
  set upper 54.5
  set lower [expr {$stage eq "6_final" ? 54.0 : 0.0}]
  report utilization [format "%.1f%% of the %.0f um2 core (cells and taps %.0f um2, macros %.0f um2), window %.1f to %.1f%%" \
    $utilization $core_area $cell_area $macro_area $lower $upper] [expr {$utilization >= $lower && $utilization <= $upper}]
}

# outline
# The core height moves in steps of 2.16 um, so the die may miss 1.5 by half a
# step in height and one and a half sites in width.
measure outline {
  set die [$block getDieArea]
  set width [$die dx]
  set height [$die dy]
  set site [[lindex [$block getRows] 0] getSite]
  set tolerance [expr {4 * [$site getHeight] + 1.5 * [$site getWidth]}]
  set offset [expr {$height - 1.5 * $width}]
  report outline [format "die %s x %s um, %.4f tall to 1 wide, height %s um %s 1.5 widths (allowed %s), west edge %s, core %s x %s um" \
    [um $width] [um $height] [expr {double($height) / $width}] [um [expr {abs($offset)}]] [expr {$offset < 0 ? "short of" : "over"}] [um $tolerance] \
    [expr {$height > $width ? "long" : "short"}] [um [expr {$core_x2 - $core_x1}]] [um [expr {$core_y2 - $core_y1}]]] \
    [expr {abs($offset) <= $tolerance && $height > $width}]
}

# macros
measure "macro orientation" {
  set wrong {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend wrong "[macro_name $inst] [$inst getOrient]"
    }
  }
  if {[llength $wrong]} {
    report "macro orientation" "[llength $wrong] not R0 or MY: [sample $wrong]" 0
  } else {
    report "macro orientation" "[llength $macros] macros, each R0 or MY" [expr {[llength $macros] > 0}]
  }
}

measure "macro in core" {
  set outside {}
  foreach inst $macros {
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
      lappend outside [macro_name $inst]
    }
  }
  report "macro in core" [expr {[llength $outside] ? "[llength $outside] outside the core: [sample $outside]" : "[llength $macros] macros inside the core"}] \
    [expr {[llength $outside] == 0}]
}

measure "macro grid" {
  set handle [open $tech_lef]
  set text [read $handle]
  close $handle
  if {![regexp {MANUFACTURINGGRID\s+([0-9.]+)} $text -> grid]} {
    error "no MANUFACTURINGGRID in $tech_lef"
  }
  set step [expr {round($grid * $dbu)}]
  set off {}
  foreach inst $macros {
    foreach value [box [$inst getBBox]] {
      if {$value % $step} {
        lappend off [macro_name $inst]
        break
      }
    }
  }
  report "macro grid" [expr {[llength $off] ? "[llength $off] off the $grid um grid: [sample $off]" : "every macro edge on the $grid um grid of the technology LEF"}] \
    [expr {[llength $off] == 0}]
}

# Every macro side is flush with the core edge or another macro, or leaves a
# channel of at least 14 um. The specification allows a narrower channel
# under a placement blockage.
measure "macro channels" {
  set min_channel [expr {14.0 * $dbu}]
  set boxes {}
  foreach inst $macros {
    lappend boxes [list [macro_name $inst] [box [$inst getBBox]]]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [box [$blockage getBBox]]
  }
  set channels {}
  foreach entry $boxes {
    lassign $entry name area
    lassign $area x1 y1 x2 y2
    set sides [list \
      [list "$name west edge" [list $core_x1 $y1 $x1 $y2] [expr {$x1 - $core_x1}]] \
      [list "$name east edge" [list $x2 $y1 $core_x2 $y2] [expr {$core_x2 - $x2}]] \
      [list "$name south edge" [list $x1 $core_y1 $x2 $y1] [expr {$y1 - $core_y1}]] \
      [list "$name north edge" [list $x1 $y2 $x2 $core_y2] [expr {$core_y2 - $y2}]]]
    foreach other $boxes {
      lassign $other other_name other_area
      if {$other_name eq $name} continue
      lassign $other_area ox1 oy1 ox2 oy2
      if {$ox1 >= $x2 && $oy1 < $y2 && $y1 < $oy2} {
        lappend sides [list "$name to $other_name" [list $x2 [expr {max($y1, $oy1)}] $ox1 [expr {min($y2, $oy2)}]] [expr {$ox1 - $x2}]]
      }
      if {$oy1 >= $y2 && $ox1 < $x2 && $x1 < $ox2} {
        lappend sides [list "$name to $other_name" [list [expr {max($x1, $ox1)}] $y2 [expr {min($x2, $ox2)}] $oy1] [expr {$oy1 - $y2}]]
      }
    }
    foreach side $sides {
      lassign $side label channel width
      if {$width == 0} continue
      # a channel that another macro cuts is measured on each side of that macro
      set cut 0
      foreach other $boxes {
        if {[lindex $other 0] ne $name && [overlaps $channel [lindex $other 1]]} {
          set cut 1
        }
      }
      if {!$cut} {
        lappend channels [list $label $channel $width]
      }
    }
  }
  set narrow {}
  set blocked 0
  set narrowest ""
  foreach entry $channels {
    lassign $entry label channel width
    if {$narrowest eq "" || $width < $narrowest} {
      set narrowest $width
    }
    if {$width >= $min_channel} continue
    set covered 0
    foreach blockage $blockages {
      lassign $blockage bx1 by1 bx2 by2
      lassign $channel cx1 cy1 cx2 cy2
      if {$bx1 <= $cx1 && $by1 <= $cy1 && $bx2 >= $cx2 && $by2 >= $cy2} {
        set covered 1
      }
    }
    if {$covered} {
      incr blocked
    } else {
      lappend narrow "$label [um $width] um"
    }
  }
  if {$narrowest eq ""} {
    error "no channel found between the macros and the core edge"
  }
  set figure "narrowest channel [um $narrowest] um, none under 14 um"
  if {$blocked} {
    set figure "narrowest channel [um $narrowest] um, $blocked under 14 um, each under a blockage"
  }
  if {[llength $narrow]} {
    set figure "[llength $narrow] open channels under 14 um: [sample $narrow]"
  }
  report "macro channels" $figure [expr {[llength $narrow] == 0}]
}

measure "macro halos" {
  set keepouts {}
  set bare {}
  foreach inst $macros {
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend bare [macro_name $inst]
    } else {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    lappend keepouts [list $x1 $y1 $x2 $y2]
  }
  set intruders 0
  foreach inst $cells {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set area [box [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $area $keepout]} {
        incr intruders
        break
      }
    }
  }
  set figure "$intruders standard cells inside a macro or its halo"
  if {[llength $bare] == [llength $macros]} {
    set figure "no halo on any of the [llength $macros] macros, $figure"
  } elseif {[llength $bare]} {
    set figure "no halo on [sample $bare], $figure"
  }
  report "macro halos" $figure [expr {[llength $bare] == 0 && $intruders == 0}]
}

# Signal pins of a macro lie on one side, which shows where it faces.
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set area [$iterm getBBox]
    set sum [expr {$sum + ([$area xMin] + [$area xMax]) / 2.0}]
    incr count
  }
  set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
  return [expr {$sum / $count < $centre ? "west" : "east"}]
}

proc find_macros {pattern} {
  set found {}
  foreach inst $::macros {
    if {[regexp $pattern [plain $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

proc columns {insts} {
  set positions {}
  foreach inst $insts {
    lappend positions [[$inst getBBox] xMin]
  }
  return [lsort -integer -unique $positions]
}

measure "macro count" {
  report "macro count" "[llength $macros] macros, 19 planned" [expr {[llength $macros] == 19}]
}

measure "capture macros" {
  set faults {}
  set lanes {}
  foreach lane {0 1 2 3} {
    foreach buffer {0 1} {
      set found [find_macros "^g_capture\\\[$lane\\\]\\.g_buffer\\\[$buffer\\\]\\."]
      if {[llength $found] != 1} {
        error "[llength $found] macros for capture lane $lane buffer $buffer"
      }
      dict set lanes $lane $buffer [lindex $found 0]
    }
  }
  set ping_x [columns [lmap lane {0 1 2 3} {dict get $lanes $lane 0}]]
  set pong_x [columns [lmap lane {0 1 2 3} {dict get $lanes $lane 1}]]
  if {[llength $ping_x] != 1 || [llength $pong_x] != 1 || $ping_x >= $pong_x} {
    lappend faults "not one ping column west of one pong column"
  }
  foreach lane {1 2 3} {
    set below [expr {$lane - 1}]
    foreach buffer {0 1} {
      if {[[[dict get $lanes $lane $buffer] getBBox] yMin] < [[[dict get $lanes $below $buffer] getBBox] yMax]} {
        lappend faults "lane $lane buffer $buffer not north of lane $below"
      }
    }
  }
  foreach lane {0 1 2 3} {
    if {[[[dict get $lanes $lane 0] getBBox] yMin] != [[[dict get $lanes $lane 1] getBBox] yMin]} {
      lappend faults "lane $lane ping and pong not side by side"
    }
    if {[pin_side [dict get $lanes $lane 0]] ne "east" || [pin_side [dict get $lanes $lane 1]] ne "west"} {
      lappend faults "lane $lane pins not facing the channel"
    }
  }
  set figure "ping column at x [um $ping_x], pong at [um $pong_x] um, XI to YQ from south to north, pins facing"
  if {[llength $faults]} {
    set figure [sample $faults]
  }
  report "capture macros" $figure [expr {[llength $faults] == 0}]
}

measure "pattern macros" {
  set found [find_macros {^g_pattern\[\d\]\.}]
  if {[llength $found] != 4} {
    error "[llength $found] pattern macros"
  }
  set faults {}
  set rows {}
  foreach inst $found {
    lappend rows [[$inst getBBox] yMin]
  }
  set rows [lsort -integer -unique $rows]
  set xs [columns $found]
  if {[llength $xs] != 2 || [llength $rows] != 2} {
    lappend faults "not 2 by 2"
  }
  set top 0
  foreach inst $found {
    set top [expr {max($top, [[$inst getBBox] yMax])}]
    set expected [expr {[[$inst getBBox] xMin] == [lindex $xs 0] ? "east" : "west"}]
    if {[pin_side $inst] ne $expected} {
      lappend faults "[macro_name $inst] pins face [pin_side $inst]"
    }
  }
  if {$top != $core_y2} {
    lappend faults "top row [um [expr {$core_y2 - $top}]] um below the north edge"
  }
  set capture_top 0
  foreach inst [find_macros {^g_capture\[}] {
    set capture_top [expr {max($capture_top, [[$inst getBBox] yMax])}]
  }
  if {[lindex $rows 0] < $capture_top} {
    lappend faults "not north of the capture macros"
  }
  set figure "2 by 2 against the north edge, pins facing, [um [expr {[lindex $rows 0] - $capture_top}]] um north of the capture macros"
  if {[llength $faults]} {
    set figure [sample $faults]
  }
  report "pattern macros" $figure [expr {[llength $faults] == 0}]
}

measure "result macros" {
  set found [concat [find_macros {^g_result\[\d\]\.}] [find_macros {^u_gram_ram\.}]]
  if {[llength $found] != 5} {
    error "[llength $found] result and Gram macros"
  }
  set faults {}
  set xs [columns $found]
  set west_field 0
  foreach inst [concat [find_macros {^g_capture\[}] [find_macros {^g_pattern\[}]] {
    set west_field [expr {max($west_field, [[$inst getBBox] xMax])}]
  }
  set heights {}
  if {[llength $xs] != 2} {
    lappend faults "in [llength $xs] columns"
  } else {
    foreach x $xs expected {east west} {
      set count 0
      foreach inst $found {
        if {[[$inst getBBox] xMin] == $x} {
          incr count
          if {[pin_side $inst] ne $expected} {
            lappend faults "[macro_name $inst] pins face [pin_side $inst]"
          }
        }
      }
      lappend heights $count
    }
    if {[lsort $heights] ne {2 3}} {
      lappend faults "columns [join $heights { and }] high"
    }
    if {[lindex $xs 0] < $west_field || [lindex $xs 0] < ($core_x1 + $core_x2) / 2} {
      lappend faults "west column not in the east half beyond the capture and pattern macros"
    }
  }
  set figure "two facing columns [join $heights { and }] high at x [um [lindex $xs 0]] and [um [lindex $xs end]] um"
  if {[llength $faults]} {
    set figure [sample $faults]
  }
  report "result macros" $figure [expr {[llength $faults] == 0}]
}

measure "tap macros" {
  set found [find_macros {^g_tap\[\d\]\.}]
  if {[llength $found] != 2} {
    error "[llength $found] tap macros"
  }
  set outside {}
  foreach inst $found {
    lassign [box [$inst getBBox]] x1 y1 x2 y2
    if {$x1 + $x2 < $core_x1 + $core_x2 || $y1 + $y2 > $core_y1 + $core_y2} {
      lappend outside [macro_name $inst]
    }
  }
  report "tap macros" [expr {[llength $outside] ? "outside the south-east quarter: [sample $outside]" : "both in the south-east quarter of the core"}] \
    [expr {[llength $outside] == 0}]
}

# pins
set die [box [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
set pins {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend shapes $shape
    }
  }
  if {![llength $shapes]} {
    lappend unplaced $name
    continue
  }
  set edges {}
  set layers {}
  foreach shape $shapes {
    lappend layers [[$shape getTechLayer] getName]
    lassign [box $shape] x1 y1 x2 y2
    if {$x1 == $die_x1} { lappend edges west }
    if {$x2 == $die_x2} { lappend edges east }
    if {$y1 == $die_y1} { lappend edges south }
    if {$y2 == $die_y2} { lappend edges north }
  }
  set edges [lsort -unique $edges]
  set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
  lassign [box [lindex $shapes 0]] x1 y1 x2 y2
  set along [expr {$edge in {west east} ? ($y1 + $y2) / 2 : ($x1 + $x2) / 2}]
  dict set pins $name [list $edge [lsort -unique $layers] $along]
}

proc pin_group {name} {
  foreach {group patterns} {
    capture {rx_fclk rx_rst_n cap_*}
    pattern {tx_fclk pat_*}
    coefficient {coef_*}
    AHB {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp irq}
    test {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
  } {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return ""
}

measure "pin sides" {
  set sides {capture west pattern west coefficient south AHB east test north}
  set wrong {}
  dict for {name pin} $pins {
    set group [pin_group $name]
    if {$group eq ""} {
      lappend wrong "$name in no group"
    } elseif {[lindex $pin 0] ne [dict get $sides $group]} {
      lappend wrong "$name on [lindex $pin 0] edge"
    }
  }
  foreach name $unplaced {
    lappend wrong "$name unplaced"
  }
  set figure "[dict size $pins] pins: capture and pattern west, coefficient south, AHB east, clock, reset and test north"
  if {[llength $wrong]} {
    set figure "[llength $wrong] misplaced: [sample $wrong]"
  }
  report "pin sides" $figure [expr {[llength $wrong] == 0 && [dict size $pins] > 0}]
}

measure "pin layers" {
  set expected {west M4 east M4 south M5 north M5}
  set wrong {}
  dict for {name pin} $pins {
    lassign $pin edge layers
    if {$edge eq "none" || $layers ne [dict get $expected $edge]} {
      lappend wrong "$name $layers"
    }
  }
  report "pin layers" [expr {[llength $wrong] ? "[llength $wrong] wrong: [sample $wrong]" : "M4 on the west and east edges, M5 on the south and north edges"}] \
    [expr {[llength $wrong] == 0}]
}

# Each lane's 33 pins must be neighbours on the west edge, lanes in order.
proc check_lanes {prefix} {
  set west {}
  dict for {name pin} $::pins {
    if {[lindex $pin 0] eq "west"} {
      lappend west [list $name [lindex $pin 2]]
    }
  }
  set order [lmap entry [lsort -real -index 1 $west] {lindex $entry 0}]
  set faults {}
  set previous -1
  foreach lane {xi xq yi yq} {
    set positions {}
    for {set bit 0} {$bit < 32} {incr bit} {
      lappend positions [lsearch -exact $order "${prefix}_${lane}_data\[$bit\]"]
    }
    lappend positions [lsearch -exact $order "${prefix}_${lane}_valid"]
    if {-1 in $positions} {
      lappend faults "$lane not all on the west edge"
      continue
    }
    set first [tcl::mathfunc::min {*}$positions]
    set last [tcl::mathfunc::max {*}$positions]
    if {$last - $first != 32} {
      lappend faults "$lane split by [expr {$last - $first - 32}] other pins"
    }
    if {$first < $previous} {
      lappend faults "$lane out of order"
    }
    set previous $last
  }
  return $faults
}

foreach {target prefix} {"capture lanes" cap "pattern lanes" pat} {
  measure $target {
    set faults [check_lanes $prefix]
    report $target [expr {[llength $faults] ? [sample $faults] : "4 lanes of 33 adjacent pins, XI, XQ, YI, YQ from south to north"}] \
      [expr {[llength $faults] == 0}]
  }
}

measure "capture under pattern" {
  set capture_top ""
  set pattern_bottom ""
  dict for {name pin} $pins {
    set along [lindex $pin 2]
    switch [pin_group $name] {
      capture {
        if {$capture_top eq "" || $along > $capture_top} { set capture_top $along }
      }
      pattern {
        if {$pattern_bottom eq "" || $along < $pattern_bottom} { set pattern_bottom $along }
      }
    }
  }
  if {$capture_top eq "" || $pattern_bottom eq ""} {
    error "capture or pattern pins missing"
  }
  report "capture under pattern" "capture pins up to y [um $capture_top], pattern pins from y [um $pattern_bottom] um" \
    [expr {$capture_top < $pattern_bottom}]
}

# core_clk lies over the 15 um east band of the floorplan
measure "core_clk pin" {
  if {![dict exists $pins core_clk]} {
    error "no core_clk pin"
  }
  lassign [dict get $pins core_clk] edge layers along
  set east_band [expr {15.0 * $dbu}]
  set others 0
  dict for {name pin} $pins {
    if {$name ne "core_clk" && [lindex $pin 0] eq "north" && [lindex $pin 2] > $along} {
      incr others
    }
  }
  report "core_clk pin" "$edge edge, [um [expr {$die_x2 - $along}]] um from the north-east corner, $others north pins east of it" \
    [expr {$edge eq "north" && $others == 0 && $die_x2 - $along <= $east_band}]
}

# routing layers
proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is no routing layer"
  }
  return [$layer getRoutingLevel]
}

proc layer_range {setting} {
  if {![regexp {^(\w+)-(\w+)$} $setting -> low high]} {
    error "cannot read layer range $setting"
  }
  return [list [layer_level $low] [layer_level $high]]
}

measure "signal layers" {
  lassign [layer_range $signal_layers] low high
  lassign [layer_range $clock_layers] clock_low clock_high
  set block_low [$block getMinRoutingLayer]
  set block_high [$block getMaxRoutingLayer]
  set highest 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$operation in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set highest [expr {max($highest, [[$decoder getLayer] getRoutingLevel])}]
      } elseif {$operation == $odb::dbWireDecoder_TECH_VIA} {
        set highest [expr {max($highest, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
      } elseif {$operation == $odb::dbWireDecoder_VIA} {
        set highest [expr {max($highest, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
      }
    }
  }
  set wired [expr {$highest ? "signal wiring up to M$highest" : "no signal wiring yet"}]
  report "signal layers" "flow signals $signal_layers, clocks $clock_layers, database M$block_low-M$block_high, $wired" \
    [expr {$low == 2 && $high == 7 && $clock_low >= $low && $clock_high <= $high && $block_low == $low && $block_high == $high && $highest <= $high}]
}

measure "supply layers" {
  set levels {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no $name net"
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getBlockVia]
          }
          lappend levels [[$via getTopLayer] getRoutingLevel]
        } else {
          lappend levels [[$shape getTechLayer] getRoutingLevel]
        }
      }
    }
  }
  if {![llength $levels]} {
    error "no supply wiring"
  }
  set pin_layers {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  set top [tcl::mathfunc::max {*}$levels]
  set pin_layers [lsort -unique $pin_layers]
  report "supply layers" "supply wiring M[tcl::mathfunc::min {*}$levels]-M$top, supply pins on [join $pin_layers {, }]" \
    [expr {$top == 9 && $pin_layers eq "M9"}]
}

# scan
# Net drivers and loads are followed through buffers and inverters, which
# placement and repair add freely.
proc cell_kind {master} {
  if {![dict exists $::kinds $master]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell ne ""} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    dict set ::kinds $master $kind
  }
  return [dict get $::kinds $master]
}
set kinds [dict create]

proc single_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "[plain $inst] has no input"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[plain $inst] has no output"
}

# Returns the first driver that is no buffer or inverter (an iterm or a
# bterm) and the number of inverters passed, or a clock gate's driver too
# when through_gates is set.
proc trace_back {net {through_gates 0}} {
  set inversions 0
  while {1} {
    if {$net eq "NULL"} {
      return [list NULL $inversions]
    }
    set driver NULL
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || [is_port $driver]} {
      return [list $driver $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set kind [cell_kind $master]
    if {$kind eq "buffer"} {
      set net [[single_input $inst] getNet]
    } elseif {$kind eq "inverter"} {
      set net [[single_input $inst] getNet]
      incr inversions
    } elseif {$through_gates && [string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list $driver $inversions]
    }
  }
}

# loads of a net that are no buffer or inverter, followed through those
proc trace_forward {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[cell_kind [[$inst getMaster] getName]] in {buffer inverter}} {
        set next [[output_of $inst] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc clock_root {inst} {
  set clock NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      set clock $iterm
    }
  }
  if {$clock eq "NULL"} {
    error "[plain $inst] has no clock pin"
  }
  set net [$clock getNet]
  if {![dict exists $::roots $net]} {
    set driver [lindex [trace_back $net 1] 0]
    if {$driver eq "NULL"} {
      set root undriven
    } elseif {[is_port $driver]} {
      set root [$driver getName]
    } else {
      set root "[plain [$driver getInst]]/[[$driver getMTerm] getName]"
    }
    dict set ::roots $net $root
  }
  return [dict get $::roots $net]
}
set roots [dict create]

# instances of a module in the RTL, as {enclosing module, instance name}
proc rtl_instances {module} {
  set list_file [expr {[info exists ::env(RTL_LIST)] ? $::env(RTL_LIST) : "rtl/files.f"}]
  set handle [open $list_file]
  set files [split [read $handle] \n]
  close $handle
  set found {}
  foreach file $files {
    set file [string trim [regsub {//.*} $file ""]]
    if {$file eq "" || [string match +* $file] || [string match -* $file]} continue
    set handle [open $file]
    set text [regsub -all {//[^\n]*} [read $handle] ""]
    close $handle
    regexp {\mmodule\s+(\w+)} $text -> enclosing
    foreach {match instance} [regexp -all -inline "\\m$module\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\w+)\\s*\\(" $text] {
      lappend found [list $enclosing $instance]
    }
  }
  return $found
}

# The exempt modules are instantiated in the top, so their instance names
# are the paths that their flops start with.
proc exempt_instances {} {
  set found {}
  foreach module $::scan_exempt_modules {
    foreach entry [rtl_instances $module] {
      lassign $entry enclosing instance
      if {$enclosing ne $::design} {
        error "$module is instantiated in $enclosing, whose path is not resolved"
      }
      lappend found $instance
    }
  }
  if {![llength $found]} {
    error "no instance of $::scan_exempt_modules in the RTL"
  }
  return [lsort $found]
}

proc db_insts {cells} {
  set insts {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {![[$inst getMaster] isBlock]} {
      lappend insts $inst
    }
  }
  return $insts
}

set flops [db_insts [all_registers -edge_triggered -cells]]
set latches [db_insts [all_registers -level_sensitive -cells]]
set scan_flops {}
set flop_set [dict create]
foreach inst $flops {
  dict set flop_set $inst 1
}
set latch_set [dict create]
foreach inst $latches {
  dict set latch_set $inst 1
}
set scan_set [dict create]

measure "scan flops" {
  set exempt [exempt_instances]
  set kept 0
  set plain_flops {}
  foreach inst $flops {
    set name [plain $inst]
    set skip 0
    foreach prefix $exempt {
      if {[string first "$prefix." $name] == 0} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
    } elseif {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
      lappend scan_flops $inst
      dict set scan_set $inst 1
    } else {
      lappend plain_flops "$name [[$inst getMaster] getName]"
    }
  }
  set figure "[llength $scan_flops] scan flops, $kept flops exempt in [join $exempt {, }]"
  if {[llength $plain_flops]} {
    set figure "[llength $plain_flops] flops without scan: [sample $plain_flops]"
  }
  report "scan flops" $figure [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}]
}

measure "scan enable" {
  if {![llength $scan_flops]} {
    error "no scan flops"
  }
  set wrong {}
  set seen [dict create]
  foreach inst $scan_flops {
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} {
      lappend wrong [plain $inst]
      continue
    }
    set name [$net getName]
    if {![dict exists $seen $name]} {
      lassign [trace_back $net] driver inversions
      dict set seen $name [expr {$driver ne "NULL" && [is_port $driver] && [$driver getName] eq "scan_en" && $inversions % 2 == 0}]
    }
    if {![dict get $seen $name]} {
      lappend wrong [plain $inst]
    }
  }
  report "scan enable" [expr {[llength $wrong] ? "SE not driven from scan_en at [llength $wrong] flops: [sample $wrong]" : "[llength $scan_flops] SE pins driven from scan_en"}] \
    [expr {[llength $wrong] == 0}]
}

# Chains are stitched once an SI pin is driven by anything but a tie cell.
# Detailed placement is the first stage that must deliver them.
set unstitched_stages {2_floorplan 3_place_global 3_place}
set stitched_stages {4_cts 5_route 6_final}

proc next_in_chain {net} {
  set found {}
  foreach load [trace_forward $net] {
    if {[is_port $load]} {
      if {[string match scan_out* [$load getName]]} {
        lappend found $load
      }
      continue
    }
    set inst [$load getInst]
    set pin [[$load getMTerm] getName]
    if {($pin eq "SI" && [dict exists $::scan_set $inst]) || ($pin eq "D" && [dict exists $::latch_set $inst])} {
      lappend found $load
    }
  }
  return $found
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# A synchronizer is an lbc_sync instance, and its first stage is a flop of
# its stage register whose D does not come from that register.
proc first_stage {inst} {
  set name [plain $inst]
  foreach sync $::sync_names {
    if {[regexp "^((?:.*\\.)?$sync)\\.stage\\\[" $name -> scope]} {
      set driver [lindex [trace_back [[$inst findITerm D] getNet]] 0]
      if {$driver eq "NULL" || [is_port $driver]} {
        return 1
      }
      return [expr {[string first "$scope.stage\[" [plain [$driver getInst]]] != 0}]
    }
  }
  return 0
}

measure "scan chains" {
  set sync_names [lsort -unique [lmap entry [rtl_instances lbc_sync] {lindex $entry 1}]]
  if {![llength $sync_names]} {
    error "no lbc_sync instance in the RTL"
  }
  if {![llength $scan_flops]} {
    error "no scan flops"
  }
  set tied 0
  set open {}
  foreach inst $scan_flops {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      lappend open [plain $inst]
      continue
    }
    set driver [lindex [trace_back $net] 0]
    if {$driver ne "NULL" && ![is_port $driver] && [string match CORE_TIE* [[[$driver getInst] getMaster] getType]]} {
      incr tied
    }
  }
  if {[llength $open]} {
    report "scan chains" "[llength $open] SI pins unconnected: [sample $open]" 0
  } elseif {$tied == [llength $scan_flops]} {
    if {$stage in $unstitched_stages} {
      report "scan chains" "not stitched yet at $stage, all $tied SI pins tied, stitching is due from [lindex $stitched_stages 0]" 1
    } elseif {$stage in $stitched_stages} {
      report "scan chains" "not stitched, all $tied SI pins tied, but $stage must have stitched chains" 0
    } else {
      report "scan chains" "not stitched, and $stage is no known stage" 0
    }
  } else {
    set faults {}
    set lengths {}
    set on_chain [dict create]
    for {set index 0} {$index < 8} {incr index} {
      set port [$block findBTerm "scan_in\[$index\]"]
      if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend faults "scan_in\[$index\] missing or open"
        continue
      }
      set next [next_in_chain [$port getNet]]
      set length 0
      set previous_tree ""
      set latched 0
      set last ""
      while {1} {
        if {[llength $next] != 1} {
          lappend faults "chain $index [expr {[llength $next] ? "forks" : "breaks"}] after [expr {$last eq "" ? "scan_in\[$index\]" : [plain $last]}]"
          break
        }
        set load [lindex $next 0]
        if {[is_port $load]} {
          if {[$load getName] ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends on [$load getName]"
          }
          if {$last ne "" && [first_stage $last]} {
            lappend faults "chain $index ends on the synchronizer stage [plain $last]"
          }
          break
        }
        set inst [$load getInst]
        if {[dict exists $on_chain $inst]} {
          lappend faults "chain $index meets [plain $inst] again"
          break
        }
        dict set on_chain $inst $index
        if {[dict exists $latch_set $inst]} {
          set latched 1
        } else {
          set tree [clock_root $inst]
          if {$previous_tree ne "" && $tree ne $previous_tree && !$latched} {
            lappend faults "chain $index passes from $previous_tree to $tree at [plain $inst] without a lockup latch"
          }
          set previous_tree $tree
          set latched 0
          set last $inst
          incr length
        }
        set next {}
        foreach net [outputs_of $inst] {
          lappend next {*}[next_in_chain $net]
        }
      }
      lappend lengths $length
    }
    set missing 0
    foreach inst $scan_flops {
      if {![dict exists $on_chain $inst]} {
        incr missing
      }
    }
    if {$missing} {
      lappend faults "$missing scan flops on no chain, $tied SI pins still tied"
    }
    set longest [tcl::mathfunc::max 0 {*}$lengths]
    set shortest [tcl::mathfunc::min $longest {*}$lengths]
    set spread [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    if {$spread > 10.0} {
      lappend faults [format "lengths differ by %.1f%% of the longest" $spread]
    }
    set figure [format "8 chains of %d to %d flops (%.1f%% apart), each in one clock tree or through a lockup latch" $shortest $longest $spread]
    if {[llength $faults]} {
      set figure [sample $faults]
    }
    report "scan chains" $figure [expr {[llength $faults] == 0}]
  }
}

puts "check_floorplan: $stage, [expr {$targets - $failures}] of $targets targets pass"
if {$failures} {
  exit 1
}
