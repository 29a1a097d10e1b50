# Sign-off pairs the netlist's registers with the RTL's by name, and 87 RTL registers found no
# partner in run r08. The stock script extracts state machines in its first, hierarchical pass,
# whatever SYNTH_ARGS says, and leaves some flip-flops with private names, so every synth call
# runs without FSM extraction and the flip-flops take their output wire's name before mapping.
yosys -import
rename synth stock_synth
set arrays_mapped 0

# Register arrays become flip-flops before the first synth call. Its memory pass would join an
# array's words into wider words and name each flip-flop by its place in the wide word (in run
# r10, the flip-flop named multiple_q[1][12] held multiple_q[9][3]).
# The memory pass of every call also turns constant tables into ROMs and would merge the register
# that addresses one into its read port. In r12 that gave u_enc.u_residual's step_q a second copy,
# four flip-flops with private names that held DIAG4[step_q], so no call merges read registers.
proc synth {args} {
  if { !$::arrays_mapped } {
    yosys proc
    yosys memory -nowiden -nordff
    set ::arrays_mapped 1
  }
  stock_synth -nofsm -nordff {*}$args
}

rename dfflibmap stock_dfflibmap
proc dfflibmap {args} {
  yosys rename -wire t:*DFF*
  stock_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
