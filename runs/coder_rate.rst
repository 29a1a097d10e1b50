Run coder_rate: cycle account of the workload
=============================================

The workload run of the top testbench measured 16,384 coder steps in 28,704
core_clk cycles on the frozen RTL (commit 633c64a, repository at 6859e2b), a
rate of 0.571 against the specification's 0.8. This record counts where the
cycles go, follows the decoder changes made against the largest causes, and
gives what still limits the rate.

Method
------

``tb/perf/txr_cycle_account.sv`` is bound into ``argentite_txr`` and reads
the decoder's fire, operation and parser state, the CU buffer handshakes and
the token FIFO space. The testbench itself is not changed. Each cycle of the
window that the bench measures (first input beat to last output beat) gets
exactly one cause, in the order of the table. A cycle in which the decoder
fires an operation counts as decoding. Cycles before the first operation are
pipeline fill, and cycles after the last one are drain. The parser gaps are
also counted by parser state. The command is::

   taskset -c 8-14 tb/perf/coder_rate.sh build/perf

It builds the bench with Verilator, runs ``+test=workload`` and prints the
figures, the table and the 25 largest gap states, and fails when the run
does not pass or prints no table. The window's sum equals the bench's
``FIGURE cycles`` in every run below, and the workload took the same
24,895 cycles on 981f921. The decoder fires 16,483 operations
for the 16,384 steps. A regular or terminate bin is one operation and one
step, so the 99 more are bypass operations where the decoder splits a run
that the model counts as one step.

Cycles before and after
-----------------------

=========================================  ================  ================
cause                                      6859e2b           b421759
=========================================  ================  ================
regular bin decoded                        13,858 (48.3%)    13,858 (55.7%)
bypass run or terminate decoded            2,625 (9.1%)      2,625 (10.5%)
context read wait, not predicted           297 (1.0%)        119 (0.5%)
context read wait, predicted wrong         179 (0.6%)        248 (1.0%)
parser gap between syntax elements         9,374 (32.7%)     5,520 (22.2%)
CU buffer side or group write wait         678 (2.4%)        335 (1.3%)
CU buffer wait, next buffer not released   655 (2.3%)        734 (2.9%)
token FIFO full, encoder behind            584 (2.0%)        995 (4.0%)
input bits not ready                       0                 0
program switch and segment start           160 (0.6%)        160 (0.6%)
CTB boundary (neighbour line, end of CTB)  222 (0.8%)        222 (0.9%)
decoder clock stopped                      0                 0
pipeline fill before the first bin         34 (0.1%)         34 (0.1%)
pipeline drain after the last bin          38 (0.1%)         45 (0.2%)
total                                      28,704            24,895
steps per cycle                            0.571             0.658
=========================================  ================  ================

The requantizer was busy in 51 (before) and 63 (after) of the cycles in
which the decoder waited for a free CU buffer, so those waits are the
encoder's, as are the token FIFO waits.

Diagnosis
---------

A regular bin whose context was read a cycle ahead already took one cycle:
the engine fires back to back while the parser issues the next operation in
the fire cycle. The loss was between syntax elements. After most elements
the parser took a cycle of its own in a state that acts on the registered
result, and often a second or third one that only moved to the next state,
while the engine waited. Context reads were a small part (476 cycles).

Changes
-------

The parser step that follows a bin is formed for both values of the bin and
selected by it (the fire path), for more syntax elements, and the context
read for the next bin is selected a cycle ahead for them. Each step was
measured with the command above and passed the bench.

====================================================  =======  ======  ======
change                                                commit   cycles  rate
====================================================  =======  ======  ======
frozen RTL                                            6859e2b  28,704  0.571
constant and copied registers removed                 ca7edfc  28,704  0.571
1. residual coding: last position with the last       52250b7  27,840  0.589
   prefix bin, signs after greater1, next sub-block
   with the group end
2. intra mode bins with the flag, 4x4 luma flags      c9a889c  27,297  0.600
1. remaining values: suffix with the prefix end,      0c3452e  26,892  0.609
   next sub-block flag read ahead
2. part_mode and chroma mode bins                     e368314  26,565  0.617
2. cu_skip_flag and pred_mode_flag                    220b897  26,346  0.622
2. root transform split, SAO offsets, QP delta        da81ace  25,825  0.634
2. motion vector differences, reference indices       8a0d181  25,529  0.642
2. cbf_cr into the luma flag of a 4x4 split           a019efd  25,446  0.644
3. read-ahead of the first bin after the last         c64cf66  25,122  0.652
   position and after a split child
3. next quadtree node visited at the CU end           b421759  24,895  0.658
====================================================  =======  ======  ======

The rows are in commit order. Group 1 is residual coding, group 2 the
coding unit, prediction unit and transform tree syntax, group 3 the
read-ahead and the coding-unit end.

No new path starts at the engine's bin or bypass result except through the
final select of the fire path, which existed. Paths that changed or were
added, register to register:

* parser registers (``cur``) through the fire-path steps of the states above
  and the select by the bin to ``cur``, ``op_q``, ``op_pending``,
  ``op_idle`` and ``op_ready``;
* ``cur`` and ``result_value`` through the last-position logic to ``cur``
  (suffix states), and through the group end to the issue of
  coded_sub_block_flag (``op_q``, ``op_ready``, ``context_index``);
* ``cur`` through the prefix length and the suffix chunk to ``op_q``
  (remaining values, motion vector differences, SAO offsets);
* ``cur`` and ``result_value`` through the transform unit start to ``op_q``
  after the QP delta's sign, and ``cur`` through the root split condition to
  ``op_q`` with the CU token and rqt_root_cbf;
* ``cur`` through the next quadtree node's position, the picture bounds and
  its split context to ``cur`` and ``op_q`` at the coding-unit end;
* ``cur`` through the new read-ahead indices (first bin after the last
  position, the next node's split context and first CU bin) to
  ``read_index`` and ``context_index``;
* ``engine_fire`` and the parser state to the enable of ``mpm_candidates``;
* ``engine_value`` to the intra remainder value register, as the existing
  sign and suffix steps do;
* ``range_q`` to the bypass compares in place of a copy of it, and
  ``ctx_step_q`` to the encoder's init tables in place of a copy of it.

A Yosys reading of the decoder alone with generic gates (``synth -flatten``,
``abc -g``, ``ltp -noff``) counts gate levels without cell delays or
placement. It gives 65 levels on 6859e2b, to a table-lookup register, and
between 61 and 71 on the commits above, the count moving by several levels
between commits that do not touch the path. On b421759 and 981f921 the
longest path (68 and 71 levels) starts at the residual scan cursor, passes
the choice of the next coefficients and the end of the group, and ends at the
decoder's start and flush registers through the parser's next state. The
group end now also takes the next sub-block's step (52250b7), which adds a
selection after that decision. Placement was not run, so the placed WNS of
-93.4 ps at SS is not re-measured, and this path is the first to check in
the next placed run. If it fails, taking the next sub-block back into a
state of its own undoes the added selection at a cost of one cycle a group.

What limits the rate
--------------------

The 5,520 gap cycles that remain are steps that still take a parser cycle
of their own. The largest are the levels of coefficients without a remaining
value, two a cycle (``S_RES_REMAINING``, 493), the coding-unit end write
(``S_CU_END``, 337), the first significance bin after the last position,
whose context the parser forms a cycle later (``S_RES_SIG``, 265), the
transform and coding quadtree walk (``S_TT_NODE``, ``S_CQT_APPLY``,
``S_CQT_SPLIT_DONE``, ``S_TT_CBF_LUMA_DONE``, 867), the level commit and
prefix end of remaining values (444) and the intra mode derivation after the
mode bins (687). Each needs either the bin's or a bypass result's value
deep in its logic, or more than one level written a cycle. Without any
parser gap the workload would take about 19,000 cycles (0.86).

The downstream waits grew from 1,239 to 1,729 cycles as the decoder got
faster. The token FIFO fills (995) and the next CU buffer is not released
(734) while the encoder re-encodes the CTB before, so the encoder and the
one-CTB limit of the rate feedback bound the rate next. The CU buffer side
writes wait 335 cycles for the rqb clock gate, whose enable follows a
pending decoder write one registered cycle late.

Three groups of changes leave the rate at 0.658. It stays open against the
specification's 0.8.

Checks
------

On commit 981f921, which has the RTL of b421759 with the root split flag
declared ahead of its use and the flush and start registers decoded
without the fire path::

   taskset -c 8-14 signoff run signoff/argentite_txr.toml --only lock,design,bench,mutants,coverage -j 3 --out build/signoff-ci2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        15 of 15 items passed, 589 s
   PASS  coverage     3 of 3 items passed, 634 s
   PASS  mutants      2 of 2 items passed, 1660 s

Coverage is 96.0% of lines and 95.2% of branches, and the mutants reach 26
of 30 over all modules and 19 of 20 in control logic. The same run on
82633d5 gave the same figures. One survivor is in the
new read-ahead: a state bit stuck at 1 in the match of the chroma mode
states in the prediction of the next context. A wrong prediction only costs
a read cycle, and the testbench bounds no cycle count of a case, so no run
catches it. It is listed as a weakness of the bench. ``make unit-tokens
unit-tokens-cases`` passes, the bad accumulator case failing as it must.
