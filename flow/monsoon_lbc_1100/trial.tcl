# Trial report of a placed or later database, before or after the clock tree
# TRIAL_DB names the database, TRIAL_MODE the mode (func or shift) and
# TRIAL_REPORT the file. Timing is at SS with placement parasitics and the
# mode's constraints as sign-off reads them (derates, uncertainty, scan flops
# and clock gates in). Each endpoint's worst path is put in one class, and
# each class gets its count, failing count, worst slack and worst path.
source flow/monsoon_lbc_1100/setup.tcl
source flow/lib/load.tcl
source flow/lib/report.tcl
source flow/lib/floorplan.tcl
source scripts/cells_by_unit.tcl
set_thread_count $threads

foreach name {TRIAL_DB TRIAL_MODE TRIAL_REPORT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set mode $::env(TRIAL_MODE)
if {![info exists sdc($mode)]} {
  error "no constraints for mode $mode"
}
read_db $::env(TRIAL_DB)
read_timing slow
set ::clock_tree_built [expr {[info exists ::env(TRIAL_PROPAGATED)] && $::env(TRIAL_PROPAGATED)}]
read_constraints $sdc($mode)
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
proc is_macro_pin {pin} {
  if {[get_property $pin is_port]} {
    return 0
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [string match fake* $cell]
}

# class of one path, from its start and end points and clocks
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
  set plain_end [string map {\\ {}} $end_name]
  set plain_start [string map {\\ {}} $start_name]
  if {[get_property $end is_port]} {
    if {[string match coef_* $end_name]} { return "coefficient outputs" }
    if {[string match pat_* $end_name]} { return "pattern outputs" }
    return "other outputs"
  }
  if {[get_property $start is_port]} {
    if {[string match coef_* $start_name]} { return "coefficient inputs" }
    if {[string match cap_* $start_name]} { return "capture inputs" }
    if {[string match *rst_n* $start_name]} { return "resets" }
    return "other inputs"
  }
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock
      && !($start_clock in {core_clk tx_fclk} && $end_clock in {core_clk tx_fclk})} {
    return "crossings"
  }
  if {[string match {*u_mac.acc*} $plain_end]} { return "accumulate loops" }
  if {[string match {g_capture*u_capture_ram*} $plain_start] || [string match {g_capture*u_capture_ram*} $plain_end]} {
    return "capture regfile read side"
  }
  if {[is_macro_pin $start]} { return "SRAM read paths" }
  if {[is_macro_pin $end]} { return "SRAM inputs" }
  return "other register paths"
}

set handle [open $::env(TRIAL_REPORT) w]
puts $handle "trial report, mode $mode, SS, [file tail $::env(TRIAL_DB)], placement parasitics"
puts $handle ""
set classes [dict create]
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -unique_paths_to_endpoint -sort_by_slack]
foreach path $paths {
  set slack [get_property $path slack]
  if {$slack eq "" || $slack > 1e20} continue
  set class [path_class $path]
  # Path objects do not outlive the next search, so the worst path is kept
  # as its start and end points.
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0 $slack $start $end]
  }
  lassign [dict get $classes $class] count failing worst worst_start worst_end
  incr count
  if {$slack < 0} { incr failing }
  if {$slack < $worst} {
    set worst $slack
    set worst_start $start
    set worst_end $end
  }
  dict set classes $class [list $count $failing $worst $worst_start $worst_end]
}
if {![dict size $classes]} {
  error "no timed path in mode $mode"
}
puts $handle "setup (ps), the worst path of each endpoint"
puts $handle [format "%-28s %9s %8s %9s  %s" class endpoints failing worst "worst path"]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count failing worst start end
  puts $handle [format "%-28s %9d %8d %9.1f  %s -> %s" $class $count $failing $worst \
    [string map {\\ {}} [get_full_name $start]] [string map {\\ {}} [get_full_name $end]]]
}
puts $handle ""
close $handle
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count failing worst start end
  set handle [open $::env(TRIAL_REPORT) a]
  puts $handle "--- $class, worst path"
  close $handle
  # a register's path starts at its output pin, and -from takes the cell
  if {![get_property $start is_port]} {
    set start [get_cells -of_objects $start]
  }
  report_checks -from $start -through [lindex [dict get $classes $class] 3] -to $end -path_delay max \
    -fields {slew cap fanout} -digits 1 >> $::env(TRIAL_REPORT)
}

# area, utilization and the SLVT share per unit, once
if {$mode eq "func"} {

  # area, utilization and the SLVT share per unit
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set units [cell_units $block]
  set per_unit [dict create]
  dict for {inst unit} $units {
    if {[[$inst getMaster] isBlock]} continue
    lassign [expr {[dict exists $per_unit $unit] ? [dict get $per_unit $unit] : {0 0}}] cells slvt
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} { incr slvt }
    dict set per_unit $unit [list $cells $slvt]
  }
  set handle [open $::env(TRIAL_REPORT) a]
  puts $handle "area"
  puts $handle [format "core %.0f um2, standard cells and taps %.1f um2, macros %.1f um2" $core_area $cell_area $macro_area]
  set used [expr {$cell_area + $macro_area}]
  puts $handle [format "utilization %.2f%%, %.1f um2 below the 54.5%% bound and %.1f um2 above the 54.0%% bound" \
    [expr {100.0 * $used / $core_area}] [expr {0.545 * $core_area - $used}] [expr {$used - 0.540 * $core_area}]]
  puts $handle ""
  puts $handle [format "%-20s %8s %8s %7s" unit cells SLVT share]
  set all_cells 0
  set all_slvt 0
  foreach unit [lsort [dict keys $per_unit]] {
    lassign [dict get $per_unit $unit] cells slvt
    incr all_cells $cells
    incr all_slvt $slvt
    puts $handle [format "%-20s %8d %8d %6.1f%%" $unit $cells $slvt [expr {100.0 * $slvt / $cells}]]
  }
  puts $handle [format "%-20s %8d %8d %6.1f%%" "all named units" $all_cells $all_slvt [expr {100.0 * $all_slvt / max(1, $all_cells)}]]
  close $handle
}
