source flow/setup.tcl
open_stage scan

# memories in the fences
# In fence mode the placer counts only the fixed instances of the fence itself, so it
# took the memories for free space: 8,654 cells (9%) ended on them, and
# legalization then packed them along the memories' pin edges at 80 to 95% density,
# where global routing overflowed (run r49). Each memory joins the fence of the band that
# its pins face, so that its area counts there as taken.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pins_down [expr {[$inst getOrient] eq "R0"}]
  set facing ""
  set distance ""
  foreach band {T M S} {
    lassign [[odb::dbStringProperty_find $block band_$band] getValue] x0 y0 x1 y1
    set gap [expr {$pins_down ? [$box yMin] - round($y1 * $dbu) : round($y0 * $dbu) - [$box yMax]}]
    if {$gap >= 0 && ($distance eq "" || $gap < $distance)} {
      set facing $band
      set distance $gap
    }
  }
  if {$facing eq ""} {
    error "[$inst getName] faces no band"
  }
  [$block findGroup $facing] addInst $inst
  puts "[$inst getName] joins the fence of band $facing"
}

# port buffers
# Sign-off wants a buffer or pad between each port that switches and the logic. Without
# them, 79 outputs left straight from their registers and 22 inputs met logic directly
# (release run r63). Each input and output gets a buffer here, which placement puts
# beside its pin; the clock ports keep their tree.
# (Marked dont_touch, they stopped repair_design, which then could not buffer a net in
# front of them: RSZ-3006.)
# Left free, global placement pulled them halfway to their registers, and the net from
# such a buffer to its port, which no repair touches, took 2.3 ns with 4.4 ns of slew at
# sym_data[39] (run r70). Each buffer is therefore held at the core's edge beside its
# pin through global placement, and legalization then moves it only locally.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

set core [$block getCoreArea]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max([$pin xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin yCenter] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend port_buffers $inst
}
puts "[llength $port_buffers] port buffers held beside their pins"

# initial placement
# The initial placement ignores the fences, and a cell left deep inside another fence
# feels no density force there and never leaves. Each cell outside its fence moves to
# the nearest point of it.
global_placement -skip_nesterov_place

set fences [dict create]
foreach group [$block getGroups] {
  dict set fences [$group getName] [lmap box [[$group getRegion] getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set moved 0
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best ""
  foreach box [dict get $fences [$group getName]] {
    lassign $box x0 y0 x1 y1
    set new_x [expr {min(max($x, $x0), $x1 - $width)}]
    set new_y [expr {min(max($y, $y0), $y1 - $height)}]
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $new_x $new_y]
    }
  }
  if {[lindex $best 0] > 0} {
    $inst setLocation [lindex $best 1] [lindex $best 2]
    incr moved
  }
}
puts "$moved cells moved into their fences"

# global placement
# Detailed placement applies the padding of the yield rules; the density here leaves
# room for it. Timing-driven placement is left off, because its trial buffering stops
# with RSZ-2008 in the fences, and so is routability-driven placement, whose inflation
# overfills the spine and never settles there; timing is repaired after placement.
global_placement -skip_initial_place -density 0.60
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}

# cells that global placement left on a memory, which legalization will move off it
set on_memories 0
set memory_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_boxes [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach memory $memory_boxes {
    if {$x >= [$memory xMin] && $x < [$memory xMax] && $y >= [$memory yMin] && $y < [$memory yMax]} {
      incr on_memories
      break
    }
  }
}
puts "cells on memories after global placement: $on_memories"

# The fences have served global placement. Legalization inside fences crashes in its
# padding check (signal 11 in dpl::PlacementDRC::checkPadding), so they are removed and
# legalization moves the cells only locally.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# electrical repair
# The shift enable, the resets and the tie nets leave nets of thousands of pins.
estimate_parasitics -placement
repair_design

# legalization
# The stage hands on a legal placement, so that the floorplan check can judge padding
# and keep-outs here already.
detailed_placement
check_placement -verbose
check_power_grid -net VDD -error_file build/flow/global_VDD.rpt
check_power_grid -net VSS -error_file build/flow/global_VSS.rpt

# timing at the slow corner, before timing repair
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_unit_slack build/flow/global_units.rpt

write_db build/flow/global.odb
