Runs
====

=========  ==============  ====================  ======  ======  =======  ========  ======  ========================
run        commit          stage reached         WNS ps  TNS ns  hold ps  overflow  DRC     area um2
=========  ==============  ====================  ======  ======  =======  ========  ======  ========================
r01        before 3104aff  synthesis             n/a     n/a     n/a      n/a       n/a     33,894 (194,109 cells)
r02 probe  before 3104aff  global place, repair  -1852   -1703   n/a      n/a       n/a     34,083 at floorplan
r03        88bb9ed         bench and mutants     n/a     n/a     n/a      n/a       n/a     n/a
r04        d3892c6         detailed placement    -2040   -5781   -10.3    0.193     n/a     32,973 (185,911 cells)
r05        6c0745e         global route [2]_     -992    -1630   -64.3    92 [2]_   n/a     33,609 (191,873 cells)
r06        e71677b         detailed route [3]_   -3111   n/a     -243.4   451       [3]_    as r05
r07        dae7c2a         clock tree            -972    -1077   -67.4    n/a       n/a     33,726 (192,330 cells)
r08        fa03df8 [4]_    GDS, whole sign-off   -3105   -4875   -281.3   3,947     [5]_    as r07
r09        633c64a         detailed place [6]_   -1705   -946    n/a      n/a       n/a     33,857 (194,085 cells)
r10        ec08a68         global route [7]_     -88     -9      -73.4    0         n/a     33,793 (193,405 cells)
r11        d6ace0a [8]_    detailed placement    -103    -22     n/a      n/a       n/a     as r10
r12        d6ace0a [9]_    detailed placement    -282    -21     n/a      n/a       n/a     33,773 (192,635 cells)
r13        2f08c17 [10]_   global route [10]_    -2      -0.003  -1.0     8         n/a     as r12
r14        424c39a [11]_   global route [11]_    +0.4    0       -137.2   0         n/a     as r12
r15        99b74b7 [12]_   global route [12]_    -453    n/a     -55.7    0         [12]_   as r12
r15-rtl    2fd5c3f         synthesis, rtl check  n/a     n/a     n/a      n/a       n/a     33,673 (191,820 cells)
r16        b9ea422 [13]_   detailed placement    +4.0    0       n/a      n/a       n/a     as r15-rtl
r17        f3f91fa [14]_   global route [14]_    +0.1    0       -18.6    0         n/a     as r15-rtl
r18        b3c3c71 [15]_   global route [15]_    +6.3    0       -10.9    530       n/a     as r15-rtl
r19        0276a84 [16]_   GDS, sign-off [16]_   -88.9   -3.602  -22.8    0         pass    as r15-rtl
r20c       5a7070b [18]_   GDS, sign-off [18]_   -267.8  -20.27  -7.3     0         fail    as r15-rtl
r21a       4c36a52 [17]_   global route [17]_    +0.6    0       -1.4     0         n/a     as r15-rtl
r21b       3a1c6cd [17]_   global route [17]_    +20.1   0       -2.3     0         n/a     as r15-rtl
r22a       05ec20f [19]_   GDS, sign-off [19]_   +10.2   0       +2.6     0         pass    as r15-rtl
r22b       71d87d0 [19]_   GDS, sign-off [19]_   +9.6    0       +2.6     0         pass    as r15-rtl
r23        f985ed3 [20]_   global route [20]_    -40.3   -0.228  -23.7    0         n/a     33,736 (193,170 cells)
r24        ce1ac62 [21]_   GDS, sign-off [21]_   -45.7   -1.312  +2.8     0         pass    as r23
=========  ==============  ====================  ======  ======  =======  ========  ======  ========================

Timing is at SS in func mode with 5% derates and the clock uncertainty,
before any clock tree (ideal clocks) up to r04 and with the built tree
from r05; hold is at FF. The r05 row is the clock stage's own report, with
parasitics estimated from placement, as is the r07 row, and the r06 row the global route
stage's, with parasitics estimated from the global routes. The r08 row
is the whole sign-off run's, with extracted parasitics. Area is the
synthesized area of cells and macros by Liberty.

Records: ``r01_first_synthesis.rst``, ``r02_first_placement.rst``,
``r03_bench_and_mutants.rst``, ``r04_placement.rst``,
``r05_place_and_clock_tree.rst``, ``r06_routing.rst``,
``r07_rtl_paths_placement.rst``, ``r08_route_signoff.rst``,
``r09_rtl_paths_placement.rst``, ``r10_floorplan_regions.rst``,
``r11_outline_stream_regions.rst``, ``r12_rtl_changes_placement.rst``,
``r13_clock_global_route.rst``, ``r14_requantizer_region.rst``,
``r15_grid_clock_branches.rst``, ``r17_leaf_split_sram_hookup.rst``,
``r18_token_fifo_region.rst``, ``r19_route_eco.rst``,
``r20_eco_routed.rst``, ``r21_clock_global_route.rst``,
``r22_route_eco.rst``, ``r23_rtl_repairs.rst``,
``r24_token_fifo_channel.rst``.
Records that are not layout runs: ``coder_rate.rst`` (the workload's cycles
by cause), ``rtl_check.rst`` (the sign-off rtl check on synthesized
netlists) and ``clock_stage.rst`` (clock stage trials on the r10
placement).
``signoff.csv`` holds the 16 figures that ``signoff run --record`` wrote
in the whole sign-off run of r08 (commit fa03df8).

.. [2] Global routing of r05 was still running, with an overflow of 92
   after 30 iterations; timing is the clock stage's.

.. [3] Detailed routing of r06 was stopped in its second iteration, with
   139,412 violations after the first; no routed database was written.

.. [4] Flow of commit fa03df8 on the r07 clock stage database (RTL of
   dae7c2a).

.. [5] 88,618 router violations after iteration 2; sign-off's drc fails
   17 of 20 rules on the windows it drew, and lvs finds 2,094 shorts.

.. [6] Three threads on cores 12 to 14; placement estimate before the
   clock stage.

.. [7] RTL of 633c64a, frozen. Global-route estimate after the repairs of
   that stage; before them -332.1 ps setup and -94.8 ps hold, and placed
   WNS -93.4 ps. Detailed routing was stopped twice, the second time in
   its fourth iteration with 9,307 violations after the third.

.. [8] RTL of 633c64a with the outline at aspect 1.6 and the stream
   regions; seven shared cores. Placement estimate, ideal clocks.

.. [9] RTL changes after the freeze (coder rate, rtl check, encoder paths,
   STC reset, rate log) on r11's floorplan; the worst paths are in the
   unchanged sign-hiding unit, whose cells are placed far apart.

.. [10] Clock stage and global route on r12's placed database. Timing is
   the clock stage's (placement estimate). Global routing stopped after 30
   congestion iterations with 8 gcells over capacity, because congestion
   was not accepted; no global-route database was written.

.. [11] Floorplan of 872407d (requantizer region) for placement and the
   clock stage, flow of 424c39a for global routing (variant r14b). Setup
   is after the repair on the global routes, hold before it: hold repair
   was stopped unconverged, and no repaired global-route database exists.
   Placed WNS +32.0 ps. A detailed route of the unrepaired global
   routes, run to find where its violations lie, had 80,770 after
   iteration 0.

.. [12] RTL of d6ace0a. Floorplan of 87e6cff and ac62686 (via stacks on the
   M3 tracks, requantizer region at 55%), placed WNS +6.1 ps; clock stage
   of 99b74b7 (variant r15b, far sinks on their own branches). Timing is
   on the global routes before their repair; setup repair reached +0.3 ps
   and hold repair stalled at -39.7 ps, so no repaired global-route
   database exists. A diagnostic detailed route of the unrepaired global
   routes had 85,256 violations after iteration 0 and 15,046 after
   iteration 1.

.. [13] RTL of 2fd5c3f (the rtl check passes on its synthesis r15-rtl),
   floorplan of r15; three threads on cores 12 to 14. Placement estimate,
   ideal clocks.

.. [14] RTL of 2fd5c3f on r16's placement; clock stage and global route of
   901902c (variant r17b: far-sink groups, compact leaves, SRAM clock
   buffers by driver distance) with the hold bound of f3f91fa. Timing is
   the global-route stage's after its repairs; before them -460.7 ps setup
   and -36.7 ps hold. Not detail-routed.

.. [15] Floorplan of b3c3c71 (token FIFO read side in the encoder region),
   eight threads on cores 8 to 14; placed WNS -16.4 ps on one endpoint.
   Timing is the clock stage's (placement estimate). Global routing was
   stopped at its 18th congestion iteration, with 530 gcells over capacity
   at the 15th.

.. [16] r17b's global routes (flow of aec547c, equal to that of 91f1a25
   up to the global route) detail-routed with twelve threads on cores 3 to
   14, final stage without the ECO stage (``FLOW_ECO=0``). Timing is
   sign-off's, extracted (setup at SS, hold at FF), and DRC is sign-off's
   drc check on its GDS.

.. [17] RTL of 2fd5c3f on r16's placement; clock stage of 854bd2f (far
   branch heads rejoined), global route as r17b (r21a) and with the
   repair margins of 3a1c6cd (r21b), eight threads on cores 12 to 14.
   Timing is the global-route stage's after its repairs. r21b is
   detail-routed in run r22.

.. [18] r19's routed database (stage stamps refreshed by hand, since the
   clock stage has changed since) through the ECO stage of 5a7070b, twelve
   threads on cores 0 to 11. Timing is sign-off's, extracted (setup at
   SS, hold at FF), equal to the ECO stage's own; DRC is sign-off's drc
   check on its GDS. r20a and r20b are in the same record.

.. [19] r21b's global routes detail-routed (route stage, twelve threads
   on cores 0 to 11), then the ECO stage of 05ec20f, which extracts in a
   session of its own and reroutes only the nets it changed, and the final
   stage. Timing is sign-off's, extracted (setup at SS, hold at FF), equal
   to the ECO stage's own; DRC is sign-off's drc check on its GDS. Signed
   off by class: every check passes but electrical (one slew pin). r22b
   is the ECO stage of 71d87d0 (slew drivers swapped to a faster
   threshold voltage) on the same routed database, and every check
   passes by class.

.. [20] RTL of 3a18746 (the four repairs), from synthesis on a new build
   folder, eight threads on cores 0 to 7 for synthesis, floorplan, the
   clock stage and the global-route stage. Placement p1 (timing-driven
   global placement that keeps none of its repairs), taken by the flow
   from commit 1a6b515; the flow's own placement stage at eight threads
   gives the same database byte for byte. Timing is the global-route
   stage's after its repairs (the clock stage's, on the placement
   estimate: -97.2 ps, TNS -17.32 ns, hold -0.3 ps). Placement p2
   without the timing mode reached global routing and was stopped there
   with about 10,100 gcells over capacity.

.. [21] RTL of 3a18746, as r23, from synthesis on a new build folder
   (synthesis and r23's placement and clock stage rebuilt to r23's
   figures). Cells cleared from a CU channel strip are spread over the
   open band beside it, and the decoder region ends 12 um short of the
   west channel. Eight threads: placement on cores 8 to 14, the clock and
   global-route stages on cores 0 to 7. Timing is the global-route
   stage's after its repairs (the clock stage's, on the placement
   estimate: -58.6 ps, TNS -1.17 ns, hold -3.7 ps; the global-route
   stage's after its repairs: -17.3 ps, TNS -0.130 ns, hold -3.3 ps).
   Detailed route and ECO stage on fifteen threads, cores 0 to 14; the
   ECO stage's patch route in rounds (ce1ac62). Timing is sign-off's,
   extracted (setup at SS, hold at FF); DRC is sign-off's drc check on
   the GDS. Signed off by class: slack (setup) and electrical (61 slew
   pins) fail, every other check that was run passes.
