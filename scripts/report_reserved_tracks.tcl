read_db $::env(RULES_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set metal5 [$tech findLayer Metal5]

# reserved tracks
# Every fourth 0.42 um track from the die's lower edge, as wide as the narrowest Metal5 wire.
set pitch [expr {round(1.68 * $dbu)}]
set half [expr {[$metal5 getWidth] / 2}]
set tracks [expr {[$die dy] / $pitch + 1}]

set checked [dict create]
set violations 0
set offenders {}
proc check {kind owner xmin ymin xmax ymax} {
  global pitch half die violations offenders checked
  dict incr checked $kind
  set track [expr {($ymax + $half - 1 - [$die yMin]) / $pitch}]
  set y [expr {[$die yMin] + $track * $pitch}]
  if {$track < 0 || $y > [$die yMax] || $y + $half <= $ymin || $y - $half >= $ymax} {
    return
  }
  incr violations
  if {[llength $offenders] < 1000} {
    lappend offenders [format "%-13s %-40s (%.3f %.3f) (%.3f %.3f) on the track at y = %.3f" $kind $owner \
      [ord::dbu_to_microns $xmin] [ord::dbu_to_microns $ymin] [ord::dbu_to_microns $xmax] [ord::dbu_to_microns $ymax] [ord::dbu_to_microns $y]]
  }
}
proc via_boxes {via x y} {
  set boxes {}
  set bbox [$via getBBox]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::metal5} {
      lappend boxes [list [expr {$x + [$box xMin] - [$bbox xMin]}] [expr {$y + [$box yMin] - [$bbox yMin]}] \
        [expr {$x + [$box xMax] - [$bbox xMin]}] [expr {$y + [$box yMax] - [$bbox yMin]}]]
    }
  }
  return $boxes
}

# signal wires and their vias
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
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
        foreach box [via_boxes $via [$shape xMin] [$shape yMin]] {
          check "signal via" [$net getName] {*}$box
        }
      } elseif {[$shape getTechLayer] eq $metal5} {
        check "signal wire" [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# supply wires and vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach part [via_boxes $via [$box xMin] [$box yMin]] {
          check "supply via" [$net getName] {*}$part
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        check "supply wire" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# pins and fill
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        check pin [$port getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[$fill getTechLayer] eq $metal5} {
    set box [$fill getRect]
    check fill - [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# report
file mkdir $::env(RULES_OUT)
set report [open $::env(RULES_OUT)/reserved_tracks.rpt w]
puts $report "database $::env(RULES_ODB)"
puts $report "[format %.2f [ord::dbu_to_microns $pitch]] um pitch from y = [ord::dbu_to_microns [$die yMin]], [ord::dbu_to_microns [expr {2 * $half}]] um wide, $tracks tracks"
dict for {kind count} $checked {
  puts $report "Metal5 $kind shapes: $count"
}
puts $report "shapes on a reserved track: $violations"
foreach line $offenders {
  puts $report $line
}
if {[dict size $checked] == 0} {
  puts $report "no Metal5 shape found"
}
close $report
puts [exec cat $::env(RULES_OUT)/reserved_tracks.rpt]
if {[dict size $checked] == 0} {
  exit 1
}
if {$violations > 0} {
  exit 1
}
