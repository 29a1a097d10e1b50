# Sign-off pairs the netlist's registers with the RTL's by name. The stock script re-encodes state
# machines in its first, hierarchical pass and leaves some flip-flops with private names, which
# left 87 RTL registers without a partner (run r08), so every synth call runs without FSM
# extraction and the flip-flops take their output wire's name before mapping.
yosys -import
rename synth stock_synth
proc synth {args} {
  stock_synth -nofsm {*}$args
}

rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  yosys rename -wire t:*DFF*
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
