# extracted parasitics, read for each corner on its own
# The nets that the repairs add or change have no extraction. Without an estimate the resizer takes
# wire load models for them, which give ASAP7 wires no load: run r20's repair_design put BUFx2 cells
# on CU buffer wires it took for empty, and setup read +10.7 ps before the patch route and -516.1 ps
# after it (1,032.6 ps of slew on u_cub/_26665_/B). So every net is first estimated from placement,
# the extraction then replaces the estimate on every net it holds, and the resizer estimates each
# net that it changes from placement.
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
