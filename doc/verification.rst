Verification
============

The top-level testbench ``argentite_txr_tb`` is self-checking and is
written from this specification independently of the RTL. It drives the
input bus, the register port and the three clocks and resets, and compares every
output beat with the output of the reference model in ``model/``. Test
inputs are written by the project and kept in ``tests/cases/``, one folder
per case with its input beats, expected output beats, register writes,
figures and the reference model's decoder tokens.

The datapath is checked bit-exactly with rate control in fixed-QP mode,
because the decisions of budget mode depend on where the STC ticks fall,
which the model cannot predict. Budget mode is checked separately from the
rate log against the control law. All runs also check these port rules
of Interface, Stream beats, Registers and Resets:

* in_ready, out_valid and reg_ack are never unknown once their domain is
  out of reset
* reg_ack rises only on a request and falls only after reg_req, except
  around a reset
* in_ready and out_valid are 0 during a core reset, and reg_ack during a
  register port or core reset, within the assertion delays given there
* reg_rdata is 0 with the acknowledge of every write and at the end of
  every register port reset

The last rule was seen to fail on copies of ``txr_reg_port`` in the build
folder, one in which reg_rdata resets to 2 and one in which it takes bit 0
as 1 from a write. Both fail ``regs``, ``reset_reg``, ``reset_core`` and
``findings``, and the first also fails ``reset_all``.

Bench runs
----------

A run is selected with ``+test=NAME`` and seeded with ``+seed=N``.
``+only=NAME`` limits ``findings`` to its case NAME, and a name that it does
not hold fails the run. A run that cannot load its case files, stops making
progress, or ends with any error counts as failed.

.. list-table::
   :header-rows: 1
   :widths: 16 62 22

   * - run
     - stimulus and checks
     - covers
   * - ``workload``
     - Four programs interleaved with the rate reduced, including CTBs that
       leave the requantizer idle while the encoder reads, encoder reads and
       requantization in one buffer, and a CTB of 64 8x8 CUs. The run prints
       ``FIGURE steps N`` (the model's coder steps in the input) and
       ``FIGURE cycles N`` (core_clk cycles from the first input beat to the
       last output beat). Their ratio must be at least 0.8. The cycle
       count is held to its record (Cycle records).
     - findings 1, 4 and 15, the stated coder rate, activity for power
   * - ``budget``
     - Programs in budget mode while the rate log is polled. Every entry is
       checked against the control law and against the fullness that the
       logged bits and the elapsed ticks allow, across an STC reset and a
       stopped stc_clk during traffic. After the traffic the fullness must
       drain, and by no more than the ticks allow.
     - rate control law, case 20
   * - ``findings``
     - The cases ``sdh``, ``infer``, ``parse``, ``switch``, ``passthru``,
       ``wpp_switch``, ``init_switch``, ``picparams``, ``small_cu``,
       ``run_ahead``, ``luma_inferred``, ``chroma_4x4``, ``merge_one``,
       ``last_origin``, ``bypass_level``, ``tall_picture``,
       ``release_wait`` and ``segment_address``, each checked bit-exactly
       and against SCOPE_COUNT,
       with all three resets at their minimum lengths between cases. In
       ``run_ahead`` a sparse CTB follows a dense one in each CU buffer, so
       the decoder writes the whole sparse CTB before the requantizer starts
       it, and the side information of its 8x8 cells is read only after
       later cells of the same row and column have been written. Each of the
       four cases after ``run_ahead`` holds many instances of one place where
       the element after a bin is not the one that the decoder's fire-path
       table names.
       ``model/gen_cases.py`` prints how often the place occurs in the
       model's decoding of the case and stops when it does not occur.
       Counted on ``workload``, the places of ``luma_inferred`` and
       ``merge_one`` occur 0 times. In ``bypass_level`` an 8x8 intra CU
       with cu_transquant_bypass_flag 1 holds -2, -2, -32768, -1, 7 and 2 at
       scan positions 10, 9, 8, 5, 3 and 0 of its first group.
       ``tall_picture`` holds an I picture and a P picture of 64x4040 in
       segments of 16 CTBs, with every CU of the P picture skipped, so that
       CTB row 63 holds eight sample rows. ``release_wait`` holds two
       streams of two programs at fixed QPs 42 and 5, one CTB per segment,
       in which a CTB of skipped 8x8 CUs follows one whose encoding waits on
       the requantizer and comes before a single skipped CU and a coded CTB
       of the other program. ``segment_address`` holds decoded slices
       behind a forwarded slice of their picture, one of them across the
       end of a CTB row, and first decoded segments after the reset at CTB 2
       of a 192x192 picture and at CTBs 1 and 3 of a 112x88 picture.
       ``passthru`` then runs twice
       more after a core reset, with every program in budget mode at its
       fixed QP and stc_clk stopped, first with every reserved input bit at 0 and then at
       1 (sideband bits 15:9 of every beat, descriptor bits 59 and 127:115).
       Both runs must give the model's output, and they must leave the same
       value at every register address and the same rate log.
     - findings 2, 3, 5, 8, 9, 13 and 14, cases 16 to 18, 21, 22, 24 and 25,
       reserved bits (Interface, Stream beats and Descriptor), picture
       height (Interface, Descriptor), unchanged levels (Microarchitecture,
       Requantization of one level)
   * - ``reset_core``
     - core_rst_n alone for 30 ns in mid-traffic at two points of the
       stream, with every region idle, and at each step of a register read.
       The read must return either the value before the reset or the reset
       value, and both outcomes must occur. Traffic and a register access
       follow in the first cycle after each reset.
     - findings 6 and 10, case 19
   * - ``reset_reg``
     - reg_rst_n alone for 60 ns while traffic runs, at each step of a read
       or write. A cut write must leave the old or the new value, a cut read
       that completes must return the old value, and the configuration must
       survive.
     - register port reset
   * - ``reset_stc``
     - stc_rst_n alone for 80 ns, four times during traffic, then stc_clk
       stopped and restarted. The stream and the registers must be
       undisturbed.
     - finding 7
   * - ``reset_stc_log``
     - Budget mode with the rate log polled while stc_rst_n is pulsed for
       80 ns in mid-traffic, 50 ps before an stc_clk edge, 50 ps after one,
       at a random phase, and together with reg_rst_n. Besides the checks of
       ``budget``, each pair of a program's log entries must show the drain
       of the ticks between them, less four ticks and six more for each STC
       reset in between, wherever the fullness cannot have reached zero. In
       idle, a 40-tick STC reset must credit no tick, a read in the first
       reg_clk cycle after a minimum STC reset must see no false credit, and
       the ticks after each release must drain. All three resets together
       in mid-traffic follow, then the case again with one more STC reset.
     - finding 7, case 19 in the STC domain
   * - ``reset_all``
     - All three resets at their minimum lengths from a random start state,
       alone and together, and at each step of a register write in three
       patterns. Each is followed by a short case.
     - finding 6, case 19
   * - ``regs``
     - The reset value of every address, writes of all ones, distinct
       values and zeros, the reset values again after a core reset, and
       STATUS while idle and under traffic.
     - Interface, Registers
   * - ``backpressure``
     - Cases with random input gaps and output stalls, one with every output
       beat paced, and one with only its last four beats paced at one in
       2000 cycles, so that the closing bytes of the final slice wait in the
       encoder after its last token. Every stream must complete.
     - stream beat rules
   * - ``log_collision``
     - A LOG_B read served in the core_clk cycle of a new rate log entry,
       with the log empty and with it full. The push is located from the
       ports and the read is swept over two cycles either side. No entry
       may be lost unless the overflow bit shows it. It failed at the
       collision cycle in both cases until the pop was made to reach rate
       control in the cycle of the read.
     - Interface, Concurrent requests

The reserved-bit runs were seen to fail on three copies of the RTL of
2fd5c3f in the build folder: one whose encoder takes its transform skip
enable from descriptor bit 115, one whose program number takes sideband
bit 9, and one whose SCOPE_COUNT also counts descriptors with bit 127 set.
The first two fail on the output and the third only on SCOPE_COUNT.
Everything else in the twelve runs passes on each copy.

Cycle records
-------------

Every case that a run streams with no input gaps and no output stalls is
held to the design's measured schedule: the core_clk cycles from its first
input beat to its last output beat, which the bench prints for every case.
This covers ``workload``, the cases of ``findings``, and the cases that
follow the resets in ``reset_core`` and ``reset_all``. The records are in
the bench, one per case. They were measured in the twelve runs of the
sign-off bench list at a core_clk period of 1.25 ns, on the RTL of commit
3a18746. The workload's record is its 24,941 cycles.

The records are the schedule of that RTL, not a requirement. The
specification's coder rate of 0.8 would bring the workload under 20,480
cycles, and it stays open (Specification, Coder rate, and the pending
list).

A case fails when it takes more than four cycles over its record, which is
the bench's performance regression bound. It also fails when it takes more
than four cycles under its record. That side asks nothing of the design
that a user relies on. It keeps the records, and the figures that cite the
workload's count, true to the RTL, so that a change that speeds a case up
is measured again and the records are renewed with its run and commit. A
case with no record fails, and so does a recorded case at another core_clk
period. The four cycles cover where the reg_clk and stc_clk edges fall
against the stream. ``switch`` took 18,508 to 18,510 cycles in the runs
that stream it, and every case varied by at most one cycle over nine seeds
of ``workload``, ``findings`` and ``reset_core``.

Each branch was seen to fail. The mutants 15, 27 and 29 of the sign-off
draw were applied by hand to a copy of the RTL in the build folder, each
switched on by a plusarg of its own: the bypass push condition of
``txr_dec_tokens`` ORed with 1, the enable pin of the rqb clock gate ORed
with 1, and the prediction of the next context cleared in
``S_INTRA_CHROMA0_DONE``. The last is smaller than the draw's mutant (34
cycles more on the workload against 137). With each of them ``workload``,
``findings``, ``reset_core`` and ``reset_all`` fail, except that with the
rqb gate held open only ``findings`` (``switch`` 18,502 cycles,
``init_switch`` 5,990) and ``reset_core`` (``switch`` 18,500) fail. A run
of ``reset_core`` with ``+short=budget`` fails on the missing record, and
``workload`` at ``+period_ns=1.0`` on the period.

The cycle counts of the program switch that findings 13 and 14 bound are
not visible at the ports. The cases ``wpp_switch`` and ``init_switch`` make
the worst switch occur, and its count is checked in the coders.

**Open.** The check that bounds the switch cycle count in the coders is
named here once it exists.

STC reset and the Gray counter
------------------------------

``reset_stc_log`` passes on the current RTL, in which the STC Gray counter
clears on the asynchronously asserted reset state (Design review, case 19).
The hazard of that clear cannot be seen in RTL simulation. There the
asserted state reaches all 16 count flops in one zero-delay step and is
sampled whole at the next stc_clk edge, so no bit clears an edge before
its neighbour and none goes metastable. A copy of ``txr_stc_ticks`` in
which every count bit clears or counts at random at an stc_clk edge within
1 ns of the assertion also passed the run, with five seeds and seven such
edges. Rate control blocks the credit from the third core_clk edge after
the assertion, the count needs four registers to reach the credit stage,
and the reset holds for at least two stc_clk edges, which clear every bit.
The fault is therefore one of timing. The clear reaches the count flops on
an untimed path, and a flop whose clear arrives inside its setup window can
go metastable. Only a gate-level simulation with SDF timing checks, or a
model that lets such a flop resolve late, could show it.

The run was also checked against copies of ``txr_stc_ticks`` made in the
build folder. It passes on a copy that clears the count two stc_clk edges
after the assertion, as a timed clear on the synchronized reset would. It
fails on a copy that credits ticks while the STC reset state is set (the
fullness falls to 0) and on one that never takes a new reference (the
drain floor is missed).

The finding numbers are those of the Design review. The bench also runs on
the synthesized and routed netlists through the sign-off command, which
covers the netlist runs named there.

Decoder token bench
-------------------

``txr_dec_token_tb`` (``tb/unit/txr_dec_token_tb.sv``) drives
``txr_cabac_dec`` alone through every case in turn, with a reset before
each. It makes the descriptor and RBSP transfers from the case's input
beats as the unpacker does, without emulation prevention bytes, NAL and
slice segment headers or passed-through segments, and stalls the token,
group write and side information ready inputs at random. Every token is
compared in order with the reference model's (``tokens.hex`` of the case).
The run fails on the first token that differs, on a token beyond the
model's, when no token arrives for 20,000 cycles, and when the decoder is
still busy 200 cycles after its last token.

The top-level bench sees the token stream only through the re-encoded
output, and this bench holds the decoder to the stream itself. In
particular the bypass bins of one syntax element fill their tokens four at
a time, and only the element's last token can hold fewer, as the coder step
count assumes (Microarchitecture, Decoder to encoder). ``make
unit-tokens`` builds it with Verilator and runs it (``+seed=1``), and
``make unit-tokens-cases`` runs it on a copy of the token unit with that
push condition held at 1, which must fail. CI runs both. It is not a
sign-off bench, because the sign-off mutant draw mutates the flattened top,
whose bench cannot see the tokens. The top-level bench catches that mutant
only through its cycle records (Mutant survivors).

Unit benches
------------

Every unit bench in ``tb/unit/`` has a make target (``tb/unit/unit.mk``).
``tb/unit/unit_bench.sh`` builds the bench with Verilator, runs it on every
case that it takes, and exits with 0 on a pass, 1 when a check fails and 2
when the bench cannot build or run. A run must end with exit status 0 and
print its closing line, so a bench that stops early fails. ``make unit``
runs them all.

.. list-table::
   :header-rows: 1
   :widths: 20 56 12 12

   * - target
     - bench and checks
     - time (s)
     - CI
   * - ``unit-io``
     - ``txr_io_tb``: unpacker, register port and block, rate control and
       STC ticks with the io clock gate. The rate log is read through the
       register port and held to the control law, with STC resets and a
       stopped stc_clk in mid-traffic, SCOPE_COUNT and STATUS.
     - 25
     - yes
   * - ``unit-registers``
     - ``txr_regs_tb``: register map, log pops, SCOPE_COUNT, and core and
       register port resets at every phase of a read and a write, alone and
       together, with an access in the first cycle after each.
     - 61
     - yes
   * - ``unit-stc-ticks``
     - ``txr_stc_ticks_tb``: every tick counted in the STC domain is
       credited once, less at most one at each STC reset, across resets of
       several lengths, a stopped stc_clk, a saturated pending count and a
       core reset.
     - 33
     - yes
   * - ``unit-token-fifo``
     - ``txr_token_fifo_tb``: token order and the full and empty flags with
       both sides on gated clocks.
     - 20
     - yes
   * - ``unit-rate-control``
     - ``txr_rate_ctrl_tb``: random requests, bit reports and ticks. The
       trace of what the unit accepted is held to the control law by
       ``txr_rate_ctrl_check.py``.
     - 23
     - yes
   * - ``unit-unpacker``
     - ``txr_unpack_tb``: directed and random streams with resets in
       mid-traffic, then every case against the descriptors, pass queue
       records and slice data expected by ``txr_unpack_case.py``.
     - 59
     - yes
   * - ``unit-requant``
     - ``txr_rqb_tb``: CU buffer and requantizer at 2 lanes on every case,
       once with the encoder reading each CTB after it is done and once
       interleaved. The levels and nz flag of every group and the CTB's
       output QP are compared with the model's CU buffer trace.
     - 78
     - no
   * - ``unit-packer``
     - ``txr_pack_tb``: packer on every case, from the pass queue entries
       and slice data bytes to the output beats of ``out.hex``.
     - 45
     - no
   * - ``unit-encoder``
     - ``txr_enc_tb``: encoder on every case, from the model's tokens, CU
       buffer contents and side outputs to the slice data bytes and bit
       reports.
     - 56
     - no
   * - ``unit-decoder``
     - ``txr_cabac_dec_tb``: decoder on every case with 20% random stalls.
       Its tokens, group writes and side information writes are compared
       with the model's by ``txr_cabac_dec_case.py``.
     - 84
     - no
   * - ``unit-tokens``
     - ``txr_dec_token_tb`` (Decoder token bench)
     - 81
     - yes

The times are wall-clock times of the make target, build included, pinned
to cores 8 to 14, from one sequential run of every target on commit
2a39627 (``make unit-NAME``), in which ``unit-cases`` took 200 s. Other
jobs shared those cores, and an earlier run took up to 2.3 times as long
(``unit-packer`` 104 s). The Verilator build takes most of the time of the
six benches in CI.

CI runs the six benches that check themselves, about 3.7 minutes in all,
and ``unit-tokens`` as before. The four benches that take their inputs
from the reference model run it on every case first, which with the build
takes 4.4 minutes more, and the top-level bench in CI already compares the
same data paths bit-exactly. They run outside CI with ``make unit``.

``make unit-cases`` runs every CI bench on a copy of one RTL file with one
fault put in by sed in the build folder, and each must fail with exit
status 1. CI runs it. ``make unit-cases-model`` does the same for the four
benches outside CI, and each failed on its fault with the RTL of commit
2a39627.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - bench
     - fault
     - first failing check
   * - ``unit-registers``
     - ``txr_regs``: qp_max loses its top bit on a write
     - read of RC_RANGE (0x11) gives 001f003f
   * - ``unit-io``
     - ``txr_rate_ctrl``: the QP answer is not clipped to qp_max
     - log QP against the law
   * - ``unit-stc-ticks``
     - ``txr_stc_ticks``: ticks are credited while the STC reset state is
       set
     - pending count jumped from 0 to 63,447
   * - ``unit-token-fifo``
     - ``txr_token_fifo``: a write is taken while the FIFO is full
     - token 6,510 differs
   * - ``unit-rate-control``
     - ``txr_rate_ctrl``: a fullness beyond the QP range answers qp_min
     - answer 2 where the law gives 10
   * - ``unit-unpacker``
     - ``txr_unpack``: an emulation prevention byte in the third byte of a
       chunk is kept
     - pass byte 03 where 00 is expected
   * - ``unit-requant``
     - ``txr_rq_hide``: a group hides its sign when its first and last
       levels are three scan positions apart
     - ``budget`` CTB 0, group 147 data
   * - ``unit-packer``
     - ``txr_pack``: no emulation prevention byte is inserted inside a
       chunk
     - ``budget`` output beat 0
   * - ``unit-encoder``
     - ``txr_enc_engine``: the flush sends no stop bit
     - ``budget`` slice data byte 94
   * - ``unit-decoder``
     - ``txr_cabac_dec``: a luma TU is written with its transform skip flag
       in place of its scan
     - ``budget`` CTB 0, scan_luma[140]

The CU buffer and requantizer bench reported a data error in ``small_cu``
(CTB 4, group 269) until the fault was found in the bench's conversion of
the case, not in the RTL. ``txr_rqb_cases.py`` wrote a TU's scan and
transform skip flags only where they were nonzero, but the CU buffer keeps
these flags from the buffer's previous CTB wherever the decoder does not
write them. CTB 4 therefore read the vertical scan that CTB 2 had left for
Cb group 269, in which the group's first and last levels are three scan
positions apart, so no sign was hidden and the model's parity move was
missing. The decoder writes every coded TU, zeros included, as the decoder
bench now checks, and the conversion does the same. Every case passes at
2, 4 and 8 lanes.

STC tick bench
--------------

``txr_stc_ticks_tb`` (``tb/unit/txr_stc_ticks_tb.sv``) runs
``txr_stc_ticks`` with the reset synchronizers of both domains and a stand-in
for rate control that takes the pending count at random intervals. It
counts every tick of the STC domain and fails when more ticks are credited
than counted, or more than two fewer per STC reset. The phases are steady
ticks, 60 STC resets from 0.4 ns to 1 us long at random phases, a stopped
and restarted stc_clk, resets asserted and released while stc_clk is
stopped, a saturated pending count and core resets alone and together with
STC resets. In every phase it checks that the count's reset changes only on
an stc_clk edge, that each STC reset clears the count by the third stc_clk
edge, that the count moves only by one tick or to zero under reset, and
that core_clk sees the STC reset before a running count is cleared.

``make unit-stc`` builds it with Verilator and runs it, and ``make
unit-stc-cases`` runs it with a ``txr_reset_sync`` whose synchronizer stage
drives ``rst`` directly, which must fail. CI runs both.

Checks outside the bench
------------------------

Several targets are measured by the project's own scripts, because the
sign-off command does not measure them:

* a scan shift simulation through all 16 chains in shift mode
* a short four-state simulation in which no control output is unknown after
  reset
* insertion delay, skew and trunk arrival per region, and enable slack at
  each gate at SS and FF (the trunk report)
* the share of core_clk flops behind a regional gate, at least 80%
* the share of SLVT cells, at most 32%
* utilization, keep-outs, pin sides, macro orientation, chains and routing
  layers of the placed design, checked in CI against the floorplan
* the encoder's syntax tree unit (``u_enc.u_tree``) against its synthesized
  netlist (below).

``make rtl-pair`` runs the RTL of ``u_enc.u_tree`` and its module of the
synthesized netlist side by side in Verilator for 20,000 cycles of random
inputs, with a reset at the start and about every 1,000 cycles. It fails
when an output differs in any cycle after the first reset, or when a
flip-flop named after ``queue_q`` or ``qp_phase_q`` differs from the RTL bit
of that name. ``make rtl-pair-cases`` runs it on a copy of the netlist in
which the input of ``queue_q[0]`` is tied low, which must fail. On
earlier syntheses the sign-off check reported 25 registers of this unit
different, where synthesis had merged two constant bits of the suffix
position. The RTL now counts the suffix chunks without them, and the check
proves the unit on the synthesis of d6ace0a (run record ``rtl_check.rst``).

The floorplan check and placement of the first layout cover finding 11, and
the trunk report of the first clock tree covers finding 12.

Status
------

================================  ==========================================
run or check                      status
================================  ==========================================
bench runs on RTL                 all pass with the cycle records and the
                                  reg_rdata rule (17 items, RTL of
                                  d6ace0a, commit 2c8df41);
                                  16 items, ``findings`` with
                                  14 cases, commit 2f2a5a3; 16 items with
                                  ``reset_stc_log``, commit 1c714c0; 15
                                  items on 633c64a and in the whole
                                  sign-off run r08 on dae7c2a)
bench on the Yosys reading        workload, findings and budget pass (run
                                  r03)
mutants                           29 of 30, control 20 of 20, one
                                  survivor (seed 0, signoff 1.6d, RTL of
                                  d6ace0a, commits 9e31171 and 2c8df41);
                                  28 of 30 and 18 of 20 in the review
                                  draw of seed 1 (2c8df41); 26 of 30 and
                                  20 of 20 on the same RTL before the
                                  cycle records (2f08c17) and on 2f2a5a3;
                                  27 of 30 and 20 of 20 on dae7c2a and
                                  633c64a
decoder token bench               passes all 20 cases on the RTL of
                                  3a18746; passed the first 12 on the RTL
                                  of d6ace0a (commit 9e31171) and of
                                  633c64a, and fails on the survivor of
                                  ``txr_dec_tokens`` line 62 applied by
                                  hand on both
unit benches                      all 11 pass on every case (commit
                                  2a39627), and the six in CI fail on
                                  their bad cases; ``unit-decoder`` passes
                                  the four cases of review cases 21, 22,
                                  24 and 25 too (RTL of 2f2a5a3)
coverage                          96.2% of lines, 95.4% of branches
                                  (commits 9e31171 and 2c8df41); 96.2%
                                  and 95.3% on 2f2a5a3;
                                  95.8% and 95.0% on 633c64a
bench runs on netlists            ``gatesim`` passes 20 of 20 on the
                                  synthesized and final netlists of r08
netlist against RTL               ``rtl`` fails in r08: 2,025 registers'
                                  next states differ, next to registers
                                  that synthesis re-encoded or merged;
                                  passes 7 of 7 items on the synthesized
                                  netlist r15-rtl (RTL 2fd5c3f), 59 of
                                  68,741 points by random runs; not yet
                                  run on a routed netlist of that RTL
floorplan check and placement     floorplan check passes on the placements
                                  of r04, r05, r07, r15 and r16, with the
                                  supply via stacks on the M3 tracks
trunk report                      run on the routed database of r08 with
                                  extracted parasitics; insertion, skew and
                                  gate output arrival miss at SS
scan shift and four-state runs    pass (r08 final database and synthesized
                                  netlist)
================================  ==========================================

Mutant survivors
----------------

The default draw (seed 0) on the RTL of d6ace0a left four survivors with
the bench of commit 2f08c17, 26 of 30 and 20 of 20 in control logic
(``signoff run signoff/argentite_txr.toml --only mutants``). Three of them
change only when beats leave, and the cycle records catch them. With the
bench of commit 9e31171 the same draw gives 29 of 30 and 20 of 20, and so
does the bench of 2c8df41. On the RTL of 3a18746 with the bench of 2f7f623
the draw also gives 29 of 30 and 20 of 20. Its survivor is again the
register port's reset_seen_q (mutant 16 of that draw), and the draw's
mutant 27, the rqb clock gate's enable held at 1, is caught in the run
``workload``. The table below is the draw on d6ace0a.

The cycles below are the changes against the record, measured by repeating
the runs of that draw that print cycle counts with each mutant selected.

.. list-table::
   :header-rows: 1
   :widths: 8 44 30 18

   * - mutant
     - change
     - effect at the ports
     - caught by
   * - 15
     - ``txr_dec_tokens`` line 62, the push condition of the bypass
       accumulator held at 1, so that a BYP token is pushed at every fire
       instead of once four bins have gathered or the element has ended
     - every output beat matches, cases end up to 122 cycles sooner
       (``workload`` 17, ``chroma_4x4`` 122, ``run_ahead`` 0)
     - lower side of the records (``workload``)
   * - 27
     - enable pin of the rqb clock gate held at 1
     - every output beat matches, some cases end up to 10 cycles sooner
       because the CU buffer side writes no longer wait for the gate
       (``switch`` 7 to 10, ``workload`` 3)
     - lower side of the records (``reset_core``)
   * - 29
     - decoder, the match of the chroma mode states in the prediction of
       the next context lost (a state bit held at 1)
     - every output beat matches, every case takes 2 to 137 cycles more
       (``workload`` 137, ``infer`` 15)
     - upper side of the records (``workload``)
   * - 16
     - ``txr_reg_port``, the RETRY branch of ``reset_seen_q`` held on
     - none at a core reset of the stated minimum length
     - survives

Mutants 15 and 27 are caught only by the lower side of the records, which
holds the record and not a promise to the user. Each makes the block
faster and leaves every output beat as it was. Bypass bins code to the
same bits however they are grouped, and the rqb gate held open costs power
only, since STATUS reads the registered enable that the mutant leaves
alone. With the upper side alone (commit 1ad159f), the copies with
mutants 15 and 27 applied by hand pass ``findings``, which fails both with
the full records. The draw was not run on that commit. Mutant 15 is also
caught by the decoder token bench at token 1,760 of ``workload``, a BYP
token of two bins where the model has one of four (``make
unit-tokens-cases`` on commit 9e31171).

Mutant 16 holds the RETRY branch of ``reset_seen_q`` in ``txr_reg_port``
on. A core reset of at least 30 ns keeps the synchronized reset state high
for three reg_clk cycles, so the second check sees it directly. The mutant
returns 0 for a read only when the core reset is 4 to 11 ns long, below
the stated minimum, for which the specification promises nothing
(Specification, Resets), so no check at the ports can be justified. This
was found on commit 633c64a, and ``txr_reg_port`` has not changed since.

The review draw of seed 1 (``--seed 1``) gave 27 of 30 and 18 of 20 on
commit 9e31171. Its survivor in ``txr_reg_port``, the reset value of
reg_rdata with bit 1 set, is caught on 2c8df41 by the rule that reg_rdata
is 0 at the end of a register port reset, which gives 28 of 30 and 18 of
20. Two mutants of its control draw were proved to change no output. Four
survivors of that draw are not yet analysed and stay open:

* ``txr_stc_ticks`` line 100, ``reference_valid_q`` held at 1 in its
  reset branch
* ``txr_sync`` line 27, the output of the register port's done
  synchronizer taken from another stage (bit 0 of the index
  ``STAGES-1`` inverted)
* ``txr_enc_residual`` line 850, bit 2 of ``rem_pos_q`` held at 1 where an
  operation is taken
* ``txr_rate_ctrl`` line 125, the condition ``drain_active_q`` inverted in
  the logic of ``addend_over_q``

The bench does not check when reg_ack rises, although Interface, Registers
states it (after the sixth rising edge of reg_clk at which reg_req is 1,
or up to two later after a previous request). A synchronizer stage taken
out of the done path would move that edge, so such a check may catch the
``txr_sync`` survivor. It is a weakness of the bench and is not yet
written.

Three kills rest on narrow margins. Mutant 27 is caught only in ``switch``
and ``init_switch``, 5 to 10 cycles under their records against the margin
of four, so a wider margin or a change to those cases can lose the kill.
The encoder busy mutant is caught only because the last slice of
``wpp_switch`` ends with bytes that do not fit the packer's buffering while
its tail is paced, so a change to that case can lose the kill. The
``run_ahead`` case catches the CU buffer side-information mutants because
its dense CTBs take longer to requantize than the sparse ones take to
decode; at a quarter of the dense CTB density, one of them escapes.
The bench prints the workload's step rate (0.657 on the RTL of 3a18746) and holds its cycles to the record, but it does not fail on
the specification's 0.8, which stands open in the pending list.
