set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(VIEW_CORNER)
set views build/flow/views/handoff
file mkdir $views

# one corner in this session, so that the timing model carries only its delays
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C typ sg13g2_stdcell_typ_1p20V_25C fast sg13g2_stdcell_fast_1p32V_m40C}
set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/[dict get $cell_views $corner].lib
foreach memory {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $platform/lib/${memory}_[dict get $memory_views $corner].lib
}
read_db build/flow/final.odb
read_spef build/flow/final.spef

# constraints as after the tree, without the inputs' driving cell
# The chip's own driver is timed at the chip, and a driving cell here would be counted
# again in every arc of the model.
set file [open constraints/imbabura_sic.sdc]
set constraints [read $file]
close $file
set model_constraints build/flow/views/imbabura_sic_model_$corner.sdc
set file [open $model_constraints w]
foreach line [split $constraints "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $file $line
  }
}
close $file
set ::clock_tree_built 1
read_sdc $model_constraints
set_propagated_clock [all_clocks]

# the shift mode hands on its constraints only
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "func"} {
  write_timing_model -library_name imbabura_sic_$corner -cell_name imbabura_sic $views/imbabura_sic_$corner.lib
}
if {$corner eq "typ"} {
  write_sdc -no_timestamp $views/imbabura_sic_$mode.sdc
}
if {$corner eq "typ" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/imbabura_sic.lef
}
