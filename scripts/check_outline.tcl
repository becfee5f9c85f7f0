read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc um {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

# outline fixed at RTL freeze
# Sizes are compared in database units, so a change of one unit fails.
set die [$block getDieArea]
set core [$block getCoreArea]
set frozen {
  die {2451.84 1644.30}
  core {2421.12 1614.06}
  offset {15.36 15.12}
}
set measured [dict create \
  die [list [$die dx] [$die dy]] \
  core [list [$core dx] [$core dy]] \
  offset [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}]]]
foreach {item sizes} $frozen {
  set wanted [lmap size $sizes {expr {round($size * $dbu)}}]
  set found [dict get $measured $item]
  puts "$item [um [lindex $found 0]], [um [lindex $found 1]] um"
  if {$found ne $wanted} {
    fail "$item is [um [lindex $found 0]], [um [lindex $found 1]] um, not [join $sizes {, }] um"
  }
}

# utilization at the outline
# Fill cells are left out, since they only close the rows.
set cell_area 0.0
set memory_area 0.0
set fill_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {[$master getType] eq "CORE_SPACER"} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
puts [format "core area %.0f um2, cells %.0f um2, SRAMs %.0f um2, fill %.0f um2" $core_area $cell_area $memory_area $fill_area]
if {$memory_area == 0.0 || $cell_area == 0.0} {
  fail "the database holds no placed cells or no SRAMs"
}
puts [format "utilization %.1f%% (cells and SRAMs over the core)" [expr {100 * ($cell_area + $memory_area) / $core_area}]]
set synthesized [odb::dbDoubleProperty_find $block synthesized_area]
if {$synthesized eq "NULL"} {
  fail "the floorplan recorded no synthesized area"
} else {
  puts [format "starting utilization %.1f%% (%.0f um2 synthesized)" [expr {100 * [$synthesized getValue] / $core_area}] [$synthesized getValue]]
}

if {$failures} {
  puts "outline check: $failures failures"
  exit 1
}
puts "outline check passed"
