Run r07: placement and clock tree of the shortened decoder, encoder and requantizer paths
========================================================================================

Variant ``base`` in a fresh build folder, twelve threads on cores 0 to 11,
from commit dae7c2a, which merges the RTL changes below with the power grid
fix of commit 3da9d73. Synthesis, floorplan and placement were rebuilt.

RTL changes
-----------

r05 and r06 showed the decoder's context states, its parser state and the
encoder's tree walk at the head of the failing endpoints. The changes were
judged by logic-only timing of the synthesized netlist (no wires), where the
old RTL already met 1.25 ns by 13 ps, so the gain could only be read as
slack of the named paths:

* the decoder's context update is written a cycle after the decode, from
  one pending register that both read ports bypass, so the engine's range
  no longer fans out to all 154 states (states 359 to 528 ps of slack);
* the range quarter, the wait state of an operation and its inverse have
  registers of their own, and the parser step and the next bin's state and
  row are formed for both values of the bin, which then only selects;
* the encoder tree reads its node flags a cycle ahead, the engine has a
  skid register at its byte output, and the residual coder registers the
  coded flag of the group it searches (u_enc worst slack +40 to +416 ps);
* the requantizer lane's last stage takes the rounding carry by compare,
  and the CU buffer ports get their own buffer select (u_rq +69 to
  +312 ps).

The bench passes (15 of 15) with the same 16,384 steps in 28,704 cycles,
mutants pass with the same three survivors (27 of 30, 20 of 20, 2,802 s),
and coverage reads 95.6% of lines and 94.8% of branches.

Synthesis and floorplan
-----------------------

::

   192330 3.37E+04 argentite_txr
   Chip area for top module '\argentite_txr': 33726.317800

That is 0.35% more area by Liberty than r05. The floorplan sized from it
has a core of 316.71 x 197.64 um (62,594.6 um2, aspect 1.602) inside a die
of 320.777 x 201.986 um, filled to 54.28% by the areas that the floorplan
check reads, and to 57.13% as placed. ``signoff --only size`` counts
173,040 cells without buffers and ties, against at most 150,000. With the
M7 pairs every 10.8 um, ``signoff --only macros`` on the placed database
passes 11 of 11, and u_cub/u_ram[3] reaches both rails. The floorplan and
scan check and ``signoff --early`` pass on the placed database.

Placement
---------

=====================  ===========  ===========  ==========
stage (SS, func)       r05          r07          change
=====================  ===========  ===========  ==========
placed WNS (ps)        -1438        -1321        +117
placed TNS (ns)        -1951        -1291        +660
=====================  ===========  ===========  ==========

Hold at FF before the tree reads -6.9 ps. Among the 2,000 worst endpoints
1,409 lie in the decoder (``cur`` 561, context states 358, ``save_q`` 249)
and 559 in the encoder (``ctx_q`` 445). The worst path now runs from the
pending write index of the context states through the bypass compare into
``op_row``, 44 cells with ideal clocks. Most of its delay is wire and
repair buffers across the decoder region, as in r05, so the logic-only
gains carried over only in part.

The placed WNS misses the RTL-freeze gate of -62 ps by 1.26 ns, so the RTL
is not frozen and the outline stays at the 54% that synthesis gives.

Clock stage
-----------

``flow/clock_tree.tcl`` as in r05, then repair in both modes::

   [INFO FLW-0945] scan_en drives 7 pins after repair
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 4897 hold buffers.
   worst slack max -971.85
   worst slack min -67.36
   tns max -1076766.88

=========================  ===========  ===========
after tree and repair      r05          r07
=========================  ===========  ===========
WNS, SS func (ps)          -992         -972
TNS, SS func (ns)          -1630        -1077
worst hold (ps)            -64.3        -67.4
=========================  ===========  ===========

Trunk report (``scripts/clock_report.tcl`` on the clock stage database,
parasitics estimated from placement, func mode):

=========  ======  =============  ============
region     sinks   SS insertion   SS skew (ps)
=========  ======  =============  ============
io          3,854          394.7          78.8
dec         6,601          353.0          44.2
rqb         8,124          438.4         136.7
enc         2,841          342.3          53.0
ungated       403          337.1          82.9
all        21,823          438.4         184.2
=========  ======  =============  ============

Gate outputs arrive at 106.2 to 151.3 ps at SS against the planned 130 to
180 ps. Enable setup slack is 708.9 to 797.8 ps at SS and 927.6 to 975.0 ps
at FF, enable hold slack at least 174.3 ps. As in r05, u_cub/u_ram[0] and
u_ram[5] hang on leaf nets about 41 um from their drivers, which spreads the
rqb region. Clock path slew reaches 249.1 ps, listed but not judged because
the constraints set no clock path transition. The share script finds 98.2%
of core_clk flops behind a regional gate (21,412 of 21,815) and 18.2% SLVT
cells by count.

Layout picture after placement: ``r07_place.png``. The run stopped after
the clock stage; it was not routed.
