# argentite-txr

argentite_txr is the requantizing transrater engine of a broadcast HEVC
remultiplexer. It takes the slice segments of up to four interleaved
programs from the packet buffer, decodes their CABAC slice data, requantizes
the residual levels to the coarser QP that its rate control sets against a
budget paced by the 27 MHz system time clock, and re-encodes the slice data.
All other syntax passes through bit for bit. The block is one flat level on
ASAP7 with core_clk at 800 MHz and eight SRAM macros (six fakeram_256x128
for the two CU buffers, two fakeram7_64x256 for the context sets).

![routed layout of run r24, RTL of 3a18746](runs/r24_routing.png)

The block is **not signed off**. The current RTL has a GDS (run r24), on
which sign-off by class fails setup by 45.7 ps at SS and the slew limit
on 61 pins at FF; the other checks of that run are listed below.
The RTL was repaired at commit 3a18746 for four defects that legal input
shows: the encoder released a CU buffer before the requantizer had
finished its CTB, a segment whose address is not 0 took its CTB position
from where its program's last decoded segment ended, CTB row 63 of a
picture 4033 to 4088 samples high misjudged the picture edge, and a level
of -32768 broke the Rice parameter of the levels after it. The top-level
bench holds a case for each (`release_wait`, `segment_address`,
`tall_picture`, `bypass_level`), each of which fails on the RTL before the
repair and passes on the repaired RTL, and every bench run, the mutant
draw and coverage pass on it. The repair makes the encoder wait for the
requantizer at the end of a CTB, and the coder rate is now 0.657.

Run r23 (runs/r23_rtl_repairs.rst) takes the repaired RTL from synthesis.
Synthesis gives 193,170 cells, and sign-off's rtl check passes on its
netlist. Global placement with its stock timing mode no longer converges
on it, so the flow now keeps none of that mode's own repairs, and the
clock stage left setup at -97.2 ps and hold at -0.3 ps on the placement
estimate. Its global route converged with no gcell over capacity (2.15e6 um), and
after the stage's repairs setup reads -40.3 ps and hold -23.7 ps on the
global routes. Detailed routing was left with five violations in one
box of the token FIFO after 52 iterations and had not ended. The ECO and
final stages and sign-off have not been run on this RTL.

Run r24 (runs/r24_token_fifo_channel.rst) rebuilds the same RTL with the
token FIFO spread out beside the west CU channel, where r23's placement
had stacked it to 93% of the area of the box in which detailed routing
stuck: the cells cleared out of a CU channel strip are spread over the
open band beside it, and the decoder region ends 12 um short of the
channel. The box now holds 74%. The clock stage left setup at -58.6 ps
(TNS -1.17 ns) and hold at -3.7 ps on the placement estimate, against
-97.2 ps (TNS -17.32 ns) on r23's placement.
Its global route converged with no gcell over capacity, and after the
stage's repairs setup reads -17.3 ps (TNS -0.13 ns) and hold -3.3 ps on
the global routes (r23: -40.3 ps, -0.23 ns and -23.7 ps). Detailed
routing of r24 converged with no violation after five iterations in 49
minutes (r23's was stopped after 52 iterations, over 4 h, with five
violations in the token FIFO box). Extracted, the routed database read
-48.8 ps of setup at SS and -7.3 ps of hold at FF. The ECO stage sized
240 cells and added 249 hold buffers. Its patch route stopped on a pin of an
untouched flop (DRT-1231) and now runs again in a fresh session with the
nets of that flop taken up as well; it then converged with no violation.
After the patch route, hold is met (+2.8 ps at FF), but setup reads -45.7 ps
(TNS -1.31 ns) on the decoder's operand rows behind the context select's
slew buffers. The stage estimates the nets that it changes from
placement; that those estimates were optimistic is the likely cause, not
examined net by net. A second round of the ECO stage on the routed database has
not been run.

The layout figures of the table marked r22b are of the RTL before the
repairs (2fd5c3f). On it, run r22b passes every check that
sign-off makes, run by class on its GDS: extracted, setup is +9.6 ps at SS
and hold +2.6 ps at FF in both modes, no pin exceeds the slew or
capacitance limit, and routing, drc, lvs, rtl, equiv, gatesim, crossings,
power and ir pass. r22b is r16's floorplan and placement, the clock stage
of 854bd2f, r21b's global routes, a detailed route that converged with no
violation (1 h 53 min) and the ECO stage of 71d87d0. Still open beside
the layout: the coder rate goal (0.657 against 0.8), which only the whole
run judges, and the clock tree's own targets, which the project's trunk
report measures (r22b: insertion 459.9 ps against 350, skew 87.2 ps
against 80, two regional gates outside their arrival window).

The routing, drc and lvs failures of the earlier ECO run r20c had one
cause: OpenROAD's extraction drops the router's 353,200 min-area patches
from the database it runs on, and the ECO stage wrote that database back.
The stage now extracts in a session of its own, which also lets its patch
route keep every wire it did not change.

The RTL was changed after its first freeze (633c64a) for the
reasons listed in the specification (Timing budget) and frozen again at
commit d6ace0a: a faster decoder parser (coder rate 0.571 to 0.658), the
rtl check's constant and copied registers, the encoder paths of run r10,
the STC reset of review case 19 and a rate log entry lost beside a LOG_B
read. For the rtl check, the decoder's copy of the descriptor then lost its
eight unread reserved bits (2fd5c3f), and the four repairs above change
it at 3a18746. The outline is the die at aspect 1.6, 323.1 um by
201.9 um, from run r11.

The whole `signoff run` of r08, in both modes at every corner, gave
SIGNOFF FAIL: 19 checks pass, and rtl, routing, drc, lvs, clocks and
electrical fail, with size, slack and goals open.

## Targets and results

Layout figures of r24 are of the current RTL (3a18746); those of r22b and earlier runs are of the RTL of 2fd5c3f or older.

| target | limit | measured | run, commit |
|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | not run on the current RTL. By class on r24's GDS, slack (setup) and electrical (slew) fail and every other check that was run passes (corners, parasitics, clocks, sdc, constrained, exceptions, size, equiv, rtl, structure, crossings, gatesim, power, ir, placement, macros, grid, routing, drc, lvs); antenna and frozen do not apply; goals are judged only by the whole run. By class on r22b (RTL of 2fd5c3f) every check passed | r24 sign-off by class, ce1ac62; r22b, 71d87d0 |
| bench, all runs on RTL | pass | 17 of 17 items pass (12 runs; the findings run holds 18 cases, among them one for each repair of 3a18746, each of which fails on the RTL before it) | `signoff run --only lock,design,bench,mutants,coverage` on 2f7f623 (RTL of 3a18746); on 3bf9056 (RTL of 2fd5c3f) |
| mutants | 26 of 30 and 14 of 20 | pass with margin: 29 of 30 and 20 of 20 (seed 0); the survivor is the register port's reset_seen_q, which acts only below the minimum core reset; the bench holds each gap-free case to its recorded cycle count (doc/verification.rst) | `signoff run --only mutants` on 2f7f623 (RTL of 3a18746); on 2fd5c3f and 2c8df41 |
| coverage | 90% of lines and branches | 96.5% lines, 95.9% branches; 96.2% and 95.4% on 2fd5c3f | `signoff run --only coverage` on 2f7f623 (RTL of 3a18746); on 2fd5c3f |
| netlist against RTL (`rtl`) | pass | passes on r24's final netlist (7 of 7 items; 58 of 68,678 compare points rest on 20,000 random cycles) and on r23's synthesized netlist (7 of 7 items; 59 of 68,690 compare points rest on 20,000 random cycles); on 2fd5c3f it passed on r22b's and r22a's final netlists and on the synthesized netlist (runs/rtl_check.rst) | r24 sign-off `rtl`, r23 synthesis, 3a18746; r22b, r22a, r15-rtl |
| coder steps per cycle (workload) | at least 0.8 | 0.657 (16,384 steps in 24,941 cycles) on the bench case `workload`: four programs of 64x64 to 192x128 in fixed mode, I, P and B pictures, 34 CTBs in segments of 1 to 6, mixed intra and inter coding units with light residual, input at full rate and out_ready 1 (composition in Specification, Coder rate); 0.658 before the repairs of 3a18746, 0.571 before the parser change | bench workload on 3a18746; on 2fd5c3f and d6ace0a (runs/coder_rate.rst); r08 |
| cells at synthesis | about 175,000 (corrected plan), sign-off at most 525,000 without buffers and ties | 193,170 (174,005 without buffers and ties) on 3a18746; 191,820 (172,591) on 2fd5c3f; 192,635 (173,311) on d6ace0a; 193,405 (174,233) on 633c64a | r23; r15-rtl; r12; r10 |
| macro area | at least 11,539 um2 | 11,539 um2 (LEF outlines) | r05 |
| outline | 54% at synthesis, die aspect 1.597 to 1.603, die area 65,000 to 65,250 um2 | die 323.1 x 201.9 um (65,233.9 um2, aspect 1.600), core 318.978 x 197.640 um; r10 had 1.588 | r11, r12 (floorplan check) |
| placed WNS, SS, func, 5% derates | -62 ps or better (RTL freeze gate) | -738.0 ps (TNS -648.4 ns, 5,023 failing endpoints) on 3a18746, whose timing-driven global placement keeps none of its repairs, and -454.5 ps (TNS -81.0 ns) without the timing mode (runs/r23_rtl_repairs.rst); -16.4 ps (one failing endpoint) on 2fd5c3f with the token FIFO's read side in the encoder region; +4.0 ps (no failing endpoint) without it; +6.1 ps on d6ace0a with the requantizer region at 55%, +32.0 ps at 62%; -282.3 ps (TNS -20.5 ns) without it | r23 (1a6b515, 2f7f623); r18 (b3c3c71), r16 (b9ea422), r15, r14, r12 |
| setup, extracted, SS / TT / FF | 0 | r24: -45.7 / +207.3 / +294.8 ps in func (77 endpoints miss at SS, -1.312 ns in all; worst u_dec/u_load/op_row[24]), shift met; r22b: +9.6 / +259.3 / +394.6 ps in func, shift met; r22a: +10.2 ps at SS; r20c: -267.8 ps at SS; r08: -3.105 / -2.374 / -1.970 ns | r24 sign-off `slack`; r22b; r22a; r20c; r08 |
| hold, extracted, SS / TT / FF | 0 | r24: +9.6 / +7.8 / +2.8 ps in both modes; r22b: +5.8 / +7.1 / +2.6 ps in both modes; r20c: -7.3 ps at FF; r08: -0.265 / -0.271 / -0.281 ns | r24, r22b sign-off `slack`; r20c; r08 |
| slew, capacitance, port buffers | Liberty limits, a buffer at every port | r24: 61 pins over the 320 ps slew limit at FF and 8 at TT in both modes (worst u_enc/_20200_/A1, 346.5 ps at FF), 9 of 13 items pass; r22b: no pin over the slew or capacitance limit at any corner (worst slew 318.5 ps against 320), every port buffered; r22a: 1 pin at 328.6 ps; r20c: 295 pins; r08: 18,401 pins | r24, r22b sign-off `electrical`; r22a; r20c; r08 |
| routing, DRC, LVS | clean | r24: the route converged with no violation (49 min) and the ECO stage's patch route in its second round (14 min); sign-off's routing, drc and lvs pass on its GDS; r22b and r22a: the route converged with no violation (1 h 53 min) and each ECO stage's patch route in 9 iterations (20 and 27 min); sign-off's routing (no open, short or rule violation), drc (no marker in a judged rule on the 139 windows it draws) and lvs pass on both GDS; r20c failed all three on the patches that extraction had dropped | r24, r22b, r22a sign-off `routing`, `drc`, `lvs` |
| insertion delay, skew (SS, extracted) | 350 ps, 80 ps | r24: 415.5 (io) to 453.6 ps (rqb), skew 84.2 ps (regions 19.1 to 84.2 ps, rqb over); r22b: 403.1 to 459.9 ps, skew 87.2 ps (regions 22.5 to 66.1 ps); r20c: 471.9 ps, 97.5 ps; r08: 633.9 ps, 381.4 ps | trunk report on r24's and r22b's sign-off parasitics; r20c; r08 |
| trunk arrival at the gate outputs (SS) | 130 to 180 ps | r24: io 133.7 to 158.2, dec 137.3 to 162.0, rqb 122.7 to 145.3 (early), enc 146.8 to 172.8 ps; r22b: io 138.2 to 163.1, dec 137.0 to 161.8, rqb 126.6 to 149.8, enc 168.5 to 197.5 ps (extracted); r08: 98.3 to 157.1 ps | trunk report on r24, r22b; r08 |
| clock slew at TT | 60 ps | r24: sign-off's clocks check passes (58.5 ps); the trunk report finds 170 core_clk pins over 60 ps at TT (worst 229.0 ps at the input of clkbuf_leaf_81_rqb_clk_regs) and none of stc_clk or reg_clk; r22b: sign-off's clocks check passes (52.2 ps); the trunk report, which takes every pin of the tree, finds 186 core_clk and 10 stc_clk pins over 60 ps at TT (worst 113.9 ps at the input of clkbuf_leaf_44_rqb_clk_regs, 91.7 ps at clkbuf_0_stc_clk); r19: 97.1 ps on 18 clock pins; r08: 102.4 ps | r24, r22b sign-off `clocks`, trunk report; r19; r08 |
| every register clocked (`constrained`) | pass | r24, r22b: pass; r19: 148 registers without a clock | r24, r22b sign-off `constrained`; r19 |
| gate enable slack | positive at SS and FF | r24: setup 526.7 to 682.9 ps, hold 401.4 to 542.4 ps at SS; r22b: setup 288.1 to 657.2 ps at SS; r22a: 656.7 to 868.0 ps at FF, hold at least 263.0 ps | r24, r22b, r22a trunk reports |
| gated core_clk flops | at least 80% | 98.2% (21,797 of 22,202); r22b 98.2% (21,814 of 22,219) | r24 trunk report; r22b share script |
| SLVT share | at most 32% | 18.6% by count, 15.6% by area; r22b 16.5%, 14.4% | r24, r22b share script |
| scan shift through 16 chains, four-state reset | pass | r24, r22b and r22a: scan shift passes on all 16 chains (r24: 433 s); reset passes on the synthesized netlist of 2fd5c3f. r19: scan shift failed on its unclocked registers | r24, r22b, r22a `make scan-shift`; `scripts/reset_x.py` |
| static IR drop | at most 3% per rail | r24: VDD 0.87%, VSS 0.95% on the workload, power 76.3 mW; r22a: VDD 0.87%, VSS 0.95% on the workload, power 75.4 mW (SRAM power from the specification, an estimate); r08: VDD 1.89%, VSS 1.43% | r24 sign-off `ir` and `power`; r22a (r22b passes both); r08 |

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
