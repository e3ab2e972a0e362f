read_db $::env(MEASURE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# every second LVT logic cell turned SLVT
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [$inst isDoNotTouch]} continue
  if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_SL twin]} continue
  if {[incr count] % 2} continue
  set fast [$db findMaster $twin]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
  }
}

# unconnected flops worth 3% of the core
set flop [$db findMaster DFFHQNx3_ASAP7_75t_L]
set core [$block getCoreArea]
set added [expr {0.03 * [$core dx] * [$core dy] / ([$flop getWidth] * [$flop getHeight])}]
for {set index 0} {$index < $added} {incr index} {
  odb::dbInst_create $block $flop added_flop_$index
}

write_db $::env(BAD_DB)
