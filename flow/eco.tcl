source flow/setup.tcl
# The stage runs three times. Its first pass starts from the routed database with the
# parasitics of a separate extraction; each later pass starts from the database of the
# pass before with the parasitics that that pass extracted after writing it. Each pass
# reroutes the nets that it changed, and the reroute moves their loads: on run r75's route
# one memory output went from 50.8 to 62.0 fF and six pins from under to over the slew
# limit after the single pass of the time, which could not see them. On run r85's route
# the second pass took setup from -0.638 to -0.048 ns (3 endpoints), which it
# could not see either, so a third pass repairs from the second's extraction. ECO_INPUT and
# ECO_OUTPUT name the databases (routed and eco, eco and eco2, eco2 and eco3).
set input routed
set output eco
if {[info exists ::env(ECO_INPUT)]} {
  set input $::env(ECO_INPUT)
}
if {[info exists ::env(ECO_OUTPUT)]} {
  set output $::env(ECO_OUTPUT)
}
set input_markers [dict get {routed build/flow/route_drc.rpt eco build/flow/eco_drc.rpt eco2 build/flow/eco2_drc.rpt} $input]
set ::drc_report build/flow/${output}_drc.rpt

# the constraints as after the tree, without the memories' ideal early latency
set ::clock_tree_built 1
open_stage $input
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The repair below only pays on a route that the router nearly finished. While detailed
# routing leaves more markers than ECO_MAX_MARKERS, the stage hands on the routed database
# unchanged, because the incremental route would first have to work through them all.
set file [open $input_markers]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set max_markers 1000
if {[info exists ::env(ECO_MAX_MARKERS)]} {
  set max_markers $::env(ECO_MAX_MARKERS)
}
if {$markers > $max_markers} {
  puts "eco: skipped, detailed routing left $markers markers (limit $max_markers)"
  file copy -force $input_markers $::drc_report
  write_db build/flow/$output.odb
  exit
}

# parasitics of the routed wires: for the first pass extracted in a session of their own,
# for each later pass written by the pass before after its database
# The placement estimate goes first, so that the resizer estimates each net that it
# changes; with the extracted parasitics alone it times a changed net without its wire
# (EST-0027), and took out buffers that long nets needed.
estimate_parasitics -placement
read_corner_parasitics build/flow/$input
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# slew limit with a margin
# The reroute of a pass moves the slew of the nets that it touches, and a pass cannot see
# what its own reroute does, so every pass repairs to 90% of the cells' 2.507 ns
# (sg13g2 slow corner): on run r75's route six pins moved from under the limit to 2.654 ns.
# This limit is set in this stage only, so the constraints and views keep the kit's.
set_max_transition [expr {0.9 * 2.5074}] [current_design]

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
    -output_drc $::drc_report \
    -droute_end_iter $::end_iteration \
    -verbose 1
  keep_best_round
}

# the round to hand on
# Each round ends with a route. A round whose route leaves no more router markers than the
# pass's input, and no more than the best round before it, is written as the pass's best
# state; a later round of equal markers replaces an earlier one, since it holds more
# repairs. If the pass ends with more markers than its input, it hands on that best state,
# not the input: on run r80's route the repair round kept the input's 20 markers and took
# setup from -0.524 to -0.381 ns (trial r81), and the later rounds raised the markers to
# 40, so that the pass handed on its input and lost the repair.
set ::best_markers -1
set ::best_round 0
set ::eco_round_count 0
proc marker_count {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}
proc keep_best_round {} {
  incr ::eco_round_count
  set count [marker_count $::drc_report]
  puts "eco: round $::eco_round_count left $count router markers"
  if {$count <= $::markers && ($::best_markers < 0 || $count <= $::best_markers)} {
    write_db build/flow/${::output}_best.odb
    file copy -force $::drc_report build/flow/${::output}_best_drc.rpt
    set ::best_markers $count
    set ::best_round $::eco_round_count
  }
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

proc buffer_driver {name {cell sg13g2_buf_4}} {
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
  insert_buffer -buffer_cell $cell -net $net -location [list $x $y] \
    -buffer_name limit_buffer -net_name limit_net
}

proc net_capacitance {net} {
  utl::redirectStringBegin
  report_net -digits 4 [get_full_name $net]
  set text [utl::redirectStringEnd]
  if {![regexp {Total capacitance: [0-9.]+-([0-9.]+)} $text -> capacitance]} {
    error "no capacitance read for net [get_full_name $net]"
  }
  return $capacitance
}

# weak drivers of long wires on paths near a setup miss
# On run r75's final database the worst paths ran through single gates that drive long
# wires: an sg13g2_nor2_2 of lane 0 into 175 fF (650 um, 1.13 ns of slew and 0.91 ns,
# then 0.88 ns in the gate that it drives) and an sg13g2_a21oi_2 of the beamformer into
# 224 fF (780 um, 1.33 ns). Setup repair below only sizes, and neither gate comes in a
# stronger size, so each gate or register output on a path within the guard of a setup
# miss whose slew is over 0.5 ns into more than 40 fF gets a buffer beside it that takes
# over its wire: sg13g2_buf_8 from 120 fF, sg13g2_buf_4 below. Buffers and inverters
# are left to sizing. With a floor of 60 fF, the second pass on run r75's route left the
# worst path behind an sg13g2_a221oi_1 and an sg13g2_a22oi_1 of the beamformer, each into
# 53 fF with 0.65 to 1.09 ns of slew and 0.92 to 0.94 ns of delay (-0.132 ns).
set long_wire_guard 0.25
proc buffer_long_wires {guard} {
  set drivers [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $guard] {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set name [get_full_name $pin]
      if {[dict exists $drivers $name]} {
        continue
      }
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master] || [string match "RM_IHPSG13_*" $master]} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "no slew read at $name"
      }
      if {$slew <= 0.5} {
        continue
      }
      set capacitance [net_capacitance [get_nets -of_objects $pin]]
      if {$capacitance > 0.04} {
        dict set drivers $name $capacitance
      }
    }
  }
  dict for {name capacitance} $drivers {
    puts [format "eco: long wire at %s, %.1f fF" $name [expr {$capacitance * 1000}]]
    buffer_driver $name [expr {$capacitance > 0.12 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
  }
  puts "eco: [dict size $drivers] drivers of long wires buffered"
}

proc repair_limit_nets {} {
  set drivers [limit_report_pins -max_capacitance]
  set memory_limit [expr {0.9 * 0.064}]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ A_DOUT*"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    if {[net_capacitance $net] > $memory_limit} {
      lappend drivers [get_full_name $pin]
    }
  }
  set drivers [lsort -unique $drivers]
  foreach name $drivers {
    buffer_driver $name
  }

  set nets [slew_nets]
  puts "eco: [llength $drivers] drivers buffered for capacitance, [llength $nets] nets over the slew limit"
  foreach name $nets {
    rsz::repair_net_cmd [get_nets $name] 0 20 30
  }

  # The resizer repairs a net by its estimate of the wire, so it leaves one whose route is
  # far longer than its estimate: in the second pass on run r75's route five nets stayed
  # over the limit, among them an sg13g2_o21ai_1 of u_capture into 178 fF of wire to two
  # loads 110 um away. The driver of each net left gets a buffer beside it that takes over
  # its wire, unless it is a buffer of that strength already.
  foreach name [slew_nets] {
    set net [get_nets $name]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet -of_objects $net -filter "direction == input"]
    }
    if {[llength $driver] != 1} {
      error "no single driver of net $name"
    }
    set cell [expr {[net_capacitance $net] > 0.12 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    if {![$driver is_top_level_port]} {
      set master [get_property [get_cells -of_objects $driver] ref_name]
      if {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $strength >= [string range $cell 11 end]} {
        puts "eco: net $name left over the slew limit behind $master"
        continue
      }
    }
    buffer_driver [get_full_name $driver] $cell
  }
}

# nets with a pin over the slew limit
proc slew_nets {} {
  set nets {}
  foreach name [limit_report_pins -max_slew] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no pin named $name in the slew report"
    }
    lappend nets [get_full_name [get_nets -of_objects $pin]]
  }
  return [lsort -unique $nets]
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
  read_corner_parasitics build/flow/$input
  set_dont_use sg13g2_buf_1
  repair_design -cap_margin 10
  repair_limit_nets
  buffer_long_wires $long_wire_guard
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
# A diode is a load, and in the second pass on run r75's route the diodes of these rounds
# put two repair buffers over the fanout limit of 8 (10 and 9 loads), so a net over it is
# repaired after the diodes.
# Repaired to the limit itself, such a net came back full: on run r83's route the net
# from u_descriptor_store/beat[7] into the field[7] registers took one more diode in each
# later round, went over the limit again, and was buffered again behind the last buffer,
# until eight buffers stood in series (six sg13g2_buf_1) and the stage ended at -0.394 ns
# with that net still over the antenna rule. A net over the limit is therefore split to
# fanout_headroom loads fewer than the limit, so that the diodes of two more rounds fit
# on each part, and the parts get no sg13g2_buf_1.
set fanout_limit 8
set fanout_headroom 2
proc repair_fanout_nets {} {
  set names [limit_report_pins -max_fanout]
  if {[llength $names] == 0} {
    return
  }
  estimate_parasitics -placement
  read_corner_parasitics build/flow/$::input
  set_max_fanout [expr {$::fanout_limit - $::fanout_headroom}] [current_design]
  set_dont_use sg13g2_buf_1
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no pin named $name in the fanout report"
    }
    puts "eco: net of $name over the fanout limit"
    rsz::repair_net_cmd [get_nets -of_objects $pin] 0 0 0
  }
  unset_dont_use sg13g2_buf_1
  set_max_fanout $::fanout_limit [current_design]
}
for {set round 1} {$round <= $rounds && [check_antennas] > 0} {incr round} {
  eco_round {
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
    repair_fanout_nets
  }
}

# nets at the router's last markers
# The router's last iterations leave a few markers where it keeps the same wires: a
# signal net through a supply strap's via on Metal4, two nets of u_capture on Metal2,
# a net against an SRAM's obstruction (run r66). Each signal net named at a marker has
# its wires taken up and is routed afresh.
# Routed afresh, a net can come back to the same spot: in the second pass on run r75's
# route (trial r77) a repair buffer's 1.2 mm net and symbol_index[3] kept vias on Metal4
# over the supply pins at the top edge of u_capture/u_buf_b0 and left 11 markers; one
# more round left 4, and two rounds with each such marker blocked on its layer, 0.5 um
# round, left the same 4. Two rounds are run, without blockages.
proc marker_list {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set markers {}
  set sources {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend markers [list [string trim $sources] $x1 $y1 $x2 $y2 $layer]
      continue
    }
    if {[regexp {^\s*bbox} $line]} {
      error "marker line not read: $line"
    }
  }
  return $markers
}
proc marker_nets {markers} {
  set names {}
  foreach marker $markers {
    foreach source [split [lindex $marker 0]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  return [lsort -unique $names]
}
set block [ord::get_db_block]
set marker_rounds 2
if {[info exists ::env(ECO_MARKER_ROUNDS)]} {
  set marker_rounds $::env(ECO_MARKER_ROUNDS)
}
for {set round 1} {$round <= $marker_rounds} {incr round} {
  set names [marker_nets [marker_list $::drc_report]]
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
    -output_drc $::drc_report \
    -droute_end_iter $::end_iteration \
    -verbose 1
  keep_best_round
}
check_antennas -report_file build/flow/${output}_antennas.rpt

# A pass whose route ends with more router markers than its input hands on its best
# round, or its input unchanged if every round left more markers than the input, since a
# marker fails routing, DRC and LVS at sign-off: the second pass of trial r77 gained
# 0.036 ns of setup and ended with 11 markers where the first had none.
# The best round's parasitics are extracted in a session of their own, as after detailed
# routing. The copies are dated now, since a copy keeps its source's date and make then
# took the handed-on database for older than the parasitics that it was built after, and
# built the stage again inside the first check of run r80.
set left [marker_count $::drc_report]
if {$left > $markers} {
  file copy -force $::drc_report build/flow/${output}_rejected_drc.rpt
  if {$::best_round > 0} {
    puts "eco: the pass left $left router markers against $markers in its input; round $::best_round, with $::best_markers, is handed on"
    foreach {source copy} [list build/flow/${output}_best_drc.rpt $::drc_report build/flow/${output}_best.odb build/flow/$output.odb] {
      file copy -force $source $copy
      file mtime $copy [clock seconds]
    }
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set ::env(EXTRACT_STAGE) $output
    exec openroad -no_init -exit -threads $threads flow/extract.tcl > build/flow/${output}_best_spef.log 2>@1
    exec openroad -no_init -exit -threads $threads flow/eco_report.tcl > build/flow/${output}_best_report.log 2>@1
    exit
  }
  puts "eco: the pass left $left router markers against $markers in its input, which is handed on unchanged"
  set copies [list $input_markers $::drc_report build/flow/$input.odb build/flow/$output.odb]
  foreach suffix {"" _slow _fast} {
    lappend copies build/flow/$input$suffix.spef build/flow/$output$suffix.spef
  }
  foreach {source copy} $copies {
    file copy -force $source $copy
    file mtime $copy [clock seconds]
  }
  exit
}

write_db build/flow/$output.odb

# timing after the change
write_corner_parasitics build/flow/$output
read_corner_parasitics build/flow/$output
set report build/flow/${output}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
puts [exec grep "^worst slack\\|^tns" $report]
