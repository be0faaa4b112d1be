#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# KIT GRID (um)
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {  # layer: (direction, offset, pitch)
    "M4": ("horizontal", 0.012, 0.048),
    "M5": ("vertical", 0.012, 0.048),
    "M6": ("horizontal", 0.016, 0.064),
    "M7": ("vertical", 0.016, 0.064),
}
PIN_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
PIN_LENGTH = 0.4
MIN_PIN_TRACKS = 4           # closest pin spacing, in tracks of the pin's layer
MAX_PIN_PITCH = 0.48         # wider spacing only lengthens the port register's fan-in

# OUTLINE
TRIAL_WIDTH = 320.0
TARGET_UTILIZATION = 0.46
MARGIN = 2.16                # die edge to core edge, 40 sites and 8 rows
WIDTH_STEP = 4.32            # keeps W/2 and W/4 on the site and row grid
BAND_ABOVE_MACROS = 10.0     # least room between the macro row and the notch's core edge
EAST_OF_MACROS = 40.0        # least room east of the macro row for the reorder control

# MACROS
MACRO = "fakeram7_64x256"
MACRO_SIZE = (33.25, 46.8)
MACRO_LIFT = 12.0            # macro row above the south core edge
CHANNEL = 16.0               # between facing pin edges
STAGING_BANKS = 2
REORDER_BANKS = 4

# CLOCK PIN
# The clock sinks of a placed design lie around (116.5, 113.7) um, since the
# logic fills the west rectangle. The north edge straight above that point is
# the nearest outer edge: 83 um of trunk, against 116 um from the west edge
# and 164 um from the south edge between the DFI read lanes.
CLOCK_PIN_X = 116.5

# POWER FEED
BUMP_PITCH = 50.0            # between bumps of one rail
PAD_SIZE = 16.0


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def polygon_area(points):
    total = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        total += x0 * y1 - x1 * y0
    return abs(total) / 2


def outline(width):
    height = width / 2
    die = [(0, 0), (width, 0), (width, height / 2), (width / 2, height / 2), (width / 2, height), (0, height)]
    m = MARGIN
    core = [(m, m), (width - m, m), (width - m, height / 2 - m), (width / 2 - m, height / 2 - m),
            (width / 2 - m, height - m), (m, height - m)]
    return die, core


def macro_row_width():
    banks = STAGING_BANKS + REORDER_BANKS
    return banks * MACRO_SIZE[0] + (banks // 2) * CHANNEL


def smallest_width():
    # The macro row and the band above it must fit below the notch, and the
    # row plus the reorder control must fit across the south half.
    lift = snap_up(MACRO_LIFT, ROW_HEIGHT)
    by_height = 4 * (2 * MARGIN + lift + MACRO_SIZE[1] + BAND_ABOVE_MACROS)
    by_width = 2 * MARGIN + macro_row_width() + EAST_OF_MACROS
    return snap_up(max(by_height, by_width), WIDTH_STEP)


def choose_width(cell_area, macro_count):
    macro_area = macro_count * MACRO_SIZE[0] * MACRO_SIZE[1]
    width = smallest_width()
    while True:
        _, core = outline(width)
        if (cell_area + macro_area) / polygon_area(core) <= TARGET_UTILIZATION:
            return width
        width += WIDTH_STEP


# SYNTHESIS RESULTS

def read_synth_area(stat_path, liberty_path):
    text = Path(stat_path).read_text()
    total = re.findall(r"Chip area for (?:top )?module '\\?\S+': ([0-9.eE+-]+)", text)
    if not total:
        sys.exit(f"floorplan: no chip area in {stat_path}")
    count = re.search(rf"^\s*(\d+)\s+\S+\s+{MACRO}\s*$", text, re.M)
    macros = int(count.group(1)) if count else 0
    macro_liberty_area = float(re.search(r"area\s*:\s*([0-9.]+)", Path(liberty_path).read_text()).group(1))
    return float(total[-1]) - macros * macro_liberty_area, macros


def read_ports(netlist_path, top):
    text = Path(netlist_path).read_text()
    body = re.search(rf"module\s+{top}\s*\(.*?\);(.*?)endmodule", text, re.S)
    if not body:
        sys.exit(f"floorplan: module {top} not found in {netlist_path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([A-Za-z_][\w$]*)\s*;", body.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports[name] = (direction, [f"{name}[{i}]" for i in range(low, high + 1)])
        else:
            ports[name] = (direction, [name])
    return ports


# PIN ORDER

def bits(ports, *names):
    found = []
    for name in names:
        if name not in ports:
            sys.exit(f"floorplan: port {name} is missing from the netlist")
        found += ports[name][1]
    return found


def byte_lanes(ports, data, mask):
    data_bits = bits(ports, data)
    mask_bits = bits(ports, mask)
    if len(data_bits) != 8 * len(mask_bits):
        sys.exit(f"floorplan: {data} and {mask} do not form byte lanes")
    lanes = []
    for lane, strobe in enumerate(mask_bits):
        lanes += data_bits[8 * lane:8 * lane + 8] + [strobe]
    return lanes


def chain_pairs(ports):
    inputs, outputs = bits(ports, "scan_in"), bits(ports, "scan_out")
    return [pin for pair in zip(inputs, outputs) for pin in pair]


def read_scheduler_order(path):
    edges, edge = {}, None
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line.startswith("#"):
            heading = re.match(r"#\s*notch\s+(west|south)\s+edge", line, re.I)
            edge = f"notch_{heading.group(1).lower()}" if heading else None
            continue
        if line:
            if edge is None:
                sys.exit(f"floorplan: {path} names a pin before an edge heading")
            edges.setdefault(edge, []).append(line)
    return edges


def pin_order(ports, scheduler_path):
    west = (["scan_en", "scan_mode"] + chain_pairs(ports)
            + bits(ports, "ring_clk", "ring_rst_n", "ring_node_id", "ring_in_valid", "ring_in_data",
                   "ring_out_valid", "ring_out_data")
            + byte_lanes(ports, "axi_wdata", "axi_wstrb") + bits(ports, "axi_wlast", "axi_wvalid", "axi_wready")
            + bits(ports, "axi_awid", "axi_awaddr", "axi_awlen", "axi_awsize", "axi_awburst", "axi_awvalid",
                   "axi_awready", "axi_bid", "axi_bresp", "axi_bvalid", "axi_bready")
            + bits(ports, "rst_n")
            + bits(ports, "axi_arid", "axi_araddr", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arvalid",
                   "axi_arready")
            + bits(ports, "axi_rid", "axi_rdata", "axi_rresp", "axi_rlast", "axi_rvalid", "axi_rready"))
    dfi_write = byte_lanes(ports, "dfi_wrdata", "dfi_wrdata_mask") + bits(ports, "dfi_wrdata_en")
    read_data = bits(ports, "dfi_rddata")
    half = len(read_data) // 2
    dfi_read = read_data[:half] + bits(ports, "dfi_rddata_valid") + read_data[half:]
    scheduler = read_scheduler_order(scheduler_path)
    order = {"west": west, "north": bits(ports, "clk"), "dfi_write": dfi_write, "dfi_read": dfi_read,
             "notch_west": scheduler.get("notch_west", []), "notch_south": scheduler.get("notch_south", [])}

    every = [pin for direction, names in ports.values() for pin in names]
    placed = [pin for pins in order.values() for pin in pins]
    missing = sorted(set(every) - set(placed))
    unknown = sorted(set(placed) - set(every))
    repeated = sorted({pin for pin in placed if placed.count(pin) > 1})
    if missing or unknown or repeated:
        sys.exit(f"floorplan: pins without a place {missing[:8]}, unknown {unknown[:8]}, twice {repeated[:8]}")
    return order


# PIN PLACEMENT

def on_track(layer, value):
    _, offset, pitch = TRACKS[layer]
    return offset + round((value - offset) / pitch) * pitch


def spread(names, layers, start, end, edge, fixed):
    """Spread names over [start, end] along an edge, alternating over layers."""
    pins, pitches = [], {}
    for index, layer in enumerate(layers):
        share = names[index::len(layers)]
        if not share:
            continue
        track = TRACKS[layer][2]
        pitch = min(snap_down((end - start) / len(share), track), snap_down(MAX_PIN_PITCH, track))
        if pitch < MIN_PIN_TRACKS * track - 1e-9:
            sys.exit(f"floorplan: {len(share)} pins on {layer} need {len(share) * MIN_PIN_TRACKS * track:.1f} um "
                     f"of the {end - start:.1f} um on the {edge} edge")
        first = (start + end) / 2 - pitch * (len(share) - 1) / 2
        pitches[layer] = round(pitch, 4)
        for position, name in enumerate(share):
            along = round(on_track(layer, first + position * pitch), 4)
            x, y = (fixed, along) if TRACKS[layer][0] == "horizontal" else (along, fixed)
            if TRACKS[layer][0] == "horizontal":
                size = (PIN_LENGTH, PIN_WIDTH[layer])
            else:
                size = (PIN_WIDTH[layer], PIN_LENGTH)
            pins.append({"name": name, "layer": layer, "x": x, "y": y, "size": size, "edge": edge})
    return pins, pitches


def place_pins(order, width):
    height = width / 2
    m = MARGIN
    row_start = m
    staging_end = m + STAGING_BANKS * MACRO_SIZE[0] + CHANNEL
    reorder_end = m + macro_row_width()
    groups = [
        ("west", order["west"], ["M4", "M6"], m, height - m, PIN_LENGTH / 2),
        ("north", order["north"], ["M5"], CLOCK_PIN_X - 1.0, CLOCK_PIN_X + 1.0, height - PIN_LENGTH / 2),
        ("south", order["dfi_write"], ["M5"], row_start, staging_end, PIN_LENGTH / 2),
        ("south", order["dfi_read"], ["M5"], staging_end, reorder_end, PIN_LENGTH / 2),
    ]
    pins, pitches = [], {}
    for edge, names, layers, start, end, fixed in groups:
        placed, used = spread(names, layers, start, end, edge, fixed)
        pins += placed
        pitches[f"{edge}:{names[0]}"] = used

    # Scheduler pins run outwards from the notch's inner corner in file order.
    for edge, layer in (("notch_west", "M4"), ("notch_south", "M5")):
        names = order[edge]
        track = TRACKS[layer][2]
        pitch = snap_down(MAX_PIN_PITCH, track)
        for position, name in enumerate(names):
            along = round(on_track(layer, height / 2 + m + position * pitch if edge == "notch_west"
                                   else width / 2 + m + position * pitch), 4)
            if edge == "notch_west":
                pins.append({"name": name, "layer": layer, "x": width / 2 - PIN_LENGTH / 2, "y": along,
                             "size": (PIN_LENGTH, PIN_WIDTH[layer]), "edge": edge})
            else:
                pins.append({"name": name, "layer": layer, "x": along, "y": height / 2 - PIN_LENGTH / 2,
                             "size": (PIN_WIDTH[layer], PIN_LENGTH), "edge": edge})
        if names:
            pitches[f"{edge}:{names[0]}"] = {layer: pitch}
    return pins, pitches


# MACRO SLOTS

def macro_slots():
    """West to east: S0 S1 R0 R1 R2 R3, pairs facing a channel, backs abutted."""
    y = MARGIN + snap_up(MACRO_LIFT, ROW_HEIGHT)
    slots, x = [], MARGIN
    names = [("staging", i) for i in range(STAGING_BANKS)] + [("reorder", i) for i in range(REORDER_BANKS)]
    for position, (group, index) in enumerate(names):
        facing_east = position % 2 == 0
        slots.append({"group": group, "index": index, "x": round(x, 4), "y": round(y, 4),
                      "orient": "MY" if facing_east else "R0"})
        x += MACRO_SIZE[0] + (CHANNEL if facing_east else 0.0)
    return slots


def channels(slots):
    found = []
    for west, east in zip(slots[0::2], slots[1::2]):
        found.append((round(west["x"] + MACRO_SIZE[0], 4), round(west["y"], 4),
                      round(east["x"], 4), round(west["y"] + MACRO_SIZE[1], 4)))
    return found


# OUTPUT

def tcl_list(values):
    return "{" + " ".join(tcl_list(v) if isinstance(v, (list, tuple)) else str(v) for v in values) + "}"


def write_geometry(args):
    if args.width:
        width, cell_area, macros = args.width, None, STAGING_BANKS + REORDER_BANKS
    else:
        cell_area, macros = read_synth_area(args.stat, args.macro_liberty)
        if macros != STAGING_BANKS + REORDER_BANKS:
            sys.exit(f"floorplan: the netlist has {macros} {MACRO} macros, the floorplan holds "
                     f"{STAGING_BANKS + REORDER_BANKS}")
        width = choose_width(cell_area, macros)
    width = round(width, 4)
    height = round(width / 2, 4)
    die, core = outline(width)
    core_area = polygon_area(core)
    macro_area = macros * MACRO_SIZE[0] * MACRO_SIZE[1]
    ports = read_ports(args.netlist, args.top)
    pins, pitches = place_pins(pin_order(ports, args.scheduler_pins), width)
    slots = macro_slots()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    flat = lambda points: " ".join(f"{x:.4f} {y:.4f}" for x, y in points)
    (out / "geometry.mk").write_text(f"export DIE_AREA = {flat(die)}\nexport CORE_AREA = {flat(core)}\n")

    lines = [f"set floorplan_width {width}", f"set floorplan_height {height}",
             f"set floorplan_margin {MARGIN}",
             f"set floorplan_die {tcl_list(die)}", f"set floorplan_core {tcl_list(core)}",
             f"set macro_master {MACRO}",
             "set macro_slots {"]
    lines += [f"  {{{s['group']} {s['index']} {s['x']} {s['y']} {s['orient']}}}" for s in slots]
    lines += ["}", f"set macro_channels {tcl_list(channels(slots))}", "set pin_places {"]
    lines += [f"  {{{p['name']} {p['layer']} {p['x']} {p['y']} {p['size'][0]} {p['size'][1]}}}" for p in pins]
    lines += ["}"]
    (out / "geometry.tcl").write_text("\n".join(lines) + "\n")

    summary = {
        "width_um": width, "height_um": height, "margin_um": MARGIN,
        "die_area_um2": round(polygon_area(die), 2), "core_area_um2": round(core_area, 2),
        "bounding_box_um2": round(width * height, 2),
        "cell_area_um2": cell_area and round(cell_area, 2), "macro_area_um2": round(macro_area, 2),
        "utilization": cell_area and round((cell_area + macro_area) / core_area, 4),
        "target_utilization": TARGET_UTILIZATION,
        "macros": slots, "channels": channels(slots), "pin_pitch_um": pitches,
        "pins": {edge: sum(1 for p in pins if p["edge"] == edge) for edge in
                 ("west", "north", "south", "notch_west", "notch_south")},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: W {width} um, H {height} um, core {core_area:.0f} um2, "
          f"utilization {summary['utilization'] or 'trial'}, pitches {pitches}")


# POWER FEED POINTS

def write_sources(args):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / unit, die.dy() / unit

    def inside(x, y):
        half = PAD_SIZE / 2
        corners = [(x - half, y - half), (x + half, y - half), (x - half, y + half), (x + half, y + half)]
        return all(0 <= cx <= width and 0 <= cy <= height and not (cx > width / 2 and cy > height / 2)
                   for cx, cy in corners)

    straps = {}
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        centres = set()
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer()
                if box.isVia() or layer is None or layer.getName() != "M9":
                    continue
                centres.add(round((box.xMin() + box.xMax()) / 2 / unit, 3))
        straps[name] = sorted(centres)
        if not centres:
            sys.exit(f"floorplan: {name} has no M9 straps in {args.odb}")

    # Bumps of one rail stand BUMP_PITCH apart, the two rails staggered by
    # half of it, so that rows alternate between the rails every half pitch.
    # The lattice's origin on the block is chosen so that both rails keep the
    # same number of bumps and feed points inside the L, no row lies within a
    # pad's half-width of the notch edge, and the rows stand as far from that
    # edge as the half pitch allows. Each bump feeds every strap of its own
    # net under its pad.
    def lattice(origin_x, origin_y):
        found = {"VDD": [], "VSS": []}
        for name, shift in (("VDD", 0.0), ("VSS", BUMP_PITCH / 2)):
            for row in range(-1, int(height // BUMP_PITCH) + 2):
                y = origin_y + shift + row * BUMP_PITCH
                for column in range(-1, int(width // BUMP_PITCH) + 2):
                    x = origin_x + shift + column * BUMP_PITCH
                    if not inside(x, y):
                        continue
                    bump = [["M9", strap, round(y, 3)] for strap in straps[name] if abs(strap - x) <= PAD_SIZE / 2]
                    found[name].append(bump)
        return found

    notch_y = height / 2
    step = 0.5
    best = None
    for i in range(int(BUMP_PITCH / step)):
        for j in range(int(BUMP_PITCH / step)):
            origin_x, origin_y = round(i * step, 3), round(j * step, 3)
            rows = [origin_y + k * BUMP_PITCH / 2 for k in range(-2, int(2 * height // BUMP_PITCH) + 2)]
            clearance = min(abs(y - notch_y) for y in rows)
            if clearance < PAD_SIZE / 2:
                continue
            found = lattice(origin_x, origin_y)
            bumps = {name: len(pads) for name, pads in found.items()}
            points = {name: sum(len(pad) for pad in pads) for name, pads in found.items()}
            key = (bumps["VDD"] == bumps["VSS"], points["VDD"] == points["VSS"], min(bumps.values()),
                   min(points.values()), round(clearance, 2), -origin_x, -origin_y)
            if best is None or key > best[0]:
                best = (key, origin_x, origin_y, found)
    if best is None or not best[0][0]:
        sys.exit("floorplan: no bump lattice origin gives both rails the same bump count")
    _, origin_x, origin_y, found = best
    sources = {name: [point for pad in pads for point in pad] for name, pads in found.items()}
    lines = ["[power]"]
    for name, points in sources.items():
        if not points:
            sys.exit(f"floorplan: no bump of {name} lands on the die")
        lines.append(f"sources.{name} = [" + ", ".join(f'["M9", {x}, {y}]' for _, x, y in points) + "]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"floorplan: lattice origin ({origin_x}, {origin_y}) um, bumps VDD {len(found['VDD'])} VSS {len(found['VSS'])}, "
          f"{len(sources['VDD'])} VDD and {len(sources['VSS'])} VSS feed points in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    geometry = commands.add_parser("geometry")
    geometry.add_argument("--netlist", required=True)
    geometry.add_argument("--stat")
    geometry.add_argument("--macro-liberty")
    geometry.add_argument("--width", type=float, help="fixed outline width, for a trial floorplan")
    geometry.add_argument("--scheduler-pins", required=True)
    geometry.add_argument("--top", default="ibecc")
    geometry.add_argument("--out", required=True)
    sources = commands.add_parser("sources")
    sources.add_argument("--odb", required=True)
    sources.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "geometry":
        if not args.width and not (args.stat and args.macro_liberty):
            parser.error("geometry needs --stat and --macro-liberty, or --width")
        write_geometry(args)
    else:
        write_sources(args)


if __name__ == "__main__":
    main()
