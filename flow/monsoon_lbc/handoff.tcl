source [expr {[info exists ::env(FLOW_SETUP)] ? $::env(FLOW_SETUP) : "flow/monsoon_lbc/setup.tcl"}]
set work_dir $::env(HANDOFF_WORK)
set pin_list $work_dir/abstract_pins.txt
set shape_list $work_dir/abstract_shapes.txt

switch $::env(HANDOFF_STEP) {
  abstract {
    read_db $::env(HANDOFF_DB)
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).tmp
    set handle [open $::env(HANDOFF_LEF).tmp]
    set text [read $handle]
    close $handle

    # blockages on the signal layers only
    # The writer blocks every layer that the block uses, the implants and the
    # M8 and M9 mesh included. Only M1 to M7 are kept, so that the chip can
    # route over the block between the supply straps, which are pins.
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\n" $text $start]
    if {$start < 0 || $end < 0} {
      error "write_abstract_lef wrote no OBS section"
    }
    set kept {}
    set keep 0
    foreach line [split [string range $text [expr {$start + 7}] $end] \n] {
      if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        set keep [regexp {^M[1-7]$} $layer]
      }
      if {$keep && [string trim $line] ne ""} {
        lappend kept $line
      }
    }
    set text [string replace $text [expr {$start + 7}] $end "[join $kept \n]\n"]

    # M8 supply pins
    # pdngen makes pins of the M9 straps alone. The M8 mesh under them is
    # added to the VDD and VSS pins, so that the chip can also connect there.
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach supply {VDD VSS} {
      set rects {}
      foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
          lappend rects [format "        RECT  %.3f %.3f %.3f %.3f ;" \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
      if {![llength $rects]} {
        error "$supply has no M8 straps"
      }
      set pin_start [string first "\n  PIN $supply\n" $text]
      set pin_end [string first "\n  END $supply\n" $text $pin_start]
      if {$pin_start < 0 || $pin_end < 0} {
        error "write_abstract_lef wrote no pin $supply"
      }
      if {[string first "LAYER M8 ;" [string range $text $pin_start $pin_end]] >= 0} continue
      set port_end [string last "\n    END" $text $pin_end]
      set text [string replace $text $port_end $port_end "\n      LAYER M8 ;\n[join $rects \n]\n"]
    }

    set handle [open $::env(HANDOFF_LEF).tmp w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $::env(HANDOFF_LEF).tmp $::env(HANDOFF_LEF)
  }

  check_abstract {
    read_lef $tech_lef
    read_lef $::env(HANDOFF_LEF)
    set lef [file tail $::env(HANDOFF_LEF)]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$lef: no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
      error "$lef: $design is of class [$master getType], not BLOCK"
    }
    set dbu [[ord::get_db] getDbuPerMicron]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]

    # pin shapes as read back, for the comparison with the GDS
    set pins {}
    set shape_lines {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend shape_lines [format "%s %s %s %.3f %.3f %.3f %.3f" $name [$mterm getSigType] $layer \
            {*}[lmap value [lrange [lindex $boxes end] 1 end] {expr {$value / double($dbu)}}]]
        }
      }
      dict set pins $name [list [$mterm getSigType] $boxes]
    }
    set handle [open $pin_list w]
    puts $handle [join [lsort [dict keys $pins]] \n]
    close $handle
    set handle [open $shape_list w]
    puts $handle [join $shape_lines \n]
    close $handle

    # blockages on M1 to M7 over the whole outline
    set blocked {}
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {![regexp {^M[1-7]$} $layer]} {
        error "$lef: blockage on $layer"
      }
      if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
        lappend blocked $layer
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $blocked} {
        error "$lef: $layer is not blocked over the whole outline"
      }
    }

    # pin sides and layers
    # Each side takes the ports that match its patterns, in this order, and
    # must hold exactly the count that the pin plan gives.
    set sides {
      west M4 267 {cap_* rx_fclk rx_rst_n pat_* tx_fclk}
      south M5 72 {coef_*}
      east M4 93 {h* irq}
      north M5 20 {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
    }
    set supplies {}
    set counts {}
    set north_pins {}
    dict for {name pin} $pins {
      lassign $pin use boxes
      set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
      if {![llength $layers]} {
        error "$lef: pin $name has no shape"
      }

      if {$use in {POWER GROUND}} {
        if {$layers ne {M8 M9}} {
          error "$lef: supply pin $name is on [join $layers {, }], not on M8 and M9"
        }
        lappend supplies $name
        continue
      }

      set side ""
      foreach {edge side_layer count patterns} $sides {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            set side $edge
            set wanted $side_layer
            break
          }
        }
        if {$side ne ""} break
      }
      if {$side eq ""} {
        error "$lef: pin $name belongs to no side of the pin plan"
      }
      if {$layers ne $wanted} {
        error "$lef: pin $name is on [join $layers {, }], not $wanted"
      }
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        set touches [dict get [list west [expr {$x0 == 0}] east [expr {$x1 == [$master getWidth]}] \
          south [expr {$y0 == 0}] north [expr {$y1 == [$master getHeight]}]] $side]
        if {!$touches} {
          error [format "%s: pin %s at (%.3f %.3f) (%.3f %.3f) um is not on the %s edge" $lef $name \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $side]
        }
      }
      dict incr counts $side
      if {$side eq "north"} {
        lappend north_pins [list $name [expr {[lindex $boxes 0 3] / double($dbu)}]]
      }
    }
    foreach {edge layer count patterns} $sides {
      set found [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
      if {$found != $count} {
        error "$lef: $found pins on the $edge edge, not $count"
      }
    }
    foreach supply {VDD VSS} {
      if {$supply ni $supplies} {
        error "$lef: no supply pin $supply"
      }
    }

    # core_clk lies in the 2.16 um core margin at the northeast corner, east
    # of every other north pin.
    set corner_reach 2.16
    set easternmost [lindex [lsort -real -index 1 $north_pins] end]
    if {[lindex $easternmost 0] ne "core_clk" || $width - [lindex $easternmost 1] > $corner_reach} {
      error [format "%s: core_clk is not the north pin within %.2f um of the northeast corner, %s is at %.3f um" \
        $lef $corner_reach {*}$easternmost]
    }

    puts [format "abstract: %s %.2f x %.2f um, %d signal pins on their sides and layers (%s), VDD and VSS on M8 and M9, blockages on %s" \
      $design $width $height [expr {[dict size $pins] - [llength $supplies]}] \
      [join [lmap {edge layer count patterns} $sides {format "%s %s %d" $edge $layer $count}] ", "] [join [lsort $blocked] " "]]
  }

  check_liberty {
    set handle [open $pin_list]
    set abstract_pins [split [string trim [read $handle]] \n]
    close $handle

    foreach liberty $::env(HANDOFF_LIBERTIES) {
      sta::redirect_string_begin
      set status [catch {read_liberty $liberty} message]
      set log [sta::redirect_string_end]
      puts -nonewline $log
      if {$status} {
        error "$liberty: $message"
      }
      set warnings [regexp -all -inline -line {^\[?Warning.*$} $log]
      if {[llength $warnings]} {
        error "$liberty: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
      }

      set library [file rootname [file tail $liberty]]
      set cell [get_lib_cells -quiet $library/$design]
      if {$cell eq ""} {
        error "$liberty: no cell $design in library $library"
      }
      set pins {}
      foreach pin [get_lib_pins -quiet $library/$design/*] {
        if {![$pin is_bus]} {
          lappend pins [get_name $pin]
        }
      }
      set missing {}
      foreach pin $abstract_pins {
        if {$pin ni $pins} {
          lappend missing $pin
        }
      }
      set extra {}
      foreach pin $pins {
        if {$pin ni $abstract_pins} {
          lappend extra $pin
        }
      }
      if {[llength $missing] || [llength $extra]} {
        error "$liberty: pins differ from the abstract, missing [lrange $missing 0 4], extra [lrange $extra 0 4]"
      }
      set arcs [llength [$cell timing_arc_sets]]
      if {!$arcs} {
        error "$liberty: $design has no timing arcs"
      }
      puts [format "liberty: %s cell %s, %d pins as in the abstract, %d arc sets" \
        [file tail $liberty] $design [llength $pins] $arcs]
    }
  }

  manifest {
    set out_dir [file dirname $::env(HANDOFF_LEF)]
    set lines [list "$design hand-off views" ""]
    lappend lines "Built by make handoff from $::env(HANDOFF_DB) at commit $::env(HANDOFF_COMMIT)."
    lappend lines "" [format "%-26s %11s  %s" file bytes "built by"]
    foreach view $::env(HANDOFF_VIEWS) {
      set name [file tail $view]
      switch -regexp -matchvar match -- $name {
        {\.lef$} {
          set source "write_abstract_lef -bloat_occupied_layers on the final database, blockages on M1 to M7, M8 supply pins added"
        }
        {_(func|shift)_(ss|ff|tt)\.lib$} {
          set source "write_timing_model, [lindex $match 1] mode, [string toupper [lindex $match 2]] corner alone, with the SPEF"
        }
        {_(func|shift)\.sdc$} {
          set source "write_sdc of $sdc([lindex $match 1]) on the final database at SS with the SPEF"
        }
        {_report\.txt$} {
          set source "scripts/measure_targets.tcl on the final database at SS with the SPEF"
        }
        default {
          set copied [dict get {.v HANDOFF_NETLIST .spef HANDOFF_SPEF .gds HANDOFF_GDS} [file extension $name]]
          set source "copy of $::env($copied)"
        }
      }
      lappend lines [format "%-26s %11d  %s" $name [file size $view] $source]
    }

    lappend lines "" "Read-back of the views:" ""
    foreach {log prefix} {check_abstract abstract check_pins pins check_liberty_func liberty check_liberty_shift liberty
        check_sdc_func sdc check_sdc_shift sdc} {
      set handle [open $work_dir/$log.log]
      foreach line [split [read $handle] \n] {
        if {[string match "$prefix: *" $line]} {
          lappend lines $line
        }
      }
      close $handle
    }

    lappend lines "" "Port budget reference pins in the SDC files:" ""
    foreach view $::env(HANDOFF_VIEWS) {
      if {![regexp {_(func|shift)\.sdc$} $view -> mode]} continue
      set handle [open $view]
      set pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read $handle]]]
      close $handle
      foreach pin $pins {
        regexp {\{([^\}]*)\}} $pin -> name
        lappend lines [format "%-26s %s" $mode $name]
      }
    }

    lappend lines "" "Port budget reference pins, as at_mean_arrival chose them in each model session:" ""
    foreach reference [lsort [glob -directory $work_dir *.reference]] {
      set handle [open $reference]
      foreach line [split [string trim [read $handle]] \n] {
        lappend lines [format "%-26s %s" [file rootname [file tail $reference]] $line]
      }
      close $handle
    }

    lappend lines "" {The SDC files hold every value resolved, so they can be read without the
sign-off helper that the block's own constraints source. They were written
with the SS libraries and the SPEF loaded and the clocks propagated, and the
budgets of the coefficient, AHB and test ports count from the register clock
pin listed above, which was nearest the mean clock arrival at SS. Each file
was read back on the netlist with the SPEF and gave the slack of every
endpoint and port within 0.5 ps of the block's own SDC. Times are in ps and
loads in fF, so the standard cell libraries must be read first.} ""
    lappend lines {Each Liberty model is written with one corner loaded and with zero drive on
every input, so that the chip's own drivers are counted once. The kit's SRAM
views are typical-only and are read at every corner, so every arc through
an SRAM is an estimate.} ""
    lappend lines {write_timing_model gives tx_fclk arcs from the pin itself, gives pat_* no
arcs in func mode and the scan ports behind clock gates none in shift mode.
Those arcs are replaced or added from STA of the final database, and each
says so in a comment. Every clock-to-output arc also has two arcs with the
earliest arrival, one for each output transition, for hold at the chip.
The check values of the inputs include the block's own derates, because a
chip's set_timing_derate -cell_delay does not reach a check arc. The chip
derates the delay arcs like any cell.} ""
    lappend lines {The abstract blocks M1 to M7 over the whole outline. VDD and VSS are pins
on their M9 straps and on the M8 mesh below them, and M8 and M9 are free
elsewhere. The pins of the abstract match the pin shapes and labels of the
GDS, and the supply pins its M8 and M9 shapes of each net. The models list
VDD and VSS as plain inputs.}
    set handle [open $out_dir/manifest.txt w]
    puts $handle [join $lines \n]
    close $handle
  }
}
