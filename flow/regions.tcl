source [file join [file dirname [info script]] query.tcl]

set block [ord::get_db_block]
lassign [box_microns [$block getCoreArea]] core_left core_bottom core_right core_top
set keepout $::env(MACRO_ROWS_HALO_X)
lassign [macro_box fakeram7_64x256 u_dec/*] dec_left dec_bottom dec_right dec_top
lassign [macro_box fakeram7_64x256 u_enc/*] enc_left enc_bottom enc_right enc_top
lassign [macro_box fakeram_256x128] row_left row_bottom row_right row_top

# The global placer treats every region as a fence and keeps all other cells out of it. With the
# whole stream band and the centre fenced, the ungrouped cells (port buffers, clock control,
# synchronizers) found no room and placement diverged (GPL-0305), so the stream units get regions
# sized from their cell area, and the centre stays open.
set gutter 2.0
set edge 3.0

proc region {name boxes patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign $box left bottom right top
    odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 930 "region $name holds $members instances"
}

proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 935 "no port $name"
  }
  lassign [box_microns [[lindex [$bterm getBPins] 0] getBBox]] left bottom right top
  return [expr {($left + $right) / 2}]
}

proc unit_area {pattern} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

set band_top [expr {$core_bottom + 0.45 * ($dec_top - $core_bottom)}]
set upper_bottom [expr {$band_top + 2 * $gutter}]
set under_row [expr {$row_bottom - $keepout}]
set pocket_bottom [expr {$core_top - 20.0}]

# The outer CU macros face west and east with about 270 pins each. With the decoder and encoder
# fenced up to their keep-outs, the interface registers of those pins were placed under the row
# and the pin wires overflowed in the 2 um strip beside each macro (run r08), so each outer pin
# edge gets an open channel as wide as the inner ones.
set channel 20.0
set dec_east [expr {$row_left - $channel}]
set enc_west [expr {$row_right + $channel}]

# Each region is one rectangle, because global placement spreads a group over the bounding box of
# its region: with an L-shaped decoder region its cells were placed over the decoder core and
# then piled along the edges of their own (run r10).
#
# The decoder's context states, bin loader, engine and token unit sit together below the west
# end of the macro row, beside the stream input, because their worst paths crossed the whole
# decoder region (run r09). The rest of the decoder stands west of them.
set core_east [expr {$row_left + 42.0}]
set core_top_edge [expr {$under_row - 6.0}]
region dec_core [list [list [expr {$dec_east + $gutter}] $upper_bottom $core_east $core_top_edge]] \
  {u_dec/u_contexts/* u_dec/u_load/* u_dec/u_engine/* u_dec/u_tokens/*}

# The token FIFO (u_tok, 3,072 registers and their read multiplexer, in no region) was legalized
# into the west channel beside this fence at 85 to 98% of the area of 12 um bins, and the last
# detailed-routing violations of run r23 stood there. The decoder region, about 43% full, ends
# 12 um short of the channel, and the token FIFO spreads into the strip between.
set tok_strip 12.0
region dec [list [list [expr {$core_left + $edge}] [expr {$dec_top + $keepout}] [expr {$dec_east - $tok_strip}] \
  [expr {$pocket_bottom - 2 * $gutter}]]] {u_dec/*}

# The encoder filled 28% of its region while the open centre was placed at 67 to 74% (runs r08
# and r10), so the encoder keeps only the east strip above its context macro.
region enc [list [list $enc_west [expr {$enc_top + $keepout}] [expr {$core_right - $edge}] $core_top]] \
  {u_enc/*}

# register block in the north-west pocket under its pins
region regs [list [list $core_left $pocket_bottom $dec_east [expr {$core_top - $edge}]]] \
  {u_regs/* u_reg_port/*}

# Along the south band the stream flows west to east: the unpacker over the input pins, the packer
# over the output pins, and rate control between them, east of a gap that the clock trunk takes
# north from core_clk. Run r10 placed the unpacker at the east end of the band.
set stream_density 0.60
set band_height [expr {$band_top - $core_bottom}]
set trunk_gap 3.0
set clock_x [port_x core_clk]
region unpack [list [list [expr {$dec_right + $keepout + $gutter}] $core_bottom \
  [expr {$clock_x - $trunk_gap}] $band_top]] {u_unpack/*}

set pack_right [expr {$enc_left - $keepout - $gutter}]
set pack_left [expr {$pack_right - [unit_area u_pack/*] / ($stream_density * $band_height)}]
region pack [list [list $pack_left $core_bottom $pack_right $band_top]] {u_pack/*}

set control_left [expr {$clock_x + $trunk_gap}]
set control_right [expr {$pack_left - 2 * $gutter}]
set control_height [expr {max($band_height, [unit_area u_rc/*] / ($stream_density * ($control_right - $control_left)))}]
set control_top [expr {$core_bottom + $control_height}]
region rate [list [list $control_left $core_bottom $control_right $control_top]] {u_rc/*}

# The requantizer reads the CU buffer under the macro row and feeds the encoder to its east. Left
# open, the placer spread it over the centre, the channels and the north-west edge, and the
# sign-hiding unit's stages lay about 100 um apart (run r12, -282.3 ps), so it gets the east of
# the centre from under the macro row down, sized from its cell area. At 62% (run r14) its router
# markers were twice as dense as in the decoder and encoder regions, so it is sized at 55%, down
# to the top of the rate control region.
set rq_density 0.55
set rq_left [expr {$core_east + 2 * $gutter}]
set rq_right [expr {$row_right + $channel - 2 * $gutter}]
set rq_height [expr {[unit_area u_rq/*] / ($rq_density * ($rq_right - $rq_left))}]
set rq_bottom [expr {max($upper_bottom, $control_top + 2 * $gutter, $core_top_edge - $rq_height)}]
region rq [list [list $rq_left $rq_bottom $rq_right $core_top_edge]] {u_rq/*}
