# The patch route runs in rounds, each in a session of its own on the placed database of the ECO
# stage; flow.mk gives ECO_ROUTE_ROUND (see below).
set round $::env(ECO_ROUTE_ROUND)
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_4_eco_placed.sdc
source $::env(PROJECT_DIR)/flow/layer_rc.tcl
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/eco_figures.tcl

set block [ord::get_db_block]

# Only the nets on new, resized or moved cells lost their wires in the ECO stage. Runs r19b, r19c
# and r20 took up every wire instead, since the standing wires had lost their min-area patches to
# the stage's own extraction and the router's first iteration then stood at 5.7 to 9.0 million
# violations. The extraction now runs in a session of its own (eco_extract.tcl).
# The routing layers come with the database, as in the route stage.
proc eco_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log {*}$::env(DETAILED_ROUTE_ARGS)
}

# Detailed routing of a patch can stop on a pin without an access point (DRT-1231), on a net that
# was not touched: a standing wire of the net meets the pin inside the box that the router works
# on, while the pin's access points lie outside it. The round then leaves a mark
# (5_4_eco_retry.round) and ends, and the next round takes up, before it routes, the wires of every
# net on each instance that an earlier round's log names in such a stop. Round 4 takes up every
# signal and clock wire and routes the whole design again on the guides that the database keeps,
# as the route stage did. A second detailed_route in the same session is not used: in run r24 it
# began with 2,580 violations that no iteration took away.
set taken [dict create]
if {$round >= 4} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      dict set taken $net 1
    }
  }
} else {
  for {set earlier 1} {$earlier < $round} {incr earlier} {
    set log [open $::env(LOG_DIR)/5_4_eco_route_$earlier.log]
    set text [read $log]
    close $log
    set stops [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {$stops eq ""} {
      error "round $earlier left no DRT-1231 stop in its log"
    }
    foreach {line pin} $stops {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst eq "NULL"} {
        error "no instance for the pin $pin of a DRT-1231 stop"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          dict set taken $net 1
        }
      }
    }
  }
}
foreach net [dict keys $taken] {
  odb::dbWire_destroy [$net getWire]
}
utl::info FLW 965 "round $round: the wires of [dict size $taken] more nets taken up"
if {[catch {eco_route} message]} {
  if {[string match *DRT-1231* $message] && $round < 4} {
    set mark [open $::env(RESULTS_DIR)/5_4_eco_retry.round w]
    puts $mark $round
    close $mark
  }
  utl::warn FLW 964 "detailed routing of the patch stopped in round $round: $message"
  error $message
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
