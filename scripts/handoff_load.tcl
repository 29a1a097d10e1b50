foreach name {LOAD_LIBERTY LOAD_WRAPPER LOAD_SDC LOAD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set tool [expr {[info commands read_lef] ne "" ? "openroad" : "sta"}]

proc stop {text} {
  puts "FAIL  $text"
  exit 1
}

proc attempt {what script} {
  if {[catch {uplevel 1 $script} error]} {
    stop "$what: $error"
  }
}

foreach file [list $::env(LOAD_LIBERTY) $::env(LOAD_WRAPPER) $::env(LOAD_SDC)] {
  if {![file isfile $file]} {
    stop "no file $file"
  }
}

# physical view
if {$tool eq "openroad"} {
  foreach name {LOAD_TECH_LEF LOAD_LEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
      stop "$name is not set or not a file"
    }
  }
  attempt "technology LEF" {read_lef -tech $::env(LOAD_TECH_LEF)}
  attempt "block LEF" {read_lef -library $::env(LOAD_LEF)}
  set master [[ord::get_db] findMaster argentite_txr]
  if {$master eq "NULL"} {
    stop "argentite_txr not in [file tail $::env(LOAD_LEF)]"
  }
  if {[$master getType] ne "BLOCK"} {
    stop "argentite_txr is of class [$master getType], not BLOCK"
  }
  set supply_layers {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        if {[$mterm getSigType] in {POWER GROUND}} {
          dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
        }
      }
    }
    if {!$shapes} {
      stop "LEF pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $supply_layers $supply]} {
      stop "LEF has no $supply pin"
    }
    foreach layer {M8 M9} {
      if {![dict exists $supply_layers $supply $layer]} {
        stop "LEF $supply pin has no shape on $layer"
      }
    }
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    dict incr obstructions [[$box getTechLayer] getName]
  }
  if {![dict size $obstructions]} {
    stop "LEF has no obstruction"
  }
  puts "LEF: [llength $lef_pins] signal pins, VDD and VSS on M8 and M9, obstructions on [join [lsort [dict keys $obstructions]] {, }]"
}

# timing view
attempt "Liberty" {read_liberty $::env(LOAD_LIBERTY)}
if {[sta::find_liberty_cell argentite_txr] eq "NULL" || [sta::find_liberty_cell argentite_txr] eq ""} {
  stop "no cell argentite_txr in [file tail $::env(LOAD_LIBERTY)]"
}
attempt "wrapper" {read_verilog $::env(LOAD_WRAPPER)}
attempt "link" {link_design argentite_txr_wrapper}
if {$tool eq "openroad"} {
  set missing {}
  foreach pin $lef_pins {
    set found [sta::find_pin u_txr/$pin]
    if {$found eq "" || $found eq "NULL"} {
      lappend missing $pin
    }
  }
  if {[llength $missing]} {
    stop "[llength $missing] LEF pins not in the Liberty cell: [lrange $missing 0 4]"
  }
}
attempt "constraints" {read_sdc $::env(LOAD_SDC)}

# model figures at the pins: setup and hold for inputs, latest and earliest output for outputs
set inputs [get_ports {in_data[*] in_side[*] in_valid out_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set outputs [get_ports {in_ready out_valid out_side[*] out_data[*] reg_ack reg_rdata[*]}]
set handle [open $::env(LOAD_OUT) w]
puts $handle "# [file tail $::env(LOAD_LIBERTY)] around [file tail $::env(LOAD_WRAPPER)] in $tool, ps from the clock edge at the pin"
foreach direction {input output} {
  foreach port [expr {$direction eq "input" ? $inputs : $outputs}] {
    set name [get_full_name $port]
    foreach delay {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $delay]
        set kind [expr {$delay eq "max" ? "setup" : "hold"}]
      } else {
        set ends [find_timing_paths -to $port -path_delay $delay]
        set kind $delay
      }
      set end [lindex $ends 0]
      if {$end eq "" || [$end is_unconstrained]} {
        puts $handle "$name $kind model none"
        continue
      }
      set arrival [expr {[$end data_arrival_time] * 1e12}]
      set required [expr {[$end data_required_time] * 1e12}]
      set period [expr {[[$end target_clk] period] * 1e12}]
      switch $kind {
        setup {set value [expr {$period - $required}]}
        hold {set value $required}
        default {set value $arrival}
      }
      puts $handle [format "%s %s model %.1f" $name $kind $value]
    }
  }
}
close $handle
puts "$tool: figures of [llength $inputs] inputs and [llength $outputs] outputs written to [file tail $::env(LOAD_OUT)]"
