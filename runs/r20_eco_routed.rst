Run r20: ECO stage on r19's routed database
===========================================

The ECO stage of the repository (``make eco``) on run r19's routed
database (RTL 2fd5c3f, r16's placement, r17b's clock stage and global
routes, r19's detailed route). r19 was built before the clock stage
rejoined far heads (854bd2f), so its stage stamps were refreshed by hand
in a separate build folder to let the ECO stage start from its route; a
rebuild from the repository instead redoes the clock stage (run r21). The
ECO stage ran with the flow's twelve threads on cores 0 to 11. Three runs:

* r20a (commit 3dafb05): the stage as it stood, with the stc_clk leaf
  drivers moved to their registers, setup repaired to a 10 ps margin and
  hold mended to 5 ps;
* r20b (bf127b3): stopped at its first repair (EST-0104);
* r20c (5a7070b): as r20b's fix, with a second repair_design pass after
  setup repair; the result below.

r20a: repairs on nets without parasitics
----------------------------------------

The stage read r19's extraction for both corners and repaired on it. Its
figures before and after (the stage's own, FLW-0960, extracted)::

                         before (r19)        after r20a's patch route
   func SS  setup/hold   -88.9 / -2.1 ps     -516.1 / +4.2 ps
   func FF  setup/hold   +394.5 / -22.8 ps   -14.0 / -9.0 ps
   shift SS setup/hold   +4789.5 / +32.2     +4807.6 / +32.3
   shift FF setup/hold   +4865.4 / +7.7      +4877.3 / +7.7

Between them, the repairs had read +10.7 ps of setup at SS. The worst path
after routing runs from ``u_cub/u_ram[2]`` through ``u_cub/wire37236``, a
BUFx2 that repair_design had put on a CU buffer wire, which drove 68.7 fF
of wire and left 1,032.6 ps of slew at ``u_cub/_26665_/B``. The log says
why the repairs did not see it::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.

With only the extraction read, every net that a repair made or changed had
no parasitics, and the kit's wire load is empty, so the new buffers' nets
looked free. The stage now estimates every net from placement before it
reads the extraction, so that the extraction stands on every net it holds
and the resizer estimates the nets it changes (bf127b3).

The patch route itself worked: with every signal wire taken up and the
design routed again on its guides, detailed routing converged with no
violation in 17 iterations (86,640 after the first; r19: 85,570) in 1 h 33
min at a peak of 31.4 GB, with no antenna violation.

r20b: EST-0104
--------------

With the estimate in place, repair_design stopped at once::

   [ERROR EST-0104] inconsistent parasitics state

The stage's own edits before its repairs (rejoining the far heads, moving
the stc_clk leaf drivers, removing the fillers) had left nets that the
estimator held for stale. The stage now estimates every net again and
reads the extraction once more after those edits (10c4d04).

r20c
----

The stage's repairs, by its own figures, with every net it changed
estimated from placement::

   repair_design     208 nets over the slew limit, 114 buffers, 1 resized
   setup repair      -174.2 ps after repair_design (its buffers' nets now
                     estimated) to +10.7 ps, 15 buffers and 53 resized
                     cells (47 by threshold voltage)
   repair_design     88 nets over the slew limit, none changed
   hold (func)       1,042 endpoints, 598 buffers to the bound
   far heads, ports  2 heads rejoined, 2 stc_clk leaf drivers moved
                     62.8 and 75.4 um, 23 ports buffered
   hold mending      100 endpoints under 5 ps, 174 buffers; the token
                     FIFO's rd_data scan inputs from -43.5 ps to at least
                     +12.6 ps with five buffers each
   shift             no hold miss
   patch             982 new or resized cells, 1,870 nets rerouted,
                     wires taken up on 192,889 nets

The patch route converged with no violation after 20 iterations in 1 h 51
min at a peak of 31.7 GB, with no antenna violation::

   iteration    0       1       2       3      4    5    6    7    8    9    10  11  12  13  14  15  16  17  18  19
   violations   86,540  16,347  13,118  1,558  699  504  383  351  163  145  55  45  24  14  14  14  1   1   1   0

and the stage's figures on the extraction of its routes::

                         before (r19)        after r20c
   func SS  setup/hold   -88.9 / -2.1 ps     -267.8 / +5.8 ps
   func FF  setup/hold   +394.5 / -22.8 ps   +237.1 / -7.3 ps
   shift SS setup/hold   +4789.5 / +32.2     +4806.4 / +31.9
   shift FF setup/hold   +4865.4 / +7.7      +4876.3 / +7.5

Setup is worse than before the stage, though the repairs read +10.7 ps on
their estimates: the placement estimate of the nets that the repairs made
is faster than their routes, as r20a's analysis shows for the nets that
repair_design buffered. On r20a's routed database the 214 nets over the
slew limit were the CU buffer's read-select and read-data nets: 132 were
driven by the BUFx2 wire buffers that repair_design had put at the
driver's end of 90 um wires (``u_cub/wire37236`` at x 142 um driving
``u_cub/_26665_`` at x 234 um), and a read-select net of 105 mux inputs,
driven by ``u_cub/place28946``, had been split with a BUFx16f whose 37
loads span 50 um. Stepping up the drivers of such nets in three rounds
(``size_slew_drivers``, tried on r20a's database) took the pins over the
limit from 404 to 162 and setup from -516.1 to -329.6 ps; the rest is the
wires' own resistance (848.6 ps at ``u_cub/_26665_/B`` behind a BUFx16f).
The stage now runs those rounds after its second repair_design (0b3d5f8,
not yet run in the stage).

Conclusions
-----------

* Repairing slew and setup on a routed database and then routing the
  design again does not converge on this block: each pass moves the CU
  buffer's long wires, and the estimate of the changed nets misses their
  routes by hundreds of picoseconds. The slew of those wires must be
  repaired before detailed routing, with a margin for the extraction, as
  the global-route stage now does (run r21b).
* The stage's other repairs work on the routed database: the far heads,
  the bare ports, the stc_clk leaf drivers and hold (every mended endpoint
  reaches its margin; -7.3 ps is left at FF after the patch route).
* The patch route that takes up every wire converges like the route stage
  (20 iterations, 1 h 51 min, 31.7 GB).

Sign-off by class on r20c
-------------------------

The final stage (14 minutes) wrote r20c's GDS, and sign-off ran in groups
with their own output folders: the logic group on cores 0 to 3, the timing
group on cores 4 to 7 and, once the cores were free, the layout group on
cores 8 to 14::

   signoff run signoff/argentite_txr.toml --only size,equiv,rtl,structure,crossings,frozen,gatesim,power,ir -j 4 --out build/so-logic
   signoff run signoff/argentite_txr.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 4 --out build/so-timing
   signoff run signoff/argentite_txr.toml --only placement,macros,grid,routing,antenna,drc,lvs -j 6 --out build/so-layout

=============  ======  ==============================================
check          result  figures
=============  ======  ==============================================
size           pass    2 of 2
structure      pass    7 of 8; the eighth asks for the stale pending
                       row's removal
equiv          pass    6 of 7, as structure
crossings      pass    9 of 10, as structure
gatesim        pass    24 of 25, as structure (every run on the final
                       netlist)
power          pass    5 of 6, as structure; 75.4 mW on the workload
ir             pass    2 of 3, as structure; VDD 0.87%, VSS 0.95%
rtl            pass    7 of 8, as structure; 58 of 68,729 points rest
                       on 20,000 random cycles
corners        pass    11 of 11
parasitics     pass    3 of 3
slack          open    39 of 42
electrical     open    7 of 13 (every port buffered)
placement      pass    4 of 4
grid           pass    7 of 7
macros         pass    11 of 11
clocks         pass    22 of 23, as structure (clock slew at TT met:
                       the STC leaf drivers stand at their registers)
constrained    pass    19 of 20, as structure (every register clocked)
sdc            pass    22 of 22
exceptions     pass    3 of 3
lvs            fail    6 of 7
drc            fail    2 of 10
routing        fail    4 of 21
=============  ======  ==============================================

Their failing lines::

   fail setup/func/SS: -0.26777 ns (at least 0), u_cub/return_buf$_DFF_P_/QN to u_enc/u_residual/slot_data_q[105]$_SDFFCE_PN0P_/D; 209 of 45951 endpoints miss, by 20.27 ns in all
   fail hold/func/FF: -0.007307 ns (at least 0), u_cub/access_data[253]$_DFFE_PP_/QN to u_cub/u_ram[0]/u_macro/wd_in[125]; 4 of 45935 endpoints miss, by 0.01914 ns in all
   fail slew/func/SS: 295 pins over; worst u_cub/_25393_/B 0.6831 ns (at most 0.32), u_enc/u_residual/_14520_/A 0.6734 ns (at most 0.32)
   fail slew/func/TT: 160 pins over; worst u_cub/_25393_/B 0.6677 ns (at most 0.32)
   fail slew/func/FF: 145 pins over; worst u_enc/u_residual/_14520_/A 0.6639 ns (at most 0.32)
   fail gds/wires: 40 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 12.843 um, on M2 at 118.554 14.463 um, on M2 at 80.934 17.163 um, on M2 at 70.674 23.877 um, on M2 at 204.636 24.255 um and 35 more
   fail rule/M2.S.6: 966 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (243.31, 145.39) in argentite_txr, ...
   fail rule/M3.S.6: 4558 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (241.80, 151.37) in argentite_txr, ...
   fail rule/V1.M2.EN.2: 39471 of 'enclosure of V1 by M2 on one side : 5nm' at (243.62, 153.51) in argentite_txr, ...
   fail rule/V1.S.3: 26 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (244.47, 148.83) in argentite_txr, ...

and drc's further lines name 2 markers of M2.S.2, 1 of M3.S.2 and 4 of
M4.S.2, on the 139 windows that the deck ran.

The routing check's lines (its own rule check of the router's rules on
the database)::

   fail rules/Corner_Spacing/M2: 3455 ...: clk_leafpad_1176_net and u_tok/_07370_ at 39.483 41.751 um, ...
   fail rules/Corner_Spacing/M3: 22751 ...: VDD and clk_free_root_1_net at 2.619 132.546 um, ...
   fail rules/Corner_Spacing/M4: 6216 ...: VDD and side_scan_luma[887] at 240.235 94.257 um, ...
   fail rules/Corner_Spacing/M5: 772 ...
   fail rules/Corner_Spacing/M6: 33 ...
   fail rules/Corner_Spacing/M7: 10 ...
   fail rules/Lef58EolKeepOut/M3: 27 ..., rules/Lef58EolKeepOut/M4: 24 ...

The group times were 69 minutes for timing, 72 for logic (rtl 3,396 s)
and 46 for layout on seven cores.

Trunk report and shares
-----------------------

``make clock-report MEASURE_PARASITICS=build/so-timing/parasitics`` at SS
in func: insertion 401.2 (io) to 471.9 ps (ungated) against 350, overall
skew 97.5 ps against 80 with every region within 80 (26.8 to 74.0 ps), gate
outputs io 137.8 to 162.7, dec 137.3 to 162.0, rqb 126.1 to 149.2 and enc
168.9 to 198.2 ps against 130 to 180. These are r19's figures within 2 ps:
the ECO stage changes no clock buffer but the two far heads and the STC
leaves. The report again names six clock nets that it finds no parasitics
for in sign-off's SPEF. The share script passes: SLVT 16.5% by count and
14.4% by area, utilization at synthesis 53.81% of the core, 58.10% as
placed. The scan shift was not run on r20c.

The shift mode gives the same hold and slew lines. With the far heads
joined, every check of the netlist passes on the final netlist, which r19's
148 unclocked registers had failed, and their pending rows are removed.
Sign-off's setup and hold equal the stage's own figures. The 40 missing
shapes lie in the south band, where the STC clock's nets run from their
root to the leaf drivers that the stage moved, but which nets they belong
to and why the final stage's GDS lacks them was not examined; r19's GDS
had passed lvs. The routing and drc markers are new as well: r19's route, with the
same router arguments, had none in a judged rule. The patch route differs
from the route stage in that it runs on a database that had been routed
and whose cells the repairs had moved and resized; whether the router's
stored pin access or something else causes the V1 enclosure markers was
not examined.
