source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

pin_access

# no power recovery, unlike the stock stage
file delete -force $::global_route_congestion_report
global_route -congestion_report_file $::global_route_congestion_report {*}$::env(GLOBAL_ROUTE_ARGS)

# gcells left over capacity
set overflow 0
if {[file exists $::global_route_congestion_report]} {
  set report [open $::global_route_congestion_report]
  set overflow [regexp -all -line {^violation type:} [read $report]]
  close $report
}
utl::info FLW 970 "$overflow gcells over capacity after global routing"
if {$overflow > $::env(GRT_OVERFLOW_LIMIT)} {
  utl::error FLW 971 "$overflow gcells over capacity, more than $::env(GRT_OVERFLOW_LIMIT)"
}

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_first.odb

# repair against the routes
# The routes read about 1.9 ns worse than the placement estimate that the clock stage repairs
# against, and 18,401 pins broke the slew limit after routing (run r08), so drivers are sized and
# buffered again on global-route parasitics before detailed routing.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
# The extraction of the detailed routes reads slower wires than these estimates: run r19 had 208
# nets (390 pins) over the slew limit once extracted, by up to a third (425.1 ps against 320 ps, the
# CU buffer's read-select nets), where this stage's estimate had left none. So slew is repaired to
# 70% of the limit and capacitance to 80%.
repair_design -slew_margin 30 -cap_margin 20 -verbose
global_route -start_incremental
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
# With -repair_tns 0 only the worst endpoint was repaired, and 243 of 581 failing endpoints were
# left (run r10), so every failing endpoint is worked on, setup ahead of hold. Setup read +0.1 ps
# here and -88.9 ps on run r19's extraction, most of it behind the slow wires above, so setup is
# repaired to a 20 ps margin.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20 -verbose
# The constraints are in ps, so the margin is 10 ps, against what detailed routing and extraction
# move (r10 was written with 0.020, which is 0.02 ps). Hold repair stalls on a few endpoints and
# then adds one buffer an iteration that changes nothing: run r17 took TNS from -1,821 to -122 ps
# in 350 iterations with 550 buffers, and then added 370 more for 9 ps, as r14 and r15 did.
# Neither -max_passes nor -max_iterations stopped it, so the buffers are bounded, at 0.5% of the
# instances (about 970) in func and 0.3% in shift, and what is left goes to the ECO stage. The
# bound ends repair with an error (RSZ-0060) once the buffers are in, which is taken as a warning.
proc bounded_hold_repair {percent} {
  if {[catch {repair_timing -hold -hold_margin 10 -allow_setup_violations \
                -max_buffer_percent $percent -verbose} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    utl::warn FLW 972 "hold repair stopped at its bound: $message"
  }
}
bounded_hold_repair 0.5
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
bounded_hold_repair 0.3
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
global_route -start_incremental
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
