read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# a delay cell in place of the port buffer of one pattern bit and one capture bit
foreach name {pat_yq_data[7] cap_xi_data[5]} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set iterms [[$port getNet] getITerms]
  if {[llength $iterms] != 1} {
    error "$name has [llength $iterms] pins on its net, not one port buffer"
  }
  set buffer [[lindex $iterms 0] getInst]
  $buffer setDoNotTouch 0
  $buffer swapMaster $delay
}

write_db $::env(BAD_DB)
