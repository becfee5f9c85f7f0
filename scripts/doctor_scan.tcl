# deliberate test faults in a written netlist: chain 2 broken, two flops of chain 5 swapped
lassign $argv netlist_file probe_file doctored_file

set file [open $probe_file]
set flops [dict create]
foreach line [split [read $file] "\n"] {
  if {[regexp {^probe\((\d+), (\d+), dut\.(.*)\.Q\);$} $line -> chain position name]} {
    dict set flops $chain,$position $name
  }
}
close $file

set file [open $netlist_file]
set netlist [read $file]
close $file

# the span of a flop's scan input connection in the netlist
proc scan_input {name} {
  set start [string first " $name (" $::netlist]
  if {$start < 0} {
    error "instance $name not found"
  }
  set first [expr {[string first ".SCD(" $::netlist $start] + 5}]
  set last [expr {[string first ")" $::netlist $first] - 1}]
  return [list $first $last]
}

# chain 2 broken at position 800
lassign [scan_input [dict get $flops 2,800]] first last
set netlist [string replace $netlist $first $last "1'b0"]

# chain 5, positions 700 and 701 swapped: the three scan inputs from 700 on rotate
set spans {}
set nets {}
foreach position {700 701 702} {
  set span [scan_input [dict get $flops 5,$position]]
  lappend spans $span
  lappend nets [string range $netlist {*}$span]
}
set edits [lmap span $spans net [list [lindex $nets 2] [lindex $nets 0] [lindex $nets 1]] {list {*}$span $net}]
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  set netlist [string replace $netlist {*}$edit]
}

set file [open $doctored_file w]
puts -nonewline $file $netlist
close $file
