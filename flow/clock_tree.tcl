source flow/setup.tcl
open_stage placed

# reset distribution
# Fanout repair builds the reset nets from sg13g2_buf_1, which drive 0.1 to 0.25 pF
# across the bands in 0.8 to 1.4 ns a stage, and recovery failed by 0.87 ns at global
# route in run r06. Every buffer between a reset synchronizer and the RESET_B pins
# becomes an sg13g2_buf_4, ahead of the first parasitics estimate, which a master swap
# after it leaves inconsistent (EST-0104).
set block [ord::get_db_block]
set reset_buffers [dict create]
foreach inst [$block getInsts] {
  set reset_pin [$inst findITerm RESET_B]
  if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$reset_pin getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    if {[dict exists $reset_buffers $buffer]} {
      break
    }
    dict set reset_buffers $buffer 1
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
  }
}
set reset_master [[ord::get_db] findMaster sg13g2_buf_4]
set resized 0
foreach buffer [dict keys $reset_buffers] {
  if {[lsearch {sg13g2_buf_1 sg13g2_buf_2} [[$buffer getMaster] getName]] >= 0} {
    $buffer swapMaster $reset_master
    incr resized
  }
}
puts "reset distribution: [dict size $reset_buffers] buffers, $resized resized to sg13g2_buf_4"

# clock tree
# The kit's fanout limit of 8 binds the clock nets too, so leaf clusters take at most 8
# sinks. Clock nets above the leaves keep to Metal4 and Metal5 (yield rules). Wide clock
# rules on those two layers left global routing congested in the term store, where the
# router disabled them net by net in round after round, so the tree takes none.
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 \
  -distance_between_buffers 100 \
  -apply_ndr none \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# clock gates cloned by the tree builder
# The tree builder clones a clock gate with many sinks under the name clone_N_ followed by
# the gate's hierarchical name, slashes included. Extraction writes that name, and the
# timer then finds neither the instance nor its net in the SPEF, so the gate's pins and
# its clock net stayed without parasitics (run r63). The clones and their nets take names
# without slashes.
# Names that the tree stage makes up from others keep letters, digits and underscores
# only: a leaf buffer's net named after a register kept the escaped brackets of its
# name, and the timer stopped on the SPEF line that held it (STA-1670, run r70).
proc plain_name {name} {
  return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] _]
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match clone_* [$inst getName]] && [string first / [$inst getName]] >= 0} {
    puts "cloned clock gate [$inst getName] renamed"
    $inst rename [plain_name [$inst getName]]
  }
}
foreach net [$block getNets] {
  if {[string match clonenet_* [$net getName]] && [string first / [$net getName]] >= 0} {
    $net rename [plain_name [$net getName]]
  }
}

# registers hung on the tree's upper levels
# The tree builder gives a cluster of one sink no leaf buffer: the register hangs on a
# branch net among the next level's buffers, whose wire reaches them hundreds of um
# away. Such a register on a level-7 net (eight buffer loads, 450 um) saw 184 ps of clock
# slew at the typical corner against 150 ps (run r56). Each register clock pin on a net
# that also drives tree buffers gets a leaf buffer of its own beside it, as every other
# register has; legalization below moves it into a free site.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set hung {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      # the tree's dummy loads, which balance a leaf net's capacitance, drive no net
      if {[[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
        incr buffers
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  if {$buffers > 0} {
    lappend hung {*}$sinks
  }
}
foreach iterm $hung {
  set inst [$iterm getInst]
  set name leafbuf_[plain_name [$inst getName]]
  set leaf [odb::dbInst_create $block $leaf_master $name]
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  set net [$iterm getNet]
  $iterm disconnect
  [$leaf findITerm A] connect $net
  [$leaf findITerm X] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation {*}[$inst getLocation]
  $leaf setPlacementStatus PLACED
  puts "[$inst getName] hung on [$net getName]: leaf buffer $name"
}
puts "registers hung on the tree's upper levels: [llength $hung]"

# sinks far from their tree buffer
# Sink clustering leaves a few sinks on a leaf net far from its buffer: four clk_reg
# synchronizer flops 590 to 880 um from theirs, and two accumulator row gates 780 um from
# theirs, with 260 to 310 ps of clock slew at the typical corner by the placement
# estimate (commit 5794b77 on run r63's placement), where sinks within 400 um read at most
# 110 ps. Each sink over 400 um from its net's driver gets a repeater beside it, shared by
# such sinks of the same net within 60 um of it, up to eight.
set far_limit [expr {400 * [$block getDbUnitsPerMicron]}]
set near_limit [expr {60 * [$block getDbUnitsPerMicron]}]
set far {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  lassign [$driver getAvgXY] found dx dy
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    if {$distance > $far_limit} {
      lappend far [list $net $iterm $x $y [expr {$distance / [$block getDbUnitsPerMicron]}]]
    }
  }
}
set repeaters {}
foreach sink $far {
  lassign $sink net iterm x y distance
  set repeater ""
  foreach candidate $repeaters {
    lassign $candidate candidate_net inst rx ry
    if {$candidate_net eq $net && abs($x - $rx) + abs($y - $ry) <= $near_limit
        && [llength [[[$inst findITerm X] getNet] getITerms]] <= 8} {
      set repeater $inst
      break
    }
  }
  if {$repeater eq ""} {
    set name farbuf_[llength $repeaters]_[plain_name [$net getName]]
    set repeater [odb::dbInst_create $block $leaf_master $name]
    set repeater_net [odb::dbNet_create $block ${name}_net]
    $repeater_net setSigType CLOCK
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $repeater_net
    $repeater setLocation {*}[[$iterm getInst] getLocation]
    $repeater setPlacementStatus PLACED
    lappend repeaters [list $net $repeater $x $y]
  }
  $iterm disconnect
  $iterm connect [[$repeater findITerm X] getNet]
  puts "[[$iterm getInst] getName] [format %.0f $distance] um from the driver of [$net getName]: repeater [$repeater getName]"
}
puts "sinks over 400 um from their tree buffer: [llength $far], [llength $repeaters] repeaters"
estimate_parasitics -placement

# memory clock branches
# Each SRAM clock pin gets a branch of its own: an sg13g2_buf_16 beside the tree buffer
# nearest to it whose output arrives 1.3 to 1.6 ns before the registers' mean arrival, on
# the ungated part of the tree of clk. The buffer's delay leaves a lead of about 1.1 to 1.4 ns,
# which covers the SRAMs' input hold at the slow corner (specification, Memories). Hung
# straight on the tree buffer, the SRAM pin's wire of up to 865 um slowed the registers
# on that buffer to 341 ps of clock slew (run r22). A tree buffer that already drives
# eight pins takes no further branch, because eight SRAM branches and two loads of its
# own on one buffer broke the kit's fanout limit (run r56).
# A second sg13g2_buf_16 beside the SRAM's pin drives the pin itself. Without it the
# branch's wire of up to 1,100 um gave the pin 0.6 ns of clock slew at the fast corner by
# the placement estimate, which raised the SRAM's input hold time, and hold repair put
# delay cells on address nets that later missed setup by 0.42 ns (runs r63, r67, r70).
set block [ord::get_db_block]
set register_arrivals [lmap pin [all_registers -clock clk -edge_triggered -clock_pins] {get_property $pin arrival_max_rise}]
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals] - 1.3}]

proc ungated {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm A] eq "NULL" || [[$inst getMaster] findMTerm X] eq "NULL"} {
      return 0
    }
  }
}

set branches {}
set tree_arrivals [dict create]
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
  if {![ungated $inst]} {
    continue
  }
  dict set tree_arrivals $inst $arrival
  if {$arrival <= $target && $arrival > $target - 0.3} {
    lappend branches $inst
  }
}
puts "memory clock target [format %.3f $target] ns, [llength $branches] branch buffers"

set old_nets {}
set memory_branch [dict create]
foreach memory [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set clock_pin [[sta::sta_to_db_inst $memory] findITerm A_CLK]
  lassign [$clock_pin getAvgXY] found x y
  set best ""
  foreach inst $branches {
    if {[llength [[[$inst findITerm X] getNet] getITerms]] > 8} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set branch [lindex $best 1]
  set name memory_clock_[plain_name [get_full_name $memory]]
  set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set branch_net [odb::dbNet_create $block ${name}_net]
  $branch_net setSigType CLOCK
  [$repeater findITerm A] connect [[$branch findITerm X] getNet]
  [$repeater findITerm X] connect $branch_net
  $repeater setLocation {*}[$branch getLocation]
  $repeater setPlacementStatus PLACED
  set pin_repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_pin]
  set pin_net [odb::dbNet_create $block ${name}_pin_net]
  $pin_net setSigType CLOCK
  [$pin_repeater findITerm A] connect $branch_net
  [$pin_repeater findITerm X] connect $pin_net
  $pin_repeater setLocation [expr {$x - [[$pin_repeater getMaster] getWidth] / 2}] [expr {$y - [[$pin_repeater getMaster] getHeight]}]
  $pin_repeater setPlacementStatus PLACED
  lappend old_nets [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $pin_net
  dict set memory_branch [get_full_name $memory] [list $repeater $branch]
  puts "[get_full_name $memory] clocked from [[lindex $best 1] getName], [format %.0f [expr {[lindex $best 0] / 1000.0}]] um away"
}

# The branch's wire to a far SRAM pin takes part of the lead: after the ECO stage of run
# r63 the SRAM on the branch whose pin lay 1,229 um from its tree buffer led by 0.896 ns
# at the slow corner, against 0.90 ns. The lead of each SRAM is read here with its wire,
# and an SRAM that leads by less than 1.15 ns moves to the nearest tree buffer that
# arrives earlier by the shortfall (within 0.3 ns more), up to three times.
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
estimate_parasitics -placement
foreach memory [dict keys $memory_branch] {
  lassign [dict get $memory_branch $memory] repeater branch
  for {set move 0} {1} {incr move} {
    set lead [expr {$register_mean - [get_property [get_pins $memory/A_CLK] arrival_max_rise]}]
    if {$lead >= 1.15 || $move == 3} {
      break
    }
    set latest [expr {[dict get $tree_arrivals $branch] - (1.15 - $lead)}]
    lassign [[[sta::sta_to_db_inst [get_cells $memory]] findITerm A_CLK] getAvgXY] found x y
    set best ""
    dict for {inst arrival} $tree_arrivals {
      if {$arrival > $latest || $arrival <= $latest - 0.3 || [llength [[[$inst findITerm X] getNet] getITerms]] > 8} {
        continue
      }
      lassign [$inst getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $inst]
      }
    }
    if {$best eq ""} {
      break
    }
    set branch [lindex $best 1]
    [$repeater findITerm A] disconnect
    [$repeater findITerm A] connect [[$branch findITerm X] getNet]
    $repeater setLocation {*}[$branch getLocation]
    estimate_parasitics -placement
    puts "$memory led by [format %.3f $lead] ns: moved to [$branch getName], [format %.0f [expr {[lindex $best 0] / 1000.0}]] um away"
  }
  puts "$memory leads the registers' mean by [format %.3f $lead] ns"
}

# tree buffers that drove only SRAMs have no load left
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# constraints with the tree built
# The memories' ideal early latency gives way to the tree's own, and the port budgets
# count from the registers' mean arrival.
unset_clock_latency [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# legalization of the tree's buffers
detailed_placement
estimate_parasitics -placement
report_clock_arrivals build/flow/cts_arrivals.rpt

# single-load repair buffers
# Placement's repair leaves series chains of rebuffer cells, each driving one load, on
# the lanes' paths (11 sg13g2_buf_1 and 2.0 ns on the worst path of run r10). They are
# taken out here, and the repair below buffers again where a wire needs it.
set single_load {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "*rebuffer*" $name]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    lappend single_load [string map {\\ {}} $name]
  }
}
puts "single-load rebuffer cells: [llength $single_load]"
if {[llength $single_load] > 0} {
  remove_buffers {*}$single_load
  estimate_parasitics -placement
}

# timing repair at both corners
repair_design
# Setup repair is bounded here: the RTL's long stages are the cause of most misses, and
# hold repair must not wait on them.
# Left free, rebuffering strung up to ten sg13g2_buf_1 in series on the lanes' worst
# paths, 1.1 ns of the 1.56 ns missed after the tree (run r39), so the weakest buffer is
# kept out of setup repair. Hold repair may use it.
# With sg13g2_buf_1 barred, the repair strung sg13g2_buf_2 instead: eight in series, 0.9 ns,
# on the beamformer's worst path into operand_ab, with 1.24 ns of hold slack at the fast
# corner (run r71). Such chains are taken out again and the paths repaired by sizing.
set_dont_use sg13g2_buf_1
repair_timing -setup -setup_margin 0.05 -repair_tns 10 -max_passes 200
set series_buffers [series_repair_buffers]
puts "repair buffers in series after the tree's repair: [llength $series_buffers]"
if {[llength $series_buffers] > 0} {
  remove_buffers {*}$series_buffers
  estimate_parasitics -placement
  repair_timing -setup -setup_margin 0.05 -repair_tns 10 -max_passes 200 -skip_buffering
}
unset_dont_use sg13g2_buf_1
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# timing with the tree, placement wires
check_constraints
estimate_parasitics -placement
set report build/flow/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec grep "^worst slack\\|^tns" $report]
report_unit_slack build/flow/cts_units.rpt
report_clock_arrivals build/flow/cts_arrivals.rpt
report_design_area

write_db build/flow/cts.odb
