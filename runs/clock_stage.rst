Clock stage trials on the r10 placement
=======================================

The clock stage (``flow/clock_tree.tcl``) was rebuilt and run five times,
c1 to c5, on the placed database of run r10 (RTL 633c64a, flow of commit
ec08a68 up to placement). Each trial ran as ``flow/flow.mk`` runs the
stage, on cores 8 to 14 with four threads::

   taskset -c 8-14 make -C /opt/orfs/flow DESIGN_CONFIG=flow/config.mk \
     WORK_HOME=build/flow FLOW_VARIANT=base NUM_CORES=4 \
     VERILOG_FILES="rtl/*.sv" DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
     run RUN_SCRIPT=flow/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts

All figures are at SS with the 5% derates and parasitics estimated from
placement (clock wires on M5), taken from the stage's own log lines
(FLW-0948 to FLW-0959) unless the trunk report is named. They are late
arrivals from the clock pin, so insertion is the latest sink and skew the
spread of sinks. The routed and extracted figures that the targets name
were not reached in these trials.

Starting point
--------------

r10's stage put each gate at the centre of its flops and fed it straight
from a tap at the branch point, with an unbuffered wire of up to 150 um.
Gate outputs arrived at 108.5 to 145.7 ps, set by wire length alone, and
the leaf trees below them, built by one call of the tree builder with its
own cluster settings, took 160 to 290 ps. The SRAM buffer of
``u_cub/u_ram[0]`` hung on a leaf driver 45.5 um away and arrived last.
Hold repair added 4,579 buffers, and ``repair_timing -repair_tns 0``
worked only on the worst endpoint.

c1: budgeted branches
---------------------

Each region got a buffered branch (repeaters at most 50 um apart) from the
branch point to its gate, and the ungated sinks a root buffer and branch
of their own. The leaf trees were built first and measured, then each
branch got delay buffers at its head so that the middle of each region's
sinks arrives at one time, with the gate outputs at 148 ps or later. The
tree builder was given clusters of 34 sinks within 38 um, from the largest
region (8,110 sinks over 42,127 um2), for four H-tree levels. The SRAM
buffers were fed from the tree net whose arrival plus one buffer stage is
nearest the region's mean arrival.

======  ===========  ==============  ===============
region  gate output  leaf latency    sinks
======  ===========  ==============  ===============
io      145.0        159.0 to 218.6  304.0 to 363.6
dec     172.7        137.7 to 202.1  310.4 to 374.8
rqb     165.6        145.9 to 205.2  311.5 to 370.7
enc     166.5        137.9 to 204.5  304.4 to 371.0
free    200.7        85.2 to 187.2   285.9 to 388.0
======  ===========  ==============  ===============

The trunk now balanced the regions, but each leaf tree spread by 60 to
100 ps on its own, so skew was 102 ps and insertion 388 ps. Setup repair
on every endpoint (``-repair_tns 100``) took WNS from -108.7 ps to
+0.1 ps over 228 endpoints with 20 buffers and 39 resized cells. Hold
repair with the flow's 20 ps margin found 19,947 endpoints, so the run was
stopped there. The stage had been repairing with ``-hold_margin 0.020``,
which in this library's picoseconds is 0.02 ps, so the margin is now 0
written as such, and hold is repaired again after global routing.

c2: groups below the gates
--------------------------

Regions whose sinks lie more than 30 um apart or spread over 180 um were
split into groups, each with a group buffer and its own tree, and the
leaf clusters were padded to their region's 90th percentile. The gated
regions split into 2 to 5 groups, and an ICGx4 driving group buffers up to
100 um apart put the gate outputs at 153 to 218 ps and the mean sink
arrival at 352 to 389 ps before the branches, 60 to 80 ps later than c1.
The run was stopped, and only the ungated branch keeps its groups (the
register block in the north-west pocket and the STC ticks by the west
pins).

c3: leaf padding on every buffer
--------------------------------

Padding counted every buffer that drives a sink as a cluster, including
H-tree buffers that also drive other buffers, whose delay then reached the
clusters below them twice. The latest sinks moved from 219 to 257 ps
below their gate, and insertion rose to 430 ps (skew 89 ps). Stopped.

c4: padding on leaf buffers only
--------------------------------

Only buffers that drive sinks alone were padded, to the 80th percentile,
with BUFx4f pads of 11.7 to 14.0 ps each (445 pads), and four late
clusters were hung one level higher. Clusters then arrived within 20 to
32 ps of one another in each region, but the tree builder's dummy loads
made many leaf nets look mixed, so their clusters and the sinks that it
leaves on H-tree nets stayed unbalanced:

======  ===========  ===============
region  gate output  sinks
======  ===========  ===============
io      159.7        316.9 to 378.4
dec     172.6        308.4 to 375.2
rqb     180.2        325.2 to 385.5
enc     155.3        303.3 to 372.3
free    184.7        276.4 to 416.2
======  ===========  ===============

The earliest ungated sinks (``u_regs/rc_qp_max``, 91.7 ps below the
root) sit on such a net, and the latest are the enable registers beside
the gates (``u_clk/rqb_clk_en``, 231.5 ps), which join the STC group from
up to 50 um away. In io the latest sinks are rate-control registers at the
west edge, reached by a 40 um wire after six buffers.

c4 ran to the end of the stage. Setup repair on all 245 failing
endpoints took WNS from -111.2 ps to +0.3 ps with 20 buffers and 42
resized cells (32 of them by threshold voltage). Func hold repair then
found 1,926 endpoints, where r10 found 2,526, and fixed them all with
2,578 buffers (r10: 4,579, with -50.5 ps left); shift mode needed none.
The stage ended at +0.31 ps setup, -0.08 ps hold and 0 TNS, with 33,911
of 187,706 cells SLVT (18.1%). The trunk report on this database
(``scripts/clock_report.tcl``, placement estimate) reads:

=======  ======  =========  ======
region   sinks   insertion  skew
=======  ======  =========  ======
io       3,853   378.4      61.5
dec      6,844   375.2      66.8
rqb      8,116   385.5      60.3
enc      3,016   372.3      69.1
ungated  403     416.2      139.8
all      22,232  416.2      139.8
=======  ======  =========  ======

==========  ==================  ===============  ===============
gate        SS output (ps)      enable SS (ps)   enable FF (ps)
                                setup / hold     setup / hold
==========  ==================  ===============  ===============
io          136.1 to 159.7      468.0 / 584.9    742.9 / 367.9
dec         147.4 to 172.6      668.4 / 418.5    878.2 / 255.6
rqb         154.2 to 180.2      551.6 / 524.9    751.8 / 358.4
enc         132.3 to 155.3      518.6 / 539.4    785.8 / 337.9
==========  ==================  ===============  ===============

At TT, 139 clock pins were over 60 ps, all but one on the ungated
branch: 136 ps at the input of the group buffer that its root drove
across 100 um, and 182.7 ps at the enable registers, which hung on that
group's tree 50 um from their cluster buffer. The worst gated pin was
60.1 ps (``clkbuf_leaf_101_dec_clk/A``).

The stage's last step, writing ``4_cts.sdc``, failed with a garbled
command, because the script had been edited while it ran and OpenROAD
reads a script as it goes. The first run of c5 stopped in the leaf
balance for the same reason, so c5 and c6 ran from copies of the script.

c5: dummy loads ignored, lone sinks buffered
--------------------------------------------

Buffers whose only other loads are the tree builder's dummy loads now
count as leaf clusters, and the three sinks left on H-tree nets got leaf
buffers of their own. Seven late clusters were hung one level higher, and
438 pads went in. Setup repair took WNS from -110.5 ps to +0.04 ps over
238 endpoints (20 buffers, 46 resized cells), and func hold repair fixed
1,788 endpoints with 2,543 buffers, leaving none in either mode. The stage
ended at +0.04 ps setup, -0.02 ps hold and 0 TNS. ``scripts/cell_shares.py``
on its ``4_cts.odb`` counts 33,953 SLVT cells of 187,865 (18.1%) and 98.2%
of the core_clk flops behind a gate. The trunk report:

=======  ======  =========  ======
region   sinks   insertion  skew
=======  ======  =========  ======
io       3,853   378.1      21.2
dec      6,844   374.2      28.7
rqb      8,116   372.6      32.6
enc      3,016   382.4      54.8
ungated  403     400.0      58.1
all      22,232  400.0      72.4
=======  ======  =========  ======

==========  ==================  ===============  ===============
gate        SS output (ps)      enable SS (ps)   enable FF (ps)
                                setup / hold     setup / hold
==========  ==================  ===============  ===============
io          135.9 to 159.4      467.7 / 585.3    742.5 / 368.3
dec         133.5 to 156.9      658.4 / 429.9    870.8 / 264.1
rqb         129.6 to 152.2      542.0 / 539.9    744.6 / 369.1
enc         132.4 to 155.4      518.6 / 539.4    785.8 / 337.9
==========  ==================  ===============  ===============

Skew met its target for the first time, and the regions' own spreads fell
to 21 to 55 ps. Two misses are new. The early arrival at a gate output is
0.85 of the late one in the report, not the 0.905 of the derates alone, so
the rqb gate, padded to a late arrival of 152.2 ps, saw the clock early at
129.6 ps. At TT, 142 clock pins were over 60 ps: the ungated groups as in
c4, and ``clkbuf_leaf_91_enc_clk/A`` at 183.2 ps, a cluster of token FIFO
read registers 140 um from the enc gate that was hung one level higher and
so reached by a longer wire.

c6: a branch for every ungated group
------------------------------------

The ungated sinks were split into seven groups, each with a root buffer
at its centre and its own branch from the branch point: the STC group
(117 sinks), the register block (278), a group of four at the west edge
and four single enable registers beside the gates. The two large groups
got trees, and the rest hang on their root buffers. With eleven taps on
the branch point the unpadded gate outputs came 15 ps later than in c5
(io 145.6 ps, dec 172.2 ps), and no gate needed delay below it. Setup
repair took WNS from -110.6 ps to +0.25 ps over 217 endpoints (20
buffers, 43 resized cells), and func hold repair fixed 1,776 endpoints
with 2,457 buffers, leaving none in either mode. The stage ended at
+0.25 ps setup, -0.12 ps hold and 0 TNS, with 33,992 of 187,674 cells
SLVT (18.1%), in 54 minutes beside a second stage run.

The trunk report on its ``4_cts.odb``:

=======  ======  =========  ======
region   sinks   insertion  skew
=======  ======  =========  ======
io       3,853   364.7      21.2
dec      6,844   375.0      28.7
rqb      8,116   370.9      32.6
enc      3,016   383.6      54.8
ungated  403     385.5      34.6
all      22,232  385.5      56.7
=======  ======  =========  ======

==========  ==================  ===============  ===============
gate        SS output (ps)      enable SS (ps)   enable FF (ps)
                                setup / hold     setup / hold
==========  ==================  ===============  ===============
io          123.3 to 146.0      474.0 / 581.5    758.8 / 355.4
dec         146.4 to 172.5      653.9 / 428.1    876.0 / 255.9
rqb         140.6 to 165.6      571.8 / 506.8    796.8 / 320.0
enc         145.5 to 171.4      513.7 / 537.7    787.2 / 332.5
==========  ==================  ===============  ===============

At TT, 142 clock pins are over 60 ps. The worst is still the re-hung enc
cluster (183.2 ps), and the branch heads on the branch point net, now
loaded by eleven branches, read 63 to 73 ps.

Summary
-------

=================================  ==============  ===============
SS, placement estimate             r10             c6
=================================  ==============  ===============
insertion delay (ps)               427.5           385.5
skew, all sinks (ps)               152.8           56.7
skew, rqb (ps)                     126.3           32.6
gate outputs, early to late (ps)   108.5 to 145.7  123.3 to 172.5
least enable slack, SS / FF (ps)   229.2 (both)    474.0 / 255.9
clock pins over 60 ps at TT        not judged      142
hold buffers in the stage          4,579           2,457
setup / hold after the stage (ps)  +0.36 / -50.50  +0.25 / -0.12
SLVT cells                         18.2%           18.1%
=================================  ==============  ===============

Skew and the enable slack meet their targets on the estimate, and the
stage now repairs setup on every endpoint before hold and leaves no hold
miss. Three targets are still missed:

* Insertion delay is 35 ps over. The leaf trees take 200 to 220 ps
  below their gates (six or seven BUFx12f stages of 20 to 30 ps and the
  cluster padding), where the budget leaves about 190 ps. Larger
  clusters with one H-tree level fewer, or io sinks kept off the west
  edge, are the next things to try.
* The io gate output sees the clock at 123.3 ps early. The branch delay
  is aimed at a late arrival of 146 ps on the assumption that early is
  0.905 of late, but the report reads 0.85, so the late floor must be
  about 155 ps, which adds about 9 ps to the insertion delay.
* Clock slew at TT: a late cluster must not be hung higher when that
  lengthens its wire (enc, 183.2 ps), and the branch point needs a
  stronger driver or a second trunk buffer now that it feeds eleven
  branches. The enable registers beside the gates fare better on their
  own branches than hung on a distant tree (182.7 ps in c4).

Not done
--------

No trial was routed or extracted, so every figure here is a placement
estimate, and the targets on the routed design remain to be measured. The
port skew that sign-off reads was not measured either.
