Run r23: the repaired RTL from synthesis
========================================

The RTL of 3a18746 (CU buffer release after the requantizer, the segment
position from its address, CTB row 63 and 16-bit level magnitudes) taken
through the repository's flow from synthesis on a fresh build folder.
Synthesis, floorplan, the clock stage and global routing ran eight
threads on cores 0 to 7, and the placement trials below four or seven.

Synthesis
---------

193,170 cells and 33,735.7 um2 (r15-rtl on 2fd5c3f: 191,820 cells and
33,673 um2). Synthesis took 12 minutes and the floorplan 2. Sign-off's
``rtl`` check passes on the synthesized netlist (7 of 7 items, 2,040 s on
cores 12 to 14), with 59 of 68,690 compare points resting on 20,000 random
cycles.

Placement
---------

The stock global placement with its timing mode (the setting of r16)
did not converge on this netlist. Its timing mode removes the synthesized
buffers and, at each timing pass, repairs the design and keeps the
repairs. After the regions had finished, the top-level cells never spread,
which did not happen once those repairs were discarded (p1 below). That
the kept buffers, which no region holds, crowd the top-level area is the
likely cause and was not examined further::

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
        1230 |   0.3327 |  1.240863e+06 |   +1.03% |  2.69e-06 |
        1400 |   0.7938 |  1.160291e+07 |   +0.08% |  1.18e-04 |
        4360 |   0.8278 |  1.216475e+07 |   -0.65% |  1.72e+16 |

repair_design then found 42,982 slew violations and inserted 146,739
buffers (+88.4% area), and detailed placement had not finished after 37
minutes, when the stage was stopped. Two trials from the same IO
placement, four threads each:

================================  ==================  ==================
placement estimate, SS, func      timing mode,        no timing mode
                                  repairs discarded   (p2)
                                  (p1)
================================  ==================  ==================
global placement overflow         0.0998              0.0999
global placement HPWL (um)        1,202,229           1,921,647
least routing congestion seen    1.23                1.37
repair_design buffers             7,796               5,360
legalized HPWL (um)               1,442,473           2,065,391
WNS (ps)                          -738.0              -454.5
TNS (ns)                          -648.4              -81.0
failing endpoints                 5,023               1,436
gcells over capacity, GRT probe   9                   4,540
================================  ==================  ==================

With its repairs discarded, the timing mode leaves the nets whose
synthesized buffers it removed unbuffered, and the worst path runs through
a chain of 25 slew buffers on the token FIFO's read pointer. Placement p2
was taken first (``GPL_TIMING_DRIVEN = 0``, commit 2f7f623) through the
clock stage and into global routing (below), where it did not converge.
A global-route probe of both placed databases before the clock stage
(``global_route -congestion_iterations 8 -allow_congestion``, four threads
each) left 4,540 gcells over capacity on p2 and 9 on p1. The flow now
places as p1 (``GPL_KEEP_OVERFLOW = 0``, commit 1a6b515), and the clock
stage's repair takes on its failing endpoints.

Without both the timing and the routability mode (p4, the CI variant's
setting, seven threads) global placement legalized at HPWL 2.01e6 um with
WNS -392.6 ps and 1,292 failing endpoints, and the probe left 1,686 gcells
over capacity.

Two further trials on p1 gave no better start. The stock post-placement
repair_timing had not finished its first iteration over the 5,023
endpoints after 25 minutes and was stopped. Gain buffering before
repair_design (``repair_design -buffer_gain 4.0``, p3) inserted 34,620
buffers (+14.1% area) and left WNS at -654.9 ps with 4,771 failing
endpoints and a legalized HPWL of 1.75e6 um.

Clock stage of p2
-----------------

The clock stage of 854bd2f, unchanged, took 32 minutes on p2. Built, the tree
left WNS -544.5 ps and hold -97.9 ps on the placement estimate, and
repair_timing took setup to +0.7 ps over 1,725 endpoints (73 buffers, 361
resizes, 244 of them to a faster threshold voltage) and hold to -3.0 ps
with 4,128 hold buffers::

   [INFO FLW-0952] region io: root output 187.2 ps, sinks 425.0 to 445.9 ps (3846)
   [INFO FLW-0952] region dec: root output 159.9 ps, sinks 410.5 to 440.1 ps (6793)
   [INFO FLW-0952] region rqb: root output 169.4 ps, sinks 419.9 to 498.6 ps (8116)
   [INFO FLW-0952] region enc: root output 211.9 ps, sinks 460.2 to 503.2 ps (3050)
   worst slack max 0.70
   worst slack min -3.01
   [INFO FLW-0954] 46782 of 206204 cells SLVT (22.7%)

The io and enc gate outputs are later than the 130 to 180 ps window, and
the gated sinks arrive at 408 to 505 ps against 350, about 45 ps later
than in r18; the clock targets stay open (pending list, clock_report).

Global route of p2
------------------

Global routing of p2's clock-stage database (flow of 2f7f623, eight
threads on cores 0 to 7) did not converge and was stopped at its tenth
congestion iteration, after 32 minutes, 10 of them in pin access. The
gcells over capacity stayed at about 10,100 (``congestion-5.rpt`` and
``congestion-10.rpt``), against a stop limit of 50. All but 93 are
horizontal, and they lie in the CU buffer's channels on either side of the
macro row, with ``u_cub`` nets among the sources of nearly all of them::

   gcells over capacity per 40 um square (congestion-10.rpt)
   y \ x    0    40    80   120   160   200   240   280
   160      0     0  2943   501   149  1816     0     0
   120      0     0  2023   679   108  1015     0     0
    80      0     0   472    75    25    40     0     0
    40      0     0    82     3    12     1     0     0

Global placement without its timing mode spread the design to HPWL
1.92e6 um (p1: 1.20e6 um), and its routability mode reached a weighted
routing congestion of 1.37 at best, against 1.23 in p1.

Clock stage of p1
-----------------

The same clock stage on p1 took 48 minutes.
The tree arrives earlier and tighter than on p2, and the repair ended
short of closure::

   [INFO FLW-0952] region io: root output 181.4 ps, sinks 401.5 to 423.3 ps (3846)
   [INFO FLW-0952] region dec: root output 175.9 ps, sinks 395.5 to 419.3 ps (6793)
   [INFO FLW-0952] region rqb: root output 163.1 ps, sinks 398.6 to 425.8 ps (8116)
   [INFO FLW-0952] region enc: root output 206.6 ps, sinks 421.8 to 456.8 ps (3050)
   worst slack max -768.13                       (built tree, before repair)
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 1775 hold buffers.
   worst slack max -97.16
   worst slack min -0.27
   tns max -17322.50
   [INFO FLW-0954] 35303 of 191022 cells SLVT (18.5%)

Setup repair worked through 5,880 failing endpoints and left 603, the
worst in the decoder's engine (``u_dec/u_engine/odd_multiple_q``).

Global route of p1
------------------

Global routing of p1's clock-stage database (flow of 1a6b515, eight
threads on cores 0 to 7) converged in 11 congestion iterations, with 56
gcells over capacity at the fifth and 1 at the tenth. Pin access and
routing took 16 minutes::

   Total          8924713       3056349           34.25%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 2146258 um
   [INFO FLW-0970] 0 gcells over capacity after global routing
   worst slack max -426.3
   worst slack min -40.8

On the global routes, before the stage's repairs, setup is -426.3 ps and
hold -40.8 ps at the corners of the stage's report. The stage ran 2 h 41
min in all (flow of f985ed3, eight threads on cores 0 to 7), begun again
from its start after the stop that had ended its first attempt:

* repair_design with the extraction margins of 3a1c6cd found 2,736 slew
  and 33 capacitance violations and inserted 4,534 buffers on 2,129 nets
  (about 1 h 10 min, most of it on the last 30,000 nets);
* repair_timing took setup from -229.2 ps to -0.4 ps against its 20 ps
  margin over 3,017 endpoints, with 18 endpoints left under the margin
  (485 buffers, 1,886 resizes, 1,494 of them to a faster threshold
  voltage, 77 clones), in about 50 min;
* hold repair in func took TNS from -1,313.8 to -237.2 ps and stopped at
  its bound (1,015 buffers). Its worst endpoint, the scan input of
  ``u_tok/store_q[7][16]``, stayed at -23.9 ps from the 61st buffer on,
  and TNS did not move over the last 400 or so. In shift it added 11.

After the hold buffers and their legalization::

   worst slack max -40.3
   worst slack min -23.7
   tns max -227.50

Detailed route
--------------

The route stage on the global-route database (``make route
ROUTE_CPUS=0-14 ROUTE_THREADS=15``) began at 08:17. Violations after each
optimization iteration::

   0-9    77,868 15,463 12,635 2,440 1,614 1,444 1,199 1,087 1,007 713
   10-19  667 493 358 352 254 173 62 62 29 18
   20-51  12, then 11 to 4

From iteration 9 on, every violation lay in one box of about 8.5 by 12
um at (72 to 80.5, 146.6 to 158.7) um, between ``u_tok`` nets (the
token FIFO). At iteration 52, about 4 h 15 min in, four M2 end-of-line
and one M4 spacing violation were left between two ``u_tok`` nets at
(74.7, 150.5) um. Why the token FIFO's cells crowd that box was not
examined. The stage had not ended, and had written no database, when
this record was written; the stop of the session ends it. The ECO and
final stages and sign-off have not been run on this RTL.

Checks on the placed and synthesized databases
----------------------------------------------

Run on cores 8 to 14 beside the global-route stage:

* The flow's placement stage run again from the same floorplan in a
  variant of its own (``make place FLOW_VARIANT=r23rep FLOW_CPUS=8-14``,
  eight threads) wrote a ``place.odb`` byte for byte equal to the one
  this run carries on with (``cmp``), so the placement rebuilds from the
  committed files at the flow's thread count.
* ``scripts/check_floorplan.py`` on the placed database: passes (die
  323.1 x 201.9 um, aspect 1.600, 53.91% at synthesis, 57.96% as placed,
  every macro fixed, on grid and with its keep-out, 16 chains on their
  planned clocks).
* ``signoff run --early`` on the placed database: lock, placement,
  exceptions, constrained and sdc pass (92,220 timed endpoints, 26
  exceptions).
* Four-state reset (``scripts/reset_x.py``) on the synthesized netlist:
  RESET X PASS.
* The encoder tree pairing (``scripts/rtl_pair.py``) on the synthesized
  netlist: passes.

Not run or not checked
----------------------

* The clock targets were not measured on this run.
