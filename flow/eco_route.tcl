source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_figures.tcl

set block [ord::get_db_block]
set changed {}
set names [open $::env(RESULTS_DIR)/5_4_eco_changed.txt]
foreach name [split [string trim [read $names]] "\n"] {
  lappend changed [$block findInst $name]
}
close $names

# Only the nets on new, resized or moved cells lost their wires in the ECO stage. Runs r19b, r19c
# and r20 took up every wire instead, since the standing wires had lost their min-area patches to
# the stage's own extraction and the router's first iteration then stood at 5.7 to 9.0 million
# violations. The extraction now runs in a session of its own (eco_extract.tcl).
# The routing layers come with the database, as in the route stage.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$::env(DETAILED_ROUTE_ARGS)
}

# Detailed routing of a patch can stop on a pin without an access point (DRT-1231) on a net that
# was not touched, next to a moved cell. Then the wires of every net on the cells within 1 um of
# a new or resized cell are taken up as well, and routing runs once more on the same guides.
if {[catch {eco_route} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  utl::warn FLW 964 "detailed routing of the patch stopped: $message"
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {1 * $dbu}]
  set bin [expr {10 * $dbu}]
  # changed cells' outlines grown by the reach, filed in 10 um bins
  set bins [dict create]
  foreach inst $changed {
    set box [$inst getBBox]
    set grown [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set bx [expr {[lindex $grown 0] / $bin}]} {$bx <= [lindex $grown 2] / $bin} {incr bx} {
      for {set by [expr {[lindex $grown 1] / $bin}]} {$by <= [lindex $grown 3] / $bin} {incr by} {
        dict lappend bins "$bx,$by" $grown
      }
    }
  }
  set near [dict create]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    set key "[expr {[$obox xMin] / $bin}],[expr {[$obox yMin] / $bin}]"
    if {![dict exists $bins $key]} {
      continue
    }
    foreach grown [dict get $bins $key] {
      lassign $grown x0 y0 x1 y1
      if {[$obox xMax] >= $x0 && [$obox xMin] <= $x1 && [$obox yMax] >= $y0 && [$obox yMin] <= $y1} {
        foreach pin [$other getITerms] {
          set net [$pin getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            dict set near $net 1
          }
        }
        break
      }
    }
  }
  foreach net [dict keys $near] {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 965 "[dict size $near] more nets rerouted"
  eco_route
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  eco_route
  incr rounds
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc

extract_corners 5_4_eco_after
report_figures after
