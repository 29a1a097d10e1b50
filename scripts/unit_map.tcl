# cell origins by unit, and macro outlines, for scripts/unit_picture.py
read_db $::env(UNIT_MAP_ODB)
set block [ord::get_db_block]
set out [open $::env(UNIT_MAP_OUT) w]
set die [$block getDieArea]
puts $out "DIE [$die xMax] [$die yMax]"

# the decoder core is drawn apart from the rest of the decoder
set core_patterns {u_dec/u_contexts/* u_dec/u_load/* u_dec/u_engine/* u_dec/u_tokens/*}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    set box [$inst getBBox]
    puts $out "MACRO [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  set unit other
  if {[string first / $name] > 0} {
    set unit [lindex [split $name /] 0]
  }
  foreach pattern $core_patterns {
    if {[string match $pattern $name]} {
      set unit dec_core
    }
  }
  lassign [$inst getLocation] x y
  puts $out "$unit $x $y"
}
close $out
