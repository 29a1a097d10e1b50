# argentite-txr

argentite_txr is the requantizing transrater engine of a broadcast HEVC
remultiplexer. It takes the slice segments of up to four interleaved
programs from the packet buffer, decodes their CABAC slice data, requantizes
the residual levels to the coarser QP that its rate control sets against a
budget paced by the 27 MHz system time clock, and re-encodes the slice data.
All other syntax passes through bit for bit. The block is one flat level on
ASAP7 with core_clk at 800 MHz and eight SRAM macros (six fakeram_256x128
for the two CU buffers, two fakeram7_64x256 for the context sets).

![routed layout with the router's violation markers, run r08](runs/r08_routing.png)

The block is **not signed off**. The RTL, reference model, bench,
constraints and the whole flow to GDS run at full size. Run r08 routed the
r07 clock tree and wrote the first GDS: global routing left an overflow of
3,947, mostly where the decoder's traffic crosses the west CU macro pair,
and detailed routing, stopped after its third iteration, left 88,618
violations. The first whole `signoff run` on that GDS (run r08, commit fa03df8 with
the RTL of dae7c2a) was stopped after 2 h 33 min in its routing check, so
it gave no verdict; rtl, electrical, clocks, drc and lvs fail in it. Setup misses by 3.1 ns
at SS, mostly because the repairs see placement parasitics about 2 ns more
optimistic than the routed ones, and hold misses by 0.28 ns between leaf
trees whose arrivals spread by 381 ps after routing. Run r09 changed
the decoder and encoder paths: placed TNS improved from -1291 to -946 ns,
but placed WNS worsened from -1321 to -1705 ps. The placed WNS misses the
RTL-freeze gate of -62 ps, so the RTL is not frozen and the outline is not
yet fixed. Timing, routing, the clock tree's insertion delay and skew, the
coder rate and the cell count miss their targets.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| whole sign-off run | SIGNOFF PASS | no verdict: stopped in the routing check after 2 h 33 min; rtl, electrical, clocks, drc and lvs fail | r08, fa03df8 |
| bench, all runs on RTL | pass | 15 of 15 pass | r08 sign-off run; 15 of 15 on 633c64a |
| mutants | 26 of 30 and 14 of 20 | pass (27 of 30, 20 of 20), 3 survivors | r08 sign-off run; same counts on 633c64a |
| coverage | 90% of lines and branches | 95.6% lines, 94.8% branches | r08 sign-off run; 95.8% and 95.0% on 633c64a |
| netlist against RTL (`rtl`) | pass | fails: 2,025 registers' next states differ, on registers that synthesis re-encoded or merged | r08 |
| coder steps per cycle (workload) | at least 0.8 | 0.571 (16,384 / 28,704) | bench workload, dae7c2a and 633c64a |
| cells at synthesis | about 50,000 (estimate), sign-off at most 150,000 without buffers and ties | 192,330 (173,040 without buffers and ties); 194,085 (174,881) on 633c64a | r07, r09 |
| macro area | at least 11,539 um2 | 11,539 um2 (LEF outlines) | r05 |
| outline | 54% at synthesis, aspect 1.6 | 54.28%, core 316.71 x 197.64 um, aspect 1.602 | r08 share script |
| placed WNS, SS, func, 5% derates | -62 ps or better (RTL freeze gate) | -1321 ps (TNS -1291 ns) on dae7c2a, -1705 ps (TNS -946 ns) on 633c64a | r07, r09 |
| setup, extracted, SS / TT / FF | 0 | -3.105 / -2.374 / -1.970 ns (func); shift meets setup | r08 sign-off run |
| hold, extracted, SS / TT / FF | 0 | -0.265 / -0.271 / -0.281 ns in both modes | r08 sign-off run |
| slew and capacitance | Liberty limits | 18,401 pins over the slew limit at SS, 130 over the capacitance limit | r08 sign-off run |
| routing, DRC, LVS | clean | 88,618 router violations, 17 of 20 DRC rules fail, 2,094 shorts | r08 |
| insertion delay, skew (SS, extracted) | 350 ps, 80 ps | 633.9 ps, 381.4 ps (io 313.2 ps, rqb 209.9 ps) | r08 trunk report |
| trunk arrival at the gate outputs (SS) | 130 to 180 ps | 98.3 to 157.1 ps (only dec within) | r08 trunk report |
| gate enable slack | positive at SS and FF | setup 532.8 to 695.8 ps (SS), 795.0 to 911.8 ps (FF), hold at least 229.0 ps | r08 trunk report |
| gated core_clk flops | at least 80% | 98.2% (21,412 of 21,815) | r08 share script |
| SLVT share | at most 32% | 18.2% by count, 16.1% by area | r08 share script |
| scan shift through 16 chains, four-state reset | pass | both pass (scan shift on the final database, reset on the synthesized netlist) | r08, `scripts/scan_shift.py`, `scripts/reset_x.py` |
| static IR drop | at most 3% per rail | VDD 1.89%, VSS 1.43% (estimate: SRAM power from the specification) | r08 sign-off run |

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

This runs the model's self-test, `signoff run --only
lock,design,bench,mutants,coverage`, the decoder token bench and its bad
case (`make unit-tokens unit-tokens-cases`), `make measure-cases` (the trunk
report, the share script and the scan shift simulation fed their bad
inputs, each of which must fail), the flow through detailed placement, the
floorplan and scan check (`scripts/check_floorplan.py`) and `signoff run
--early` on the placed database, which fails on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply. `.ci/run` calls it from a clean checkout. The whole CI run of
commit f13d660 took 66 minutes on this 15-core machine (3,940 s), most of
it synthesis and placement of the full netlist. The four-state reset's bad case (`make reset-x-cases`)
needs the synthesized netlist and runs outside CI.

`make signoff` builds the GDS, runs the whole `signoff run` and then the
project's own measurements (`make measure`: scan shift through all 16
chains, the four-state reset simulation, the trunk report at both corners
in both modes, and the gated-flop, SLVT and outline shares). `make
measure-cases` feeds each of those scripts its bad inputs, which must fail.
In run r08 the route took 2 h 47 min, the final stage 14 minutes and the
whole sign-off run 2 h 33 min on twelve cores up to its routing check,
where it was stopped. `make pictures` reduces the
final stage's routing and congestion images for a run record (ImageMagick),
and `scripts/worst_paths.py` lists the worst setup and hold path of each
mode and corner from the sign-off reports.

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
