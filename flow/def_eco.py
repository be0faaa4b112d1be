#!/usr/bin/env python3
"""DEF rewriting for the routed ECO (flow/route_eco.tcl)."""

import argparse
import re
import sys

TOKEN = re.compile(r'\(|\)|;|[^\s();]+')


class DefError(Exception):
    pass


def read_layers(path):
    widths = {}
    vias = {}
    masters = {}
    taken = {}
    with open(path) as layers:
        for line in layers:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'layer':
                widths[fields[1]] = int(fields[2])
            elif fields[0] == 'via':
                vias[fields[1]] = (fields[2], fields[3])
            elif fields[0] == 'master':
                masters[fields[1]] = (int(fields[2]), int(fields[3]))
            elif fields[0] == 'taken':
                taken[fields[1]] = fields[2:]
            else:
                raise DefError(f'{path}: unread line: {line.strip()}')
    return widths, vias, (masters, taken)


# NET STATEMENTS
# Yields each line of the DEF outside the NETS section as it is, and each
# net statement of that section as one string.
def split_def(lines):
    in_nets = False
    statement = []
    for line in lines:
        if not in_nets:
            yield 'line', line
            if line.startswith('NETS '):
                in_nets = True
            continue
        if line.startswith('END NETS'):
            if statement:
                raise DefError('net statement without its ";" before END NETS')
            in_nets = False
            yield 'line', line
            continue
        statement.append(line)
        if line.rstrip().endswith(';'):
            yield 'net', ''.join(statement)
            statement = []


def parse_net(text):
    tokens = TOKEN.findall(text)
    if not tokens or tokens[0] != '-':
        raise DefError(f'unread net statement: {text[:80]}')
    name = tokens[1]
    position = 2
    pins = []
    while tokens[position] == '(':
        close = tokens.index(')', position)
        pins.append(tokens[position + 1:close])
        position = close + 1
    options = {}
    routing = None
    while tokens[position] != ';':
        if tokens[position] != '+':
            raise DefError(f'net {name}: unread token {tokens[position]}')
        keyword = tokens[position + 1]
        end = position + 2
        while tokens[end] not in ('+', ';'):
            end += 1
        if keyword == 'ROUTED':
            routing = tokens[position + 2:end]
        elif keyword in ('USE', 'SOURCE', 'WEIGHT', 'NONDEFAULTRULE'):
            options[keyword] = tokens[position + 2:end]
        else:
            raise DefError(f'net {name}: unsupported option + {keyword}')
        position = end
    return name, pins, options, routing


# ROUTING
# A path of regular wiring: a layer, points with an optional extension (half
# the width by default), vias at a point, and rectangles relative to a point.
def parse_routing(name, tokens):
    paths = []
    position = 0
    while position < len(tokens):
        if tokens[position] == 'NEW':
            position += 1
        layer = tokens[position]
        position += 1
        taper = False
        if position < len(tokens) and tokens[position] == 'TAPER':
            taper = True
            position += 1
        items = []
        while position < len(tokens) and tokens[position] != 'NEW':
            token = tokens[position]
            if token == '(':
                close = tokens.index(')', position)
                items.append(('point', tokens[position + 1:close]))
                position = close + 1
            elif token == 'RECT':
                if tokens[position + 1] != '(' or tokens[position + 6] != ')':
                    raise DefError(f'net {name}: unread RECT')
                items.append(('rect', [int(value) for value in tokens[position + 2:position + 6]]))
                position += 7
            elif token in ('MASK', 'VIRTUAL', 'TAPER', 'TAPERRULE', 'STYLE'):
                raise DefError(f'net {name}: unsupported routing keyword {token}')
            else:
                items.append(('via', token))
                position += 1
        paths.append((layer, taper, items))
    return paths


def resolve_points(name, paths, vias):
    """Routing with absolute points, each (x, y, extension or None)."""
    resolved = []
    for layer, taper, items in paths:
        x = y = None
        current = layer
        steps = []
        for kind, value in items:
            if kind == 'point':
                if len(value) not in (2, 3):
                    raise DefError(f'net {name}: unread point {value}')
                x = x if value[0] == '*' else int(value[0])
                y = y if value[1] == '*' else int(value[1])
                if x is None or y is None:
                    raise DefError(f'net {name}: "*" in a first point')
                extension = int(value[2]) if len(value) == 3 else None
                steps.append(('point', current, x, y, extension))
            elif kind == 'via':
                if value not in vias:
                    raise DefError(f'net {name}: unknown via {value}')
                bottom, top = vias[value]
                following = top if current == bottom else bottom
                steps.append(('via', current, x, y, value, following))
                current = following
            else:
                steps.append(('rect', current, x, y, value))
        resolved.append((taper, steps))
    return resolved


def even_box(x1, y1, x2, y2):
    # A special wire is written as a path with its centre on the grid, so an
    # odd side is widened by one unit. The shape only blocks the router.
    if (x2 - x1) % 2:
        x2 += 1
    if (y2 - y1) % 2:
        y2 += 1
    return x1, y1, x2, y2


def shapes(name, paths, rule_widths, default_widths, vias):
    """Rectangles and vias of one net's regular wiring. A tapered path has
    the default widths."""
    boxes = []
    via_places = []
    for taper, steps in resolve_points(name, paths, vias):
        widths = default_widths if taper else rule_widths
        previous = None
        for step in steps:
            kind, current = step[0], step[1]
            if kind == 'point':
                _, _, x, y, extension = step
                if current not in widths:
                    raise DefError(f'net {name}: unknown layer {current}')
                half = widths[current] // 2
                extension = half if extension is None else extension
                if previous is not None and previous[0] == current:
                    _, px, py, pext = previous
                    if px != x and py != y:
                        raise DefError(f'net {name}: diagonal segment')
                    if py == y:
                        low, high = sorted([(px, pext), (x, extension)])
                        boxes.append((current, low[0] - low[1], y - half, high[0] + high[1], y + half))
                    else:
                        low, high = sorted([(py, pext), (y, extension)])
                        boxes.append((current, x - half, low[0] - low[1], x + half, high[0] + high[1]))
                previous = (current, x, y, extension)
            elif kind == 'via':
                _, _, x, y, via, following = step
                via_places.append((current, x, y, via))
                previous = (following, x, y, widths[following] // 2)
            else:
                _, _, x, y, (dx1, dy1, dx2, dy2) = step
                boxes.append((current, x + dx1, y + dy1, x + dx2, y + dy2))
    return boxes, via_places


def special_statement(name, pins, options, boxes, via_places):
    lines = [f'    - {name}' + ''.join(f' ( {" ".join(pin)} )' for pin in pins)]
    use = options.get('USE', ['SIGNAL'])
    lines.append(f'      + USE {" ".join(use)}')
    parts = []
    for layer, x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = even_box(x1, y1, x2, y2)
        if x2 - x1 >= y2 - y1:
            centre = (y1 + y2) // 2
            parts.append(f'{layer} {y2 - y1} ( {x1} {centre} ) ( {x2} {centre} )')
        else:
            centre = (x1 + x2) // 2
            parts.append(f'{layer} {x2 - x1} ( {centre} {y1} ) ( {centre} {y2} )')
    for layer, x, y, via in via_places:
        parts.append(f'{layer} 0 ( {x} {y} ) {via}')
    if parts:
        lines.append('      + ROUTED ' + '\n      NEW '.join(parts))
    return '\n'.join(lines) + ' ;\n'


# WINDOWS
# The router's session needs only the places that the nets to route can
# reach. Each such net gets a window, the box of its cells and ports grown
# by the margin, on a grid of 1 um tiles. Components, held wiring and power
# wiring are kept where they reach the windows grown by one tile, and every
# routing layer is obstructed outside the windows, so that the router can
# neither leave them nor meet a shape that was left out. The rule check of
# flow/route_eco.tcl judges the result in the whole database.
TILE = 1000


def in_polygon(x, y, polygon):
    """Whether a point lies inside a rectilinear polygon (ray to +x)."""
    count = 0
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and min(ay, by) <= y < max(ay, by) and x < ax:
            count += 1
    return count % 2 == 1


class Region:
    def __init__(self, die, margin, polygon):
        self.polygon = polygon
        self.x0, self.y0, self.x1, self.y1 = die
        self.nx = (self.x1 - self.x0 + TILE - 1) // TILE
        self.ny = (self.y1 - self.y0 + TILE - 1) // TILE
        self.margin = margin
        self.inside = bytearray(self.nx * self.ny)
        self.near = None

    def span(self, low, high, origin, count):
        first = max((low - origin) // TILE, 0)
        last = min((high - origin) // TILE, count - 1)
        return first, last

    def add(self, box):
        x1, y1, x2, y2 = box
        i1, i2 = self.span(x1 - self.margin, x2 + self.margin, self.x0, self.nx)
        j1, j2 = self.span(y1 - self.margin, y2 + self.margin, self.y0, self.ny)
        # Only tiles whose centre lies in the die.
        for j in range(j1, j2 + 1):
            row = j * self.nx
            y = self.y0 + j * TILE + TILE // 2
            for i in range(i1, i2 + 1):
                if not self.inside[row + i] and in_polygon(self.x0 + i * TILE + TILE // 2, y, self.polygon):
                    self.inside[row + i] = 1

    def grow(self):
        """The windows grown by one tile, where shapes are kept."""
        near = bytearray(self.inside)
        for j in range(self.ny):
            for i in range(self.nx):
                if self.inside[j * self.nx + i]:
                    for dj in (-1, 0, 1):
                        for di in (-1, 0, 1):
                            jj, ii = j + dj, i + di
                            if 0 <= jj < self.ny and 0 <= ii < self.nx:
                                near[jj * self.nx + ii] = 1
        self.near = near

    def reaches(self, box):
        x1, y1, x2, y2 = box
        if x2 < self.x0 or y2 < self.y0:
            return False
        i1, i2 = self.span(x1, x2, self.x0, self.nx)
        j1, j2 = self.span(y1, y2, self.y0, self.ny)
        if i1 > i2 or j1 > j2:
            return False
        for j in range(j1, j2 + 1):
            row = j * self.nx
            if any(self.near[row + i1:row + i2 + 1]):
                return True
        return False

    def outside(self):
        """Boxes that cover every tile outside the windows: runs of each
        tile row, merged with the same run of the rows above."""
        done = []
        open_runs = {}
        for j in range(self.ny + 1):
            runs = set()
            if j < self.ny:
                row = j * self.nx
                i = 0
                while i < self.nx:
                    if self.inside[row + i]:
                        i += 1
                        continue
                    start = i
                    while i < self.nx and not self.inside[row + i]:
                        i += 1
                    runs.add((start, i))
            for run in list(open_runs):
                if run not in runs:
                    done.append((run, open_runs.pop(run), j))
            for run in runs:
                open_runs.setdefault(run, j)
        boxes = []
        for (i1, i2), j1, j2 in done:
            boxes.append((self.x0 + i1 * TILE, self.y0 + j1 * TILE,
                          min(self.x0 + i2 * TILE, self.x1), min(self.y0 + j2 * TILE, self.y1)))
        return boxes

    def near_box(self):
        columns = [i for j in range(self.ny) for i in range(self.nx) if self.near[j * self.nx + i]]
        rows = [j for j in range(self.ny) if any(self.near[j * self.nx:(j + 1) * self.nx])]
        if not columns:
            raise DefError('no window')
        return (self.x0 + min(columns) * TILE, self.y0 + min(rows) * TILE,
                self.x0 + (max(columns) + 1) * TILE, self.y0 + (max(rows) + 1) * TILE)

    def area(self):
        return sum(self.inside) * (TILE / 1000.0) ** 2


# SPECIAL
# Every routed net but the listed ones becomes a special net with its
# shapes as special wiring, which the router treats as fixed. With a window
# margin, only the windows around the listed nets are written (WINDOWS
# above), and the obstructions outside them go to their own file.
def make_special(source, target, layers_path, routed_names, margin=None, outside_path=None):
    widths, vias, (masters, taken) = read_layers(layers_path)
    with open(source) as stream:
        lines = stream.readlines()
    vias.update(block_vias(lines))
    rules = rule_widths(lines)
    if margin is not None:
        make_window(lines, target, widths, vias, masters, rules, routed_names, margin, outside_path, taken)
        return
    regular = []
    special = []
    held = 0
    for kind, text in split_def(lines):
        if kind == 'line':
            regular.append(text)
            continue
        name, pins, options, routing = parse_net(text)
        if name in routed_names or routing is None:
            regular.append(text)
            continue
        net_widths = dict(widths)
        if 'NONDEFAULTRULE' in options:
            net_widths.update(rules[options['NONDEFAULTRULE'][0]])
        boxes, via_places = shapes(name, parse_routing(name, routing), net_widths, widths, vias)
        special.append(special_statement(name, pins, options, boxes, via_places))
        held += 1
    out = []
    nets_count = None
    for line in regular:
        if line.startswith('NETS '):
            nets_count = int(line.split()[1])
            out.append(f'NETS {nets_count - held} ;\n')
        elif line.startswith('SPECIALNETS '):
            out.append(f'SPECIALNETS {int(line.split()[1]) + held} ;\n')
        elif line.startswith('END SPECIALNETS'):
            out.extend(special)
            out.append(line)
        else:
            out.append(line)
    if nets_count is None or not any(line.startswith('SPECIALNETS ') for line in regular):
        raise DefError('no NETS or SPECIALNETS section')
    with open(target, 'w') as stream:
        stream.writelines(out)
    print(f'def_eco: {held} routed nets held as special wiring, {nets_count - held} left to route')


# WINDOWED DEF
# The die of the router's session is cut to the box of the windows, on the
# lines of the global cell grid, since the router's first iterations visit
# every global cell of the die whatever it holds: rows, tracks and the
# global cell grid are cut to it, components and ports outside it are left
# out with their connections, and the wiring kept is clipped to it.
def make_window(lines, target, widths, vias, masters, rules, routed_names, margin, outside_path, taken):
    region = make_region(lines, routed_names, masters, margin)
    cut = cut_box(lines, region)
    components = component_boxes(lines, masters)
    kept_components = {name for name, box in components.items()
                       if box is not None and inside(box, cut) and region.reaches(box)}
    kept_ports, port_lines = cut_ports(lines, cut)
    regular = []
    special = []
    held = 0
    dropped = 0
    section = None
    out = []
    statement = []
    power_statements = 0

    def keep_pin(pin):
        return pin[0] in kept_components or (pin[0] == 'PIN' and pin[1] in kept_ports)

    for kind, text in split_def(lines):
        if kind == 'net':
            if text.split(None, 2)[1] in routed_names:
                name, pins, options, routing = parse_net(text)
                if not all(keep_pin(pin) for pin in pins):
                    raise DefError(f'net to route {name}: a connection outside the window')
                out.append(text)
                continue
            name, pins, options, routing = parse_net(text)
            pins = [pin for pin in pins if keep_pin(pin)]
            if routing is None:
                if pins:
                    out.append(regular_statement(name, pins, options))
                else:
                    dropped += 1
                continue
            net_widths = dict(widths)
            if 'NONDEFAULTRULE' in options:
                net_widths.update(rules[options['NONDEFAULTRULE'][0]])
            boxes, via_places = shapes(name, parse_routing(name, routing), net_widths, widths, vias)
            boxes = [(box[0],) + clip(box[1:], cut) for box in boxes
                     if region.reaches(box[1:]) and clip(box[1:], cut) is not None]
            via_places = [place for place in via_places
                          if inside((place[1], place[2], place[1], place[2]), cut)
                          and region.reaches((place[1] - TILE, place[2] - TILE, place[1] + TILE, place[2] + TILE))]
            if not boxes and not via_places and not pins:
                dropped += 1
                continue
            special.append(special_statement(name, pins, options, boxes, via_places))
            held += 1
            continue
        line = text
        if section is None:
            if line.startswith('DIEAREA'):
                out.append(f'DIEAREA ( {cut[0]} {cut[1]} ) ( {cut[2]} {cut[3]} ) ;\n')
            elif line.startswith('ROW '):
                row = cut_row(line, cut)
                if row:
                    out.append(row)
            elif line.startswith('TRACKS '):
                tracks = cut_tracks(line, cut)
                if tracks:
                    out.append(tracks)
            elif line.startswith('GCELLGRID '):
                out.append(cut_gcells(line, cut))
            elif line.startswith('COMPONENTS '):
                out.append(f'COMPONENTS {len(kept_components)} ;\n')
                section = 'COMPONENTS'
            elif line.startswith('PINS '):
                out.append(f'PINS {len(kept_ports)} ;\n')
                out.extend(port_lines)
                section = 'PINS'
            elif line.startswith('SPECIALNETS '):
                out.append(line)
                section = 'SPECIALNETS'
            elif line.startswith('NETS '):
                nets_line = len(out)
                nets_count = int(line.split()[1])
                out.append(line)
            else:
                out.append(line)
        elif line.startswith('END ' + section):
            if section == 'SPECIALNETS':
                if statement:
                    raise DefError('power net statement without its ";"')
                # The held nets come from the NETS section further on.
                special_end = len(out)
            out.append(line)
            section = None
        elif section == 'COMPONENTS':
            if component_name(line) in kept_components:
                out.append(line)
        elif section == 'PINS':
            continue
        else:
            statement.append(line)
            if line.rstrip().endswith(';'):
                out.append(power_statement(statement, region, cut, kept_components, kept_ports))
                power_statements += 1
                statement = []
    out[nets_line] = f'NETS {nets_count - held - dropped} ;\n'
    special_line = [index for index, text in enumerate(out) if text.startswith('SPECIALNETS ')][0]
    out[special_line] = f'SPECIALNETS {power_statements + held} ;\n'
    out[special_end:special_end] = special
    with open(target, 'w') as stream:
        stream.writelines(out)
    # The die's notch is held by obstructions that the DEF does not carry, and
    # a tile whose centre lies in the die can reach past its edge.
    boxes = [box for box in (clip(box, cut) for box in region.outside() + outside_die(die_polygon(lines)))
             if box is not None]
    # A component that reaches a window but crosses the die's edge is left
    # out, and the router would not see it: its box within the die is
    # obstructed on each routing layer that its master's obstructions and
    # pins take. An SRAM macro across the edge was otherwise routed over on
    # M3, and the rule check found the short in every round.
    crossing = []
    for name, box in components.items():
        if box is None or name in kept_components or not region.reaches(box):
            continue
        part = clip(box, cut)
        if part is not None:
            crossing.append((name, part))
    masters_of = component_masters(lines)
    with open(outside_path, 'w') as stream:
        for layer in sorted(widths):
            if re.fullmatch(r'M\d+', layer):
                for box in boxes:
                    stream.write(f'{layer} {box[0]} {box[1]} {box[2]} {box[3]}\n')
        for name, part in crossing:
            for layer in taken.get(masters_of[name], []):
                stream.write(f'{layer} {part[0]} {part[1]} {part[2]} {part[3]}\n')
    print(f'def_eco: {held} routed nets held as special wiring, {nets_count - held - dropped} left to route')
    print(f'def_eco: windows of {region.area():.0f} um2 around {len(routed_names)} nets in a die of '
          f'{(cut[2] - cut[0]) / 1000:.1f} x {(cut[3] - cut[1]) / 1000:.1f} um, '
          f'{len(kept_components)} components and {len(kept_ports)} ports kept, {dropped} nets left out, '
          f'{len(boxes)} obstruction boxes outside the windows on each metal, '
          f'{len(crossing)} components across the edge obstructed')


def outside_die(polygon):
    """Boxes that cover the die's box outside its rectilinear polygon (the
    notch of an L), one run per band between the polygon's y values."""
    xs = [x for x, _ in polygon]
    ys = sorted({y for _, y in polygon})
    boxes = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(ax for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1])
                           if ax == bx and min(ay, by) <= middle < max(ay, by))
        edges = [min(xs)] + crossings + [max(xs)]
        for left, right in zip(edges[0::2], edges[1::2]):
            if left < right:
                boxes.append((left, low, right, high))
    return boxes


def inside(box, cut):
    return cut[0] <= box[0] and cut[1] <= box[1] and box[2] <= cut[2] and box[3] <= cut[3]


def clip(box, cut):
    x1, y1 = max(box[0], cut[0]), max(box[1], cut[1])
    x2, y2 = min(box[2], cut[2]), min(box[3], cut[3])
    if x1 >= x2 or y1 >= y2:
        return None
    return x1, y1, x2, y2


def grid_lines(lines, axis):
    for line in lines:
        tokens = line.split()
        if tokens[:2] == ['GCELLGRID', axis]:
            return int(tokens[2]), int(tokens[6])
    raise DefError(f'no GCELLGRID {axis}')


def cut_box(lines, region):
    """Box of the grown windows, out to the global cell lines."""
    box = region.near_box()
    die = die_box(lines)
    (x0, xstep), (y0, ystep) = grid_lines(lines, 'X'), grid_lines(lines, 'Y')
    x1 = x0 + (box[0] - x0) // xstep * xstep
    y1 = y0 + (box[1] - y0) // ystep * ystep
    x2 = x0 - (-(box[2] - x0) // xstep) * xstep
    y2 = y0 - (-(box[3] - y0) // ystep) * ystep
    return max(x1, die[0]), max(y1, die[1]), min(x2, die[2]), min(y2, die[3])


def cut_row(line, cut):
    tokens = line.split()
    # ROW name site x y orient DO nx BY ny STEP sx sy ;
    x, y, count, step = int(tokens[3]), int(tokens[4]), int(tokens[7]), int(tokens[11])
    if tokens[9] != '1' or not (cut[1] <= y and y + 270 <= cut[3]):
        return ''
    first = max(0, -(-(cut[0] - x) // step))
    last = min(count - 1, (cut[2] - x) // step - 1)
    if last < first:
        return ''
    tokens[3] = str(x + first * step)
    tokens[7] = str(last - first + 1)
    return ' '.join(tokens) + '\n'


def cut_tracks(line, cut):
    tokens = line.split()
    # TRACKS X|Y start DO count STEP step LAYER name ;
    start, count, step = int(tokens[2]), int(tokens[4]), int(tokens[6])
    low, high = (cut[0], cut[2]) if tokens[1] == 'X' else (cut[1], cut[3])
    first = max(0, -(-(low - start) // step))
    last = min(count - 1, (high - start) // step)
    if last < first:
        return ''
    tokens[2] = str(start + first * step)
    tokens[4] = str(last - first + 1)
    return ' '.join(tokens) + '\n'


def cut_gcells(line, cut):
    tokens = line.split()
    step = int(tokens[6])
    low, high = (cut[0], cut[2]) if tokens[1] == 'X' else (cut[1], cut[3])
    return f'GCELLGRID {tokens[1]} {low} DO {(high - low) // step + 1} STEP {step} ;\n'


def cut_ports(lines, cut):
    """Signal ports whose every placement lies in the cut die; the power
    ports are left out."""
    kept = set()
    out = []
    statement = []
    for line in section_lines(lines, 'PINS'):
        statement.append(line)
        if not line.rstrip().endswith(';'):
            continue
        text = ''.join(statement)
        statement = []
        name = TOKEN.findall(text)[1]
        points = [(int(match.group(1)), int(match.group(2))) for match in PLACEMENT.finditer(text)]
        if '+ SPECIAL' in text or not points:
            continue
        if all(inside((x, y, x, y), cut) for x, y in points):
            kept.add(name)
            out.append(text)
    return kept, out


POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)')


def power_statement(statement, region, cut, kept_components, kept_ports):
    """A power net's statement with its connections to components and ports
    that are left out dropped, and its wiring kept where it reaches the
    windows, clipped to the cut die."""
    text = ''.join(statement)
    head, routed, routing = text.partition('+ ROUTED')
    connections, plus, options = head.partition('+')
    tokens = TOKEN.findall(connections)
    if tokens[:1] != ['-']:
        raise DefError(f'unread power net statement: {text[:80]}')
    pairs = [pair for pair in PIN_PAIR.findall(connections)
             if pair[0] == '*' or pair[0] in kept_components or (pair[0] == 'PIN' and pair[1] in kept_ports)]
    lines = [f'    - {tokens[1]} ' + ' '.join(f'( {a} {b} )' for a, b in pairs)]
    if plus:
        lines.append(f'      + {options.strip().rstrip(";").strip()}')
    segments = []
    if routed:
        for part in re.split(r'\s+NEW\s+', routing.strip().rstrip(';').strip()):
            fields = part.split()
            width = int(fields[1])
            points = [(int(x), int(y)) for x, y in POINT.findall(part)]
            if len(points) == 2:
                xs, ys = [x for x, _ in points], [y for _, y in points]
                grow = max(width // 2, TILE)
                if not region.reaches((min(xs) - grow, min(ys) - grow, max(xs) + grow, max(ys) + grow)):
                    continue
                if clip((min(xs) - width // 2, min(ys) - width // 2, max(xs) + width // 2, max(ys) + width // 2), cut) is None:
                    continue
                clipped = [(min(max(x, cut[0]), cut[2]), min(max(y, cut[1]), cut[3])) for x, y in points]
                if clipped[0] == clipped[1]:
                    continue
                iterator = iter(clipped)
                part = POINT.sub(lambda match: '( %d %d )' % next(iterator), part)
            elif len(points) == 1:
                x, y = points[0]
                if not inside((x, y, x, y), cut) or not region.reaches((x - TILE, y - TILE, x + TILE, y + TILE)):
                    continue
            else:
                raise DefError(f'power net {tokens[1]}: unread wiring {part[:80]}')
            segments.append(part)
    if segments:
        lines.append('      + ROUTED ' + '\n      NEW '.join(segments))
    return '\n'.join(lines) + ' ;\n'


COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)')
PLACEMENT = re.compile(r'\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')


def component_name(line):
    match = COMPONENT.match(line)
    if not match or not line.rstrip().endswith(';'):
        raise DefError(f'unread component line: {line.strip()[:80]}')
    return match.group(1)


def section_lines(lines, name):
    inside = False
    for line in lines:
        if line.startswith(name + ' '):
            inside = True
            continue
        if line.startswith('END ' + name):
            return
        if inside:
            yield line


def component_masters(lines):
    """Master of each component, by name."""
    return {component_name(line): COMPONENT.match(line).group(2) for line in section_lines(lines, 'COMPONENTS')}


def component_boxes(lines, masters):
    """Box of each placed component, by name; None for an unplaced one."""
    boxes = {}
    for line in section_lines(lines, 'COMPONENTS'):
        name = component_name(line)
        master = COMPONENT.match(line).group(2)
        placement = PLACEMENT.search(line)
        if placement is None:
            boxes[name] = None
            continue
        if master not in masters:
            raise DefError(f'component {name}: no size for master {master}')
        width, height = masters[master]
        x, y, orient = int(placement.group(1)), int(placement.group(2)), placement.group(3)
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    return boxes


def port_points(lines):
    """Placement points of each port, by name."""
    points = {}
    name = None
    for line in section_lines(lines, 'PINS'):
        tokens = TOKEN.findall(line)
        if tokens[:1] == ['-']:
            name = tokens[1]
            points[name] = []
        for match in PLACEMENT.finditer(line):
            points[name].append((int(match.group(1)), int(match.group(2))))
    return points


def die_polygon(lines):
    for line in lines:
        if line.startswith('DIEAREA'):
            values = [int(value) for value in re.findall(r'-?\d+', line)]
            points = list(zip(values[0::2], values[1::2]))
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
            return points
    raise DefError('no DIEAREA')


def die_box(lines):
    points = die_polygon(lines)
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def make_region(lines, routed_names, masters, margin):
    if not any(line.startswith('UNITS DISTANCE MICRONS 1000 ') for line in lines):
        raise DefError('the windows need 1000 database units to the micron')
    region = Region(die_box(lines), margin, die_polygon(lines))
    components = component_boxes(lines, masters)
    ports = port_points(lines)
    found = set()
    for kind, text in split_def(lines):
        if kind != 'net' or text.split(None, 2)[1] not in routed_names:
            continue
        name, pins, options, routing = parse_net(text)
        found.add(name)
        net_box = None
        for component, pin in pins:
            if component == 'PIN':
                places = [(x - TILE, y - TILE, x + TILE, y + TILE) for x, y in ports.get(pin, [])]
                if not places:
                    raise DefError(f'net {name}: port {pin} without a placement')
            elif components.get(component) is None:
                raise DefError(f'net {name}: component {component} without a placement')
            else:
                places = [components[component]]
            for box in places:
                net_box = box if net_box is None else (min(net_box[0], box[0]), min(net_box[1], box[1]),
                                                       max(net_box[2], box[2]), max(net_box[3], box[3]))
        if net_box is not None:
            region.add(net_box)
    missing = sorted(routed_names - found)
    if missing:
        raise DefError(f'nets to route not found: {" ".join(missing[:10])}')
    region.grow()
    return region


def regular_statement(name, pins, options):
    text = f'    - {name}' + ''.join(f' ( {" ".join(pin)} )' for pin in pins)
    for keyword, values in options.items():
        text += f' + {keyword} {" ".join(values)}'
    return text + ' ;\n'


PIN_PAIR = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def rule_widths(lines):
    """Wire width of each non-default rule by layer."""
    rules = {}
    text = []
    inside = False
    for line in lines:
        if line.startswith('NONDEFAULTRULES '):
            inside = True
            continue
        if line.startswith('END NONDEFAULTRULES'):
            break
        if inside:
            text.append(line)
    for statement in ''.join(text).split(';'):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 2 or tokens[0] != '-':
            continue
        widths = {}
        for index, token in enumerate(tokens):
            if token == 'LAYER' and tokens[index + 2] == 'WIDTH':
                widths[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = widths
    return rules


def block_vias(lines):
    """Bottom and top metal of each via in the VIAS section."""
    vias = {}
    in_vias = False
    text = []
    for line in lines:
        if line.startswith('VIAS '):
            in_vias = True
            continue
        if line.startswith('END VIAS'):
            break
        if in_vias:
            text.append(line)
    for statement in ''.join(text).split(';'):
        tokens = TOKEN.findall(statement)
        if len(tokens) < 2 or tokens[0] != '-':
            continue
        name = tokens[1]
        if 'LAYERS' in tokens:
            index = tokens.index('LAYERS')
            vias[name] = (tokens[index + 1], tokens[index + 3])
        else:
            metals = []
            for index, token in enumerate(tokens):
                if token in ('RECT', 'POLYGON') and tokens[index + 1] not in metals:
                    metals.append(tokens[index + 1])
            metals = [metal for metal in metals if metal.startswith('M')]
            if len(metals) != 2:
                raise DefError(f'via {name}: metal layers not found')
            vias[name] = tuple(sorted(metals, key=lambda metal: int(metal[1:])))
    return vias


# WIRES
# The listed nets' regular wiring as plain steps for the database's wire
# encoder: path, point, via and rectangle.
def write_wires(source, target, names):
    found = set()
    out = []
    with open(source) as stream:
        lines = stream.readlines()
    for kind, text in split_def(lines):
        if kind == 'line':
            continue
        name, pins, options, routing = parse_net(text)
        if name not in names:
            continue
        found.add(name)
        out.append(f'net {name}\n')
        if routing is None:
            out.append('end\n')
            continue
        for layer, taper, items in parse_routing(name, routing):
            if taper:
                raise DefError(f'net {name}: TAPER in wiring to import')
            out.append(f'path {layer}\n')
            x = y = None
            for kind_item, value in items:
                if kind_item == 'point':
                    x = x if value[0] == '*' else int(value[0])
                    y = y if value[1] == '*' else int(value[1])
                    extension = f' {value[2]}' if len(value) == 3 else ''
                    out.append(f'point {x} {y}{extension}\n')
                elif kind_item == 'via':
                    out.append(f'via {value}\n')
                else:
                    out.append('rect ' + ' '.join(str(number) for number in value) + '\n')
        out.append('end\n')
    missing = sorted(names - found)
    if missing:
        raise DefError(f'{source}: nets not found: {" ".join(missing[:10])}')
    with open(target, 'w') as stream:
        stream.writelines(out)
    print(f'def_eco: wiring of {len(found)} nets written')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    special = commands.add_parser('special')
    special.add_argument('source')
    special.add_argument('target')
    special.add_argument('--layers', required=True)
    special.add_argument('--nets', required=True)
    special.add_argument('--window', type=float, help='window margin in um')
    special.add_argument('--outside', help='obstructions outside the windows')
    wires = commands.add_parser('wires')
    wires.add_argument('source')
    wires.add_argument('target')
    wires.add_argument('--nets', required=True)
    arguments = parser.parse_args()
    with open(arguments.nets) as stream:
        names = {line.strip() for line in stream if line.strip()}
    try:
        if arguments.command == 'special':
            if (arguments.window is None) != (arguments.outside is None):
                raise DefError('--window and --outside go together')
            margin = None if arguments.window is None else round(arguments.window * 1000)
            make_special(arguments.source, arguments.target, arguments.layers, names, margin, arguments.outside)
        else:
            write_wires(arguments.source, arguments.target, names)
    except DefError as error:
        print(f'def_eco: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
