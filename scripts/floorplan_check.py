#!/usr/bin/env python3
"""Floorplan and scan check for Voltri-IPF."""

import argparse
import re
import sys
from pathlib import Path

# Run under `openroad -python`, which provides odb and openroad
import odb
from openroad import Design, Tech

PORT_SIDES = [
    ("miss_*", "north", "east half"),
    ("btb_*", "north", "west half"),
    ("fill_*", "south", "west of the log banks"),
    ("prefetch_*", "south", "centre east"),
    ("reg_*", "west", None),
    ("clk", "west", None),
    ("rst_n", "west", None),
    ("scan_*", "west", None),
]


class Check:
    def __init__(self):
        self.misses = []

    def item(self, name, passed, detail=""):
        state = "ok" if passed else "FAIL"
        print(f"  {state:4} {name}{': ' + detail if detail else ''}", flush=True)
        if not passed:
            self.misses.append(name)


def stop(message):
    print(f"floorplan_check: ERROR: {message}", flush=True)
    sys.exit(2)


def read_settings(path):
    """Read plain 'export NAME = value' lines of the flow's config.mk."""
    if not path.is_file():
        stop(f"settings file {path} is missing")
    settings = {}
    for line in path.read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
        if found and "$(" not in found.group(2):
            settings[found.group(1)] = found.group(2)
    needed = ["CORE_UTILIZATION", "UTILIZATION_TOLERANCE", "MIN_ROW_WIDTH", "MACRO_HALO",
              "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"]
    missing = [name for name in needed if name not in settings]
    if missing:
        stop(f"{path} lacks {', '.join(missing)}")
    return settings


def load_design(arguments):
    tech = Tech()
    if arguments.odb:
        if not Path(arguments.odb).is_file():
            stop(f"database {arguments.odb} is missing")
        design = Design(tech)
        design.readDb(arguments.odb)
    else:
        for lef in arguments.lef:
            if not Path(lef).is_file():
                stop(f"LEF {lef} is missing")
            tech.readLef(lef)
        if not Path(arguments.def_file).is_file():
            stop(f"DEF {arguments.def_file} is missing")
        design = Design(tech)
        design.readDef(arguments.def_file)
    block = design.getBlock()
    if block is None:
        stop("the input holds no design")
    return tech, design, block


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def macros_of(block, master_name):
    return [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]


def columns_of(insts, block):
    """Group macros into columns west to east, allowing 2 um of stagger."""
    columns = []
    for inst in sorted(insts, key=lambda inst: inst.getBBox().xMin()):
        if columns and inst.getBBox().xMin() - columns[-1][0].getBBox().xMin() <= 2 * block.getDbUnitsPerMicron():
            columns[-1].append(inst)
        else:
            columns.append([inst])
    return columns


def core_of(block, settings, from_def):
    """The core as the flow drew it; a DEF states none, so it is the die less the margin."""
    if not from_def:
        return block.getCoreArea()
    if "CORE_MARGIN" not in settings:
        stop("a DEF input needs CORE_MARGIN in the settings")
    margin = round(float(settings["CORE_MARGIN"]) * block.getDbUnitsPerMicron())
    die = block.getDieArea()
    return odb.Rect(die.xMin() + margin, die.yMin() + margin, die.xMax() - margin, die.yMax() - margin)


def check_utilization(block, core, settings, check):
    print("utilization", flush=True)
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    percent = 100.0 * used / core_area
    target = float(settings["CORE_UTILIZATION"])
    tolerance = float(settings["UTILIZATION_TOLERANCE"])
    check.item("utilization", abs(percent - target) <= tolerance,
               f"{percent:.1f}% of the core, target {target:g} +- {tolerance:g}")
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    check.item("core aspect near 4:3", abs(width / height - 4 / 3) <= 0.1,
               f"{width:.2f} x {height:.2f} um")


def check_keepouts(block, settings, check):
    print("keep-outs and rows beside macros", flush=True)
    halo = round(float(settings["MACRO_HALO"]) * block.getDbUnitsPerMicron())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            keepout = macro.getBBox()
            if (box.xMin() < keepout.xMax() + halo and keepout.xMin() - halo < box.xMax()
                    and box.yMin() < keepout.yMax() + halo and keepout.yMin() - halo < box.yMax()):
                intruders.append(f"{inst.getName()} near {macro.getName()}")
                break
    check.item("no cell inside a macro keep-out", not intruders,
               f"{len(intruders)} cells, first {intruders[:3]}" if intruders else f"halo {settings['MACRO_HALO']} um")
    minimum = float(settings["MIN_ROW_WIDTH"])
    narrow = [row.getName() for row in block.getRows() if microns(block, row.getBBox().dx()) < minimum]
    check.item(f"every row at least {minimum:g} um wide", not narrow,
               f"{len(narrow)} narrow rows, first {narrow[:3]}" if narrow else f"{len(block.getRows())} rows")
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.item("every instance placed", not unplaced, f"{len(unplaced)} unplaced" if unplaced else "")


def pin_edge(block, bterm):
    die = block.getDieArea()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() == die.yMax():
                return "north", box
            if box.yMin() == die.yMin():
                return "south", box
            if box.xMin() == die.xMin():
                return "west", box
            if box.xMax() == die.xMax():
                return "east", box
            return "inside", box
    return "unplaced", None


def check_pins(block, log_left, check):
    print("pin sides", flush=True)
    die = block.getDieArea()
    middle = (die.xMin() + die.xMax()) / 2
    misplaced = {}
    counts = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        rule = next((rule for rule in PORT_SIDES if re.fullmatch(rule[0].replace("*", ".*"), name)), None)
        if rule is None:
            misplaced.setdefault("no rule", []).append(name)
            continue
        pattern, side, part = rule
        counts[pattern] = counts.get(pattern, 0) + 1
        edge, box = pin_edge(block, bterm)
        centre = None if box is None else (box.xMin() + box.xMax()) / 2
        good = edge == side
        if good and part == "east half":
            good = centre >= middle
        elif good and part == "west half":
            good = centre <= middle
        elif good and part == "west of the log banks":
            good = centre < log_left
        elif good and part == "centre east":
            good = (die.xMin() + 0.4 * die.dx()) <= centre < log_left
        if not good:
            misplaced.setdefault(pattern, []).append(f"{name} ({edge})")
    for pattern, side, part in PORT_SIDES:
        wrong = misplaced.get(pattern, [])
        where = side + (f", {part}" if part else "")
        check.item(f"{pattern} on the {where}", counts.get(pattern, 0) > 0 and not wrong,
                   f"{len(wrong)} of {counts.get(pattern, 0)} misplaced, first {wrong[:3]}" if wrong
                   else f"{counts.get(pattern, 0)} pins")
    check.item("every port has a side", "no rule" not in misplaced, ", ".join(misplaced.get("no rule", [])[:5]))


def check_macro_grid(block, check):
    tech = block.getTech()
    grid = tech.getManufacturingGrid()
    m4 = tech.findLayer("M4")
    tracks = set(block.findTrackGrid(m4).getGridY())
    off_grid = []
    off_track = []
    loose = []
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        x, y = inst.getLocation()
        if x % grid or y % grid:
            off_grid.append(inst.getName())
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            loose.append(inst.getName())
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            if (box.yMin() + box.yMax()) // 2 not in tracks:
                off_track.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
                break
    check.item("macros on the manufacturing grid", not off_grid, ", ".join(off_grid[:3]))
    check.item("macro pins on M4 tracks", not off_track, ", ".join(off_track[:3]))
    check.item("macros fixed", not loose, ", ".join(loose[:3]))


def check_facing_pair(block, pair, settings, check, label):
    """Two columns whose pins face a shared channel: MY on the west, R0 on the east."""
    west, east = pair
    orientations = ({inst.getOrient() for inst in west}, {inst.getOrient() for inst in east})
    check.item(f"{label} face to face", orientations == ({"MY"}, {"R0"}),
               f"west {sorted(orientations[0])}, east {sorted(orientations[1])}")
    channel = microns(block, min(inst.getBBox().xMin() for inst in east) - max(inst.getBBox().xMax() for inst in west))
    needed = float(settings["MIN_ROW_WIDTH"]) + 2 * float(settings["MACRO_HALO"])
    check.item(f"{label} channel holds full rows", channel >= needed, f"{channel:.2f} um, needs {needed:.2f}")


def check_macros(block, core, settings, check):
    print("macro placement", flush=True)
    banks = macros_of(block, "fakeram_256x64")
    columns = columns_of(banks, block)
    check.item("16 log banks in 4 columns of 4", len(banks) == 16 and [len(c) for c in columns] == [4] * 4,
               f"{len(banks)} banks, columns {[len(c) for c in columns]}")
    if len(columns) == 4:
        short = max(core.xMax() - inst.getBBox().xMax() for inst in columns[3])
        check.item("log banks flush with the east edge", short == 0, f"{microns(block, short):.3f} um short")
        check_facing_pair(block, columns[0:2], settings, check, "west log column pair")
        check_facing_pair(block, columns[2:4], settings, check, "east log column pair")
        check.item("log column pairs back to back",
                   all(west.getBBox().xMax() == east.getBBox().xMin() for west in columns[1] for east in columns[2]))
        gap = float(settings["LOG_BANK_GAP"])
        gaps = []
        for column in columns:
            stacked = sorted(column, key=lambda inst: inst.getBBox().yMin())
            for lower, upper in zip(stacked, stacked[1:]):
                gaps.append(microns(block, upper.getBBox().yMin() - lower.getBBox().yMax()))
        check.item(f"stacked log banks {gap:.2f} um apart", bool(gaps) and min(gaps) >= gap - 1e-6,
                   f"least gap {min(gaps, default=0):.3f} um")
    log_left = min((inst.getBBox().xMin() for inst in banks), default=core.xMax())

    index = macros_of(block, "fakeram_256x128")
    index_columns = columns_of(index, block)
    check.item("two index SRAMs side by side", len(index) == 2 and len(index_columns) == 2)
    if len(index_columns) == 2:
        top_gap = min(core.yMax() - inst.getBBox().yMax() for inst in index)
        check.item("index SRAMs on the north edge", 0 <= microns(block, top_gap) < 0.048,
                   f"{microns(block, top_gap):.3f} um below the core's top")
        centre = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in index) / 2
        check.item("index SRAMs west of the log banks, east of the core's west quarter",
                   core.xMin() + core.dx() / 4 < centre < log_left)
        check_facing_pair(block, index_columns, settings, check, "index pair")

    reorder = macros_of(block, "fakeregfile_64x64")
    reorder_columns = columns_of(reorder, block)
    check.item("four reorder SRAMs in 2 columns of 2",
               len(reorder) == 4 and [len(c) for c in reorder_columns] == [2, 2])
    if len(reorder_columns) == 2:
        centre = sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in reorder) / 4
        check.item("reorder block west of centre", centre < core.xMin() + core.dx() / 2)
        check_facing_pair(block, reorder_columns, settings, check, "reorder pair")
    check_macro_grid(block, check)
    return log_left


def driven_from_port(net, port_name):
    """Follow a net back through buffers to a port."""
    for _ in range(32):
        if net is None:
            return False
        if any(bterm.getName() == port_name for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
            return False
        inputs = [iterm for iterm in drivers[0].getInst().getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return False


def check_scan(block, check):
    print("scan flops", flush=True)
    plain = []
    loose_enable = []
    scan_flops = 0
    traced = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isSequential() or master.isBlock():
            continue
        name = master.getName()
        if name.startswith("SDFH"):
            scan_flops += 1
        elif not name.startswith("ICG"):
            plain.append(inst.getName())
            continue
        enable = inst.findITerm("SE").getNet()
        key = enable.getName() if enable else None
        if key not in traced:
            traced[key] = driven_from_port(enable, "scan_en")
        if not traced[key]:
            loose_enable.append(inst.getName())
    check.item("every flop a scan flop", scan_flops > 0 and not plain,
               f"{scan_flops} scan flops, {len(plain)} plain, first {plain[:3]}")
    check.item("every SE on scan_en", not loose_enable,
               f"{len(loose_enable)} not on scan_en, first {loose_enable[:3]}" if loose_enable else "")


def check_layers(block, settings, check, from_def):
    print("routing layers", flush=True)
    allowed = [f"M{level}" for level in range(1, 8)]
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    check.item("flow settings route on M1 to M7", low in allowed and high in allowed, f"{low} to {high}")
    if from_def:
        print("  skip database routing layers: a DEF holds none, so only an --odb input is judged", flush=True)
    else:
        check.item("database routes no higher than M7", 0 < block.getMaxRoutingLayer() <= 7,
                   f"top routing level {block.getMaxRoutingLayer()}")
    high_pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() not in allowed:
                    high_pins.append(bterm.getName())
    check.item("every pin on M1 to M7", not high_pins, ", ".join(sorted(set(high_pins))[:3]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--def", dest="def_file", help="placed DEF, read with --lef")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--config", required=True, type=Path, help="the flow's config.mk")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    print(f"reading {arguments.odb or arguments.def_file}", flush=True)
    # Keep the tech and design objects alive, since they own the database
    tech, design, block = load_design(arguments)
    check = Check()
    from_def = arguments.def_file is not None
    core = core_of(block, settings, from_def)
    check_utilization(block, core, settings, check)
    check_keepouts(block, settings, check)
    log_left = check_macros(block, core, settings, check)
    check_pins(block, log_left, check)
    check_scan(block, check)
    check_layers(block, settings, check, from_def)

    if check.misses:
        print(f"floorplan_check: FAIL ({len(check.misses)} misses: {', '.join(check.misses)})", flush=True)
        sys.exit(1)
    print("floorplan_check: PASS", flush=True)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:  # a crash must never read as a pass
        stop(f"{type(error).__name__}: {error}")
