read_db $::env(MEASURE_DB)
set block [ord::get_db_block]

# buffers worth 2% of the core removed
set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set core [$block getCoreArea]
set target [expr {0.02 * [$core dx] * [$core dy]}]
set removed 0.0
foreach inst [$block getInsts] {
  if {$removed >= $target} break
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![string match BUF* [$master getName]]} continue
  set removed [expr {$removed + [$master getWidth] * double([$master getHeight])}]
  odb::dbInst_destroy $inst
}
if {$removed < $target} {
  error "only [expr {$removed / $square}] um2 of buffers found"
}

write_db $::env(BAD_DB)
