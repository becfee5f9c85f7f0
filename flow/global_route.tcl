source flow/setup.tcl
# the constraints as after the tree, without the memories' ideal early latency
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# routing resources
# Metal2 is the cells' pin layer and fills first; its adjustment keeps room for pin
# access, which shortens detailed routing. Metal3 is held back less, because only Metal5
# runs across the SRAM rows, a quarter of it reserved, so the bands' horizontal wiring
# falls to Metal3. The reserved Metal5 tracks
# are obstructions already, so Metal5 carries no extra adjustment.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal Metal2-TopMetal1 -clock Metal4-Metal5

# leaf clock nets
# The yield rule holds the clock nets above the leaf buffers to Metal4 and Metal5. A
# leaf net, whose loads are registers and memories only, routes as a signal, so that
# its pin access on the lower layers does not crowd Metal4 and Metal5 in the dense
# register banks.
set leaf_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ((![$master isSequential] && ![$master isBlock]) || [string match *lgcp* [$master getName]])} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    $net setSigType SIGNAL
    $net setNonDefaultRule NULL
    incr leaf_nets
  }
}
puts "$leaf_nets leaf clock nets route as signals"

# The clock ports' nets reach the root buffers and are above the leaves too, but the
# database types them as signals, so the router took them up to TopMetal1 (run r09).
foreach port {clk clk_reg} {
  [[[ord::get_db_block] findBTerm $port] getNet] setSigType CLOCK
}

global_route \
  -congestion_iterations 10 \
  -congestion_report_file build/flow/congestion.rpt \
  -critical_nets_percentage 10 \
  -allow_congestion \
  -verbose

# repair with global-route parasitics
# The placement estimate misses wires that the route takes round the SRAM rows: in run
# r49 an o21ai_1 drove 0.325 pF with 4.8 ns of slew and cost 3.6 ns on the worst path,
# which went from -0.808 ns after the tree to -2.898 ns here. Repair on the route's
# parasitics brought it to -0.542 ns, hold to +0.050 ns, in 14 minutes (run r52). The
# resizer routes each net that it changes again by itself; legalization afterwards is
# routed incrementally, and only new and resized cells move in it.
estimate_parasitics -global_routing
proc report_slack {label} {
  puts $label
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}
proc legalize_new_cells {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file build/flow/congestion.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
report_slack "before repair"
set before [cell_masters]
repair_design
legalize_new_cells $before
estimate_parasitics -global_routing
report_slack "after electrical repair"

set before [cell_masters]
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin 0.0 -repair_tns 10 -max_passes 200
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
legalize_new_cells $before
estimate_parasitics -global_routing
report_slack "after timing repair"

# antennas
# Diodes are left to the detailed-routing stage. With overflow left, the incremental
# reroute after 436 diodes here had run 26 minutes, five times the global route, without
# ending (run r10); ANTENNA_ROUNDS set above 0 brings the repair back.
estimate_parasitics -global_routing
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_placement
}
check_placement -verbose
global_connect

# timing with global-route parasitics
check_constraints
estimate_parasitics -global_routing
set report build/flow/grt_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
puts [exec grep "^worst slack\\|^tns" $report]
report_unit_slack build/flow/grt_units.rpt

# both estimates of every net, for their correlation with the extraction (flow/rc.tcl)
estimate_parasitics -placement -spef_file build/flow/estimate_placement.spef
estimate_parasitics -global_routing -spef_file build/flow/estimate_grt.spef

write_guides build/flow/route.guide
write_db build/flow/grt.odb
