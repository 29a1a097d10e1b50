Design review
=============

The plan was checked against the requirements by working concrete cases
through it. The faults numbered 1 to 20 were each shown with a failing
case, and the plan was changed as listed before design work began. A second review of the
changed plan found the five faults numbered 16 to 20. Bench runs are named
by their ``+test`` argument, and cases of ``+test=findings`` by their case
name.

Cases 21 to 29 come from a review of the changed parser plan
(Microarchitecture, Decoder parsing steps), in which the step after a bin is
formed for both values of the bin. Cases 21 to 25 are legal streams in which
the element after a bin is not the one that the fire-path table names. Cases
21, 22, 24 and 25 were each made into a case whose generator counts the
situation in the model's decoding of the case, and each passed on the RTL of
commit 2f2a5a3, so none of them is a fault of the decoder. The table of that
section names the usual next step, and the decoder issues it on the fire
path only where the syntax conditions hold. A severity of none marks a case
that was checked and found correct.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The requantizer finishes CTB n and waits for QP(n+1). A gate that
       follows the requantizer alone then closes, and the encoder's reads of
       CTB n and the decoder's writes of CTB n+1 never complete.
     - serious
     - The rqb enable is the OR of the requantizer's queue, a pending
       decoder write and a pending encoder read, each registered.
     - ``workload``, on RTL and on the netlist
   * - 2
     - A group holds 0, +1 and -2 at scan positions 0, 1 and 6. The
       cheapest parity move sets position 0 to -1, which becomes the first
       level and hides its sign with an even sum, so the decoder rebuilds
       +1.
     - serious
     - A move is legal only if the group then hides no sign or has the
       parity of the sign that it now hides.
     - reference model, ``findings`` case ``sdh``
   * - 3
     - A merge 2Nx2N 16x16 CU has one Cb level of 1 and cbf_luma coded 0,
       and goes from QP 22 to 34. The Cb level clears, cbf_luma becomes an
       inferred 1 over an empty block, and no legal output exists.
     - serious
     - Output flags follow the inference rules. Where rqt_root_cbf is coded
       the tree is dropped, otherwise the last level of the first block
       coded in the input is kept at magnitude 1.
     - ``findings`` case ``infer``, with and without rqt_root_cbf coded
   * - 4
     - A group's two words in one single-port macro take two reads and two
       writes, so a group costs four port cycles at any lane count, and six
       while the encoder reads the same macro.
     - serious
     - Word i of a buffer is stored in macro i mod 3 at address i div 3.
       REQ_LANES is chosen among the values whose lanes the ports keep busy.
     - ``workload`` ratio at the chosen REQ_LANES, with encoder reads and
       requantization in one buffer
   * - 5
     - With max_transform_hierarchy_depth_inter 0 split_transform_flag is
       absent, and with mvd_l1_zero_flag 1 the list-1 mvd is absent. Neither
       value reached the decoder, which then loses sync.
     - serious
     - Every value that parsing uses is supplied per segment,
       mvd_l1_zero_flag included, in the descriptor since case 17.
     - ``findings`` case ``parse``
   * - 6
     - A core reset arrives while the rqb region is idle. Its enable resets
       to 0, and its flops keep the old buffer select and pointers.
     - serious
     - All regional enables are forced on during core reset, and the
       minimum core reset length covers the synchronizer, the enable
       register and the gate latch.
     - ``reset_core`` with every region idle, then traffic; ``reset_all``
       from random start states; both on the netlist
   * - 7
     - stc_rst_n takes the Gray count from 5 to 0 at once, and rate control
       credits about 65,530 ticks of budget.
     - serious
     - The STC reset state is synchronized into core_clk. No ticks are
       credited while it is set, and the first stable count after release
       is the new reference.
     - ``reset_stc`` with stc_rst_n pulsed in mid-traffic and with stc_clk
       stopped and restarted, checked on the rate log
   * - 8
     - Program A sends CTBs 0 to 9, then program B a segment, then A a
       dependent segment from CTB 10. The left column's depth and skip flags
       and the QP predictors hold B's values, so split_cu_flag takes the
       wrong context and the input QP is wrong.
     - serious
     - The left column's depth and skip flags, SliceAddrRs, the CTB position
       and both QP predictors are held per program in flops.
     - ``findings`` case ``switch``
   * - 9
     - A 1080p picture coded as one WPP slice has 16 entry points. The
       engine would learn this only at the end of CTB row 0, after the
       header has left.
     - serious
     - The descriptor has a pass_through bit that the host sets for any
       segment outside the scope.
     - ``findings`` case ``passthru``
   * - 10
     - done rises, a core reset clears the read data, and reg_ack still
       rises with reg_rdata 0.
     - minor
     - The core reset state is synchronized into reg_clk and holds reg_ack
       low. A request pending across a core reset is served after it.
     - ``reset_core`` with the reset asserted in each cycle of a read
   * - 11
     - Beside the 140 um macro row a context macro leaves 6.6 um of rows,
       and under it 7.2 um, too little for either.
     - serious
     - The context macros sit in the south-west and south-east corners with
       pins facing inward, the stream buses run between them, and the west
       pins sit above the decoder's macro.
     - floorplan check and placement at the first layout, not yet run
   * - 12
     - An enable register at the tap plus 25 ps against gated flops at the
       tap plus 135 ps gives 110 ps of skew in one region and 160 ps across
       regions.
     - serious
     - Each ungated branch has a clock buffer in place of the gate and as
       many levels as a gated leaf tree. The enable paths then have about
       965 ps.
     - trunk report at the first clock tree, not yet run
   * - 13
     - Program A ends at CTB 1 of a row and writes five snapshot and five
       saved words. B restores its snapshot and reads its above-row word,
       16 port cycles plus latency.
     - serious
     - One write serves as both snapshot and saved set, so the worst switch
       takes 11 port cycles plus latency.
     - ``findings`` case ``wpp_switch``, cycle count asserted
   * - 14
     - At 12 contexts per cycle initialization takes 13 cycles, and behind
       5 save cycles the switch takes 18.
     - minor
     - Initialization runs at 16 contexts per cycle behind the save.
     - ``findings`` case ``init_switch``, cycle count asserted
   * - 15
     - An intra CTB of 64 8x8 CUs has about 360 tokens against about 125
       for the longest CU, so the decoder blocks partway through CTB n+1.
       No deadlock follows, because requantization proceeds one CU at a
       time.
     - minor
     - The token FIFO holds at least the longest token sequence of one CU,
       and its further depth is set from the workload ratio.
     - ``workload`` case with a CTB of 64 8x8 CUs
   * - 16
     - A slice has an in-scope segment and a dependent segment outside the
       scope. If only the second is forwarded, its original bins are read
       with contexts left by the re-encoded first, and the output is
       corrupt.
     - serious
     - Pass-through is decided per slice. The host sets the bit on every
       segment of a slice that has any segment out of scope.
     - ``findings`` case ``passthru``
   * - 17
     - Two adjacent pictures of one program use PPSs that differ in
       sign_data_hiding_enabled_flag, and both are in the pipeline. A
       per-program register holds one value, so one picture is parsed with
       the other's.
     - serious
     - Sequence and picture values travel in each segment's descriptor.
       Only the rate-control settings are registers.
     - ``findings`` case ``picparams``
   * - 18
     - In the sequence A, B, dependent A of case 8, A's next CTB takes its
       most probable modes from the left column's luma intra modes, which
       hold B's. The wrong mode gives the wrong scan for 4x4 and 8x8 TUs,
       and residual parsing loses sync.
     - serious
     - The left CTB column's luma intra modes, 16 entries of 6 bits (modes
       0 to 34) with DC for an entry that is not intra, are part of each
       program's saved parsing state.
     - ``findings`` case ``switch``
   * - 19
     - The synchronizer output drove the synchronous resets directly, so
       assertion reached the domain at an untimed moment, and one flop
       could take the reset an edge before its neighbour or go metastable.
     - serious
     - Each synchronizer output passes two more flops before it drives
       synchronous resets, and these cycles count in the minimum reset
       length.
     - ``reset_core`` and ``reset_all``, and the structure of
       ``txr_reset_sync``, whose reset paths are timed as data. In the STC
       domain the Gray counter clears on ``rst``, which is synchronized
       into core_clk beside the reset state. The STC tick unit bench
       (``make unit-stc``) checks that the counter's reset changes only on
       an stc_clk edge and that core_clk sees it before the count clears,
       and fails when the synchronizer stage drives the reset
       (``make unit-stc-cases``).
   * - 20
     - With the tick reference in the gated io region, an idle of more than
       65,536 ticks lets the Gray count wrap unseen, and an STC reset
       during the idle is credited as ticks when the clock returns.
     - serious
     - The tick reference, the STC reset handling and a saturating count of
       pending ticks sit on the ungated branch, and rate control takes the
       ticks when its clock runs.
     - ``budget``
   * - 21
     - An inter 2Nx2N CU at max_transform_hierarchy_depth_inter 0 has
       rqt_root_cbf 1 and cbf_cb and cbf_cr 0. split_transform_flag is
       absent, and cbf_luma at depth 0 of an inter CU with both chroma flags
       0 is inferred 1, so cu_qp_delta_abs or last_sig_coeff_x_prefix
       follows cbf_cr. A transform_skip_flag cannot follow, because the
       luma block of such a CU is at least 8x8.
     - none
     - None needed. After cbf_cr the decoder issues cbf_luma only for an
       intra CU, a depth above 0 or a chroma flag of 1, and otherwise takes
       the next step in a cycle of its own.
     - ``findings`` case ``luma_inferred``: 22 CUs with the QP delta after
       cbf_cr, 16 with the last position, and 14 merge 2Nx2N CUs without
       rqt_root_cbf
   * - 22
     - In 4:2:0 an 8x8 node with cbf_cb 1 is split into four 4x4 luma
       blocks, and the QP delta is enabled and not yet coded. Block 0 has
       cbf_luma 0, but its transform unit takes its chroma flags from the
       node, so cu_qp_delta_abs follows block 0's cbf_luma and not block 1's.
     - none
     - None needed. After a luma flag of 0 the decoder goes on to the next
       4x4 block's flag only when the QP delta is disabled or coded or the
       node has no chroma flag set, and otherwise issues cu_qp_delta_abs.
     - ``findings`` case ``chroma_4x4``: 330 such blocks, 95 of them in intra
       NxN CUs and 84 under cbf_cr alone
   * - 23
     - pcm_flag after pred_mode_flag and part_mode.
     - not applicable
     - pcm_enabled_flag 0 is a condition of the stream scope
       (Specification, Stream scope). The host passes a segment with PCM
       enabled through, so pcm_flag never reaches the parser.
     - pass-through in ``findings`` case ``passthru``
   * - 24
     - cu_skip_flag is 1 and MaxNumMergeCand is 1, so merge_idx is absent
       and the CU ends after cu_skip_flag.
     - none
     - None needed. After cu_skip_flag 1 the decoder issues merge_idx only
       when MaxNumMergeCand is above 1, and otherwise goes to the CU token.
     - ``findings`` case ``merge_one``: 45 skip CUs, 4 of them last in their
       CTB, and 20 merge PUs, in P and B slices and one WPP program
   * - 25
     - The last significant coefficient is at position 0 of its sub-block.
       No sig_coeff_flag follows the last position, and the next bin is
       coeff_abs_level_greater1_flag.
     - none
     - None needed. The decoder parses every such block bit-exactly.
     - ``findings`` case ``last_origin``: 53 blocks with the DC level alone and
       29 with the last level at the first position of a later sub-block,
       which also have a last position suffix, 33 of them chroma
   * - 26
     - At some element boundaries the read-ahead would need two bins of
       look-ahead, and the plan gives no slack for the new parser paths at
       SS.
     - serious
     - Open. Where the parser's registers do not give the context of the bin
       after next, the read misses and costs one cycle, so parsing stays
       correct. The slack is judged by the next placed run. Its first path to
       check is the one named in run coder_rate, from the residual scan
       cursor through the group end to the decoder's start and flush
       registers.
     - next placed run, not yet run
   * - 27
     - The coder rate must be at least 0.8, and the changed plan reaches
       0.658 with no route to closure.
     - serious
     - Open. Run coder_rate lists what remains: 5,520 parser cycles in steps
       that need a bin's or a bypass result's value deep in their logic or
       write more than one level a cycle, and 1,729 cycles of waits for the
       encoder and the next CU buffer. Without any parser cycle the workload
       would take about 19,000 cycles (0.86). The workload measures 0.657
       on the RTL of 3a18746.
     - ``workload`` (``FIGURE steps`` and ``FIGURE cycles``)
   * - 28
     - Rate feedback is limited to one CTB, where the requirement limits it
       to one coding unit.
     - none
     - None needed. The specification defines the engine's unit of
       buffering and rate control as the 64x64 region of one CTB, and
       CtbLog2SizeY 6 is a condition of the scope (Specification, Stream
       scope). The standard's coding units within a CTB are called HEVC
       coding units there.
     - reviewed only; ``budget`` checks the rate log against the control
       law
   * - 29
     - After a program switch the next segment of a program needs its own
       above-row depth and skip flags, left column and qPY_PREV.
     - none
     - None needed. The left column's depth, skip flags and luma intra
       modes, SliceAddrRs, the CTB position and both QP predictors are held
       per program in flops (cases 8 and 18). The above-row line of depth
       and skip flags takes six words per program in the decoder's context
       macro, which the decoder addresses by the segment's program
       (Specification, Program switch and Memories).
     - ``findings`` case ``switch`` for the left column and the QP
       predictors, and ``wpp_switch``, whose second CTB row of program A is
       decoded after program B's and reads A's above-row line
