Integration notes
=================

``argentite_txr`` is integrated as one hard block per engine. It needs
core_clk from the chip PLL, the register port clock and the recovered
program clock, one descriptor beat ahead of every coded slice segment, and
its rate-control registers written per program. The rest of the stream
passes through it.

The block is not signed off. Every physical and timing figure below is
from run r22a, the routed database of the current RTL and floorplan
(runs/r22_route_eco.rst), which passes every sign-off check by class but
electrical, and will change with the release run. The hand-off views
are built by ``make handoff`` from whichever final database it is given
(Hand-off views).

Pins
----

Signal pins sit on M5 on the south and north edges and on M4 on the west
and east edges, 0.3 um deep from the die edge. Within a bus the most
significant bit comes first in the direction of the listing.

=====  ===========================  ===============================================
edge   span                         pins, in order
=====  ===========================  ===============================================
south  between the two context      in_data[127:0], in_side[15:0], in_valid,
       macros, west to east         in_ready, core_clk, out_ready, out_valid,
                                    out_side[15:0], out_data[127:0]
north  west of the CU macro row,    reg_clk, reg_rst_n, reg_req, reg_write,
       west to east                 reg_addr[7:0], reg_wdata[31:0], reg_ack,
                                    reg_rdata[31:0]
west   above the decoder context    stc_clk, stc_rst_n, core_rst_n
       macro, south to north
east   above the encoder context    scan_en, scan_in[15:0], scan_out[15:0]
       macro, south to north
=====  ===========================  ===============================================

In r22a the 293 south pins run from x = 42.396 um to 280.668 um at a pitch
of 0.816 um, with core_clk at x = 161.532 um. The 77 north pins run from
x = 1.980 um to 85.884 um at 1.104 um. The west pins are at y = 52.956,
54.972 and 56.988 um, and the east pins from y = 52.956 um at 1.008 um.
Every pin with its edge, layer and position is listed in Pin order, a page
that ``scripts/pin_order.tcl`` writes from the final database (``make
pin-order HANDOFF_ODB=... HANDOFF_RUN=...``). The stream buses face the
packet buffer in its own pin order. The derivation of edge lengths and
pin pitch is in Specification, Floorplan.

Clocks
------

==========  ==========================  ============  ============  ========  ========
clock       pin                         latency SS    latency FF    mean SS   mean FF
==========  ==========================  ============  ============  ========  ========
core_clk    south edge, x = 161.532 um  325 to 445    214 to 301    367       240
reg_clk     north edge, x = 1.980 um    42 to 51      29 to 36      45        32
stc_clk     west edge, y = 52.956 um    88 to 104     68 to 82      93        71
==========  ==========================  ============  ============  ========  ========

The latencies, in ps, are the earliest and latest clock arrival at a
register or macro clock pin from the clock pin of the block, as the Liberty
models of r22a give them (min_clock_tree_path and max_clock_tree_path,
without derates). The means, in ps, are the mean arrival at the registers
that the port budgets count from, each register taken midway between its
early and late arrival with the sign-off derates.

core_clk must run whenever the engine holds work or a register request is
waiting. reg_clk may stop between register transfers. stc_clk may stop at
any time. No ticks are credited while it is stopped, and the count resumes
when it restarts, with no false ticks, because the tick reference sits on
the ungated branch of core_clk. The frequencies, uncertainties and crossings
are in Specification, Clocks.

Resets
------

Each domain has an active-low asynchronous reset, asserted at once and
released on the domain's own clock inside the block. The port behaviour is
given in Interface, Resets, and the derivations in Specification, Resets.

=============  ========  ===========================================
reset          minimum   clocks that must run while it is low
=============  ========  ===========================================
core_rst_n     30 ns     core_clk and reg_clk
reg_rst_n      60 ns     reg_clk and core_clk
stc_rst_n      80 ns     stc_clk and core_clk
=============  ========  ===========================================

At power-up each reset is held low for at least its own minimum, with all
three clocks running, and the three can be released in any order. The
registers then hold their reset values, which put all programs in fixed-QP
mode at QP 26.

After a core reset alone, the host writes the rate-control registers again,
because they are in the core domain. It restarts the input at the first
beat of a unit, and each program at an independent slice segment with its
descriptor. An output unit that was under way when the reset arrived ends
without its last beat, and the next output beat starts a new unit. The
downstream packet buffer must discard a unit whose first beat is not
followed by a last beat before the next first beat.

After a register port reset alone, the host repeats any request that had
not been acknowledged. A write that was dropped may already have been
applied, which does no harm, but a dropped LOG_B read may have popped its
entry.

An STC reset alone needs no action. Rate control credits no ticks while it
lasts, so the fullness of the programs in budget mode is not drained for
that time.

Port timing
-----------

The constraints give each interface a budget outside the block. Every
input is driven by a BUFx4_ASAP7_75t_R and every output is loaded with 4 fF.
The external delays count from the mean clock arrival at the block's
registers (Clocks), not from the clock pin, so that the budget does not
move with the clock tree.

================================  =========  ============  =============  ==========
ports                             clock      func in/out   shift in/out   hold
================================  =========  ============  =============  ==========
in_data, in_side, in_valid,       core_clk   450 ps in     450 ps in      0 ps
out_ready
in_ready, out_valid, out_side,    core_clk   500 ps out    500 ps out     0 ps
out_data
reg_req, reg_write, reg_addr,     reg_clk    4 ns in       4 ns in        0 ns
reg_wdata
reg_ack, reg_rdata                reg_clk    4 ns out      4 ns out       0 ns
scan_in[13:0], scan_out[13:0]     core_clk   450 / 500 ps  4 ns / 4 ns    0 ns
scan_in[14], scan_out[14]         reg_clk    4 ns / 4 ns   4 ns / 4 ns    0 ns
scan_in[15], scan_out[15]         stc_clk    4 ns / 4 ns   4 ns / 4 ns    0 ns
core_rst_n, reg_rst_n, stc_rst_n  own clock  asynchronous  asynchronous   none
scan_en                           none       held at 0     held at 1      none
================================  =========  ============  =============  ==========

core_clk has a period of 1.25 ns in func and 10 ns in shift. The other two
clocks keep 10 ns and 37.037 ns in func and run at 10 ns in shift. The
hold column is the earliest external change, the -min delay of both SDC
files. Each reset is bounded by one period of its own clock from the port
(a set_max_delay in the SDC) and has no hold check, because it is
synchronized inside. scan_en is static in each mode and is held by case
analysis. In functional mode the scan ports are idle but still constrained.

At the block's pins the budgets come to the figures of the Liberty models.
For an input, the external delay plus the model's setup figure must fit in
the period, and the model's hold figure is the time after the clock edge at
the pin for which the input must stay. For an output, the model gives the
delay from the clock edge at the pin to the port. These are the worst
figures of each interface in the SS and FF models of r22a, in ps, against
the flat layout timed with the same parasitics (``make handoff``, from
``build/handoff/load_test_SS.txt`` and ``load_test_FF.txt``):

=================  =========  ========  =========  ========  =========
ports              figure     SS model  SS flat    FF model  FF flat
=================  =========  ========  =========  ========  =========
stream inputs      setup      170       212        75        101
stream inputs      hold       299       320        202       216
stream outputs     latest     796       836        503       529
stream outputs     earliest   631       446        369       278
register inputs    setup      138       148        64        69
register inputs    hold       -3        2          10        13
register outputs   latest     254       267        137       144
register outputs   earliest   171       153        95        86
=================  =========  ========  =========  ========  =========

The flat columns include the sign-off derates. Timed without derates, the
flat layout gives the models' input figures to within 0.1 ps and their
latest outputs to within 2.3 ps, so each model holds its own corner's
layout. At the pin the budgets move by the mean arrival. At SS a stream
input may arrive up to 450 + 367 = 817 ps after the core_clk edge at the
pin, and a stream output must be valid 1,250 + 367 - 500 = 1,117 ps after
the edge that launched it.

Scan
----

In shift mode scan_en is 1, every clock gate is held open through its test
enable, and each chain is shifted by the clock of its own domain at 100 MHz.
Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 13 are on core_clk,
chain 14 is on reg_clk and chain 15 on stc_clk, and no chain mixes clocks.
The scan flops have only an inverted output, so each chain inverts the data
at every flop that it passes.

In r22a chains 0 to 13 hold 1,585 or 1,586 flops each (22,198 in all),
chain 14 holds 75 and chain 15 holds 18. A full load therefore takes 1,586
shift cycles, 15.9 us at 100 MHz. The order of every chain is in
``build/handoff/scan_chains.txt``, the flow's own list, and
``scripts/scan_shift.py`` shifts through every chain of the final netlist.

Shift mode has no Liberty model. It is handed over as the shift SDC
(``constraints/argentite_txr_shift.sdc``), which the sign-off run checks
beside the func SDC, and the chain list. The chip builds its test logic and
its timing of the scan ports in shift mode from these two.

Power
-----

VDD and VSS are the block's supply pins, as straps 1.6 um wide at a pitch of
21.6 um: 15 of each run north to south on M9 and 9 of each run west to
east on M8, from the core's edge at 2.05 um to the opposite edge. The VSS
straps lie 2 um beside the VDD straps. The block joins its M8 and M9 straps
with its own vias, so the chip connects to them on M9.

The block is analysed for a static drop of 3% per rail from its M9 pin
shapes, with 4 mW for each fakeram_256x128 and 3 mW for each
fakeram7_64x256. Sign-off's ir check on r22a read 0.87% on VDD (6.1 mV)
and 0.95% on VSS (6.6 mV), with 75.4 mW on the workload at TT. These are
estimates, because the macro power comes from the specification and not
from a model. The block therefore takes 29% of a 3% budget on VDD and 32%
on VSS. The drops of the chip grid and the block add, so with a limit of
3% per rail for the whole chip the grid up to the block's pins keeps 2.13%
on VDD and 2.05% on VSS.

Keep-outs and routing layers
----------------------------

Signals inside the block are routed on M2 to M7, and M1 carries only the
cell rails and pin access. M8 and M9 carry nothing but the supply straps.
The abstract therefore obstructs M1 to M7 over the whole block and leaves M8
and M9 free outside the straps, so the chip may route over the block on M8
and M9 between them. Signal pins are reached from outside the block on
their own layer. The block has no halo of its own. The chip should keep its
standard cells, with their taps, 2 um away from the block's edge, like the
keep-outs of the block's own macros.

Descriptor rules
----------------

The host writes one descriptor beat immediately before every coded slice
segment NAL unit (types 0 to 9 and 16 to 21), with the program of that unit.
Programs interleave only at unit boundaries, and the units of one program
arrive in decoding order. The field layout is in Interface, Descriptor.

The host fills the fields for each segment, dependent segments included,
from the parameter sets and the slice header that are active for it. A
dependent segment takes the slice values of its slice's independent segment.
Sequence and picture values are repeated in every descriptor, even when they
have not changed, because the engine keeps none of them between segments.
In particular:

* slice_qp_y is 26 + init_qp_minus26 + slice_qp_delta
* slice_cb_qp_offset and slice_cr_qp_offset are 0 when the slice header does
  not carry them
* MaxNumMergeCand is 5 - five_minus_max_num_merge_cand
* num_ref_idx_l0_active_minus1 and num_ref_idx_l1_active_minus1 are the
  values in force for the slice, taken from the PPS defaults when the slice
  header does not override them
* fields that the slice type does not use are ignored
* header_bytes counts the RBSP bytes, after removal of emulation prevention
  bytes, from the first byte of the NAL unit header to the last byte of the
  slice segment header's byte_alignment()

Pass-through is decided per slice. The host sets pass_through on every
segment of a slice when any segment of that slice is outside the scope
listed in Specification, Stream scope, because a dependent segment's
contexts come from the segment before it. The host therefore examines every
segment of a slice before it sends the first. A program whose PPS has
cu_qp_delta_enabled_flag 0, and a WPP stream whose segments span more than
one CTB row, are forwarded whole.

Rate control
------------

Each program starts in fixed-QP mode, in which each CTB gets the fixed QP
of RC_MODE. For budget mode the host writes RC_RANGE, RC_DRAIN and RC_SHIFT
of the program and then sets the mode bit. RC_DRAIN is the target bit rate
in 1/256 bit per 27 MHz tick, that is 256 R / 27,000,000 for R bit/s
(76 for 8 Mbit/s). Starting from qp_min, the QP rises by one step for each
2^RC_SHIFT bits of fullness, up to qp_max. The control law is given in
Microarchitecture, Rate control law. A changed setting applies to the QP
requests that follow the write.

The host reads the rate log by reading LOG_A and then LOG_B, which pops the
entry (Interface, Registers).

Hand-off views
--------------

``make handoff`` builds the views from a final database into
``build/handoff/``. By default it takes this checkout's own flow result.
Another database is named on the command line, with the run name that the
pin order records::

   make handoff HANDOFF_ODB=.../results/asap7/argentite_txr/base/6_final.odb HANDOFF_RUN="run r22a"

The GDS and the scan chain list are taken from beside the database.
``make signoff`` ends with ``make handoff`` on the flow's own result. None of
the views is committed except the pin order.

=============================  =============================================
file in build/handoff          contents and how it is made
=============================  =============================================
argentite_txr.gds              the flow's final GDS (6_final.gds)
argentite_txr.lef              abstract from ``write_abstract_lef
                               -bloat_occupied_layers``: every signal pin,
                               VDD and VSS with their M8 and M9 straps, and
                               obstructions over the whole block on each
                               layer up to M7, with those of M8 and M9 taken
                               out (Keep-outs and routing layers)
liberty/argentite_txr_SS.lib,  timing models from ``write_timing_model``,
argentite_txr_FF.lib           each written in an OpenROAD session that
                               holds only its own corner, from the routed
                               database with its extracted parasitics
                               (``read_spef -corner``), propagated clocks and
                               the func constraints without their driving
                               cell (``sdc/argentite_txr_model.sdc``)
argentite_txr.v                final netlist without supply pins, and
                               without the cells that have only supply pins
                               (fill, taps, decaps)
argentite_txr_supply.v         final netlist with VDD and VSS on every cell,
                               every cell included
spef/argentite_txr_SS.spef,    parasitics extracted by OpenRCX from the
argentite_txr_FF.spef          final database with the kit's rules and via
                               resistances. The kit has one set of rules,
                               so both corners hold the same extraction.
sdc/argentite_txr_func.sdc,    the constraints of each mode as the sign-off
argentite_txr_shift.sdc        run reads them, written by
                               ``flow/handoff_sdc.tcl``: the port budgets
                               in ``constraints/`` count from the register
                               nearest the mean clock arrival, which the
                               sign-off tool's ``sdc.tcl`` finds on the
                               built tree; this session evaluates them on
                               the final database with its SS extraction
                               and writes the register's clock pin out
                               (``-reference_pin``), so that the files
                               read without that helper.
                               ``scripts/handoff_sdc_check.tcl`` reads
                               each one on the hand-off netlist in OpenSTA
                               alone. Sign-off picks the register nearest
                               the mean at all three corners, so the pin
                               it uses can differ from the SS one here.
sdc/argentite_txr_model.sdc    the func constraints above without
                               set_driving_cell, from
                               ``scripts/handoff_sdc.py``
scan_chains.txt                the order of every scan chain, from the flow
pin_order.rst                  the pin order of the database, committed for
                               r22a as the page Pin order
load_test_SS.txt,              the load test and its figures
load_test_FF.txt
clock_report_*.txt             the trunk report (``make clock-report``),
                               copied when it has been run
=============================  =============================================

Each Liberty view is written in a session of its own, because with both
corners loaded the fast view can take the slow corner's clock-to-output,
which would hide hold misses at the chip. The driving cell is left out of the model's
constraints because ``write_timing_model`` counts it into every arc that
starts at the clock port. The models hold the typical-only SRAM views of
the macros, so every arc through a macro is an estimate, and the SS and FF
models differ only in the standard cells around them.

The load test reads the views as the chip will. OpenROAD reads the
technology LEF, the block's abstract and the Liberty model around a small
wrapper (``tests/cases/handoff/wrapper.v``) and checks that the block is a
BLOCK with every signal pin in both views and VDD and VSS on M8 and M9.
OpenROAD and OpenSTA then time the wrapper with zero port delays
(``tests/cases/handoff/ports.sdc``), and ``scripts/handoff_compare.py``
holds the figures of every stream and register port against the flat
layout timed with the same port delays. The test fails when a view cannot
be read, when the two tools disagree, or when a port that is timed in the
flat layout has no arc in the model. ``make handoff-cases`` feeds it a
truncated Liberty view, one without the arcs of in_valid and an abstract
without VDD, ``scripts/handoff_sdc.py`` an SDC without a driving cell, and
``scripts/handoff_sdc_check.tcl`` a func SDC whose reference register does
not exist and one that still sources ``sdc.tcl``, each of which must fail.

The models differ from the timing that sign-off checks in three ways, which
the chip must allow for:

* ``write_timing_model`` applies no timing derate, so every figure is
  nominal. Against the flat layout with the 5% derates, the SS model is up
  to 42 ps short on the setup of the stream inputs, 29 ps on their hold and
  40 ps on the latest stream output, and the FF model 26, 18 and 26 ps. The
  register port's figures are short by 13 ps at most. The chip adds these
  margins to the models, or times the block's ports with the final netlist
  and parasitics.
* Each output has one arc, with its latest delay, so the models have no
  earliest output. At FF the earliest stream output changes 278 ps after
  the clock edge at the pin, where the model gives 369 ps, and a register
  output 86 ps where it gives 95 ps. Hold at the chip on paths from the
  block's outputs is timed with the final netlist and parasitics, or with
  the earliest figures of the load test.
* The arcs through the SRAM macros rest on their typical-only views, so
  they are estimates in both models.

The figures are those of the load test on the r22a database, which is not
the release run. With ``make handoff`` on r22a, one step after another on
three cores, the netlists, abstract and extraction took 2.5 minutes, the
two model sessions 9, the two flat sessions 4.5 and the load tests a few
seconds, about 16 minutes in all. Each session runs two threads; in run r08 none took more than about 3.6 GB.
