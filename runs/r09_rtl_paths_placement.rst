Run r09: decoder and encoder path changes, placement trial
==========================================================

Variant ``base`` in a separate build folder, three threads on cores 12 to
14 while r08 routed on cores 0 to 11, from commit 633c64a (merged into
main after run r08). Synthesis, floorplan and placement were rebuilt; the run
stopped after detailed placement. Its thread count differs from the twelve
of r07, so the placement is not the one that twelve threads would give.

RTL changes
-----------

Logic-only timing of r07's synthesized netlist left the decoder 112 ps and
the encoder 419 ps at SS, so any long wire broke them after placement.
The changes aim at 450 ps of logic-only slack in both units:

* the decoder engine's flush and start requests, the bin decision and the
  operation fire come from registers or are formed beside the parser, so
  the bin no longer waits for the parser's state decode;
* range - offset - 1 is held in a register and formed with each update,
  the range multiples for the bypass compares and the enough-bits test are
  registers, and a unary prefix run of four bins continues on one compare;
* the next bin's state, row and range table lookups move into a unit of
  their own (``txr_dec_load``), and the token queue with the bypass
  accumulator into another (``txr_dec_tokens``);
* the context states take a per-state write select from a register, reads
  compare the pending index beside the 154-way mux, the first read port is
  indexed from its own register and the save word is selected one-hot;
* the encoder writes a context update a cycle after its bin from a pending
  register and forms the QP delta from a registered output QP;
* the CU buffer forms each request's row and phase (division by 3) before
  arbitration and selects them one-hot.

The bench passes 15 of 15 with the same 16,384 steps in 28,704 cycles.
Mutants pass 27 of 30 and 20 of 20 (1,204 s); the survivors are 14, 17 and
27. Mutant 14 is new: ``rtl/txr_dec_tokens.sv`` line 62, the push condition
of the bypass accumulator held at 1, which pushes a bypass token on every
fire instead of after four bins. It was not simulated by hand, and no test
yet tells it apart. Coverage reads 95.8% of lines (5,062 of 5,283) and
95.0% of branches (2,240 of 2,358).

Logic-only timing
-----------------

Synthesized netlist, SS, func constraints, ideal clocks, no scan flops:

=======  ==============  ==============  ====================
unit     r07 worst (ps)  r09 worst (ps)  endpoints under 450
=======  ==============  ==============  ====================
u_dec    112             317             1,328 to 941
u_enc    419             442             12 to 1
u_rq     312             312             655 to 641
u_cub    234             345             36 to 17
=======  ==============  ==============  ====================

Placement
---------

=============================  ==========  ==========
SS, func, placement estimate   r07         r09
=============================  ==========  ==========
WNS (ps)                       -1320.7     -1705.3
TNS (ns)                       -1291       -946
failing register endpoints     5,068       4,603
u_dec worst (ps) / TNS (ns)    -1321/-927  -1705/-814
u_enc worst (ps) / TNS (ns)    -1085/-341  -364/-107
legalized HPWL (um)            1,669,519   1,522,192
synthesized cells              192,330     194,085
=============================  ==========  ==========

The encoder's failures largely went, the decoder's did not. The worst path
runs from the context read index through buffers across the context array
(about 530 ps), the read mux and three wire buffers to ``txr_dec_load``
(about 530 ps), then the table lookup into ``op_row``. About 1.5 ns of its
2.9 ns arrival is wire, repair buffers and slew. The decoder region spans
about 100 x 200 um, and the parser, the context states and the load unit
are placed far apart in it. Cells without buffers and ties rose from
173,043 to 174,881.

The decoder's worst paths are now physical: the context states, the load
unit and the engine need to sit together (a placement group of their own
inside the decoder region), and the gates on those wires need sizes for
the routed loads. Registering the context read before it fans out would
need a prediction two bins ahead with four read ports, which was not
attempted.

Not done
--------

The clock stage, gatesim, the unit benches and a placement at twelve
threads were not run on this RTL. The requantizer lanes (312 ps
logic-only) and the encoder tree's queue count (442 ps) are unchanged.
