Run r17: far-sink groups, compact leaves and SRAM clock hookup
==============================================================

The RTL of 2fd5c3f on run r16's placement (floorplan and placement of
b9ea422, three threads on cores 12 to 14). The clock stage and global
routing ran with eight threads on cores 0 to 7. Variant r17a is the clock
stage of 8025878, r17b adds the SRAM hookup change of this record's
commits.

Causes and changes
------------------

Run r15b's hold repair on the global routes stalled on the CU buffer's scan
inputs. A listing of every clock net that drives sinks on r15b's
unrepaired global routes (slew at the sinks, FF, func) found four nets with
over 90 ps of slew, where all others stayed under 70 ps::

   net                                    sinks  span (um)     slew grt  slew est
   clonenet_1_clk_branch_far_rqb_1_net       48  35 x 109         244.1     191.1
   clknet_leaf_68_rqb_clk_regs               13  50 x 5           188.4      38.1
   clknet_1_0_0_stc_clk                       8  224 x 41         157.9     206.8
   clknet_2_3_0_clk_branch_far_enc_4_net     11  66 x 22           93.8      96.9

The first is not a net of the clock stage. The far sinks of rqb lie in the
CU buffer's strips at both outer edges of the macro row, and the stage
ran one branch to their common centre. Its last buffer ended at x = 315
um, and the tree builder's clock gate cloning then gave the west strip a
copy of that buffer at x = 20 um, whose net it never built a tree for. The
second joins seven sinks at x = 188 to 192 um with six at x = 237 um across
a CU macro. Its estimate read 38 ps of slew and its global route 188 ps,
with 57 ps between its sinks. That is the capturing leaf of the stalled
endpoint.

Two changes went into the clock stage (``flow/clock_tree.tcl``). Far sinks
are split at gaps of more than 30 um, and each group gets a branch of its
own (rqb: 56 sinks in the west strip and 125 in the east, enc: 8 and 23).
After the tree is built, every net that drives only sinks is split where
its sinks part by more than 15 um or span more than 40 um. Each part other
than the one nearest the driver gets a copy of the driver at its centre,
fed from the driver's input (FLW-0963: 30 nets split, 31 copies on this
placement).

Clock stage and global route, r17a
----------------------------------

The clock stage met setup at +1.48 ps with 2,580 hold buffers and left
-2.25 ps of hold, SLVT 16.2% (r16: +1.48 ps, -0.40 ps, 2,769 buffers).

The first global route needed 29 congestion iterations and then took the
double-spacing rule off a far branch of the encoder, which started the
iterations again. Its congestion reports named the chained pad stubs of
the trunk, each in a gcell with 21 tracks and a usage of about 200::

   violation type: Horizontal congestion
        srcs: net:er_rdata\[138\] net:clk_pad_free_2_1_net net:clk_pad_free_2_0_net
        comment: capacity:21 usage:203 overflow:182

The run was stopped, the pad stubs left the rule (``flow/route_setup.tcl``),
and the next global route converged with no overflow in 16 minutes
(2,235,852 um). Before repair, setup read -407.0 ps and hold -43.6 ps
(r15b: -453.1 and -55.7). On these routes no leaf net that drives sinks has
more than 55 ps of slew but the two STC leaves (98 and 74 ps), whose
compact sinks hang 97 um from their driver.

Hold repair found 3,411 endpoints and TNS of -7,374 ps, most of it on the
write data of ``u_cub/u_ram[0]``. The stage had hung that SRAM's clock
buffer on the net with the nearest load (16 um), whose driver stood 106
um away. On the global routes that wire took 77.9 ps (33.2 ps on the
estimate), and it delayed the net's other leaves by about as much, among
them the capturing leaf of the worst scan input (-43.6 ps). Repair took 7
s a pass, and the stage was stopped after 70 passes.

Clock stage and global route, r17b
----------------------------------

The SRAM buffer now takes the net whose driver, not its nearest load,
stands within 30 um. All six CU SRAMs then hang on leaf nets and arrive
about 40 to 55 ps after their region's mean, and the leaf balance lifts
the CU buffer's clusters to them::

   [INFO FLW-0943] u_cub/u_ram\[0\]/u_macro on clknet_leaf_44_rqb_clk_regs, 16.2 um away, expected at 422.2 ps for a mean of 367.6
   [INFO FLW-0959] region rqb: 337 clusters at 405.2 to 422.3 ps, aimed at 411.5

==============================  ==============  ==============
clock stage, placement est.     r17a            r17b
==============================  ==============  ==============
setup WNS after the stage (ps)  +1.48           +6.90
hold WNS after the stage (ps)   -2.25           -2.64
hold buffers (func)             2,580           2,176
SLVT share                      16.2%           16.7%
io sinks (ps)                   391.5 to 411.9  404.6 to 426.0
dec sinks (ps)                  387.6 to 413.8  401.1 to 428.5
rqb sinks (ps)                  382.5 to 426.3  418.4 to 437.0
enc sinks (ps)                  391.6 to 474.9  423.0 to 474.4
==============================  ==============  ==============

Insertion rose by about 13 ps. The encoder's far groups, 30 registers of
the token FIFO's read side placed beside the decoder, still arrive about
50 ps after the encoder's other sinks.

Global routing converged with no overflow in 15 minutes (2,274,485 um, M2
50.7% and M3 54.3% used). The double-spacing rule still showed single
gcells with a usage of 200 on trunk and branch nets in the early
iterations, which were gone by the fifteenth. Before repair, setup read
-460.7 ps (the encoder residual unit's ``slot_data_q``) and hold -36.7 ps.
``repair_design`` fixed 557 slew and 5 capacitance violations with 1,010
buffers, and setup repair reached +0.2 ps. Hold repair found 4,160
endpoints within its 10 ps margin and TNS of -1,821 ps, which fell to -122
ps in 350 passes. From there it added one buffer a pass while WNS stayed at
-18.7 ps on ``u_clk/dec_clk_en``::

      350 |       0 |     550 |            0 |    +0.1% | -18.694 | -122.490 | u_clk/dec_clk_en$_DFF_P_/D
      410 |       0 |     613 |            0 |    +0.1% | -18.694 | -122.490 | u_clk/dec_clk_en$_DFF_P_/D

Neither bound stopped it. With ``-max_passes 400`` it had added 650
buffers for 9 ps of TNS at 990 iterations, and with ``-max_iterations
400`` it was at 710 iterations and 924 buffers when it was stopped. The
repair is now bounded by the buffers it may add (``-max_buffer_percent``,
0.5% of the instances in func and 0.3% in shift), which ends it with error
RSZ-0060 that the stage takes as a warning. What it leaves goes to the ECO
stage on extracted parasitics.

The stalled endpoint is the dec gate's enable register, the one sink of
the ungated group free_0. Its clock passes 17 pad buffers at the branch
point and then a branch whose second segment took 60.9 ps on the global
routes (FF), so it arrives at 351.7 ps against 226.7 ps at the launching
``u_unpack/desc_valid``::

     1   33.2    8.6   18.0  273.6 ^ clk_branch_free_0_1/Y (BUFx12f_ASAP7_75t_SL)
     1   11.3   14.4   60.9  334.5 ^ clk_branch_free_0_2/Y (BUFx12f_ASAP7_75t_SL)
     1    1.0    5.3   17.1  351.6 ^ clk_free_root_0/Y (BUFx12f_ASAP7_75t_SL)

Why each buffer that repair adds on its data path leaves the slack
unchanged was not found.

With the bound, the stage ran to its end in 74 minutes: 991 hold buffers
in func (TNS -1,821 to -113.6 ps), 17 more for 17 shift endpoints, and
after the last incremental route and legalization (19 um at most)::

   worst slack max 0.1
   worst slack min -18.6
   tns max 0.00

==============================  ==============  ==============
global routes                   before repair   after repair
==============================  ==============  ==============
setup WNS (ps)                  -460.7          +0.1
hold WNS (ps)                   -36.7           -18.6
hold endpoints (10 ps margin)   4,160           not counted
buffers added                   n/a             1,010 slew, 26 setup, 1,008 hold
==============================  ==============  ==============

This is the first repaired global-route database of the current RTL. It
was not detail-routed in this session, because detailed routing takes
about an hour and the stage ended too late for it, and run r18 changes the
floorplan under it.
