#!/usr/bin/env python3
"""Hold the placed design and the flow settings to the floorplan and scan plan."""

import argparse
import os
import re
import subprocess
import sys

UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.0018
KEEPOUT = 2.0
SHORT_ROW = 14.0
CHANNEL = 20.0
ROW_WIDTH = 140.0
ROW_WIDTH_TOLERANCE = 2.0
FLUSH = 0.05
TOP_SIGNAL_LAYER = "M7"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
CU_MACRO = "fakeram_256x128"
CONTEXT_MACRO = "fakeram7_64x256"
SETTINGS = {
    "DIE_AREA": "0 0 323.1 201.9",
    "CORE_AREA": "2.052 2.160 321.030 199.800",
    "MAX_ROUTING_LAYER": "M7",
    "MACRO_ROWS_HALO_X": "2",
    "MACRO_ROWS_HALO_Y": "2",
}
# unit, the regions that may hold its cells, and its cell paths
REGIONS = {
    "dec_core": (["dec_core"], ["u_dec/u_contexts/", "u_dec/u_load/", "u_dec/u_engine/", "u_dec/u_tokens/"]),
    "dec": (["dec", "dec_core"], ["u_dec/"]),
    "rq": (["rq"], ["u_rq/"]),
    "enc": (["enc"], ["u_enc/"]),
    "regs": (["regs"], ["u_regs/", "u_reg_port/"]),
    "unpack": (["unpack"], ["u_unpack/"]),
    "pack": (["pack"], ["u_pack/"]),
    "rate": (["rate"], ["u_rc/"]),
}
# channel regions hold the cells marked with their name when the regions were made
CHANNELS = ["cub_west", "cub_east"]
CHAIN_CLOCKS = ["core_clk"] * 14 + ["reg_clk", "stc_clk"]


def bus(name, high, low):
    return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


PIN_GROUPS = {
    "south": bus("in_data", 127, 0) + bus("in_side", 15, 0) + ["in_valid", "in_ready", "core_clk",
             "out_ready", "out_valid"] + bus("out_side", 15, 0) + bus("out_data", 127, 0),
    "north": ["reg_clk", "reg_rst_n", "reg_req", "reg_write"] + bus("reg_addr", 7, 0)
             + bus("reg_wdata", 31, 0) + ["reg_ack"] + bus("reg_rdata", 31, 0),
    "west": ["stc_clk", "stc_rst_n", "core_rst_n"],
    "east": ["scan_en"] + bus("scan_in", 15, 0) + bus("scan_out", 15, 0),
}


class Report:
    def __init__(self):
        self.failures = []

    def check(self, passed, message):
        print(("ok    " if passed else "FAIL  ") + message)
        if not passed:
            self.failures.append(message)

    def note(self, message):
        print("      " + message)


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def check_settings(report, path):
    values = read_settings(path)
    for name, expected in SETTINGS.items():
        found = values.get(name)
        report.check(found == expected, f"setting {name} = {found} (plan {expected})")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, rect.xMin()), microns(block, rect.yMin()),
            microns(block, rect.xMax()), microns(block, rect.yMax())]


def master_area(master, block):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def is_buffer_like(inst):
    master = inst.getMaster()
    if master.isSequential() or master.getName().startswith("ICG"):
        return False
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return len(inputs) == 1 and len(outputs) == 1


def is_bterm(item):
    return type(item).__name__ == "dbBTerm"


def driver_of(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return net.getFirstOutput()


def clock_port(inst):
    """The clock port behind a register, traced through buffers, inverters and clock gates."""
    iterm = inst.findITerm("CLK")
    for _ in range(200):
        net = iterm.getNet()
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if is_bterm(driver):
            return driver.getName()
        source = driver.getInst()
        if source.getMaster().getName().startswith("ICG"):
            iterm = source.findITerm("CLK")
        elif is_buffer_like(source):
            iterm = [pin for pin in source.getITerms() if pin.isInputSignal()][0]
        else:
            return None
    return None


def loads_through_buffers(net):
    """Load iterms of a net, seen through the buffers that repair inserted."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer_like(inst):
                pending.extend(pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal())
            else:
                found.append(iterm)
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm)
    return found


def check_outline(report, block, synth_block, judge_aspect=True):
    core = box(block, block.getCoreArea())
    die = box(block, block.getDieArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    report.note(f"die {die_width:.3f} x {die_height:.3f} um = {die_width * die_height:.1f} um2, "
                f"core {width:.3f} x {height:.3f} um = {width * height:.1f} um2")
    if judge_aspect:
        report.check(abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                     f"die aspect {die_width / die_height:.3f} (plan {ASPECT}, long edge south)")
    if synth_block is not None:
        area = sum(master_area(inst.getMaster(), synth_block) for inst in synth_block.getInsts())
        utilization = 100.0 * area / (width * height)
        report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"utilization at synthesis {utilization:.2f}% of the core "
                     f"({area:.1f} um2 of cells and macros, plan {UTILIZATION}%)")
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        placed += master_area(master, block)
    report.note(f"utilization as placed {100.0 * placed / (width * height):.2f}% "
                f"(cells, taps and macros)")
    return core, die


def check_macros(report, block, core):
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    grid = block.getTech().getManufacturingGrid()
    for inst in macros:
        name = inst.getName()
        location = inst.getLocation()
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER", "FIXED"),
                     f"macro {name} fixed ({inst.getPlacementStatus()})")
        report.check(location[0] % grid == 0 and location[1] % grid == 0, f"macro {name} on the manufacturing grid")
        outline = box(block, inst.getBBox())
        report.check(outline[0] >= core[0] - 1e-6 and outline[1] >= core[1] - 1e-6
                     and outline[2] <= core[2] + 1e-6 and outline[3] <= core[3] + 1e-6,
                     f"macro {name} inside the core")
        halo = inst.getHalo()
        if halo is None:
            report.check(False, f"macro {name} has a keep-out")
        else:
            widths = [microns(block, value) for value in (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())]
            report.check(all(abs(value - KEEPOUT) < 1e-6 for value in widths),
                         f"macro {name} keep-out {widths} um (plan {KEEPOUT})")

    def pin_side(inst):
        outline = box(block, inst.getBBox())
        centres = []
        for iterm in inst.getITerms():
            if iterm.getSigType() != "SIGNAL":
                continue
            shape = iterm.getBBox()
            centres.append(microns(block, (shape.xMin() + shape.xMax()) / 2))
        middle = sum(centres) / len(centres)
        return "west" if middle < (outline[0] + outline[2]) / 2 else "east"

    row = sorted((inst for inst in macros if inst.getMaster().getName() == CU_MACRO),
                 key=lambda inst: inst.getBBox().xMin())
    report.check(len(row) == 6, f"{len(row)} {CU_MACRO} macros in the cu buffer row (plan 6)")
    if len(row) == 6:
        outlines = [box(block, inst.getBBox()) for inst in row]
        for inst, outline in zip(row, outlines):
            report.check(abs(outline[3] - core[3]) <= FLUSH,
                         f"{inst.getName()} flush with the north core edge (gap {core[3] - outline[3]:.3f} um)")
        sides = [pin_side(inst) for inst in row]
        report.check(sides == ["west", "east"] * 3, f"cu buffer pins face {sides} (plan west, east per pair)")
        gaps = [outlines[index + 1][0] - outlines[index][2] for index in range(5)]
        report.check(all(abs(gaps[index]) < 1e-6 for index in (0, 2, 4)), "cu buffer pairs back to back")
        report.check(all(gaps[index] >= CHANNEL - 1e-6 for index in (1, 3)),
                     f"cu buffer channels {gaps[1]:.2f} and {gaps[3]:.2f} um (plan {CHANNEL} or more)")
        width = outlines[-1][2] - outlines[0][0]
        report.check(abs(width - ROW_WIDTH) <= ROW_WIDTH_TOLERANCE, f"cu buffer row {width:.2f} um wide (plan about {ROW_WIDTH})")
        centre = (outlines[-1][2] + outlines[0][0]) / 2
        report.check(abs(centre - (core[0] + core[2]) / 2) <= 0.5, f"cu buffer row centred ({centre:.2f} um)")

    contexts = {"u_dec/": ("west", "east"), "u_enc/": ("east", "west")}
    for path, (corner, side) in contexts.items():
        found = [inst for inst in macros
                 if inst.getMaster().getName() == CONTEXT_MACRO and inst.getName().startswith(path)]
        report.check(len(found) == 1, f"one {CONTEXT_MACRO} under {path}")
        if len(found) != 1:
            continue
        inst = found[0]
        outline = box(block, inst.getBBox())
        edge = outline[0] - core[0] if corner == "west" else core[2] - outline[2]
        report.check(abs(edge) <= FLUSH and abs(outline[1] - core[1]) <= FLUSH,
                     f"{inst.getName()} flush in the south-{corner} corner ({edge:.3f}, {outline[1] - core[1]:.3f} um)")
        report.check(pin_side(inst) == side, f"{inst.getName()} pins face {pin_side(inst)} (plan {side})")
    return macros


def check_rows(report, block, macros):
    rows = list(block.getRows())
    short = [row for row in rows if microns(block, row.getBBox().dx()) < SHORT_ROW]
    report.check(not short, f"{len(short)} rows shorter than {SHORT_ROW} um")
    for inst in macros:
        outline = box(block, inst.getBBox())
        keepout = [outline[0] - KEEPOUT, outline[1] - KEEPOUT, outline[2] + KEEPOUT, outline[3] + KEEPOUT]
        inside = []
        for row in rows:
            area = box(block, row.getBBox())
            if area[0] < keepout[2] - 1e-6 and area[2] > keepout[0] + 1e-6 \
                    and area[1] < keepout[3] - 1e-6 and area[3] > keepout[1] + 1e-6:
                inside.append(row.getName())
        report.check(not inside, f"no row within the keep-out of {inst.getName()}")
    taps = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("TAPCELL"))
    report.check(taps > 0, f"{taps} tap cells")


def check_cells(report, block, macros):
    keepouts = []
    for inst in macros:
        outline = box(block, inst.getBBox())
        keepouts.append((inst.getName(), [outline[0] - KEEPOUT, outline[1] - KEEPOUT,
                                          outline[2] + KEEPOUT, outline[3] + KEEPOUT]))
    unplaced = []
    intruding = []
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK":
            continue
        if not inst.isPlaced():
            unplaced.append(inst.getName())
            continue
        outline = box(block, inst.getBBox())
        for name, area in keepouts:
            if outline[0] < area[2] - 1e-6 and outline[2] > area[0] + 1e-6 \
                    and outline[1] < area[3] - 1e-6 and outline[3] > area[1] + 1e-6:
                intruding.append(inst.getName())
    report.check(not unplaced, f"{len(unplaced)} unplaced cells {unplaced[:5]}")
    report.check(not intruding, f"{len(intruding)} cells inside macro keep-outs {intruding[:5]}")


def check_pins(report, block, die, macros):
    names = {bterm.getName(): bterm for bterm in block.getBTerms()}
    planned = set()
    for side, pins in PIN_GROUPS.items():
        positions = []
        for name in pins:
            planned.add(name)
            bterm = names.get(name)
            if bterm is None:
                report.check(False, f"port {name} exists")
                continue
            shapes = [pin.getBBox() for pin in bterm.getBPins()]
            if not shapes:
                report.check(False, f"port {name} is placed")
                continue
            shape = box(block, shapes[0])
            layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
            edge = {"south": abs(shape[1] - die[1]), "north": abs(shape[3] - die[3]),
                    "west": abs(shape[0] - die[0]), "east": abs(shape[2] - die[2])}[side]
            if edge > 1e-6 or layer not in SIGNAL_LAYERS:
                report.check(False, f"port {name} on the {side} edge within {TOP_SIGNAL_LAYER} (found {shape}, {layer})")
            along = (shape[0] + shape[2]) / 2 if side in ("south", "north") else (shape[1] + shape[3]) / 2
            positions.append((name, along))
        ordered = all(positions[index][1] < positions[index + 1][1] for index in range(len(positions) - 1))
        report.check(len(positions) == len(pins) and ordered,
                     f"{len(positions)} {side} pins in order from {positions[0][0]} to {positions[-1][0]}"
                     if positions else f"{side} pins placed")
        if side == "south" and positions:
            clock = dict(positions)["core_clk"]
            report.check(abs(clock - (die[0] + die[2]) / 2) <= 0.6,
                         f"core_clk at the south centre ({clock:.2f} um, die centre {(die[0] + die[2]) / 2:.2f})")
    unplanned = sorted(set(names) - planned - {"VDD", "VSS"})
    report.check(not unplanned, f"{len(unplanned)} ports outside the pin plan {unplanned[:5]}")

    def macro_box(master, path=""):
        found = [box(block, inst.getBBox()) for inst in macros
                 if inst.getMaster().getName() == master and inst.getName().startswith(path)]
        return [min(item[0] for item in found), min(item[1] for item in found),
                max(item[2] for item in found), max(item[3] for item in found)] if found else None

    dec = macro_box(CONTEXT_MACRO, "u_dec/")
    enc = macro_box(CONTEXT_MACRO, "u_enc/")
    row = macro_box(CU_MACRO)
    spans = {"south": (dec and dec[2], enc and enc[0], "between the context macros"),
             "north": (die[0], row and row[0], "west of the cu buffer row"),
             "west": (dec and dec[3], die[3], "above the decoder context macro"),
             "east": (enc and enc[3], die[3], "above the encoder context macro")}
    for side, (low, high, where) in spans.items():
        if low is None or high is None:
            report.check(False, f"{side} pins {where}: macro missing")
            continue
        inside = True
        for name in PIN_GROUPS[side]:
            bterm = names.get(name)
            if bterm is None or not bterm.getBPins():
                continue
            shape = box(block, bterm.getBPins()[0].getBBox())
            along = (shape[0] + shape[2]) / 2 if side in ("south", "north") else (shape[1] + shape[3]) / 2
            inside = inside and low < along < high
        report.check(inside, f"{side} pins {where}")


def check_layers(report, block):
    high = []
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        for layer in wire_layers(wire):
            if layer not in SIGNAL_LAYERS:
                high.append(net.getName())
                break
    report.check(not high, f"{len(high)} signal nets routed above {TOP_SIGNAL_LAYER} {high[:5]}")


def wire_layers(wire):
    layers = set()
    decoder = __import__("odb").dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == decoder.END_DECODE:
            break
        layer = decoder.getLayer()
        if layer is not None:
            layers.add(layer.getName())
    return layers


def check_supply_stacks(report, block):
    # every M3 shape of the supply via stacks centred on an M3 track
    grid = block.findTrackGrid(block.getDataBase().getTech().findLayer("M3"))
    if grid is None or not grid.getGridX():
        report.check(False, "supply via stacks: no M3 track grid")
        return
    tracks = sorted(grid.getGridX())
    origin = tracks[0]
    pitch = tracks[1] - tracks[0]
    stacks = 0
    off = []
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            report.check(False, f"supply via stacks: no net {name}")
            return
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia() or sbox.getBlockVia() is None:
                    continue
                x, _ = sbox.getViaXY()
                for shape in sbox.getBlockVia().getBoxes():
                    if shape.getTechLayer() is None or shape.getTechLayer().getName() != "M3":
                        continue
                    stacks += 1
                    doubled = 2 * x + shape.xMin() + shape.xMax() - 2 * origin
                    if doubled % (2 * pitch):
                        off.append(f"{name} at {microns(block, x):.3f}")
    report.check(stacks > 0 and not off,
                 f"supply via stacks centred on M3 tracks: {len(off)} of {stacks} off {off[:3]}")


def check_regions(report, block, synth_block):
    # the groups are dissolved before legalisation, so a unit's synthesized cells are found by name
    regions = {region.getName(): region for region in block.getRegions()}
    source = synth_block if synth_block is not None else block
    for name, (region_names, paths) in REGIONS.items():
        boxes = []
        for region_name in region_names:
            region = regions.get(region_name)
            report.check(region is not None, f"region {region_name} exists")
            if region is not None:
                boxes += [box(block, item) for item in region.getBoundaries()]
        if not boxes:
            continue
        expected = [inst.getName() for inst in source.getInsts() if inst.getMaster().getType() != "BLOCK"
                    and any(inst.getName().startswith(path) for path in paths)]
        # repair may remove a synthesized buffer, so only cells still present are judged
        present = 0
        outside = []
        for item in expected:
            inst = block.findInst(item)
            if inst is None:
                continue
            present += 1
            outline = box(block, inst.getBBox())
            centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
            if not any(area[0] <= centre[0] <= area[2] and area[1] <= centre[1] <= area[3] for area in boxes):
                outside.append(item)
        report.check(present > 0, f"region {name}: {present} synthesized cells under {' '.join(paths)}")
        report.check(not outside, f"region {name}: {len(outside)} of its cells outside {outside[:3]}")
    for name in CHANNELS:
        region = regions.get(name)
        report.check(region is not None, f"channel region {name} exists")
        if region is None:
            continue
        boxes = [box(block, item) for item in region.getBoundaries()]
        members = []
        for inst in block.getInsts():
            marked = __import__("odb").dbStringProperty_find(inst, "txr_region")
            if marked is not None and marked.getValue() == name:
                members.append(inst)
        outside = []
        for inst in members:
            outline = box(block, inst.getBBox())
            centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
            if not any(area[0] <= centre[0] <= area[2] and area[1] <= centre[1] <= area[3] for area in boxes):
                outside.append(inst.getName())
        report.check(len(members) > 0, f"channel region {name}: {len(members)} marked cells")
        report.check(not outside, f"channel region {name}: {len(outside)} of its cells outside {outside[:3]}")


def check_scan(report, block):
    scan_enable = block.findNet("scan_en")
    plain = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    report.check(len(scan) > 0, f"{len(scan)} scan flops, {len(plain)} plain DFFHQN flops left")
    for inst in plain:
        report.note(f"plain flop {inst.getName()} ({clock_port(inst)})")
    others = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQx4")]
    report.check(not others, f"{len(others)} DFFHQx4 flops without a scan twin")
    wrong_enable = []
    for inst in scan:
        net = inst.findITerm("SE").getNet()
        driver = driver_of(net) if net is not None else None
        while driver is not None and not is_bterm(driver) and is_buffer_like(driver.getInst()):
            pin = [item for item in driver.getInst().getITerms() if item.isInputSignal()][0]
            driver = driver_of(pin.getNet()) if pin.getNet() is not None else None
        if driver is None or not is_bterm(driver) or driver.getNet().getName() != scan_enable.getName():
            wrong_enable.append(inst.getName())
    report.check(not wrong_enable, f"{len(wrong_enable)} scan flops whose SE is not scan_en {wrong_enable[:3]}")

    chained = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        bterm = block.findBTerm(f"scan_in[{chain}]")
        net = bterm.getNet() if bterm is not None else None
        flops = []
        clocks = set()
        end = None
        while net is not None:
            loads = loads_through_buffers(net)
            shift = [iterm for iterm in loads if not is_bterm(iterm)
                     and iterm.getMTerm().getName() == "SI"]
            ports = [item for item in loads if is_bterm(item)]
            if ports:
                names = [port.getName() for port in ports]
                end = f"scan_out[{chain}]" if f"scan_out[{chain}]" in names else names[0]
            if len(shift) != 1 or shift[0].getInst().getName() in chained or len(flops) > len(scan):
                break
            inst = shift[0].getInst()
            chained.add(inst.getName())
            flops.append(inst)
            clocks.add(clock_port(inst))
            net = inst.findITerm("QN").getNet()
        report.check(len(flops) > 0 and end == f"scan_out[{chain}]" and clocks == {clock},
                     f"chain {chain}: scan_in[{chain}] to {end}, {len(flops)} flops on {sorted(clocks, key=str)} (plan {clock})")
    missing = [inst.getName() for inst in scan if inst.getName() not in chained]
    report.check(not missing, f"{len(missing)} scan flops on no chain {missing[:3]}")


def run_in_openroad():
    """Run this script again inside OpenROAD's Python, which carries the odb module."""
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)] + sys.argv[1:]
    try:
        return subprocess.run(command, timeout=900).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  could not run OpenROAD: {error}")
        return 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="flow settings (flow/config.mk)")
    parser.add_argument("--odb", required=True, help="placed database")
    parser.add_argument("--synth-odb", help="database as synthesized, for the starting utilization")
    parser.add_argument("--no-scan", action="store_true", help="database from before scan stitching")
    arguments = parser.parse_args()

    try:
        import odb
    except ImportError:
        return run_in_openroad()

    for path in [arguments.settings, arguments.odb] + ([arguments.synth_odb] if arguments.synth_odb else []):
        if not os.path.isfile(path):
            print(f"FAIL  missing input {path}")
            return 2

    report = Report()
    check_settings(report, arguments.settings)
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    synth_block = None
    if arguments.synth_odb:
        synth_database = odb.dbDatabase.create()
        odb.read_db(synth_database, arguments.synth_odb)
        synth_block = synth_database.getChip().getBlock()
    else:
        report.check(False, "utilization at synthesis: no synthesized database given")

    core, die = check_outline(report, block, synth_block)
    macros = check_macros(report, block, core)
    check_rows(report, block, macros)
    check_cells(report, block, macros)
    check_pins(report, block, die, macros)
    check_layers(report, block)
    check_supply_stacks(report, block)
    check_regions(report, block, synth_block)
    if not arguments.no_scan:
        check_scan(report, block)

    if report.failures:
        print(f"check_floorplan: {len(report.failures)} failures")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  check_floorplan stopped: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
