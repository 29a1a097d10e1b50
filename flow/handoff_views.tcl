foreach name {HANDOFF_ODB HANDOFF_OUT HANDOFF_LIBS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set out $::env(HANDOFF_OUT)
set design argentite_txr

# the cell libraries give the units of the kit's layer resistances
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)

# netlists
# Fill, tap and decap cells have only supply pins, so the netlist without supplies leaves them out
# and the one with supplies keeps every cell.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_supply.v

# abstract
# M8 and M9 carry only the supply straps, which are the block's pins, because signals are routed up
# to M7. Their obstructions are taken out, so that the chip can route and strap over the block
# between the straps.
write_abstract_lef -bloat_occupied_layers $out/$design.lef
set handle [open $out/$design.lef]
set lines [split [read $handle] \n]
close $handle
set kept {}
set section ""
set layer ""
set removed {}
foreach line $lines {
  if {[regexp {^  (OBS|PIN|END)\M} $line -> word]} {
    set section $word
  }
  if {$section eq "OBS" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
    if {$layer in {M8 M9}} {
      lappend removed $layer
      continue
    }
  } elseif {$section eq "OBS" && $layer in {M8 M9} && [regexp {^\s+RECT } $line]} {
    continue
  }
  lappend kept $line
}
if {[lsort $removed] ne {M8 M9}} {
  puts "FAIL  abstract has no full M8 and M9 obstructions to take out: $removed"
  exit 1
}
set handle [open $out/$design.lef w]
puts -nonewline $handle [join $kept \n]
close $handle

# parasitics
# The kit has one set of extraction rules, so the slow and fast corners share one extraction.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
file mkdir $out/spef
write_spef $out/spef/${design}_SS.spef
file copy -force $out/spef/${design}_SS.spef $out/spef/${design}_FF.spef
puts "views of [file tail $::env(HANDOFF_ODB)] written to $out"
