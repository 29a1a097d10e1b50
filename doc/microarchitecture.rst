Microarchitecture
=================

The units of ``argentite_txr`` sit in four clock regions and talk over
valid/ready channels on core_clk. The decoder and the encoder are joined by
a token FIFO and by the CU buffer, in which the requantizer works in place.

Clock regions and enables
-------------------------

core_clk feeds four regional clock gates and one ungated branch.

========  ==========================================  ==================
region    units                                       gate instance
========  ==========================================  ==================
io        ``txr_unpack``, ``txr_pack``,               ``u_cg_io``
          ``txr_rate_ctrl``
dec       ``txr_cabac_dec`` (with its context RAM),   ``u_cg_dec``
          write side of ``txr_token_fifo``
rqb       ``txr_requant``, ``txr_cu_buffer`` (six     ``u_cg_rqb``
          CU macros)
enc       ``txr_cabac_enc`` (with its context RAM),   ``u_cg_enc``
          read side of ``txr_token_fifo``
ungated   ``txr_regs``, ``txr_stc_ticks``, reset      none
          synchronizers, synchronizers, the four
          enable registers
========  ==========================================  ==================

Each gate is a ``txr_clock_gate`` (ports ``clk``, ``enable``, ``test_enable``,
``gated_clk``) that instantiates ``ICGx1_ASAP7_75t_R``. ``test_enable`` is
``scan_en``.

Each region has an enable register on the ungated branch. Its next value is
the core reset state OR the region's wake terms, all of them registered
signals. A unit receives its region's registered enable as ``clk_en``. It is
1 exactly in the cycles that end with a rising edge of the unit's gated
clock. Every ``ready`` (or other accept) that a unit drives toward another
region is ANDed with its own ``clk_en``, so that no transfer completes
while the receiver's clock is stopped. A unit drives ``busy`` (registered)
while it holds work that needs its clock in the next cycle.

Wake terms:

* io: ``in_valid``, unpacker, packer or rate control busy, a pending STC
  tick count, a bit report or QP request towards rate control, the encoder's
  byte output valid, and a LOG_B pop waiting in the register block.
* dec: decoder busy, RBSP or descriptor valid from the unpacker.
* rqb: requantizer busy, a pending decoder write, a pending encoder read
  (each registered in its source region).
* enc: encoder busy, token FIFO not empty.

Resets
------

Each domain has ``txr_reset_sync``: two flops with asynchronous clear (the
synchronizer, asserted at once, released on the clock), followed by two
plain flops, so that assertion also reaches the rest of the domain on a
clock edge. Its output ``rst`` (active high) drives every synchronous reset
in the domain. Gated units reset synchronously on their gated clock, which
runs during core reset because every enable register is forced to 1 while
the core reset state is set.

A second output, ``rst_async``, is the synchronizer stage itself, asserted
at once and released on the clock. It is the reset state that crosses to
another clock (the core reset state into reg_clk, the STC reset state into
core_clk). The STC domain's Gray count clears on ``rst`` like any other
flop, one stc_clk edge after ``rst`` asserts and for the last time on the
edge that releases it. ``rst`` therefore crosses into core_clk as well, and
rate control credits no ticks while either view is set. It sees the reset
from the input's fall, before stc_clk has clocked ``rst``, and sees the
release only after the count's last clear.

Unit interfaces
---------------

All signals are on core_clk. A channel is ``*_valid`` / ``*_ready``; a
transfer happens in a cycle where both are 1.

Unpacker to decoder
~~~~~~~~~~~~~~~~~~~

``desc`` channel: ``desc_data[127:0]`` (the descriptor beat as received),
``desc_valid``, ``desc_ready``. One transfer per slice segment that is not
passed through, ahead of its slice data.

``rbsp`` channel: ``rbsp_data[31:0]`` (up to four RBSP bytes, first byte in
``[31:24]``), ``rbsp_count[2:0]`` (1 to 4 bytes valid, left aligned),
``rbsp_last`` (last bytes of the NAL unit), ``rbsp_valid``, ``rbsp_ready``.
Emulation prevention bytes are removed. Only slice data bytes (RBSP offset
``header_bytes`` onwards, to the end of the NAL unit, trailing bits
included) are sent.

Unpacker to packer (pass queue)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pass_data[127:0]`` (RBSP bytes, first byte in ``[7:0]``),
``pass_count[4:0]`` (0 to 16), ``pass_first`` (first bytes of a NAL unit),
``pass_last`` (last entry of this NAL unit from the unpacker),
``pass_splice`` (with ``pass_last``: the encoder's slice data for this NAL
unit follows these bytes and ends the NAL unit), ``pass_program[1:0]``,
``pass_valid``, ``pass_ready``. Every NAL unit goes through this queue in
input order: other NAL units and passed-through segments whole, coded slice
segments as their NAL and slice segment header only (``pass_splice`` = 1).

Decoder to encoder (token FIFO)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``txr_token_fifo`` holds 24-bit tokens, depth parameter ``TOKEN_DEPTH``
(default 128). Token ``[23:20]`` is the kind, ``[19:0]`` the payload.

======  ======  ==========================================================
kind    name    payload
======  ======  ==========================================================
0       REG     ``[7:0]`` context index (0 to 153), ``[8]`` bin value
1       BYP     ``[2:0]`` count n (1 to 4), ``[6:3]`` the n bins as an
                n-bit number, first bin most significant, right aligned
2       TERM    ``[0]`` end_of_slice_segment_flag
3       SEG     start of a segment: ``[1:0]`` context action (0 initialise
                from the tables, 1 restore the program's saved set, 2
                restore the program's wavefront snapshot), ``[3:2]``
                program. Preceded by six DESC tokens.
4       DESC    descriptor bits ``[20k+19:20k]`` for k = 0 to 5 in order
                (bits 120 to 127, which are reserved, are not carried)
5       CTU     ``[11:0]`` CtbAddrRs, ``[12]`` CU buffer index
6       WPP     store the working set as the program's wavefront snapshot
7       CU      ``[2:0]`` x, ``[5:3]`` y (8x8 units in the CTB),
                ``[7:6]`` log2CbSize - 3, ``[8]`` intra, ``[9]`` skip,
                ``[10]`` merge_flag of a 2Nx2N PU, ``[13:11]`` PartMode
                (0 2Nx2N, 1 2NxN, 2 Nx2N, 3 NxN, 4 2NxnU, 5 2NxnD,
                6 nLx2N, 7 nRx2N), ``[14]`` cu_transquant_bypass_flag
8       TREE    place of rqt_root_cbf and transform_tree in the current
                non-skip CU: ``[0]`` rqt_root_cbf is coded
9       EOS     end of the segment, after TERM 1: flush, trailing bits,
                save the working set as the program's saved set
======  ======  ==========================================================

Token order within a segment is DESC six times, SEG, then for each CTB a
CTU token, the SAO and coding quadtree bins and the CTB's TERM. A CU token
follows the last prediction bin of its coding unit (merge_idx for a skip
CU), and TREE follows CU at once for a non-skip CU. WPP comes at the end of
CTB 1 of a row, before that CTB's TERM, and EOS follows TERM 1. The CU
buffer index of the CTU token alternates over all decoded CTBs from 0 after
reset. The merge bit of a CU token is 1 for a skip CU. Each bypass syntax
element makes tokens of its own, so a BYP token holds bins of one element
only; the AMP bin of part_mode is a BYP token of one bin.

The coder step count of a stream is one per regular or terminate bin and
one per run of up to four bypass bins within a syntax element. In residual
coding the sign flags of one group count as one element, and each
coeff_abs_level_remaining (prefix and suffix) as one.

Every bin except the residual syntax (split_transform_flag, cbf_cb, cbf_cr,
cbf_luma, rqt_root_cbf, cu_qp_delta_abs and its sign, and everything in
residual_coding) travels as REG, BYP or TERM with the decoder's context
index, in decoding order. A BYP token never spans two syntax elements.

Context numbering
~~~~~~~~~~~~~~~~~

The decoder reads its working set through two ports. In each cycle it
prepares two registered context indices, one for each value of the bin being
decoded, reads both, and the decoded bin selects one. A missed prediction
costs one cycle. A context updated by the bin in decode is forwarded to the
next bin. The update is written into the set one cycle after the decode, and
until then both ports and the save path take it from the pending write, so
the engine's result drives one register and not all 154 states. The encoder
keeps its working set the same way: its update is written a cycle after the
bin from a pending register, and a read of the pending context takes the
new state.

The working set has 154 contexts, numbered in this order (offset, count):
sao_merge_flag 0 (1), sao_type_idx 1 (1), split_cu_flag 2 (3),
cu_transquant_bypass_flag 5 (1), cu_skip_flag 6 (3), pred_mode_flag 9 (1),
part_mode 10 (4), prev_intra_luma_pred_flag 14 (1), intra_chroma_pred_mode
15 (1), rqt_root_cbf 16 (1), merge_flag 17 (1), merge_idx 18 (1),
inter_pred_idc 19 (5), ref_idx 24 (2), mvp_flag 26 (1),
split_transform_flag 27 (3), cbf_luma 30 (2), cbf_chroma 32 (4),
abs_mvd_greater0_flag 36 (1), abs_mvd_greater1_flag 37 (1),
cu_qp_delta_abs 38 (2), transform_skip_flag 40 (2: luma, chroma),
last_sig_coeff_x_prefix 42 (18), last_sig_coeff_y_prefix 60 (18),
coded_sub_block_flag 78 (4), sig_coeff_flag 82 (42), greater1 124 (24),
greater2 148 (6). Within an element, the context index is offset plus the
ctxInc of the standard's context selection (luma first, chroma after, as
the standard's ctxIdx tables order them). A context is 7 bits,
``[6:1]`` pStateIdx and ``[0]`` valMps. A set is stored in five 256-bit
words: context i in word i / 36 at bits ``[7k+6:7k]``, k = i mod 36.

Decoder parsing steps
~~~~~~~~~~~~~~~~~~~~~

The decoder's parser issues at most one coder operation a cycle. When a
regular bin fires, the parser forms its next step from its own registers for
both values of the bin, and the decoded bin only selects one of the two (the
fire path). The next operation is then issued in the bin's own cycle, and its
context is read in that cycle through the index selected a cycle ahead. Where
the next step needs a bypass result, a level or the walk of a quadtree, the
parser takes a cycle of its own on the registered result, and the engine
waits in it.

===========================  ==============================================
after                        issued on the fire path
===========================  ==============================================
split_transform_flag,        the next chroma or luma coded block flag, the
cbf_cb, cbf_cr               first luma flag of an 8x8 node split into 4x4
                             blocks
cbf_luma                     the QP delta or the residual, or after a zero
                             flag the next 4x4 luma block's flag
cu_skip_flag                 merge_idx, or pred_mode_flag
pred_mode_flag, part_mode    part_mode, prev_intra_luma_pred_flag or
                             merge_flag
prev_intra_luma_pred_flag    the next flag, or the mode bins of a CU that is
                             not split into four
intra_chroma_pred_mode       its two bypass bins
transquant bypass flag       cu_skip_flag, part_mode or the intra flag
abs_mvd_greater0/1_flag,     the next flag, the sign, or mvp_flag
ref_idx, the mvd sign
cu_qp_delta_abs prefix       the next prefix bin, its sign, or the transform
                             unit when the delta is 0
last position prefixes       the next prefix bin, the suffix, or the first
                             scan position of the block
coded_sub_block_flag,        as before, and after greater1 without greater2
significance and greater1    the sign bins
sign bins                    the prefix of the first remaining value
===========================  ==============================================

Some steps that act on a registered result also issue in their own cycle:
the last position with its suffix, the first suffix of a remaining value or
motion vector difference with its prefix, the next SAO offset bins, the
transform unit after the QP delta's sign, the root transform split with the
CU token or rqt_root_cbf, the next sub-block's flag with the end of a group,
and the next coding quadtree node with the end of a coding unit. The read
index that each of these selects a cycle ahead is the context of the bin
after it, as far as the parser's registers give it, and a read that missed
costs one cycle.

The fire path covered the residual flags and a few transform tree and
coding unit flags until the workload run measured 0.571 steps a cycle. A cycle account of that run (run coder_rate)
gave 9,374 of its 28,704 cycles to parser cycles between syntax elements, so
the fire path and the read-ahead were widened to the elements above. The
workload then takes 24,895 cycles (0.658). The parser cycles that remain,
the encoder's waits and the one-CTB limit of the rate feedback are listed in
that run's record. Every new path starts at the parser's registers and meets
the engine's result only at the existing select by the bin, or, as the sign
and suffix steps already did, where bypass bins are shifted into a
register, so the regular-bin path of the engine is unchanged.

CU buffer
~~~~~~~~~

Two buffers, index b = 0 or 1, each holding one CTB. Levels are signed
16-bit. A 4x4 coefficient group is two 128-bit words of eight levels;
coefficient (x, y) of the group is level 4y + x, word 0 holding y = 0 and 1.
Level j of a word is in bits ``[16j+15:16j]``. Group numbers: luma
g = 16 y4 + x4 (0 to 255, 4x4 units in the CTB), Cb 256 + 8 y + x, Cr
320 + 8 y + x (4x4 chroma units). Group g is words 2g and 2g+1. Word i of
buffer b is in macro 3b + (i mod 3) at address i div 3, so a group is read
or written in one cycle.

Side information, in flops, for each buffer:

* ``split[85]``: split flags of the combined coding and transform
  quadtree. Node (level l, x, y) with l = 0 (64x64) to 3 (8x8) has index
  base(l) + (y << l) + x with base = 0, 1, 5, 21. 4x4 nodes are leaves.
* ``cu_node[85]``: the node is a coding unit.
* per 4x4 luma position p = 16 y4 + x4: ``ts_luma[p]``, ``scan_luma[p]``
  (2 bits, scanIdx 0 diagonal, 1 horizontal, 2 vertical), valid at the top
  left of each luma TU.
* per 8x8 position q = 8 y8 + x8: ``ts_cb[q]``, ``ts_cr[q]``,
  ``scan_chroma[q]`` (for 4x4 chroma TUs), ``qp_in[q]`` (QpY of the CU,
  6 bits), ``intra[q]``, ``bypass[q]`` (cu_transquant_bypass_flag), and
  ``keep[q]`` at the top left of a merge 2Nx2N CU whose transform tree is
  one TU.
* ``nz[384]``: coded group flags, first as decoded, then as requantized.
* ``qp_out``, ``program``, ``ctb_addr``, the descriptor fields that
  requantization uses (``sign_data_hiding``, chroma QP offsets).

Progress counters count 8x8 cells in z-order: the decoder's
``dec_done[b]`` (cells whose levels and side information are written; 64
at the end of the CTB, cells outside the picture included) and the
requantizer's ``rq_done[b]``. The requantizer starts a CU only when
``dec_done`` covers it; the encoder starts a CU's tree only when ``rq_done``
covers it. A buffer is filled by the decoder, processed by the requantizer
and read by the encoder, then released by the encoder at the CTB's TERM.
The decoder takes buffers alternately and waits for a free one.

Ports of ``txr_cu_buffer`` (requests in a cycle where ``ready`` is 1; read
data returns two cycles after the accepted request with ``rdata_valid``):

* decoder write: ``dw_valid``, ``dw_ready``, ``dw_buf``, ``dw_group[8:0]``,
  ``dw_data[255:0]``;
* requantizer read and write: ``rr_*`` and ``rw_*`` alike;
* encoder read: ``er_valid``, ``er_ready``, ``er_buf``, ``er_group``,
  ``er_rdata[255:0]``, ``er_rdata_valid``.

Side information is written by the decoder through ``ds_*`` strobes and
read combinationally by the requantizer and the encoder.

Rate control
~~~~~~~~~~~~

* encoder to rate control: ``bits_valid``, ``bits_ready``,
  ``bits_program[1:0]``, ``bits_count[21:0]`` (the CTB's bits as the rate
  control law below defines them),
  ``bits_qp[5:0]``, one report per CTB;
* requantizer to rate control: ``qp_req_valid``, ``qp_req_ready``,
  ``qp_req_program[1:0]``; answer ``qp_valid``, ``qp_value[5:0]``. A request
  is answered only after every bit report accepted before it.
* STC ticks: ``txr_stc_ticks`` on the ungated branch holds the tick
  reference and a saturating 16-bit pending count; rate control takes it
  with ``tick_take`` and receives ``tick_count[15:0]``.

Encoder to packer
~~~~~~~~~~~~~~~~~

``sd_data[31:0]`` (first byte in ``[31:24]``), ``sd_count[2:0]``,
``sd_last`` (the last bytes of the segment's slice data, trailing bits
included), ``sd_valid``, ``sd_ready``.

Datapath arithmetic
-------------------

These rules are bit exact. The reference model and the RTL implement them
alike.

Requantization of one level
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A level L of a TU of size 2^N (N = 2 to 5, transform skip blocks with
N = 2) moves from input QP qi to output QP qo of its component. For luma,
qi is the QpY of the CU and qo the CTB's output QP. For chroma both go
through the standard's chroma QP mapping with the PPS and slice offsets of
that component (qPi = Clip3(0, 57, QpY + pps offset + slice offset), then
the 4:2:0 table). Levels of a CU with cu_transquant_bypass_flag, and levels
with qi = qo, are unchanged. Otherwise, with levelScale = {40, 45, 51, 57,
64, 72} and quantScale = {26214, 23302, 20560, 18396, 16384, 14564}:

* ``d = Clip3(-32768, 32767, ((L * 16 * levelScale[qi % 6] << (qi / 6))
  + (1 << (N + 2))) >> (N + 3))``
* ``qbits = 21 + qo / 6 - N`` and ``p = |d| * quantScale[qo % 6]``
* ``offset = 171 << (qbits - 9)`` for an intra CU, ``85 << (qbits - 9)``
  otherwise
* ``|L'| = Min(32767, (p + offset) >> qbits)``, with the sign of d.

Sign data hiding
~~~~~~~~~~~~~~~~

Applied to each 4x4 group after requantization when
sign_data_hiding_enabled_flag is 1 and the CU has no
cu_transquant_bypass_flag. Positions k = 0 to 15 follow the TU's scan within
the group. The group hides the sign of its first nonzero level when the
scan positions of its last and first nonzero levels differ by 4 or more. A
hiding group must have an even sum of magnitudes exactly when that level
is positive. If it does not, one magnitude a_k moves by one step. With
u = 2^qbits and p_k as above, the cost of a move to a is
``|a * u - p_k| - |a_k * u - p_k|``. Candidates are a_k + 1 (at most 32767)
and a_k - 1 (where a_k is at least 1) at every position. A level that
becomes nonzero takes the sign of d_k (positive for d_k = 0). A move is
legal when the group afterwards hides no sign, or has an even sum exactly
when its (possibly new) first nonzero level is positive. The legal move
with the least cost is taken; ties go to the higher scan position, then to
the move down.

Flag inference
~~~~~~~~~~~~~~

Coded block flags, coded group flags and last positions are derived from
the requantized levels. Where rqt_root_cbf is coded and every block of the
CU is zero, it is coded as 0 and the tree is dropped. For a merge 2Nx2N CU
whose transform tree is one TU, if the luma and both chroma blocks are all
zero after requantization, the level at the last significant position of
the first block coded in the input (luma, then Cb, then Cr) is kept at
magnitude 1 with its input sign.

QP in the output
~~~~~~~~~~~~~~~~

Every quantization group with a coded residual in the output carries
cu_qp_delta for the CTB's output QP against the output's own QP
prediction, reduced to the range -26 to 25 by the standard's modulo 52.

Rate control law
~~~~~~~~~~~~~~~~

Each program p has a fullness F (unsigned 32 bits, 1/256 bit units,
saturating at both ends). In budget mode:

* a bit report of B bits for a CTB of p adds 256 B to F, and B to a bit
  count kept since the last log entry of p;
* t ticks taken from the STC tick count subtract t * RC_DRAIN from F of
  every program in budget mode;
* a QP request for p is answered with
  Min(qp_max, qp_min + (F >> (8 + RC_SHIFT))), and pushes the log entry
  (p, that QP, the bit count, F >> 8) into a 16-entry log; the bit count
  restarts. A full log drops the entry and sets the overflow bit.

In fixed mode a request is answered with the fixed QP and bit reports
change nothing. The bits of a CTB are the bits that the arithmetic coder's
renormalization shifts out while coding its bins (one per bypass bin), and
10 for the flush after the segment's last bin.

Common modules
--------------

``rtl/txr_pkg.sv`` holds the context offsets and token kinds.
``txr_ctx_init`` is combinational: inputs ``init_type[1:0]`` (0 for I
slices, 1 and 2 as the standard selects them from slice_type and
cabac_init_flag), ``slice_qp[5:0]``, ``group[3:0]``; output
``states[111:0]``, the initial 7-bit states of contexts 16 group to
16 group + 15 (context 16 group + j in bits ``[7j+6:7j]``, zero beyond
153). Both coders register its output and initialise 16 contexts a cycle.

Memory wrappers, read latency one cycle (``rdata`` holds until the next
access):

* ``txr_sram_cu``: ``clk``, ``ce``, ``we``, ``addr[7:0]``,
  ``wdata[127:0]``, ``rdata[127:0]``, around ``fakeram_256x128``;
* ``txr_sram_ctx``: ``clk``, ``ce``, ``we``, ``addr[5:0]``,
  ``wdata[255:0]``, ``rdata[255:0]``, around ``fakeram7_64x256``.

CU buffer side ports
~~~~~~~~~~~~~~~~~~~~

Decoder writes, each with its own valid so that several can happen in one
cycle, all into buffer ``ds_buf``:

* ``ds_ctb_valid``: the buffer starts a CTB. Clears ``split``, ``cu_node``,
  ``nz`` and ``dec_done``, and loads ``ds_ctb_addr[11:0]``,
  ``ds_program[1:0]``, ``ds_sdh``, ``ds_cb_offset[5:0]`` and
  ``ds_cr_offset[5:0]`` (the sums of the PPS and slice chroma QP offsets).
  Only a free buffer may be started.
* ``ds_node_valid``: ``ds_node_index[6:0]``, ``ds_node_split``,
  ``ds_node_cu``.
* ``ds_cu_valid``: at the end of a CU, ``ds_cu_x8[2:0]``, ``ds_cu_y8[2:0]``,
  ``ds_cu_log2[2:0]`` (3 to 6), ``ds_cu_qp[5:0]``, ``ds_cu_intra``,
  ``ds_cu_bypass`` written to every 8x8 cell of the CU, ``ds_cu_keep`` to
  its top-left cell.
* ``ds_tu_valid``: ``ds_tu_x4[3:0]``, ``ds_tu_y4[3:0]``, ``ds_tu_ts``,
  ``ds_tu_scan[1:0]`` for a luma TU.
* ``ds_tuc_valid``: ``ds_tuc_x8[2:0]``, ``ds_tuc_y8[2:0]``,
  ``ds_tuc_ts_cb``, ``ds_tuc_ts_cr``, ``ds_tuc_scan[1:0]`` for 4x4 chroma
  TUs.
* ``ds_done_valid``: ``ds_done_cells[6:0]`` becomes ``dec_done``.

A decoder group write (``dw_*``) also sets that group's ``nz`` flag.

Requantizer writes: ``rq_nz_valid``, ``rq_nz_buf``, ``rq_nz_group[8:0]``,
``rq_nz_value``; ``rq_qp_valid``, ``rq_qp_buf``, ``rq_qp_value[5:0]``
(``qp_out``); ``rq_done_valid``, ``rq_done_buf``, ``rq_done_cells[6:0]``.
Encoder: ``er_release_valid``, ``er_release_buf`` frees a buffer.

Buffer state outputs: ``buf_free[1:0]``. Side information outputs, as
packed arrays indexed by buffer first: ``side_split[1:0][84:0]``,
``side_cu_node[1:0][84:0]``, ``side_ts_luma[1:0][255:0]``,
``side_scan_luma[1:0][255:0][1:0]``, ``side_ts_cb[1:0][63:0]``,
``side_ts_cr[1:0][63:0]``, ``side_scan_chroma[1:0][63:0][1:0]``,
``side_qp_in[1:0][63:0][5:0]``, ``side_intra[1:0][63:0]``,
``side_bypass[1:0][63:0]``, ``side_keep[1:0][63:0]``,
``side_nz[1:0][383:0]``, ``side_qp_out[1:0][5:0]``,
``side_program[1:0][1:0]``, ``side_ctb_addr[1:0][11:0]``,
``side_sdh[1:0]``, ``side_cb_offset[1:0][5:0]``,
``side_cr_offset[1:0][5:0]``, ``dec_done[1:0][6:0]``,
``rq_done[1:0][6:0]``.

Buffers are used alternately from buffer 0 after reset by the decoder, the
requantizer and the encoder alike. The requantizer starts buffer b once
the decoder has started it and the encoder has released the other buffer
(or nothing is outstanding), asks rate control for the CTB's QP, writes
``qp_out`` and then works through the CUs in z-order.
