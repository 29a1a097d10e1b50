Run r19: detailed route, ECO and final stage of r17b
====================================================

The RTL of 2fd5c3f, with run r16's floorplan and placement and r17b's clock
stage and global routes (commit aec547c, whose flow files equal those of
91f1a25 up to the global route). Detailed routing ran with twelve threads
on cores 3 to 14, and the ECO and final stages with the flow's pinned
settings on cores 0 to 11 and 0 to 7.

Detailed route
--------------

The route stage converged with no violation after 17 iterations (0 to
16), in 1 h 40 min with a peak of 33 GB (5_2_route log). The antenna check
after it found no violation, so no repair round ran::

   iteration    0       1       2       3      4    5    6    7    8    9    10  11  12  13  14  15  16
   violations   85,570  16,661  13,614  1,814  797  360  275  228  208  170  79  44  36  36  6   6   0

   Total wire length = 1861736 um.
   Total number of vias = 2386802.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Iterations 11 to 16 are the router's guide-tile and stubborn-tile passes.

ECO stage, first attempts
-------------------------

The ECO stage (``flow/eco.tcl``) had never run on a routed database. Its
first run stopped at the router's first call, which no longer takes
``-bottom_routing_layer`` (DRT-0509), and its fallback for DRT-1231 had
taken that error for a pin-access stop and torn up 20,376 more nets. With
the route stage's arguments the second run reached detailed routing, whose
first iteration ended with 9,044,441 violations at 47 GB, and the process
then crashed (SIGSEGV, about 35 minutes into the stage)::

   [INFO FLW-0963] 1578 nets rerouted
   [INFO DRT-0157] Number of guides:     2167092
       Completing 100% with 9044441 violations.
       elapsed time = 00:16:01, memory = 45801.15 (MB).

The route stage's database keeps the global route's guides on every net,
and the router routed all of them again over their standing wires. The
stage now writes its repaired database and routes the patch in a session of
its own (``flow/eco_route.tcl``), without the two corners' parasitics, and
clears the guides of every net that keeps its wires. A trial patch of three
hold buffers on this database then stood at one violation halfway through
the router's first iteration, at 32 GB; it was stopped by the kernel when a
sign-off run took the rest of the memory, so the patch route of the stage
needs the machine to itself.

Before any change, on the extracted route (the stage's own report, SS and
FF with the flow's RC rules)::

   [INFO FLW-0960] func slow setup -88.9 ps, hold -2.1 ps
   [INFO FLW-0960] func fast setup 394.5 ps, hold -22.8 ps
   [INFO FLW-0960] shift slow setup 4789.5 ps, hold 32.2 ps
   [INFO FLW-0960] shift fast setup 4865.4 ps, hold 7.7 ps

Its repairs on that database, as far as they ran: repair_design inserted
114 buffers on the 208 nets over the slew limit, setup repair took the
worst slack at SS to +0.1 ps with 59 resized cells (55 of them a change of
threshold voltage) and 2 buffers, bounded hold repair added 598 buffers for
990 endpoints, and the mending step took the last two endpoints
(``u_tok/store_q[10][6]`` and ``[9][16]``, scan inputs, -3.0 ps) to +8.1
and +8.2 ps with one buffer each.

Final stage and sign-off by class
---------------------------------

The final stage ran on the routed database without the ECO stage
(``make final FLOW_ECO=0``, 20 minutes). Sign-off then ran in two groups
beside each other, with their own output folders, on cores 0 to 3 and 4 to
7::

   signoff run signoff/argentite_txr.toml --only placement,macros,grid,routing,antenna,drc,lvs -j 4 --out build/so-layout
   signoff run signoff/argentite_txr.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/so-timing

=============  ======  ==============================================
check          result  figures
=============  ======  ==============================================
placement      pass    4 of 4 items
macros         pass    11 of 11
grid           pass    7 of 7
routing        pass    5 of 5
lvs            pass    7 of 7 (SRAMs as their LEF pins)
drc            fail    3 of 4; no marker in a judged rule on the 139
                       windows drawn, and the fourth item asks for the
                       stale drc pending row to be removed
antenna        n/a     the kit has no antenna rules
corners        pass    11 of 11
parasitics     pass    3 of 3
sdc            pass    22 of 22
exceptions     pass    3 of 3
slack          open    35 of 42
clocks         open    20 of 22
electrical     open    6 of 13
constrained    fail    14 of 19
=============  ======  ==============================================

The layout group took 60 minutes (drc 3,598 s) and the timing group 41.
Their lines::

   fail setup/func/SS: -0.088855 ns (at least 0), u_cub/return_buf$_DFF_P_/QN to u_enc/u_residual/slot_data_q[49]$_SDFFCE_PN0P_/D; 183 of 45622 endpoints miss, by 3.602 ns in all
   fail hold/func/SS: -0.00213 ns (at least 0), u_unpack/desc_data[56]$_DFFE_PP_/QN to u_tok/store_q[127][4]$_DFFE_PP_/SI; 2 of 45606 endpoints miss
   fail hold/func/TT: -0.009523 ns (at least 0), ...; 17 of 45606 endpoints miss, by 0.06842 ns in all
   fail hold/func/FF: -0.022782 ns (at least 0), u_tok/store_q[2][16]$_DFFE_PP_/QN to u_tok/store_q[10][6]$_DFFE_PP_/SI; 212 of 45606 endpoints miss, by 0.7047 ns in all
   fail slew/func/TT: 97.129 ps (at most 60), u_stc/stc_gray_q[13]$_SDFF_PP0_/CLK; 18 of 22170 pins over
   fail slew/func/SS: 390 pins over; worst u_cub/_25700_/A1 0.4251 ns (at most 0.32)
   fail port_buffers: 22 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[2], scan_in[3], scan_in[4] and 17 more
   fail clock/func: 148 register clock pins have no clock: u_cub/side_scan_chroma[208]$_DFFE_PP_/CLK, ...
   fail endpoints/func: 338 endpoints are unconstrained: scan_out[0], scan_out[1], ...

The shift mode gives the same hold, slew and constrained lines, and meets
setup. Setup at TT and FF is met in both modes.

Causes
------

The 148 registers without a clock are the 125 CU buffer registers of the
rqb region's second far group and the 23 token FIFO registers of the enc
region's second far group. In the netlist of the final stage the chain of
each ends at ``clk_branch_far_rqb_1_0`` and ``clk_branch_far_enc_1_0``,
whose input pins have no net. They already had none in the clock stage's
database (cts.odb), while the first head of each region sits on a leaf net
of the gate's tree (``clknet_1_1__leaf_rqb_clk``). The tree builder split
those two gates' nets into a macro and a register tree, took the first far
head for a register sink and left the second one unconnected. Nothing in
the flow's own reports showed it, since timing simply leaves such
registers out. The clock stage now rejoins a head left without an input to
its region's first and stops on any clock buffer without one; the ECO
stage does the same on a routed database. The 338 unconstrained endpoints
are the scan outputs and register inputs behind those registers.

Setup misses by up to 88.9 ps at SS, mainly from the CU buffer into the
encoder's residual slot registers. The global-route stage had read +0.1
ps: the difference lies in 208 nets over the slew limit on the extracted
routes (``u_cub`` wires up to 447 ps), which the ECO stage's repair_design
takes under the limit before its setup repair. The hold misses at FF are
scan inputs of the token FIFO (``u_tok/store_q``), fed from neighbouring
FIFO registers through short wires. The 22 bare ports begin with the
scan inputs, which the scan stitch connects straight to the chains' first
flops. On this database the ECO stage's port step finds 30 ports whose net
meets anything but a buffer (scan inputs and outputs and eight out_side
bits) and buffers all of them. The clock slew lies on the STC clock's two leaf nets, which hang
about 97 um from their driver.

Project measurements
--------------------

The trunk report (``make clock-report`` on sign-off's parasitics of this
run, ``MEASURE_PARASITICS=build/so-timing/parasitics``) at SS in func:

======  =====  =========  ======  ===========================
region  sinks  insertion  skew    gate output (early to late)
======  =====  =========  ======  ===========================
io      3846   402.0 ps   26.9    137.9 to 162.8 ps
dec     6827   449.8 ps   75.4    137.1 to 161.9 ps
rqb     7991   450.6 ps   49.2    125.5 to 148.5 ps
enc     3010   459.8 ps   59.5    167.5 to 196.5 ps
ungated 405    469.9 ps   56.8
all     22079  469.9 ps   95.6
======  =====  =========  ======  ===========================

Insertion misses 350 ps in every region and overall skew misses 80 ps,
the rqb gate's early output arrives before 130 ps and the enc gate's late
output after 180 ps, and enable slack is positive at every gate (at least
224.4 ps for setup at SS). At TT the core_clk clock path slew reaches
147.2 ps against 60 (207 pins, most of them leaf pads and the free
branches' wires) and stc_clk 98.6 ps. The report also names six clock nets
that it finds no parasitics for in the sign-off SPEF (``max_length31874``,
``wire31873``, ``wire31872``, ``clkbuf_1_0__f_rqb_clk`` and
``clkbuf_1_0__f_enc_clk`` among them); sign-off's parasitics check passes,
and the cause was not looked into. The report counts only sinks that its
tree walk reaches, so it did not see the 148 unclocked registers.

The share script passes on this database: 98.2% of 22,071 core_clk flops
behind a regional gate, SLVT 16.6% by count and 14.4% by area, utilization
at synthesis 53.81% of the core. It had noted "on no port 148" without
failing. It now fails on flops that no clock port reaches, and does so on
this database (``FAIL  flops on no clock port: 148``) and on a toy tree
with one flop's clock pin cut.

ECO stage on r19 (r19c)
-----------------------

With the far heads rejoined and the ports buffered, the ECO stage's repairs
on this database (commit 148da11) gave, by its own figures: repair_design
114 buffers on 208 nets; setup +0.1 ps at SS with 144 resized cells (115 of
them a threshold change) and 2 buffers; 1,041 hold endpoints, of which the
bounded repair left 41 to the mending step, the worst of them the token
FIFO's read registers (``u_tok/rd_data``, now clocked, -45.5 ps), and it
took all but two to positive slack with one to four buffers each (``rd_data[2]`` and
``[23]`` stayed at -0.8 ps after four); 23 ports buffered; 965 new or
resized cells and 1,834 nets to reroute. With the guides cleared on the
192,826 nets that kept their wires, the patch route's first iteration
stood at 3.5 million violations at 30% and 5.7 million at 60%, at 30 GB,
and it was stopped. The trial of three buffers had stood at one violation
at the same point. The likely cause is that the rerouted nets could not
move neighbours that had no guides. The patch route now takes up every
signal wire and routes the design again on its guides (commit 0b9e2e4),
which is the route stage's work again (about 1 h 40 min at twelve threads);
it has not been run.

A third group (``--only size,equiv,rtl,structure,crossings,frozen,gatesim,power,ir,goals
-j 6 --out build/so-logic``) gave: size passes (172,583 cells against the
limit of 350,000; its only failing item asks for the stale size pending row
to be removed, now removed), frozen is not applicable, structure fails on
two undriven pins (``clk_branch_far_enc_1_0.A`` and
``clk_branch_far_rqb_1_0.A``) and crossings on the same 148 registers
without a clock. The same defect fails equiv (148 of 22,321 registers'
next states and clocks differ from the synthesized netlist) and gatesim on
the final netlist (every run stops after 5 output beats, from every
start), and power and ir cannot run, since their workload fails on the
final netlist. The scan shift through the 16 chains (``make scan-shift``)
fails as well (``SCAN FAIL``, first mismatches at u_cub/side_scan_luma
registers in chains 0 and 6). The rtl check finds the same 148 registers'
next states and clocks differing from the RTL, and leaves 5 inputs of the
decoder's context macro (``addr_in[2:5]``, ``ce_in``) undecided, with
differences elsewhere; 4 RTL registers have no partner
(``u_dec.cur[1846]``, ``u_dec.cur[1786]``, ``desc_data[117]``,
``desc_data[57]``). Whether the undecided macro inputs follow from the 148
registers was not examined. Goals could not judge, because its figures
come from checks outside this group. The four-state reset was not rerun
(the RTL and synthesized netlist are unchanged since it last passed).
