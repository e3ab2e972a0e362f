read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# delay cells in place of every buffer of the tx_fclk tree below its mux
set mux [$block findInst u_tx_mux.u_select]
if {$mux eq "NULL"} {
  error "no tx_fclk mux u_tx_mux.u_select"
}
set pending [list [[$mux findITerm Y] getNet]]
set swapped 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 0
    $inst swapMaster $delay
    incr swapped
    lappend pending [[$inst findITerm Y] getNet]
  }
}
if {!$swapped} {
  error "no buffer below the tx_fclk mux"
}

write_db $::env(BAD_DB)
