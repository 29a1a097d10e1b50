# Sign-off pairs the netlist's registers with the RTL's by name, and 87 RTL registers found no
# partner in run r08. The stock script extracts state machines in its first, hierarchical pass,
# whatever SYNTH_ARGS says, and leaves some flip-flops with private names, so every synth call
# runs without FSM extraction and the flip-flops take their output wire's name before mapping.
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
