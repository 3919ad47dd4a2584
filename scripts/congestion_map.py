# ============================================================================
# congestion_map.py  Routing track usage per tile and layer
# ============================================================================

import argparse
import math
import os
import re
import sys

ROUTING_LAYERS = ('M2', 'M3', 'M4', 'M5', 'M6', 'M7')

# The DEF carries X and Y tracks on every ASAP7 layer, so the preferred
# directions cannot be read from it. They are copied from the technology LEF.
HORIZONTAL = {'M2', 'M4', 'M6'}

HOT = 0.8

# Upper bound, colour and label of each map bin
BINS = [
    (0.2,      '#2c7bb6', 'below 20 %'),
    (0.4,      '#abd9e9', '20 to 40 %'),
    (0.6,      '#ffffbf', '40 to 60 %'),
    (0.8,      '#fdae61', '60 to 80 %'),
    (math.inf, '#d7191c', 'above 80 %'),
]

VIA_LAYERS = re.compile(r'^VIA(\d)(\d)')
ROUTE_START = re.compile(r'\+ (?:ROUTED|FIXED|COVER) ')
INTEGER = re.compile(r'-?\d+')
VIA_NAME = re.compile(r'[A-Za-z_][\w.\-\[\]]*')


def fail(text):
    print(f'congestion_map: FAIL {text}', flush=True)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Header
# ----------------------------------------------------------------------------

def read_header(text, nets_start):
    header = text[:nets_start]
    units = re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', header, re.M)
    if not units:
        fail('no UNITS DISTANCE MICRONS statement')
    die = re.search(r'^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);', header, re.M)
    if not die:
        fail('no DIEAREA statement')
    corners = [int(value) for value in re.findall(r'-?\d+', die.group(1))]
    xs = corners[0::2]
    ys = corners[1::2]

    tracks = {}
    pattern = r'^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER ([^;]+);'
    for axis, start, count, step, layers in re.findall(pattern, header, re.M):
        positions = range(int(start), int(start) + int(count) * int(step), int(step))
        for layer in layers.split():
            tracks.setdefault((layer, axis), set()).update(positions)
    return int(units.group(1)), (min(xs), min(ys), max(xs), max(ys)), tracks


# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

class Wires:
    def __init__(self, die, tile, columns, rows):
        self.die = die
        self.tile = tile
        self.columns = columns
        self.rows = rows
        self.used = {layer: [[0.0] * columns for _ in range(rows)] for layer in ROUTING_LAYERS}
        self.preferred = dict.fromkeys(ROUTING_LAYERS, 0)
        self.wrong_way = dict.fromkeys(ROUTING_LAYERS, 0)
        self.segments = 0

    def index(self, position, origin, count):
        return min(max(int((position - origin) // self.tile), 0), count - 1)

    def add(self, layer, start, end):
        (x1, y1), (x2, y2) = start, end
        if x1 != x2 and y1 != y2:
            return 'diagonal segment'
        if layer not in self.used or (x1 == x2 and y1 == y2):
            return None
        self.segments += 1
        horizontal = y1 == y2
        if horizontal != (layer in HORIZONTAL):
            self.wrong_way[layer] += abs(x2 - x1) + abs(y2 - y1)
            return None
        self.preferred[layer] += abs(x2 - x1) + abs(y2 - y1)

        grid = self.used[layer]
        if horizontal:
            low, high = sorted((x1, x2))
            origin = self.die[0]
            row = self.index(y1, self.die[1], self.rows)
            cells = grid[row]
            count = self.columns
        else:
            low, high = sorted((y1, y2))
            origin = self.die[1]
            column = self.index(x1, self.die[0], self.columns)
            count = self.rows
        first = self.index(low, origin, count)
        last = self.index(high, origin, count)
        for cell in range(first, last + 1):
            edge_low = origin + cell * self.tile if cell > first else low
            edge_high = origin + (cell + 1) * self.tile if cell < last else high
            if horizontal:
                cells[cell] += edge_high - edge_low
            else:
                grid[cell][column] += edge_high - edge_low
        return None


def parse_statement(wires, tokens):
    """One ROUTED or NEW statement, as tokens after the keyword."""
    layer = tokens[0]
    position = 1
    while position < len(tokens) and tokens[position] in ('TAPER', 'TAPERRULE', 'STYLE'):
        position += 1 if tokens[position] == 'TAPER' else 2

    previous = None
    known_layer = True
    while position < len(tokens):
        token = tokens[position]

        if token == '(':
            close = tokens.index(')', position)
            values = tokens[position + 1:close]
            if len(values) not in (2, 3) or (previous is None and '*' in values[:2]):
                return 'malformed point'
            if len(values) == 3 and not INTEGER.fullmatch(values[2]):
                return 'malformed extension'
            x = previous[0] if values[0] == '*' else int(values[0])
            y = previous[1] if values[1] == '*' else int(values[1])
            if previous is not None:
                if not known_layer:
                    return 'wire continues after a via of unknown layers'
                problem = wires.add(layer, previous, (x, y))
                if problem:
                    return problem
            previous = (x, y)
            position = close + 1

        elif token == 'RECT':
            corners = tokens[position + 2:position + 6]
            if tokens[position + 1] != '(' or tokens[position + 6] != ')' \
                    or not all(INTEGER.fullmatch(value) for value in corners):
                return 'malformed RECT'
            position += 7

        elif token == 'VIRTUAL':
            if tokens[position + 1] != '(' or tokens[position + 4] != ')':
                return 'malformed VIRTUAL'
            previous = (int(tokens[position + 2]), int(tokens[position + 3]))
            position += 5

        elif token == 'MASK':
            if not tokens[position + 1].isdigit():
                return 'malformed MASK'
            position += 2

        elif token == ';' and position == len(tokens) - 1:
            position += 1

        elif token == '+':
            break

        elif VIA_NAME.fullmatch(token):
            # A via changes the layer for any points after it
            match = VIA_LAYERS.match(token)
            if match and layer in ('M' + match.group(1), 'M' + match.group(2)):
                other = match.group(2) if layer == 'M' + match.group(1) else match.group(1)
                layer = 'M' + other
            else:
                known_layer = False
            position += 1

        else:
            return f'unexpected token {token!r}'
    return None


def read_nets(text, start, wires):
    end = text.find('\nEND NETS', start)
    if end < 0:
        fail('NETS section has no END NETS')
    shapes = 0
    first_line = text.count('\n', 0, start) + 1
    for number, line in enumerate(text[start:end].split('\n'), first_line):
        stripped = line.lstrip()
        if stripped.startswith('NEW '):
            statement = stripped[4:]
        else:
            match = ROUTE_START.search(stripped)
            if not match:
                continue
            statement = stripped[match.end():]

        # Special wiring written inside NETS is not signal routing
        if '+ SHAPE ' in statement:
            shapes += 1
            continue

        tokens = statement.split()
        try:
            problem = parse_statement(wires, tokens) if tokens else 'no layer'
        except (ValueError, IndexError):
            problem = 'malformed statement'
        if problem:
            fail(f'line {number} not parsed ({problem}): {stripped[:100]}')
    return shapes


# ----------------------------------------------------------------------------
# Capacity and usage
# ----------------------------------------------------------------------------

def spans(low, high, tile, count):
    return [(low + index * tile, min(low + (index + 1) * tile, high)) for index in range(count)]


def capacities(layer, tracks, die, tile, columns, rows):
    horizontal = layer in HORIZONTAL
    across = tracks.get((layer, 'Y' if horizontal else 'X'))
    if not across:
        fail(f'no TRACKS {"Y" if horizontal else "X"} statement for {layer}')
    column_spans = spans(die[0], die[2], tile, columns)
    row_spans = spans(die[1], die[3], tile, rows)

    # Tracks on the far die edge belong to the last tile
    def crossing(span_list, top):
        counts = []
        for low, high in span_list:
            counts.append(sum(1 for track in across if low <= track < high or track == high == top))
        return counts

    if horizontal:
        per_row = crossing(row_spans, die[3])
        return [[per_row[row] * (high - low) for low, high in column_spans] for row in range(rows)]
    per_column = crossing(column_spans, die[2])
    return [[per_column[column] * (high - low) for column in range(columns)] for low, high in row_spans]


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(math.ceil(fraction * len(ordered)) - 1, 0)
    return ordered[rank]


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# Legend sizes in pixels
TEXT_COLOUR = '#202020'
MARGIN      = 20
LINE        = 24
BAR_WIDTH   = 56
BAR_HEIGHT  = 16
CHARACTER   = 15     # advance of the large bitmap font


def legend_text(tile_um):
    caption = f'Busiest of {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]} in each {tile_um:g} um tile'
    ticks = ['0'] + [f'{100 * bound:g}' for bound, _, _ in BINS[:-1]]
    return caption, 'track usage in %', ticks


def legend_width(tile_um):
    caption, unit, _ = legend_text(tile_um)
    bar = len(BINS) * BAR_WIDTH + BAR_HEIGHT
    return 2 * MARGIN + max(len(caption) * CHARACTER, bar + (len(unit) + 1) * CHARACTER)


def draw(path, width, die, tile, tile_um, worst):
    import klayout.db as db
    import klayout.lay as lay

    layout = db.Layout()
    layout.dbu = 1.0
    top = layout.create_cell('congestion')
    layers = [layout.layer(index, 0) for index in range(len(BINS))]
    frame = layout.layer(len(BINS), 0)
    top.shapes(frame).insert(db.Box(*die))

    for row, values in enumerate(worst):
        for column, usage in enumerate(values):
            group = next(index for index, (bound, _, _) in enumerate(BINS) if usage < bound)
            box = db.Box(round(die[0] + column * tile), round(die[1] + row * tile),
                         round(min(die[0] + (column + 1) * tile, die[2])),
                         round(min(die[1] + (row + 1) * tile, die[3])))
            top.shapes(layers[group]).insert(box)

    # Legend band below the die, laid out in pixels
    caption, unit, ticks = legend_text(tile_um)
    bar = len(BINS) * BAR_WIDTH + BAR_HEIGHT
    pixel = (die[2] - die[0]) / (width - 2 * MARGIN)
    lettering = layout.layer(len(BINS) + 1, 0)

    def point(x, y):
        return db.Point(round(die[0] + x * pixel), round(die[1] - y * pixel))

    def write(text, x, y, centre=False):
        label = db.Text(text, db.Trans(point(x, y)))
        label.valign = db.VAlign.VAlignCenter
        if centre:
            label.halign = db.HAlign.HAlignCenter
        top.shapes(lettering).insert(label)

    write(caption, 0, MARGIN + LINE / 2)
    middle = MARGIN + LINE * 1.5
    upper = middle - BAR_HEIGHT / 2
    lower = middle + BAR_HEIGHT / 2
    for index in range(len(BINS)):
        left = index * BAR_WIDTH
        right = left + BAR_WIDTH
        corners = [(left, upper), (right, upper), (right, lower), (left, lower)]
        # The open top bin ends in a point
        if index == len(BINS) - 1:
            corners[1:3] = [(right, upper), (right + BAR_HEIGHT, middle), (right, lower)]
        top.shapes(layers[index]).insert(db.Polygon([point(x, y) for x, y in corners]))
    write(unit, bar + CHARACTER, middle)
    for index, tick in enumerate(ticks):
        write(tick, index * BAR_WIDTH, MARGIN + LINE * 2.5, centre=True)
    legend = MARGIN + LINE * 3 + MARGIN // 2

    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'true')
    view.set_config('text-font', '0')
    view.set_config('text-color', TEXT_COLOUR)
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for index, (_, colour, label) in enumerate(BINS):
        props = lay.LayerPropertiesNode()
        props.source = f'{index}/0'
        props.name = label
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f'{len(BINS)}/0'
    props.frame_color = 0x000000
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)

    # The frame colour of a text layer paints a dot at each text origin, so
    # it is set to the background. The lettering takes text-color.
    props = lay.LayerPropertiesNode()
    props.source = f'{len(BINS) + 1}/0'
    props.name = 'legend'
    props.frame_color = 0xffffff
    view.insert_layer(view.end_layers(), props)

    # Resolution 0.5 selects the large bitmap font, and the line width
    # factor 1 keeps the frame at two pixels.
    height = round((die[3] - die[1]) / pixel) + MARGIN + legend
    target = db.DBox(die[0] - MARGIN * pixel, die[1] - legend * pixel,
                     die[2] + MARGIN * pixel, die[3] + MARGIN * pixel)
    view.save_image_with_options(path, width, height, 1, 1, 0.5, target, False)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f'no picture written to {path}')
    return height


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Routing track usage per tile and layer of a routed DEF')
    parser.add_argument('def_file', help='routed DEF')
    parser.add_argument('--tile', type=float, default=5.0, help='tile edge in um')
    parser.add_argument('--out', help='PNG heat map of the worst layer in each tile')
    parser.add_argument('--width', type=int, default=800, help='picture width in pixels')
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f'{args.def_file} does not exist')
    if args.tile <= 0:
        fail(f'tile edge {args.tile} um is not positive')
    if args.out and args.width < legend_width(args.tile):
        fail(f'picture width {args.width} px is narrower than its legend ({legend_width(args.tile)} px)')
    with open(args.def_file) as handle:
        text = handle.read()
    nets = re.search(r'^NETS \d+ ;', text, re.M)
    if not nets:
        fail('no NETS section')

    units, die, tracks = read_header(text, nets.start())
    tile = args.tile * units
    columns = math.ceil((die[2] - die[0]) / tile)
    rows = math.ceil((die[3] - die[1]) / tile)
    if columns < 1 or rows < 1:
        fail(f'empty DIEAREA {die}')

    wires = Wires(die, tile, columns, rows)
    shapes = read_nets(text, nets.end(), wires)
    del text
    if wires.segments == 0:
        fail(f'no routed wire segment on {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[-1]}')

    # Guards the hard-coded directions against a kit with other ones
    for layer in ROUTING_LAYERS:
        if wires.wrong_way[layer] > wires.preferred[layer]:
            fail(f'{layer} carries more wire across its assumed direction than along it')

    print(f'congestion_die_um       {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f}')
    print(f'congestion_tiles        {columns} x {rows} of {args.tile:g} um')
    print(f'congestion_segments     {wires.segments}')
    if shapes:
        print(f'congestion_shape_lines  {shapes} skipped')

    # Usage per layer
    worst = [[0.0] * columns for _ in range(rows)]
    summary = {}
    for layer in ROUTING_LAYERS:
        capacity = capacities(layer, tracks, die, tile, columns, rows)
        usages = []
        peak = (0.0, 0, 0)
        for row in range(rows):
            for column in range(columns):
                if capacity[row][column] <= 0:
                    continue
                usage = wires.used[layer][row][column] / capacity[row][column]
                usages.append(usage)
                worst[row][column] = max(worst[row][column], usage)
                peak = max(peak, (usage, row, column))
        if not usages:
            fail(f'{layer} has no track inside the die')
        mean = sum(usages) / len(usages)
        p99 = percentile(usages, 0.99)
        hot = sum(1 for usage in usages if usage > HOT)
        summary[layer] = (p99, peak)
        print(f'congestion_{layer}  mean {100 * mean:5.1f} %  p99 {100 * p99:5.1f} %  '
              f'max {100 * peak[0]:5.1f} %  over_80 {hot:4d} tiles  '
              f'wire {wires.preferred[layer] / units:9.0f} um  wrong_way {wires.wrong_way[layer] / units:7.0f} um')

    # Worst layer by 99th percentile
    layer = max(ROUTING_LAYERS, key=lambda name: (summary[name][0], summary[name][1][0]))
    p99, (usage, row, column) = summary[layer]
    corner = ((die[0] + column * tile) / units, (die[1] + row * tile) / units)
    print(f'congestion_worst_layer {layer}  p99 {100 * p99:.1f} %  max {100 * usage:.1f} % '
          f'in the tile at ({corner[0]:g}, {corner[1]:g}) um')

    if args.out:
        height = draw(args.out, args.width, die, tile, args.tile, worst)
        caption, unit, ticks = legend_text(args.tile)
        print(f'congestion_picture      {args.out} {args.width}x{height}')
        print(f'congestion_legend       {caption}, {unit} {" ".join(ticks)}')


if __name__ == '__main__':
    main()
