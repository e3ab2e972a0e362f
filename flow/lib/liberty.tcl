proc read_text {path} {
  set handle [open $path rb]
  set data [read $handle]
  close $handle
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return [encoding convertfrom utf-8 $data]
}

# ABC crashes in its mapper when it merges several ASAP7 libraries itself, but
# maps cleanly from one library that holds all their cells and templates.
proc merge_liberty {target paths} {
  set header ""
  set cells {}
  foreach path $paths {
    set text [read_text $path]
    set first [lindex [regexp -inline -indices {\n\s*cell\s*\(} $text] 0 0]
    set last [string last "\}" $text]
    set head [string range $text 0 [expr {$first - 1}]]
    if {$header eq ""} {
      set header $head
    } else {
      foreach template [regexp -all -inline {\n\s*(?:lu_table_template|power_lut_template)\s*\(\w+\)\s*\{[^\}]*\}} $head] {
        regexp {\((\w+)\)} $template -> name
        if {![regexp "\\(${name}\\)" $header]} {
          append header $template
        }
      }
    }
    lappend cells [string range $text $first [expr {$last - 1}]]
  }
  set handle [open $target w]
  puts $handle $header
  puts $handle [join $cells \n]
  puts $handle "\}"
  close $handle
}
