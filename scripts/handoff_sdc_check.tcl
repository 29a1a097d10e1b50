# Reads a hand-off SDC on the hand-off netlist in OpenSTA alone, without sdc.tcl, as a chip team
# would: every command must read and every reference pin must exist. Exits 1 with a FAIL line
# otherwise.
foreach name {CHECK_LIBS CHECK_NETLIST CHECK_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
read_verilog $::env(CHECK_NETLIST)
link_design argentite_txr
if {[info commands at_mean_arrival] ne "" || [info commands mean_clock_arrival] ne ""} {
  puts "FAIL  the sign-off helper is loaded in this session"
  exit 1
}
set handle [open $::env(CHECK_SDC)]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\M.*$} $text line]} {
  puts "FAIL  $::env(CHECK_SDC) still sources a file: $line"
  exit 1
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "FAIL  $::env(CHECK_SDC): $message"
  exit 1
}
set references [regexp -all -- {-reference_pin} $text]
puts "PASS  [file tail $::env(CHECK_SDC)] reads on its own ($references reference pins, [llength [all_clocks]] clocks)"
