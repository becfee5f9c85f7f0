source flow/setup.tcl
open_stage chains

# electrical repair
# The stitched chains give every scan flop a new input net. The slew margin buffers the
# long wires that single-strength cells drive: the term store's o21ai_1 selects reached
# the lanes with 1.2 to 2.0 ns of slew, which raised a register's setup time to 0.69 ns,
# and timing repair had left those nets unbuffered (run r22).
estimate_parasitics -placement
repair_design -slew_margin 40

# timing repair
# The margin of 0.1 ns stands for what the placement estimate misses against routed
# wires and the clock tree's skew.
repair_timing -setup -setup_margin 0.1

# legalization
detailed_placement

# buffer chains
# repair_timing strings rebuffer cells along side paths, and legalization spreads them
# until the path is worse than before repair. Take the top level's chains out and repair
# again by sizing alone, with the cells in their legal places. Chains inside the units
# stay: taking them out too left run r06 at -3.764 ns against -2.742 ns.
set chain_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match "*rebuffer*" $name] && [string first / $name] < 0} {
    lappend chain_buffers $name
  }
}
puts "top-level rebuffer cells after the first repair: [llength $chain_buffers]"
if {[llength $chain_buffers] > 0} {
  remove_buffers {*}$chain_buffers
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0.1 -skip_buffering
  detailed_placement
}
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD -error_file build/flow/placed_VDD.rpt
check_power_grid -net VSS -error_file build/flow/placed_VSS.rpt

# timing at the slow corner, with the placed wires
check_constraints
estimate_parasitics -placement
set report build/flow/placed_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec grep "^worst slack\\|^tns" $report]
report_unit_slack build/flow/placed_units.rpt

report_design_area

write_db build/flow/placed.odb
write_def build/flow/placed.def
