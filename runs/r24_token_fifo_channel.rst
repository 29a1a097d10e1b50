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

Clock stage
-----------

The clock stage of r23's placement, rebuilt here on cores 0 to 7, gave
r23's figures to the last digit (setup -97.16 ps, hold -0.27 ps, 1,775
hold buffers), so the flow rebuilds from the committed files up to the
clock stage. On r24's placement (placement estimate, SS and FF)::

                                   r23 placement   r24
   setup WNS after repair (ps)     -97.2           -58.6
   setup TNS (ns)                  -17.32          -1.17
   hold WNS (ps)                   -0.3            -3.7
   hold buffers                    1,775           3,278
   SLVT share                      18.5%           18.6%
   gated sinks (ps)                395.5 to 456.8  402.8 to 464.8

   [INFO FLW-0952] region io: root output 180.1 ps, sinks 415.7 to 441.0 ps (3846)
   [INFO FLW-0952] region dec: root output 174.9 ps, sinks 412.3 to 447.8 ps (6793)
   [INFO FLW-0952] region rqb: root output 159.9 ps, sinks 402.8 to 464.8 ps (8116)
   [INFO FLW-0952] region enc: root output 195.0 ps, sinks 442.0 to 464.8 ps (3050)

Hold on the scan chains: a trial
--------------------------------

On the clock-stage database of the r23 placement, globally routed (eight
threads on cores 0 to 7, a probe outside the flow), the worst hold misses
at FF were scan hops between gated branches: the chain runs from
``u_cub/access_data[277]`` (rqb branch, clock at 224.7 ps) to the scan
input of ``u_tok/store_q[8][16]`` (dec branch, 301.4 ps) at -40.8 ps, and
the next four are the same kind. The dec branch's leaf driver for those
token FIFO registers hung on a 53.5 ps wire with 160 ps of slew. In r23
the global-route stage's hold repair spent its bound of 1,015 buffers
while its worst endpoint, such a scan input, stayed at -23.9 ps.

Trial r24s (not in the flow): the same placement stage, with each scan
band walked one clock gate after another instead of as one, so that a
chain changes gated branch at most four times (``FLW-0951``: 3 or 4 gates
or none on the core_clk chains). Its clock stage ran on cores 8 to 14::

                                   r24             r24s
   hold WNS before repair (ps)     -72.9           -104.9
   hold buffers                    3,278           1,494
   hold WNS after repair (ps)      -3.7            -6.6
   setup WNS after repair (ps)     -58.6           -60.4
   setup TNS (ns)                  -1.17           -1.36
   cells                           192,490         190,809

Globally routed as the probe above, r24s read -29.7 ps of hold at FF
(TNS -349.3 ps), the worst at decoder scan inputs
(``u_dec/u_load/op_row[27]``), where r24's global-route stage read
-12.6 ps before its repairs. Half the hold buffers, but deeper misses at
the hops between gates, which the bounded repair of the global-route
stage has stalled on before: the trial is not taken into the flow on
these figures alone.

Global route
------------

The global-route stage (``make grt FLOW_VARIANT=r24``, eight threads on
cores 0 to 7) began at 18:45. Global routing converged with no gcell
over capacity and 2,188,383 um of wire (r23: 2,146,258 um). On the
global routes, before the stage's repairs, setup read -335.4 ps and hold
-12.6 ps (r23: -426.3 and -40.8 ps). repair_design found 2,835 slew and
31 capacitance violations and inserted 4,661 buffers on 2,209 nets
(r23: 2,736, 33 and 4,534), and setup repair began on 2,290 failing
endpoints (r23: 3,017).
The stage ended at 20:59, 2 h 14 min in all (r23: 2 h 41 min):

* setup repair took the 2,290 endpoints to -11.9 ps against its 20 ps
  margin, with 12 under the margin (499 buffers, 1,114 resizes, 817 of
  them to a faster threshold voltage, 64 clones), the worst at the token
  FIFO's read register (``u_tok/rd_data[4]``);
* hold repair in func found 3,394 endpoints and stopped at its bound
  (1,023 buffers). It reached -3.5 ps against its 10 ps margin at the
  70th iteration and 112 buffers, on the scan input of
  ``u_unpack/queue_q[7][20]``, and TNS stood at -5.96 ps from the 180th
  iteration (247 buffers) to the end: the last 776 buffers changed
  nothing, as in r17 and r23. In shift it added 9.

After the hold buffers and their legalization::

   worst slack max -17.3
   worst slack min -3.3
   tns max -129.66

==============================  ==============  ==============
global-route stage, end         r23             r24
==============================  ==============  ==============
setup WNS (ps)                  -40.3           -17.3
setup TNS (ns)                  -0.228          -0.130
hold WNS (ps)                   -23.7           -3.3
gcells over capacity            0               0
==============================  ==============  ==============

Detailed route
--------------

The route stage (``make route FLOW_VARIANT=r24 ROUTE_CPUS=0-14
ROUTE_THREADS=15``) began at 20:59 on the global-route database and
ended at 21:48 (49 min; detailed routing 42 min, 33 GB peak). Violations
after each optimization iteration::

   0-5    73,663  12,154  8,297  230  15  0

r23 on its placement stood at 713 after its ninth iteration and at five
after its 52nd, all in the token FIFO box. The routes hold 1,811,668 um
of wire and 2,388,843 vias, and the router's antenna check found no
violation.

ECO stage
---------

The ECO stage (``make eco FLOW_VARIANT=r24 ROUTE_CPUS=0-14
ROUTE_THREADS=15``) began on the routed database at 21:59 and was ended
by the stop of that session during its extraction; it began again on the
same database at 22:27. The extraction of the routed database read::

   func slow setup -48.8 ps, hold 4.9 ps
   func fast setup 294.8 ps, hold -7.3 ps
   shift slow setup 4717.1 ps, hold 32.6 ps
   shift fast setup 4820.0 ps, hold 6.4 ps

(the global-route stage's estimate: -17.3 ps and -3.3 ps). The stage's
repairs, to 22:44:

* 73 pins over the slew limit: seven buffer and inverter drivers stepped
  up and four other drivers swapped to a faster threshold voltage in
  three rounds, and two pins left over;
* setup repair on 533 failing endpoints by sizing and threshold voltage
  alone: 240 cells resized (72 up, 168 to a faster threshold voltage)
  and 93 pin swaps, the worst endpoint from -48.5 ps to +10.3 ps on the
  stage's own figures, whose changed nets are estimated from placement;
* 249 hold buffers in func, none needed in shift, and 18 ports buffered;
* 706 new or resized cells, and 1,642 nets whose wires were taken up.

Patch route
~~~~~~~~~~~

The patch route stopped 2.5 min into the router's first iteration, on
a pin of a flop that the stage had not touched::

   [ERROR DRT-1231] Pin u_cub/side_ts_luma\[178\]$_DFFE_PP_/SE does not have access point

No changed cell lies within 3 um of that flop, nor of
``u_cub/side_scan_luma[249]`` below. The router stops so when a standing
wire of a net meets a pin inside the box that it works on while all of
the pin's access points lie outside it. The stage's fallback of the
time took up the wires of the 25,420 nets on cells within 1 um of a
changed cell and called the router again in the same session. That call
began with 2,580 violations and stopped at 23:17, in its third
iteration, on
``u_cub/side_scan_luma[249]$_DFFE_PP_/D``.

A trial at 23:25 took up every wire and routed the whole design again in
the same session. It went from 76,985 violations to 2,580 after six
iterations and held there for the remaining 59 iterations, each of them
ending at once. These were shorts and end-of-line spacing at
the edges of the router's boxes (60% of them within 0.8 um left of a
multiple of 4 um in x), and the trial's extraction read -37.2 ps of
setup and -3.8 ps of hold. It was discarded: a second detailed_route in
one session does not start from a clean state.

Rounds in fresh sessions, each on the stage's placed database:

* the wires of nets on cells within 1 um (26,039 nets), then 3 um (50,313
  more), of a changed cell: both stopped in the router's third iteration
  on the same pin ``u_cub/side_scan_luma[249]$_DFFE_PP_/D``, whose net
  neither round had taken up;
* the flow's rounds (``flow/eco_route.tcl``): round 1 routes the patch
  and stops on the ``SE`` pin as above; round 2 takes up the wires of
  the five nets on the flop that round 1's log names, and routed the
  patch to no violation in 14 min (7,167 violations after the first
  iteration, then 428, 227, 7, 3, 3 and 0), with no antenna violation.

The patch route's extraction read::

   func slow setup -45.7 ps, hold 9.6 ps
   func fast setup 295.1 ps, hold 2.8 ps
   shift slow setup 4727.0 ps, hold 32.6 ps
   shift fast setup 4827.7 ps, hold 6.3 ps

with 61 pins over the 320 ps slew limit (worst ``u_enc/_20200_/A1`` at
346.5 ps; sign-off finds them at FF). So hold is met, and the stage's setup
repair of +59 ps on its own figures came out 3.1 ps better than the routed
database. TNS at SS is -1.31 ns. The worst endpoints are the decoder's
operand rows (``u_dec/u_load/op_row[24]`` at -45.7 ps, 17 of the 20 worst).
Their path runs from ``u_dec/context_index[1]`` through a chain of 11
BUFx16f slew and wire buffers of the global-route stage on the context select,
whose nets carry 28 to 52 loads. Then come ``u_enc/u_tree/ts_cr_q`` at
-37.3 ps, the token FIFO's read register ``u_tok/rd_data[16]`` at -28.5
ps and the requantizer's ``rw_data`` at about -17 ps. The stage takes
the changed nets' parasitics from placement estimates; that these were
optimistic for the nets that the patch route then drew is the likely
cause of the gap, and was not examined net by net.
One more round of the stage on this routed database, with its own
extraction, was not run.

Final stage and sign-off by class
---------------------------------

The final stage (``make final FLOW_VARIANT=r24``, eight threads on cores
0 to 7) ran from 02:29 to 02:40 on the patch route's database and wrote
the GDS (315 MB). ``r24_routing.png`` is its routing image.

``signoff run`` by class on the GDS (``-D variant=r24``), three groups
side by side from 02:41, each with five jobs and its own ``--out``:
timing (corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions) on cores 0 to 4, logic (size, equiv, rtl, structure,
crossings, frozen, gatesim, power, ir) on cores 5 to 9 and layout
(placement, macros, grid, routing, antenna, drc, lvs) on cores 10 to 14.
The longest group, logic, took 43 min (rtl 2,589 s).

=============  ========================================================
check          result
=============  ========================================================
slack          fail: setup -45.7 ps at SS in func (77 of 45,917
               endpoints miss, -1.312 ns in all; worst
               ``u_dec/context_index[1]`` to ``u_dec/u_load/op_row[24]``),
               +207.3 ps at TT, +294.8 ps at FF; hold +9.6, +7.8 and
               +2.8 ps in both modes; shift met
electrical     fail: 61 pins over the 320 ps slew limit at FF and 8 at
               TT, in both modes (worst ``u_enc/_20200_/A1``, 346.5 ps
               at FF); 9 of 13 items pass
clocks         pass (22 items), clock slew 58.5 ps, clock skew 80.3 ps
corners,       pass
parasitics,
sdc,
constrained,
exceptions
routing, drc,  pass (no router violation; wire 1,811,937 um, 2,391,853
lvs            vias)
placement,     pass (199,379 placed cells, utilization 61.0%)
macros, grid
size,          pass (193,162 cells, 173,997 logic cells)
structure,
equiv,
crossings,
gatesim
rtl            pass (7 of 7 items; 58 of 68,678 compare points rest on
               20,000 random cycles)
power, ir      pass: 76.3 mW, IR drop VDD 0.87%, VSS 0.95%
antenna,       not applicable
frozen
=============  ========================================================

The slew misses are the 61 pins that the ECO stage's own report lists
after the patch route (worst 346.5 ps); its slew rounds had left two pins
over the limit before the patch route. The whole sign-off
run, which also judges the goals and the record, was not made on this
GDS.

The project's own measurements on the final database with the timing
group's parasitics (``make scan-shift clock-report cell-shares
FLOW_VARIANT=r24 MEASURE_PARASITICS=build/signoff-timing/parasitics``):

* scan shift through all 16 chains passes (433 s);
* gated flops 98.2% (21,797 of 22,202 core_clk flops), SLVT 18.6% by
  count and 15.6% by area, utilization at synthesis 53.91%: pass;
* trunk report at SS in func: insertion 415.5 (io) to 453.6 ps (rqb)
  against 350, overall skew 84.2 ps against 80 (rqb's own 84.2 ps, the
  other regions 19.1 to 56.4 ps), gate outputs io 133.7 to 158.2, dec
  137.3 to 162.0, rqb 122.7 to 145.3 (early) and enc 146.8 to 172.8 ps
  against 130 to 180, enable slack at least 401.4 ps; at TT, 170 pins of
  the core_clk tree over the 60 ps clock slew (worst 229.0 ps at the
  input of ``clkbuf_leaf_81_rqb_clk_regs``), none of stc_clk or reg_clk;
  seven clock nets without parasitics in the SPEF, as in r22b.


Second ECO round (r24e2, trial)
-------------------------------

The ECO stage's three sessions (``eco_extract.tcl``, ``eco.tcl``, then
``eco_route.tcl`` in rounds) were run by hand at fifteen threads on
cores 0 to 14, from 03:25, with flow variant r24e2, whose
``5_route.odb`` is r24's ECO database. This is outside make, since the
flow has no stage that repeats the ECO stage. Its extraction read the
figures of r24's patch route (-45.7 ps setup at SS, +2.8 ps hold at FF).
The stage's slew rounds stepped up no driver and swapped two to a faster
threshold voltage, with 58 pins still over the limit after them. Setup
repair resized 27 cells (6 up, 21 to a faster threshold voltage) and
swapped pins on 61. It reached +8.6 ps on the stage's own figures, and
10 hold buffers followed: 38 new or resized cells, 106 nets rerouted.
The patch route stopped in round 1 with DRT-1231 on
``u_cub/side_scan_chroma[202]$_DFFE_PP_/SE``, in the router's third
iteration, after 1,450 and 27 violations. Round 2 took up the wires of
that flop's five nets and routed to no violation in 14 min (1,472, 27,
16, 1, 1 and 0), with no antenna violation. Its extraction read::

   func slow setup -27.1 ps, hold 9.6 ps
   func fast setup 295.1 ps, hold 2.8 ps
   shift slow setup 4727.0 ps, hold 32.6 ps
   shift fast setup 4827.7 ps, hold 6.3 ps

TNS at SS is -0.554 ns (r24: -1.312 ns), and 37 pins remain over the
slew limit, the worst still ``u_enc/_20200_/A1`` at 346.5 ps. The round
gained 18.6 ps of setup against the 54.3 ps that its own figures
claimed. The final stage and sign-off were not run on r24e2. The slew
pins of ``u_enc`` sit on nets whose drivers have no faster threshold
voltage or larger size left to the stage. They need repeaters or
shorter wires, which the ECO stage does not add on a routed database.
