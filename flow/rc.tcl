# wire parasitics estimated before extraction, per corner
# Sign-off times the slow and fast corners with the nominal extraction's capacitance times
# 1.12 and 0.88, and the kit's estimate values are nominal, so until run r56 every stage
# before extraction repaired on 12% too little capacitance at the slow corner. The kit's
# values were also fitted on other designs. On release run r56, the nominal extraction of
# the routed database against the two estimates of its global-route database, routed
# globally again with the kit's values, over the 112,272 nets that both carry
# (scripts/rc_correlation.py; the global-route stage now writes both estimates):
#
#   estimate                  capacitance  resistance  capacitance, nets of 20 fF and more
#   placement (Steiner)       1.074        1.223       1.073
#   global route (per layer)  0.962        1.213       1.078
#
# Each factor is the ratio of the sums, which weights a net by its capacitance. The
# global-route estimate counts whole routing cells on short nets (nets under 5 fF: about
# 0.53 of it) and misses detours on long ones (nets above 50 fF: 1.137), so it stays
# optimistic on the long nets of the failing paths. On run r56's global-route database
# its slow-corner timing read -0.562 ns (TNS -88 ns) with the kit's values, -0.940 ns
# (TNS -407 ns) with the capacitance times 1.12, against -1.440 ns (TNS -430 ns) at
# sign-off on the routed database. The kit's values are read from its file at run time
# and scaled here.
set rc_factors {
  wire  {capacitance 1.074 resistance 1.223}
  layer {capacitance 0.962 resistance 1.213}
}
set rc_corner_capacitance {slow 1.12 fast 0.88}

proc apply_project_rc {} {
  source $::platform/setRC.tcl
  set file [open $::platform/setRC.tcl]
  set text [read $file]
  close $file
  set count 0
  foreach {corner corner_factor} $::rc_corner_capacitance {
    foreach line [split $text "\n"] {
      if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> layer r c]} {
        set factors [dict get $::rc_factors layer]
        set_layer_rc -corner $corner -layer $layer \
          -resistance [expr {$r * [dict get $factors resistance]}] \
          -capacitance [expr {$c * [dict get $factors capacitance] * $corner_factor}]
        incr count
      } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line -> kind r c]} {
        set factors [dict get $::rc_factors wire]
        set_wire_rc -corner $corner $kind \
          -resistance [expr {$r * [dict get $factors resistance]}] \
          -capacitance [expr {$c * [dict get $factors capacitance] * $corner_factor}]
        incr count
      }
    }
  }
  # five layers and two wire kinds at each corner
  if {$count != 14} {
    error "read $count layer and wire values from the kit's RC file, expected 14"
  }
}
apply_project_rc
