proc endpoint_slacks {clock} {
  return [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
}

proc report_clock_slacks {file} {
  set handle [open $file w]
  puts $handle [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [endpoint_slacks $name]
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
    if {$worst eq ""} {
      set worst -
    } else {
      set worst [format %.1f $worst]
    }
    puts $handle [format "%-12s %10s %12.1f %10d" $name $worst $total $failing]
  }
  close $handle
}

proc report_worst_paths {clock count file} {
  set handle [open $file w]
  puts $handle [format "%9s  %-60s %s" "slack" start end]
  set rows {}
  foreach path [find_timing_paths -to [get_clocks $clock] -path_delay max -group_path_count $count \
      -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack] {
    lappend rows [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  # paths under a max delay form their own groups, so the groups are merged here
  foreach row [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]] {
    puts $handle [format "%9.1f  %-60s %s" {*}$row]
  }
  close $handle
}

proc save_layout_image {file} {
  if {[info commands save_image] eq "" || ![ord::openroad_gui_compiled]} {
    error "openroad has no GUI, so $file cannot be drawn"
  }
  save_image -width 1400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $file
}
