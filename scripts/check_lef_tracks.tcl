lassign $argv lef_file tech_file
if {$lef_file eq "" || $tech_file eq ""} {
  puts "usage: tclsh scripts/check_lef_tracks.tcl ABSTRACT_LEF TECH_LEF"
  exit 1
}
set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}
proc read_lines {name} {
  if {![file readable $name]} {
    puts "FAIL cannot read $name"
    exit 1
  }
  set file [open $name]
  set text [read $file]
  close $file
  return [split $text "\n"]
}

# metal5 rules from the kit
set layer ""
set in_table 0
set columns {}
set rows {}
foreach line [read_lines $tech_file] {
  set words [regexp -all -inline {\S+} $line]
  if {[lindex $words 0] eq "LAYER" && [llength $words] == 2} {
    set layer [lindex $words 1]
    continue
  }
  if {$layer ne "Metal5"} {
    continue
  }
  switch -- [lindex $words 0] {
    END {
      if {[lindex $words 1] eq "Metal5"} {
        set layer ""
      }
    }
    PITCH {
      set pitch [lindex $words 1]
    }
    WIDTH {
      if {$in_table} {
        lappend rows [lrange $words 1 end]
      } else {
        set wire_width [lindex $words 1]
      }
    }
    SPACINGTABLE {
      set in_table 1
    }
    PARALLELRUNLENGTH {
      set columns [lrange $words 1 end]
    }
  }
  if {$in_table && [lsearch $words ";"] >= 0} {
    set in_table 0
  }
}
foreach name {pitch wire_width} {
  if {![info exists $name]} {
    puts "FAIL no Metal5 [string map {_ { }} $name] in $tech_file"
    exit 1
  }
}
if {[llength $columns] == 0 || [llength $rows] == 0} {
  puts "FAIL no Metal5 spacing table in $tech_file"
  exit 1
}
set rows [lmap row $rows {string map {";" ""} $row}]

proc nm {value} {
  return [expr {round($value * 1000)}]
}
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# The spacing to a track's wire follows the wider shape and the run along the track,
# taking the larger value at a table boundary.
proc spacing {width run} {
  set index 0
  set value [lindex $::rows 0 1]
  set column 0
  foreach length $::columns {
    if {[nm $length] <= $run} {
      set index $column
    }
    incr column
  }
  foreach row $::rows {
    if {[nm [lindex $row 0]] <= $width} {
      set value [lindex $row [expr {$index + 1}]]
    }
  }
  return [nm $value]
}

# abstract
set reserved_pitch [expr {4 * [nm $pitch]}]
set half [expr {[nm $wire_width] / 2}]
set origin_y 0
set shapes 0
set obstructions 0
set section ""
set owner ""
set geometry_layer ""
set number 0
foreach line [read_lines $lef_file] {
  incr number
  set words [regexp -all -inline {[^\s;]+} $line]
  if {[llength $words] == 0 || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  switch -- [lindex $words 0] {
    VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - FOREIGN - CLASS - SYMMETRY - SITE -
    DIRECTION - USE - SHAPE - PORT {
    }
    DATABASE {
      if {[lindex $words 2] != 1000} {
        fail "line $number: database unit [lindex $words 2], not 1000"
      }
    }
    MACRO {
      set macro [lindex $words 1]
    }
    ORIGIN {
      set origin_y [nm [lindex $words 2]]
    }
    SIZE {
      set height [nm [lindex $words 3]]
    }
    PIN {
      set section pin
      set owner "pin [lindex $words 1]"
    }
    OBS {
      set section obs
      set owner OBS
    }
    END {
      if {[llength $words] == 1} {
        set geometry_layer ""
      } elseif {$section eq "pin" && [lindex $words 1] eq [lindex $owner 1]} {
        set section ""
      }
    }
    LAYER {
      set geometry_layer [lindex $words 1]
      if {$geometry_layer in {TopMetal2 TopVia2}} {
        fail "line $number: $owner has a shape on $geometry_layer"
      }
    }
    RECT {
      if {$geometry_layer eq "" || [llength $words] != 5} {
        fail "line $number not understood: [string trim $line]"
        continue
      }
      if {$geometry_layer ne "Metal5"} {
        continue
      }
      lassign [lmap value [lrange $words 1 4] {nm $value}] x0 y0 x1 y1
      incr shapes
      if {$section eq "obs"} {
        incr obstructions
      }
      set width [expr {max(min($x1 - $x0, $y1 - $y0), 2 * $half)}]
      set clearance [spacing $width [expr {$x1 - $x0}]]
      set lower_edge [expr {-$origin_y}]
      set first [expr {int(floor(($y0 - $lower_edge - $half - $clearance) / double($reserved_pitch)))}]
      for {set track [expr {max($first, 0)}]} {$track * $reserved_pitch <= $height} {incr track} {
        set y [expr {$lower_edge + $track * $reserved_pitch}]
        if {$y - $half - $clearance >= $y1} {
          break
        }
        if {$y + $half + $clearance <= $y0} {
          continue
        }
        set where "Metal5 $owner ([um $x0] [um $y0]) ([um $x1] [um $y1])"
        if {$y0 < $y + $half && $y1 > $y - $half} {
          fail "$where covers the reserved track at y = [um $y]"
        } else {
          set gap [expr {min(abs($y0 - $y - $half), abs($y - $half - $y1))}]
          fail "$where is [um $gap] um from the wire on the reserved track at y = [um $y], [um $clearance] um needed"
        }
      }
    }
    default {
      fail "line $number not understood: [string trim $line]"
    }
  }
}

# result
if {![info exists macro] || ![info exists height]} {
  fail "no macro with a size in $lef_file"
} elseif {$obstructions == 0} {
  fail "$macro has no Metal5 obstruction, although the block wires on Metal5"
}
if {$failures > 0} {
  puts "$failures failures in $lef_file"
  exit 1
}
puts "PASS $shapes Metal5 shapes of $macro clear of [expr {$height / $reserved_pitch + 1}] reserved tracks ([um $reserved_pitch] um pitch, [um [expr {2 * $half}]] um wire), nothing on TopMetal2"
