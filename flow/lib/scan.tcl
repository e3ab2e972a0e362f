# Swaps every DFFHQN flop for the SDFH of the same drive and flavour. Both
# have only QN with the same polarity, so D, CLK and QN move across as they
# are. SE goes to the enable port and SI to a tie cell until the chains are
# stitched. Flops under the exempt instance paths keep their cell.
proc replace_scan_flops {exempt_file enable_port tie_cell tie_pin} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  set handle [open $exempt_file]
  set exempt [split [string trim [read $handle]] \n]
  close $handle

  set enable [[$block findBTerm $enable_port] getNet]
  set tie_net [odb::dbNet_create $block scan_tie]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
  [$tie findITerm $tie_pin] connect $tie_net

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match DFF* $cell]} continue
    set name [plain_name $inst]
    set skip 0
    foreach prefix $exempt {
      if {[string first "$prefix." $name] == 0} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive flavour]} {
      error "$name ($cell) has no scan twin and is not exempt"
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      error "no scan twin for [[$inst getMaster] getName]"
    }
    set escaped [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $escaped]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable
    [$twin findITerm SI] connect $tie_net
    incr swapped
  }
  puts "scan: $swapped flops replaced, $kept exempt"
  return $swapped
}
