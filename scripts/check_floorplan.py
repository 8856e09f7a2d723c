#!/usr/bin/env python3
"""Floorplan and scan check of the placed design."""

import argparse
import fnmatch
import pathlib
import re
import sys

import odb

from scan_trace import CLOCK_GATE, REPEATERS, clock_group, driver, group_gates, trace

# The specification's targets
DIE_AREA_MAX_UM2 = 4161000
UTILISATION_MAX = 0.60
ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
TOP_SIGNAL_LAYER = "Metal5"
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_PIN_LAYER = "TopMetal1"
SUPPLY_TAPS = 5
SCAN_GROUPS = 4
CHAINS_PER_GROUP = 4
GROUP_BALANCE = 0.05
CORNER_REACH_UM = 50.0
BIT_BANK = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CELL_BANK = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PIN_SIDES = [("enc_*", "west"), ("fb_*", "east"), ("apb_*", "south"), ("scan_*", "south"),
             ("pclk", "south"), ("presetn", "south"), ("clk", "south"), ("rst_n", "south")]

failures = []


def check(name, passed, detail):
    """Print one check and remember a miss."""
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def read_settings(path):
    """Return the exported variables of a make settings file, continuation lines joined."""
    text = path.read_text().replace("\\\n", " ")
    settings = {}
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def load(path):
    """Return the block of a database file."""
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def through_buffers(net):
    """Return the first net up the driver chain that is not driven by a buffer or inverter."""
    for _ in range(32):
        source = driver(net)
        if source is None:
            return net
        master = source.getInst().getMaster().getName()
        if not master.startswith(REPEATERS + ("sg13g2_inv_",)):
            return net
        net = source.getInst().findITerm("A").getNet()
    return net


def check_settings(settings):
    """Hold the flow's settings to the targets."""
    print("Checking the flow settings")
    die = [float(value) for value in settings.get("DIE_AREA", "").split()]
    core = [float(value) for value in settings.get("CORE_AREA", "").split()]
    if len(die) != 4 or len(core) != 4:
        check("settings outline", False, "DIE_AREA and CORE_AREA must each give four figures")
    else:
        die_area = (die[2] - die[0]) * (die[3] - die[1])
        check("settings die area", die_area <= DIE_AREA_MAX_UM2,
              f"{die_area:.0f} um2 (at most {DIE_AREA_MAX_UM2})")
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        check("settings aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"core {aspect:.3f}:1")
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    check("settings routing layers", low in SIGNAL_LAYERS and high == TOP_SIGNAL_LAYER,
          f"signals on {low} to {high}")
    groups = int(settings.get("SCAN_GROUPS", "0"))
    chains = int(settings.get("SCAN_CHAINS_PER_GROUP", "0"))
    check("settings scan", groups == SCAN_GROUPS and chains == CHAINS_PER_GROUP,
          f"{groups} groups of {chains} chains")


def check_floorplan(block, settings):
    """Hold the floorplan database to the outline and utilisation targets."""
    print("Checking the floorplan database")
    dbu = block.getDefUnits()
    die = block.getDieArea()
    die_area = die.dx() * die.dy() / dbu / dbu
    given = [round(float(value) * dbu) for value in settings.get("DIE_AREA", "").split()]
    drawn = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    check("outline", given == drawn and die_area <= DIE_AREA_MAX_UM2,
          f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um, {die_area:.0f} um2 (at most {DIE_AREA_MAX_UM2})")
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        used += master.getWidth() * master.getHeight()
    utilisation = used / core_area
    check("utilisation", utilisation <= UTILISATION_MAX,
          f"{100 * utilisation:.2f}% of the core (at most {100 * UTILISATION_MAX:.0f})")
    aspect = core.dx() / core.dy()
    check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, {aspect:.3f}:1, long side east-west")


def backs_abut(first, second):
    """Tell whether two banks of a column touch only at their pinless edges."""
    lower, upper = sorted((first, second), key=lambda inst: inst.getBBox().yMin())
    return lower.getOrient() == "R0" and upper.getOrient() == "MX" and \
        lower.getBBox().yMax() <= upper.getBBox().yMin()


def check_banks(block, settings):
    """Hold the banks to their columns, orientations, grids and keep-outs."""
    print("Checking the bank placement")
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    halo = round(float(settings.get("MACRO_HALO", "0")) * dbu)
    channel = float(settings.get("BIT_BANK_CHANNEL", "0"))
    grid = block.getTech().getManufacturingGrid()
    rows = block.getRows()
    site = rows[0].getSite() if rows else None
    banks = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    check("bank count", len(banks) == 16, f"{len(banks)} banks")

    for master_name, edge in ((BIT_BANK, "west"), (CELL_BANK, "east")):
        column = sorted((inst for inst in banks if inst.getMaster().getName() == master_name),
                        key=lambda inst: inst.getBBox().yMin())
        if not column:
            check(f"{master_name} column", False, "no banks found")
            continue
        flush = all(inst.getBBox().xMin() == core.xMin() for inst in column) if edge == "west" else \
            all(core.xMax() - inst.getBBox().xMax() < (site.getWidth() if site else 1) for inst in column)
        check(f"{master_name} column", flush, f"{len(column)} banks flush with the {edge} edge")
        orientations = [inst.getOrient() for inst in column]
        expected = ["MX", "R0"] * (len(column) // 2)
        check(f"{master_name} orientations", orientations == expected,
              "pairs of MX below R0, pin edges facing" if orientations == expected else str(orientations))
        gaps = [(upper.getBBox().yMin() - lower.getBBox().yMax()) / dbu
                for lower, upper in zip(column[0::2], column[1::2])]
        check(f"{master_name} channels", all(gap >= channel - 0.01 for gap in gaps),
              "channels " + ", ".join(f"{gap:.2f}" for gap in gaps) + " um")

    # Check the grids and the overlaps
    on_grid = all(inst.getBBox().xMin() % grid == 0 and inst.getBBox().yMin() % grid == 0 for inst in banks)
    check("bank manufacturing grid", on_grid, f"origins on the {grid / dbu} um grid")
    if site:
        on_sites = all((inst.getBBox().xMin() - core.xMin()) % site.getWidth() == 0 and
                       (inst.getBBox().yMin() - core.yMin()) % site.getHeight() == 0 for inst in banks)
        check("bank placement grid", on_sites, "origins on the site and row grid")
    inside = all(core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax() and
                 core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax() for inst in banks)
    check("banks inside the core", inside, "every bank inside the core")
    overlaps = 0
    for index, first in enumerate(banks):
        for second in banks[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            if a.xMin() < b.xMax() - 2 * halo and b.xMin() < a.xMax() - 2 * halo and \
                    a.yMin() < b.yMax() + 2 * halo and b.yMin() < a.yMax() + 2 * halo and \
                    a.xMin() < b.xMax() and b.xMin() < a.xMax():
                if backs_abut(first, second):
                    continue
                overlaps += 1
    check("bank spacing", overlaps == 0, f"{overlaps} pairs closer than two halos, other than backs that abut")

    # Check the keep-outs around every bank
    hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    covered = 0
    for inst in banks:
        box = inst.getBBox()
        ring = [(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMin()),
                (box.xMin() - halo, box.yMax(), box.xMax() + halo, box.yMax() + halo),
                (box.xMin() - halo, box.yMin(), box.xMin(), box.yMax()),
                (box.xMax(), box.yMin(), box.xMax() + halo, box.yMax())]
        if all(any(b.xMin() <= left and b.yMin() <= bottom and b.xMax() >= right and b.yMax() >= top
                   for b in hard) for left, bottom, right, top in ring):
            covered += 1
    check("bank keep-outs", covered == len(banks), f"{covered} of {len(banks)} banks inside a {halo / dbu} um keep-out")


def check_intrusions(block, settings):
    """Hold the legalised cells outside the banks' keep-outs."""
    print("Checking the legalised placement")
    dbu = block.getDefUnits()
    halo = round(float(settings.get("MACRO_HALO", "0")) * dbu)
    banks = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().getType() == "BLOCK" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        for bank in banks:
            b = bank.getBBox()
            if b.xMin() - halo < x < b.xMax() + halo and b.yMin() - halo < y < b.yMax() + halo:
                intruders += 1
                break
    check("cells outside keep-outs", intruders == 0, f"{intruders} cells within a bank's keep-out")


def check_fences(block):
    """Hold each channel fence to its own wrappers' cells."""
    print("Checking the channel fences")
    regions = list(block.getRegions())
    check("fence count", len(regions) == 8, f"{len(regions)} channel fences")
    for region in regions:
        boxes = list(region.getBoundaries())
        members = {inst.getName() for group in region.getGroups() for inst in group.getInsts()}
        inside = []
        strays = 0
        for inst in block.getInsts():
            if inst.getMaster().getType() != "CORE" or not inst.isPlaced():
                continue
            box = inst.getBBox()
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            within = any(b.xMin() <= x <= b.xMax() and b.yMin() <= y <= b.yMax() for b in boxes)
            if within and inst.getName() not in members:
                inside.append(inst.getName())
            elif not within and inst.getName() in members:
                strays += 1
        check(f"fence {region.getName()}", members and not inside and strays == 0,
              f"{len(members)} members, {strays} outside, {len(inside)} other cells inside"
              + (f" ({', '.join(inside[:3])})" if inside else ""))


def check_pins(block):
    """Hold the ports to their sides and the supply pins to the north taps."""
    print("Checking the pins")
    dbu = block.getDefUnits()
    die = block.getDieArea()
    sides = {}
    positions = {}
    layers = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layers.add(box.getTechLayer().getName())
                x = (box.xMin() + box.xMax()) // 2
                y = (box.yMin() + box.yMax()) // 2
                distances = {"west": x - die.xMin(), "east": die.xMax() - x,
                             "south": y - die.yMin(), "north": die.yMax() - y}
                sides[bterm.getName()] = min(distances, key=distances.get)
                positions[bterm.getName()] = (x, y)
    unplaced = [bterm.getName() for bterm in block.getBTerms()
                if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in sides]
    check("pins placed", not unplaced, f"{len(unplaced)} ports without a pin")
    for pattern, side in PIN_SIDES:
        names = [name for name in sides if fnmatch.fnmatchcase(name, pattern)]
        wrong = [name for name in names if sides[name] != side]
        check(f"pins {pattern}", names and not wrong, f"{len(names) - len(wrong)} of {len(names)} on the {side} edge")
    check("pin layers", layers <= set(SIGNAL_LAYERS), "signal pins on " + ", ".join(sorted(layers)))
    if "clk" in positions:
        x, y = positions["clk"]
        reach = (x - die.xMin() + y - die.yMin()) / dbu
        check("clk corner", reach <= CORNER_REACH_UM, f"clk {reach:.1f} um from the southwest corner")
    if "clk" in positions and "rst_n" in positions:
        apart = abs(positions["rst_n"][0] - positions["clk"][0]) / dbu
        check("rst_n beside clk", apart <= CORNER_REACH_UM and sides.get("rst_n") == "south",
              f"rst_n {apart:.1f} um from clk on the south edge")

    # Check the supply taps
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        boxes = [box for pin in (bterm.getBPins() if bterm else []) for box in pin.getBoxes()]
        good = [box for box in boxes if box.getTechLayer().getName() == SUPPLY_PIN_LAYER and box.yMax() == die.yMax()]
        check(f"{net_name} taps", len(boxes) == SUPPLY_TAPS and len(good) == SUPPLY_TAPS,
              f"{len(good)} of {len(boxes)} pins on {SUPPLY_PIN_LAYER} at the north edge")
        net = block.findNet(net_name)
        top = sum(1 for wire in net.getSWires() for box in wire.getWires()
                  if not box.isVia() and box.getTechLayer().getName() == "TopMetal2")
        check(f"{net_name} below TopMetal2", top == 0, f"{top} grid shapes on TopMetal2")


def check_scan(block, results, settings):
    """Hold the chains to their groups, ends, ports and balance."""
    print("Checking the scan chains")
    gates = group_gates(block)
    check("group gates", sorted(set(gates.values())) == list(range(SCAN_GROUPS)),
          f"{len(gates)} gates for groups {sorted(set(gates.values()))}")
    scan_enable = block.findBTerm("scan_en").getNet()
    sync_pattern = settings.get("SCAN_SYNC_FIRST_STAGE", "*first_stage*")

    scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
    in_chains = set()
    group_counts = [0] * SCAN_GROUPS
    for index in range(SCAN_GROUPS * CHAINS_PER_GROUP):
        try:
            flops = trace(block, index)
        except RuntimeError:
            check(f"chain {index}", False, "broken between scan_in and scan_out")
            continue
        groups = {clock_group(inst, gates) for inst in flops}
        expected = index // CHAINS_PER_GROUP
        last_safe = not fnmatch.fnmatchcase(flops[-1].getName(), sync_pattern)
        check(f"chain {index}", groups == {expected} and last_safe,
              f"{len(flops)} flops of group {sorted(groups)}, ends on {flops[-1].getName()}")
        in_chains.update(inst.getName() for inst in flops)
        group_counts[expected] += len(flops)
    missing = [inst.getName() for inst in scan_flops if inst.getName() not in in_chains]
    check("every scan flop chained", not missing, f"{len(missing)} scan flops outside the chains")
    total = sum(group_counts)
    quarter = total / SCAN_GROUPS
    for group, count in enumerate(group_counts):
        check(f"group {group} balance", total > 0 and abs(count - quarter) <= GROUP_BALANCE * quarter,
              f"{count} flops, {100.0 * (count - quarter) / quarter if total else 0:+.1f}% from a quarter of {total}")
    enables = [inst for inst in scan_flops if through_buffers(inst.findITerm("SCE").getNet()) != scan_enable]
    check("scan enables", not enables, f"{len(enables)} scan flops with SCE off scan_en")
    inferred = [inst for inst in block.getInsts()
                if inst.getMaster().getName() == CLOCK_GATE and inst.getName() not in gates]
    closed = [inst for inst in inferred if through_buffers(inst.findITerm("SCE").getNet()) != scan_enable]
    check("inferred clock gates", not closed, f"{len(inferred) - len(closed)} of {len(inferred)} opened by scan_en")

    # Compare the chain description
    description = results / "scan_chains.txt"
    lines = description.read_text().splitlines()[1:] if description.exists() else []
    check("chain description", len(lines) == SCAN_GROUPS * CHAINS_PER_GROUP,
          f"{len(lines)} chains in {description.name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=pathlib.Path, required=True, help="flow settings")
    parser.add_argument("--results", type=pathlib.Path, required=True, help="flow results folder")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    check_settings(settings)
    present = True
    for name in ("2_floorplan.odb", "3_3_place_gp.odb", "3_5_place_dp.odb"):
        found = (arguments.results / name).exists()
        check(f"database {name}", found, "present" if found else "missing")
        present = present and found
    if present:
        _, floorplan = load(arguments.results / "2_floorplan.odb")
        check_floorplan(floorplan, settings)
        _, placed = load(arguments.results / "3_3_place_gp.odb")
        check_banks(placed, settings)
        check_pins(placed)
        check_scan(placed, arguments.results, settings)
        _, legalised = load(arguments.results / "3_5_place_dp.odb")
        check_intrusions(legalised, settings)
        check_fences(legalised)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} misses: {', '.join(failures)}")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
