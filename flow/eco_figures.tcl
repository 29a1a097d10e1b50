# extracted parasitics, read for each corner on its own
# The nets that the repairs add or change have no extraction. Without an estimate the resizer takes
# wire load models for them, which give ASAP7 wires no load: run r20's repair_design put BUFx2 cells
# on CU buffer wires it took for empty, and setup read +10.7 ps before the patch route and -516.1 ps
# after it (1,032.6 ps of slew on u_cub/_26665_/B). So every net is first estimated from placement,
# the extraction then replaces the estimate on every net it holds, and the resizer estimates each
# net that it changes from placement.
# Extraction rewrites the wires in memory without the router's min-area patches, so its caller
# writes the database first.
define_process_corner -ext_model_index 0 X
proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_extraction $name
}
proc read_extraction {name} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc report_mode {mode sdc} {
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  foreach corner {slow fast} {
    utl::info FLW 960 "$mode $corner setup [format %.1f [sta::worst_slack -max -corner $corner]] ps,\
      hold [format %.1f [sta::worst_slack -min -corner $corner]] ps"
  }
  report_tns -digits 1
}

proc report_figures {stage} {
  utl::info FLW 961 "figures $stage"
  report_mode func $::env(FUNC_SDC_FILE)
  report_mode shift $::env(SHIFT_SDC_FILE)
  read_sdc $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# Drivers of nets over the slew limit that repair_design leaves. It does not come back to the nets
# of its own wire buffers: in run r20a, 132 of the 214 nets over the limit after routing were driven
# by BUFx2 wire buffers that repair_design had put on long CU buffer wires (up to 68.7 fF), and its
# second pass in run r20c found 88 such nets and changed nothing. A buffer or inverter driving such a
# net steps up its drive, for up to three rounds while any net still misses. Any other driver moves
# to the next faster threshold voltage (RVT to LVT to SLVT), since some of them have no larger size
# that the flow may use: run r22a left u_cub/wire36147/A at 328.6 ps against 320 behind an AOI21x1.
# On r20a's routed database with its extraction, the three rounds
# took the pins over the limit from 404 to 162 and setup at SS from -516.1 to -329.6 ps: the rest
# are long wires whose own resistance sets the slew (u_cub/_26665_/B at 848.6 ps behind a BUFx16f),
# which only repeaters along the wire or a shorter wire can mend.
proc size_slew_drivers {report} {
  set step {BUFx2 BUFx6f BUFx3 BUFx6f BUFx4 BUFx6f BUFx4f BUFx6f BUFx5 BUFx8 BUFx6f BUFx12f
    BUFx8 BUFx12f BUFx10 BUFx16f BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24
    INVx1 INVx3 INVx2 INVx4 INVx3 INVx6 INVx4 INVx8 INVx5 INVx8 INVx6 INVx11 INVx8 INVx13}
  for {set round 0} {$round < 3} {incr round} {
    report_check_types -max_slew -violators > $report
    set handle [open $report]
    set drivers [dict create]
    set others 0
    set swapped 0
    set pins 0
    while {[gets $handle line] >= 0} {
      if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
        continue
      }
      incr pins
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
      }
    }
    close $handle
    set sized 0
    foreach name [dict keys $drivers] {
      set cell [get_cells $name]
      set master [get_property $cell ref_name]
      if {![regexp {^((?:BUF|INV)x[0-9a-z]+)_ASAP7_75t_(\w+)$} $master -> base vt] || ![dict exists $step $base]} {
        if {[regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
          set faster ${base}_ASAP7_75t_[dict get {R L L SL} $vt]
          if {[get_lib_cells -quiet */$faster] ne ""} {
            replace_cell $cell $faster
            incr swapped
            continue
          }
        }
        incr others
        continue
      }
      replace_cell $cell [dict get $step $base]_ASAP7_75t_$vt
      incr sized
    }
    utl::info FLW 979 "slew round $round: $pins pins over the limit, $sized buffer and inverter drivers\
      stepped up, $swapped other drivers swapped to a faster threshold voltage, $others left"
    if {!$sized && !$swapped} {
      break
    }
  }
}
