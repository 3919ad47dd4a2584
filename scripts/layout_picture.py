# ============================================================================
# layout_picture.py  PNG of a placed or routed DEF, coloured by unit
# ============================================================================

import argparse
import math
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units by instance-name prefix (flops keep their unit's name)
# ----------------------------------------------------------------------------

UNITS = [
    ('other cells',   None,                                '#d0d0d0'),
    ('lane 0',        r'^lanes\[0\]\.',                    '#f4a582'),
    ('lane 1',        r'^lanes\[1\]\.',                    '#92c5de'),
    ('lanes 2 and 3', r'^lanes\[[23]\]\.',                 '#b2abd2'),
    ('network',       r'^u_network\.',                     '#d6604d'),
    ('generator',     r'^u_generator\.',                   '#a6dba0'),
    ('spectrum path', r'^u_spectrum_path\.',               '#5aae61'),
    ('frame unit',    r'^u_(frame_unit|store_port)\.',     '#fddbc7'),
    ('output unit',   r'^u_output_unit\.',                 '#4393c3'),
    ('sequencer',     r'^u_sequencer\.',                   '#e08214'),
    ('registers',     r'^u_(regfile|regport_front)\.',     '#8073ac'),
    ('SRAM macros',   None,                                '#202060'),
]

MACROS = ('fakeram_256x64', 'fakeregfile_128x64', 'fakeram_256x128')

# ----------------------------------------------------------------------------
# Legend, sizes in pixels
# ----------------------------------------------------------------------------

CAPTION     = 'Flip-flops and clock gates by unit'
TEXT_COLOUR = '#202020'
MARGIN      = 20
LINE        = 24
SWATCH      = 16
CHARACTER   = 15     # advance of the large bitmap font


def read_def(path):
    """Die area, component boxes (from LEF sizes) and macro names."""
    text = open(path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    if not die:
        sys.exit('no DIEAREA in ' + path)
    components = re.search(r'\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS', text, re.S)
    if not components:
        sys.exit('no COMPONENTS in ' + path)
    placed = re.findall(r'- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)',
                        components.group(1))
    return units, [int(value) for value in die.groups()], placed


def master_sizes(lef_paths, names):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(
                r'\nMACRO (\S+).*?\n\s*SIZE ([\d.]+) BY ([\d.]+)', text, re.S):
            sizes[name] = (float(width), float(height))
    missing = [name for name in names if name not in sizes]
    if missing:
        sys.exit('no LEF size for ' + ', '.join(sorted(missing)[:5]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=900)
    args = parser.parse_args()

    units, die, placed = read_def(args.def_file)
    if not placed:
        sys.exit('no placed components in ' + args.def_file)
    sizes = master_sizes(args.lef, {master for _, master, _, _, _ in placed})

    # One layer a unit
    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell('picture')
    layers = [layout.layer(index, 0) for index in range(len(UNITS))]
    patterns = [(re.compile(pattern) if pattern else None) for _, pattern, _ in UNITS]
    frame = layout.layer(len(UNITS), 0)
    top.shapes(frame).insert(db.Box(*die))
    drawn = [0] * len(UNITS)

    for name, master, x, y, orient in placed:
        if master.startswith(('TAPCELL', 'FILLER', 'DECAP')):
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units))
        group = len(UNITS) - 1 if master in MACROS else 0
        if group == 0:
            plain = name.replace('\\', '')
            for index, pattern in enumerate(patterns):
                if pattern and pattern.search(plain):
                    group = index
                    break
        top.shapes(layers[group]).insert(box)
        drawn[group] += 1

    # Legend band below the die, laid out in pixels, for the groups drawn
    order = [group for group in list(range(1, len(UNITS))) + [0] if drawn[group]]
    columns = 3
    rows = math.ceil(len(order) / columns)
    label_width = SWATCH + 6 + max(len(label) for label, _, _ in UNITS) * CHARACTER + 8
    needed = 2 * MARGIN + max(len(CAPTION) * CHARACTER, columns * label_width)
    if args.width < needed:
        sys.exit(f'picture width {args.width} px is narrower than its legend ({needed} px)')
    pixel = (die[2] - die[0]) / (args.width - 2 * MARGIN)
    column_width = (args.width - 2 * MARGIN) // columns
    lettering = layout.layer(len(UNITS) + 1, 0)

    def point(x, y):
        return db.Point(round(die[0] + x * pixel), round(die[1] - y * pixel))

    def write(text, x, y):
        label = db.Text(text, db.Trans(point(x, y)))
        label.valign = db.VAlign.VAlignCenter
        top.shapes(lettering).insert(label)

    write(CAPTION, 0, MARGIN + LINE / 2)
    for slot, group in enumerate(order):
        x = (slot % columns) * column_width
        y = MARGIN + LINE * (slot // columns + 1.5)
        top.shapes(layers[group]).insert(db.Box(point(x, y + SWATCH / 2), point(x + SWATCH, y - SWATCH / 2)))
        write(UNITS[group][0], x + SWATCH + 6, y)
    legend = MARGIN + LINE * (rows + 1) + MARGIN // 2

    # Draw
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'true')
    view.set_config('text-font', '0')
    view.set_config('text-color', TEXT_COLOUR)
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for index, (label, _, colour) in enumerate(UNITS):
        props = lay.LayerPropertiesNode()
        props.source = f'{index}/0'
        props.name = label
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f'{len(UNITS)}/0'
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

    # The frame colour of a text layer paints a dot at each text origin, so
    # it is set to the background. The lettering takes text-color.
    props = lay.LayerPropertiesNode()
    props.source = f'{len(UNITS) + 1}/0'
    props.name = 'legend'
    props.frame_color = 0xffffff
    view.insert_layer(view.end_layers(), props)

    # Resolution 0.5 selects the large bitmap font, and the line width
    # factor 1 keeps the cell outlines at one pixel.
    height = round((die[3] - die[1]) / pixel) + MARGIN + legend
    target = db.DBox(layout.dbu * (die[0] - MARGIN * pixel), layout.dbu * (die[1] - legend * pixel),
                     layout.dbu * (die[2] + MARGIN * pixel), layout.dbu * (die[3] + MARGIN * pixel))
    view.save_image_with_options(args.out, args.width, height, 1, 1, 0.5, target, False)
    print(f'picture {args.out} {args.width}x{height}')


if __name__ == '__main__':
    main()
