source flow/monsoon_lbc/setup.tcl
set work_dir $::env(HANDOFF_WORK)
set pin_list $work_dir/abstract_pins.txt

switch $::env(HANDOFF_STEP) {
  abstract {
    read_db $::env(HANDOFF_DB)
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF).tmp
    file rename -force $::env(HANDOFF_LEF).tmp $::env(HANDOFF_LEF)
  }

  check_abstract {
    read_lef $tech_lef
    read_lef $::env(HANDOFF_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "$::env(HANDOFF_LEF): no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
      error "$::env(HANDOFF_LEF): $design is of class [$master getType], not BLOCK"
    }
    if {![llength [$master getObstructions]]} {
      error "$::env(HANDOFF_LEF): $design has no blockages"
    }

    # supply pins on M9
    set pins {}
    foreach mterm [$master getMTerms] {
      lappend pins [$mterm getName]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      if {![llength $layers]} {
        error "$::env(HANDOFF_LEF): pin [$mterm getName] has no shape"
      }
      if {[$mterm getSigType] in {POWER GROUND} && "M9" ni $layers} {
        error "$::env(HANDOFF_LEF): supply pin [$mterm getName] has no M9 shape"
      }
    }
    foreach supply {VDD VSS} {
      if {$supply ni $pins} {
        error "$::env(HANDOFF_LEF): no supply pin $supply"
      }
    }

    set handle [open $pin_list w]
    puts $handle [join [lsort $pins] \n]
    close $handle
    set width [expr {[$master getWidth] / double([[ord::get_db] getDbuPerMicron])}]
    set height [expr {[$master getHeight] / double([[ord::get_db] getDbuPerMicron])}]
    puts [format "abstract: %s %.2f x %.2f um, %d pins, %d blockages" $design $width $height \
      [llength $pins] [llength [$master getObstructions]]]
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
          set source "write_abstract_lef -bloat_occupied_layers on the final database"
        }
        {_(func|shift)_(ss|ff|tt)\.lib$} {
          set source "write_timing_model, [lindex $match 1] mode, [string toupper [lindex $match 2]] corner alone, with the SPEF"
        }
        {_(func|shift)\.sdc$} {
          set source "copy of constraints/$name"
        }
        default {
          set copied [dict get {.v HANDOFF_NETLIST .spef HANDOFF_SPEF .gds HANDOFF_GDS} [file extension $name]]
          set source "copy of $::env($copied)"
        }
      }
      lappend lines [format "%-26s %11d  %s" $name [file size $view] $source]
    }

    lappend lines "" "Port budget reference pins, as at_mean_arrival chose them in each model session:" ""
    foreach reference [lsort [glob -directory $work_dir *.reference]] {
      set handle [open $reference]
      foreach line [split [string trim [read $handle]] \n] {
        lappend lines [format "%-26s %s" [file rootname [file tail $reference]] $line]
      }
      close $handle
    }

    lappend lines "" {The constraints source /opt/signoff/sdc.tcl, which is installed with the
sign-off tool. Its at_mean_arrival picks, on the loaded design, the register
clock pin nearest the mean arrival of a clock and returns -clock CLOCK
-reference_pin PIN, so the port budgets follow the built clock tree. The
files must therefore be read in OpenROAD or OpenSTA after the netlist, the
SPEF and the corner's libraries, with ::clock_tree_built set to 1 so that
the clocks are propagated. The pins listed above were chosen with one
corner loaded, and a session with several corners can choose others.} ""
    lappend lines {Each Liberty model is written with one corner loaded and with zero drive on
every input, so that the chip's own drivers are counted once. The kit's SRAM
views are typical-only and are read at every corner, so every arc through
an SRAM is an estimate.} ""
    lappend lines {The models give tx_fclk no arcs, because write_timing_model times the pin
that carries the forwarded clock from itself, and those arcs are removed.
In func mode pat_* have no arcs either, because the tool does not follow a
clock divided inside the block. The pattern port is timed inside the block
against the forwarded clock at its pins.} ""
    lappend lines {The abstract blocks every layer over the whole outline, M9 included, where
the VDD and VSS pins lie. The models list VDD and VSS as plain inputs.}
    set handle [open $out_dir/manifest.txt w]
    puts $handle [join $lines \n]
    close $handle
  }
}
