read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# a tap RAM turned by 90 degrees
set tap [$block findInst {g_tap\[1\].u_tap_ram.u_macro}]
$tap setPlacementStatus PLACED
$tap setOrient R90
$tap setPlacementStatus FIRM

# hclk at the south end of the west edge
place_pin -pin_name hclk -layer M4 -location [list 0.25 1.0] -pin_size {0.5 0.024} \
  -force_to_die_boundary -placed_status

# one scan flop with its SE pin on the net of its SI pin, and the next
# one with its SI pin left open
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
  if {[llength $flops] == 2} break
}
lassign $flops first second
set enable [$first findITerm SE]
$enable disconnect
$enable connect [[$first findITerm SI] getNet]
[$second findITerm SI] disconnect

# a signal wire on M8, above the signal layers
set wire [odb::dbWire_create [[$block findBTerm hready] getNet]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M8] ROUTED
$encoder addPoint 20000 20000
$encoder addPoint 30000 20000
$encoder end

# the core cut from the east until the cells and macros fill 56% of it
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set width [expr {round($area / 0.56 / [$core dy])}]
set east [expr {[$core xMin] + $width}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > $east} {
    error "the cut core would leave out [$inst getName]"
  }
}
$block setCoreArea [odb::Rect cut_core [$core xMin] [$core yMin] $east [$core yMax]]

write_db $::env(BAD_DB)
