set liberty_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $liberty_file
read_db $::env(RULES_ODB)
set block [ord::get_db_block]

# padded masters, made from the liberty as the flow makes them
# Clock gates, and cells with five or more signal pins.
set file [open $liberty_file]
set liberty [read $file]
close $file
set padded [lmap {match name} [regexp -all -inline {cell \((\w+)\) \{[^\{]*clock_gating_integrated_cell} $liberty] {set name}]
foreach cell [get_lib_cells sg13g2_stdcell_slow_1p08V_125C/*] {
  set signal_pins 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[get_property $pin direction] in {input output}} {
      incr signal_pins
    }
  }
  if {$signal_pins >= 5} {
    lappend padded [get_name $cell]
  }
}
set padded [lsort -unique $padded]
if {[llength $padded] == 0} {
  puts "no padded master found in $liberty_file"
  exit 1
}

# cells by row
# Fill and decap cells (class CORE SPACER) may stand in padding; macros are not in rows.
set site [expr {round(0.48 * [$block getDbUnitsPerMicron])}]
set rows [dict create]
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {![$inst isPlaced]} {
    puts "[$inst getName] is not placed"
    exit 1
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] [$master getName]]
}

# neighbours in each row
set padded_cells 0
set pairs 0
set violations 0
set offenders {}
dict for {y row} $rows {
  set row [lsort -integer -index 0 $row]
  foreach cell $row {
    if {[lindex $cell 3] in $padded} {
      incr padded_cells
    }
  }
  for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] left_min left_max left_name left_master
    lassign [lindex $row $index] right_min right_max right_name right_master
    set needed 0
    if {$left_master in $padded || $right_master in $padded} {
      set needed $site
      incr pairs
    }
    set space [expr {$right_min - $left_max}]
    if {$space < $needed} {
      incr violations
      if {[llength $offenders] < 20} {
        lappend offenders [format "%s (%s) and %s (%s) are %.2f um apart at y = %.2f, %.2f um needed" \
          $left_name $left_master $right_name $right_master [ord::dbu_to_microns $space] [ord::dbu_to_microns $y] [ord::dbu_to_microns $needed]]
      }
    }
  }
}

# report
file mkdir $::env(RULES_OUT)
set report [open $::env(RULES_OUT)/padding.rpt w]
puts $report "database $::env(RULES_ODB)"
puts $report "padded masters: [llength $padded] ([join $padded { }])"
puts $report "padded cells: $padded_cells, neighbour pairs held to one site: $pairs, fill cells: $fill"
puts $report "cells in another cell's padding: $violations"
foreach line $offenders {
  puts $report $line
}
if {$padded_cells == 0} {
  puts $report "no padded cell placed"
}
close $report
puts [exec cat $::env(RULES_OUT)/padding.rpt]
if {$padded_cells == 0} {
  exit 1
}
if {$violations > 0} {
  exit 1
}
