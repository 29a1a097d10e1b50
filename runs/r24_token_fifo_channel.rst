Run r24: the token FIFO beside the west CU channel
===================================================

The RTL of 3a18746, as in run r23, on a new build folder. Synthesis gave
193,170 cells and 33,735.7 um2 again, equal to r23's. The flow's stages ran
eight threads: synthesis, the r23 placement and the clock stages on cores
0 to 7, the r24 placements on cores 8 to 14.

Cause
-----

Detailed routing of r23 did not converge: from its ninth iteration on,
every violation lay in one box of about 8.5 by 12 um at (72 to 80.5,
146.6 to 158.7) um, between nets of the token FIFO (``u_tok``, 3,072
registers and their read multiplexer, in no region). The placement of
r23, rebuilt here from the same committed files, is dense there
(``place.odb``, cells overlapping the box, taps included)::

   box 72 146.6 80.5 158.7: 727 cells, cell area 95.6 of 102.8 um2 (92.9%), signal pins 2504 (24.35 per um2)
     u_tok 627, u_tok repair buffers 22, rate control repair buffers 42, taps 23

In bins of 6 um, the column from 78 to 84 um beside the west CU strip
(``cub_west``, 85.4 to 89.4 um) held 84 to 105% of its area in cells
after legalization, against 44 to 50% after global placement. Two causes
stack there:

* Global placement puts other cells where the channel strips go, since
  the strips are made only after it. ``clear_channel``
  (``flow/region_fit.tcl``) then moved the 692 cells found in the west
  strip to its outer edge, one column, and legalization packed them.
* The open band between the decoder region (east edge 71 um) and the
  strip is about 14 um wide, and global placement filled it with the
  token FIFO at about its target density before that.

A hard placement blockage over the strips during global placement was
tried first and stopped global placement at once: the placer counts every
blockage's area as fixed area in each region, and the register region
(1,178 um2) then stood at 190% (GPL-0301).

Change
------

* ``clear_channel`` spreads the cells it moves out of a strip over the
  open band between the strip and the next region on that side, in their
  order across the strip, instead of stacking them at the strip's edge.
* The decoder region ends 12 um short of the channel, and the token FIFO
  spreads into the strip between. Global placement reads the decoder
  region at 58.6%, with the placer's fixed area counted in (47.5% before).

Placement
---------

The same box and the band west of it (``place.odb``)::

                                   r23 placement   r24
   box 72-80.5 x 146.6-158.7 um    92.9%           74.1%  (17.1 signal pins per um2, against 24.4)
   box 66-78 x 130-160 um          75.2%           76.2%

The 6 um bins from 60 to 84 um at 114 to 198 um now hold 44 to 94% of
their area, most between 55 and 80%; the densest is 94% at (66, 138) um.
Legalized HPWL rose from 1,442,473 to 1,481,237 um (a first trial with
the shorter decoder region alone: 1,472,530 um, and the column beside the
strip still at 84 to 105%). ``make check-floorplan
FLOW_VARIANT=r24`` passes (regions, channels of 20 um, 16 chains on their
planned clocks), and ``signoff run --early`` on the placed database
passes lock, placement, exceptions, constrained and sdc.
