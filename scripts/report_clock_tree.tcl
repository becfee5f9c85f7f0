set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(CLOCK_CORNER)
set failures 0
proc fail {message} {
  incr ::failures
  lappend ::messages "FAIL $message"
}
set messages {}

# one corner in this session
# With several corners loaded, a pin's latency can take another corner's delays.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/[dict get $cell_views $corner].lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $platform/lib/${memory}_[dict get $memory_views $corner].lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)

# functional constraints with the tree built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/imbabura_sic.sdc
set_propagated_clock [all_clocks]

# The SRAM lead is derived with its own allowance for OCV, so every arrival here is
# taken without the 5% derates.
unset_timing_derate

# register arrivals
# The memories' clock pins count as registers to the timer, and are taken apart.
set memory_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
set memory_names [lmap pin $memory_pins {get_full_name $pin}]
set lines [list [format "%-8s %8s %8s %8s %8s %8s" clock count min_ns mean_ns max_ns skew_ns]]
foreach clock {clk clk_reg} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $memory_names} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "[get_full_name $pin] has no clock arrival"
      continue
    }
    lappend arrivals $arrival
  }
  if {[llength $arrivals] == 0} {
    fail "no register of $clock has a clock arrival"
    continue
  }
  set sorted [lsort -real $arrivals]
  set mean($clock) [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "%-8s %8d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] [lindex $sorted 0] $mean($clock) \
    [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# worst pair by the timer
# For clk the pair is a register and an SRAM that it feeds, and the figure adds the
# setup uncertainty, so it reads about an SRAM's lead plus 0.2 ns.
utl::redirectStringBegin
report_clock_skew -setup -digits 3
set skew_report [utl::redirectStringEnd]
lappend lines "" "worst pair, report_clock_skew -setup"
foreach clock {clk clk_reg} {
  set pattern "Clock $clock\\n\\s*(\\S+) source latency (\\S+) \\^\\n\\s*(\\S+) target latency (\\S+) \\^\\n\\s*(\\S+) clock uncertainty\\n\\s*(\\S+) CRPR\\n-+\\n\\s*(\\S+) setup skew"
  if {![regexp $pattern $skew_report match source from target to uncertainty crpr skew]} {
    fail "report_clock_skew gives no setup skew for $clock"
    continue
  }
  lappend lines [format "%-8s %7.3f ns: source %s at %.3f, target %s at %.3f, uncertainty %.3f, CRPR %.3f" \
    $clock $skew $from $source $to [expr {-$target}] $uncertainty $crpr]
}

# SRAM clock lead against the clk registers' mean arrival
set lead_limit 0.90
lappend lines "" [format "%-40s %10s %8s" "SRAM clock pin" arrival_ns lead_ns]
if {[llength $memory_pins] != 10} {
  fail "[llength $memory_pins] SRAM clock pins, not 10"
}
foreach pin $memory_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![info exists mean(clk)] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
    continue
  }
  set lead [expr {$mean(clk) - $arrival}]
  lappend lines [format "%-40s %10.3f %8.3f" [get_full_name $pin] $arrival $lead]
  if {$corner eq "slow" && $lead < $lead_limit} {
    fail [format "%s leads the clk registers by %.3f ns, less than the specification's %.2f ns" [get_full_name $pin] $lead $lead_limit]
  }
}

# parasitics on the tree
# A SPEF that does not belong to the database leaves clock nets without parasitics,
# and their arrivals would then be wrong.
set block [ord::get_db_block]
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    dict set clock_nets [$net getName] 1
  }
}
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set listing [utl::redirectStringEnd]
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $listing]
if {[llength $counts] != 6} {
  fail "report_parasitic_annotation gives no driver counts"
}
set annotation "[lindex $counts 1] unannotated and [lindex $counts 4] partially annotated drivers"
set unannotated_clock 0
foreach line [split $listing "\n"] {
  if {![regexp {^ (\S+)$} $line match name]} {
    continue
  }
  set inst [$block findInst [file dirname $name]]
  set port [$block findBTerm [string map {\\ {}} $name]]
  if {$inst ne "NULL" && [$inst findITerm [file tail $name]] ne "NULL"} {
    set net [[$inst findITerm [file tail $name]] getNet]
  } elseif {$port ne "NULL"} {
    set net [$port getNet]
  } else {
    fail "report_parasitic_annotation lists $name, which is no pin"
    continue
  }
  set net [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {[dict exists $clock_nets $net]} {
    incr unannotated_clock
    if {$unannotated_clock <= 5} {
      fail "clock net $net has no parasitics or only some"
    }
  }
}
append annotation ", $unannotated_clock of them on clock nets"

# report
file mkdir $::env(CLOCK_OUT)
set report [open $::env(CLOCK_OUT)/clock_tree_$corner.rpt w]
puts $report "database $::env(CLOCK_ODB), parasitics $::env(CLOCK_SPEF)"
puts $report "corner $corner, func mode, propagated clocks, arrivals without OCV derates"
puts $report "parasitics: $annotation"
puts $report ""
puts $report [join $lines "\n"]
foreach message $messages {
  puts $report $message
}
puts $report [expr {$failures ? "clock tree report: $failures failures" : "clock tree report passed"}]
close $report
puts [exec cat $::env(CLOCK_OUT)/clock_tree_$corner.rpt]
if {$failures} {
  exit 1
}
