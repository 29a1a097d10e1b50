# argentite-txr

argentite_txr is the requantizing transrater engine of a broadcast HEVC
remultiplexer. It takes the slice segments of up to four interleaved
programs from the packet buffer, decodes their CABAC slice data, requantizes
the residual levels to the coarser QP that its rate control sets against a
budget paced by the 27 MHz system time clock, and re-encodes the slice data.
All other syntax passes through bit for bit. The block is one flat level on
ASAP7 with core_clk at 800 MHz and eight SRAM macros (six fakeram_256x128
for the two CU buffers, two fakeram7_64x256 for the context sets).

![routed layout of run r19, detailed routing with no violation](runs/r19_routing.png)

The block is **not signed off**. The picture is run r19, the first routed
layout of the current RTL (2fd5c3f): r16's floorplan and placement, r17b's
clock stage and repaired global routes, a detailed route that converged
with no violation in 17 iterations, and the final stage, without the ECO
stage (runs/r19_route_eco.rst). Sign-off's checks by class on its GDS:
placement, macros, grid, routing, lvs, drc, corners, parasitics, sdc,
exceptions and size pass (drc on the 139 windows it draws, with no marker
in a judged rule), and slack, clocks, electrical, constrained, structure,
crossings, equiv, rtl and gatesim fail, most of them on one defect. Setup
misses by 88.9 ps at SS on 183 endpoints and hold by 22.8 ps at FF on 212,
390 pins exceed the slew limit at SS, the STC clock's two leaves have 97.1
ps of clock slew at TT, and 148 registers have no clock, because the clock
stage left the heads of two far branches without an input. The ECO stage,
which repairs these on the routed database, had not run before; its patch
route is now separated from its repairs and clears the guides of routed
nets. Its run on r19 (r19c) repaired setup to +0.1 ps and all but two
hold endpoints on its own figures, but the patch route stood at 5.7
million violations partway through its first iteration and was stopped.
The patch route now takes up every signal wire and routes again on the
guides.

Run r20 ran that ECO stage on r19's routed database (runs/r20_eco_routed.rst).
The patch route converged with no violation in 20 iterations (1 h 51 min),
and the stage rejoined the far heads, buffered the bare ports, moved the
STC clock's leaf drivers to their registers and mended hold (-7.3 ps left
at FF), but setup on the extraction of its routes read -267.8 ps at SS,
against +10.7 ps on its repairs' estimates: the CU buffer's long read
wires that it buffered route far slower than estimated. So the slew of
those wires is now repaired before detailed routing, with margins for the
extraction, in the global-route stage. Sign-off by class on r20c's GDS
confirms those figures (setup -267.8 ps at SS, hold -7.3 ps at FF, 295
slew pins) and shows the rest of the ECO stage at work: with the far heads
joined, structure, equiv, rtl, crossings, gatesim, power (75.4 mW) and ir
(VDD 0.87%, VSS 0.95%) pass on the final netlist, clocks (the STC
clock's leaves now beside their registers) and constrained pass, and every
port is buffered. Routing, drc and lvs fail on the patch route's GDS
(corner-spacing violations on M2 to M7, V1 enclosure markers, 40 M2 shapes
missing from the GDS), where r19's route passed all three; their cause
was not examined. Run r21 rebuilt the clock stage,
which now joins the far heads itself, and its global route
(runs/r21_clock_global_route.rst); its detailed route is next.

The RTL was changed after its first freeze (633c64a) for the
reasons listed in the specification (Timing budget) and frozen again at
commit d6ace0a: a faster decoder parser (coder rate 0.571 to 0.658), the
rtl check's constant and copied registers, the encoder paths of run r10,
the STC reset of review case 19 and a rate log entry lost beside a LOG_B
read. For the rtl check, the decoder's copy of the descriptor then lost its
eight unread reserved bits, and the RTL is frozen at 2fd5c3f, the commit
that lands that change. The outline is the die at aspect 1.6, 323.1 um by
201.9 um, from run r11.

Run r17 (RTL 2fd5c3f on r16's placement, +4.0 ps placed WNS) took the
clock stage's defects off the global routes (runs/r17_leaf_split_sram_hookup.rst).
Far sinks on both sides of a region get a branch each, every leaf net is
split where its sinks part by more than 15 um, and each SRAM clock buffer
hangs on a net whose driver stands within 30 um. Global routing converges
with no overflow once the chained pad stubs of the trunk lose the
double-spacing rule, and hold repair on the global routes is bounded by the
buffers it may add. After its repairs the global-route stage of r17b reads
+0.1 ps setup and -18.6 ps hold.

Run r18 placed the token FIFO's read side in the encoder region. Its
global routing did not converge (530 gcells over capacity after 15
iterations, in the CU buffer beside the encoder region) and was stopped,
and the read side is placed freely again (runs/r18_token_fifo_region.rst).

The whole `signoff run` of r08, in both modes at every corner, gave
SIGNOFF FAIL: 19 checks pass, and rtl, routing, drc, lvs, clocks and
electrical fail, with size, slack and goals open.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | not run on the current RTL. By class on r20c (r19 through the ECO stage): placement, macros, grid, sdc, exceptions, size, structure, equiv, rtl, crossings, gatesim, power (75.4 mW) and ir pass (each fails only on its stale pending row, now removed), parasitics and corners pass; clocks and constrained pass; slack and electrical are open, and routing (corner spacing on M2 to M7), drc (V1 enclosure and corner spacing) and lvs (40 M2 shapes of the database missing from the GDS) fail. r19: routing, drc and lvs passed. r08 (older RTL): SIGNOFF FAIL, 19 passed (3 h 28 min) | r20c (`--only` groups), 5a7070b; r19, 0276a84; r08, fa03df8 |
| bench, all runs on RTL | pass | 17 of 17 items pass (12 runs, the findings run now with every reserved input bit set) | `signoff run --only bench,mutants,coverage` on 3bf9056 (RTL of 2fd5c3f), and on 2fd5c3f and d6ace0a |
| mutants | 26 of 30 and 14 of 20 | pass with margin: 29 of 30 and 20 of 20 (seed 0); the survivor is the register port's reset_seen_q, which acts only below the minimum core reset; the bench holds each gap-free case to its recorded cycle count (doc/verification.rst) | `signoff run --only mutants` on 2fd5c3f, and on 2c8df41 (RTL of d6ace0a) |
| coverage | 90% of lines and branches | 96.2% lines, 95.4% branches | `signoff run --only coverage` on 2fd5c3f and d6ace0a |
| netlist against RTL (`rtl`) | pass | passes on r20c's final netlist (7 of 8 items, the eighth asking for the stale pending row's removal; 58 of 68,729 points by 20,000 random cycles) and on the synthesized netlist (runs/rtl_check.rst); r19's final netlist failed on its 148 unclocked registers | r20c; r15-rtl, 2fd5c3f |
| coder steps per cycle (workload) | at least 0.8 | 0.658 (16,384 / 24,895); 0.571 before the parser change | bench workload on 2fd5c3f and d6ace0a (runs/coder_rate.rst); r08 |
| cells at synthesis | about 175,000 (corrected plan), sign-off at most 525,000 without buffers and ties | 191,820 (172,591 without buffers and ties) on 2fd5c3f; 192,635 (173,311) on d6ace0a; 193,405 (174,233) on 633c64a | r15-rtl; r12; r10 |
| macro area | at least 11,539 um2 | 11,539 um2 (LEF outlines) | r05 |
| outline | 54% at synthesis, die aspect 1.597 to 1.603, die area 65,000 to 65,250 um2 | die 323.1 x 201.9 um (65,233.9 um2, aspect 1.600), core 318.978 x 197.640 um; r10 had 1.588 | r11, r12 (floorplan check) |
| placed WNS, SS, func, 5% derates | -62 ps or better (RTL freeze gate) | -16.4 ps (one failing endpoint) on 2fd5c3f with the token FIFO's read side in the encoder region; +4.0 ps (no failing endpoint) without it; +6.1 ps on d6ace0a with the requantizer region at 55%, +32.0 ps at 62%; -282.3 ps (TNS -20.5 ns) without it | r18 (b3c3c71), r16 (b9ea422), r15, r14, r12 |
| setup, extracted, SS / TT / FF | 0 | r20c: -267.8 ps at SS in func (209 endpoints, TNS -20.3 ns), met at TT and FF and in shift; r19: -88.9 ps at SS (183 endpoints). r08: -3.105 / -2.374 / -1.970 ns | r20c and r19 sign-off `slack`; r08 |
| hold, extracted, SS / TT / FF | 0 | r20c: met at SS and TT, -7.3 ps at FF (4 endpoints, CU buffer SRAM write data); r19: -2.1 / -9.5 / -22.8 ps. r08: -0.265 / -0.271 / -0.281 ns | r20c and r19 sign-off `slack`; r08 |
| slew, capacitance, port buffers | Liberty limits, a buffer at every port | r20c: 295 pins over the slew limit at SS (worst 683.1 ps against 320), no capacitance miss, every port buffered; r19: 390 pins (worst 425.1 ps), 22 bare ports. r08: 18,401 pins over the slew limit | r20c and r19 sign-off `electrical`; r08 |
| routing, DRC, LVS | clean | r20c: the ECO stage's patch route converged with no router violation in 20 iterations, but drc fails (2 of 10 items: 39,471 V1 enclosure markers and 5,524 corner-spacing markers on M2 and M3, cause not examined) and lvs fails (40 M2 shapes missing from the GDS). r19: detailed route with no violation after 17 iterations (1 h 40 min), and sign-off's routing (5 of 5), lvs (7 of 7) and drc pass on its GDS (drc on 139 of 693 windows, no marker in a judged rule; 3 of 4 items, the fourth asking for the stale drc pending row's removal). r15 (older RTL): drc failed 2 width rules on double-width clock wires. r08: 81,204 router markers, 5,028 DRC markers | r20c, 5a7070b; r19 (`signoff run --only placement,macros,grid,routing,antenna,drc,lvs`), 0276a84; r15; r08 |
| insertion delay, skew (SS, extracted) | 350 ps, 80 ps | r20c: 401.2 to 471.9 ps, skew 97.5 ps (regions 26.8 to 74.0 ps); r19: 402.0 to 469.9 ps, 95.6 ps; r08: 633.9 ps, 381.4 ps | trunk report on r20c's and r19's sign-off parasitics; r08 |
| trunk arrival at the gate outputs (SS) | 130 to 180 ps | r20c: io 137.8 to 162.7, dec 137.3 to 162.0, rqb 126.1 to 149.2, enc 168.9 to 198.2 ps (extracted); r08: 98.3 to 157.1 ps | trunk report on r20c; r08 |
| clock slew at TT | 60 ps | r20c: sign-off's clocks check passes (the STC clock's leaf drivers moved to their registers by the ECO stage); r19: 97.1 ps on 18 of 22,170 clock pins; r08: 102.4 ps on 5 sink pins | r20c and r19 sign-off `clocks`; r08 |
| every register clocked (`constrained`) | pass | r20c: passes (far heads joined); r19: 148 registers without a clock | r20c and r19 sign-off `constrained` |
| gate enable slack | positive at SS and FF | setup 532.8 to 695.8 ps (SS), 795.0 to 911.8 ps (FF), hold at least 229.0 ps | r08 trunk report |
| gated core_clk flops | at least 80% | 98.2% (21,412 of 21,815) | r08 share script |
| SLVT share | at most 32% | 18.2% by count, 16.1% by area | r08 share script |
| scan shift through 16 chains, four-state reset | pass | r19: scan shift fails (the 148 unclocked registers break chains 0 and 6 first); reset passes on the synthesized netlist of 2fd5c3f. r08: both pass | r19 `make scan-shift`; r08, `scripts/reset_x.py` |
| static IR drop | at most 3% per rail | VDD 0.87%, VSS 0.95% on the workload (power 75.4 mW; SRAM power from the specification, an estimate); r08: VDD 1.89%, VSS 1.43% | r20c sign-off `ir` and `power`; r08 |

Each run has a record in [runs/](runs/index.rst). Open items stand in
`signoff/pending` with their figures.

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a `SIGNOFF PASS` from `signoff run signoff/argentite_txr.toml` signs
the block off. It also needs OpenROAD-flow-scripts with OpenROAD and Yosys
(read_slang front end), Verilator 5, Python 3.11 and, for the layout
picture, the KLayout Python module.

## Test command

    make ci

`.ci/run` calls it from a clean checkout. It runs two halves side by side.
On cores 8 to 14: the model's self-test, `signoff run --only
lock,design,bench,mutants,coverage`, the decoder token bench, the six
self-checking unit benches, the STC tick bench and each one's bad case,
and `make measure-cases` (the trunk report, the share script and the scan
shift simulation fed their bad inputs, each of which must fail). On cores
0 to 7: the flow through detailed placement in its CI variant, the
floorplan and scan check (`scripts/check_floorplan.py`), `signoff run
--early` on the placed database, which fails on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply, and the encoder tree pairing's bad case on the synthesized netlist.
The CI variant places without the timing- and routability-driven passes of
global placement, which took 20 of its 21 minutes in run r10. The CI run of
commit f13d660, with everything in one sequence, took 66 minutes. A
rehearsal of the split run on a clean clone of commit 6d5bca7 took 13.8
minutes for the checks (12.2 of them in the mutants) and 38.4 minutes for
the flow half: synthesis 16.5 minutes (ABC maps the hierarchical modules
one after another), floorplan and scan swap 5 minutes, global placement
3.9 minutes, repair and detailed placement 6.8 minutes, the floorplan
check and the early sign-off run 5 minutes. Synthesis now sets the time. The four-state reset's bad case (`make
reset-x-cases`) and the four unit benches that first run the reference
model on every case (`make unit`, `make unit-cases-model`) run outside CI.

`make signoff` builds the GDS through the ECO stage, runs the whole
`signoff run`, the project's own measurements (`make measure`: scan shift
through all 16 chains, the four-state reset simulation, the trunk report at
both corners in both modes and clock-tree slew at TT, the gated-flop, SLVT
and outline shares, and the encoder tree pairing) and then `make handoff`,
which writes the GDS, a LEF abstract, Liberty models at SS and FF, the
netlists, SPEF and SDC into `build/handoff/` and loads them around a small
wrapper as an integrator would (doc/integration.rst). In run r08 the route
took 2 h 47 min and the final stage 14 minutes, and the whole sign-off run
3 h 28 min on seven cores, 3 h 21 min of it in the routing check. The flow
runs eight threads on cores 0 to 7 (`FLOW_CPUS`, `FLOW_THREADS`), which
leaves the other seven for a sign-off run beside it. `make pictures`
reduces the final stage's routing and congestion images for a run record
(ImageMagick), and `scripts/worst_paths.py` lists the worst setup and hold
path of each mode and corner from the sign-off reports.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `argentite_txr` |
| `tb/` | top bench `argentite_txr_tb`, unit benches, macro models |
| `model/` | bit-exact Python reference model and case generator |
| `tests/cases/` | generated cases (`python3 model/gen_cases.py`) |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | ORFS configuration and the floorplan, pin, grid, region and scan scripts |
| `scripts/` | project checks and the layout picture |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, integration notes, review table, verification plan |
| `runs/` | run table and run records |

Other targets: `make test-model`, `make cases`, `make bench`, `make synth`,
`make floorplan`, `make place`, `make check-floorplan`, `make early`.
