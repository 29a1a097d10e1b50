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
