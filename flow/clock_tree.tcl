source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(PROJECT_DIR) flow query.tcl]
source [file join $::env(PROJECT_DIR) flow clock_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_master [$db findMaster $trunk_cell]
set trunk_levels 2

# clock wires on M5 and above, not the platform's average of all layers
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own that arrives well ahead of the flops, so the
# SRAM clock pins leave the tree here and join a leaf net of their own gate once it is built.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  dict set sram_gates [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# regional gates at the centre of their flops
set gates [dict create]
foreach region {io dec rqb enc} {
  set gate [$block findInst u_clk/u_cg_$region/u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 940 "clock gate of region $region is missing"
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$gated_net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential] && [$pin isInputSignal]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  set x [expr {round($sum_x / $count)}]
  set y [expr {round($sum_y / $count)}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set gates $region $gate
  utl::info FLW 941 "gate $region at ([microns $x], [microns $y]) for $count flops"
}

# trunk from the core_clk pin north to the branch point under the macro row
proc clock_buffer {name x y input_net} {
  global block trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $output_net
}

proc move_loads {from_net to_net} {
  foreach pin [$from_net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $to_net
    }
  }
}

lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [macro_box fakeram_256x128] row_left row_bottom row_right row_top
set clock_port [$block findBTerm core_clk]
set root_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set trunk_x [microns $pin_x]
set branch_y [expr {$row_bottom - 14.0}]
set trunk_step [expr {($branch_y - $core_bottom - 4.0) / ($trunk_levels - 1)}]

set sinks [odb::dbNet_create $block clk_sinks]
move_loads $root_net $sinks
set net $root_net
for {set level 0} {$level < $trunk_levels} {incr level} {
  set y [expr {$core_bottom + 4.0 + $level * $trunk_step}]
  set net [clock_buffer clk_trunk_$level $trunk_x $y $net]
}
set branch_net $net

# one tap a gate, side by side at the branch point, and the ungated tap beside them
set offset -6.0
foreach region {io dec rqb enc} {
  set gate [dict get $gates $region]
  set tap_net [clock_buffer clk_tap_$region [expr {$trunk_x + $offset}] [expr {$branch_y + 2.0}] $branch_net]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $tap_net
  set offset [expr {$offset + 3.0}]
}
# The ungated branch feeds about 400 flops, so its tree is two levels shallower than the gated
# ones. Three more buffers at the tap bring its flops to the arrival of the gated flops.
set free_net [clock_buffer clk_tap_free [expr {$trunk_x + $offset}] [expr {$branch_y + 2.0}] $branch_net]
foreach stage {1 2 3} {
  set free_net [clock_buffer clk_tap_free_$stage [expr {$trunk_x + $offset}] [expr {$branch_y + 2.0 + 1.5 * $stage}] $free_net]
}
move_loads $sinks $free_net
odb::dbNet_destroy $sinks
global_connect

# leaf trees below each gate, the ungated branch and the two slow clocks
set tree_nets [list [$free_net getName] reg_clk stc_clk]
foreach region {io dec rqb enc} {
  lappend tree_nets [[[dict get $gates $region] findITerm GCLK] getNet]
}
set tree_names {}
foreach net $tree_nets {
  lappend tree_names [expr {[string match *dbNet* $net] ? [$net getName] : $net}]
}
utl::info FLW 942 "leaf trees on [join $tree_names {, }]"
clock_tree_synthesis -clk_nets $tree_names -buf_list $trunk_cell -root_buf $trunk_cell \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none {*}$::env(FLOW_CTS_ARGS)

# SRAM clock pins onto the nearest leaf net of their gate, each through a buffer beside its pin
# The leaf drivers nearest the outer CU macros stood 42 to 44 um from the pins, with 255 ps of
# slew at the pin (run r05), so the last stretch is driven by a buffer placed in the pin channel.
set sram_buffer_master [$db findMaster BUFx4f_ASAP7_75t_SL]
foreach {name gated_name} $sram_gates {
  set inst [$block findInst $name]
  set gated_net [$block findNet $gated_name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  set width [$sram_buffer_master getWidth]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[[$inst getBBox] xMax] + [dbu 3.0]}]
  } else {
    set buffer_x [expr {[[$inst getBBox] xMin] - [dbu 3.0] - $width}]
  }
  set buffer_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best {}
  set best_distance 1e18
  foreach leaf [leaf_nets $gated_net] {
    lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set buffer_name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [string map {/u_macro {}} $name] _]
  set buffer [odb::dbInst_create $block $sram_buffer_master $buffer_name]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block ${buffer_name}_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  utl::info FLW 943 "$name clocked through $buffer_name from [$best getName], [microns $best_distance] um from its driver"
}
global_connect

join_regions_by_location
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Port budgets count from the mean clock arrival of the built tree, so the constraints are read
# again before any repair.
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)

# scan_en fans out to every scan flop, and repair_design leaves a net alone while both modes hold
# it constant, so its tree is built with the case analysis lifted
read_sdc $::env(SHIFT_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -verbose
set scan_loads [llength [[[ord::get_db_block] findNet scan_en] getITerms]]
utl::info FLW 945 "scan_en drives $scan_loads pins after repair"

# func setup and hold, then shift hold
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin 0 -hold_margin 0.020 -repair_tns 0 -max_passes 20 -verbose
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.020 -allow_setup_violations -verbose

join_regions_by_location
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement

read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
