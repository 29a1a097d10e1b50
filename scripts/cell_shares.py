#!/usr/bin/env python3
"""Measure the share of gated core_clk flops, the share of SLVT cells, and the outline."""

import argparse
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from check_floorplan import Report, check_outline, microns

CLOCK_PORT = "core_clk"
GATES = {
    "u_clk/u_cg_io/u_icg": "io",
    "u_clk/u_cg_dec/u_icg": "dec",
    "u_clk/u_cg_rqb/u_icg": "rqb",
    "u_clk/u_cg_enc/u_icg": "enc",
}
GATED_SHARE = 80.0
SLVT_SHARE = 32.0
THRESHOLDS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER")
MEASURES = ("gated", "slvt", "outline")


def is_gate(master):
    return master.getName().startswith("ICG")


def is_buffer_like(inst):
    master = inst.getMaster()
    if master.isSequential() or master.isBlock() or is_gate(master):
        return False
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def walk_clock(block, port):
    """Registers on the clock, each with the regional gate above it ('ungated' or 'other' otherwise)."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None, []
    registers = {}
    strays = []
    pending = [(bterm.getNet(), "ungated")]
    seen = set()
    while pending:
        net, region = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if is_gate(master) and iterm.getMTerm().getName() == "CLK":
                gated = GATES.get(inst.getName(), region if region != "ungated" else "other")
                pending.append((inst.findITerm("GCLK").getNet(), gated))
            elif master.isSequential() or master.isBlock():
                if iterm.getMTerm().getSigType() == "CLOCK" and not master.isBlock():
                    registers[inst.getName()] = region
                elif not master.isBlock():
                    strays.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif is_buffer_like(inst):
                output = [pin for pin in inst.getITerms() if pin.isOutputSignal()][0]
                pending.append((output.getNet(), region))
            else:
                strays.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return registers, strays


def measure_gated(report, block):
    registers, strays = walk_clock(block, CLOCK_PORT)
    if registers is None:
        report.check(False, f"clock port {CLOCK_PORT} found and connected")
        return
    report.check(not strays, f"{len(strays)} {CLOCK_PORT} loads that are no buffer, gate or register {strays[:5]}")
    for path, region in GATES.items():
        report.check(region in registers.values(), f"{region} gate {path} clocks some {CLOCK_PORT} flops")
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().isBlock() and not is_gate(inst.getMaster())]
    counts = {}
    for region in registers.values():
        counts[region] = counts.get(region, 0) + 1
    report.note("core_clk flops by region: " + ", ".join(
        f"{region} {counts.get(region, 0)}" for region in ["io", "dec", "rqb", "enc", "ungated", "other"]))
    others = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() == "INPUT" and bterm.getName() != CLOCK_PORT:
            clocked, _ = walk_clock(block, bterm.getName())
            if clocked:
                others[bterm.getName()] = len(clocked)
    unclocked = len(flops) - len(registers) - sum(others.values())
    report.note("flops on other ports: " + "".join(f"{name} {count}, " for name, count in sorted(others.items()))
                + f"on no port {unclocked}")
    report.check(unclocked == 0, f"flops on no clock port: {unclocked}")
    total = len(registers)
    if total == 0:
        report.check(False, f"no flops on {CLOCK_PORT}")
        return
    gated = sum(1 for region in registers.values() if region in GATES.values())
    share = 100.0 * gated / total
    report.check(share >= GATED_SHARE,
                 f"gated flops {share:.1f}% ({gated} of {total} core_clk flops behind a regional gate, at least {GATED_SHARE:.0f}%)")


def measure_slvt(report, block):
    counts = {}
    areas = {}
    physical = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("CORE"):
            continue
        if master.getType() in PHYSICAL_TYPES:
            physical += 1
            continue
        flavor = THRESHOLDS.get(master.getName().rsplit("_", 1)[-1], "other")
        counts[flavor] = counts.get(flavor, 0) + 1
        areas[flavor] = areas.get(flavor, 0.0) + microns(block, master.getWidth()) * microns(block, master.getHeight())
    total = sum(counts.values())
    area = sum(areas.values())
    report.note(f"{total} standard cells ({area:.1f} um2), {physical} taps, fillers and decaps left out")
    if total == 0:
        report.check(False, "no standard cells")
        return
    for flavor in ["SLVT", "LVT", "RVT", "other"]:
        report.note(f"{flavor:5} {counts.get(flavor, 0):8d} cells {100.0 * counts.get(flavor, 0) / total:5.1f}%  "
                    f"{areas.get(flavor, 0.0):10.1f} um2 {100.0 * areas.get(flavor, 0.0) / area:5.1f}%")
    report.check(not counts.get("other"), f"{counts.get('other', 0)} cells of no known threshold flavor")
    share = 100.0 * counts.get("SLVT", 0) / total
    report.check(share <= SLVT_SHARE, f"SLVT cells {share:.1f}% by count (at most {SLVT_SHARE:.0f}%), "
                                      f"{100.0 * areas.get('SLVT', 0.0) / area:.1f}% by area")


def run_in_openroad():
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        status = subprocess.run(command, timeout=900).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  could not run OpenROAD: {error}")
        return 2
    if status not in (0, 1, 2):
        print(f"FAIL  OpenROAD stopped with status {status}")
        return 2
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="database to measure")
    parser.add_argument("--synth-odb", help="database as synthesized, for the starting utilization")
    parser.add_argument("--measure", default=",".join(MEASURES), help="comma-separated subset of " + ",".join(MEASURES))
    arguments = parser.parse_args()
    measures = arguments.measure.split(",")
    unknown = [name for name in measures if name not in MEASURES]
    if unknown:
        print(f"FAIL  unknown measure {unknown}")
        return 2

    try:
        import odb
    except ImportError:
        return run_in_openroad()

    inputs = [arguments.odb]
    if "outline" in measures:
        if not arguments.synth_odb:
            print("FAIL  the outline needs --synth-odb for the starting utilization")
            return 2
        inputs.append(arguments.synth_odb)
    for path in inputs:
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            return 2

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    report = Report()
    print(f"cell shares of {os.path.basename(arguments.odb)}")

    if "gated" in measures:
        measure_gated(report, block)
    if "slvt" in measures:
        measure_slvt(report, block)
    if "outline" in measures:
        synth_database = odb.dbDatabase.create()
        odb.read_db(synth_database, arguments.synth_odb)
        # the die's aspect is the floorplan check's, here only the utilization counts
        check_outline(report, block, synth_database.getChip().getBlock(), judge_aspect=False)

    if report.failures:
        print(f"cell_shares: {len(report.failures)} failures")
        return 1
    print("cell_shares: passed")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  cell_shares stopped: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
