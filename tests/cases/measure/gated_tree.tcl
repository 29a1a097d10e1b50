set platform $::env(PLATFORM_DIR)
set out $::env(GATED_TREE_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lib $::env(GATED_TREE_LIBS) {
  read_liberty $lib
}
read_verilog [file join [file dirname [info script]] gated_tree.v]
link_design gated_tree
read_sdc [file join [file dirname [info script]] gated_tree.sdc]
source $platform/setRC.tcl
write_db $out/gated_tree_synth.odb

# outline of the plan: 1.6 times as wide as high at 54% utilization
initialize_floorplan -utilization 54 -aspect_ratio 0.625 -core_space 2 -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macro turned and fixed in the east, cells on a grid west of it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ram [$block findInst u_ram]
$ram setOrient R90
$ram setLocation [expr {[$core xMax] - [[$ram getBBox] getDX] - 2 * $dbu}] [expr {[$core yMin] + 2 * $dbu}]
$ram setPlacementStatus FIRM
set index 0
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    continue
  }
  set x [expr {4 + 2.5 * ($index % 8)}]
  set y [expr {4 + 2.16 * ($index / 8)}]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}
place_pins -hor_layers M4 -ver_layers M5
detailed_placement
write_db $out/gated_tree_placed.odb

# one clock buffer below each gate and on the free branch, at the centre of its loads
proc centre_of_loads {net} {
  global dbu
  set loads {}
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / double($dbu)}]
      set y [expr {$y + $pin_y / double($dbu)}]
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  set count [llength $loads]
  return [list $loads [list [expr {$x / $count}] [expr {$y / $count}]]]
}

# the output net of the one buffer on a net, whose name insert_buffer prefixes with the hierarchy
proc net_below {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

foreach net_name {io_clk dec_clk rqb_clk enc_clk u_clk/free_clk} {
  lassign [centre_of_loads [$block findNet $net_name]] loads location
  set name [string map {/ _} $net_name]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins $loads] -location $location \
    -buffer_name ${name}_leaf -net_name ${name}_leaf
}

# the SRAM clock pin through a buffer of its own beside the pin
lassign [[[$block findInst u_ram] findITerm clk] getAvgXY] found pin_x pin_y
insert_buffer -buffer_cell BUFx6f_ASAP7_75t_R -load_pins [get_pins u_ram/clk] \
  -location [list [expr {$pin_x / double($dbu) - 3.0}] [expr {$pin_y / double($dbu)}]] \
  -buffer_name u_ram_clk_leaf -net_name u_ram_clk_leaf
detailed_placement
write_db $out/gated_tree_cts.odb

# bad inputs, each made from the good tree and undone before the next

# a weak io leaf buffer
set leaf [[[[$block findInst u_io/u_reg0] findITerm CLK] getNet] getFirstOutput]
set leaf_master [[$leaf getInst] getMaster]
[$leaf getInst] swapMaster [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
write_db $out/gated_tree_weak.odb
[$leaf getInst] swapMaster $leaf_master

# most cells SLVT
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFFHQNx1_ASAP7_75t_R $master_name]} {
    $inst swapMaster [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_SL]
    lappend swapped $inst
  }
}
write_db $out/gated_tree_slvt.odb
foreach inst $swapped {
  $inst swapMaster [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
}

# one flop without a clock
set clock_pin [[$block findInst u_io/u_reg0] findITerm CLK]
set clock_net [$clock_pin getNet]
$clock_pin disconnect
write_db $out/gated_tree_unclocked.odb
$clock_pin connect $clock_net

# rqb and enc flops moved onto the free branch
set free_leaf [net_below [$block findNet u_clk/free_clk]]
set moved {}
foreach net_name {rqb_clk enc_clk} {
  set net [net_below [$block findNet $net_name]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      $iterm disconnect
      $iterm connect $free_leaf
      lappend moved [list $iterm $net]
    }
  }
}
write_db $out/gated_tree_ungated.odb
foreach item $moved {
  lassign $item iterm net
  $iterm disconnect
  $iterm connect $net
}

# four more buffers below the enc gate
set net [net_below [$block findNet enc_clk]]
for {set stage 0} {$stage < 4} {incr stage} {
  lassign [centre_of_loads $net] loads location
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $loads] -location $location \
    -buffer_name enc_clk_delay$stage -net_name enc_clk_delay$stage
  set net [net_below $net]
}
detailed_placement
write_db $out/gated_tree_skewed.odb

# the same cells in an outline at 75% utilization
initialize_floorplan -utilization 75 -aspect_ratio 0.625 -core_space 2 -site asap7sc7p5t
write_db $out/gated_tree_tight.odb
