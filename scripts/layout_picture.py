# ============================================================================
# layout_picture.py  PNG of a placed or routed DEF, coloured by unit
# ============================================================================

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Units by instance-name prefix (flops keep their unit's name)
# ----------------------------------------------------------------------------

UNITS = [
    ('other',      None,                          '#d0d0d0'),
    ('lane 0',     r'^lanes\[0\]\.',              '#f4a582'),
    ('lane 1',     r'^lanes\[1\]\.',              '#92c5de'),
    ('lanes 2-3',  r'^lanes\[[23]\]\.',           '#b2abd2'),
    ('network',    r'^u_network\.',               '#d6604d'),
    ('generator',  r'^u_generator\.',             '#a6dba0'),
    ('spectrum',   r'^u_spectrum_path\.',         '#5aae61'),
    ('frame unit', r'^u_(frame_unit|store_port)\.', '#fddbc7'),
    ('output',     r'^u_output_unit\.',           '#4393c3'),
    ('sequencer',  r'^u_sequencer\.',             '#e08214'),
    ('registers',  r'^u_(regfile|regport_front)\.', '#8073ac'),
    ('macros',     None,                          '#202060'),
]

MACROS = ('fakeram_256x64', 'fakeregfile_128x64', 'fakeram_256x128')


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

    # Draw
    view = lay.LayoutView()
    view.set_config('background-color', '#ffffff')
    view.set_config('grid-visible', 'false')
    view.set_config('text-visible', 'false')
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
    view.zoom_fit()
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.out, args.width, height)
    print(f'picture {args.out} {args.width}x{height}')


if __name__ == '__main__':
    main()
