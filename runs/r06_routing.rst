Run r06: global and detailed routing of the r05 clock tree
==========================================================

Variant ``base``, twelve threads on cores 0 to 11, starting from the clock
stage database of r05 (RTL of commit 3e121ce, placement and clock stage of
commit 6c0745e). The routing stages come from commits 68b53cd (first
attempt) and e71677b (second attempt). The run did not reach a routed
database, so no GDS and no whole sign-off run exist for it.

Global routing
--------------

The first attempt ran the stock stage with 20 congestion iterations and
``-allow_congestion``. The router ended at an overflow of 321 after 55
minutes, and the stock stage then routed once more incrementally after
power recovery. That call takes no such option, and it stopped the stage
without writing a database::

   [ERROR GRT-0116] Global routing finished with congestion.
   Elapsed time: 1:09:59[h:]min:sec.

``flow/global_route.tcl`` (commit e71677b) now runs pin access and the one
global route, then writes the guides and the database. With 15 iterations
the second attempt took 38 minutes after 14 minutes of pin access:

=====  ==========  =========  ========
layer  resource    usage      overflow
=====  ==========  =========  ========
M2     1,333,046   54.5%      45
M3     1,830,896   58.4%      2
M4     1,405,258   47.4%      57
M5     1,478,403   39.9%      1
M6     1,065,364   36.9%      299
M7     1,120,596   12.7%      47
total  8,233,563   43.6%      451
=====  ==========  =========  ========

Both attempts had 291 congested gcells at the 15th iteration, nearly all
horizontal and over the outer CU macro pairs, where the macros block M2
and M4 and the decoder write data (``dw_data``) crosses to the pins in the
channels. Total wire length is 2,524,492 um. With parasitics estimated
from the global routes, worst setup slack reads -3111.2 ps and worst hold
slack -243.4 ps, against -992 ps and -64.3 ps with the placement estimate
of r05. The cause of the difference was not analysed.

Detailed routing
----------------

Pin access took 12 minutes and the first iteration 43 minutes, with a peak
of 33 GB, and it left 139,412 violations::

   [INFO DRT-0199]   Number of violations = 139412.

The run was stopped 26 minutes into the second iteration. At that pace the
remaining iterations, the final stage and a whole sign-off run could not
have ended within the working session, and the RTL had changed since
(decoder context update, encoder tree and requantizer paths), so the next
layout is made from the new RTL.

Checks on the clock stage database
----------------------------------

While routing ran, ``signoff run --only`` was run on the r05 clock stage
database through a copy of the configuration whose ``files.odb`` names it
(the copy is not committed):

==========  ======  ==================================================
check       result  notes
==========  ======  ==================================================
structure   pass    after listing the reserved sideband bits and
                    reg_wdata 31:24 (commit 4b57ba4)
crossings   pass    9 of 9, after the crossing entries of commit
                    4b57ba4; shift mode is not searched
equiv       pass    6 of 6, compared with scan_en 0
placement   pass    4 of 4
gatesim     pass    20 of 20, synthesized and clock stage netlists,
                    1,879 s on two cores
macros      fail    u_cub/u_ram[3] VDD and VSS do not reach the grid
size        open    172,560 cells without buffers and ties, against at
                    most 150,000
==========  ======  ==================================================

The supply fault comes from the power grid. The macro grid of each CU
macro ends on M6, and the core's M7 pairs at a 21.6 um pitch lie at x =
157.0 to 158.5 um and 178.6 to 180.1 um, both outside u_ram[3] (160.1 to
176.8 um). The next floorplan puts the M7 pairs every 10.8 um (commit
3da9d73).

Not done
--------

Detailed routing, antenna repair, fill, the GDS, the whole sign-off run
and the measurements on a routed database. The hold ECO stage is not
written.
