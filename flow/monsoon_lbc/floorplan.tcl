source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl
set_thread_count $threads

read_physical
read_timing slow
read_verilog $out_dir/1_synth.v
link_design $design

# core size
# The core is sized from the cells and taps of the frozen design's final
# database (run r08), at the middle of the 54.0 to 54.5% window that the
# height step leaves.
set measured_cell_area 9177.0
set utilization 0.5425
set aspect 1.5
set macro_area 0.0
foreach inst [macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set site_width 0.054
set row_height 0.27
set core_area [expr {($measured_cell_area + $macro_area) / $utilization}]
set margin 2.16

# Macros flush with the north edge keep their M4 pins on track only if the
# core height is a whole number of 2.16 um steps (8 rows, 45 M4 pitches). The
# height is the step nearest a die 1.5 tall to 1 wide, and the width then
# gives the core area to within one site.
set height_step 2.16
set half_sum [expr {$margin * (1 + $aspect)}]
set die_width [expr {($half_sum + sqrt($half_sum ** 2 - $aspect * (4 * $margin ** 2 - $core_area))) / $aspect}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / $height_step) * $height_step}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, macros %.1f um2" $core_width $core_height $macro_area]

# macro columns
set band 15.0
set channel 15.0

# Macros stacked flush put a pin one M4 pitch above the lower macro's
# obstruction, which breaks M4 spacing. Stacks keep a gap of ten M4 pitches.
set stack_gap 0.48

# capture buffers, ping west and pong east of a shared channel, lanes from the south
foreach lane {0 1 2 3} {
  foreach buffer {0 1} {
    set inst [find_macro fakeregfile_128x64 "^g_capture\\\[$lane\\\]\\.g_buffer\\\[$buffer\\\]\\.u_capture_ram\\."]
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$core_x0 + $band + $buffer * ($width + $channel)}]
    place_macro_at $inst $x [expr {$core_y0 + $lane * ($height + $stack_gap)}] [expr {$buffer ? "R0" : "MY"}]
  }
}
set capture_top [expr {$core_y0 + 4 * $height + 3 * $stack_gap}]
set capture_east [expr {$x + $width}]

# pattern SRAMs, two by two against the north edge, pins facing their channel
set pattern_channel 15.0
foreach lane {0 1 2 3} {
  set inst [find_macro fakeram7_128x64 "^g_pattern\\\[$lane\\\]\\.u_pattern_ram\\."]
  set width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  set column [expr {$lane % 2}]
  set row [expr {$lane / 2}]
  set x [expr {$core_x0 + $band + $column * ($width + $pattern_channel)}]
  set y [expr {$core_y1 - (2 - $row) * $height - (1 - $row) * $stack_gap}]
  place_macro_at $inst $x $y [expr {$column ? "R0" : "MY"}]
}

# result and inverse-Gram SRAMs, two facing columns west of the east band
set east_column {{g_result 3} {u_gram_ram {}}}
set west_column {{g_result 0} {g_result 1} {g_result 2}}
foreach column {west east} orient {MY R0} {
  set row 0
  foreach entry [set ${column}_column] {
    lassign $entry scope index
    if {$index eq ""} {
      set inst [find_macro fakeram7_256x32 "^${scope}\\."]
    } else {
      set inst [find_macro fakeram7_256x32 "^${scope}\\\[$index\\\]\\.u_result_ram\\."]
    }
    set width [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {$core_x1 - $band - $width - ($column eq "west" ? $width + $channel : 0)}]
    incr row
    place_macro_at $inst $x [expr {$core_y1 - $row * $height - ($row - 1) * $stack_gap}] $orient
  }
}

# tap SRAMs, stacked at the south-east beside the coefficient writer
foreach kind {0 1} {
  set inst [find_macro fakeram7_64x28 "^g_tap\\\[$kind\\\]\\.u_tap_ram\\."]
  set tap_width [microns [[$inst getMaster] getWidth]]
  set height [microns [[$inst getMaster] getHeight]]
  place_macro_at $inst [expr {$core_x1 - $band - $tap_width}] [expr {$core_y0 + $kind * ($height + $stack_gap)}] R0
}
set tap_west [expr {$core_x1 - $band - $tap_width}]

# Channels narrower than 14 um between macros get no cells, to keep their
# mouths open for routing.
set min_channel 14.0
foreach gap [narrow_gaps $min_channel] {
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$gap]
  $blockage setSoft
}

# macro keep-outs
# A 2 um halo, as the taps use, is blocked for placement so that no cell sits
# against a macro's pins.
set halo [expr {round(2.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [macros] {
  $inst setHalo $halo $halo $halo $halo 0
  set box [$inst getBBox]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# capture pins, each lane beside its pair of buffers
set lanes {xi xq yi yq}
set lane_height [expr {($capture_top - $core_y0) / 4}]
foreach lane $lanes index {0 1 2 3} {
  set from [expr {$core_y0 + $index * $lane_height + 1.0}]
  place_pin_line [concat [bus_bits cap_${lane}_data 32] cap_${lane}_valid] west M4 $from [expr {$from + $lane_height - 2.0}]
}
place_pin_line rx_rst_n west M4 [expr {$core_y0 + $lane_height}] [expr {$core_y0 + $lane_height}]
place_pin_line rx_fclk west M4 [expr {$core_y0 + 2 * $lane_height}] [expr {$core_y0 + 2 * $lane_height}]

# pattern pins above them, with the forwarded clock between XQ and YI
set pattern_height [expr {($core_y1 - $capture_top) / 4}]
foreach lane $lanes index {0 1 2 3} {
  set from [expr {$capture_top + $index * $pattern_height + 0.5}]
  place_pin_line [concat [bus_bits pat_${lane}_data 32] pat_${lane}_valid] west M4 $from [expr {$from + $pattern_height - 1.0}]
}
place_pin_line tx_fclk west M4 [expr {$capture_top + 2 * $pattern_height}] [expr {$capture_top + 2 * $pattern_height}]

# coefficient pins between the capture field and the tap SRAMs
set from [expr {$capture_east + 2.0}]
set middle [expr {($from + $tap_west - 2.0) / 2}]
foreach channel_name {tx rx} start [list $from [expr {$middle + 0.5}]] end [list [expr {$middle - 0.5}] [expr {$tap_west - 2.0}]] {
  set ports [concat coef_${channel_name}_valid [bus_bits coef_${channel_name}_addr 6] \
    [bus_bits coef_${channel_name}_data 28] coef_${channel_name}_ready]
  place_pin_line $ports south M5 $start $end
}

# AHB pins, hclk in the middle of the group
set ahb_ports [concat [bus_bits hrdata 32] hreadyout hresp irq hresetn hsel hready \
  [bus_bits htrans 2] hwrite [bus_bits hsize 3] hclk [bus_bits haddr 16] [bus_bits hwdata 32]]
set ahb_span 100.0
set middle [expr {($core_y0 + $core_y1) / 2}]
place_pin_line $ahb_ports east M4 [expr {$middle - $ahb_span / 2}] [expr {$middle + $ahb_span / 2}]

# clock, reset and test pins at the east end of the north edge
set test_ports [concat [bus_bits scan_out 8] [bus_bits scan_in 8] scan_en test_mode core_rst_n]
place_pin_line $test_ports north M5 [expr {$core_x1 - $band + 1.0}] [expr {$core_x1 - 1.5}]
place_pin_line core_clk north M5 [expr {$core_x1 + 1.0}] [expr {$core_x1 + 1.0}]

# scan flops
# Cells of the RVT flavour come only from the RTL's clock and reset wrappers,
# which must keep their structure through buffer removal.
set wrapper_cells [get_cells -filter "ref_name =~ *_ASAP7_75t_R" *]
set_dont_touch $wrapper_cells
remove_buffers
unset_dont_touch $wrapper_cells
replace_scan_flops $out_dir/1_synth_scan_exempt.txt scan_en [lindex $tie_low 0] [lindex $tie_low 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

# taps and supplies
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2
source flow/monsoon_lbc/pdn.tcl

watch_exceptions
read_constraints $sdc(func)
check_macros $min_channel
check_supplies {VDD VSS} -floorplanning
check_constraints
check_exceptions

write_stage 2_floorplan
