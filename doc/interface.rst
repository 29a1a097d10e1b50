Interface
=========

The engine has two valid/ready stream buses on core_clk toward the packet
buffer, a four-phase register port on reg_clk toward the remultiplexer's
host, the 27 MHz system time clock, and scan access. Each clock domain has
its own asynchronous reset.

Ports
-----

==================  =====  ======  ==========================================
port                dir    clock   function
==================  =====  ======  ==========================================
core_clk            in             800 MHz core clock
core_rst_n          in     async   core domain reset, active low
in_data[127:0]      in     core    input beat, byte k in bits [8k+7:8k]
in_side[15:0]       in     core    input sideband
in_valid            in     core    input beat valid
in_ready            out    core    input beat accepted when valid and ready
out_ready           in     core    output beat accepted when valid and ready
out_valid           out    core    output beat valid
out_side[15:0]      out    core    output sideband
out_data[127:0]     out    core    output beat, byte k in bits [8k+7:8k]
reg_clk             in             100 MHz register port clock
reg_rst_n           in     async   register port reset, active low
reg_req             in     reg     request, four-phase handshake
reg_write           in     reg     1 for a write, 0 for a read
reg_addr[7:0]       in     reg     register address
reg_wdata[31:0]     in     reg     write data
reg_ack             out    reg     acknowledge
reg_rdata[31:0]     out    reg     read data, valid while reg_ack is 1
stc_clk             in             27 MHz system time clock
stc_rst_n           in     async   STC domain reset, active low
scan_en             in             scan shift enable, 0 in functional mode
scan_in[15:0]       in     chain   scan chain inputs, chain i on bit i
scan_out[15:0]      out    chain   scan chain outputs, chain i on bit i
==================  =====  ======  ==========================================

In the RTL scan_in is unread and scan_out is tied to 0. Scan flops and
chains are inserted in the layout, so only the netlist shifts through them
(Integration notes, Scan).

Stream beats
------------

A beat is transferred in a core_clk cycle in which valid and ready are both
1. Once valid is 1, the beat and its sideband stay unchanged until it is
transferred. in_ready does not depend on in_valid in the same cycle, nor
out_valid on out_ready.

Both ready and valid of the engine are 0 while the io region's clock is
stopped. When the engine is idle, in_ready is therefore 0 and rises in the
cycle after the one in which in_valid is first 1, so a source raises
in_valid without waiting for in_ready. in_ready can also be 1 for a few
cycles while in_valid is 0, whenever rate control or the packer keeps the
io clock running.

A unit is a NAL unit (without start code, starting with its two-byte NAL
unit header, with emulation prevention bytes) or a slice segment
descriptor. Every unit starts on a new beat. Bytes fill a beat from byte 0.

=======  ==========  =====================================================
bits     field       meaning
=======  ==========  =====================================================
0        first       first beat of a unit
1        last        last beat of a unit
5:2      last_byte   index of the last valid byte of the beat; 15 on every
                     beat that is not last
6        desc        the beat is a descriptor (a unit of one beat, first
                     and last set, last_byte 15); 0 on the output
8:7      program     program number, the same on every beat of a unit
15:9     reserved    0
=======  ==========  =====================================================

The engine ignores the reserved sideband bits of an input beat and drives
them 0 on every output beat.

Each coded slice segment NAL unit (types 0 to 9 and 16 to 21) is preceded
by one descriptor beat of the same program. Every other NAL unit has no
descriptor and is passed through. The descriptor is consumed and does not
appear on the output. Output NAL units leave in input order, across all
programs, with the program of their input. The output of a passed-through
unit equals its input when the input uses the canonical emulation
prevention (an 0x03 byte after two zero bytes exactly where the following
byte is 0x00 to 0x03, and after a final 00 00).
cabac_zero_words after the slice data of a transrated segment are dropped
and none are appended, so the output is not held to H.265's bound on bins
per picture byte. A passed-through segment keeps them.

Descriptor
----------

================  ===================================  ==================
bits              field                                range
================  ===================================  ==================
1:0               program                              0 to 3
2                 pass_through
4:3               slice_type                           0 B, 1 P, 2 I
10:5              slice_qp_y (SliceQpY)                0 to 51
15:11             slice_cb_qp_offset                   -12 to 12
20:16             slice_cr_qp_offset                   -12 to 12
21                dependent_slice_segment_flag
33:22             slice_segment_address
34                slice_sao_luma_flag
35                slice_sao_chroma_flag
36                cabac_init_flag
39:37             MaxNumMergeCand                      1 to 5
43:40             num_ref_idx_l0_active_minus1         0 to 14
47:44             num_ref_idx_l1_active_minus1         0 to 14
48                mvd_l1_zero_flag
58:49             header_bytes                         RBSP bytes of NAL
                                                       header and slice
                                                       segment header
59                reserved (0)
72:60             pic_width_in_luma_samples            up to 4096
84:73             pic_height_in_luma_samples           up to 4095
86:85             log2_min_luma_coding_block_size - 3
88:87             log2_min_luma_transform_block_size
                  - 2
90:89             log2 of the maximum TB size - 2
93:91             max_transform_hierarchy_depth_inter
96:94             max_transform_hierarchy_depth_intra
97                amp_enabled_flag
98                sign_data_hiding_enabled_flag
99                cu_qp_delta_enabled_flag
101:100           diff_cu_qp_delta_depth
102               transform_skip_enabled_flag
103               transquant_bypass_enabled_flag
104               entropy_coding_sync_enabled_flag
109:105           pps_cb_qp_offset                     -12 to 12
114:110           pps_cr_qp_offset                     -12 to 12
127:115           reserved (0)
================  ===================================  ==================

Signed fields are two's complement. The CTB size is 64. The descriptor's
program field equals the program of its sideband. Where they differ, the
decoder, the encoder and rate control follow the descriptor's field, and
the output units keep the program of their input sideband. When
pass_through is 1, only program and pass_through are used, and the segment
is forwarded unchanged. Reserved bits are ignored.

Registers
---------

The register port uses a four-phase handshake on reg_clk. The host raises
reg_req with reg_write, reg_addr and reg_wdata stable, the engine raises
reg_ack (with reg_rdata for a read), the host lowers reg_req, and the engine
lowers reg_ack. The host keeps reg_write, reg_addr and reg_wdata stable
while reg_req is 1, and raises the next request only after reg_ack has
fallen. reg_rdata is stable while reg_ack is 1 after a read and carries no
meaning otherwise.

With core_clk and reg_clk at their specified frequencies, reg_ack rises
after the sixth rising edge of reg_clk at which reg_req is 1, and falls
after the first edge at which reg_req is 0. A request raised within two
reg_clk cycles of the fall of reg_ack takes up to two cycles more, and so
does a request raised within two reg_clk cycles after the register port's
rst releases, because the port first waits for the previous request's done
level to fall. A request that follows a LOG_B read waits until the pop has
reached the log, which takes at most two core_clk cycles, and is still
acknowledged after the sixth edge. reg_rdata is loaded two reg_clk
cycles before reg_ack rises and holds its value until the next transfer
loads it. It is 0 after a write and after a register port reset.

The registers are in the core_clk domain. A write takes effect at the end
of the core_clk cycle in which it is served, and the hardware uses the new
value from the next cycle. Unused addresses read 0 and ignore writes. Writes
to read-only registers are ignored, and unused bits read 0. The per-program
registers are at p = 0 to 3.

=============  ===========  ====  ===========  ==============================
address        name         acc   reset        fields
=============  ===========  ====  ===========  ==============================
0x00           ID           RO    0x54585231
0x01           STATUS       RO    0            [3:0] regional clock enables,
                                               bit 0 io, 1 dec, 2 rqb, 3 enc
0x02           SCOPE_COUNT  RW    0            [15:0] segments passed
                                               through; a write clears it
0x04           LOG_A        RO    0            head of the rate log: [31]
                                               valid, [30] overflow, [29:28]
                                               program, [27:22] QP,
                                               [21:0] bits
0x05           LOG_B        RO    0            [23:0] buffer fullness in
                                               bits; reading pops the entry
0x10 + 4p      RC_MODE      RW    0x00001A00   [0] mode (0 fixed QP,
                                               1 budget), [13:8] fixed QP
0x11 + 4p      RC_RANGE     RW    0x00330000   [5:0] qp_min, [21:16] qp_max
0x12 + 4p      RC_DRAIN     RW    0            [23:0] drain per STC tick,
                                               1/256 bit
0x13 + 4p      RC_SHIFT     RW    0x00000010   [4:0] fullness shift
0x20 + p       RC_FULL      RO    0            [23:0] fullness in bits
=============  ===========  ====  ===========  ==============================

The reset values select fixed QP 26 with a range of 0 to 51 and a shift of
16. QP values are used as written, so the host keeps them within 0 to 51.
When qp_min is above qp_max, every budget-mode answer of that program is
qp_max.

SCOPE_COUNT counts the descriptors with pass_through set and holds at
65,535. A write of any value clears it.

The rate log holds up to 16 entries of all programs, in the order of the QP
requests that made them. An entry is made for each QP request of a program
in budget mode, and none in fixed mode (Microarchitecture, Rate control
law). LOG_A shows the head entry and LOG_B its fullness field. Reading
LOG_A has no side effect. Reading LOG_B returns the head's fullness, pops
the head and clears the overflow bit. With the log empty, LOG_A and LOG_B
read 0. The overflow bit is set when an entry is dropped because the log is
full, and it marks that entries were lost since the last LOG_B read
(Concurrent requests). The bits field holds at its maximum of 2^22 - 1.

RC_FULL is the fullness F of program p in bits (F >> 8), with 24
significant bits like the fullness field of LOG_B. F keeps its value when
RC_MODE changes, and it neither fills nor drains while its program is in
fixed mode.

Resets
------

========================  ==============================================
during or after           behaviour at the ports
========================  ==============================================
core_rst_n low            in_ready and out_valid are 0 from the fourth
                          rising edge of core_clk after core_rst_n
                          falls. A register request that has not been
                          acknowledged waits, with reg_ack 0 from the
                          sixth rising edge of reg_clk after core_rst_n
                          falls until the core reset state has cleared
                          at the reg_clk side.
core domain leaves reset  In the first core_clk cycle after ``rst``
                          releases, in_ready is 1 and a beat offered then
                          is accepted. A register request that was
                          waiting, or that is raised in that cycle, is
                          served with the reset values.
reg_rst_n low             reg_ack falls as soon as reg_rst_n falls,
                          without a reg_clk edge, and stays 0 until the
                          domain has left reset. A request in
                          progress is dropped, and a write that it
                          carried is applied only if the core side had
                          already taken it. A LOG_B read that it carried
                          may have popped its entry.
reg domain leaves reset   A request raised in the first reg_clk cycle
                          after ``rst`` releases is served, up to two
                          cycles late (Registers). A reg_req still high
                          from before the reset counts as a new request.
stc_rst_n low             No port changes. Rate control credits no ticks
                          while the STC reset state is set.
STC domain leaves reset   The first stable count that rate control sees
                          is its new reference, and ticks after it are
                          credited.
========================  ==============================================

``rst`` of each domain releases on the fourth rising edge of its clock after
the reset input rises, or on the fifth when the first synchronizer flop
resolves late (Specification, Resets).

Once reg_ack has risen, it stays 1 until reg_req falls, a core reset
included, and reg_rdata holds the value read. If reg_req is still high when
the core domain leaves reset, the core side serves the request once more,
so an acknowledged write is applied again over the reset values.

Concurrent requests
-------------------

Where two requests meet on one register, counter or memory in one core_clk
cycle, the outcome is as follows. A register read is served in one core_clk
cycle and returns the value at the start of that cycle, so a read of
SCOPE_COUNT, STATUS or RC_FULL while it changes returns the old value and
never a mix of old and new bits. The register port serves one request at a
time, so two host requests never meet.

================================  ==========================================
requests in one cycle             outcome
================================  ==========================================
host write and hardware update    SCOPE_COUNT is cleared and the increment
of SCOPE_COUNT                    of the same cycle is counted, so it
                                  reads 1.
LOG_B read and a new log entry    The read returns the head as it was at
                                  the start of the cycle in which it is
                                  served, and the pop reaches the log in
                                  that cycle, or once the io clock runs
                                  when it was stopped. A new entry in the
                                  cycle of the pop is appended after the
                                  head, so a full log takes it and no
                                  overflow is set. A read of an empty log
                                  returns 0 and pops nothing, so an entry
                                  that arrives in that cycle stays.
LOG_A read and a new log entry    The read shows the head at the start of
                                  the cycle.
host write of an RC register and  Each value is read in its own cycle. A QP
rate-control work                 request reads the mode bit and RC_SHIFT in
                                  the cycle after it is accepted, and
                                  RC_RANGE and the fixed QP one cycle
                                  later, so a write served in between gives
                                  an answer from old and new values. A bit
                                  report reads the mode bit in the cycle
                                  after it is accepted. A tick drain reads
                                  a program's RC_DRAIN when that program's
                                  product starts and its mode bit when the
                                  product is applied. Every request, report
                                  or drain accepted after the write has
                                  taken effect uses only new values.
host write of a program's RC      The registers are read for each request
registers while the stream        and not latched at a switch, so the order
switches to or from that program  is free. The write applies from the next
                                  QP request of that program, as in the row
                                  above, whichever segment is in the
                                  pipeline.
tick drain, bit report and QP     Rate control applies one of them per
request ready in rate control     cycle, the drain first, then the report,
                                  then the request, which is answered from
                                  the resulting F and logged. F saturates
                                  after each step. A request is never
                                  answered before a bit report accepted in
                                  an earlier or the same cycle. The drain
                                  of taken ticks reaches every program
                                  within three STC ticks of the take.
new STC tick and tick take        The take returns the pending count at the
                                  start of the cycle. A tick seen in the
                                  same cycle stays pending.
decoder write, requantizer read   These never address the same group in one
and write, and encoder read of    cycle, because the progress counters order
the CU buffer                     them (Microarchitecture, CU buffer). Where
                                  they meet on one buffer, the order of
                                  service is free, and no request waits
                                  forever. A read accepted
                                  in a later cycle than a write to the same
                                  word returns the written data.
buffer release and buffer start   A buffer released by the encoder can be
                                  started by the decoder from the next
                                  cycle.
context save and restore in one   A coder finishes the save before the
coder                             restore. A restore of the program just
                                  saved returns the saved words.
================================  ==========================================
