# Both corners are loaded for repair, so that setup is fixed at SS and hold at
# FF in one session. The macros have a typical view only, read at each corner.
proc read_corners {} {
  global libs macro_libs platform
  define_corners slow fast
  source $platform/liberty_suppressions.tcl
  foreach corner {slow fast} {
    foreach lib [concat $libs($corner) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

# A stage after the clock tree reads the constraints with propagated clocks
# and port budgets against the built tree.
proc load_corners {name} {
  global out_dir sdc
  read_db $out_dir/$name.odb
  read_corners
  watch_exceptions
  read_constraints $sdc(func)
}

# Capture inputs run from the pin buffer straight into their flops, so those
# nets and buffers are kept out of repair and hold is met by the tree alone.
proc keep_capture_paths {} {
  foreach port [[ord::get_db_block] getBTerms] {
    if {![string match cap_* [$port getName]]} continue
    set net [$port getNet]
    set_dont_touch [get_nets [$net getName]]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      set_dont_touch [get_cells [$buffer getName]]
      set_dont_touch [get_nets [[[$buffer findITerm Y] getNet] getName]]
    }
  }
}

proc slack_summary {clock corner delay} {
  set paths [find_timing_paths -to [get_clocks $clock] -path_delay $delay -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list $worst $total $failing]
}

# setup and hold per clock and corner, in ps
proc report_corner_slacks {file} {
  set handle [open $file w]
  puts $handle [format "%-12s %-6s %10s %12s %8s %10s %12s %8s" clock corner \
    "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing]
  foreach corner {slow fast} {
    foreach clock [get_clocks *] {
      set name [get_name $clock]
      set row [list $name $corner]
      foreach delay {max min} {
        lassign [slack_summary $name $corner $delay] worst total failing
        if {$worst eq ""} {
          lappend row - - 0
        } else {
          lappend row [format %.1f $worst] [format %.1f $total] $failing
        }
      }
      puts $handle [format "%-12s %-6s %10s %12s %8s %10s %12s %8s" {*}$row]
    }
  }
  close $handle
}

proc report_cell_area {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set cell_area 0.0
  set macro_area 0.0
  set filler_area 0.0
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_SPACER"} {
      set filler_area [expr {$filler_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
          incr slvt
        }
      }
    }
  }
  set handle [open $file w]
  puts $handle [format "core %.2f x %.2f um, %.0f um2" [microns [$core dx]] [microns [$core dy]] $core_area]
  puts $handle [format "standard cells and taps %.0f um2, macros %.0f um2, fillers %.0f um2" \
    $cell_area $macro_area $filler_area]
  puts $handle [format "utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $handle [format "cells %d, of which SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
  close $handle
}

# Hold is repaired with scan_en free, so that the shift paths from each scan
# flop into the next one's SI are repaired too. The enable's own paths never
# switch during capture or shift, so they are cut for the repair.
proc repair_hold_with_shift {margin} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_timing -hold -hold_margin $margin -max_utilization 75
  set_case_analysis 0 [get_ports scan_en]
}

# test_mode and scan_en are constant in both modes, which hides their loads
# from repair. They are released for design repair, so that both nets get a
# buffer tree within the slew limit.
proc repair_design_with_test_ports {} {
  set ports [get_ports {test_mode scan_en}]
  unset_case_analysis $ports
  repair_design
  set_case_analysis 0 $ports
}

# Each threshold flavour has its own implant, so a gap next to an SLVT or RVT
# cell needs a filler of that flavour.
proc place_fill {} {
  set fillers {}
  foreach flavour $::flavours {
    lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
