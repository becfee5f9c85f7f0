read_db $::env(RULES_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# clock tree from the clock ports
# Buffers, inverters and clock gates carry the tree on. A net counts as above the leaves
# when every load is such a cell. A net with a register, memory or logic load is a leaf
# net, as the global router takes it, and that includes the memory branch points. The
# tree's dummy loads have no output net and count as neither.
set tree_cell {^sg13g2_(buf|inv|dlygate|clkbuf|clkinv|lgcp|slgcp)}
set above {}
set leaf_nets 0
set branch_nets 0
set queue {}
foreach port {clk clk_reg} {
  set net [[$block findBTerm $port] getNet]
  if {$net eq "NULL"} {
    puts "clock port $port has no net"
    exit 1
  }
  lappend queue $net
}
set seen [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set leaf 0
  set branch 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp $tree_cell [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] in {GATE SCE}} {
      set leaf 1
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
        set branch 1
      }
    }
  }
  if {$leaf} {
    incr leaf_nets
    incr branch_nets $branch
  } else {
    lappend above $net
  }
}

# layers of each net above the leaves
# Wires run on Metal4 and Metal5. Below Metal4 only vias and segments of at most 1 um are
# allowed, as the via stacks and stubs that reach a buffer's pin. Nothing runs above Metal5.
set lowest [[$tech findLayer Metal4] getRoutingLevel]
set highest [[$tech findLayer Metal5] getRoutingLevel]
set stub_limit [expr {round(1.0 * $dbu)}]
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set length [dict create]
set stubs 0
set violations 0
set offenders {}
proc offend {message} {
  incr ::violations
  if {[llength $::offenders] < 2000} {
    lappend ::offenders $message
  }
}
foreach net $above {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    offend "[$net getName] is not routed"
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set top [[$via getTopLayer] getRoutingLevel]
        if {$top > $highest} {
          offend "[$net getName] has a via to [[$via getTopLayer] getName] at ([ord::dbu_to_microns [$shape xMin]], [ord::dbu_to_microns [$shape yMin]])"
        }
        continue
      }
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      set run [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      dict incr length [$layer getName] $run
      if {$level >= $lowest && $level <= $highest} {
        continue
      }
      if {$level < $lowest && $run <= $stub_limit} {
        incr stubs
        continue
      }
      offend [format "%s has %.2f um on %s at (%.2f, %.2f)" [$net getName] [ord::dbu_to_microns $run] [$layer getName] \
        [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape yMin]]]
    }
  }
}

# report
file mkdir $::env(RULES_OUT)
set report [open $::env(RULES_OUT)/clock_layers.rpt w]
puts $report "database $::env(RULES_ODB)"
puts $report "clock nets above the leaves: [llength $above], leaf nets: $leaf_nets, of which $branch_nets also feed tree cells"
foreach layer [lsort [dict keys $length]] {
  puts $report [format "wire on %-9s %10.1f um" $layer [ord::dbu_to_microns [dict get $length $layer]]]
}
puts $report "pin stubs below Metal4 of at most 1 um: $stubs"
puts $report "violations: $violations"
foreach line $offenders {
  puts $report $line
}
if {[llength $above] == 0} {
  puts $report "no clock net above the leaves: the clock tree is not built"
}
close $report
puts [exec cat $::env(RULES_OUT)/clock_layers.rpt]
if {[llength $above] == 0} {
  exit 1
}
if {$violations > 0} {
  exit 1
}
