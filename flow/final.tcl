source flow/setup.tcl
# the constraints as after the tree, without the memories' ideal early latency
set ::clock_tree_built 1
open_stage eco3
set_propagated_clock [all_clocks]

# filler
# Fill cells only: decap cells would need routing space around them.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# A net that shares its name with an instance is one object to a Verilog reader, so
# such nets get a suffix before the netlist is written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# hand-off views of the layout; the GDS is streamed from the DEF
write_db build/flow/final.odb
write_def build/flow/final.def
write_verilog build/flow/final.v
write_verilog -include_pwr_gnd build/flow/final_pg.v

# timing with extracted parasitics
write_corner_parasitics build/flow/final
read_corner_parasitics build/flow/final
set report build/flow/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
puts [exec grep "^worst slack\\|^tns" $report]
report_unit_slack build/flow/final_units.rpt
report_design_area
