set database build/flow/placed.odb
if {[info exists ::env(COUNT_ODB)]} {
  set database $::env(COUNT_ODB)
}
set congestion build/flow/congestion.rpt
if {[info exists ::env(COUNT_REPORT)]} {
  set congestion $::env(COUNT_REPORT)
}
read_db $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

# memory rows and the spine
set rows [dict create]
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories $inst
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 5} {
  error "expected five memory rows, found [llength $row_bottoms]"
}
foreach bottom $row_bottoms number {1 2 3 4 5} {
  set pair [lsort -integer -index 0 [dict get $rows $bottom]]
  set row_bottom($number) $bottom
  set row_top($number) [lindex $pair 0 2]
}
lassign [lindex $pair 0] west_x gap_x0
lassign [lindex $pair 1] gap_x1 core_x1
set spine_x1 [dbu [lindex [[odb::dbStringProperty_find $block band_spine] getValue] 2]]
set core [$block getCoreArea]

# cuts
# North-south cuts run through a row pair, in four passages: the strip west of the rows,
# the west column, the gap and the east column. East-west cuts lie on the rows' west edge,
# one for each band and row pair.
set pairs [dict create 4-3 [list $row_bottom(3) $row_top(4)] 2-1 [list $row_bottom(1) $row_top(2)]]
set cuts {}
dict for {pair span} $pairs {
  lassign $span y0 y1
  lappend cuts [list "rows $pair, west end" ns [list $spine_x1 $y0 $west_x $y1]]
  lappend cuts [list "rows $pair, west column" ns [list $west_x $y0 $gap_x0 $y1]]
  lappend cuts [list "rows $pair, gap" ns [list $gap_x0 $y0 $gap_x1 $y1]]
  lappend cuts [list "rows $pair, east column" ns [list $gap_x1 $y0 $core_x1 $y1]]
}
set edges [dict create \
  "band T" [list $row_top(4) $row_bottom(5)] \
  "rows 4-3" [list $row_bottom(3) $row_top(4)] \
  "band M" [list $row_top(2) $row_bottom(3)] \
  "rows 2-1" [list $row_bottom(1) $row_top(2)] \
  "band S" [list [$core yMin] $row_bottom(1)]]
dict for {segment span} $edges {
  lassign $span y0 y1
  lappend cuts [list "west edge, $segment" ew [list $west_x $y0 [expr {$west_x + [dbu 1]}] $y1]]
}

# obstructions by layer
# The memories are placed R0 or MX only, so their shapes are mirrored by hand.
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
set shapes [dict create]
foreach layer $layers {
  dict set shapes $layer {}
}
proc add_shape {layer x0 y0 x1 y1} {
  if {[dict exists $::shapes $layer]} {
    dict lappend ::shapes $layer [list $x0 $y0 $x1 $y1]
  }
}
foreach inst $memories {
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  set place [$inst getBBox]
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL"} {
      continue
    }
    set x0 [expr {[$place xMin] + [$box xMin]}]
    set x1 [expr {[$place xMin] + [$box xMax]}]
    if {[$inst getOrient] eq "MX"} {
      set y0 [expr {[$place yMax] - [$box yMax]}]
      set y1 [expr {[$place yMax] - [$box yMin]}]
    } else {
      set y0 [expr {[$place yMin] + [$box yMin]}]
      set y1 [expr {[$place yMin] + [$box yMax]}]
    }
    add_shape [[$box getTechLayer] getName] $x0 $y0 $x1 $y1
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# global-routing adjustments
set file [open flow/global_route.tcl]
set adjustment [dict create]
foreach {match layer value} [regexp -all -inline {set_global_routing_layer_adjustment\s+(\S+)\s+([\d.]+)} [read $file]] {
  dict set adjustment $layer $value
}
close $file

# A track counts when no shape, widened by half a wire and a spacing, touches it inside
# the box. Tracks run in the layer's own direction only.
proc free_tracks {layer box} {
  set tech_layer [$::tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  set offset [$tech_layer getOffset]
  set bloat [expr {[$tech_layer getWidth] / 2 + [$tech_layer getSpacing]}]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set across {0 2}
    set along {1 3}
  } else {
    set across {1 3}
    set along {0 2}
  }
  set low [lindex $box [lindex $across 0]]
  set high [lindex $box [lindex $across 1]]
  set start [lindex $box [lindex $along 0]]
  set end [lindex $box [lindex $along 1]]
  set first [expr {int(ceil(double($low - $offset) / $pitch))}]
  set last [expr {int(floor(double($high - 1 - $offset) / $pitch))}]
  set blocked [dict create]
  foreach shape [dict get $::shapes $layer] {
    if {[lindex $shape [lindex $along 1]] <= $start || [lindex $shape [lindex $along 0]] >= $end} {
      continue
    }
    set from [expr {max($first, int(floor(double([lindex $shape [lindex $across 0]] - $bloat - $offset) / $pitch)) + 1)}]
    set to [expr {min($last, int(ceil(double([lindex $shape [lindex $across 1]] + $bloat - $offset) / $pitch)) - 1)}]
    for {set track $from} {$track <= $to} {incr track} {
      dict set blocked $track 1
    }
  }
  return [expr {$last - $first + 1 - [dict size $blocked]}]
}

# pins of the signal nets
# Cells stand for their pins at their centres; memory pins are taken where they are. A net
# that synthesis or repair named is grouped by its driver's hierarchy instead.
proc group_of {net} {
  set name [$net getName]
  set suffix ""
  if {[regexp {^(_\d+_|net\d+|long_wire_net.*|rebuffer\d+|split\d+)$} [lindex [split $name /] end]]} {
    set name top
    set suffix " (driver)"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match */* [[$iterm getInst] getName]]} {
        set name [[$iterm getInst] getName]
      }
    }
  }
  regsub -all {\\?\[\d+\\?\]} [string map {\\/ _} $name] {} name
  return [join [lrange [split $name /] 0 1] /]$suffix
}
proc face {y} {
  dict for {segment span} $::edges {
    lassign $span y0 y1
    if {[string match band* $segment] && $y >= $y0 - [dbu 1] && $y < $y1 + [dbu 1]} {
      return $segment
    }
  }
  return {}
}

set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set points {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
    } else {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend points $x $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $points] < 4} {
    continue
  }
  set xs [lmap {x y} $points {set x}]
  set middle [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set group {}

  # Memory pins lie on the rows' edges, so a pin within 1 um of an edge is outside the pair.
  # A crossing is charged to the passage under the middle of the net's pins.
  dict for {pair span} $pairs {
    lassign $span y0 y1
    set above 0
    set below 0
    foreach {x y} $points {
      if {$y >= $y1 - [dbu 1]} {
        set above 1
      } elseif {$y <= $y0 + [dbu 1]} {
        set below 1
      }
    }
    if {!($above && $below) || $middle < $spine_x1} {
      continue
    }
    if {$middle < $west_x} {
      set passage "west end"
    } elseif {$middle < $gap_x0} {
      set passage "west column"
    } elseif {$middle < $gap_x1} {
      set passage gap
    } else {
      set passage "east column"
    }
    if {$group eq {}} {
      set group [group_of $net]
    }
    dict lappend crossing "rows $pair, $passage" $group
  }

  # A net crossing the west edge is charged to the band from which its nearest pin east of
  # the edge is reached, because no wire can drop to a pin through a memory.
  set west 0
  set nearest {}
  foreach {x y} $points {
    if {$x < $west_x} {
      set west 1
    } elseif {$nearest eq {} || $x < [lindex $nearest 0]} {
      set nearest [list $x $y]
    }
  }
  if {$west && $nearest ne {}} {
    set segment [face [lindex $nearest 1]]
    if {$segment ne {}} {
      if {$group eq {}} {
        set group [group_of $net]
      }
      dict lappend crossing "west edge, $segment" $group
    }
  }
}

# demand against tracks
puts [format "%-24s %6s %7s %7s %7s %7s %9s %8s %6s  %s" cut nets Metal2 Metal3 Metal4 Metal5 TopMetal1 capacity ratio "top groups"]
set summary {}
foreach cut $cuts {
  lassign $cut name kind box
  set groups [expr {[dict exists $crossing $name] ? [dict get $crossing $name] : {}}]
  set counts [dict create]
  foreach group $groups {
    dict incr counts $group
  }
  set top [lrange [lsort -stride 2 -index 1 -integer -decreasing $counts] 0 5]
  set capacity 0.0
  set columns {}
  foreach layer $layers {
    set direction [[$tech findLayer $layer] getDirection]
    if {($kind eq "ns") != ($direction eq "VERTICAL")} {
      lappend columns --
      continue
    }
    set usable [expr {[free_tracks $layer $box] * (1.0 - ([dict exists $adjustment $layer] ? [dict get $adjustment $layer] : 0.0))}]
    set capacity [expr {$capacity + $usable}]
    lappend columns [format %.0f $usable]
  }
  set ratio [expr {$capacity > 0 ? [llength $groups] / $capacity : 0.0}]
  puts [format "%-24s %6d %7s %7s %7s %7s %9s %8.0f %6.2f  %s" $name [llength $groups] {*}$columns $capacity $ratio [join [lmap {group count} $top {format "%s %d" $group $count}] ", "]]
  lappend summary [list $name $kind $box [llength $groups] $capacity]
}

# overflow of the global route in the same boxes
# The report gives one overflow per tile and direction, summed over the layers. A west-edge
# cut takes the horizontal overflow from 30 um west of the edge to 120 um east of it.
set tiles {}
set file [open $congestion]
while {[gets $file line] >= 0} {
  regexp {violation type: (\w+)} $line match direction
  regexp {overflow:(\d+)} $line match overflow
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line match x0 y0 x1 y1]} {
    lappend tiles [list $direction [dbu [expr {($x0 + $x1) / 2}]] [dbu [expr {($y0 + $y1) / 2}]] $overflow]
  }
}
close $file

puts ""
puts [format "%-24s %-10s %-22s %9s %6s %9s" cut direction "box (um)" overflow nets capacity]
set total [dict create Horizontal 0 Vertical 0]
set charged [dict create Horizontal 0 Vertical 0]
foreach tile $tiles {
  dict incr total [lindex $tile 0] [lindex $tile 3]
}
foreach entry $summary {
  lassign $entry name kind box nets capacity
  lassign $box x0 y0 x1 y1
  set direction Vertical
  if {$kind eq "ew"} {
    set direction Horizontal
    set x0 [expr {$west_x - [dbu 30]}]
    set x1 [expr {$west_x + [dbu 120]}]
  }
  set sum 0
  foreach tile $tiles {
    lassign $tile tile_direction x y overflow
    if {$tile_direction eq $direction && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr sum $overflow
    }
  }
  dict incr charged $direction $sum
  set outline [join [lmap value [list $x0 $y0 $x1 $y1] {format %.0f [expr {$value / double($dbu)}]}]]
  puts [format "%-24s %-10s %-22s %9d %6d %9.0f" $name [string tolower $direction] $outline $sum $nets $capacity]
}
foreach direction {Horizontal Vertical} {
  puts [format "%-24s %-10s %-22s %9d" elsewhere [string tolower $direction] "" [expr {[dict get $total $direction] - [dict get $charged $direction]}]]
}
puts [format "%-24s %-10s %-22s %9d" "report total" "" "" [expr {[dict get $total Horizontal] + [dict get $total Vertical]}]]
