foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC HANDOFF_CORNER HANDOFF_LIBS HANDOFF_FLAT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set corner $::env(HANDOFF_CORNER)

define_corners $corner
foreach library $::env(HANDOFF_LIBS) {
  read_liberty -corner $corner $library
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(HANDOFF_SPEF)

# Every port has a zero external delay and no uncertainty, so its slack gives the figure at the pin:
# setup and hold for inputs, latest and earliest output for outputs.
proc figure {port kind clock} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} {
    return none
  }
  set period [get_property [get_clocks $clock] period]
  set slack [get_property $port [expr {$kind in {setup max} ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || abs($slack) > 1e20} {
    return none
  }
  switch $kind {
    setup - max {return [format %.1f [expr {$period - $slack}]]}
    hold {return [format %.1f [expr {-$slack}]]}
    min {return [format %.1f $slack]}
  }
}

set interfaces {
  core_clk input {in_data[*] in_side[*] in_valid out_ready}
  core_clk output {in_ready out_valid out_side[*] out_data[*]}
  reg_clk input {reg_req reg_write reg_addr[*] reg_wdata[*]}
  reg_clk output {reg_ack reg_rdata[*]}
}
set handle [open $::env(HANDOFF_FLAT).next w]
puts $handle "# flat timing of [file tail $::env(HANDOFF_ODB)] at $corner, ps from the clock edge at the pin"
foreach basis {derated plain} {
  # the model is compared with the flat design as sign-off times it (5% derates) and without derates
  if {$basis eq "plain"} {
    unset_timing_derate
  }
  foreach {clock direction names} $interfaces {
    foreach port [get_ports $names] {
      foreach kind [expr {$direction eq "input" ? {setup hold} : {max min}}] {
        puts $handle "[get_full_name $port] $kind $basis [figure $port $kind $clock]"
      }
    }
  }
}
close $handle
file rename -force $::env(HANDOFF_FLAT).next $::env(HANDOFF_FLAT)
puts "flat figures [file tail $::env(HANDOFF_FLAT)] written"
