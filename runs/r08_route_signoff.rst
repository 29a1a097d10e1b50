Run r08: routing, GDS and the first whole sign-off run
======================================================

Variant ``base``, twelve threads on cores 0 to 11, from the clock stage
database of r07 (RTL and flow of commit dae7c2a, with the same floorplan,
placement and clock scripts at f13d660). Global routing used
``flow/global_route.tcl`` of commit e71677b. Detailed routing was bounded
to two iterations with no antenna round (``flow/config.mk`` of commit
fa03df8), so that the GDS and a whole sign-off run fit in one working day.

Global routing
--------------

Pin access took 14 minutes and global routing 94 minutes. After the first
15 congestion iterations the router took the double-spacing rule off one
tap net and ran 15 more::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_tap_dec_net
   [INFO GRT-0303] Global routing runtime = 01:34:09

=====  ==========  ======  ========  ======  ========
layer  resource    r06             r08
-----  ----------  ----------------  ----------------
\      \           usage   overflow  usage   overflow
=====  ==========  ======  ========  ======  ========
M2     1,341,644   54.5%   45        61.7%   432
M3     1,842,856   58.4%   2         66.1%   8
M4     1,413,964   47.4%   57        57.2%   884
M5     1,486,907   39.9%   1         47.9%   21
M6     1,067,815   36.9%   299       43.6%   2,349
M7     1,066,116   12.7%   47        14.5%   253
total  8,219,302   43.6%   451       50.9%   3,947
=====  ==========  ======  ========  ======  ========

Wire length grew from 2,524,492 um (r06) to 2,972,580 um, in step with the
placed wire length (legalized HPWL 1,503,520 um after the r05 clock stage,
1,726,886 um after r07's). 3,457 of the 3,490 overflowing tracks are
horizontal. Binned in 40 um squares, 2,980 of them lie in the column from
x = 80 to 120 um and y = 80 to 200 um, over and beside the west pair of CU
macros, where only M6 crosses a macro (capacity 6 a gcell). The nets there
are the decoder's write data to the CU buffer (``dw_data``), the rate
control's fullness and the decoder's own wiring on its way from the
decoder region to the centre.

With parasitics estimated from the global routes the stage reads::

   worst slack max -2879.7
   worst slack min -276.9

against -971.9 ps and -67.4 ps with the placement estimate after the clock
stage. The same comparison on the r06 database, in a separate OpenROAD
session on its global routes, read -992.1 ps from placement and -3111.3 ps
from the routes. Its worst route-based path, from ``u_dec/cur[426]``, has
gates of size 1 and 2 driving 40 to 60 fF (785 ps of slew at the flop's
output), so the repairs made against the placement estimate leave drivers
far too small for the routed loads. No repair follows global routing in
this flow (``SKIP_INCREMENTAL_REPAIR = 1``).

Detailed routing
----------------

Pin access took 11 minutes. The three iterations took 50, 55 and 46
minutes at a peak of 38 GB, 2 h 47 min for the stage:

=========  ==========
iteration  violations
=========  ==========
0          196,748
1          92,009
2          88,618
=========  ==========

After iteration 2 the violations are 52,896 end-of-line keep-out and
end-of-line, 20,236 shorts (8,183 on M2, 5,259 on M3, 4,448 on M4), 10,552
metal spacing, 5,351 cut spacing and 1,047 rechecks. The router's own
picture (``r08_routing.png``, and ``r08_congestion.png`` for the routing
load) shows the markers along the east edge of the decoder region from the
macro row down to the bottom edge, along the region's south edge, at the
ends of the macro row and beside the two context macros: the same places
as the global overflow. Iteration 2 removed only 3,400 violations, so the
router's later iterations would not have cleared them either without
relief in the floorplan. Routed wire length is 2,433,716 um with 3.07
million vias. ``check_antennas`` finds nothing, since the kit has no
antenna rules.

Final stage and GDS
-------------------

Fill took under a minute, and the final stage 14 minutes, most of it
extraction of 194,850 nets. Its own drop analysis, with the flow's default
power (0.287 W) and supply points, reads 8.5% on VDD and 9.0% on VSS::

   Worstcase IR drop: 5.35e-02 V
   Percentage drop  : 8.50 %

The GDS was merged in 50 seconds (400 MB).

Whole sign-off run
------------------

``signoff run signoff/argentite_txr.toml -j 12 --record`` (signoff 1.6d)
on the final database and GDS, pinned to cores 0 to 11. The first attempt
stopped at once because the output folder held an earlier ``--early``
run's files::

   SIGNOFF ERROR: /var/cache/argentite-build/signoff holds files that signoff did not write; give another --out

With the folder emptied the run went on for 2 h 33 min and was then
stopped in its routing check. That check runs the router's checker strip
by strip across the die and had begun a second tiling after the first
(49,330 markers in the first tiling's eight strips), which would have
taken the run past the working day. It therefore printed no verdict line
and wrote no row to ``signoff.csv``. The routing, levels, goals, faults and
record checks were not reached. Because rtl, electrical, clocks, drc and
lvs fail and none of them was on the pending list, the verdict could not
have been better than SIGNOFF FAIL.

===========  ======  ===================================================
check        result  figure or cause
===========  ======  ===================================================
lock         pass    2 of 2
size         open    173,040 cells without buffers and ties, at most
                     150,000
design       pass    14 of 14
structure    pass    7 of 7
bench        pass    15 of 15 on the RTL
coverage     pass    3 of 3
equiv        pass    6 of 6, final against synthesized netlist, with
                     scan_en 0
gatesim      pass    20 of 20, synthesized and final netlists
mutants      pass    27 of 30 and 20 of 20, survivors 15, 25 and 29
placement    pass    4 of 4
rtl          fail    2,025 of 21,893 registers' next states and 278 of
                     1,364 macro inputs differ from the RTL
crossings    pass    9 of 9
power        pass    5 of 5 (an estimate: typical-only SRAM views)
parasitics   pass    3 of 3
electrical   fail    18,401 pins over the slew limit at SS (worst
                     2.255 ns against 0.32), 130 to 133 pins over the
                     capacitance limit (worst 89.7 fF against 46.1)
slack        open    setup -3.105 ns at SS (8,669 of 45,176 endpoints,
                     TNS -4,875 ns), -2.374 ns at TT, -1.970 ns at FF;
                     hold -0.265 ns at SS, -0.271 ns at TT, -0.281 ns at
                     FF (2,240 endpoints, -76.0 ns); shift mode meets
                     setup and has the same hold misses
corners      pass    11 of 11
drc          fail    17 of 20 rules fail on the 139 windows drawn of 693,
                     all where the router left violations (for example
                     2,270 of M4.S.2 near x = 82 um, y = 134 um)
lvs          fail    2,094 shorts, among them VDD to VSS
grid         pass    7 of 7
ir           pass    2 of 2 (VDD 1.89%, VSS 1.43%)
exceptions   pass    3 of 3
constrained  pass    19 of 19
clocks       fail    port skew 93.0 ps against 62.5 at SS (10 of 578 port
                     registers), clock slew 102.4 ps against 60 at TT
                     (5 sink pins)
sdc          pass    22 of 22
macros       pass    11 of 11
routing      not     stopped in its second tiling
             reached
===========  ======  ===================================================

The rtl check is new to this run. The netlist's registers that it cannot
pair with the RTL's are re-encoded state registers (``u_enc.fill_group_q``
has 9 bits in the RTL and 10 in the netlist, ``u_enc.init_group_q`` 3 and
4) and five decoder context states that synthesis gathered into one
register named ``u_dec.u_contexts.states[0]``. The registers whose next
states then differ read those registers, so the failure points at the
pairing rather than at a logic fault, which gatesim and equiv also do not
show. Synthesis without FSM re-encoding (``synth -nofsm``) and with the
context array kept word by word is the fix to try; until a run shows it,
the item stays open.

The setup misses are in the decoder, as at placement, now 3.1 ns deep
because the drivers on its long wires were sized for placement
parasitics. Slew is over its limit at 18,401 pins for the same reason. The
hold misses run from the requantizer's CU buffer data into the rate
control's scan inputs, between the rqb and io leaf trees, whose arrivals
differ by about 250 ps after routing (trunk report below). The LVS shorts
and the drc markers are the router's violations left after iteration 2.

Worst paths per mode and corner are in ``r08_paths.txt``.

Second whole sign-off run and verdict
-------------------------------------

The run was repeated on the same GDS and database from a checkout of
commit fa03df8, so that the RTL is the layout's own (dae7c2a), with
``signoff run signoff/argentite_txr.toml -j 7 --record`` on cores 8 to 14.
It took 3 h 28 min, of which the routing check alone took 3 h 21 min, and
gave the verdict::

   SIGNOFF FAIL argentite_txr (not signed off): 19 passed; failed: rtl,
   routing, drc, lvs, clocks, electrical; open: size, slack, goals; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that the first run reached gave the same result and figures.
The three that it had not reached:

=======  ======  ===================================================
check    result  figure or cause
=======  ======  ===================================================
routing  fail    3 of 43 items; the router's checker finds 81,204
                 markers in 40 rules, for example 2,761 cut spacing
                 (V3) and 117 cut shorts (V4), beside the decoder
                 region and the west CU macro pair
goals    open    decode_step_rate 0.571 against 0.8
faults   n/a     no fault list
=======  ======  ===================================================

The rtl check fails here too, with the RTL of the layout itself: 2,025
registers' next states differ, 87 RTL registers and 75 netlist registers
have no partner. So the failure of the first run was not caused by the
newer RTL in that checkout. Run r10 takes this up. The 16 figures of
``--record`` are in ``signoff.csv``.

Measurements
------------

``make scan-shift reset-x cell-shares`` ran on cores 12 to 14 beside the
sign-off run, on the final database and the synthesized netlist:

* scan shift: all 16 chains of the final netlist (418,048 cells, 21,904
  scan flops) shift in and out without an error, 504 s;
* four-state reset: no control output is unknown after the resets, 88 s;
* trunk report (``make clock-report``, on sign-off's SS.spef and FF.spef):
  12 misses at SS in func mode, none elsewhere;
* shares: 98.2% of core_clk flops behind a regional gate (21,412 of
  21,815), SLVT 18.2% of cells by count and 16.1% by area, utilization at
  synthesis 54.28% and 58.98% as placed, aspect 1.602.

The trunk report at SS, func mode, with extracted parasitics:

=========  ======  =============  ============
region     sinks   SS insertion   SS skew (ps)
=========  ======  =============  ============
io          3,854          633.9         313.2
dec         6,601          369.3          54.9
rqb         8,124          512.4         209.9
enc         2,841          347.7          61.9
ungated       403          461.8         209.4
all        21,823          633.9         381.4
=========  ======  =============  ============

Against r07's placement estimate (438.4 ps and 184.2 ps), routing added
about 200 ps to the io and rqb regions. Gate outputs arrive at 98.3 to
157.1 ps (only the dec gate lies in 130 to 180 ps). Enable slack stays
positive: setup 532.8 to 695.8 ps at SS and 795.0 to 911.8 ps at FF, hold
at least 229.0 ps. The clock path slew reaches 901.0 ps at SS at
``clkbuf_leaf_46_io_clk/A``, a leaf driver fed across the router's
shorts; it is listed but not judged, because the constraints set no clock
path transition. The scan report (shift mode) passes.

Causes and next steps
---------------------

The layout misses in the same places at every stage, so the next run
changes the floorplan and the repair rather than the router's settings:

* the decoder region's east edge and the west CU macro pair carry the
  decoder-to-centre traffic on M6 alone. The decoder region should meet
  the centre below the macro row, with a channel between the west macro
  pair and the region, and the rate control and stream units placed away
  from that column;
* timing repair must see the routed loads: global-route parasitics read
  about 1.9 ns worse than the placement estimate that the clock stage
  repairs against. A repair after global routing (the stock incremental
  stage, once the overflow is low enough for its second routing pass) or a
  placement estimate scaled to the routes is needed before detailed
  routing is worth its three hours;
* the decoder's worst paths are long wires inside its own region (run
  r09), so its context states, load unit and engine need a placement group
  of their own.

Setup at -1 ns after the clock stage is far beyond what an ECO on the
routed database can mend, so no ECO stage was run.

Not done
--------

Antenna repair and detailed-routing iterations beyond the third were left
out on purpose. No hold or setup ECO was run. The clock-tree slew is not
judged, because the constraints set no clock path transition.
