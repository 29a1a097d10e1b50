Run r15: via stacks on the M3 tracks, a lower requantizer density and far clock sinks
=====================================================================================

Synthesis of the RTL of d6ace0a (as r12) with the flow of this record's
commits, on a new machine, so that every stage ran again from synthesis.
Floorplan, placement, the clock stage and global routing ran with eight
threads on cores 0 to 7. Variant r15a is the first clock stage and global
route, r15b the clock stage with its own branch for far sinks.

Causes and changes
------------------

Run r14's diagnostic detailed route left most of its M3 spacing markers
beside the stacks of vias that the M5 straps drop to the M2 rails, 3 and 15
nm off their M3 tracks. The straps are now 0.096 um apart at an offset of
0.297 um (``flow/pdn.tcl``), and every stack is centred on a track. A trial
of pdngen on the tapcell database gave, per via and its M3 shape::

   old grid   VDD via VIA23_1_3_36_36 w 0.09 off 15nm : 17072
              VSS via VIA23_1_3_36_36 w 0.09 off 3nm : 17386
   new grid   VDD via VIA23_1_3_36_36 w 0.09 off 0nm : 17085
              VSS via VIA23_1_3_36_36 w 0.09 off 0nm : 17386

The only legal M5 strap widths near 0.12 um are 0.024 and 0.216 um
(PDN-0114), so the width stays and the gap and offset move. The floorplan
check now holds every stack to the M3 track grid, and fails the old grid
on all 68,916 shapes.

The requantizer region was sized at 62% and had twice the marker density of
the decoder and encoder regions. It is now sized at 55%. At 55% its box
would have reached into the rate control region, which rises above the
stream band, so its bottom stops 4 um above that region (137.4 to 247.7 by
40.5 to 107.8 um, 55.1% of synthesized area). A first floorplan that also
widened the decoder core by 6 um and the gap to the encoder by 4 um left the
requantizer at 60.6%, and was not placed.

Placement
---------

=============================  ==========  ==========
SS, func, placement estimate   r14         r15
=============================  ==========  ==========
WNS (ps)                       +32.0       +6.1
TNS (ns)                       0           0
legalized HPWL (um)            1,475,626   1,473,550
=============================  ==========  ==========

The worst paths are the decoder's ``op_ready`` and ``context_index``
(+6.1 to +22.3 ps). ``r15_place.png`` (``scripts/unit_picture.py``) shows
the placement, with the requantizer in light green and the CU buffer's
strips in dark green beside the outer macros. The floorplan check passes (utilization 53.97% at
synthesis, 55.99% as placed) and ``signoff run --early`` passes 5 of 5
groups.

Clock stage and global route, r15a
----------------------------------

The clock stage (flow of 87e6cff) met setup at +3.7 ps with 2,515 hold
buffers and left -8.3 ps of hold, SLVT 16.8%, all on the placement
estimate. Global routing converged with no overflow (2,180,290 um of
routes, M2 47.9% and M3 50.4% used). Before any repair on the routes,
setup read -167.3 ps and hold -73.1 ps.

Measured on the global routes, the encoder's leaf clusters arrived at 366.1
to 487.5 ps while every other region stayed within 358 to 400 ps::

   [INFO FLW-0976] global routes, region rqb: 256 clusters at 367.2 to 400.0 ps, median 381.4
   [INFO FLW-0976] global routes, region enc: 127 clusters at 366.1 to 487.5 ps, median 389.4

The latest cluster hangs on ``clkbuf_3_0_0_enc_clk`` at x = 195 um, 90 um
west of the encoder region, whose net carries 66.7 fF of wire to 14 leaf
buffers at x = 266 to 311 um. The encoder's gate also clocks 32 registers
of the token FIFO, which are placed beside the decoder at x = 71 to 138 um.
The tree builder spans its tree over the bounding box of all sinks, so the
encoder's tree was rooted halfway between them and reached the encoder
through long upper nets. In r14 the same cause gave the leaf pad on a 92.6
fF net that clocked its flop 156 ps late.

Two changes followed. The clock stage now gives sinks more than 30 um
outside the box of 94% of their region's sinks a branch of their own from
the gate, with a leaf tree below it (``flow/clock_tree.tcl``, FLW-0962).
A trial that also set the leaf pads again on the global routes, removing
pads from late clusters, adding them to early ones and hanging late clusters
without pads one level higher, took the latest encoder cluster from 487.5 to
716.2 ps, because the clusters it raised loaded the long upper nets further.
Without the raising it moved the regions' extremes by up to 38 ps, but
``repair_design`` then stopped with ``EST-0104 inconsistent parasitics
state`` after the incremental routes, so the step was taken out again.

Clock stage and global route, r15b
----------------------------------

==============================  ==============  ==============
clock stage, placement est.     r15a            r15b
==============================  ==============  ==============
far sinks on own branches       none            rqb 181, enc 32
setup WNS after the stage (ps)  +3.7            +8.7
hold WNS after the stage (ps)   -8.3            -6.5
hold buffers (func)             2,515           2,350
SLVT share                      16.8%           16.7%
encoder sinks (ps)              374.8 to 440.1  389.7 to 475.9
==============================  ==============  ==============

On the global routes the clusters of all four gated regions arrived at 371
to 452 ps, against 358 to 488 ps in r15a. The encoder's own tree is now
compact (its sinks span 9,577 um2, not 37,058 um2), but the branch to its
32 far sinks arrives about 90 ps after the encoder's other sinks on the
placement estimate (526 to 551 ps against 429 to 458 ps, read from the
stage's SDC), and the requantizer's sinks spread over 80 ps.

Global routing of r15b converged with no overflow (2,219,243 um). Before
repair, setup read -453.1 ps and hold -55.7 ps. ``repair_design`` fixed
395 slew and 6 capacitance violations, and setup repair reached +0.3 ps
with 29 buffers and 76 resized cells. Hold repair then found 3,309
endpoints and, after about 550 passes, stalled: for the next 300 passes it
added one buffer a pass while WNS stayed at -39.7 ps and TNS at -726.3 ps,
on scan inputs of the CU buffer's side registers::

      530 |       0 |     308 |            0 |    +0.2% | -39.696 | -726.299 | u_cub/side_nz[335]$_DFF_P_/SI
      840 |       0 |     594 |            0 |    +0.2% | -39.696 | -726.299 | u_cub/side_nz[335]$_DFF_P_/SI

The stage was stopped there. On the unrepaired global routes (FF, func)
that endpoint's capturing flop sits at the far end of a leaf net that
carries 46.2 fF to 14 sinks, and its clock pin sees a slew of 185.7 ps and
61.9 ps of wire delay, while the launching flop's leaf net adds 2.0 ps::

     14   46.2   16.3   20.2  259.7 ^ clkbuf_leaf_68_rqb_clk_regs/Y (BUFx12f_ASAP7_75t_SL)
               185.7   61.9  321.6 ^ u_cub/side_nz[335]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

Leaf nets are routed with the signals, mostly on M2 and M3 (46 and 36 ohm
per um), while the clock stage estimates every clock net on M5 (19 ohm
per um), so it sees about half the leaf wire resistance that the routes
have. A leaf net of some 200 um of wire then passes on the estimate and
breaks the slew limit on the routes. The worst hold endpoints, all scan
inputs of the CU buffer and token FIFO at -50 to -56 ps, have this form.
The next clock stage estimates leaf nets with the resistance of the layers
they route on and bounds their load, ahead of any hold repair.

Detailed route, diagnostic
--------------------------

As in r14, the unrepaired global routes of r15b (``5_1_grt_first.odb``)
were detail-routed with a marker report after every iteration, twelve
threads on cores 0 to 11, to compare the grid and the densities before a
full route. Pin access took 6.5 minutes, iteration 0 19.4 minutes and
iteration 1 17.6 minutes, up to 32.1 GB::

   [INFO DRT-0199]   Number of violations = 85256.
   [INFO DRT-0199]   Number of violations = 15046.

===========================================  =======  =======
after iteration 1                            r14      r15b
===========================================  =======  =======
violations                                   14,130   15,046
M2 end-of-line keep-out                      5,536    5,727
M3 end-of-line keep-out                      804      1,166
M4 end-of-line keep-out                      651      1,200
M3 metal spacing                             1,888    457
M3 spacing markers against VDD or VSS        1,690    177
requantizer region, per 1,000 um2            504      319
decoder core region, per 1,000 um2           488      540
gap between requantizer and encoder regions  1,085    1,762
===========================================  =======  =======

The route was left to run, and converged with no violation after nine
iterations and 59 minutes of detailed routing (1 h 7 min with pin access),
the first clean detailed route of this design. Antenna checking found no
violation::

   iteration    0       1       2       3     4     5     6    7    8    9
   violations   85,256  15,046  12,086  865   324   159   52   3    3    0

   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   Design area 36110 um^2 57% utilization.

These routes are those of the unrepaired global routes: they carry none of
the repairs of the global-route stage (slew, setup, hold), so their timing
is that of the clock stage's netlist.

The centred via stacks took the M3 spacing markers down by three quarters,
and the requantizer at 55% has a third fewer markers per area, but the
total did not fall. The 20 um bins with the most markers now lie in the
east channel of the macro row and the gap below it (x 240 to 260 um, y 100
to 180 um, 2,507 markers), where the cells fill 59 to 68% of the area: the
CU buffer's registers of the east strip (2,280 cells in the two worst
bins) and about 400 buffers that placement's repair put there. The decoder
core region, unchanged at 50% of synthesized area, has the highest density
of any region. The M3 and M4 end-of-line keep-out markers rose by 362 and
549. Run r10 had 9,307 violations after iteration 2 and was stopped in
iteration 3, so earlier routes were judged too early: here iteration 3 took
the count from 12,086 to 865.

Extracted timing of the clean route
-----------------------------------

The final stage of the flow (fill, extraction, GDS) ran on the clean
route. With the flow's own extraction (``6_final.spef``) and both corners
loaded, func mode reads::

   worst slack max -618.5
   worst slack min -54.6
   tns max -49664.9
   u_enc/u_residual/slot_data_q[187]$_SDFFCE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1519.6 2138.1 -618.5 (VIOLATED)
   u_tok/store_q[9][6]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  298.1  243.4  -54.6 (VIOLATED)

This is the netlist of the clock stage without the repairs of the
global-route stage, so it shows what those repairs, and the ECO stage after
them, have to recover on this floorplan. It is not a sign-off figure.
``r15_routing.png`` is the flow's routing picture of this database.

Clock stage of the current RTL, r16
-----------------------------------

The committed clock stage (far sinks on their own branches, clusters of
34 sinks within 41 um) on r16's placement (RTL 2fd5c3f, eight threads on
cores 0 to 7) met setup at +1.5 ps and left -0.4 ps of hold after 2,769
hold buffers, SLVT 16.2%, on the placement estimate. The gated regions'
sinks arrive at 382.5 to 470.3 ps, the encoder's far branch again last::

   [INFO FLW-0953] legalized, region rqb: root output 162.3 ps, sinks 382.5 to 426.3 ps
   [INFO FLW-0953] legalized, region enc: root output 206.8 ps, sinks 388.9 to 470.3 ps

A smaller cluster diameter, tried
---------------------------------

To keep leaf nets from reaching across a CU macro, the clock stage was run
on r16's placement (RTL 2fd5c3f, three threads) with the cluster diameter
capped at 20 um, under the 20.7 um between the channels on either side of
a macro. It gave 298 requantizer clusters instead of 270, setup +1.0 ps
and hold -0.9 ps after 3,396 hold buffers on the placement estimate. On
its global routes (no overflow, 2,257,498 um) hold read -49.1 ps before
repair, again on CU buffer scan inputs, and the requantizer's sinks spread
from 357.8 to 454.9 ps against 383.3 to 451.8 ps for its clusters in
r15b::

   judge rqb: 8116 sinks 357.8 to 454.9, 1% 381.9 99% 451.0
   u_cub/side_scan_luma[419]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  324.0  274.9  -49.1 (VIOLATED)

The cap did not remove the cause, so it was not kept. The CU buffer's
registers lie in the centre, the channels and both outer strips under one
gate, and the spread of that one tree over the whole width sets the hold
misses at its scan hops. Why hold repair then adds a buffer a pass without
changing WNS or TNS is not yet known: the endpoint went from -53.8 ps to
-39.7 ps in the first passes and no further.

Sign-off checks on the clean route
----------------------------------

The GDS of the clean route was given to sign-off under its own variant,
``signoff run signoff/argentite_txr.toml -D variant=r15diag --only
drc,lvs,antenna,routing -j 4`` on cores 8 to 11. lvs passed its checks on
the layout; its one failed item asks for the pending row, which r08's
shorts had left, to be removed::

   N/A   antenna      the kit has no antenna rules
   FAIL  lvs          7 of 8 items passed, 386 s
           fail pending/*: nothing fails under the pending row argentite_txr:lvs: remove the row
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted

routing passed too, after 1,916 s::

   FAIL  routing      5 of 6 items passed, 1916 s
           fail pending/*: nothing fails under the pending row argentite_txr:routing: remove the row
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

Both rows were removed. drc stays open with two rules, where r08 failed 17
of 20::

   OPEN  drc          3 of 5 items passed, 2637 s
           fail rule/M6.W.3: 22 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (87.69, 114.64) ...
           fail rule/M7.W.3: 4 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (240.02, 129.33) ...
           note: the deck ran on 139 of the die's 693 windows; --seed draws others

The six markers that the check lists by place all lie on M6 and M7 wires
of the encoder's far branch (``clk_branch_far_enc_0_net``, ``_1_net`` and
``_4_net``), which take the clock rule of ``flow/route_setup.tcl`` like
every ``clk_branch`` net: twice the minimum width on M6 and M7, an even
multiple that these rules forbid wherever a wire runs against the layer's
direction. The other 20 markers were not traced. The rule now keeps the minimum width
(32 nm on M6 and M7) with double spacing (64 nm), read back from a trial on
the floorplan database; no route has used it yet. These checks judge
this layout only, whose netlist lacks the global-route repairs, on the RTL
before the current one.
