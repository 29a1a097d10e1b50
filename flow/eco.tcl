source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

source $::env(PROJECT_DIR)/flow/eco_figures.tcl

read_extraction 5_4_eco_before
report_figures before

# record what stands, so that only new and resized cells move
set block [ord::get_db_block]
set standing [dict create]
foreach inst [$block getInsts] {
  dict set standing [$inst getName] [[$inst getMaster] getName]
}

# Run r17b's clock stage left the first buffer of two far branches (rqb and enc, second group)
# with no input, once the tree builder had split the gate's net into its macro and register
# trees, and 148 registers had no clock (constrained check of run r19). Such a head joins the net
# of its region's first far head, which is the gate's output, and is rerouted with the patch.
set rejoined 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^clk_branch_far_([a-z]+)_([0-9]+)_0$} $name -> region group]} {
    continue
  }
  set input [$inst findITerm A]
  if {[$input getNet] ne "NULL"} {
    continue
  }
  set first [$block findInst clk_branch_far_${region}_0_0]
  if {$first eq "NULL" || [[$first findITerm A] getNet] eq "NULL"} {
    utl::error FLW 975 "$name has no input, and no far head of $region has one"
  }
  set net [[$first findITerm A] getNet]
  $input connect $net
  dict unset standing $name
  utl::info FLW 976 "$name joins [$net getName]"
  incr rejoined
}
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {[string match clk* [$inst getName]] && $input ne "NULL" && [$input getNet] eq "NULL"} {
    utl::error FLW 977 "clock buffer [$inst getName] has no input"
  }
}

# The stc_clk tree builder put its two leaf drivers 60 to 73 um west of their registers (the
# Gray counter), and the leaf wires gave 97.1 ps of clock slew at TT against 60 (run r19, clocks
# check, 18 pins). A stc_clk leaf driver more than 20 um from the centre of its sinks moves
# there, and is legalised and rerouted with the patch.
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {![string match clknet_*_stc_clk [$net getName]]} {
    continue
  }
  set driver ""
  set sinks {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } else {
      lappend sinks [$pin getInst]
    }
  }
  if {$driver eq "" || [llength $sinks] == 0} {
    continue
  }
  set leaf 1
  set sx 0
  set sy 0
  foreach sink $sinks {
    if {[string match BUF* [[$sink getMaster] getName]]} {
      set leaf 0
    }
    set box [$sink getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {!$leaf} {
    continue
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  set box [$driver getBBox]
  set dx [expr {$cx - ([$box xMin] + [$box xMax]) / 2.0}]
  set dy [expr {$cy - ([$box yMin] + [$box yMax]) / 2.0}]
  set distance [expr {hypot($dx, $dy) / $dbu}]
  if {$distance <= 20} {
    continue
  }
  lassign [$driver getLocation] x y
  $driver setLocation [expr {round($x + $dx)}] [expr {round($y + $dy)}]
  dict unset standing [$driver getName]
  utl::info FLW 978 "[$driver getName] moves [format %.1f $distance] um to the centre of its\
    [llength $sinks] sinks on [$net getName]"
}

remove_fillers
# The edits above leave nets that the estimator holds for stale, and the resizer then refuses to
# start (EST-0104, run r20b). So every net is estimated again and the extraction read once more;
# the five nets of the far heads and the stc_clk leaf drivers keep the extraction of their old
# wires until the patch route.
read_extraction 5_4_eco_before
global_route -start_incremental

# slew and capacitance, then setup, then hold in both modes
# On a routed database the stage only sizes cells for slew and setup. Run r20 buffered the CU
# buffer's long wires here (repair_design, twice) and repaired setup to +10.7 ps on the estimates of
# the nets it made, and the extraction of the routes then read -267.8 ps (r20a, with no estimate on
# the new nets: -516.1 ps), since those nets route far slower than their estimate. Long wires are
# buffered in the global-route stage instead, with margins for the extraction. Drivers of nets over
# the slew limit step up their drive, and setup is repaired by sizing and threshold voltage alone,
# to a 10 ps margin for the patch route.
size_slew_drivers $::env(REPORTS_DIR)/5_4_eco_slew.rpt
# replace_cell leaves the estimator stale as well (EST-0104 in the setup repair)
read_extraction 5_4_eco_before
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_passes 20 -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -verbose
# Bounded like the global-route stage, whose hold repair stalls on a few endpoints. The bound ends
# repair with an error (RSZ-0060), which is taken as a warning.
proc bounded_hold_repair {percent} {
  if {[catch {repair_timing -hold -hold_margin 5 -allow_setup_violations \
                -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 966 "hold repair stopped at its bound: $message"
  }
}
# new and resized cells are legalised around the locked rest
proc legalize_changed {} {
  global standing changed
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed $inst
    }
  }
  utl::info FLW 962 "[llength $changed] new or resized cells"
  detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Hold repair gives up on a few endpoints while it mends the rest (run r17b: u_clk/dec_clk_en at
# -18.7 ps through 220 iterations), so each endpoint it leaves under the 5 ps hold margin gets up to
# eight buffers in front of its pin, as long as setup keeps 40 ps (run r19c: four left the token
# FIFO's rd_data[2] and [23] at -0.8 ps).
proc mend_hold {mode} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set index 0
  # the path ends are freed by the first edit, so only the names are kept
  set names {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 5] {
    lappend names [get_full_name [get_property $end endpoint]]
  }
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      utl::warn FLW 968 "$mode $name: hold miss at a port, not mended"
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    lassign [$db_pin getAvgXY] found x y
    if {!$found} {
      lassign [[$db_pin getInst] getLocation] x y
    }
    set before [get_property $pin slack_min]
    set step 0
    while {$step < 8 && [get_property $pin slack_min] < 5 && [get_property $pin slack_max] > 40} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $name \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_mend_${mode}_${index}_$step -net_name hold_mend_${mode}_${index}_$step
      incr step
    }
    utl::info FLW 967 "$mode $name: hold [format %.1f $before] to\
      [format %.1f [get_property $pin slack_min]] ps with $step buffers,\
      setup [format %.1f [get_property $pin slack_max]] ps"
    incr index
  }
}
# The scan stitch hangs the chains' first flops straight on their scan_in ports, which the
# electrical check of run r19 took as ports without a buffer (22 ports), so every signal port
# that meets anything but a buffer gets one beside its pin.
proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set name [$bterm getName]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_$count
    } else {
      insert_buffer -load_pins [get_ports $name] -buffer_cell BUFx4_ASAP7_75t_R -location $location \
        -buffer_name port_buffer_$count -net_name port_buffer_$count
    }
    utl::info FLW 973 "port $name buffered"
    incr count
  }
  utl::info FLW 974 "$count ports buffered"
}

bounded_hold_repair 0.3

# insert_buffer places its buffer with the detailed placer, which stops on a database it has not
# legalised yet (SIGFPE in pointOffMacro)
legalize_changed
buffer_bare_ports
mend_hold func
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
bounded_hold_repair 0.2
mend_hold shift
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
legalize_changed
check_placement

# The detailed router keeps existing wires, so every net on a new or resized cell is rerouted.
set dirty [dict create]
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set dirty $net 1
    }
  }
}
foreach net [dict keys $dirty] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 963 "[dict size $dirty] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing runs in a session of its own (eco_route.tcl), without this session's
# parasitics, which held 35 GB ahead of the router in run r19.
set names [open $::env(RESULTS_DIR)/5_4_eco_changed.txt w]
foreach inst $changed {
  puts $names [$inst getName]
}
close $names
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_placed.sdc
