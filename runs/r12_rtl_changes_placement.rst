Run r12: RTL changes after the freeze, judged at placement
=========================================================

Variant ``base``, eight threads on cores 8 to 14, flow and RTL of commit
d6ace0a, on the floorplan of r11. The run judges the RTL changes made
after the freeze at 633c64a against r11c, which placed the frozen RTL on
the same floorplan. It stopped after detailed placement.

RTL changes
-----------

===============================================  ==================================================
change                                           reason
===============================================  ==================================================
decoder parser forms the next step for both      the workload's coder rate, 0.571 against 0.8;
values of the bin for most syntax elements,      a third of its cycles went to parser cycles
with context read-ahead (run coder_rate)         between syntax elements (now 0.658)
decoder engine keeps only the odd bypass         the rtl check: registers that held a constant or
multiples from 3; encoder init group is the      copied another (168 bits of ``multiple_q``,
context step; cu_qp_delta suffix position in     ``init_group_q``, two constant position bits)
two bits
encoder tree reads node flags through decoded    placed WNS of r10: ``flags_q`` (-93.4 ps),
AND-OR trees; residual keeps the next group      ``scan_q`` (-87.2 ps)
one index ahead
STC Gray count clears on the domain's timed      review case 19: the count cleared at an untimed
reset; the reset state crosses into core_clk     moment on the asynchronous reset state
LOG_B pop in the cycle of the read               bench run log_collision: an entry pushed in that
                                                 cycle was popped unread or dropped unseen
===============================================  ==================================================

Synthesis also changed: ``flow/synth.tcl`` runs ``proc`` and ``memory
-nowiden -nordff`` ahead of synthesis, so that register arrays keep their
names for the rtl check (runs/rtl_check.rst). The netlist has 192,635 cells
(173,311 without buffers and ties) and 33,773.1 um2, against 193,405
(174,241) and 33,857.0 um2 for the frozen RTL.

Placement
---------

=============================  ==========  ==========
SS, func, placement estimate   r11c        r12
=============================  ==========  ==========
WNS (ps)                       -102.7      -282.3
TNS (ns)                       -22.25      -20.55
failing register endpoints     667         499
legalized HPWL (um)            1,341,151   1,357,340
=============================  ==========  ==========

TNS and the number of failing endpoints fall, and the changed paths are
no longer the worst: the encoder tree and residual are not among the first
sixty endpoints, and the decoder's parse paths into ``context_index`` read
-100.0 ps (r11c: -102.7 ps). The worst paths are new ones in units that the
changes did not touch:

* ``u_rq/u_hide/leaf`` to ``stage2_move`` in the sign-hiding unit, -282.3
  ps, with nets of 13 to 37 fF and a BUFx24 on the way, that is wires of
  about 100 um. The requantizer is placed in the open centre and spreads
  into the outer channels and along the north-west edge (``r12_place.png``,
  light green), so its stages lie far apart.
* The decoder context macro's write data (``wd_in``), -127.4 ps, from the
  working context states in the decoder core to the macro in the
  south-west corner.

The placed WNS is therefore 180 ps worse than the frozen RTL's on the same
floorplan, and the freeze gate of -62 ps is missed by more than before. The
cause is placement, not the changed logic, and the RTL changes stay
because they fix functional faults (the STC reset, the rate log) and the
rtl check's points. The next floorplan keeps the requantizer together
(a region of its own under the macro row) and the context save path short,
and both the frozen RTL and this RTL are judged on it.

Not done
--------

The clock stage, routing and sign-off were not run on r12. The design
review of the parser change (doc/design_review.rst, cases 21 to 29) asks
for the parser paths' slack at SS: the decoder's parse paths read -100.0
ps here, the same as with the frozen RTL.
