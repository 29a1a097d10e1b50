The rtl check on the synthesized netlist
========================================

The sign-off ``rtl`` check compares the netlist of ``files.odb`` with the
RTL, register by register, after pairing the registers by name. It was run
alone on synthesized databases, on cores 8 to 14 with ``-j 3``, by placing
a copy of the database and netlist where ``files.odb`` and ``files.synth``
point for another variant::

   taskset -c 8-14 signoff run signoff/argentite_txr.toml -D variant=r10synth --only rtl -j 3 --out build/rtl-r10

The first run took the synthesized database of run r10 (RTL of 633c64a,
which is also the RTL that was compared). The second took a synthesis of
this branch (``make synth FLOW_VARIANT=h1``, commit c23e45a with the RTL of
1240f83), with the same command and ``-D variant=h1``.

Before
------

The r10 netlist gave::

   OPEN  rtl          4 of 6 items passed, 2622 s
           fail registers: 2023 of 22404 registers' next states differ from the RTL: u_dec.u_engine.multiple_q[1][12], u_enc.u_tree.queue_q[0], ...
           fail macros: 278 of 1364 macro inputs differ from the RTL: u_enc.u_ctx_ram.u_macro/addr_in[0], ...
           note: 229 registers of the RTL have no partner: u_enc.ctx_step_q[2], ...
           note: 126 registers of the final netlist have no partner: u_dec._48621_, ...

Of the 2,023 registers, ``points.txt`` lists 27 as different and 1,996 as
unmatched, which are registers whose next state reads an unpaired one.

The first differing register is ``u_dec.u_engine.multiple_q[1][12]``.
``scripts/rtl_pair.py`` ran the RTL of the decoder engine and its module of
the r10 netlist side by side in Verilator from reset, on random inputs for
19,996 cycles. No output differed, but the flip-flop named
``multiple_q[1][12]`` differed from the RTL bit of that name from the first
cycle. A second bench logged both sides in every cycle, and each of the 71
flip-flops named after ``multiple_q`` equalled one RTL bit in all 20,000
cycles: the one named ``multiple_q[1][12]`` holds ``multiple_q[9][3]``,
while the RTL's ``multiple_q[1][12]`` was 0 throughout. The netlist is
right and its names are wrong. Yosys reads the array of 16 multiples as a
memory, its memory pass joins the 16 words of 13 bits into two words of
104 bits, and the flip-flops are then named by wide word and bit.

The same memory pass merged address registers into the read ports of
arrays, and the flip-flops that it rebuilt for them have private names.
These were 25 of the 126 unpaired netlist registers, among them four
copies of the rate control's log read pointer, so that the 30 bits of
``u_regs.done_rdata`` that read the log were unmatched.

In the files of the STC domain, ``u_stc.stc_gray_q[15]`` was a copy of
``stc_count_q[15]`` (the Gray code's top bit equals the binary one's).

Fix
---

``flow/synth.tcl`` now runs ``proc`` and ``memory -nowiden -nordff`` before
the stock script's first ``synth`` call. Every array becomes flip-flops
named by its own word and bit, and no register is merged into a read port.
The STC count is kept in Gray code alone (``txr_stc_ticks``), and its
crossing entry names ``u_stc.stc_gray_q`` only.

==============================  ===============  ===============
synthesis                       r10              h1
==============================  ===============  ===============
cells and macros                193,405          193,680
area in Yosys's report          33,857.0 um2     33,816.7 um2
flip-flops                      22,514           22,478
flip-flops with private names   25               4
==============================  ===============  ===============

After
-----

::

   OPEN  rtl          4 of 6 items passed, 2149 s
           fail registers: 651 of 22442 registers' next states differ from the RTL: u_enc.u_tree.queue_q[0], ...
           fail macros: 278 of 1364 macro inputs differ from the RTL: u_enc.u_ctx_ram.u_macro/addr_in[0], ...
           note: 132 registers of the RTL have no partner: u_enc.ctx_op_q[0], ...
           note: 10 registers of the final netlist have no partner: u_enc.ctx_op_q[0], ...

=======================================  =======  =======  =======
figure                                   r10      h1       h2
=======================================  =======  =======  =======
registers' next states differ            2,023    651      1,719
of them proved different                 27       25       26
macro inputs differ                      278      278      278
RTL registers without a partner          229      132      145
netlist registers without a partner      126      10       23
=======================================  =======  =======  =======

h2 is the synthesis of commit 2fd2e9f (below), whose RTL differs from h1's
only in the STC reset crossing. Its extra unpaired registers are the
encoder's ``fill_group_q`` and ``fill_word_q`` on both sides, so that the
966 bits of ``u_enc.ctx_q`` that read them are unmatched again. How these
copies of ``ctx_step_q`` pair therefore changes from one synthesis to the
next. The registers proved different in h2 are the 25 of h1 (with both
bits of ``qp_phase_q`` named). No point of h2 lies in the STC, rate control
or register files, apart from 11 undecided bits of ``u_stc``, which the
check settles by random runs.

The RTL registers without a partner, by cause:

==========================================================  ====  ====
cause                                                       r10   h1
==========================================================  ====  ====
decoder multiples named by wide memory words                70    0
decoder multiples constant in operation                     3     4
decoder multiples that copy ``range_q``                     48    48
decoder multiples that copy another multiple                47    47
``u_dec.u_engine.range_q[8]``, constant 1                   1     0
output registers named after the parent's net
(``dw_group``, ``u_dec.engine_quarter``)                    13    0
STC Gray count top bit, copy                                1     0
encoder context steps: ``init_group_q`` copies
``ctx_step_q``, ``fill_word_q`` and ``fill_group_q``
re-encode it, ``ctx_base_q[0]`` copies bit 2,
``ctx_op_q`` re-encoded                                     24    11
``u_enc.u_engine.rel_run_byte_q``, seven copies of one bit  7     7
``u_dec.cur``, ``u_rq``, ``u_cub``, ``u_pack``, not traced  15    15
==========================================================  ====  ====

The constant and copy counts of the multiples come from the 20,000-cycle
log of the engine. All the remaining ones lie in the decoder and encoder
files, where those registers are being removed. The 626 unmatched
registers and the 278 macro inputs (252 of them the encoder context
macro's write data) read them.

The 25 registers proved different are bits 0 to 6 of each entry of
``u_enc.u_tree.queue_q`` and ``qp_phase_q``, all fed by ``qp_pos_q``.
``scripts/rtl_pair.py`` on ``u_enc.u_tree`` passes on both netlists: no
output and none of the 66 flip-flops named after ``queue_q`` or
``qp_phase_q`` differs in 19,996 cycles. A bench that set both sides to
the same random state in each of 39,989 cycles and compared the next
states found no difference, once the state kept what synthesis had done
to it: ``qp_pos_q[1]`` merged into ``qp_pos_q[0]`` (both only hold or
clear, because the position steps by 4), ``qp_suffix_length_q[0]`` at 1 and
the unused context bits of the queue at 0. With ``qp_pos_q[1]`` held at 0
whatever ``qp_pos_q[0]`` held, 20 differences appeared, in the same queue
bits and ``qp_phase_q``. The check gives no counterexample. It evidently lets these
two bits differ in its start state although synthesis merged them, so
these 25 registers stand in ``signoff/pending`` as a fault of the check,
and ``make rtl-pair`` (with ``make rtl-pair-cases``, a queue flip-flop tied
low, which fails) judges the unit instead. Removing the two constant bits
of ``qp_pos_q`` in the RTL would also remove the point.

The crossings check on the h1 database passed (11 of 11 items, 539 s).

Four-state reset on the h1 netlist
----------------------------------

The h1 netlist also carried the first STC reset change, in which core_clk
saw only the STC domain's ``rst``. ``scripts/reset_x.py`` failed on it,
while it passes on the r10 netlist::

   read 0x04: xxxxxxxx
   RESET X FAIL 1307 unknown values

``rst`` comes from two plain flops, which hold no known value until
stc_clk has clocked the reset through them. Rate control sampled that
unknown after the core reset ended, so the pending tick count became
unknown, and with it the io region's clock enable. The reset state, which
clears with the input, now crosses beside ``rst`` (commit 2fd2e9f), and
rate control credits nothing while either is set. On a synthesis of that
commit (h2: 193,651 cells and macros, 22,480 flip-flops, 33,817.3 um2 in
Yosys's report) the four-state run passes (``RESET X PASS``, 147 s), its
bad case with a 20 ns core reset still fails, the crossings check passes
(11 of 11 items, 257 s, three reset-state crossings into core_clk) and
``rtl_pair.py`` on ``u_enc.u_tree`` passes.

Not done
--------

The check was not run on a routed netlist, and the decoder and encoder
changes that remove their constant and copied registers are not in the h1
netlist. Why the check pairs neither of ``u_enc.ctx_op_q`` and
``init_group_q`` with their netlist namesakes was not traced. The stand-in
covers ``u_enc.u_tree`` alone and on random inputs, without the protocol of
its neighbours.
