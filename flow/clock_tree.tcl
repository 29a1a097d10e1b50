source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source [file join $::env(PROJECT_DIR) flow query.tcl]
source [file join $::env(PROJECT_DIR) flow clock_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_master [$db findMaster $trunk_cell]
set regions {io dec rqb enc}

# clock wires on M5 and above, not the platform's average of all layers
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# SRAM clock pins
# The tree builder puts macros on a tree of their own that arrives well ahead of the flops, so the
# SRAM clock pins leave the tree here and join their own region's tree once it is built.
set sram_regions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set pin [$inst findITerm clk]
  set region [regsub {_clk$} [[$pin getNet] getName] {}]
  if {$region ni {io dec rqb enc}} {
    utl::error FLW 939 "[$inst getName] is clocked from [[$pin getNet] getName], which is no regional gate"
  }
  dict set sram_regions [$inst getName] $region
  $pin disconnect
}

# ungated sinks onto a net of their own, the gates' clock pins onto another
set root_net [[$block findBTerm core_clk] getNet]
set free_net [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
set gate_input_net [odb::dbNet_create $block clk_gates]
$gate_input_net setSigType CLOCK
foreach pin [$root_net getITerms] {
  if {![$pin isInputSignal]} {
    continue
  }
  set is_gate [string match ICG* [[[$pin getInst] getMaster] getName]]
  $pin disconnect
  $pin connect [expr {$is_gate ? $gate_input_net : $free_net}]
}

# each gate at the centre of its flops
proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential] && [$pin isInputSignal]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

set roots [dict create]
foreach region {io dec rqb enc} {
  set gate [$block findInst u_clk/u_cg_$region/u_icg]
  if {$gate eq "NULL"} {
    utl::error FLW 940 "clock gate of region $region is missing"
  }
  lassign [sink_centre [[$gate findITerm GCLK] getNet]] x y count
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  dict set roots $region [list $gate CLK GCLK]
  utl::info FLW 941 "gate $region at ([microns $x], [microns $y]) for $count flops"
}
proc root_pin {region direction} {
  lassign [dict get $::roots $region] inst input output
  return [$inst findITerm [expr {$direction eq "in" ? $input : $output}]]
}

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

# ungated groups
# The ungated sinks lie far apart (register block in the north-west pocket, STC ticks by the west
# pins, enable registers beside the gates). They are split at every gap wider than 30 um, and at
# the median of any part wider than 180 um, and each group gets a root buffer at its centre and
# a branch of its own. Groups of 10 sinks or more get a tree below the root, smaller ones hang on
# it directly. Group buffers below an ICG were tried and added 60 to 80 ps to the gated sinks, so
# gated regions stay whole.
set group_gap 30.0
set group_span 180.0
set group_least 10

proc split_sinks {sinks gap_limit span_limit least} {
  set span {}
  foreach axis {1 2} {
    set values [lmap sink $sinks {lindex $sink $axis}]
    lappend span [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  }
  set axis [expr {[lindex $span 0] >= [lindex $span 1] ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set gap 0.0
  set cut 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set step [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$step > $gap} {
      set gap $step
      set cut $index
    }
  }
  if {$gap <= $gap_limit} {
    if {[tcl::mathfunc::max {*}$span] <= $span_limit || [llength $sinks] < 2 * $least} {
      return [list $sinks]
    }
    set cut [expr {[llength $sorted] / 2}]
  }
  set limits [list $gap_limit $span_limit $least]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] {*}$limits] \
            [split_sinks [lrange $sorted $cut end] {*}$limits]]
}

set sinks {}
foreach pin [$free_net getITerms] {
  lassign [[$pin getInst] getLocation] x y
  lappend sinks [list $pin [microns $x] [microns $y]]
}
set tree_groups {}
set index 0
foreach group [split_sinks $sinks $group_gap $group_span $group_least] {
  set x 0.0
  set y 0.0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1] / [llength $group]}]
    set y [expr {$y + [lindex $sink 2] / [llength $group]}]
  }
  set region free_$index
  set root [odb::dbInst_create $block $trunk_master clk_free_root_$index]
  $root setLocation [dbu $x] [dbu $y]
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_free_root_${index}_net]
  $net setSigType CLOCK
  [$root findITerm A] connect $gate_input_net
  [$root findITerm Y] connect $net
  foreach sink $group {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  dict set roots $region [list $root A Y]
  lappend regions $region
  if {[llength $group] >= $group_least} {
    lappend tree_groups $region
  }
  utl::info FLW 955 [format "ungated group %d: %d sinks around (%.1f, %.1f)" $index [llength $group] $x $y]
  incr index
}
odb::dbNet_destroy $free_net

# trunk from the core_clk pin north to the branch point under the macro row
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
lassign [macro_box fakeram_256x128] row_left row_bottom row_right row_top
lassign [[$block findBTerm core_clk] getFirstPinLocation] found pin_x pin_y
set trunk_x [microns $pin_x]
set branch_y [expr {$row_bottom - 14.0}]
set net [clock_buffer clk_trunk_0 $trunk_x [expr {$core_bottom + 4.0}] $root_net]
set branch_net [clock_buffer clk_trunk_1 $trunk_x $branch_y $net]
foreach pin [$gate_input_net getITerms] {
  $pin disconnect
  $pin connect $branch_net
}
odb::dbNet_destroy $gate_input_net

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macro_boxes [box_microns [$inst getBBox]]
  }
}

proc outside_macros {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    set left [expr {$left - 3.0}]
    set bottom [expr {$bottom - 3.0}]
    set right [expr {$right + 3.0}]
    set top [expr {$top + 3.0}]
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                   [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -real -index 0 $moves] 0] shift x y
    }
  }
  return [list $x $y]
}

# far sinks
# The enc gate also clocks 32 token FIFO registers that are placed beside the decoder, about 150 um
# west of the encoder, and the tree builder centred the encoder's tree between them: on the global
# routes of run r15 its clusters arrived at 366 to 488 ps. Sinks more than 30 um outside the box
# that holds 94% of a region's sinks get a branch of their own from the gate, through repeaters at
# most 70 um apart, and a leaf tree below it. The branch starts beside the gate, because a first
# repeater 60 um away slowed the whole region by about 70 ps.
# Far sinks on opposite sides of a region get a branch each. One branch to their common centre
# (rqb in run r15, with the CU buffer's strips at both outer edges) ended 80 um from either, and
# the tree builder then cloned its last buffer for the west strip without building a tree below
# the clone: 48 sinks over 109 um on one net, with 244 ps of slew on the global routes.
set far_margin 30.0
set far_step 70.0
set far_nets {}
foreach region {io dec rqb enc} {
  set sinks {}
  foreach pin [[[root_pin $region out] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend sinks [list $pin [microns $x] [microns $y]]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set left [expr {[percentile $xs 0.03] - $far_margin}]
  set right [expr {[percentile $xs 0.97] + $far_margin}]
  set bottom [expr {[percentile $ys 0.03] - $far_margin}]
  set top [expr {[percentile $ys 0.97] + $far_margin}]
  set far {}
  foreach sink $sinks {
    lassign $sink pin x y
    if {$x < $left || $x > $right || $y < $bottom || $y > $top} {
      lappend far $sink
    }
  }
  if {![llength $far]} {
    continue
  }

  lassign [[[root_pin $region out] getInst] getLocation] gate_x gate_y
  set gate_x [microns $gate_x]
  set gate_y [microns $gate_y]
  set group_index 0
  foreach group [split_sinks $far $far_margin $group_span $group_least] {
    set far_x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    set run_x [expr {abs($far_x - $gate_x)}]
    set length [expr {$run_x + abs($far_y - $gate_y)}]
    set count [expr {max(1, int(ceil($length / $far_step)))}]
    set net [[root_pin $region out] getNet]
    for {set index 0} {$index <= $count} {incr index} {
      set along [expr {$length * $index / $count}]
      if {$along <= $run_x} {
        set x [expr {$gate_x + ($far_x > $gate_x ? $along : -$along)}]
        set y $gate_y
      } else {
        set x $far_x
        set y [expr {$gate_y + ($far_y > $gate_y ? 1 : -1) * ($along - $run_x)}]
      }
      lassign [outside_macros $x $y] x y
      set net [clock_buffer clk_branch_far_${region}_${group_index}_$index $x $y $net]
    }
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    lappend far_nets [$net getName]
    utl::info FLW 962 [format "region %s: %d far sinks around (%.1f, %.1f) on a branch of %d buffers" \
                         $region [llength $group] $far_x $far_y [expr {$count + 1}]]
    incr group_index
  }
}

# leaf trees
# Every leaf tree gets at most four H-tree levels between its root buffer and the cluster buffers,
# so that six buffers of about 30 ps stay inside the 190 ps below the gate. The tree builder stops
# dividing at 15 clusters a part, so the largest region sets the cluster size, and the cluster
# diameter follows from that region's sink density.
set tree_regions [concat {io dec rqb enc} $tree_groups]
set largest {}
set largest_count 0
foreach region $tree_regions {
  set xs {}
  set ys {}
  foreach pin [[[root_pin $region out] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lassign [[$pin getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set count [llength $xs]
  set area [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
                  * [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
  set density [expr {$count / max($area, 1.0)}]
  utl::info FLW 946 [format "region %s: %d sinks over %.0f um2, %.3f sinks per um2" $region $count $area $density]
  if {$count > $largest_count} {
    set largest_count $count
    set largest [list $region $density]
  }
}
set tree_levels 4
set cluster_size [expr {int(ceil($largest_count / (15.0 * (1 << $tree_levels))))}]
set cluster_diameter [expr {round(2.0 * sqrt(2.0 * $cluster_size / [lindex $largest 1]))}]
utl::info FLW 947 "clusters of up to $cluster_size sinks within $cluster_diameter um, set by region [lindex $largest 0]"

set tree_names [list reg_clk stc_clk]
foreach region $tree_regions {
  lappend tree_names [[[root_pin $region out] getNet] getName]
}
lappend tree_names {*}$far_nets
utl::info FLW 942 "leaf trees on [join $tree_names {, }]"
clock_tree_synthesis -clk_nets $tree_names -buf_list $trunk_cell -root_buf $trunk_cell \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -repair_clock_nets -apply_ndr none {*}$::env(FLOW_CTS_ARGS)

# Where the tree builder splits a gate's net into its macro and register trees, it takes the first
# far branch's head for a sink of a leaf and leaves the next head with no input (run r17b: 125 CU
# buffer and 23 token FIFO registers without a clock). Such a head joins its region's first.
foreach inst [$block getInsts] {
  if {![regexp {^clk_branch_far_([a-z]+)_([0-9]+)_0$} [$inst getName] -> region group]} {
    continue
  }
  set input [$inst findITerm A]
  if {[$input getNet] eq "NULL"} {
    set net [[[$block findInst clk_branch_far_${region}_0_0] findITerm A] getNet]
    $input connect $net
    utl::info FLW 976 "[$inst getName] joins [$net getName]"
  }
}
foreach inst [$block getInsts] {
  set input [$inst findITerm A]
  if {[string match clk* [$inst getName]] && $input ne "NULL" && [$input getNet] eq "NULL"} {
    utl::error FLW 977 "clock buffer [$inst getName] has no input"
  }
}

# compact leaves
# The tree builder clusters without regard to macros. In run r15 one leaf net joined seven sinks
# with six across a CU macro 45 um away, and on the global routes those arrived 57 ps after the
# others with 188 ps of slew. Hold repair stalled on their scan inputs. A leaf net whose sinks
# part at a gap wider than 15 um (a macro, channel or other region between them, since sinks in
# a cluster stand about 2 um apart) or span more than 40 um keeps the part nearest its driver, and
# each other part gets a copy of the driver at its centre, fed from the driver's input.
set split_leaves 0
set split_parts 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
    continue
  }
  set sinks {}
  set leaf 1
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] getType] eq "BLOCK"} {
      lassign [$inst getLocation] x y
      lappend sinks [list $pin [microns $x] [microns $y]]
    } elseif {[is_clock_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set leaf 0
      break
    }
  }
  if {!$leaf || [llength $sinks] < 2} {
    continue
  }
  set parts [split_sinks $sinks 15.0 40.0 4]
  if {[llength $parts] < 2} {
    continue
  }
  set source [$driver getInst]
  lassign [$source getLocation] driver_x driver_y
  set driver_x [microns $driver_x]
  set driver_y [microns $driver_y]
  set keep 0
  set nearest 1e18
  set centres {}
  foreach part $parts {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 1}]] / [llength $part]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $part {lindex $sink 2}]] / [llength $part]}]
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set keep [llength $centres]
    }
    lappend centres [list $x $y]
  }
  set input [[$source findITerm A] getNet]
  for {set index 0} {$index < [llength $parts]} {incr index} {
    if {$index == $keep} {
      continue
    }
    lassign [outside_macros {*}[lindex $centres $index]] x y
    set name clk_split_$split_parts
    set copy [odb::dbInst_create $block [$source getMaster] $name]
    $copy setLocation [dbu $x] [dbu $y]
    $copy setPlacementStatus PLACED
    set part_net [odb::dbNet_create $block ${name}_net]
    $part_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $part_net
    foreach sink [lindex $parts $index] {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $part_net
    }
    incr split_parts
  }
  incr split_leaves
}
utl::info FLW 963 "$split_leaves leaf nets split, $split_parts driver copies added"

# late arrival of every sink of a region, less that of its root output
proc leaf_latency {region} {
  set root [late [root_pin $region out]]
  set values {}
  foreach sink [tree_sinks [[root_pin $region out] getNet]] {
    set value [late [lindex $sink 0]]
    if {$value ne ""} {
      lappend values [expr {$value - $root}]
    }
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  return [list $low $high $mean [llength $values]]
}

estimate_parasitics -placement

# SRAM clock pins
# Each SRAM clock pin gets a buffer beside its pin edge, fed from the tree net of its region whose
# arrival plus one buffer stage comes nearest to the region's mean flop arrival. A net whose
# driver stands farther than 30 um from the buffer is taken only when no nearer one exists. The
# distance is the driver's, because in run r17 u_ram[0] was hung on a net with one load 16 um
# away and its driver 106 um away, and on the global routes that wire delayed the SRAM clock by
# 78 ps and the net's other leaves by about 80, which left 3,411 hold misses.
proc stage_delay {region} {
  set delays {}
  foreach sink [tree_sinks [[root_pin $region out] getNet]] {
    set driver [[lindex $sink 1] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_clock_repeater $inst]} {
      set input [late [$inst findITerm A]]
      set output [late $driver]
      if {$input ne "" && $output ne ""} {
        lappend delays [expr {$output - $input}]
      }
    }
    if {[llength $delays] >= 200} {
      break
    }
  }
  return [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
}

proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [is_clock_repeater [$pin getInst]]} {
        set output [[[$pin getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $nets
}

set sram_master $trunk_master
set sram_targets [dict create]
foreach {name region} $sram_regions {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set pin_box [$pin getBBox]
  if {[$inst getOrient] eq "MY"} {
    set buffer_x [expr {[[$inst getBBox] xMax] + [dbu 3.0]}]
  } else {
    set buffer_x [expr {[[$inst getBBox] xMin] - [dbu 3.0] - [$sram_master getWidth]}]
  }
  set buffer_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set root_net [[root_pin $region out] getNet]
  if {![dict exists $sram_targets $region]} {
    lassign [leaf_latency $region] low high mean
    dict set sram_targets $region [list [expr {[late [root_pin $region out]] + $mean}] [stage_delay $region]]
  }
  lassign [dict get $sram_targets $region] target stage
  set best {}
  set best_cost 1e18
  foreach net [tree_nets $root_net] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match clkbuf_sram* [[$driver getInst] getName]]} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    set arrival [late $driver]
    if {$arrival eq ""} {
      continue
    }
    set miss [expr {abs($arrival + $stage - $target)}]
    set cost [expr {$miss + ([microns $distance] > 30.0 ? 1000.0 + [microns $distance] : 0.0)}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_distance [microns $distance]
      set best_arrival [expr {$arrival + $stage}]
    }
  }
  set buffer_name clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} [string map {/u_macro {}} $name] _]
  set buffer [odb::dbInst_create $block $sram_master $buffer_name]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block ${buffer_name}_net]
  $pin_net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $pin_net
  $pin connect $pin_net
  utl::info FLW 943 [format "%s on %s, %.1f um away, expected at %.1f ps for a mean of %.1f" \
                       $name [$best getName] $best_distance $best_arrival $target]
}

# leaf balance
# Cluster buffers whose sinks arrive early get delay in front, and those whose sinks arrive more
# than a step after the region's 80th percentile hang one level higher, so that each region's
# sinks arrive within a few picoseconds of one another before the trunk is balanced.
set pad_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set leaf_pads 0

# A sink that the tree builder left on a net that also drives buffers gets a leaf buffer of its
# own, so that it can be balanced like a cluster.
set lone_sinks 0
foreach region $regions {
  foreach sink [tree_sinks [[root_pin $region out] getNet]] {
    lassign $sink pin net
    if {![drives_repeater $net]} {
      continue
    }
    set name clk_lone_$lone_sinks
    incr lone_sinks
    lassign [[$pin getInst] getLocation] x y
    set inst [odb::dbInst_create $block $pad_master $name]
    $inst setLocation $x [expr {$y + [dbu 1.0]}]
    $inst setPlacementStatus PLACED
    set own [odb::dbNet_create $block ${name}_net]
    $own setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $own
    $pin disconnect
    $pin connect $own
  }
}
utl::info FLW 961 "$lone_sinks sinks beside buffers got a leaf buffer of their own"

proc cluster_arrivals {region} {
  set values [dict create]
  set mixed [dict create]
  foreach sink [tree_sinks [[root_pin $region out] getNet]] {
    lassign $sink pin net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_repeater [$driver getInst]]} {
      continue
    }
    if {![dict exists $mixed [$net getName]]} {
      dict set mixed [$net getName] [drives_repeater $net]
    }
    if {[dict get $mixed [$net getName]]} {
      continue
    }
    set value [late $pin]
    if {$value ne ""} {
      dict lappend values [[$driver getInst] getName] $value
    }
  }
  set result [dict create]
  dict for {name list} $values {
    dict set result $name [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
  }
  return $result
}

proc pad_cluster {inst count} {
  global block pad_master leaf_pads
  lassign [$inst getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clk_leafpad_$leaf_pads
    incr leaf_pads
    set pad [odb::dbInst_create $block $pad_master $name]
    $pad setLocation [expr {$x - [dbu 1.0]}] $y
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set input [$inst findITerm A]
    [$pad findITerm A] connect [$input getNet]
    [$pad findITerm Y] connect $net
    $input disconnect
    $input connect $net
  }
}

set leaf_step 15.0
set leaf_share 0.8
set raised 0
foreach region $regions {
  set arrivals [cluster_arrivals $region]
  set target [percentile [dict values $arrivals] $leaf_share]
  dict for {name arrival} $arrivals {
    if {$arrival <= $target + $leaf_step} {
      continue
    }
    set input [[$block findInst $name] findITerm A]
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL" || ![is_clock_repeater [$parent getInst]]} {
      continue
    }
    set higher [[[$parent getInst] findITerm A] getNet]
    set above [$higher getFirstOutput]
    if {$above eq "NULL" || ![is_clock_repeater [$above getInst]]} {
      continue
    }
    $input disconnect
    $input connect $higher
    incr raised
  }
}
utl::info FLW 956 "$raised late clusters hang one level higher"
estimate_parasitics -placement

foreach region $regions {
  set arrivals [cluster_arrivals $region]
  dict set leaf_targets $region [percentile [dict values $arrivals] $leaf_share]
  dict set leaf_before $region $arrivals
}
for {set round 0} {$round < 2} {incr round} {
  set padded {}
  foreach region $regions {
    set target [dict get $leaf_targets $region]
    dict for {name arrival} [dict get $leaf_before $region] {
      set count [expr {int(floor(($target - $arrival) / $leaf_step + 0.5))}]
      if {$count > 0} {
        pad_cluster [$block findInst $name] $count
        lappend padded [list $region $name $arrival $count]
      }
    }
  }
  utl::info FLW 957 "round $round: [llength $padded] clusters padded, $leaf_pads leaf pads in all"
  if {![llength $padded]} {
    break
  }
  estimate_parasitics -placement
  set gained 0.0
  set total 0
  foreach region $regions {
    dict set leaf_before $region [cluster_arrivals $region]
  }
  foreach item $padded {
    lassign $item region name before count
    set gained [expr {$gained + [dict get $leaf_before $region $name] - $before}]
    incr total $count
  }
  set leaf_step [expr {max(5.0, $gained / $total)}]
  utl::info FLW 958 [format "leaf pad step %.1f ps" $leaf_step]
}
foreach region $regions {
  set values [dict values [dict get $leaf_before $region]]
  utl::info FLW 959 [format "region %s: %d clusters at %.1f to %.1f ps, aimed at %.1f" $region [llength $values] \
                       [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $leaf_targets $region]]
}

# branches
# Each region's branch runs from the branch point to its root through repeaters at most 70 um
# apart, and is routed round the macros. Its delay is then set from the measured leaf latency, so
# that the sinks of every region arrive around one time.
set segment 70.0
set heads [dict create]
set offset -9.0
foreach region $regions {
  set tap_x [expr {$trunk_x + $offset}]
  set tap_y [expr {$branch_y + 2.0}]
  set net [clock_buffer clk_tap_$region $tap_x $tap_y $branch_net]
  dict set heads $region [$block findInst clk_tap_$region]
  lassign [[[root_pin $region in] getInst] getLocation] x y
  set end_x [microns $x]
  set end_y [microns $y]
  set length [expr {abs($end_x - $tap_x) + abs($end_y - $tap_y)}]
  set count [expr {int(ceil($length / $segment)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / ($count + 1)}]
    set run_x [expr {abs($end_x - $tap_x)}]
    if {$along <= $run_x} {
      set x [expr {$tap_x + ($end_x > $tap_x ? $along : -$along)}]
      set y $tap_y
    } else {
      set x $end_x
      set y [expr {$tap_y + ($end_y > $tap_y ? 1 : -1) * ($along - $run_x)}]
    }
    lassign [outside_macros $x $y] x y
    set net [clock_buffer clk_branch_${region}_$index $x $y $net]
  }
  [root_pin $region in] disconnect
  [root_pin $region in] connect $net
  set offset [expr {$offset + 4.5}]
}
global_connect
estimate_parasitics -placement

# arrival targets
# The gate output must see the clock between 130 and 180 ps at SS. The late arrival is aimed at
# 146 ps or more, whose early arrival with the 5% derates is above 132 ps.
set gate_floor 146.0
set gate_ceiling 176.0
set common 0.0
foreach region $regions {
  lassign [leaf_latency $region] low high mean
  set middle [expr {($low + $high) / 2.0}]
  dict set middles $region $middle
  set arrival [late [root_pin $region out]]
  set floor [expr {[string match free_* $region] ? $arrival : max($arrival, $gate_floor)}]
  set common [expr {max($common, $floor + $middle)}]
  utl::info FLW 948 [format "region %s: root output at %.1f ps, leaf latency %.1f to %.1f ps" \
                       $region $arrival $low $high]
}
utl::info FLW 949 [format "sinks aimed at %.1f ps" $common]

# Delay goes in at the head of a branch. Where a region's leaf tree is so fast that its gate would
# pass the window, the rest goes in right below the gate.
proc pad_branch {region} {
  global block trunk_master branch_net heads
  set head [dict get $heads $region]
  lassign [$head getLocation] x y
  set index 0
  while {[$block findInst clk_pad_${region}_$index] ne "NULL"} {
    incr index
  }
  set name clk_pad_${region}_$index
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation $x [expr {$y + [dbu 1.5]}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $branch_net
  [$inst findITerm Y] connect $net
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  dict set heads $region $inst
}

proc pad_below {region} {
  global block trunk_master
  set output [root_pin $region out]
  set gated_net [$output getNet]
  lassign [[$output getInst] getLocation] x y
  set index 0
  while {[$block findInst clk_below_${region}_$index] ne "NULL"} {
    incr index
  }
  set name clk_below_${region}_$index
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [expr {$x + [dbu 2.0]}] $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin [$gated_net getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $net
    }
  }
  [$inst findITerm A] connect $gated_net
  [$inst findITerm Y] connect $net
}

set steps [dict create]
foreach region $regions {
  dict set steps $region 20.0
}
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach region $regions {
    set arrival [late [root_pin $region out]]
    set goal [expr {$common - [dict get $middles $region]}]
    if {![string match free_* $region] && $goal > $gate_ceiling} {
      set below [expr {int(ceil(($goal - $gate_ceiling) / [dict get $steps $region]))}]
      for {set index 0} {$index < $below} {incr index} {
        pad_below $region
      }
      utl::info FLW 951 "region $region: $below buffers below the gate"
      dict set middles $region [expr {[dict get $middles $region] + $below * [dict get $steps $region]}]
      set goal [expr {$common - [dict get $middles $region]}]
      incr added $below
    }
    set count [expr {int(floor(($goal - $arrival) / [dict get $steps $region] + 0.5))}]
    for {set index 0} {$index < $count} {incr index} {
      pad_branch $region
    }
    dict set pending $region [list $arrival $count]
    incr added $count
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
  foreach region $regions {
    lassign [dict get $pending $region] before count
    if {$count > 0} {
      set after [late [root_pin $region out]]
      dict set steps $region [expr {max(5.0, ($after - $before) / $count)}]
    }
  }
}

# leaf latency again, since delay below a gate and the SRAM buffers changed it
foreach region $regions {
  lassign [leaf_latency $region] low high mean count
  set arrival [late [root_pin $region out]]
  utl::info FLW 952 [format "region %s: root output %.1f ps, sinks %.1f to %.1f ps (%d)" \
                       $region $arrival [expr {$arrival + $low}] [expr {$arrival + $high}] $count]
}
global_connect

join_regions_by_location
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

estimate_parasitics -placement
foreach region $regions {
  lassign [leaf_latency $region] low high mean count
  set arrival [late [root_pin $region out]]
  utl::info FLW 953 [format "legalized, region %s: root output %.1f ps, sinks %.1f to %.1f ps" \
                       $region $arrival [expr {$arrival + $low}] [expr {$arrival + $high}]]
}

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

# func setup on every failing endpoint, then hold in both modes on the balanced tree
# Hold is repaired to zero slack here and again on the global routes, since the flow's 20 ps
# margin on the placement estimate put 19,947 endpoints into repair.
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -max_passes 20 -verbose
repair_timing -hold -hold_margin 0 -verbose
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0 -allow_setup_violations -verbose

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
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
    incr slvt [string match *_SL [[$inst getMaster] getName]]
  }
}
utl::info FLW 954 [format "%d of %d cells SLVT (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
