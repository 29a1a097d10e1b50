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
query, and the floorplan check now judges the die's aspect within 0.18%.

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
r11c: strips made after global     see below
placement, stream regions at 60%
=================================  ==============================================

In r11a the two fenced channels held about 260 cells each (25 um2) in
about 1,500 um2 each, so the open centre lost that area and rose by eight
points. The cells wired to an outer macro's signal pins and to no other
macro (the gated clock net joins every CU macro, so only nets of 64 pins
or fewer count) are now moved into a strip along the pin edge after
global placement, sized at half density with a 4 um minimum, and the rest
of each channel is open. ``r11a_place.png`` shows the first placement.
