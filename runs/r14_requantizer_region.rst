Run r14: a region for the requantizer
=====================================

Synthesis of r12 (RTL of d6ace0a) on the floorplan of commit 872407d,
which adds a region for the requantizer to r11's floorplan. Placement and
the clock stage ran with eight threads on cores 8 to 14, global routing
(variant r14b, flow of commit 424c39a) with eight threads on cores 0 to 7.

Cause and change
----------------

In r12 the requantizer was left to the open centre, and the placer spread
it over the centre, the outer channels and the north-west edge. The
sign-hiding unit's stages stood about 100 um apart, and its paths from
``leaf`` to ``stage2_move`` read -282.3 ps. The requantizer (4,093 um2, of
which 985 um2 is the sign-hiding unit) now has a region in the east of the
centre, from 6 um under the macro row down, between the decoder core and
the channel east of the macro row. Its height follows from its cell area at
62% over that width (110.3 x 59.9 um, ``flow/regions.tcl``). It reads the CU
buffer under the row and feeds the encoder to its east. The floorplan check
holds its cells to the region like the other units'.

Placement
---------

The region keeps the requantizer in one block (``r14_place.png``, light
green), and the CU buffer's logic moves into the channels and the strip
below the region. Legalized wire length rose by 8.7%.

=============================  ==========  ==========
SS, func, placement estimate   r12         r14
=============================  ==========  ==========
WNS (ps)                       -282.3      +32.0
TNS (ns)                       -20.55      0
failing register endpoints     499         0
legalized HPWL (um)            1,356,988   1,475,626
=============================  ==========  ==========

The worst paths are now ``u_enc/u_residual/er_group`` (+32.0 ps), the
token FIFO's read data (+32.0 ps) and the rate control's log (+39.9 ps).
The decoder context macro's write data and ``context_index``, -127.4 and
-100.0 ps in r12, are above +51 ps. ``signoff run --early`` passes on the
placed database (5 of 5 groups), and so does the floorplan check. This is
the first placement of the current RTL that meets the freeze gate of -62
ps.

Clock stage
-----------

=====================================  ===========  ===========
clock stage, placement estimate        r13          r14
=====================================  ===========  ===========
setup WNS before repair (ps)           -294.8       -58.5
setup WNS after the stage (ps)         -2.4         +0.5
hold WNS after the stage (ps)          -1.0         -12.0
hold buffers                           2,744        2,959
SLVT share                             17.1%        16.8%
gate outputs (ps)                      159.8-182.0  145.3-183.0
sinks of the gated regions (ps)        374.8-420.9  352.8-417.1
=====================================  ===========  ===========

r13 is the same stage on r12's placement (``r13_clock_global_route.rst``).
Insertion stays over the 350 ps target in both, and the rqb region sets
the spread.

Global route
------------

Variant r14b, flow of commit 424c39a (M6 and M7 at a 10% reserve, routes
kept under a limit of 50 gcells over capacity), on the clock stage
database of r14. Global routing converged with no overflow in 12 minutes
of its own run time::

   M2             1351090        650900           48.18%             0 /  0 /  0
   M3             1859128        931572           50.11%             0 /  0 /  0
   M6             1394418        403621           28.95%             0 /  0 /  0
   M7             1396076        180322           12.92%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2189149 um
   [INFO FLW-0970] 0 gcells over capacity after global routing

r13 had 2,372,613 um of routes and used 54.3% of M2 and 58.5% of M3. On
the global routes, before their repair, setup read -391.9 ps and hold
-137.2 ps. The repair buffered 170 nets for slew and capacitance and then
met setup (+0.4 ps) with 32 buffers and 97 resized cells.

Hold repair did not converge. It found 4,643 endpoints, and after 2,400
passes and 3,424 buffers the worst stood unchanged at -88.4 ps on a scan
input (``u_enc/src_bins_q[0]/SI``) while TNS fell only from -28.5 ns to
-6.8 ns, most of it in the first 800 passes. The stage was stopped there,
so no repaired global-route database exists. The clock stage had left
-12.0 ps of hold on the placement estimate, so the clock arrivals move by
up to about 125 ps between the estimate and the global routes.

The worst hold paths on the unrepaired global routes (SS, func, read with
``estimate_parasitics -global_routing`` on ``5_1_grt_first.odb``) are scan
and data hops inside the encoder and into the token FIFO, at -81.3 ps and
-81.0 ps. Their data paths are normal; the capture clock is late. In the
worst one both flops hang on the enc gate, but the capturing flop's leaf
pad ``clk_leafpad_458`` takes 180.9 ps after ``clkbuf_3_2_0_enc_clk``,
whose net has 92.6 fF on the global routes, so that it is clocked 156 ps
after its neighbour. The leaf pads that the clock stage adds to balance
its regions are sized against placement estimates, and on the clock
layers' routes some of them sit on long, loaded nets. The fix belongs in
the clock stage (estimates for the layers and rule that the clock nets are
routed with, pads beside their loads), ahead of any hold repair.

Detailed route, diagnostic
--------------------------

To see where detailed routing fails before the next full route, the
unrepaired global routes (``5_1_grt_first.odb``) were detail-routed with a
marker report after every iteration (``DETAILED_ROUTE_ARGS``), twelve
threads on cores 3 to 14, up to 31.7 GB. Pin access took 10 minutes and
each of the first two iterations 30 minutes::

   [INFO DRT-0199]   Number of violations = 80770.
   [INFO DRT-0199]   Number of violations = 14130.
   eolKeepOut           0   5536      0    804      0    651      0     57      0      9      0      0

r10 had 73,050 and 12,145 after the same iterations. M2 end-of-line
keep-out is 39% of the markers after iteration 1. By area, from the
report of iteration 1:

================================================  =======  ==============
area                                              markers  per 1,000 um2
================================================  =======  ==============
gap between the requantizer and encoder regions   402      1,085
requantizer region (62% by design)                3,330    504
decoder core region                               2,362    488
under the macro row                               446      309
decoder region                                    2,185    264
encoder region                                    2,234    226
stream regions                                    948      125 to 246
channels between the CU macros                    1,209    80
================================================  =======  ==============

``r14_markers.png`` (drawn by ``scripts/marker_picture.py`` from the
report of iteration 1 over ``r14_place.png``) shows them in red.

Two causes stand out. First, 3,865 markers (27%) lie within 0.6 um of the
left edge of an M5 strap pair, a band of 11% of the width, where the grid
drops stacked vias from the M2 rails to M5 in every row. There lie 1,706 of
the 1,888 M3 spacing markers and 282 of the 468 M3 shorts, and 1,690 of
the M3 spacing markers are between a signal wire and VDD or VSS, for
example::

   violation type: Metal Spacing
     srcs: net:u_dec/_00903_ net:VSS
     bbox = (7.7970, 152.2630) - (7.8120, 152.2640) on Layer M3

The M3 tracks lie at 0.009 um plus multiples of 0.036 um. At this marker
the VSS strap spans x 7.692 to 7.812 um, and its stack (``VIA23_1_3_36_36``
under ``VIA34_1_2_58_52``) has M3 shapes from 7.707 to 7.797 um, centred 3
nm off the track at 7.749 um. It covers three tracks, and a wire on the
fourth (7.821 um) stands 15 nm from it. The VDD strap's stack beside it is
centred 15 nm off its nearest track. The left edges of the straps lie on
the M5 track grid (0.012 um plus multiples of 0.048 um), so with a width of
0.12 um no strap's centre can fall on an M3 track. The grid's straps and
vias, not the placement, cause these markers.

Second, the M2 end-of-line keep-out markers, 4,717 of 5,536 of them away
from the straps, follow the densest logic. The requantizer and decoder
core regions have twice the markers per area of the decoder and encoder
regions, the 20 um bins with the most markers lie at y 80 to 100 um (x 200
to 260 um and 80 to 140 um), where the clock stage database has some of
its densest 10 um bins (70 to 76% of the area in cells), and the 4 um gap
that carries the requantizer's nets into the encoder is the worst of all.

The next floorplan chooses the M5 strap width, spacing and offset so that
every via stack is centred on an M3 track (checked on the floorplan
database before placement), sizes the requantizer region at
a lower density, gives the decoder core more room and widens the gap to
the encoder region. It is judged by a detailed route's first iterations
before a full one. The diagnostic run was ended in its third iteration
when the session's runs were stopped.
