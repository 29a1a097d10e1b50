# trunk, taps and branches at double spacing on M6 and M7
# The deck forbids wires whose width is an even multiple of the minimum against the layer's
# direction (M6.W.3, M7.W.3), and the double-width rule of run r15 left 26 such markers on the
# clock branches, so the rule keeps the minimum width.
create_ndr -name clock_trunk -spacing {M6:M7 *2}
# The pads that delay a branch stand 1.5 um apart in a chain, and each of their stubs climbs to
# M6. With the rule on them, global routing of run r17 counted about 200 tracks in the gcells of
# the chain (21 there), kept them over capacity for 29 iterations, and then took the rule off a
# far branch instead. The stubs keep the default rule.
set trunk_nets [dict create trunk 0 tap 0 branch 0]
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clk_(trunk|tap|branch)_.*_net$} [$net getName]  -> kind]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    dict incr trunk_nets $kind
  }
}
if {[dict get $trunk_nets trunk] != 2 || [dict get $trunk_nets tap] < 5} {
  utl::error FLW 950 "expected 2 trunk nets and at least 5 tap nets, found $trunk_nets"
}

# M6 is the only horizontal layer over the CU macros, and with the platform's 25% reserve
# global routing of r13 ended with 441 overflows there and on M7 (27% and 12% used overall). The
# upper layers carry no cell pins, so they keep a reserve of 10% only.
set_global_routing_layer_adjustment M6-M7 0.10

# non-leaf clock nets on the two upper layers, leaf nets with the signals
set_routing_layers -clock M6-M7
