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

Synthesis of d6ace0a
--------------------

The check was run again on the synthesized database and netlist of run r12
(RTL of d6ace0a, unchanged since), copied to the paths of a variant of its
own::

   taskset -c 8-14 signoff run signoff/argentite_txr.toml -D variant=h-rtl2 --only rtl -j 3 --out build/rtl-d6ace0a

The command printed ``signoff 1.6d`` as in the earlier runs, and its
installed files are older than those runs. The check took 1,418 s, and the
run peaked at 8.9 GB of resident memory::

   OPEN  rtl          4 of 6 items passed, 1418 s
           fail registers: 6 of 22498 registers' next states differ from the RTL: u_enc.src_ctx_q[0], u_enc.src_ctx_q[1], u_enc.src_ctx_q[2], u_enc.src_ctx_q[3], u_enc.src_ctx_q[4] and 1 more
           error macros: 2 of 1364 macro inputs are undecided, with differences elsewhere: u_dec.u_ctx_ram.u_macro/addr_in[3], u_dec.u_ctx_ram.u_macro/addr_in[4]
           note: 8 registers of the RTL have no partner: u_dec.cur[1855], u_dec.cur[1854], u_dec.cur[1853], u_dec.cur[1852], u_dec.cur[1851] and 3 more
           note: 4 registers of the final netlist have no partner: u_enc.u_residual._16991_, u_enc.u_residual._16992_, u_enc.u_residual._16993_, u_enc.u_residual._16994_
           note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

=======================================  =======  =======  ========
figure                                   h1       h2       d6ace0a
=======================================  =======  =======  ========
registers compared                       22,442   22,446   22,498
registers' next states differ            651      1,719    6
of them proved different                 25       26       0
registers left undecided                 138      150      252
macro inputs differ                      278      278      0
macro inputs left undecided              2        2        2
RTL registers without a partner          132      145      8
netlist registers without a partner      10       23       4
time of the check                        2,149 s  1,843 s  1,418 s
=======================================  =======  =======  ========

The decoder multiples and encoder context steps that the earlier tables
counted are gone from the RTL (commit ca7edfc), and with them the
unmatched registers and context macro inputs that read them.

No register of ``u_enc.u_tree`` is listed in ``points.txt``. All 64
flip-flops of ``queue_q`` and both bits each of ``qp_phase_q`` and
``qp_chunk_q`` keep their names in the netlist and are proved. The 25
points of h1 and h2 came from the two constant bits of ``qp_pos_q``, which
the RTL no longer has (commit b037eb8). Whether the check can now take two
merged flip-flops in its start state was therefore not tested again,
because this netlist no longer gives it that case.

The six differing registers are bits 0 to 5 of ``u_enc.src_ctx_q``. The
check calls them unmatched, because their next state reads the four
netlist flip-flops without a partner. Those lie in ``u_enc.u_residual``,
read the same 106 flip-flops as the next state of ``step_q``, and feed
only ``op_ctx[5:0]``. A bench made by ``scripts/rtl_pair.py`` for
``u_enc.u_residual`` was extended to log them beside the RTL's ``step_q``.
In all 19,996 cycles from reset on random inputs they held
``DIAG4[step_q]``, the diagonal scan position of coefficient ``step_q``,
and ``step_q`` took all 16 values in the significance phase. Synthesis
has evidently moved a copy of ``step_q`` past the table read in
``sig_context``, which is what a memory pass does with a table whose
address is a register. The flow's ``memory -nowiden -nordff`` runs before
the first synthesis call only. ``rtl_pair.py --instance u_enc.u_residual``
passes with seeds 1 and 2 (no output differs, ``op_ctx`` included). The
netlist is right, and the check cannot pair a recoded copy with a private
name.

The eight RTL registers without a partner, ``u_dec.cur[1849]`` to
``[1856]``, are bits 127 to 120 of the decoder's copy of the descriptor
(``cur.desc``). The decoder forwards bits 0 to 119 in six ``TOK_DESC``
tokens and reads no other bit above 114, so synthesis removed these
flip-flops.

The two macro inputs are bits 3 and 4 of the decoder context macro's
address (bit 5 and the enable in h1 and h2). The proof left them
undecided, and the check does not settle an undecided point while a
difference stands elsewhere. A bench of the same
kind for ``u_dec``, with its six submodules taken from the netlist, ran
19,996 cycles from reset on random inputs. All 384 output bits agreed, the
macro's enable agreed in every cycle, and its address agreed in all 861
enabled cycles, which covered 48 of the 64 addresses and every value of
bits 3 and 4. With seed 2 the address agreed in all 1,480 enabled cycles
(37 addresses).

``points.txt`` also lists 252 registers as undecided (decoder parse state,
requantizer, packer, STC Gray count and others), which the registers item
does not count as different.

The ``tool:`` row for ``u_enc.u_tree`` is removed from ``signoff/pending``,
and the six registers and two macro inputs stand under the plain ``rtl``
row. ``make rtl-pair`` still runs the tree unit against its netlist, and
on this one it passes (66 flip-flops, 19,996 cycles) while its bad case
fails.

Not done: the check was not run with ``u_enc.u_residual.step_q`` under
``[[retimed]]``, nor on a synthesis that keeps the scan table out of the
memory pass, nor on a placed or routed netlist of d6ace0a. The benches of
``u_enc.u_residual`` and ``u_dec`` are random and from reset, without the
protocol of their neighbours, and are not part of the repository.

Synthesis r15-rtl
-----------------

The h3 synthesis of commit 0219f6a (``make synth FLOW_VARIANT=h3``, RTL of
d6ace0a, three threads on cores 12 to 14) repeated r12 exactly: 192,635
cells and macros, the same flip-flop names, and the same four flip-flops
``_16991_`` to ``_16994_`` in ``u_enc.u_residual``. The check on it, run
from an export of that commit so that it read the RTL of d6ace0a, gave the
figures of the r12 trial::

   taskset -c 12-14 signoff run signoff/argentite_txr.toml -D variant=h3 --only rtl -j 3 --out build/rtl-h3

   OPEN  rtl          4 of 6 items passed, 1154 s
           fail registers: 6 of 22498 registers' next states differ from the RTL: u_enc.src_ctx_q[0], u_enc.src_ctx_q[1], u_enc.src_ctx_q[2], u_enc.src_ctx_q[3], u_enc.src_ctx_q[4] and 1 more
           error macros: 2 of 1364 macro inputs are undecided, with differences elsewhere: u_dec.u_ctx_ram.u_macro/addr_in[3], u_dec.u_ctx_ram.u_macro/addr_in[4]
           note: 8 registers of the RTL have no partner: u_dec.cur[1855], u_dec.cur[1854], u_dec.cur[1853], u_dec.cur[1852], u_dec.cur[1851] and 3 more
           note: 4 registers of the final netlist have no partner: u_enc.u_residual._16991_, u_enc.u_residual._16992_, u_enc.u_residual._16993_, u_enc.u_residual._16994_

Cause
~~~~~

The four flip-flops come from the memory pass inside each ``synth`` call of
the stock script, not from the RTL. Its ``memory_bmux2rom`` step turns a
read of a constant table at a variable index into a ROM, and its
``memory_dff`` step then merges the register that drives the address into
the ROM's read port. ``flow/synth.tcl`` gave ``-nordff`` only to the memory
pass that it runs itself before the first call, and the coarse stage of the
first two calls still merged. A synthesis of ``txr_enc_residual`` alone with
the flow's commands logs the merge in the first ``synth`` call::

   5.14.5. Executing MEMORY_DFF pass (merging $dff cells to $memrd).
   Checking read port address `$auto$memory_bmux2rom.cc:63:execute$4150'[0] in module `\txr_enc_residual': merged address FF to cell.

The ROM is ``DIAG4``, read by ``position_in_group`` in ``sig_context``, and
the merged register is ``step_q``. ``step_q`` stayed, because the
last-position phases, the end of the significance phase and
``g_sig_q[step_q]`` read it, while ``memory_map`` built the sync read port
as four new flip-flops loaded with ``DIAG4`` of ``step_q``'s next state.
The netlist therefore held ``step_q`` twice, once re-encoded, where the RTL
holds it once and derives the scan position combinationally, which is the
form the unit needs.

The eight unpaired RTL registers are bits 127 to 120 of ``cur.desc`` in
``txr_cabac_dec``. The six ``TOK_DESC`` tokens carry bits 119 to 0, and the
decoder itself reads no bit above 114.

Fix
~~~

Every ``synth`` call now runs with ``-nordff`` (commit 6259b32), so no
register is merged into a read port anywhere in the flow. The residual
unit's RTL is unchanged. The decoder's copy of the descriptor is
``[119:0]`` (commit 2fd5c3f), which is an RTL change after the freeze.
Nothing was changed for the context macro's address bits.

The synthesis of commit 2fd5c3f is run r15-rtl (``make synth
FLOW_VARIANT=r15-rtl``, three threads on cores 12 to 14). Its flip-flops
differ from h3's only by the four private ones and by the renumbered upper
fields of ``u_dec.cur``. The check gives::

   taskset -c 12-14 signoff run signoff/argentite_txr.toml -D variant=r15-rtl --only rtl -j 3 --out build/rtl-r15

   FAIL  rtl          7 of 8 items passed, 2095 s
           fail pending/*: nothing fails under the pending row argentite_txr:rtl: remove the row
           note: not a full proof: 59 of 68741 compare points rest on 20000 random cycles (u_dec.cur[389], u_dec.cur[390], u_dec.cur[624] and 56 more)

Its items: 179 of 179 outputs, 22,431 of 22,490 registers' next states,
22,354 registers' clocks and resets and 1,364 of 1,364 macro inputs proved
equal, and no difference in 64 random runs of 20,000 cycles. The only
failing item asked for the pending row to go. With the row removed
(commit 965737b), the same command with ``--out build/rtl-r15b`` gives::

   PASS  rtl          7 of 7 items passed, 2082 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 59 of 68741 compare points rest on 20000 random cycles (u_dec.cur[389], u_dec.cur[390], u_dec.cur[624] and 56 more)

==========================================  ===========  ===========
figure                                      h3           r15-rtl
==========================================  ===========  ===========
RTL                                         d6ace0a      2fd5c3f
cells and macros                            192,635      191,820
cells without buffers and ties              173,311      172,591
area in Yosys's report                      33,773.1     33,673.2 um2
flip-flops                                  22,498       22,494
registers compared                          22,498       22,490
registers' next states differ               6            0
registers left to random runs               252          59
macro inputs undecided                      2            0
RTL registers without a partner             8            0
netlist registers without a partner         4            0
time of the check                           1,154 s      2,095 s
peak resident memory of the check           8.9 GB       12.1 GB
==========================================  ===========  ===========

The decoder lost 817 cells and the residual unit 62, and the sign-hiding
unit, whose RTL is unchanged, gained 64. The check's ABC call ran with a
conflict limit of 100 on h3 and of 3,000 on r15-rtl (``abc.log``). On
r15-rtl it proved the two address bits and left 59 registers undecided,
against 252 on h3. The 59 lie in the requantizer
(``group_gain``, ``levels_step``, the stage offsets, ``u_hide``), the
decoder's parse state and row loader, one bit of the residual unit and
one of the unpacker.

Without the merged register, the context index path of the residual unit
starts at ``step_q`` and goes through the scan table. An estimate with
OpenSTA on the two synthesized databases (SS libraries, functional
constraints, ideal clocks and no wires) puts the path to
``u_enc.src_ctx_q`` at 678.2 ps against 604.3 ps from the private
flip-flops, 523.7 ps of slack. The worst path from ``step_q`` leads to the
requantizer's ``in_flight`` count in both, at 764.4 ps on h3 and 773.9 ps
on r15-rtl.

``rtl_pair.py --instance u_enc.u_residual --registers step_q`` passes on
the r15-rtl netlist (19,996 cycles, 32 output bits), and ``make rtl-pair``
passes on it for the tree unit (66 flip-flops).

On commit 2fd5c3f, ``signoff run signoff/argentite_txr.toml --only
lock,design,bench,mutants,coverage -j 3`` passes every check: 17 of 17
bench items, 96.2% of lines and 95.4% of branches, and 29 of 30 and 20 of
20 mutants with the register port's ``reset_seen_q`` the one survivor, as
on d6ace0a. The workload still takes 24,895 cycles for 16,384 steps.

Not done: r15-rtl was not placed, so the context index path has only the
estimate above, and the check was not run on a placed or routed netlist.
The 59 points rest on random runs of the check, not on a proof.
