Run r10: fixed outline, rectangular regions, repair after global routing
========================================================================

Variant ``base``, eight threads on cores 0 to 7, flow of commit ec08a68 on
the RTL of 633c64a, which is frozen with this run. The whole sign-off run
of r08 occupied cores 8 to 14 meanwhile. The run was judged at placement,
after the clock stage and at global routing. Detailed routing was started
once global routing had no overflow, and it was stopped unfinished at the
end of the working day.

Synthesis
---------

``flow/synth.tcl`` runs the stock synthesis script without FSM extraction
and names each flip-flop after its output wire before mapping, because the
rtl check of r08 found 87 RTL registers without a partner and 75 netlist
flip-flops with private names. The netlist has 193,405 cells and 33,793.4
um2 by Liberty (194,085 and 33,857.0 um2 with FSM extraction), with 22,508
flip-flops, 25 of them still with private names.

An ``rtl`` check of this synthesized netlist (``signoff run --only rtl``
on a copy of the configuration that names the synthesized database) still
failed, with 229 RTL registers and 126 netlist registers unpaired. The
unpaired RTL registers are mostly bits that synthesis drops or merges: the
zero multiple and the low bits of the even multiples in the decoder
engine (``multiple_q``, 168 bits), and ``init_group_q``, which always
equals ``ctx_step_q``. A second trial that listed those 229 registers as
moved (``[[retimed]]``) left 366 registers whose next states differ and 18
private netlist flip-flops unpaired, so it was not adopted. FSM extraction
was therefore not the cause, and the check stays open.

A second synthesis from the committed flow, at eight threads instead of
the one of the first, wrote a netlist identical byte for byte to the one
that this run placed.

Outline
-------

``initialize_floorplan`` at 54% utilization and aspect 0.625 on this
synthesis gives the outline that ``flow/config.mk`` now fixes:

==============  ===================================
die             321.889 x 202.681 um (65,240.8 um2)
core            2.052 2.160 319.842 200.610 um
core size       317.790 x 198.450 um (63,065.4 um2)
utilization     54.08% (34,105.6 um2 of cells and macros)
==============  ===================================

Regions
-------

Three placements of the same netlist were made before the final one.
The global placer reports each region's utilization over the bounding box
of its boxes and spreads the region's cells over that box.

=====================================  =============================================
placement                              result
=====================================  =============================================
r08 regions                            open centre at 74.3%, encoder region 27.7%
L-shaped decoder region, decoder core  centre 67.0%, stopped in global placement
region, channels at the outer pins
same, encoder east strip only          centre 56.5%, but decoder cells placed over
                                       the core region and then piled along their
                                       own region's edges, 1,470 outside it; WNS
                                       -1210 ps, TNS -1,293 ns
single rectangles (this run)           all cells inside; WNS -141.7 ps, TNS -42 ns
                                       with the r09 netlist
=====================================  =============================================

Each region is now one rectangle. The decoder's context states, loader,
engine and token unit (``dec_core``, 19,724 cells) sit below the west end
of the macro row, beside the stream input. The rest of the decoder stands
west of them, and the encoder keeps only the strip east of the macro row
above its context macro. Both outer pin edges of the macro row have a 20 um
channel that no region covers. At global placement the utilizations are
56.4% (open centre), 58.6% (decoder core), 46.3% (decoder), 50.3%
(encoder) and 36.8% (register block).

The placement picture ``r10_place.png`` (``scripts/unit_picture.py``)
shows each unit's cells in its own colour: decoder blue, decoder core
cyan, encoder red, CU buffer dark green, requantizer light green, token
FIFO orange, unpacker purple, packer pink, rate control brown, macros grey.

Placement
---------

=============================  ==========  ==========
SS, func, placement estimate   r09         r10
=============================  ==========  ==========
WNS (ps)                       -1705.3     -93.4
TNS (ns)                       -946        -1.08
failing register endpoints     4,603       39
legalized HPWL (um)            1,522,192   1,177,956
=============================  ==========  ==========

The worst endpoints are the encoder tree's flags (-93.4 ps), the
encoder residual's scan state (-87.2 ps) and the requantizer lanes.
``scripts/check_floorplan.py`` passes all 113 items. Global placement took
21 minutes and detailed placement 2 minutes, with one round of region
settling.

Clock stage
-----------

The clock stage took 21 minutes. Each SRAM clock pin is now driven by a
buffer placed 3 um beyond its macro's pin edge. Six of the eight buffers
hang on a leaf net whose driver stands 4 to 13 um away. The one beside
``u_ram[0]`` still hangs on a leaf driver 45.5 um away, because the open
channel at its pins filled with rate control cells, which are clocked by
the io gate, so no rqb leaf lies near it.

With parasitics estimated from placement the stage ends at::

   worst slack max 0.36
   worst slack min -50.50
   tns max 0.00

Hold repair added 4,579 buffers for 2,526 endpoints. The trunk report
(``scripts/clock_report.tcl``, placement estimate, SS, func) reads:

======  =====  =========  ======
region  sinks  insertion  skew
======  =====  =========  ======
io      3,853  359.5      44.6
dec     6,844  371.9      59.8
rqb     8,116  427.5      126.3
enc     3,016  360.6      67.5
free      403  322.7      48.0
all    22,232  427.5      152.8
======  =====  =========  ======

Gate outputs arrive at 108.5 to 145.7 ps, and the gate enables keep at
least 229.2 ps of slack at both corners. The share script finds 98.2% of
the core_clk flops behind a regional gate, 18.2% SLVT cells and 53.98%
utilization at synthesis. These are placement estimates, to be compared
with r07's (insertion 438.4 ps, skew 184.2 ps) rather than with r08's
extracted figures, and they are judged again on the routed database.

Global routing
--------------

Loading, pin access and the first global route took 30 minutes, 13 min
39 s of it in the router, which converged without overflow after 13 extra
iterations (188 overflowing tracks after 5, 8 after 10):

=====  ==========  ================  ================
layer  resource    r08 usage         r10 usage
=====  ==========  ================  ================
M2     1,351,541   61.7% (432 over)  52.0%
M3     1,857,296   66.1% (8 over)    50.8%
M4     1,425,578   57.2% (884 over)  32.6%
M5     1,497,961   47.9% (21 over)   20.5%
M6     1,075,361   43.6% (2,349)     20.4%
M7     1,069,958   14.5% (253 over)  6.4%
total  8,277,695   50.9% (3,947)     32.7%
=====  ==========  ================  ================

Wire length fell from 2,972,580 um to 1,951,145 um. On these routes the
design read -332.1 ps setup and -94.8 ps hold before repair (r08: -2879.7
and -276.9 ps). The repairs of the stage then ran in 55 minutes:

* ``repair_design`` fixed 350 slew violations with 545 buffers and 83
  resized cells;
* ``repair_timing -setup`` brought WNS from -137.6 to -89.8 ps, but with
  ``-repair_tns 0`` it worked only on the worst endpoint
  (``u_rq/rw_data[36]``) and left 243 of 581 failing endpoints. The next
  run repairs all endpoints;
* func hold repair added 1,355 buffers for 919 endpoints and stopped at
  -73.8 ps on scan inputs of the token FIFO (``u_tok/rd_valid`` SI); shift
  hold needed 8 more.

After incremental routing of the repaired nets the stage reports::

   worst slack max -87.8
   worst slack min -73.4
   tns max -9108.75

Detailed routing
----------------

Loading and pin access took 17 minutes. Iteration 0 took 44 min 40 s at a
peak of 29 GB and left 73,050 violations (r08: 196,748), most of them on
M2:

=============  ======  ======  =====  =====  =====
type           M2      M3      M4     M5     M6-M7
=============  ======  ======  =====  =====  =====
eolKeepOut     27,352  2,706   1,148  90     31
recheck        10,687  6,649   1,683  517    178
short          6,472   1,432   385    122    303
EOL            5,041   824     272    18     13
metal spacing  1,770   3,675   268    25     54
=============  ======  ======  =====  =====  =====

The rest are 746 cut spacing markers on V3 to V6, 301 shorts on vias,
267 markers on M1 and 21 rectangle-only markers. Routed wire length after
iteration 0 is 1,586,051 um with 2.34 million vias.

Iteration 1 took 39 min 12 s and left 12,145 violations (r08: 92,009 after
the same iteration). The run was stopped early in iteration 2, so no
routed database was written. Because the violations fell sixfold in one
iteration, the router's bound of three iterations, which was set for the
congested r08, was removed.

A second detailed routing of the same global-route database, without the
bound and with antenna repair, ran from commit 4deaaf8's scripts beside the
r11 and r12 placements. Its first attempt was ended by the kernel when the
machine ran out of memory in iteration 1 (the router at 30 GB beside
other jobs). The second repeated iterations 0 and 1 exactly (73,050 and
12,145 violations) and left 9,307 after iteration 2, which took 33 min:

=============  =====  =====  ====  ====
type           M2     M3     M4    M5-M6
=============  =====  =====  ====  ====
eolKeepOut     3,417  599    434   39
EOL            782    183    97    10
short          493    294    109   7
recheck        453    431    60    0
metal spacing  156    1,329  67    10
=============  =====  =====  ====  ====

with 199 cut spacing markers on V3 to V6, 97 metal spacing and 13 recheck
markers on M1, 14 shorts on vias and 14 rectangle-only markers on M6. The
violations fell by 23% in that iteration against 83% in the one before, so
the router would need many more iterations at about half an hour each. The
run was stopped in iteration 3 to free the cores, and no routed database
was written. M2 end-of-line keep-out is the largest class in every
iteration. Its markers were not located (the router writes its report
every fifth iteration), so the cause (pin access in the densest rows,
padding, the decoder core's 58.6%) is still to be found before the next
full route.

Not done
--------

Detailed routing was stopped before its end in both attempts, and the
final stage, the ECO stage and a sign-off run of r10 were not run. The rtl check's pairing is still open (229 RTL
registers unpaired on the synthesized netlist, 366 differing registers in
a trial that listed them as moved, which was not adopted).
