foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIBS HANDOFF_LIBERTY HANDOFF_ARRIVAL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner $::env(HANDOFF_CORNER)
set cell_name argentite_txr

# one corner in this session
define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_ODB)

# The constraints measure port budgets from the built tree, so the tree is declared before they are
# read.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(HANDOFF_SPEF)
report_parasitic_annotation

# write_timing_model counts source latency into the arcs
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${cell_name}_[string tolower $corner] -cell_name $cell_name $::env(HANDOFF_LIBERTY)

# mean clock arrival at the registers, which the port budgets count from, measured by the sign-off
# tool's helper; the hand-off SDC itself names its reference registers and no longer loads it
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set handle [open $::env(HANDOFF_ARRIVAL).next w]
foreach clock {core_clk reg_clk stc_clk} {
  puts $handle [format "%s %.1f" $clock [mean_clock_arrival $clock]]
}
close $handle
file rename -force $::env(HANDOFF_ARRIVAL).next $::env(HANDOFF_ARRIVAL)
puts "model [file tail $::env(HANDOFF_LIBERTY)] written"
