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
# Timing repair leaves strings of buffers in series, each driving only the next one: 20
# sg13g2_buf_1 on one Booth select of lane 0's multiplier gave 2.6 ns of pure delay (run
# r28). Every repair buffer whose only load is another buffer is taken out, and the
# design is repaired again by sizing alone, with the cells in their legal places.
set series_buffers [series_repair_buffers]
puts "repair buffers in series after the first repair: [llength $series_buffers]"
if {[llength $series_buffers] > 0} {
  remove_buffers {*}$series_buffers
  estimate_parasitics -placement
  repair_design
  repair_timing -setup -setup_margin 0.1 -skip_buffering
  detailed_placement
}

# long wires on failing paths
# Sizing cannot mend a single-strength cell (o21ai_1 has no stronger twin in the
# library) that drives a wire of 300 um or more: the lane 1 multiplier's carry register
# saw 0.97 ns of slew and 0.57 ns of setup time behind one (run r31). On the failing
# paths, every driver below strength 4 whose net reaches a load 150 um or more away
# gets an sg13g2_buf_4 beside it for its loads beyond 75 um, and the design is sized again.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set long_wire_length [expr {150 * $dbu}]
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  utl::redirectStringBegin
  report_checks -path_delay max -corner slow -group_path_count 300 -endpoint_path_count 1 -slack_max 0.0 -fields {slew cap fanout} -digits 3
  set paths [utl::redirectStringEnd]
  set seen [dict create]
  set inserted 0
  set drivers 0
  foreach line [split $paths "\n"] {
    if {![regexp {^\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> pin_name master]} {
      continue
    }
    # a path's port line, "name (in)" or "name (out)", names no driver cell
    if {$master in {in out}} {
      continue
    }
    incr drivers
    if {[dict exists $seen $pin_name] || [regexp {^sg13g2_((buf|inv)_(4|8|16)|sdf|df|dl)} $master]} {
      continue
    }
    dict set seen $pin_name 1
    set net [get_nets -of_objects [get_pins $pin_name]]
    if {[[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [sta::sta_to_db_pin [get_pins $pin_name]]
    lassign [pin_location $driver] driver_x driver_y
    set far_loads {}
    set reach 0
    foreach pin [get_pins -of_objects $net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_location $iterm] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $long_wire_length / 2} {
        lappend far_loads $pin
      }
      set reach [expr {max($reach, $distance)}]
    }
    if {$reach < $long_wire_length || [llength $far_loads] == 0} {
      continue
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name long_wire_${round}_$inserted -net_name long_wire_net_${round}_$inserted \
      -net [get_full_name $net] -load_pins $far_loads -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
    incr inserted
  }
  if {[string match "*VIOLATED*" $paths] && $drivers == 0} {
    error "no driver read from the failing paths"
  }
  puts "long-wire buffers in round $round: $inserted"
  if {$inserted == 0} {
    break
  }
  estimate_parasitics -placement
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
