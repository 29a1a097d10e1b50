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
read_db $out/gated_tree_cts.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# insert_buffer gave each new net the name of its buffer, and read_spef takes the nodes of such a
# net for pins of the buffer, so the leaf nets are renamed. The turned macro's clock pin has no
# access point, so it leaves the routed copy with its own clock buffer.
foreach net [$block getNets] {
  if {[string match *_leaf* [$net getName]]} {
    $net rename [string map {/ _} [$net getName]]_net
  }
}
set ram_clock [[$block findInst u_ram] findITerm clk]
set ram_net [$ram_clock getNet]
$ram_clock disconnect
odb::dbInst_destroy [[$ram_net getFirstOutput] getInst]
odb::dbNet_destroy $ram_net

set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $out/gated_tree_route_drc.rpt -verbose 0
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/gated_tree.spef
write_db $out/gated_tree_routed.odb

# the same parasitics without the io leaf net
set handle [open $out/gated_tree.spef]
set text [read $handle]
close $handle
regexp {\n\*(\d+) u_io_io_clk_leaf\d*_net\n} $text -> index
set handle [open $out/gated_tree_cut.spef w]
set keep 1
foreach line [split $text \n] {
  if {[string match {\*D_NET *} $line]} {
    set keep [expr {[lindex $line 1] ne "*$index"}]
  }
  if {$keep} {
    puts $handle $line
  }
}
close $handle
