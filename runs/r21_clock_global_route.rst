Run r21: clock stage and global route with the far heads joined
=================================================================

The RTL of 2fd5c3f with run r16's floorplan and placement, and the clock
stage and global route of commit 4c36a52, whose clock stage rejoins far
branch heads that the tree builder leaves without an input (854bd2f). It
is the first clock stage on r16's placement since r17b, and the flow of
the repository rebuilds this database from that placement. Both stages ran with the
flow's eight threads, pinned to cores 12 to 14 (``make cts grt
FLOW_CPUS=12-14``) beside the ECO runs of r20, so their times are longer
than on eight cores.

Clock stage
-----------

31 minutes. The two second far heads that r17b had left without an input
now join their region's first head, as the stage's log says::

   [INFO FLW-0976] clk_branch_far_rqb_1_0 joins clknet_1_1__leaf_rqb_clk
   [INFO FLW-0976] clk_branch_far_enc_1_0 joins clknet_1_1__leaf_enc_clk

and no clock buffer is left without an input (the stage stops on one). The
rest of the stage's lines equal r17b's: the same regions, far groups and
SRAM clock buffers, sinks aimed at 435.2 ps on the placement estimate, and
the rqb leaves at 244.4 to 263.0 ps below their gate. Setup repair took the
worst slack from -50.2 ps to +6.9 ps, and hold repair added 2,326 buffers
for 1,485 endpoints, leaving -2.6 ps. 31,887 of 190,473 cells are SLVT
(16.7%).

Global route
------------

2 hours, 34 minutes of them in pin access. Congestion was removed with no
gcell over capacity after the extra iterations, as in r17b. The stage's
repairs on the global routes::

   repair_design   582 slew and 5 capacitance violations, 1,126 buffers, 66 resized
   setup           33 buffers, 47 resized (32 by threshold voltage)
   hold            4,212 endpoints: 992 buffers to the bound, then 17 endpoints with 17 buffers
   worst slack     setup +0.6 ps, hold -1.4 ps, TNS 0 (r17b: +0.1 ps, -18.6 ps)

This first global route is r21a. Run r20 then showed that the routes'
extraction reads the CU buffer's wires slower than this stage's estimate
(r19: 208 nets over the slew limit extracted, none here), so the stage now
repairs slew to 70% of the limit, capacitance to 80% and setup to a 20 ps
margin (commit of this record), and the global route was run again from the
same clock stage as r21b. r21a's database is kept outside the build folder.

r21b
----

The same clock stage and global route, with the stage's repairs now at
70% of the slew limit, 80% of the capacitance limit and a 20 ps setup
margin (commit 3a1c6cd), on cores 12 to 14 in 2 h 10 min. Congestion
again ended with no gcell over capacity. Its repairs::

                   r21a                            r21b
   repair_design   582 slew, 5 cap violations;     1,316 slew, 10 cap violations;
                   1,126 buffers in 582 nets,      2,407 buffers in 1,227 nets,
                   66 resized                      318 resized
   setup           33 buffers, 47 resized          52 buffers, 144 resized (129 VT)
   hold            4,212 endpoints, 992 + 17       4,228 endpoints, 999 + 18
                   buffers                         buffers
   worst slack     +0.6 ps setup, -1.4 ps hold     +20.1 ps setup, -2.3 ps hold, TNS 0

The database is kept for the next detailed route, which needs about 32 GB
and 1 h 40 min on twelve threads and was not started in this session,
because the ECO runs of r20 held the memory.
