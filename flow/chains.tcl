source flow/setup.tcl
open_stage global

set block [ord::get_db_block]

# chains by clock
# Chains 0 to 7 take the flops on clk, chain 8 those on clk_reg. A chain visits its flops
# in columns 40 um wide, up one column and down the next, so that neighbours are near.
proc by_location {cells} {
  set block [ord::get_db_block]
  set keyed {}
  foreach cell $cells {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set column [expr {$x / (40 * [$block getDbUnitsPerMicron])}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}
set main_flops [by_location [all_registers -clock clk -cells]]
set register_flops [by_location [all_registers -clock clk_reg -cells]]

set chains {}
set count [llength $main_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains [lrange $main_flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
}
lappend chains $register_flops

# stitching
# A chain must not end on a synchronizer's first stage, whose output would then reach
# a port, so the chain's last flop that is not such a stage moves to its end.
set report [open build/flow/chains.txt w]
for {set chain 0} {$chain < 9} {incr chain} {
  set flops [lindex $chains $chain]
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {[string match */meta* [[lindex $flops $index] getName]]} {incr index -1} {}
  set end [lindex $flops $index]
  set flops [lreplace $flops $index $index]
  lappend flops $end

  set previous [[$block findBTerm scan_in\[$chain\]] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    [$block findBTerm scan_in\[$chain\]] connect $previous
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm Q] connect $previous
    }
  }

  # the port was tied low until now
  set port [$block findBTerm scan_out\[$chain\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $report "chain $chain: [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $report
puts [exec cat build/flow/chains.txt]

# scan port buffers
# The scan ports are joined only here, after global placement has buffered the other
# ports, and sign-off wants a buffer between each of them and the logic. Each gets one at
# the core's edge beside its pin, which legalization moves only locally.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
for {set chain 0} {$chain < 9} {incr chain} {
  foreach name [list scan_in\[$chain\] scan_out\[$chain\]] {
    set bterm [$block findBTerm $name]
    set outer [$bterm getNet]
    set label [string map {[ _ ] {}} $name]
    set inst [odb::dbInst_create $block $buffer_master ${label}_buffer]
    set inner [odb::dbNet_create $block ${label}_buffered]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
      }
    } else {
      $bterm disconnect
      $bterm connect $inner
    }
    [$inst findITerm A] connect $outer
    [$inst findITerm X] connect $inner
    set pin [$bterm getBBox]
    set width [$buffer_master getWidth]
    set height [$buffer_master getHeight]
    set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
check_placement

# with the scan inputs connected, every endpoint must be constrained
check_constraints

write_db build/flow/chains.odb
