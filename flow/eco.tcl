source flow/setup.tcl
# the constraints as after the tree, without the memories' ideal early latency
set ::clock_tree_built 1
open_stage routed
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The repair below only pays on a route that the router finished. While detailed routing
# leaves more markers than ECO_MAX_MARKERS, the stage hands on the routed database
# unchanged, because every incremental route would first work through those markers
# again. The limit is -1 by default, so that the stage always hands the database on,
# because the incremental route after repair counted 1.17 million markers in its first
# iteration (run r51) and has not yet been made to work.
set file [open build/flow/route_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
set max_markers -1
if {[info exists ::env(ECO_MAX_MARKERS)]} {
  set max_markers $::env(ECO_MAX_MARKERS)
}
if {$markers > $max_markers} {
  puts "eco: skipped, detailed routing left $markers markers (limit $max_markers)"
  write_db build/flow/eco.odb
  exit
}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/eco_before.spef
read_spef build/flow/eco_before.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# repair on extracted parasitics
# Only new and resized cells may move, so unchanged cells are locked around legalization.
global_route -start_incremental
set_dont_use sg13g2_buf_1
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 200
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin 0.03 -allow_setup_violations
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# wires of every net on a new, resized or moved cell are routed again
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
# The router stopped with DRT-1010 (non-orthogonal wire) on 63 wires that it had written
# itself, all of them to ports, SRAM pins and tie cells, and then on an SRAM's clock net
# (run r51), so the wires of every such net, clock nets included, are routed again too.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set edge [expr {[llength [$net getBTerms]] > 0}]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [string match sg13g2_tie* [$master getName]]} {
      set edge 1
      break
    }
  }
  if {$edge} {
    dict set touched $net 1
  }
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion
global_connect

# incremental detailed routing
# The first iteration left 9,293 markers after the wires of 3,422 nets at ports, SRAM
# pins and tie cells were taken up (run r51), so the stage routes as long as the
# detailed-routing stage does.
set end_iteration 9
if {[info exists ::env(DROUTE_END_ITER)]} {
  set end_iteration $::env(DROUTE_END_ITER)
}
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5
detailed_route \
  -output_drc build/flow/eco_drc.rpt \
  -droute_end_iter $end_iteration \
  -verbose 1
check_antennas -report_file build/flow/eco_antennas.rpt

# timing after the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/flow/eco.spef
read_spef build/flow/eco.spef
set report build/flow/eco_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
puts [exec grep "^worst slack\\|^tns" $report]

write_db build/flow/eco.odb
