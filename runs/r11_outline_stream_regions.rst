Run r11: outline at aspect 1.6, stream regions, channel strips
==============================================================

Variant ``base``, eight threads on cores 8 to 14, on the frozen RTL of
633c64a, judged at placement against r10 (-93.4 ps). Detailed routing of
r10 occupied cores 0 to 7 meanwhile. The synthesized netlist is that of
r10: a new synthesis from this flow differed from it only in the source
paths of its attributes, so placement restarted from it.

Outline
-------

The locked goal ``outline_aspect`` takes the die, not the core, and r10's
die was 1.588. The die is now 323.1 um by 201.9 um (65,233.9 um2, aspect
1.600) at the same area, with r10's core margins, so the core is 318.978
um by 197.640 um. Macros, pins and regions follow from the outline by
query, and the floorplan check now judges the die's aspect within 0.18%;
on r10's placement it fails with ``FAIL  die aspect 1.588 (plan 1.6, long
edge south)``.

Stream regions and channels
---------------------------

Run r10 placed the unpacker at the east end of the south band, away from
the input pins, and filled the open channel west of the CU macro row with
rate control, so the clock buffer of ``u_ram[0]`` hung on a leaf 45 um
away. The south band now holds three regions: the unpacker over the input
pins, the packer at the east end of the output pins, and rate control
between them, east of a 6 um gap that the clock trunk takes north from
core_clk. The packer and rate control regions are sized from their cell
area.

Three placements were made:

=================================  ==============================================
placement                          result
=================================  ==============================================
r11a: stream regions at 55%,       open centre at 64.7% (r10: 56.4%), HPWL
whole 18 um outer channels fenced  1.397 m (1.178 m), WNS -232.3 ps at
for the outer macros' own cells    ``u_rq/todo`` and -188.7 ps in the decoder's
                                   ``op_ready`` and ``context_index``
r11b: 4 um strips beside the       stopped in global placement (GPL-0301): the
outer pin edges, fenced            strip beside the macro read as 100% fixed
r11c: strips made after global     open centre at 55.3%; stream regions at
placement, stream regions at 60%   67.0% (unpacker), 87.3% (packer) and
                                   74.5% (rate control) in global placement;
                                   WNS -102.7 ps
=================================  ==============================================

In r11a the two fenced channels held about 260 cells each (25 um2) in
about 1,500 um2 each, so the open centre lost that area and rose by eight
points. The cells wired to an outer macro's signal pins and to no other
macro (the gated clock net joins every CU macro, so only nets of 64 pins
or fewer count) are now moved into a strip along the pin edge after
global placement, sized at half density with a 4 um minimum, and the rest
of each channel is open. ``r11a_place.png`` shows the first placement.

Placement
---------

=============================  ==========  ==========  ==========
SS, func, placement estimate   r10         r11a        r11c
=============================  ==========  ==========  ==========
WNS (ps)                       -93.4       -232.3      -102.7
TNS (ns)                       -1.08       n/a         -22.25
failing register endpoints     39          n/a         667
legalized HPWL (um)            1,177,956   1,396,732   1,341,151
=============================  ==========  ==========  ==========

The figures come from OpenSTA on the placed database with the SS libraries,
placement parasitics and the func constraints (ideal clocks). r11c's worst
paths are the decoder's parse state into ``context_index``, ``op_ready``,
``op_q`` and ``save_q``, 22 stages with weakly driven nets (an AND3x1
driving 25 fF for 160 ps), and the encoder and requantizer paths of r10
are no longer among the worst. ``scripts/check_floorplan.py`` passes.
Global placement took 44 minutes on seven shared cores (r10: 21 minutes on
eight free ones).

The picture ``r11_place.png`` shows the unpacker (purple), rate control
(brown) and packer (pink) in order along the south band. The outer
channels now hold the CU macros' interface cells along the pin edges, and
the requantizer (light green) spreads into the rest of the channels and
along the north-west edge.

Wirelength rose by 14% against r10 and the failing endpoints from 39 to
667. The stream regions are denser than they were sized (the packer's
87% against the 60% it was sized for), and rate control, fenced in the
band, reaches the encoder, the requantizer and the register block from
the south edge. Placed WNS stays about 9 ps worse than r10's, which the
clock stage's repair met in r10; the next floorplan sizes the stream
regions from the placer's own area figures and gives rate control a place
nearer the encoder and the requantizer.

Two placements were stopped by the machine: the detailed router of r10 and
r11's global placement beside it ran the machine out of memory, and the
kernel ended r11's placer (its out-of-memory score had been raised so that
the router would be kept). The detailed placement of r11c was run again
alone after its first attempt stopped on a variable that the stage does
not export (``MACRO_ROWS_HALO_X``); the keep-out is now read from the
macro's halo.
