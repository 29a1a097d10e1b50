Run r22: detailed route of r21b and the incremental ECO stage
==============================================================

The repository's flow from run r21b's global routes (RTL 2fd5c3f, r16's
placement, the clock stage of 854bd2f, the global-route margins of
3a1c6cd): ``make route``, then ``make eco`` with the ECO stage of commit
05ec20f, then ``make final``. The route and ECO stages ran twelve threads
on cores 0 to 11, the final stage eight on cores 0 to 7.

Detailed route
--------------

The route stage converged with no violation and no antenna violation
(84,374 violations after the first iteration, 248 after the seventh) in
1 h 53 min at a peak of 32.5 GB. On the extraction of its routes, read by
the ECO stage before its repairs (FLW-0960)::

   func SS   setup  -69.8 ps (TNS -1.10 ns)   hold  -3.6 ps
   func FF   setup +394.6 ps                  hold -11.3 ps
   shift SS  setup +4796.6 ps                 hold +31.4 ps
   shift FF  setup +4873.5 ps                 hold  +7.3 ps

Global routing had read +20.1 ps of setup and -2.3 ps of hold on the same
database, so detailed routing cost about 90 ps of setup at SS. Seven pins
exceeded the slew limit, against 390 after r19's route, so the slew and
capacitance margins of the global-route stage held.

Extraction drops the router's patches
-------------------------------------

Run r20c's GDS failed routing, drc and lvs where r19's route passed all
three. Its final DEF holds no RECT statement in its nets, and r19's holds
353,205. The ECO stage of r20 called extract_parasitics on its working
database and wrote that database afterwards, and extraction orders every
wire afresh without the router's min-area patches. On r19's routed
database, counting the RECT opcodes of every net's wire in OpenROAD before
and after extract_parasitics::

   RECTS 353200 on 193860 nets
   RECTS 0 on 193860 nets

This accounts for the 44,273 min-area and 22,751 M3 corner-spacing
markers of r20c's routing check and its 39,471 V1.M2.EN.2 markers. It also
explains why the incremental patch routes of r19b and r19c met 5.7 to 9.0
million violations in their first iteration: every standing wire had lost
its patches. The routed database is now extracted by ``eco_extract.tcl``
in a session of its own that writes only the SPEF, the ECO stage reads
that SPEF, and ``eco_route.tcl`` writes its database before it extracts
for its own figures (05ec20f). The patch route no longer takes up every
wire, only those of nets on new, resized or moved cells.

The first trial of the changed stage on r19's database stopped in setup
repair with EST-0104 after the slew drivers were resized by replace_cell,
so the extraction is read again after that step.

ECO stage
---------

* extraction in its own session: 3 min;
* repairs (eco.tcl): 19 min. Six slew drivers stepped up (7 pins over the
  limit before, 1 after), setup repaired by sizing and threshold voltage
  alone (39 cells, +10.2 ps on the extraction with estimates for changed
  nets), hold repair bounded at 603 buffers (RSZ-0060), 15 ports buffered,
  100 endpoints mended by one buffer each in func and none in shift, and
  the two stc_clk leaf drivers moved to their registers (62.8 and 75.4
  um). 757 cells were new or resized and 1,538 nets lost their wires;
* patch route: 27 min of detailed routing at a peak of 31.3 GB,
  converging in 9 iterations (2,902 violations after the first, then 340,
  269, 58, 41, 39, 26, 26 and 0), with no DRT-1231 stop and no antenna
  violation.

Figures before and after, extracted (FLW-0960)::

                         route stage           after the ECO stage
   func SS  setup/hold   -69.8 / -3.6 ps       +10.2 / +5.8 ps
   func FF  setup/hold   +394.6 / -11.3 ps     +394.6 / +2.6 ps
   shift SS setup/hold   +4796.6 / +31.4 ps    +4804.5 / +31.4 ps
   shift FF setup/hold   +4873.5 / +7.3 ps     +4883.5 / +7.3 ps

One pin stays over the slew limit after the patch route,
``u_cub/wire36147/A`` at 328.6 ps against 320 (a wire buffer of the
global-route stage, driven by a cell that is not a buffer or inverter).

Sign-off by class (r22a)
------------------------

``make final`` (14 min), then ``signoff run`` by class on the GDS of
05ec20f's flow, three groups side by side with their own ``--out``:
timing (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions) on cores 0 to 4, logic (size, equiv, rtl, structure,
crossings, frozen, gatesim, power, ir) on cores 5 to 9, and layout
(placement, macros, grid, routing, antenna, drc, lvs) on cores 10 to 14.
The longest group took 45 min (rtl 2,680 s, drc 2,397 s).

=============  ========================================================
check          result
=============  ========================================================
slack          pass: setup +10.2 ps at SS, +259.3 ps at TT, +394.6 ps
               at FF in func; hold +5.8, +7.1 and +2.6 ps; shift met
               (setup +4,804.2 ps at SS)
electrical     open: 1 pin over the slew limit at SS in both modes
               (``u_cub/wire36147/A``, 328.6 ps against 320)
clocks         pass (22 items), clock slew 52.2 ps
constrained    pass (19 items)
sdc,           pass
exceptions,
corners,
parasitics
routing        pass: no open, short or rule violation on 196,207 nets
drc            pass: no marker in a judged rule on the 139 windows the
               deck ran on
lvs            pass: no wire of the database missing from the GDS, no
               open or short
placement,     pass
macros, grid
size,          pass (172,583 cells without buffers and ties)
structure,
equiv,
crossings
rtl            pass (7 items)
gatesim        pass (24 items)
power, ir      pass: 75.4 mW, IR drop 0.95%
antenna        not applicable (the kit has no antenna rules)
frozen         not applicable
=============  ========================================================

Each of slack, routing, drc and lvs failed only on its stale pending row,
and those rows are removed. The electrical row stays with r22a's figure.

The project's own measurements on r22a's final database with sign-off's
parasitics:

* scan shift through all 16 chains passes (676 s);
* gated flops 98.2% (21,814 of 22,219 core_clk flops), SLVT 16.5% by
  count and 14.4% by area, utilization 53.81% at synthesis: pass;
* trunk report at SS in func: insertion 403.1 (io) to 459.8 ps (rqb)
  against 350, overall skew 87.1 ps against 80 (every region's own skew
  within 80, 22.5 to 66.1 ps), gate outputs io 138.2 to 163.1, dec 137.0
  to 161.8, rqb 126.6 to 149.8 and enc 168.5 to 197.5 ps against 130 to
  180, enable slack positive at every gate at SS and FF (at least 263.0
  ps). At TT, 185 pins of the core_clk tree and 10 of the stc_clk tree
  are over the 60 ps clock slew (worst 113.9 ps at the input of
  ``clkbuf_leaf_44_rqb_clk_regs``, 91.7 ps at ``clkbuf_0_stc_clk``), while
  sign-off's clocks check passes with 52.2 ps; which pins that check
  takes was not examined. Seven clock nets have no
  parasitics in sign-off's SPEF, among them those driven by
  ``max_length31874``, ``wire31873`` and ``wire31872``; the cause was not
  examined.

Run r22b
--------

The one slew miss of r22a is driven by an AOI21x1, which has no larger
size that the flow may use. The ECO stage now swaps such a driver to the
next faster threshold voltage (71d87d0). On r22a's final database with
sign-off's parasitics, that swap took the pins over the limit to none and
left setup at +10.2 ps. Run r22b is the ECO stage of 71d87d0 on the same
routed database, then the final stage, in a second build folder whose
route stage was copied from r22a's.

The stage ran 51 min: six slew drivers stepped up and one swapped to LVT
(7 pins over the limit before, none after), 39 cells sized for setup,
603 hold buffers, 15 ports buffered, 758 cells new or resized and 1,542
nets rerouted. The patch route converged in 9 iterations (3,046
violations after the first, then 340, 269, 64, 39, 39, 7, 7 and 0) in 20
min at a peak of 31.5 GB. Its own figures after the patch route: setup
+9.6 ps at SS and hold +2.6 ps at FF in func, shift met, no pin over the
slew or capacitance limit.

Sign-off by class on r22b's GDS, in the same three groups as r22a:

=============  ========================================================
check          result
=============  ========================================================
slack          pass: setup +9.6 ps at SS, +259.3 ps at TT, +394.6 ps
               at FF in func; hold +5.8, +7.1 and +2.6 ps; shift met
electrical     pass: no pin over the slew or capacitance limit at any
               corner in either mode (worst slew 318.5 ps at SS against
               320, at ``u_rq/_20760_/A2``), every port buffered
clocks,        pass (clock slew 52.2 ps)
constrained,
sdc,
exceptions,
corners,
parasitics
routing, lvs   pass
drc            pass: no marker in a judged rule on the 139 windows
placement,     pass
macros, grid
size,          pass
structure,
equiv,
crossings,
gatesim,
power, ir
rtl            pass (7 items)
antenna,       not applicable
frozen
=============  ========================================================

So every check that sign-off makes passes on r22b by class; antenna and
frozen do not apply, and goals are judged only by the whole run, which has
not been made. Slack, electrical, routing, drc and lvs each failed only on
its pending row, since r22b ran on the list of 71d87d0, and the
electrical row is now removed as well.

The project's own measurements on r22b: scan shift through all 16 chains
passes (446 s), the shares are r22a's (gated flops 98.2%, SLVT 16.5%),
and the trunk report at SS is within 0.1 ps of r22a's (insertion 459.9 ps,
skew 87.2 ps, the same gate windows), with 186 core_clk pins and 10
stc_clk pins over 60 ps of clock slew at TT (worst 113.9 and 91.7 ps).
The picture ``r22_routing.png`` is r22b's final routing.

The seven clock nets without parasitics have no load and no wire. Their
drivers are three buffers that repair_design put on the trunk net
``clk_trunk_1_net`` (``max_length31874``, BUFx10; ``wire31873``,
BUFx12f; ``wire31872``, BUFx24) and four BUFx12f of the tree builder
(``clkbuf_0_clk_branch_far_enc_0_5_net``,
``clkbuf_0_clk_branch_far_enc_1_4_net``, ``clkbuf_1_0__f_rqb_clk``,
``clkbuf_1_0__f_enc_clk``). All seven stand without a load in the clock
stage's database already (cts.odb) and are absent after placement; how
they lost their loads (the tree builder runs with -repair_clock_nets) was
not examined.
Each still loads its input net, three of them the trunk. The
other 64 buffers and inverters without a load are the tree builder's
dummy loads (``clkload*``). Neither was changed in r22.
