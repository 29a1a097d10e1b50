# argentite-txr

argentite_txr is the requantizing transrater engine of a broadcast HEVC
remultiplexer. It takes the slice segments of up to four interleaved
programs from the packet buffer, decodes their CABAC slice data, requantizes
the residual levels to the coarser QP that its rate control sets against a
budget paced by the 27 MHz system time clock, and re-encodes the slice data.
All other syntax passes through bit for bit. The block is one flat level on
ASAP7 with core_clk at 800 MHz and eight SRAM macros (six fakeram_256x128
for the two CU buffers, two fakeram7_64x256 for the context sets).

![layout after placement, run r07](runs/r07_place.png)

The block is **not signed off**. The RTL, reference model, bench,
constraints and the flow through the clock tree and its repair are in
place at full size. Run r06 routed the r05 clock tree globally (overflow
451) and was stopped in detailed routing with 139,412 violations after the
first iteration, so no GDS and no whole sign-off run exist yet. Run r07
placed the RTL with the shortened decoder, encoder and requantizer paths:
placed WNS improved from -1438 to -1321 ps (-972 ps after the clock tree
and repair, against -992 in r05), which still misses the RTL-freeze gate
of -62 ps, so the RTL is not frozen and the outline is not
yet fixed. Timing, the clock tree's insertion delay and skew, the coder
rate and the cell count miss their targets.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| bench, all runs on RTL | pass | 15 of 15 pass | `signoff --only bench`, dae7c2a |
| mutants | 26 of 30 and 14 of 20 | pass (27 of 30, 20 of 20), 3 survivors | `signoff --only mutants`, dae7c2a |
| coder steps per cycle (workload) | at least 0.8 | 0.571 (16,384 / 28,704) | bench workload, dae7c2a |
| cells at synthesis | about 50,000 (estimate), sign-off at most 150,000 without buffers and ties | 192,330 (173,040 without buffers and ties) | r07, dae7c2a |
| macro area | at least 11,539 um2 | 11,539 um2 (LEF outlines) | r05 |
| outline | 54% at synthesis, aspect 1.6 | 54.28%, core 316.71 x 197.64 um, aspect 1.602 | r07 |
| placed WNS, SS, func, 5% derates | -62 ps or better (RTL freeze gate) | -1321 ps (TNS -1291 ns) | r07, dae7c2a |
| WNS after the clock tree and repair, SS, func | 0 | -972 ps (TNS -1077 ns), hold -67.4 ps | r07, dae7c2a |
| insertion delay, skew (SS, estimated parasitics) | 350 ps, 80 ps | 438.4 ps, 184.2 ps (rqb 136.7 ps) | r07 trunk report |
| trunk arrival at the gate outputs (SS) | 130 to 180 ps | 106.2 to 151.3 ps | r07 trunk report |
| gate enable setup slack | positive at SS and FF | 708.9 to 797.8 ps (SS), 927.6 to 975.0 ps (FF) | r07 trunk report |
| gated core_clk flops | at least 80% | 98.2% (21,412 of 21,815) | clock stage database, r07 |
| SLVT share | at most 32% | 18.2% by count, 16.1% by area | clock stage database, r07 |
| scan shift through 16 chains, four-state reset | pass | both pass (scan shift on the clock stage database, reset on the synthesized netlist) | r05, `scripts/scan_shift.py`, `scripts/reset_x.py` |
| coverage | 90% of lines and branches | 95.6% lines, 94.8% branches | `signoff --only coverage`, dae7c2a |
| static IR drop | at most 3% per rail | not measured: no routed design | none |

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
lock,design,bench,mutants,coverage`, `make measure-cases` (the trunk
report, the share script and the scan shift simulation fed their bad
inputs, each of which must fail), the flow through detailed placement, the
floorplan and scan check (`scripts/check_floorplan.py`) and `signoff run
--early` on the placed database, which fails on an unconstrained endpoint,
a constraint that matches nothing, an illegal macro or an unconnected
supply. `.ci/run` calls it from a clean checkout. A clean-checkout run of
the same steps without coverage and the measurement cases took 84 minutes
on this 15-core machine (5,029 s), most of it synthesis and placement of
the full netlist. The source checks with coverage and the measurement
cases took 15 minutes from a clean checkout of commit e71677b, and
synthesis through detailed placement took 41 minutes in run r07, so a
whole CI run should take a little over an hour; it has not been timed
whole since. The four-state reset's bad case (`make reset-x-cases`)
needs the synthesized netlist and runs outside CI.

`make signoff` builds the GDS, runs the whole `signoff run` and then the
project's own measurements (`make measure`: scan shift through all 16
chains, the four-state reset simulation, the trunk report at both corners
in both modes, and the gated-flop, SLVT and outline shares). `make
measure-cases` feeds each of those scripts its bad inputs, which must fail.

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
