# deliberate test faults, one for each rule report
read_db $::env(RULES_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# a Metal2 run on the root clock net by its pin, which is above the leaves once the tree is built
set clock_net [[$block findBTerm clk] getNet]
set wire [$clock_net getWire]
if {$wire eq "NULL"} {
  error "the root clock net is not routed"
}
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath [$tech findLayer Metal2] ROUTED
$encoder addPoint [$box xMin] [$box yMax]
$encoder addPoint [expr {[$box xMin] + round(5 * $dbu)}] [$box yMax]
$encoder end
puts "Metal2 run added to [$clock_net getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMax]])"

# a VDD strap on the reserved track 300 tracks above the die's lower edge
set y [expr {[$die yMin] + 300 * round(1.68 * $dbu)}]
set x [expr {[$die xMin] + round(100 * $dbu)}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire [$tech findLayer Metal5] $x [expr {$y - round(0.5 * $dbu)}] [expr {$x + round(20 * $dbu)}] [expr {$y + round(0.5 * $dbu)}] STRIPE
puts "VDD strap added on the reserved track at y = [ord::dbu_to_microns $y]"

# the right-hand neighbour of a scan flop moved against it; fill is exempt from padding,
# so the neighbour is the nearest cell that is not fill
set flop ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
    set flop $inst
    break
  }
}
set flop_box [$flop getBBox]
set neighbour ""
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMin] == [$flop_box yMin] && [$box xMin] >= [$flop_box xMax] && ![[$inst getMaster] isBlock]
      && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    if {$neighbour eq "" || [$box xMin] < [[$neighbour getBBox] xMin]} {
      set neighbour $inst
    }
  }
}
$neighbour setLocation [$flop_box xMax] [$flop_box yMin]
puts "[$neighbour getName] moved against [$flop getName]"

file mkdir $::env(RULES_OUT)
write_db $::env(RULES_OUT)/doctored.odb
