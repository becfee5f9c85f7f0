read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set out build/scan
file mkdir $out

# netlist names for the simulator
# A tie cell carries the name of its net, which a simulator reads as one name declared
# twice, and Icarus's SDF reader splits an instance name at every dot, even an escaped
# one. Such cells are renamed in the written netlist only.
foreach inst [$block getInsts] {
  set name [string map {. _} [$inst getName]]
  if {[$block findNet $name] ne "NULL"} {
    set name ${name}_cell
  }
  if {$name ne [$inst getName]} {
    if {[$block findInst $name] ne "NULL"} {
      error "cannot rename [$inst getName] to $name, which exists"
    }
    $inst rename $name
  }
}
write_verilog $out/netlist.v

# names as the netlist spells them
proc verilog_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
    return $name
  }
  return "\\$name "
}
proc sdf_name {name} {
  return [regsub -all {([^A-Za-z0-9_])} [string map {\\ {}} $name] {\\\1}]
}

# flop order by tracing the database
# Buffers and hold delay cells on a chain are passed through, anything else ends the trace.
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_stage [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  return ""
}

set listed [dict create]
set file [open build/flow/chains.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+): (\d+) flops} $line -> chain length]} {
    dict set listed $chain $length
  }
}
close $file
if {[dict size $listed] != 9} {
  error "chains.txt lists [dict size $listed] chains, not 9"
}

set probes [open $out/chains.svh w]
set lengths {}
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set position 0
  while {1} {
    set stage [next_stage $net]
    if {$stage eq ""} {
      error "chain $chain ends after $position flops without reaching a scan output"
    }
    if {[string match scan_out* $stage]} {
      if {$stage ne "scan_out\[$chain\]"} {
        error "chain $chain ends on $stage"
      }
      break
    }
    puts $probes "probe($chain, $position, dut.[verilog_name [$stage getName]].Q);"
    set net [[$stage findITerm Q] getNet]
    incr position
  }
  if {$position != [dict get $listed $chain]} {
    error "chain $chain has $position flops in the database, [dict get $listed $chain] in chains.txt"
  }
  lappend lengths $position
}
close $probes

set file [open $out/lengths.svh w]
for {set chain 0} {$chain < 9} {incr chain} {
  puts $file "lengths\[$chain\] = [lindex $lengths $chain];"
}
close $file

# clock-to-output delays
# Every sequential cell gets 0.1 ns from clock to Q. With the kit's zero delays a flop
# behind clock buffers or a clock gate samples its neighbour's new value and a bit is lost.
set sdf [open $out/flops.sdf w]
puts $sdf "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"imbabura_sic\")\n (DIVIDER /)\n (TIMESCALE 1ns)"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  set paths "(IOPATH (posedge CLK) Q (0.1) (0.1))"
  if {[$master findMTerm Q_N] ne "NULL"} {
    append paths " (IOPATH (posedge CLK) Q_N (0.1) (0.1))"
  }
  puts $sdf " (CELL (CELLTYPE \"[$master getName]\") (INSTANCE [sdf_name [$inst getName]])\n  (DELAY (ABSOLUTE $paths)))"
  incr count
}
puts $sdf ")"
close $sdf
puts "chains of $lengths flops, clock-to-output delay on $count cells"
