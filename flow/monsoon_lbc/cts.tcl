source flow/monsoon_lbc/setup.tcl
source flow/lib/load.tcl
source flow/lib/floorplan.tcl
source flow/lib/checks.tcl
source flow/lib/report.tcl
source flow/lib/corners.tcl
source flow/lib/clock_tree.tcl
set_thread_count $threads

load_corners 3_place
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
set block [ord::get_db_block]

# clock wrapper cells
puts "clock wrappers: [swap_flavour R L] cells moved to LVT"

# clock port buffers
# buffer_ports leaves clock inputs alone, so the two clocks that enter
# through a test mux get theirs here, ahead of the tree.
foreach port {rx_fclk hclk} {
  insert_buffer -net [get_nets $port] -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name ${port}_port_buffer
}

# macro clocks
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of their registers, so they are taken off and hung on the register
# tree once it is built.
set macro_clocks [detach_macro_clocks {clk rclk wclk}]
puts "macro clocks: [llength $macro_clocks] pins detached"

# geometry
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set centre_y [expr {($core_y0 + $core_y1) / 2}]
set quarter_x [expr {($core_x1 - $core_x0) / 4}]
set quarter_y [expr {($core_y1 - $core_y0) / 4}]
set clock_net [[$block findBTerm core_clk] getNet]
set clock_master BUFx12f_ASAP7_75t_SL
set inset 1.5

# trunk
# The trunk runs west along the north edge and then south to the core centre,
# with a buffer at the corner pin and at most trunk_step um between buffers.
set trunk_step 80.0
set corner_x [expr {$core_x1 - $inset}]
set corner_y [expr {$core_y1 - $inset}]
set bend_x $centre_x
set west_run [expr {$corner_x - $bend_x}]
set length [expr {$west_run + $corner_y - $centre_y}]
set segments [expr {int(ceil($length / $trunk_step))}]
set net $clock_net
set trunk_nets {}
for {set index 0} {$index <= $segments} {incr index} {
  set along [expr {$length * $index / $segments}]
  if {$along <= $west_run} {
    set x [expr {$corner_x - $along}]
    set y $corner_y
  } else {
    set x $bend_x
    set y [expr {$corner_y - ($along - $west_run)}]
  }
  set net [add_clock_buffer clock_trunk_$index $clock_master $net $x $y]
  lappend trunk_nets $net
}
set centre_net $net

# H-tree to the four quadrant taps
set tap_nets {}
set branch_nets {}
foreach side {west east} sign {-1 1} {
  set x [expr {$centre_x + $sign * $quarter_x}]
  set branch [add_clock_buffer clock_h_$side $clock_master $centre_net $x $centre_y]
  dict set branch_nets $side $branch
  lappend trunk_nets $branch
  foreach half {south north} sign_y {-1 1} {
    set y [expr {$centre_y + $sign_y * $quarter_y}]
    set tap [add_clock_buffer clock_tap_${half}_$side $clock_master $branch $x $y]
    dict set tap_nets ${half}_$side $tap
    lappend trunk_nets $tap
  }
}

proc quadrant {x y} {
  global centre_x centre_y
  return "[expr {$y < $centre_y ? "south" : "north"}]_[expr {$x < $centre_x ? "west" : "east"}]"
}

# divider branch
# The divider takes core_clk from the north run of the trunk, ahead of the
# H-tree, so that tx_fclk keeps its own short path from the pin.
set divider_clock [$block findITerm u_tx_div.u_flop/CLK]
lassign [iterm_location $divider_clock] divider_x divider_y
set branch_source [lindex $trunk_nets 1]
set source_box [[[net_driver $branch_source] getInst] getBBox]
set branch_x [expr {([microns [$source_box xMin]] + $divider_x) / 2}]
set branch_y [expr {([microns [$source_box yMin]] + $divider_y) / 2}]
set divider_net [add_clock_buffer clock_divider $clock_master $branch_source $branch_x $branch_y]
move_to_net [list $divider_clock] $divider_net
lappend trunk_nets $divider_net

# Each clock gate is moved to the centre of its registers and hangs from the
# H-tree branch of its side, one level above the quadrant taps. A gate and
# the subtree below it take about 30 ps more than a free buffer and its
# subtree (run r09), so gated and free registers then end at about one depth.
set gate_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  lappend gate_nets $output
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  $inst setLocation [dbu [expr {$sum_x / $count}]] [dbu [expr {$sum_y / $count}]]
}

set ungated [dict create]
set gates [dict create]
set branch_gates [dict create]
set trunk_input [[$block findInst clock_trunk_0] findITerm A]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || $iterm eq $trunk_input} continue
  lassign [iterm_location $iterm] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend branch_gates [expr {$x < $centre_x ? "west" : "east"}] $iterm
  } elseif {[[$iterm getMTerm] getName] eq "B1"} {
    # test clock mux inputs are stopped in functional mode
    dict lappend gates [quadrant $x $y] $iterm
  } else {
    dict lappend ungated [quadrant $x $y] $iterm
  }
}

set clock_nets {}
dict for {name tap} $tap_nets {
  set box [[[net_driver $tap] getInst] getBBox]
  set free [add_clock_buffer clock_free_$name $clock_master $tap [microns [$box xMin]] [microns [$box yMin]]]
  move_to_net [dict get $ungated $name] $free
  set others {}
  if {[dict exists $gates $name]} {
    set others [dict get $gates $name]
  }
  move_to_net $others $tap
  lappend clock_nets $free
  puts "tap $name: [llength [dict get $ungated $name]] free sinks, [llength $others] test muxes"
}
dict for {side gate_clocks} $branch_gates {
  move_to_net $gate_clocks [dict get $branch_nets $side]
  puts "branch $side: [llength $gate_clocks] gates"
}
if {[llength [$clock_net getITerms]] != 1} {
  error "core_clk still has [expr {[llength [$clock_net getITerms]] - 1}] loads besides the trunk"
}

# trunk rule
# The hand-built part of the tree gets double width and spacing on M4 to M7.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M4 M5 M6 M7} {
  set tech_layer [$tech findLayer $layer]
  lappend widths $layer:[expr {2 * [microns [$tech_layer getWidth]]}]
  lappend spacings $layer:[expr {2 * [microns [$tech_layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# legal places for the hand-placed cells
detailed_placement
foreach net $trunk_nets {
  [[net_driver $net] getInst] setPlacementStatus FIRM
}

# trees below the taps, the gates and the other clocks' roots
foreach pin {u_tx_mux.u_select/Y u_rx_mux.u_select/Y u_h_mux.u_select/Y} {
  lappend clock_nets [[$block findITerm $pin] getNet]
}
set clock_nets [concat $clock_nets $gate_nets]
set tree_nets {}
foreach net $clock_nets {
  lappend tree_nets [$net getName]
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf $clock_master \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
  -sink_clustering_enable -apply_ndr none -dont_use_dummy_load
detailed_placement

# timing with the built tree
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $sdc(func)

# macro clocks back on the register tree, 35 ps ahead of their inputs
set clock_of_net [dict create]
foreach entry $macro_clocks {
  set net_name [lindex $entry 2]
  set driver [[$block findNet $net_name] getBTerms]
  if {[llength $driver]} {
    dict set clock_of_net $net_name core_clk
  } else {
    dict set clock_of_net $net_name rx_fclk
  }
}
set hung [hang_macro_clocks $macro_clocks $clock_of_net 35.0 15.0 40.0 BUFx4_ASAP7_75t_SL]

# forwarded clock
# The tree builder hangs the tx_fclk port buffer straight off the test mux,
# well ahead of the pattern flops, so the data would lag the clock at the
# pins by the depth of the tree. The buffer moves to the leaf net nearest to
# it and leaves with the flops' clock.
set forward [[$block findInst u_tx_fclk_buffer] findITerm A]
lassign [iterm_location $forward] forward_x forward_y
set leaf ""
set leaf_distance ""
foreach net [buffered_tree_nets [[$block findITerm u_tx_mux.u_select/Y] getNet]] {
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr registers
    }
  }
  if {!$registers} continue
  lassign [iterm_location [net_driver $net]] x y
  set distance [expr {abs($x - $forward_x) + abs($y - $forward_y)}]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
  }
}
$forward disconnect
$forward connect $leaf
puts "forwarded clock: tx_fclk buffer on [$leaf getName], [format %.1f $leaf_distance] um away"
detailed_placement
estimate_parasitics -placement
set handle [open $report_dir/cts_macro_clocks.txt w]
puts $handle [format "%-52s %-44s %9s %8s %8s" "macro clock pin" "tree net" registers target latency]
foreach row $hung {
  lassign $row label net count target
  set clock [expr {[string match *wclk $label] ? "rx_fclk" : "core_clk"}]
  puts $handle [format "%-52s %-44s %9d %8.1f %8.1f" $label $net $count $target \
    [clock_latency [get_pins $label] $clock]]
}
close $handle
report_clock_tree $report_dir/cts_tree_latency.txt
report_corner_slacks $report_dir/cts_tree_slack.txt

# repair at both corners
keep_capture_paths
repair_design_with_test_ports
# Setup is repaired with 40 ps to spare, which is what global routing took
# from the placement estimate, because repair on global-route parasitics
# runs an order of magnitude slower.
repair_timing -setup -setup_margin 40 -repair_tns 100 -max_utilization 75
repair_hold_with_shift 10
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# reports
estimate_parasitics -placement
report_corner_slacks $report_dir/cts_slack.txt
report_clock_tree $report_dir/cts_latency.txt
report_cell_area $report_dir/cts_area.txt
check_supplies {VDD VSS}

write_stage 4_cts
