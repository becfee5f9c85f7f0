source flow/setup.tcl
# the constraints as after the tree, without the memories' ideal early latency
set ::clock_tree_built 1
open_stage routed
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The repair below only pays on a route that the router nearly finished. While detailed
# routing leaves more markers than ECO_MAX_MARKERS, the stage hands on the routed database
# unchanged, because the incremental route would first have to work through them all.
set file [open build/flow/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set max_markers 1000
if {[info exists ::env(ECO_MAX_MARKERS)]} {
  set max_markers $::env(ECO_MAX_MARKERS)
}
if {$markers > $max_markers} {
  puts "eco: skipped, detailed routing left $markers markers (limit $max_markers)"
  write_db build/flow/eco.odb
  exit
}

# parasitics of the routed wires, extracted in a session of their own
# The placement estimate goes first, so that the resizer estimates each net that it
# changes; with the extracted parasitics alone it times a changed net without its wire
# (EST-0027), and took out buffers that long nets needed.
estimate_parasitics -placement
read_corner_parasitics build/flow/routed
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# one round of changes on the routed database
# Only new and resized cells may move, so unchanged cells are locked around legalization.
# Wires are then taken up on every net of a new, resized or moved cell, and on every net
# whose pins changed without a cell moving (swapped inputs, a removed buffer, a diode).
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_round {edits} {
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set connections [dict create]
  foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
  }

  global_route -start_incremental
  uplevel #0 $edits

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED" && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set touched [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
      dict set touched $net 1
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
  foreach net [dict keys $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $moved cells new, resized or moved, [dict size $touched] nets to route again"
  global_route -end_incremental -allow_congestion
  global_connect

  detailed_route \
    -output_drc build/flow/eco_drc.rpt \
    -droute_end_iter $::end_iteration \
    -verbose 1
}

set end_iteration 9
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iteration $::env(DROUTE_END_ITER)
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# slew and capacitance left by repair_design
# repair_design counted one slew violation on the extracted parasitics of run r56's
# route, where the timer read 41 pins over, and left the beamformer's gain-tree net
# (an xnor2_1 into 37 loads, 3.83 ns of slew) and 37 nets over their capacitance limit
# (run r58). Each net that the timer still reads over its slew limit is repaired on its
# own, with margins, since the resizer places its buffers by the estimate of the net's
# wire.
# That repair left every flop output over its capacitance limit as it was: three
# operand_b registers of the beamformer at 307 to 316 fF, whose routes run 300 um to the
# gain tree (run r67). A driver over its capacitance limit therefore gets a buffer
# beside it that takes over all its loads. The memories' A_DOUT pins get one from 90% of
# their 0.064 pF, because the rerouting of the stage moved four of them over the limit.
proc limit_report_pins {check} {
  utl::redirectStringBegin
  report_check_types $check -violators -digits 3
  set text [utl::redirectStringEnd]
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      if {![regexp {^(\S+)\s+[-0-9.e]+\s.*\(VIOLATED\)} $line -> name]} {
        error "limit report line not read: $line"
      }
      lappend names $name
    }
  }
  return $names
}

proc buffer_driver {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      puts "eco: clock net of $name left to the tree's own buffers"
      return
    }
    set xy [$iterm getAvgXY]
    set net [get_nets -of_objects $pin]
  } else {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
      error "no pin or port named $name"
    }
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set xy [list 1 [$box xCenter] [$box yCenter]]
    set net [get_nets [[$bterm getNet] getName]]
  }
  set x [expr {double([lindex $xy 1]) / $dbu}]
  set y [expr {double([lindex $xy 2]) / $dbu}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list $x $y] \
    -buffer_name limit_buffer -net_name limit_net
}

proc repair_limit_nets {} {
  set drivers [limit_report_pins -max_capacitance]
  set memory_limit [expr {0.9 * 0.064}]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A_DOUT*"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    utl::redirectStringBegin
    report_net -digits 4 [get_full_name $net]
    set text [utl::redirectStringEnd]
    if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance]} {
      error "no capacitance read for net [get_full_name $net]"
    }
    if {$capacitance > $memory_limit} {
      lappend drivers [get_full_name $pin]
    }
  }
  set drivers [lsort -unique $drivers]
  foreach name $drivers {
    buffer_driver $name
  }

  set nets {}
  foreach name [limit_report_pins -max_slew] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no pin named $name in the slew report"
    }
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  set nets [lsort -unique $nets]
  puts "eco: [llength $drivers] drivers buffered for capacitance, [llength $nets] nets over the slew limit"
  foreach name $nets {
    rsz::repair_net_cmd [get_nets $name] 0 20 30
  }
}

# hold margin
# An input timed from a register's clock pin (-reference_pin) gets that pin's arrival at
# the fast corner 25 ps later in this session, with both corners loaded, than in
# sign-off, which loads one: snap_data[181] read +0.013 ns here and -0.012 ns there
# (run r58, margin 0.03 ns).
set hold_margin 0.06

# delay cells with hold to spare on failing setup paths
# Hold repair at global route sizes its delay cells by the estimate, and on the routed
# database they can give far more delay than hold needs: on run r63's route two
# sg13g2_dlygate4sd3_1 in front of an SRAM's address pin gave 2.2 ns at the slow corner
# and left 0.70 ns of hold slack at the fast corner, and the path missed setup by 0.90 ns
# after the stage. A delay cell on a path within the guard of a setup miss steps to the
# next faster cell of the ladder while its output keeps the hold margin at both corners
# and its setup slack improves. The masters change in place, so no net changes.
# The guard covers the change between this round's timing and the extraction after it:
# on run r63's route the address path above met setup here and missed by 0.419 ns after
# the stage, with 1.47 ns of hold slack at the fast corner (run r67).
set trim_guard 0.5
proc trim_delay_cells {margin} {
  set ladder {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_4}
  set steps 0
  set cells 0
  foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_dlygate*"] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set step [lsearch $ladder [get_property $cell ref_name]]
    if {$step < 0} {
      error "delay cell [get_full_name $cell] is not on the ladder"
    }
    set stepped 0
    while {$step < [llength $ladder] - 1} {
      set setup [get_property $output slack_max]
      if {$setup >= $::trim_guard} {
        break
      }
      set master [get_property $cell ref_name]
      replace_cell $cell [lindex $ladder [expr {$step + 1}]]
      if {[get_property $output slack_min] < $margin || [get_property $output slack_max] <= $setup} {
        replace_cell $cell $master
        break
      }
      incr step
      incr steps
      set stepped 1
    }
    incr cells $stepped
  }
  puts "eco: $cells delay cells made faster by $steps steps"
}

# diodes, slew, capacitance, setup and hold
# Diodes go in first, while the wires that the antenna check reads are as routed. The
# detailed-routing stage leaves its antennas, because each repair costs another routing
# pass there.
# The diodes change nets outside the resizer, which then stops on their stale estimates
# (EST-0104), so both parasitics are read again after them.
eco_round {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  estimate_parasitics -placement
  read_corner_parasitics build/flow/routed
  set_dont_use sg13g2_buf_1
  repair_design
  repair_limit_nets
  trim_delay_cells $hold_margin
  # Removing a buffer merges two nets, whose global routes the incremental router of a
  # routed database does not hold: it stopped with GRT-0703 (run r61).
  # Rebuffering here strung 59 sg13g2_buf_2 in series on one beamformer path, which the
  # resizer timed at its estimate of co-located cells; legalized and routed, the chain
  # took 7.9 ns and the stage ended at -2.713 ns (run r71). Setup is repaired by sizing,
  # pin swaps and cloning only.
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200 -skip_buffer_removal -skip_buffering
  unset_dont_use sg13g2_buf_1
  repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
  trim_delay_cells $hold_margin
  repair_limit_nets
}

# antennas left by the new wires
# Each round inserts diodes only on the nets that still break a rule and routes them
# again; after one such round two nets were left (run r58), so up to three are run.
set rounds 3
if {[info exists ::env(ECO_ANTENNA_ROUNDS)]} {
  set rounds $::env(ECO_ANTENNA_ROUNDS)
}
for {set round 1} {$round <= $rounds && [check_antennas] > 0} {incr round} {
  eco_round {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  }
}

# nets at the router's last markers
# The router's last iterations leave a few markers where it keeps the same wires: a
# signal net through a supply strap's via on Metal4, two nets of u_capture on Metal2,
# a net against an SRAM's obstruction (run r66). Each signal net named at a marker has
# its wires taken up and is routed afresh, at most twice.
proc marker_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set names {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*srcs:} $line]} {
      continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
  set names [marker_nets build/flow/eco_drc.rpt]
  if {[llength $names] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the marker report names net $name, which the database does not hold"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [llength $names] nets at router markers routed afresh: $names"
  global_route -end_incremental -allow_congestion
  detailed_route \
    -output_drc build/flow/eco_drc.rpt \
    -droute_end_iter $::end_iteration \
    -verbose 1
}
check_antennas -report_file build/flow/eco_antennas.rpt

write_db build/flow/eco.odb

# timing after the change
write_corner_parasitics build/flow/eco
read_corner_parasitics build/flow/eco
set report build/flow/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
puts [exec grep "^worst slack\\|^tns" $report]
