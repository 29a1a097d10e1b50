Run r18: the token FIFO's read side in the encoder region
==========================================================

The RTL of 2fd5c3f, synthesized as r16, with the floorplan of this record's
commit. Floorplan, placement and the clock stage ran with eight threads on
cores 8 to 14, beside run r17's global route on cores 0 to 7.

Cause and change
----------------

The token FIFO writes its storage on the decoder's gated clock and reads
it on the encoder's. Its read side (read pointer, valid flag and output
register, 30 registers) belonged to no region, and the placer put it
beside the storage by the decoder, 150 to 220 um west of the encoder's
gate. In run r17b these 30 sinks needed two far branches of five and six
buffers, arrived about 50 ps after the encoder's other sinks, and pushed
the encoder's gate output to 206 ps, over the 180 ps limit.
``u_tok/rd_*`` now joins the encoder region (``flow/regions.tcl``,
``flow/region_fit.tcl`` and the floorplan check).

Placement
---------

A trial at three threads (cores 12 to 14) and the run at eight threads
gave the same figures: WNS -16.4 ps at SS with one failing endpoint,
``u_enc/u_residual/slot_data_q[134]``, against +4.0 ps in r16. The FIFO's
read paths do not appear among the worst. The floorplan check passes.

Clock stage
-----------

The encoder has no far sinks any more, and its clusters arrive within 14
ps of one another::

   [INFO FLW-0959] region enc: 124 clusters at 346.0 to 359.9 ps, aimed at 352.1

==============================  ==============  ==============
clock stage, placement est.     r17b            r18
==============================  ==============  ==============
setup WNS after the stage (ps)  +6.90           +6.27
hold WNS after the stage (ps)   -2.64           -10.86
hold buffers (func)             2,176           2,045
SLVT share                      16.7%           16.8%
gate outputs (ps)               161.9 to 206.3  152.1 to 182.5
gated sinks (ps)                401.1 to 474.4  376.8 to 418.4
sinks aimed at (ps)             435.4           405.2
==============================  ==============  ==============

The spread of the gated sinks fell from 73 to 42 ps and their latest
arrival by 56 ps. The encoder's gate output is still 2.5 ps over 180 ps,
and insertion is still about 60 ps over 350 ps. The CU buffer now has six
far groups, among them single registers in the south band that each get a
branch of three to five buffers.

Global route
------------

Global routing of r18 (eight threads on cores 0 to 7) did not converge.
Its congestion iterations took about three minutes each from the tenth on,
and the gcells over capacity fell only slowly (``congestion-N.rpt`` of the
stage, counted by a short script):

=========  =============  =============
iteration  r17b           r18
=========  =============  =============
5          466            9,358
10         17             779
15         2              530
=========  =============  =============

At iteration 15, 434 of the 530 are horizontal, and they lie between x = 80
and 220 um and y = 120 and 200 um, in the CU buffer's east half beside the
encoder region (85 in the 20 um square at x = 180, y = 120 alone). Most of
the nets named in them are the CU buffer's (2,966 mentions), then the
encoder's (378) and the encoder's read data (``er_rdata``, 375). The run was
stopped after 55 minutes at iteration 18, and the read side went back to
free placement (commit 91f1a25), so that the flow again gives r17b's
placement, clock stage and global routes. Why the 30 registers move so much
of the encoder's traffic into the CU buffer was not analysed.
