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
    with open(path) as layers:
        for line in layers:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == 'layer':
                widths[fields[1]] = int(fields[2])
            elif fields[0] == 'via':
                vias[fields[1]] = (fields[2], fields[3])
            else:
                raise DefError(f'{path}: unread line: {line.strip()}')
    return widths, vias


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


# SPECIAL
# Every routed net but the listed ones becomes a special net with its
# shapes as special wiring, which the router treats as fixed.
def make_special(source, target, layers_path, routed_names):
    widths, vias = read_layers(layers_path)
    with open(source) as stream:
        lines = stream.readlines()
    vias.update(block_vias(lines))
    rules = rule_widths(lines)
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
        raise DefError(f'{source}: no NETS or SPECIALNETS section')
    with open(target, 'w') as stream:
        stream.writelines(out)
    print(f'def_eco: {held} routed nets held as special wiring, {nets_count - held} left to route')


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
    wires = commands.add_parser('wires')
    wires.add_argument('source')
    wires.add_argument('target')
    wires.add_argument('--nets', required=True)
    arguments = parser.parse_args()
    with open(arguments.nets) as stream:
        names = {line.strip() for line in stream if line.strip()}
    try:
        if arguments.command == 'special':
            make_special(arguments.source, arguments.target, arguments.layers, names)
        else:
            write_wires(arguments.source, arguments.target, names)
    except DefError as error:
        print(f'def_eco: {error}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
