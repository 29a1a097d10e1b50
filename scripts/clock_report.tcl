set project [file normalize [file join [file dirname [info script]] ..]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set odb_file [expr {[info exists ::env(MEASURE_ODB)] ? $::env(MEASURE_ODB) : ""}]
set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : ""}]
set mode [expr {[info exists ::env(MEASURE_MODE)] ? $::env(MEASURE_MODE) : "func"}]
set sdc_file [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC)
                    : "$project/constraints/argentite_txr_$mode.sdc"}]
set spef_file [expr {[info exists ::env(MEASURE_SPEF)] ? $::env(MEASURE_SPEF) : ""}]
set report_file [expr {[info exists ::env(MEASURE_REPORT)] ? $::env(MEASURE_REPORT)
                       : "clock_report_${corner}_$mode.txt"}]

set clock_name core_clk
set gates {io u_clk/u_cg_io/u_icg dec u_clk/u_cg_dec/u_icg rqb u_clk/u_cg_rqb/u_icg enc u_clk/u_cg_enc/u_icg}
set regions {io dec rqb enc ungated}
set insertion_limit 350.0
set skew_limit 80.0
set trunk_window {130.0 180.0}
set typical_slew_limit 60.0

set lines {}
set failures {}

proc say {text} {
  lappend ::lines $text
  puts $text
}

proc check {passed text} {
  if {$passed} {
    say "ok    $text"
  } else {
    say "FAIL  $text"
    lappend ::failures $text
  }
}

proc finish {status} {
  if {$status == 0 && [llength $::failures]} {
    set status 1
  }
  if {$status == 0} {
    say "clock_report: passed"
  } else {
    say "clock_report: [llength $::failures] failures"
  }
  if {[catch {
    file mkdir [file dirname $::report_file]
    set handle [open $::report_file w]
    puts $handle [join $::lines \n]
    close $handle
  } error]} {
    puts "FAIL  report not written: $error"
    set status 2
  }
  exit $status
}

# A measure that cannot run exits with 2, so that it is never taken for a plain miss.
proc stop {text} {
  check 0 $text
  finish 2
}

proc is_register_clock {pin} {
  set sta_pin [sta::find_pin $pin]
  return [expr {$sta_pin ne "NULL" && $sta_pin ne "" && [get_property $sta_pin is_register_clock]}]
}

# Walk a clock from its port through buffers, inverters and clock gates. Each sink records its
# region, the number of cells above it and whether it hangs straight on the port or a gate output.
proc walk_clock {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    stop "clock port $port_name not found or unconnected"
  }
  set tree [dict create sinks {} pins {} drivers [list $port_name] gates {} strays {} inverted {}]
  set pending [list [list [$bterm getNet] ungated 0 0 1]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net region depth inversions bare
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
        set gated $region
        dict for {name path} $::gates {
          if {[$inst getName] eq $path} {
            set gated $name
          }
        }
        if {$gated eq "ungated"} {
          set gated other
        }
        dict lappend tree gates [list [$inst getName] $gated]
        dict lappend tree pins $pin
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          dict lappend tree pins [$inst getName]/GCLK
          dict lappend tree drivers [$inst getName]/GCLK
          lappend pending [list [$output getNet] $gated [expr {$depth + 1}] $inversions 1]
        }
      } elseif {[$master isSequential] || [$master isBlock]} {
        if {![is_register_clock $pin]} {
          dict lappend tree strays "$pin (clock into a data pin)"
          continue
        }
        if {$inversions % 2} {
          dict lappend tree inverted $pin
        }
        dict lappend tree sinks [list $pin $region $depth $bare $master_name]
      } else {
        set inputs 0
        set outputs {}
        foreach other [$inst getITerms] {
          if {[$other isInputSignal]} {
            incr inputs
          } elseif {[$other isOutputSignal]} {
            lappend outputs $other
          }
        }
        if {$inputs != 1 || [llength $outputs] != 1} {
          dict lappend tree strays "$pin ($master_name)"
          continue
        }
        dict lappend tree pins $pin
        set inverting [string match INV* $master_name]
        set output [lindex $outputs 0]
        if {[$output getNet] ne "NULL"} {
          set output_pin [$inst getName]/[[$output getMTerm] getName]
          dict lappend tree pins $output_pin
          dict lappend tree drivers $output_pin
          lappend pending [list [$output getNet] $region [expr {$depth + 1}] \
                             [expr {$inversions + $inverting}] 0]
        }
      }
    }
  }
  return $tree
}

proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

proc pin_value {pin property} {
  set sta_pin [sta::find_pin $pin]
  if {$sta_pin eq "NULL" || $sta_pin eq ""} {
    return ""
  }
  set value [get_property $sta_pin $property]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

if {[catch {

  # inputs
  if {$odb_file eq ""} {
    stop "MEASURE_ODB is not set"
  }
  if {$corner ni {slow fast typical}} {
    stop "MEASURE_CORNER '$corner' is neither slow, fast nor typical"
  }
  if {$mode ni {func shift}} {
    stop "MEASURE_MODE '$mode' is neither func nor shift"
  }
  foreach path [list $odb_file $sdc_file {*}[expr {$spef_file eq "" ? {} : [list $spef_file]}]] {
    if {![file isfile $path]} {
      stop "missing input $path"
    }
  }

  # The libraries are the flow's own lists for the corner (SLOW_LIB_FILES, FAST_LIB_FILES), and at
  # the typical corner the platform's TT list with the macros' views.
  set variables [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical {TC_NLDM_LIB_FILES FAKERAM_LIBS}} $corner]
  set libraries {}
  foreach variable $variables {
    if {[catch {exec -ignorestderr make --no-print-directory -C $flow_home DESIGN_CONFIG=$project/flow/config.mk \
                   WORK_HOME=[file normalize [file dirname $report_file]] print-$variable} printed]} {
      stop "could not read $variable from the flow settings: $printed"
    }
    if {![regexp -line "^$variable: (.*)\$" $printed -> listed]} {
      stop "no $variable line in the flow's answer: $printed"
    }
    set listed [regexp -all -inline {\S+} $listed]
    if {![llength $listed]} {
      stop "$variable is empty"
    }
    lappend libraries {*}$listed
  }

  foreach library $libraries {
    read_liberty $library
  }
  read_db $odb_file
  source $flow_home/platforms/asap7/setRC.tcl
  # clock wires as the clock stage estimates them
  set_wire_rc -clock -layer M5

  say "clock tree of [file tail $odb_file], $corner corner, $mode mode, [file tail $sdc_file]"

  set tree [walk_clock $clock_name]
  set sinks [dict get $tree sinks]
  set bare 0
  foreach sink $sinks {
    incr bare [lindex $sink 3]
  }
  check [expr {[llength $sinks] > 0}] "[llength $sinks] $clock_name sinks (flops and SRAM clock pins)"
  if {$bare * 2 > [llength $sinks]} {
    stop "no clock tree: $bare of [llength $sinks] $clock_name sinks hang on the clock port or a gate output"
  }
  check [expr {$bare == 0}] "$bare $clock_name sinks hang on the clock port or a gate output with no clock buffer"
  check [expr {![llength [dict get $tree strays]]}] \
    "[llength [dict get $tree strays]] clock loads that are no buffer, gate or sink [lrange [dict get $tree strays] 0 4]"
  check [expr {![llength [dict get $tree inverted]]}] \
    "[llength [dict get $tree inverted]] sinks behind an odd number of inverters [lrange [dict get $tree inverted] 0 4]"
  dict for {name path} $gates {
    set found [lsearch -index 0 -exact [dict get $tree gates] $path]
    check [expr {$found >= 0}] "gate $path on the $clock_name tree"
  }

  # Port budgets play no part in these figures, so the constraints are read as before the tree and
  # the clocks are propagated here. The clock path slew limits are caught on their way in, because
  # the timer offers no command that reads them back.
  set slew_limits {}
  rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_sdc
  proc ::sta::set_slew_limit_clk {clock transition path_type min_max slew} {
    lappend ::slew_limits [list [sta::get_name $clock] $transition $path_type $min_max [sta::time_sta_ui $slew]]
    ::sta::set_slew_limit_clk_sdc $clock $transition $path_type $min_max $slew
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {![llength [all_clocks]]} {
    stop "[file tail $sdc_file] defines no clock"
  }

  # walk every clock of the constraints once
  set walked [dict create $clock_name $tree]
  foreach clock_object [all_clocks] {
    foreach source [get_property $clock_object sources] {
      set port [get_name $source]
      if {![dict exists $walked $port]} {
        dict set walked $port [walk_clock $port]
      }
    }
  }

  if {$spef_file ne ""} {
    read_spef $spef_file
    say "parasitics from [file tail $spef_file]"
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
      stop "parasitic annotation report not understood: [string range $annotation 0 200]"
    }
    set unannotated {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name ne "" && ![string match Found* $name]} {
        dict set unannotated $name 1
      }
    }
    set bare_nets {}
    dict for {port walked_tree} $walked {
      foreach driver [dict get $walked_tree drivers] {
        if {[dict exists $unannotated $driver]} {
          lappend bare_nets $driver
        }
      }
    }
    check [expr {![llength $bare_nets]}] \
      "[llength $bare_nets] clock nets without parasitics in [file tail $spef_file] [lrange $bare_nets 0 4]"
  } else {
    estimate_parasitics -placement
    say "parasitics estimated from placement"
  }

  # insertion delay and skew per region
  if {$corner eq "typical"} {
    say "      at the typical corner only the clock path slew is measured"
  } elseif {$mode eq "func"} {
    set judged [expr {$corner eq "slow"}]
    set missing {}
    foreach region [concat $regions other] {
      set late($region) {}
      set early($region) {}
      set depths($region) {}
      set srams($region) 0
    }
    foreach sink $sinks {
      lassign $sink pin region depth bare master_name
      set late_arrival [pin_value $pin arrival_max_rise]
      set early_arrival [pin_value $pin arrival_min_rise]
      if {$late_arrival eq "" || $early_arrival eq ""} {
        lappend missing $pin
        continue
      }
      if {$region ni $regions} {
        set region other
      }
      lappend late($region) $late_arrival
      lappend early($region) $early_arrival
      lappend depths($region) $depth
      if {[string match fakeram* $master_name]} {
        incr srams($region)
      }
    }
    check [expr {![llength $missing]}] "[llength $missing] sinks without a clock arrival [lrange $missing 0 4]"

    say ""
    say "rising clock arrivals in ps with the constraints' derates; insertion is the latest late arrival"
    say "and skew the spread of late arrivals"
    say [format "%-8s %6s %6s %7s %10s %10s %10s %8s" region sinks srams levels earliest "late min" insertion skew]
    set all_late {}
    set all_early {}
    set all_depths {}
    set all_srams 0
    foreach region [concat $regions other all] {
      if {$region eq "all"} {
        set values $all_late
        set lows $all_early
        set levels $all_depths
        set count_srams $all_srams
      } else {
        set values $late($region)
        set lows $early($region)
        set levels $depths($region)
        set count_srams $srams($region)
        lappend all_late {*}$values
        lappend all_early {*}$lows
        lappend all_depths {*}$levels
        incr all_srams $count_srams
      }
      if {![llength $values]} {
        if {$region ne "other"} {
          say [format "%-8s %6d" $region 0]
        }
        continue
      }
      set insertion [tcl::mathfunc::max {*}$values]
      set skew [expr {$insertion - [tcl::mathfunc::min {*}$values]}]
      say [format "%-8s %6d %6d %3d-%-3d %10.1f %10.1f %10.1f %8.1f" $region [llength $values] $count_srams \
             [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] [tcl::mathfunc::min {*}$lows] \
             [tcl::mathfunc::min {*}$values] $insertion $skew]
      set insertion_table($region) $insertion
      set skew_table($region) $skew
    }
    check [expr {![llength $late(other)]}] "[llength $late(other)] sinks behind a gate outside the plan"

    say ""
    say [format "%-22s %-20s %10s %10s %10s %10s" gate cell "GCLK early" "GCLK late" "ENA setup" "ENA hold"]
    set block [ord::get_db_block]
    set gate_rows {}
    dict for {name path} $gates {
      set inst [$block findInst $path]
      if {$inst eq "NULL"} {
        continue
      }
      set trunk_early [pin_value $path/GCLK arrival_min_rise]
      set trunk_late [pin_value $path/GCLK arrival_max_rise]
      set setup [pin_value $path/ENA slack_max]
      set hold [pin_value $path/ENA slack_min]
      say [format "%-22s %-20s %10s %10s %10s %10s" $path [[$inst getMaster] getName] \
             [ps $trunk_early] [ps $trunk_late] [ps $setup] [ps $hold]]
      lappend gate_rows [list $name $path $trunk_early $trunk_late $setup $hold]
    }

    say ""
    foreach region [concat $regions all] {
      if {![info exists insertion_table($region)]} {
        check [expr {$region eq "ungated"}] "$region: no sinks"
        continue
      }
      if {$judged} {
        check [expr {$insertion_table($region) <= $insertion_limit}] \
          [format "%s insertion delay %.1f ps (at most %.0f)" $region $insertion_table($region) $insertion_limit]
        check [expr {$skew_table($region) <= $skew_limit}] \
          [format "%s skew %.1f ps (at most %.0f)" $region $skew_table($region) $skew_limit]
      }
    }
    foreach row $gate_rows {
      lassign $row name path trunk_early trunk_late setup hold
      if {$judged} {
        check [expr {$trunk_early ne "" && $trunk_late ne "" && $trunk_early >= [lindex $trunk_window 0]
               && $trunk_late <= [lindex $trunk_window 1]}] \
          "$name gate output arrival [ps $trunk_early] to [ps $trunk_late] ps (within [join $trunk_window { to }])"
      }
      check [expr {$setup ne "" && $setup >= 0}] "$name enable setup slack [ps $setup] ps at the $corner corner"
      check [expr {$hold ne "" && $hold >= 0}] "$name enable hold slack [ps $hold] ps at the $corner corner"
    }
    if {!$judged} {
      say "      insertion, skew and trunk arrival are targets of the slow corner and are only listed here"
    }
  } else {
    say "      in $mode mode only the clock path slew is measured"
  }

  # clock path slew
  # A limit on a clock without -clock_path or -data_path binds its clock paths too. At the typical
  # corner every clock also has the specification's limit.
  set clock_limits {}
  foreach limit $slew_limits {
    lassign $limit clock transition path_type min_max value
    if {$path_type eq "clk" && $min_max eq "max"} {
      dict lappend clock_limits $clock [list $transition $value]
    }
  }
  if {$corner eq "typical"} {
    foreach clock_object [all_clocks] {
      dict lappend clock_limits [get_name $clock_object] [list rise_fall $typical_slew_limit]
    }
  }
  say ""
  foreach clock_object [all_clocks] {
    set clock [get_name $clock_object]
    set pins {}
    set strays {}
    foreach source [get_property $clock_object sources] {
      set walked_tree [dict get $walked [get_name $source]]
      lappend pins {*}[dict get $walked_tree pins]
      lappend strays {*}[dict get $walked_tree strays]
      foreach sink [dict get $walked_tree sinks] {
        lappend pins [lindex $sink 0]
      }
    }
    set pins [lsort -unique $pins]
    if {$clock ne $clock_name} {
      check [expr {![llength $strays]}] \
        "$clock: [llength $strays] clock loads that are no buffer, gate or sink [lrange $strays 0 4]"
    }
    set limits [expr {[dict exists $clock_limits $clock] ? [dict get $clock_limits $clock] : {}}]
    set over {}
    set unmeasured {}
    set worst 0.0
    set worst_pin -
    foreach pin $pins {
      foreach edge {rise fall} {
        set slew [pin_value $pin slew_max_$edge]
        if {$slew eq "" || $slew <= 0.0} {
          lappend unmeasured $pin
          continue
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $pin
        }
        foreach limit $limits {
          lassign $limit transition value
          if {$transition in [list $edge rise_fall] && $slew > $value} {
            lappend over [format "%s %s %.1f ps" $pin $edge $slew]
          }
        }
      }
    }
    if {![llength $limits]} {
      say [format "      %s clock path slew at %d pins, worst %.1f ps at %s, not judged because %s sets no\
                   set_max_transition -clock_path for it" $clock [llength $pins] $worst $worst_pin [file tail $sdc_file]]
      continue
    }
    set bound [tcl::mathfunc::min {*}[lmap limit $limits {lindex $limit 1}]]
    check [expr {[llength $pins] > 0}] "$clock: [llength $pins] clock tree pins found for the slew limit"
    check [expr {![llength $over]}] [format "%s clock path slew at %d pins, worst %.1f ps at %s against %.1f, %d over %s" \
                                $clock [llength $pins] $worst $worst_pin $bound [llength $over] [lrange $over 0 4]]
    check [expr {![llength $unmeasured]}] \
      "$clock: [llength [lsort -unique $unmeasured]] clock pins without a slew [lrange $unmeasured 0 4]"
  }

} error]} {
  stop "clock_report stopped: $error"
}

finish 0
