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
if {$corner ne "typ" || $mode ne "func"} {
  exit
}

# abstract
# The stock abstract closes each used layer over the whole block. Its Metal5 is opened
# again along every reserved track, by half a wire and the spacing that a wide shape needs
# from it, so that the chip can route there.
set occupied build/flow/views/imbabura_sic_occupied.lef
write_abstract_lef -bloat_occupied_layers $occupied

set block [ord::get_db_block]
set die [$block getDieArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set reserved_pitch [expr {4 * [$metal5 getPitch]}]
set wire_half [expr {[$metal5 getWidth] / 2}]
set keepout [expr {$wire_half + [$metal5 findV55Spacing $reserved_pitch [$die dx]]}]

# block shapes on reserved tracks
# The router can leave a jog across a reserved track, or a via's landing pad closer to its
# wire than the spacing rule allows. Such a shape stays in the abstract as an obstruction of
# its own, so that the chip never routes into it.
set conflicts {}
proc check_shape {xmin ymin xmax ymax} {
  global die metal5 reserved_pitch wire_half conflicts
  set width [expr {max(min($xmax - $xmin, $ymax - $ymin), 2 * $wire_half)}]
  set clearance [expr {$wire_half + [$metal5 findV55Spacing $width [expr {$xmax - $xmin}]]}]
  set low [expr {$ymin - [$die yMin] - $clearance}]
  set high [expr {$ymax - [$die yMin] + $clearance}]
  set track [expr {($low + $reserved_pitch) / $reserved_pitch}]
  if {$track * $reserved_pitch < $high && $track * $reserved_pitch <= [$die dy]} {
    lappend conflicts [list [expr {$xmin - [$die xMin]}] [expr {$ymin - [$die yMin]}] [expr {$xmax - [$die xMin]}] [expr {$ymax - [$die yMin]}]]
  }
}
proc check_via {via x y} {
  set bbox [$via getBBox]
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::metal5} {
      check_shape [expr {$x + [$box xMin] - [$bbox xMin]}] [expr {$y + [$box yMin] - [$bbox yMin]}] \
        [expr {$x + [$box xMax] - [$bbox xMin]}] [expr {$y + [$box yMax] - [$bbox yMin]}]
    }
  }
}

set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          check_via $via [$shape xMin] [$shape yMin]
        } elseif {[$shape getTechLayer] eq $metal5} {
          check_shape [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via $via [$box xMin] [$box yMin]
      } elseif {[$box getTechLayer] eq $metal5} {
        check_shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
puts "[llength $conflicts] block shapes on reserved Metal5 tracks"

# Metal5 obstruction split between the reserved tracks
proc microns {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}
set file [open $occupied]
set lines [split [string trimright [read $file] "\n"] "\n"]
close $file
set section ""
set layer ""
set split 0
set file [open $views/imbabura_sic.lef w]
foreach line $lines {
  regexp {^\s*(OBS)\s*$} $line -> section
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if {$section eq "OBS" && $layer eq "Metal5" && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x0 y0 x1 y1]} {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    set bottom $y0
    for {set track 0} {$track * $reserved_pitch - $keepout < $y1} {incr track} {
      set low [expr {$track * $reserved_pitch - $keepout}]
      if {$low > $bottom} {
        puts $file "${indent}RECT  [microns $x0] [microns $bottom] [microns $x1] [microns $low] ;"
      }
      set bottom [expr {max($bottom, $track * $reserved_pitch + $keepout)}]
    }
    if {$bottom < $y1} {
      puts $file "${indent}RECT  [microns $x0] [microns $bottom] [microns $x1] [microns $y1] ;"
    }
    if {!$split} {
      foreach conflict $conflicts {
        puts $file "${indent}RECT  [join [lmap value $conflict {microns $value}]] ;"
      }
    }
    incr split
    continue
  }
  puts $file $line
}
close $file
if {$split == 0} {
  error "the abstract has no Metal5 obstruction to split"
}
