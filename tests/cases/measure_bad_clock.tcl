read_db $::env(MEASURE_DB)
set block [ord::get_db_block]
set delay [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]

# a delay cell in place of one quadrant's tap buffer
set tap [$block findInst clock_tap_south_west]
if {$tap eq "NULL"} {
  error "no core_clk tap buffer clock_tap_south_west"
}
$tap swapMaster $delay

write_db $::env(BAD_DB)
