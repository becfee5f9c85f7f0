set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set memories {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

# corners
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# The memories' views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is
# the picofarad, which stops repair. The flow reads run-time copies with 0.064 pF, the end
# of the pin's own load table.
file mkdir build/flow/views
foreach memory $memories {
  foreach {corner view} {slow slow_1p08V_125C fast fast_1p32V_m55C} {
    set file [open $platform/lib/${memory}_$view.lib]
    set liberty [read $file]
    close $file
    set copy build/flow/views/${memory}_$view.lib
    set file [open $copy w]
    puts -nonewline $file [string map {{max_capacitance  : "6.4e-14"} {max_capacitance  : 0.064}} $liberty]
    close $file
    read_liberty -corner $corner $copy
  }
}

# A constraint that matches nothing is only a warning to the timer; here it stops the flow.
proc read_constraints {} {
  utl::redirectStringBegin
  uplevel #0 {read_sdc constraints/imbabura_sic.sdc}
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp {not found|no valid objects} $messages]} {
    error "the constraints name objects that do not exist"
  }
}

# Inputs without input delay are the asynchronous ones, so that check is left out. An
# endpoint that only an asynchronous input reaches is listed as unconstrained although its
# set_max_delay bounds it, so an endpoint counts as unconstrained only without a slack.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
  set messages [utl::redirectStringEnd]
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set listed [utl::redirectStringEnd]
  foreach line [lrange [split [string trim $listed] "\n"] 1 end] {
    set pin [sta::find_pin [string trim $line]]
    if {$pin eq "NULL" || ![string is double -strict [get_property $pin slack_max]] || [get_property $pin slack_max] > 1e20} {
      append messages "unconstrained endpoint [string trim $line]\n"
    }
  }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# parasitics of the routed wires at the slow and fast corners
# The kit's extraction rules are nominal only, and sign-off times the slow and fast corners
# with their capacitance times 1.12 and 0.88, so the flow repairs on the same parasitics.
# Each factor applies to the nominal extraction. Extraction rewrites the wires that it
# measures, so a session writes its database before it extracts.
proc write_corner_parasitics {prefix} {
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $prefix.spef
  adjust_rc -gndc_factor 1.12 -cc_factor 1.12
  write_spef ${prefix}_slow.spef
  adjust_rc -gndc_factor 0.88 -cc_factor 0.88
  write_spef ${prefix}_fast.spef
}

proc read_corner_parasitics {prefix} {
  read_spef -corner slow ${prefix}_slow.spef
  read_spef -corner fast ${prefix}_fast.spef
}

proc open_stage {name} {
  read_db build/flow/$name.odb
  read_constraints
  uplevel #0 {
    source flow/rc.tcl
    source flow/yield_rules.tcl
  }
}


# repair buffers whose only load is another buffer
proc series_repair_buffers {} {
  set series {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match "*rebuffer*" [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isInputSignal]} {
            lappend loads $load
          }
        }
      }
    }
    if {[llength $loads] == 1 && [string match "sg13g2_buf_*" [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend series [get_cells [$inst getName]]
    }
  }
  return $series
}

# worst setup slack and failing endpoints by unit, the engine by its parts
proc report_unit_slack {file} {
  set worst [dict create]
  set count [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set parts [split [get_full_name [$path_end pin]] /]
    set unit [lindex $parts 0]
    if {$unit eq "u_inverse_engine" && [regexp {^(u_|g_)} [lindex $parts 1]] && [llength $parts] > 2} {
      set unit $unit/[lindex $parts 1]
    }
    if {[llength $parts] == 1} {
      set unit (ports)
    }
    set slack [$path_end slack]
    dict incr count $unit
    if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
      dict set worst $unit $slack
    }
  }
  set report [open $file w]
  puts $report [format "%-36s %10s %10s" unit worst_ns endpoints]
  foreach unit [lsort [dict keys $worst]] {
    puts $report [format "%-36s %10.3f %10d" $unit [expr {[dict get $worst $unit] * 1e9}] [dict get $count $unit]]
  }
  close $report
  puts [exec cat $file]
}

# clock arrivals at the registers and at the memories' clock pins
proc report_clock_arrivals {file} {
  set report [open $file w]
  puts $report [format "%-10s %-10s %8s %8s %8s %8s" clock sinks count min_ns mean_ns max_ns]
  set memory_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"]
  foreach clock {clk clk_reg} {
    foreach {kind pins} [list registers [all_registers -clock $clock -edge_triggered -clock_pins] memories [expr {$clock eq "clk" ? $memory_pins : {}}]] {
      set arrivals {}
      foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
          lappend arrivals $arrival
        }
      }
      if {[llength $arrivals] == 0} {
        continue
      }
      set sorted [lsort -real $arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts $report [format "%-10s %-10s %8d %8.3f %8.3f %8.3f" $clock $kind [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
    }
  }
  close $report
  puts [exec cat $file]
}
