#!/usr/bin/env python3
# A database with S0 moved by one site (x 2.214 for 2.16), a config.mk with
# MAX_ROUTING_LAYER set to M8, or a synthesis report of 31,000 um2 in the
# fixed outline (56% at synthesis) makes it fail.
import argparse
import json
import os
import re
import shutil
import sys
from pathlib import Path

try:
    import odb
except ImportError:
    # The database API lives in OpenROAD's own Python.
    openroad = os.environ.get("OPENROAD_EXE") or shutil.which("openroad")
    if not openroad:
        print("check_floorplan: FAIL: openroad is not installed")
        sys.exit(1)
    os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__), *sys.argv[1:]])

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import floorplan  # noqa: E402

BUILD = Path(os.environ.get("FLOW_BUILD", ROOT / "build" / "flow"))

TARGET_UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.01
PLACED_UTILIZATION_LIMIT = 0.65   # leaves room for the tree, repair and hold buffers
MACRO_HALO_UM = 1.0
PLANNED_CHAINS = {"clk": 14, "ring_clk": 2}
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_ONLY_LAYERS = ("M8", "M9")

failures = []
notes = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def polygon_points(polygon, unit):
    """Corners of the polygon, without the points that only lie along an edge."""
    points = []
    for point in polygon.getPoints():
        here = (point.getX() / unit, point.getY() / unit)
        if not points or points[-1] != here:
            points.append(here)
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    corners = []
    for index, (x, y) in enumerate(points):
        (x0, y0), (x1, y1) = points[index - 1], points[(index + 1) % len(points)]
        if abs((x - x0) * (y1 - y) - (y - y0) * (x1 - x)) > 1e-9:
            corners.append((x, y))
    return corners


def inside(box, other):
    return box[0] >= other[0] - 1e-3 and box[1] >= other[1] - 1e-3 and box[2] <= other[2] + 1e-3 \
        and box[3] <= other[3] + 1e-3


def overlaps(box, other):
    return box[0] < other[2] - 1e-3 and other[0] < box[2] - 1e-3 and box[1] < other[3] - 1e-3 \
        and other[1] < box[3] - 1e-3


def bank_key(name):
    return [int(number) for number in re.findall(r"\d+", name)] + [name]


# OUTLINE AND UTILIZATION

def check_outline(block, unit, plan):
    die = polygon_points(block.getDieAreaPolygon(), unit)
    core = polygon_points(block.getCoreAreaPolygon(), unit)
    width, height = plan["width_um"], plan["height_um"]
    check(abs(width - 2 * height) < 1e-3, f"outline {width} x {height} is not 2:1")
    expected = {(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2), (width / 2, height), (0, height)}
    check({(round(x, 3), round(y, 3)) for x, y in die} == {(round(x, 3), round(y, 3)) for x, y in expected},
          f"die is not the L with its north-east quarter notched out: {die}")
    check(len(core) == 6, f"core has {len(core)} corners, not the six of an L")
    return polygon_area(core)


def check_utilization(block, unit, core_area, plan):
    cells = macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / unit / unit
        if master.isBlock():
            macros += area
        elif master.getType() == "CORE" or master.getType().startswith("CORE"):
            cells += area
    placed = (cells + macros) / core_area
    notes.append(f"core {core_area:.0f} um2, cells {cells:.0f} um2, macros {macros:.0f} um2, "
                 f"placed utilization {placed:.3f}")
    # An outline fixed by width leaves the synthesized utilization out of the
    # plan, so it is taken here from the synthesis report of the same build.
    synthesized = plan.get("utilization")
    if synthesized is None:
        stat = BUILD / "reports/asap7/ibecc/base/synth_stat.txt"
        liberty = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM/fakeram7_64x256.lib"
        if not check(stat.exists() and liberty.exists(), f"cannot read {stat} or {liberty}"):
            return
        cell_area, _ = floorplan.read_synth_area(stat, liberty)
        synthesized = (cell_area + plan["macro_area_um2"]) / core_area
        notes.append(f"fixed outline: utilization at synthesis {synthesized:.4f}")
    # Once the outline is fixed, the RTL may shrink below the utilization that
    # sized it, but must not outgrow it.
    if plan.get("utilization") is None:
        check(synthesized <= TARGET_UTILIZATION + UTILIZATION_TOLERANCE,
              f"synthesized utilization {synthesized:.3f} over the {TARGET_UTILIZATION} that fixed the outline")
    else:
        check(abs(synthesized - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
              f"synthesized utilization {synthesized:.3f}, target {TARGET_UTILIZATION}")
    check(placed <= PLACED_UTILIZATION_LIMIT, f"placed utilization {placed:.3f} over {PLACED_UTILIZATION_LIMIT}")


# MACROS

def check_macros(block, unit, plan):
    boxes = {}
    groups = {"staging": [], "reorder": []}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        name = inst.getName()
        group = "staging" if "staging" in name else "reorder" if "reorder" in name else None
        if not check(group is not None, f"macro {name} is neither a staging nor a reorder bank"):
            continue
        groups[group].append(inst)
    slots = plan["macros"]
    for group in groups:
        groups[group].sort(key=lambda inst: bank_key(inst.getName()))
    for slot in slots:
        members = groups[slot["group"]]
        if not check(slot["index"] < len(members), f"no {slot['group']} bank {slot['index']}"):
            continue
        inst = members[slot["index"]]
        box = inst.getBBox()
        where = (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit)
        boxes[inst.getName()] = where
        label = f"{slot['group']} {slot['index']} ({inst.getName()})"
        check(inst.getOrient() == slot["orient"], f"{label} is {inst.getOrient()}, planned {slot['orient']}")
        check(abs(where[0] - slot["x"]) < 0.005, f"{label} at x {where[0]}, planned {slot['x']}")
        check(abs(where[1] - slot["y"]) < 0.3, f"{label} at y {where[1]}, planned {slot['y']}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{label} is not fixed")
    rows = {round(box[1], 3) for box in boxes.values()}
    check(len(rows) == 1, f"macros are not in one row: {sorted(rows)}")
    check(len(boxes) == len(slots), f"{len(boxes)} macros for {len(slots)} slots")
    margin = plan["margin_um"]
    if boxes:
        check(abs(min(box[0] for box in boxes.values()) - margin) < 0.005, "S0 is not flush with the west core edge")

    # Keep-outs: no row and no standard cell within the halo of a macro.
    for name, box in boxes.items():
        halo = (box[0] - MACRO_HALO_UM, box[1] - MACRO_HALO_UM, box[2] + MACRO_HALO_UM, box[3] + MACRO_HALO_UM)
        for row in block.getRows():
            rbox = row.getBBox()
            rect = (rbox.xMin() / unit, rbox.yMin() / unit, rbox.xMax() / unit, rbox.yMax() / unit)
            check(not overlaps(rect, halo), f"row {row.getName()} enters the keep-out of {name}")
    soft = [b for b in block.getBlockages() if b.isSoft()]
    check(len(soft) >= len(plan["channels"]), f"{len(soft)} soft blockages for {len(plan['channels'])} channel mouths")
    return boxes


# PINS

def pin_box(bterm, unit):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return (box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit,
                    box.getTechLayer().getName())
    return None


def check_pins(block, unit, plan, scheduler_path):
    width, height = plan["width_um"], plan["height_um"]
    slots = {(s["group"], s["index"]): s for s in plan["macros"]}
    macro_width = slots[("staging", 1)]["x"] - slots[("staging", 0)]["x"] - 16.0
    staging_span = (slots[("staging", 0)]["x"], slots[("staging", 1)]["x"] + macro_width)
    reorder_span = (slots[("reorder", 0)]["x"], max(s["x"] for s in plan["macros"]) + macro_width)
    low, high = SIGNAL_LAYERS
    positions = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm, unit)
        if not check(box is not None, f"port {name} has no pin"):
            continue
        x0, y0, x1, y1, layer = box
        positions[name] = box
        level = int(layer[1:])
        check(int(low[1:]) <= level <= int(high[1:]), f"pin {name} on {layer}, outside {low}..{high}")
        if re.match(r"(axi|ring|scan)_|rst_n$|ring_clk$", name):
            check(x0 < 1e-3, f"pin {name} is not on the west edge")
        elif name.startswith("dfi_wrdata"):
            check(y0 < 1e-3 and staging_span[0] - 1 <= x0 <= staging_span[1] + 1,
                  f"pin {name} is not on the south edge under the staging pair")
        elif name == "clk":
            check(abs(y1 - height) < 1e-3, f"pin {name} is not on the north edge")
        elif name.startswith("dfi_rd"):
            check(y0 < 1e-3 and reorder_span[0] - 1 <= x0 <= reorder_span[1] + 1,
                  f"pin {name} is not on the south edge under the reorder pairs")
    edge = None
    order = {"west": [], "south": []}
    for line in Path(scheduler_path).read_text().splitlines():
        heading = re.match(r"#\s*notch\s+(west|south)\s+edge", line, re.I)
        if heading:
            edge = heading.group(1).lower()
        elif line.strip() and not line.startswith("#"):
            order[edge].append(line.strip())
    for name in order["west"]:
        box = positions.get(name)
        check(box is not None and abs(box[2] - width / 2) < 1e-3 and box[1] >= height / 2 - 1e-3,
              f"pin {name} is not on the notch's west edge")
    for name in order["south"]:
        box = positions.get(name)
        check(box is not None and abs(box[3] - height / 2) < 1e-3 and box[0] >= width / 2 - 1e-3,
              f"pin {name} is not on the notch's south edge")
    for edge, along in (("west", 1), ("south", 0)):
        places = [positions[name][along] for name in order[edge] if name in positions]
        check(places == sorted(places), f"notch {edge} edge pins are not in the scheduler's order")
    scheduler = {name for name in positions if name.startswith("sch_")}
    check(scheduler == set(order["west"] + order["south"]), "scheduler pins and the pin order file differ")


# LAYERS

def check_layers(block, settings):
    check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0],
          f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, planned {SIGNAL_LAYERS[0]}")
    check(settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[1],
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, planned {SIGNAL_LAYERS[1]}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                check(layer is None or layer.getName() not in SUPPLY_ONLY_LAYERS,
                      f"signal net {net.getName()} has a special wire on {layer.getName()}")
        wire = net.getWire()
        if wire is not None:
            for shape in wire.getShapes() if hasattr(wire, "getShapes") else []:
                pass
    supplies = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        layers = set()
        if check(net is not None, f"no {name} net"):
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.getTechLayer() is not None:
                        layers.add(box.getTechLayer().getName())
        supplies[name] = layers
        check(set(SUPPLY_ONLY_LAYERS) <= layers, f"{name} has no mesh on {' and '.join(SUPPLY_ONLY_LAYERS)}")
        pins = block.findBTerm(name)
        pin_layers = {box.getTechLayer().getName() for bpin in pins.getBPins() for box in bpin.getBoxes()} if pins else set()
        check(pin_layers == {"M9"}, f"{name} block pins on {sorted(pin_layers)}, planned M9")


# SCAN CHAINS

def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        following = inst.findITerm("CLK") or inst.findITerm("A")
        if following is None:
            return None
        net = following.getNet()
    return None


def behind_buffers(net):
    """Every net that net reaches through buffers and inverters alone."""
    found, seen, pending = [], set(), [net]
    while pending and len(found) < 4096:
        net = pending.pop(0)
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found.append(net)
        for term in net.getITerms():
            inst = term.getInst()
            if term.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "INV")):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return found


def next_link(net):
    scan_inputs, ports = [], []
    for reached in behind_buffers(net):
        ports += [bterm.getName() for bterm in reached.getBTerms() if bterm.getIoType() == "OUTPUT"]
        for term in reached.getITerms():
            inst = term.getInst()
            if not inst.getMaster().getName().startswith("SDFH"):
                continue
            scan_input = inst.findITerm("SI").getNet()
            # A second synchronizer stage takes its SI from its own D.
            if term.getMTerm().getName() == "SI" or (term.getMTerm().getName() == "D" and scan_input == reached):
                if inst not in scan_inputs:
                    scan_inputs.append(inst)
    return scan_inputs, ports


def check_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    chains = []
    planned = sum(PLANNED_CHAINS.values())
    for index in range(planned):
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            chains.append(None)
            continue
        net, members, ports = start.getNet(), [], []
        for _ in range(len(flops) + 1):
            following, ports = next_link(net)
            if not following:
                break
            check(len(following) == 1, f"chain {index} forks after {len(members)} flops")
            members.append(following[0])
            net = following[0].findITerm("QN").getNet()
            if net is None:
                break
        chains.append((members, ports))
    if not any(chain and chain[0] for chain in chains):
        notes.append(f"scan chains not stitched yet: {planned} planned, not checked")
        return
    expected = [clock for clock, count in PLANNED_CHAINS.items() for _ in range(count)]
    on_chain = set()
    for index, chain in enumerate(chains):
        if not check(chain is not None and chain[0], f"scan chain {index} is empty"):
            continue
        members, ports = chain
        check(f"scan_out[{index}]" in ports, f"scan chain {index} does not end at scan_out[{index}]")
        clocks = {clock_root(flop.findITerm("CLK")) for flop in members}
        check(clocks == {expected[index]}, f"scan chain {index} runs on {sorted(map(str, clocks))}, "
                                           f"planned {expected[index]}")
        on_chain.update(flop.getName() for flop in members)
    lengths = [len(chain[0]) if chain else 0 for chain in chains]
    notes.append(f"{len(chains)} scan chains of {min(lengths)} to {max(lengths)} flops, "
                 f"{len(on_chain)} of {len(flops)} scan flops on them")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", nargs="?", default=BUILD / "results/asap7/ibecc/base/3_3_place_gp.odb")
    parser.add_argument("--config", default=ROOT / "flow/config.mk")
    parser.add_argument("--floorplan", default=BUILD / "floorplan/floorplan.json")
    parser.add_argument("--scheduler-pins", default=ROOT / "floorplan/scheduler_pins.txt")
    args = parser.parse_args()

    for path in (args.odb, args.config, args.floorplan, args.scheduler_pins):
        if not Path(path).is_file():
            print(f"check_floorplan: FAIL: {path} is missing")
            sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(args.odb))
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    plan = json.loads(Path(args.floorplan).read_text())
    settings = read_config(args.config)

    core_area = check_outline(block, unit, plan)
    check_utilization(block, unit, core_area, plan)
    check_macros(block, unit, plan)
    check_pins(block, unit, plan, args.scheduler_pins)
    check_layers(block, settings)
    check_chains(block)

    for note in notes:
        print(f"check_floorplan: {note}")
    for failure in failures:
        print(f"check_floorplan: FAIL: {failure}")
    print(f"check_floorplan: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
