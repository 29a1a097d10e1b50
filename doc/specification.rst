Specification
=============

``argentite_txr`` is the requantizing transrater engine of a broadcast HEVC
remultiplexer, which carries eight of them. One engine reads the slice
segments of up to four interleaved programs from the packet buffer, decodes
their CABAC slice data, requantizes the residual levels to a coarser QP that
its own rate control sets, and re-encodes the slice data at the lower rate.
Every other syntax element passes through bit for bit. The block is one flat
level on ASAP7, built with OpenROAD-flow-scripts and the project's own
floorplan, power-grid, clock-tree and repair scripts. It runs core_clk at
800 MHz and holds about 175,000 standard cells and eight SRAM macros.

Stream scope
------------

The engine requantizes HEVC Main profile streams (4:2:0, 8-bit) coded with
64x64 CTBs. A coded slice segment is in scope when all of the following
hold for it and for the other segments of its slice:

* chroma_format_idc is 1 and both bit depths are 8
* CtbLog2SizeY is 6
* tiles_enabled_flag, pcm_enabled_flag and scaling_list_enabled_flag are 0
* cu_qp_delta_enabled_flag is 1
* the picture is at most 4096 luma samples wide (64 CTBs) and within the
  descriptor's height range
* the slice segment header carries no entry point offsets

Wavefront parallel processing is therefore supported when each slice
segment covers at most one CTB row. Sign data hiding, transform skip,
transquant bypass and AMP are supported.

NAL units other than coded slice segments, and segments out of scope, are
forwarded unchanged. Scope is decided per slice. If one segment of
a slice is out of scope, every segment of that slice is forwarded, because a
dependent segment takes its contexts and its QP predictor from the segment
before it, and neither exists in the engine for a forwarded segment. The
host marks such segments with the descriptor's pass_through bit, and the
engine counts them in SCOPE_COUNT (Interface, Registers).

The engine parses no parameter set or slice header. Each coded slice segment
arrives behind a descriptor beat that carries the sequence, picture and
slice header values that slice-data parsing and requantization use. Only the
rate-control settings are registers. A register holds one value per program,
and the pipeline can hold segments of two adjacent pictures of one program
at once, so a picture value written as a register could not follow both.
The descriptor fields are defined in Interface, Descriptor, and the host's
rules for filling them in Integration notes, Descriptor rules.

In the engine the unit of buffering and rate control is the 64x64 region of
one CTB. Rate control sets one output QP per CTB. The output carries it in
the cu_qp_delta of every quantization group that has a coded residual,
which is why cu_qp_delta_enabled_flag must be set in the input PPS.

Units and pipeline
------------------

=================  ===================  ========  ========================================
unit               module               region    function
=================  ===================  ========  ========================================
stream unpacker    ``txr_unpack``       io        Splits the input into descriptor, header
                                                  and slice data bytes, removes emulation
                                                  prevention bytes and feeds RBSP bytes to
                                                  the decoder. Header bytes and forwarded
                                                  units go to the packer queue.
CABAC decoder      ``txr_cabac_dec``    dec       Parses slice_segment_data at one regular
                                                  bin or up to four bypass bins per cycle.
                                                  Writes levels, coded group flags and the
                                                  transform tree into the CU buffer and
                                                  sends every other bin to the encoder as
                                                  a token.
requantizer        ``txr_requant``      rqb       Rescales levels from the input QP of
                                                  each quantization group to the CTB's
                                                  output QP with flat scaling, applies
                                                  sign data hiding and re-derives coded
                                                  group flags, last positions and coded
                                                  block flags.
CU buffer          ``txr_cu_buffer``    rqb       Two buffers of one CTB each. Levels are
                                                  held in place from decoding to re-
                                                  encoding, with the per-group and per-TU
                                                  flags in flops.
CABAC encoder      ``txr_cabac_enc``    enc       Re-encodes the tokens with their context
                                                  indices, binarizes the requantized
                                                  residual and the QP delta, and codes one
                                                  regular bin or up to four bypass bins
                                                  per cycle.
packer             ``txr_pack``         io        Merges forwarded bytes with the encoded
                                                  slice data per NAL unit, terminates the
                                                  slice data, inserts emulation prevention
                                                  bytes and drives the output bus.
rate control       ``txr_rate_ctrl``    io        Keeps one virtual buffer per program,
                                                  filled by the encoder's bit count and
                                                  drained per STC tick, and sets the QP of
                                                  CTB n+1 from the bits through CTB n.
register block     ``txr_regs``         ungated   Request/acknowledge port and the
                                                  configuration and status registers, in
                                                  the core_clk domain.
=================  ===================  ========  ========================================

The decoder writes CTB n+1 into one CU buffer while the encoder re-encodes
CTB n from the other. When the encoder has reported the bits of CTB n, rate
control answers the requantizer's request for QP(n+1), the requantizer
rescales CTB n+1 in place, and the encoder follows it one coding unit
behind. Requantization runs in decoding order, one HEVC coding unit at a
time, and the encoder starts a coding unit once its levels and flags are
final. The decoder stalls at the end of CTB n+1 until the encoder releases
CTB n, so decoding never runs more than one CTB ahead of the rate feedback.

Tokens cross from the decoder to the encoder in a flop FIFO
(``txr_token_fifo``). It holds at least the longest token sequence of one
HEVC coding unit, so that the coding unit the encoder waits for can always
be decoded to its end. Further depth lets the decoder run ahead on
syntax-heavy CTBs and is set from the workload ratio. The transform tree is
not sent as tokens. It is stored with the levels, so that a coding unit
whose residual becomes zero can drop its tree.

The output flags follow the standard's inference rules, since the forwarded
syntax cannot change. Where rqt_root_cbf is coded and every block of the CU
clears, it is coded as 0 and the tree is dropped. Where the output would
infer a flag of 1 over an empty block, the last level of the first block
coded in the input is kept at magnitude 1. Sign data hiding takes the
least-cost one-step move after which the group either hides no sign or has
the parity of the sign that it now hides, because a move can change which
level is first. The exact rules are in Microarchitecture, Datapath
arithmetic.

Coder rate
~~~~~~~~~~

The coder rate is the workload's coder steps per core_clk cycle, and it must
be at least 0.8. The rate depends on the stream, so it is stated for one
workload, the bench case ``workload``, which the reference model generates
with a fixed seed. It holds 34 CTBs and 16,384 coder steps, and its rate is
measured at the ports as ``FIGURE steps`` over ``FIGURE cycles``
(Verification, Bench runs).

=================  =======================================================
property           workload
=================  =======================================================
programs           four (0 to 3) in fixed mode, their segments interleaved
                   in a seeded random order weighted by the segments that
                   each program has left
pictures           program 0 192x128, I then P; program 1 128x128 with WPP,
                   I then B; program 2 136x72, I then P; program 3 64x64,
                   I then B
QP in and out      27 and 33, 30 and 36, 24 and 31, 32 and 38
segments           program 0 two of 3 CTBs, then three of 2; program 1 one
                   per CTB row (2 CTBs); program 2 one of 6, then 4 and 2;
                   program 3 one CTB each
coding units       minimum 8x8, a 64x64 node split with probability 0.7,
                   32x32 with 0.35 and 16x16 with 0.25; in P and B
                   pictures 45% skipped and a quarter of the rest intra;
                   program 3's I CTB is 64 intra coding units of 8x8
residual           rqt_root_cbf, luma cbf and chroma cbf set with
                   probability 0.5, 0.35 and 0.15;
                   about 4% of the coefficients of a coded block of 8x8 or
                   less are nonzero, mostly 1 to 4 (10% in program 3's I
                   CTB); sign data hiding and transform skip on, transquant
                   bypass in 5% of coding units (10% in program 2)
pacing             input at full rate, out_ready always 1
=================  =======================================================

A regular bin whose context was selected a cycle ahead
decodes in one cycle. Between syntax elements the decoder's parser forms the
step after a bin for both values of the bin, so that the next operation is
issued in the bin's own cycle wherever that step does not need a bypass
result, a level or the quadtree walk (Microarchitecture, Decoder parsing
steps). This was widened from the residual flags and a few transform tree
and coding unit flags to most syntax elements after the workload measured
0.571 steps a cycle, because a cycle account
showed a third of its cycles spent by the parser between elements. The
workload measures 0.657 (24,941 cycles, bench run ``workload`` on the RTL
of commit 3a18746), which stays below the specification's 0.8.

Program switch
~~~~~~~~~~~~~~

Programs switch at slice segment boundaries, and the two coders switch
independently. Each coder saves its working context set (154 contexts of
7 bits in five 256-bit words) and then restores the next program's saved set
or wavefront snapshot, or initializes all contexts from the tables at 16
contexts per cycle behind the save. A dependent segment that starts a CTB
row under WPP restores the wavefront snapshot when the CTB above and to the
right is in its slice, and otherwise initializes; it never takes the saved
set. When a segment ends at the wavefront storage CTB, one write serves as both snapshot and saved set, so the worst
switch takes 11 port cycles plus the read latency, within the limit of 16
cycles per coder.

The decoder also holds parsing state that is not context, in flops for each
program, and selects it at the switch:

* the left CTB column's coding depth and skip flags
* the left CTB column's luma intra prediction modes, 16 entries of 6 bits
  (DC for an entry that is not intra), which the most probable mode
  derivation of the next CTB reads. Modes run from 0 to 34, so 5 bits do
  not hold them.
* SliceAddrRs and the CTB position
* the input and output QP predictors

The above-row line of depth and skip flags is kept in the decoder's context
macro. The above neighbour's intra mode is not needed, since the standard
takes DC for a candidate above the current CTB.

Sizing
~~~~~~

REQ_LANES, the requantizer's coefficients per cycle, is 2, 4 or 8, and a
4x4 group takes 16 / REQ_LANES cycles. It is set to the value that brings
the cell count nearest 50,000, among the values whose lanes the CU buffer
ports keep busy according to the workload ratio.

The first synthesis (run r01) gave 194,109 cells at REQ_LANES 4. The
requantizer alone takes 25,099, 31,253 and 41,874 cells at 2, 4 and 8
lanes, and the CU buffer ports keep 2 and 4 lanes busy but not 8, so the
block's default is REQ_LANES 2, eight cycles per group. The block then synthesizes to 185,911 cells (run r04),
about four times the estimate, so the planned size is corrected to about
175,000 cells without buffers and ties (174,233 in run r10), and the size
limit of the sign-off configuration follows it.

Memories
--------

========================  ===================  ==================================
instance                  macro                use
========================  ===================  ==================================
``u_cub.u_ram[0..5]``     fakeram_256x128      CU buffers 0 and 1, three macros
                          (256 x 128 bits)     each. A buffer holds 768 words
                                               (512 luma, 256 chroma) of eight
                                               16-bit levels. Word i of buffer b
                                               is stored in macro 3b + (i mod 3)
                                               at address i div 3, so a group's
                                               two words are read or written in
                                               one cycle.
``u_dec.u_ctx_ram``       fakeram7_64x256      16 words per program: saved
                          (64 x 256 bits)      context set (5), wavefront
                                               snapshot (5) and the above-row
                                               line of depth and skip flags for
                                               64 CTBs (6).
``u_enc.u_ctx_ram``       fakeram7_64x256      10 words per program: saved
                                               context set (5) and wavefront
                                               snapshot (5).
========================  ===================  ==================================

Every macro sits behind a wrapper (``txr_sram_cu``, ``txr_sram_ctx``) with a
behavioural model for simulation. The working context sets are flops. The
macros have typical-only Liberty views, so SRAM path timing is an estimate
and carries a 10% derate for the typical view.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

=========  ==========  ==============  ==================  ==============
clock      frequency   relation        pin                 uncertainty
                                                           setup / hold
=========  ==========  ==============  ==================  ==============
core_clk   800 MHz     chip PLL        south edge, centre  40 ps / 10 ps
reg_clk    100 MHz     asynchronous    north edge          300 ps / 10 ps
stc_clk    27 MHz      asynchronous    west edge           1 ns / 10 ps
=========  ==========  ==============  ==================  ==============

stc_clk is the recovered 27 MHz program clock, and one of its cycles is one
STC tick. Signals cross between the domains in three places, each through
``txr_sync`` instances:

===================  =================  =====================================
crossing             direction          method
===================  =================  =====================================
register port        reg_clk to         Four-phase handshake. The request
                     core_clk and back  level is synchronized into core_clk,
                                        and a done level is synchronized
                                        back. Address, write data and read
                                        data are held stable meanwhile.
STC ticks            stc_clk to         A Gray-coded 16-bit tick count,
                     core_clk           the STC reset state and the STC
                                        domain's ``rst``, each synchronized
                                        into ``txr_stc_ticks`` on the
                                        ungated branch.
core reset state     core_clk to        Synchronized into reg_clk, where it
                     reg_clk            holds reg_ack low.
===================  =================  =====================================

``txr_stc_ticks`` keeps the tick reference and a saturating 16-bit count of
pending ticks on the ungated branch of core_clk, so the count is followed
even while the io region's clock is stopped. Rate control takes the pending
ticks when its clock runs. A long idle therefore never lets the Gray count
wrap unseen. More than 65,535 pending ticks (2.4 ms of STC) saturate the
count, and the excess is not credited.

Resets
~~~~~~

Each domain has an active-low asynchronous reset input (core_rst_n,
reg_rst_n, stc_rst_n) and a ``txr_reset_sync``. Its first two flops clear as
soon as the input falls and release on the domain's clock. Two further
flops follow, so that the synchronous reset (``rst``) asserts as well as
releases on a clock edge and both can be timed. ``rst`` asserts on the
second rising edge after the input falls and releases on the fourth rising
edge after it rises, or one edge later when the first flop resolves late.
All other flops reset synchronously from ``rst``, because no ASAP7 scan
flop has an asynchronous reset. While the core reset state is set, all
regional clock enables are forced on, so that the gated flops see the reset.

A reset of one domain alone has these effects:

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - reset
     - effect
     - ports
   * - core_rst_n
     - Clears the whole core domain: every unit, the token FIFO, both CU
       buffers' state, the working context sets, rate control with its
       fullness and log, the tick reference and pending count, and all
       registers, which return to their reset values. Segments in flight
       are lost, and an output unit under way ends without its last beat.
       The context macros keep stale words that are never restored, because
       the host restarts each program at an independent segment. A register
       request not yet acknowledged waits and is served after the reset,
       against the reset values.
     - in_ready and out_valid are 0. reg_ack stays 0 for a request not yet
       acknowledged.
   * - reg_rst_n
     - Clears the reg_clk side of the register port. A request in progress
       is dropped. The configuration registers are in the core domain and
       keep their values, and the stream is not disturbed.
     - reg_ack is 0.
   * - stc_rst_n
     - Restarts the STC tick count at 0. Rate control credits no ticks
       while the STC reset state or the STC domain's ``rst`` is seen at the
       core_clk side, and takes the first stable count after both are
       released as its new reference. Ticks already pending are kept.
     - none

No port accepts a transfer while the logic behind it is in reset, and an
access in the first cycle after a reset ends is served normally. The exact
port behaviour is given in Interface, Resets.

The minimum length of each reset is set by what its release does not cover.
After the input rises, ``rst`` stays asserted for at least three more cycles
of the domain's clock, which covers every stage behind ``rst`` in the same
domain. In the core domain these are the enable register, the gate latch and
the first gated edge. The input must stay low for the two reset flops that
assert ``rst``, and for every reset state or handshake level that must cross
to another clock before the reset ends. A synchronizer is counted at three cycles of its receiving clock
(one to align, two flops). A reset state crossing to another clock is set
for at least as long as the input is low, because its release lags by more
than its assertion.

.. list-table::
   :header-rows: 1
   :widths: 14 72 14

   * - reset
     - derivation
     - minimum
   * - core_rst_n
     - On core_clk the reset passes two synchronizer flops, two reset flops,
       the enable register and the gate latch, six cycles or 7.5 ns even
       when each is counted in full. The core reset state must also be seen
       by its synchronizer into reg_clk, three reg_clk cycles or 30 ns, and
       the done level of the register port falls within the same time. The
       longer term sets the minimum, which is 24 core_clk cycles and three
       reg_clk cycles.
     - 30 ns
   * - reg_rst_n
     - The two reset flops assert ``rst`` within two reg_clk cycles, and the
       request flop clears on the third. The fallen request level crosses
       into core_clk and clears the done level within seven core_clk cycles
       (8.75 ns), even when the core side has just taken the request and
       must raise done first. This ends inside the fourth reg_clk cycle. The
       done level falls through the two reg_clk synchronizer flops on the
       fifth and sixth edges, the sixth also clearing the flop that drives
       reg_ack. Six reg_clk cycles leave the handshake idle on both sides.
     - 60 ns
   * - stc_rst_n
     - The two reset flops assert ``rst`` within two stc_clk cycles
       (74.1 ns), and 1 ns of stc_clk uncertainty is added. Rate control
       sees the reset state through its core_clk synchronizer three core_clk
       cycles after the input falls, and the STC count clears on the edge
       after ``rst`` asserts, while ``rst`` is still set. Neither lengthens
       the input. The sum of 75.1 ns is rounded up.
     - 80 ns

Each minimum assumes that the clocks named in its derivation run during
the reset. The resets may overlap in any order, and each then needs its own
minimum.

Modes
~~~~~

======  ==============================================================
mode    conditions
======  ==============================================================
func    All three clocks at the frequencies above, scan_en 0.
shift   scan_en 1. All clock gates are forced open through their test
        enables, and each domain's chains are shifted by its own clock
        port at 100 MHz. There are 16 chains, 14 on core_clk and one
        each on reg_clk and stc_clk, and no chain mixes clocks.
======  ==============================================================

Floorplan
---------

Data flows from west to east, from the decoder through the CU buffers to the
encoder, with both stream buses on the south edge. The outline, which is the
die, is a rectangle 1.6 times as wide as it is high, long edge to the south,
and its core is filled to 54% by cells and macros. Its size is fixed at RTL
freeze.

The macro area is exact:

.. math::

   6 \times 16.72 \times 84 + 2 \times 33.25 \times 46.8
   = 8{,}426.88 + 3{,}112.20 = 11{,}539.08\ \mu m^2

With a cell area C the core area is (C + 11,539.08) / 0.54, its height is
the square root of that area divided by 1.6, and its width is 1.6 times the
height. The planning estimate of 6,000 um2 of cells (about 0.12 um2 for each
of 50,000 cells) gives 32,480 um2, which is 228.0 um by 142.5 um. The
margins below are worked from that estimate.

The outline was fixed at RTL freeze, from the synthesis of commit 633c64a:
34,105.6 um2 of cells and macros as placed instances, filled to 54%, give a
core of about 63,050 um2. Run r10 applied the aspect of 1.6 to the core,
which made the die 321.889 um by 202.681 um (aspect 1.588). From run r11
the die is 323.1 um by 201.9 um (65,233.9 um2, aspect 1.600) at the same
area, with the same core margins of about 2.1 um, so the core is 318.978 um
by 197.640 um (63,042.8 um2). ``flow/config.mk`` sets both boxes
(``DIE_AREA``, ``CORE_AREA``).

==========================  ================================================
object                      place
==========================  ================================================
CU buffer macros            Centred on the north edge, flush with it, as
                            three back-to-back pairs. The outer pins face
                            west and east, and each of the two inner
                            channels holds the interface registers of the
                            two macros whose pins face into it.
decoder context macro       South-west corner, flush with both edges, pins
                            facing east.
encoder context macro       South-east corner, mirrored, pins facing west.
io regions                  South band between the context macros, in
                            three regions sized from their cell area at
                            60%. The unpacker spans the input pins, the
                            packer stands at the east end of the output
                            pins, and rate control lies between them, east
                            of a 6 um gap that the clock trunk takes north
                            from core_clk.
dec region                  West of the macro row and north of its context
                            macro, with a 20 um channel left open beside
                            the west pin edge of the row. It meets the
                            centre below the row.
decoder core                Context states, bin loader, engine and token
                            unit, in a region of their own below the macro
                            row, east of the decoder context macro.
rqb region                  Centre, under the macro row and in its inner
                            channels. The requantizer has a region of its
                            own in the east of the centre, from under the
                            macro row down to the top of the rate control
                            region, sized from its cell area at 55%
                            (62% up to run r14). The cells wired to the
                            outer macros'
                            pins and to no other macro stand in a strip
                            along each outer pin edge, and the rest of the
                            outer channels is open.
enc region                  East strip above its context macro, with a 20 um
                            channel left open beside the east pin edge of
                            the row.
register block              North-west pocket, under the register port pins.
==========================  ================================================

Each macro has a 2 um keep-out. Soft blockages cover the channel mouths. A
strip of rows narrower than 14 um beside a macro gets a hard placement
blockage, because the tap cells, placed every 25 um, do not reach it.

The derived sizes and their margins:

======================================  ===================  ===============
quantity                                value                margin
======================================  ===================  ===============
macro row width, 6 x 16.72 + 2 x 20     140.32 um            43.8 um to each
                                                             side edge
macro row height                        84.0 um              58.5 um of core
                                                             below it
inner channel rows after keep-outs      16 um                2 um above the
                                                             14 um limit
pocket beside the row, north-west       43.8 um x 95.7 um    41.8 um of pin
                                        above the decoder    edge after the
                                        context macro        keep-out
south edge between context macros       161.5 um             157.5 um after
                                                             keep-outs
======================================  ===================  ===============

Pins are placed on M5 on the north and south edges and on M4 on the west and
east edges, both at a 0.048 um track pitch:

=====  =====  ===================================  ==========  ===========
edge   pins   span                                 pitch       M4/M5 tracks
                                                   available   per pin
=====  =====  ===================================  ==========  ===========
south  293    157.5 um between the context macros  0.54 um     11
north  77     41.8 um west of the macro row        0.54 um     11
west   3      93.7 um above the decoder macro      31 um       650
east   33     93.7 um above the encoder macro      2.8 um      59
=====  =====  ===================================  ==========  ===========

The south edge carries 292 signal pins and the clock entry, so the trunk
leaves through the densest pin fanout. At 11 tracks per pin the fanout
keeps ten free M5 tracks between neighbouring pins for the trunk and the
port nets. The pin order of each edge is given in Integration notes, Pins.

Clock structure
---------------

core_clk enters at the centre of the south edge. A planned trunk of placed
buffers runs north through the io band to a branch point below the macro
row and feeds five taps:

==========  ==================  ============================================
branch      gate                loads
==========  ==================  ============================================
io          ``u_cg_io``         ``txr_unpack``, ``txr_pack``,
                                ``txr_rate_ctrl``
dec         ``u_cg_dec``        ``txr_cabac_dec`` with its context macro,
                                write side of the token FIFO
rqb         ``u_cg_rqb``        ``txr_requant``, ``txr_cu_buffer`` with the
                                six CU macros
enc         ``u_cg_enc``        ``txr_cabac_enc`` with its context macro,
                                read side of the token FIFO
ungated     clock buffer        ``txr_regs``, ``txr_stc_ticks``, the reset
                                synchronizers, the synchronizers and the
                                four enable registers
==========  ==================  ============================================

Each gate is a ``txr_clock_gate`` around an ASAP7 ICG cell, with scan_en on
its test enable. Its enable comes from a register on the ungated branch,
loaded from that region's registered wake terms (Microarchitecture, Clock
regions and enables). The rqb enable includes a pending decoder write and a
pending encoder read, because the CU macros are behind that gate. At least
80% of the core_clk flops must sit behind a regional gate.

Every branch is a chain of clock buffers from the branch point to its gate,
or on the ungated branch to a group's root buffer, placed at most 70 um
apart and kept clear of the macros. The trunk and the branches are routed on M6 and M7
at the minimum width and double spacing, because the deck forbids widths at
an even multiple of the minimum against a layer's direction (M6.W.3 and
M7.W.3, 26 markers on the double-width branches of run r15). A leaf tree is built below each gate output
and below the ungated root, with the SRAM clock pins on the trees of their
regions. Its latency is measured once it is built, and delay buffers at the
head of each branch then bring every region's sinks to one common arrival.

Over every flop and SRAM clock pin the insertion delay must be 350 ps or
less and the skew 80 ps or less. Every gate output must see the clock
between 130 and 180 ps. All figures are at SS with the 5% derates, and
insertion and skew are taken from late arrivals. The budget:

====================================================  ===================
part                                                  budget (ps)
====================================================  ===================
clock pin to gate output, late arrival                146 to 176
clock pin to gate output, early arrival               130 to 180
gate output to the latest sink                        about 190
insertion delay                                       350
spread of sinks within one leaf tree                  about 50
spread of the five branches after their delay steps   about 20
skew                                                  80
====================================================  ===================

The derates alone make an early arrival 0.905 of the late one (0.95
against 1.05), so the clock stage aims the late arrival at a gate output at
146 ps or more. Five buffer stages and the gate between the pin and a gate
output take about 130 to 170 ps, so the branches nearest the pin get delay
and the farthest none.

The leaf trees must fit in what remains below the insertion limit, about
190 ps, or six buffer stages of about 30 ps. The tree builder clusters sinks
and then divides the region in an H-tree until no part holds more than 15
clusters. With four H-tree levels between the root buffer and the cluster
buffers, a region of N sinks needs clusters of N / 240 sinks, so the
largest region sets the cluster size (34 sinks for the 8,110 of rqb). The
cluster diameter is 2 sqrt(2 S / d) for cluster size S and that region's
sink density d over its sink area.

The ungated sinks lie far apart, so they are split at every gap wider
than 30 um (and at the median of any part wider than 180 um) into groups,
each with a root buffer at its centre and a branch of its own from the
branch point. The register block in the north-west pocket and the STC tick
counter beside the west pins get trees, and the enable registers beside
the gates hang on their root buffers directly. The gated regions stay
whole, because an ICG driving group buffers far apart was found to add 60
to 80 ps to its sinks.

A gated region's sinks that lie more than 30 um outside the box holding
94% of its sinks are taken off its tree. They are split into groups at
gaps wider than 30 um, and each group gets a branch of its own from the
gate, starting beside it, with repeaters at most 70 um apart and a leaf
tree below. The tree builder spans a tree over the bounding box of all its
sinks, and 32 token FIFO registers clocked by the encoder's gate but
placed beside the decoder had put the root of the encoder's tree 90 um
from the encoder (run r15). One branch to the centre of far sinks on both
sides of a region ends far from both, and the tree builder then clones its
last buffer for one side without building a tree below the copy (run r15,
48 sinks over 109 um on one net). In run r17 the far groups are the CU
buffer's west and east strips (56 and 125 sinks) and two groups of the
token FIFO's read side (8 and 23). The FIFO's branches arrived about 50 ps
after the rest of the encoder's sinks on the placement estimate. Run r18
placed the read side in the encoder region, which left the encoder with no
far sinks, but its global routing did not converge (530 gcells over
capacity after 15 iterations, in the CU buffer beside the encoder region),
so the read side is placed freely again and keeps its far branches.
The tree builder takes the first far branch of a region whose gate drives a
macro for a sink of its leaf tree, and in run r17b it left the second
branch's head with no input, so 148 registers had no clock in run r19.
Such a head now joins the net of its region's first head, and a clock
buffer left without an input stops the clock stage.

Once the trees are built, a net that drives only sinks is split where its
sinks part by more than 15 um or span more than 40 um. Sinks within one
cluster stand about 2 um apart, so such a gap holds a macro, a channel or
another region. Each part other than the one nearest the driver gets a
copy of the driver at its centre, fed from the driver's input. Leaf nets
are routed with the signals on M2 and M3, at about twice the resistance of
the M5 estimate, and one leaf across a CU macro had 188 ps of slew on the
global routes of r15 against 38 ps on the estimate.

Within a tree, the clusters whose sinks arrive early get delay buffers of
about 12 to 15 ps in front of them, up to the tree's 80th percentile,
and those that arrive more than one step later hang one level higher. A
sink that the tree builder leaves on a net that also drives buffers gets a
leaf buffer of its own first. The
sinks of one tree then arrive within a few tens of picoseconds.

Each SRAM clock pin has a clock buffer of its own 3 um beyond the macro's
pin edge, because a leaf net of the tree ends up to 45 um from the pins of
the outer macros. It is fed from the tree net of its region whose arrival
plus one buffer stage comes nearest to the region's mean sink arrival,
among the nets whose driver stands within 30 um of the buffer where such a
net exists, and is then balanced like a cluster. A net chosen by its
nearest load instead had its driver 106 um away, and on the global routes
of run r17a that wire delayed the SRAM and the net's other leaves by about
78 ps. Near the CU macros only leaf nets qualify, so the CU SRAMs arrive
about 40 to 55 ps after their region's mean before the leaf balance.

The registers of the stream ports and of the CU macros' side ports are
ordinary sinks of their leaf trees. With the skew under 80 ps they stay
within 40 ps of the mean arrival, inside the 62.5 ps that sign-off allows
for port registers.

Each enable must meet setup at its gate against the gate's early clock,
with no timing exception. The enable register is a sink of the ungated
branch and arrives with all other sinks, about 200 ps after the clock
reaches the gate's clock pin, and the gate captures one cycle later:

=====================================================  ===========
term                                                   ps
=====================================================  ===========
clock period                                           1,250
launch at the common sink arrival after the gate's     -200
clock pin
setup uncertainty                                      -40
clock-to-output, latch setup and 5% derate (estimate)  -110
available for the enable logic and wire                about 900
=====================================================  ===========

The enable registers are fed from registered queue status, so the path is
short against this budget. Hold has margin at both corners, because the
launch is later than the capture by the leaf depth.

The clock slew must stay within 60 ps at every clock tree pin at TT, the
sign-off limit for ASAP7. Every tree and branch buffer is a BUFx12f, and
the pads in front of clusters are BUFx4f.

The trunk report (``scripts/clock_report.tcl``) measures these targets:
insertion and skew per region and over all sinks, the arrival at each
gate output and the enable slack at SS, the enable slack at FF, and the
clock slew at every clock tree pin at TT.

**Open.** On the placement estimate of clock stage trial c6 (Runs, Clock
stage trials on the r10 placement) the skew is 56.7 ps and the least
enable slack 474.0 ps at SS and 255.9 ps at FF, but the insertion delay is
385.5 ps, because the leaf trees take 200 to 220 ps where this budget
allows about 190. The early arrival at the io gate output is 123.3 ps,
because early arrivals in the trunk report are 0.85 of late ones rather
than 0.905, so the late floor at a gate output must be about 155 ps. At
TT, 142 clock pins are over 60 ps. The routed and extracted figures are
not yet measured.

Power
-----

The grid runs from the M1 and M2 rails through M5 and M6 straps to M8 and
M9 straps, which are the block's supply pins and feed the analysis. The
macros get M5 and M6 straps across their M4 pins. Signals route on M1 to
M7.

=====  =========  =============  ========  ==============================
layer  width um   pair gap um    pitch um  placed
=====  =========  =============  ========  ==============================
M5     0.120      0.096          5.4       offset 0.297 um from the core
M6     0.288      0.096          5.4       offset 0.513 um
M7     0.544      0.4            10.8      offset 4.0 um
M8     1.6        0.4            21.6      offset 4.0 um
M9     1.6        0.4            21.6      offset 4.0 um
=====  =========  =============  ========  ==============================

The M5 straps drop a stack of vias to the M2 rail in every row. Each stack
must be centred on an M3 track (0.009 um plus multiples of 0.036 um), which
the gap and offset of the M5 pairs give. With a gap of 0.072 um (up to run
r14) the stacks stood 3 and 15 nm off their tracks, and most M3 spacing
markers of the detailed route lay beside them. ``scripts/check_floorplan.py``
holds every stack to the track grid.

Static drop must stay within 3% per rail, 18.9 mV at 0.63 V. The analysis
takes 4 mW for each fakeram_256x128 and 3 mW for each fakeram7_64x256,
30 mW for the eight macros. The block is estimated at 60 mW in all, about
95 mA at 0.63 V. In the 0.0325 mm2 core of the planning estimate that is a
density near 1.8 W/mm2.

The worst static drop of the whole sign-off run r08 was 1.89% on VDD and
1.43% on VSS (estimate, with the SRAM power above).

**Open.** The drop of the current grid is entered here after its first
sign-off run.
The 60 mW total is replaced by the figure from the workload run's activity.

Timing budget
-------------

The budget is taken at SS, 0.63 V and 100 C with 5% derates. Of the
1.25 ns cycle, about 1.0 ns is left for logic after uncertainty,
clock-to-output, setup and the scan multiplexer. That is about 25 gate
levels.

=====================  =====================================================
path                   plan
=====================  =====================================================
decoder regular bin    One cycle with the context already selected. rLPS is
                       read for all four range quarters in parallel, then
                       the MPS/LPS compare, renormalization and bit refill
                       follow in the same cycle. The next context is
                       selected a cycle ahead and bypassed when it is the
                       one just updated.
bypass bins            Four per cycle, by comparing the shifted offset with
                       precomputed multiples of the unchanged range.
encoder low update     Carries are held in an outstanding-bit counter, so
                       the adder never spans the output bytes.
requantizer            Multiply, round and clip in three pipeline stages per
                       lane.
CU buffer              A group read or write is one macro access. Paths
                       through the macros are estimates (Memories).
gate enables           About 965 ps (Clock structure).
stream ports           The flops of the stream ports are placed in the io
                       band next to their pins. The port delays are given in
                       Integration notes, Port timing.
register port          The reg_clk side of the handshake is placed in the
                       north-west pocket under its pins.
=====================  =====================================================

The RTL was to be frozen once placed timing at SS, with scan flops, clock
gates, derates and uncertainty, was no worse than -62 ps. Three RTL
revisions missed that gate (placed WNS -1438 ps in run r05, -1321 ps in
r07, -1705 ps in r09), so the RTL was frozen at commit 633c64a with the
miss listed. The floorplan of run r10 brought the frozen RTL to -93.4 ps,
with the encoder tree and the requantizer lanes worst. A later RTL change
needs a reason from a report, a review or a failing test.

The RTL was changed and frozen again at commit d6ace0a, for these reasons:
the coder rate (0.571 against 0.8, now 0.657, Coder rate), registers that
held a constant or copied another (the rtl check), the encoder tree and
residual paths of r10, review case 19 (the STC reset) and a rate log entry
lost beside a LOG_B read (bench run log_collision). Run r12 placed it at
-282.3 ps on the floorplan of run r11, where the frozen RTL of 633c64a
placed at -102.7 ps. The changed paths improved or held (the decoder's
parse paths at -100.0 ps, the encoder tree and residual no longer among the
worst), and the worst paths are in the unchanged sign-hiding unit, whose
cells the placer spread apart, so the -62 ps gate stays listed as missed
and the next work is the floorplan. Setup and hold are signed
off in both modes at the slow and fast corners with extracted parasitics.

The RTL was changed once more for the rtl check. The decoder's copy of the
descriptor holds bits 119:0, which its six DESC tokens carry, and no longer
the reserved bits 127:120, which nothing read. The RTL is frozen again at
commit 2fd5c3f, the commit that lands this change. Its synthesis (run
r15-rtl) passes the rtl check, together with a flow change that keeps
synthesis from merging registers into ROM read ports.

**Open.** Worst setup and hold slack per clock and mode at SS and FF are
entered here with the run name once the design is routed.
