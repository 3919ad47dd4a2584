# ============================================================================
# check_floorplan.py  Floorplan, pins and layers against the plan
# ============================================================================
#
# Run inside OpenROAD, which provides the odb module:
#   openroad -python -no_splash scripts/check_floorplan.py \
#       --floorplan 2_floorplan.odb --placed 3_place.odb --config flow/config.mk
# OpenROAD turns even sys.exit(0) into exit 1, so a pass simply ends and a
# failure leaves through os._exit.

import argparse
import os
import re

import odb

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

UTILIZATION     = 48.0
UTILIZATION_TOL = 2.0
ASPECT          = 1.4
ASPECT_TOL      = 0.02

FLUSH_TOL       = 0.1
SPECTRUM_INSET  = (15.0, 25.0)
NETWORK_BAND    = (40.0, 60.0)
READ_SPAN       = 20.0
MIN_CHANNEL     = 10.0
CLOCK_OFFSET    = 5.0
MIN_BUFFER_ROOM = 1.0

SIGNAL_LAYERS   = ("M2", "M7")
SUPPLY_LAYER    = "M9"

# Instance, master, orientation, pin side
SRAMS = [
    ("u_frame_store", "fakeram_256x64",     "MY",   "east"),
    ("u_spectrum0",   "fakeram_256x128",    "MY",   "east"),
    ("u_spectrum1",   "fakeram_256x128",    "R0",   "west"),
    ("u_bank0",       "fakeregfile_128x64", "MY",   "east"),
    ("u_bank1",       "fakeregfile_128x64", "R180", "east"),
    ("u_bank2",       "fakeregfile_128x64", "R0",   "west"),
    ("u_bank3",       "fakeregfile_128x64", "MX",   "west"),
]

# Port name pattern and edge
INTERFACES = [
    (r"in_",                          "west"),
    (r"(x2|out)_",                    "east"),
    (r"cfg_",                         "north"),
    (r"(clk|rst_n|scan_|test_mode)",  "south"),
]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def read_config(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def fail(text):
    print(f"check_floorplan: {text}", flush=True)
    os._exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def find_sram(block, instance, master):
    pattern = re.compile(r"(^|[./])" + instance + r"[./]u_macro$")
    found = [inst for inst in block.getInsts()
             if inst.getMaster().getName() == master and pattern.search(inst.getName())]
    return found[0] if len(found) == 1 else None


def signal_pins(block, inst):
    return [(iterm.getMTerm().getName(), box_um(block, iterm.getBBox()))
            for iterm in inst.getITerms()
            if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]


def pin_side(box, pins):
    edges = {
        "west": lambda pin: abs(pin[0] - box[0]) < FLUSH_TOL,
        "east": lambda pin: abs(pin[2] - box[2]) < FLUSH_TOL,
    }
    for side, touches in edges.items():
        if all(touches(pin) for _, pin in pins):
            return side
    return "mixed"


def port_edge(die, box):
    if abs(box[0] - die[0]) < FLUSH_TOL:
        return "west"
    if abs(box[2] - die[2]) < FLUSH_TOL:
        return "east"
    if abs(box[1] - die[1]) < FLUSH_TOL:
        return "south"
    if abs(box[3] - die[3]) < FLUSH_TOL:
        return "north"
    return "inside"


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

def check_outline(report, block):
    core = box_um(block, block.getCoreArea())
    width = core[2] - core[0]
    height = core[3] - core[1]
    area = sum(microns(block, inst.getMaster().getWidth()) * microns(block, inst.getMaster().getHeight())
               for inst in block.getInsts())
    utilization = 100.0 * area / (width * height)
    report.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOL,
                 f"utilization at the floorplan {utilization:.1f}% (plan {UTILIZATION} +-{UTILIZATION_TOL})")
    report.check(abs(width / height - ASPECT) <= ASPECT_TOL,
                 f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (plan {ASPECT} +-{ASPECT_TOL})")


# The frozen outline of the specification (section 8): the die, the core
# and its origin are fixed figures of the flow's settings, and the placed
# design must carry exactly those. The die area stays within the outline
# goal of the limits.
DIE_AREA_GOAL = 34536.0
OUTLINE_TOL   = 0.0005


def check_frozen_outline(report, block, settings):
    try:
        width = float(settings["LCE_CORE_WIDTH"])
        height = float(settings["LCE_CORE_HEIGHT"])
        margin = float(settings["CORE_MARGIN"])
    except (KeyError, ValueError) as error:
        report.check(False, f"frozen outline not readable from the flow's settings ({error})")
        return
    want_core = (margin, margin, margin + width, margin + height)
    want_die = (0.0, 0.0, width + 2 * margin, height + 2 * margin)
    core = box_um(block, block.getCoreArea())
    die = box_um(block, block.getDieArea())
    same_core = all(abs(a - b) <= OUTLINE_TOL for a, b in zip(core, want_core))
    same_die = all(abs(a - b) <= OUTLINE_TOL for a, b in zip(die, want_die))
    report.check(same_core, "core ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}) um (frozen ({:.3f}, {:.3f}) to ({:.3f}, {:.3f}))"
                 .format(*core, *want_core))
    report.check(same_die, "die {:.3f} x {:.3f} um (frozen {:.3f} x {:.3f})"
                 .format(die[2] - die[0], die[3] - die[1], want_die[2], want_die[3]))
    area = (die[2] - die[0]) * (die[3] - die[1])
    report.check(area <= DIE_AREA_GOAL, f"die area {area:.1f} um2 (goal at most {DIE_AREA_GOAL:.0f})")


# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

def check_srams(report, block):
    core = box_um(block, block.getCoreArea())
    placed = {}
    for instance, master, orientation, side in SRAMS:
        inst = find_sram(block, instance, master)
        report.check(inst is not None, f"{instance}: one {master} named {instance}/u_macro")
        if inst is None:
            continue
        box = box_um(block, inst.getBBox())
        pins = signal_pins(block, inst)
        placed[instance] = (inst, box, pins)
        report.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{instance}: fixed ({inst.getPlacementStatus()})")
        report.check(inst.getOrient() == orientation,
                     f"{instance}: orientation {inst.getOrient()} (plan {orientation})")
        report.check(pin_side(box, pins) == side,
                     f"{instance}: pins on the {pin_side(box, pins)} side (plan {side})")
        report.check(core[0] - FLUSH_TOL <= box[0] and box[2] <= core[2] + FLUSH_TOL
                     and core[1] - FLUSH_TOL <= box[1] and box[3] <= core[3] + FLUSH_TOL,
                     f"{instance}: inside the core")

    if len(placed) != len(SRAMS):
        return

    def box(name):
        return placed[name][1]

    frame = box("u_frame_store")
    report.check(abs(frame[0] - core[0]) < FLUSH_TOL and abs(frame[1] - core[1]) < FLUSH_TOL,
                 f"u_frame_store: flush in the south-west corner ({frame[0] - core[0]:.2f}, {frame[1] - core[1]:.2f} um)")

    for name, inset in (("u_spectrum0", box("u_spectrum0")[0] - core[0]),
                        ("u_spectrum1", core[2] - box("u_spectrum1")[2])):
        report.check(abs(box(name)[3] - core[3]) < FLUSH_TOL,
                     f"{name}: flush with the north edge ({core[3] - box(name)[3]:.2f} um)")
        report.check(SPECTRUM_INSET[0] <= inset <= SPECTRUM_INSET[1],
                     f"{name}: {inset:.2f} um from its side edge (plan about 20)")

    for upper, lower in (("u_bank0", "u_bank1"), ("u_bank2", "u_bank3")):
        report.check(abs(box(upper)[0] - box(lower)[0]) < FLUSH_TOL and box(upper)[1] >= box(lower)[3] - FLUSH_TOL,
                     f"{upper} stacked above {lower}")

    band = box("u_bank2")[0] - box("u_bank0")[2]
    report.check(NETWORK_BAND[0] <= band <= NETWORK_BAND[1],
                 f"network band {band:.2f} um wide (plan {NETWORK_BAND[0]:.0f} to {NETWORK_BAND[1]:.0f})")

    reads = [pin[1] for name in ("u_bank0", "u_bank1", "u_bank2", "u_bank3")
             for pin_name, pin in placed[name][2] if pin_name.startswith("rdata_out")]
    read_low = min(y for y in reads) if reads else 0.0
    read_high = max(y for y in reads) if reads else 0.0
    report.check(bool(reads) and read_high - read_low <= READ_SPAN,
                 f"bank read-data pins within {read_high - read_low:.2f} um vertically (plan about {READ_SPAN:.0f})")

    # A macro away from the core edges needs a free channel at its pin face
    for instance, master, orientation, side in SRAMS:
        sram_box = box(instance)
        flush = any(abs(a - b) < FLUSH_TOL for a, b in zip(sram_box, core))
        if flush:
            continue
        if side == "east":
            channel = [sram_box[2], sram_box[1], sram_box[2] + MIN_CHANNEL, sram_box[3]]
        else:
            channel = [sram_box[0] - MIN_CHANNEL, sram_box[1], sram_box[0], sram_box[3]]
        clear = channel[0] >= core[0] - FLUSH_TOL and channel[2] <= core[2] + FLUSH_TOL
        clear = clear and not any(overlaps(channel, box(other)) for other in placed if other != instance)
        report.check(clear, f"{instance}: {MIN_CHANNEL:.0f} um channel in front of its pins")


# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

def check_keepouts(report, block, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    report.check(halo_x > 0 and halo_y > 0, f"macro halo {halo_x} x {halo_y} um in the settings")

    rows = [box_um(block, row.getBBox()) for row in block.getRows()]
    soft = [box_um(block, blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
    for instance, master, orientation, side in SRAMS:
        inst = find_sram(block, instance, master)
        if inst is None:
            continue
        box = box_um(block, inst.getBBox())
        halo = [box[0] - halo_x + FLUSH_TOL, box[1] - halo_y + FLUSH_TOL,
                box[2] + halo_x - FLUSH_TOL, box[3] + halo_y - FLUSH_TOL]
        report.check(not any(overlaps(row, halo) for row in rows), f"{instance}: no rows within its halo")

        face = box[2] if side == "east" else box[0]
        room = [b for b in soft
                if abs((b[0] if side == "east" else b[2]) - face) < FLUSH_TOL
                and b[1] <= box[1] + FLUSH_TOL and b[3] >= box[3] - FLUSH_TOL]
        depth = max((b[2] - b[0] for b in room), default=0.0)
        report.check(depth >= MIN_BUFFER_ROOM, f"{instance}: buffer room {depth:.2f} um deep at its pin face")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def check_pins(report, block):
    die = box_um(block, block.getDieArea())
    frame = find_sram(block, "u_frame_store", "fakeram_256x64")
    spectrum0 = find_sram(block, "u_spectrum0", "fakeram_256x128")
    spectrum1 = find_sram(block, "u_spectrum1", "fakeram_256x128")
    if None in (frame, spectrum0, spectrum1):
        report.check(False, "pins: the SRAMs that bound the pin regions are missing")
        return
    frame_top = box_um(block, frame.getBBox())[3]
    cfg_left = box_um(block, spectrum0.getBBox())[2]
    cfg_right = box_um(block, spectrum1.getBBox())[0]

    misplaced = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        edges = [edge for pattern, edge in INTERFACES if re.match(pattern, name)]
        boxes = [box_um(block, shape) for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
        if not edges or not boxes:
            misplaced.append(f"{name} (no interface or not placed)")
            continue
        count += 1
        for shape in boxes:
            edge = port_edge(die, shape)
            centre_x = (shape[0] + shape[2]) / 2.0
            centre_y = (shape[1] + shape[3]) / 2.0
            wrong = edge != edges[0]
            if name.startswith("in_"):
                wrong = wrong or centre_y < frame_top
            if name.startswith("cfg_"):
                wrong = wrong or not cfg_left <= centre_x <= cfg_right
            if name == "clk":
                wrong = wrong or abs(centre_x - (die[0] + die[2]) / 2.0) > CLOCK_OFFSET
            if wrong:
                misplaced.append(f"{name} ({edge} at {centre_x:.2f}, {centre_y:.2f})")
    report.check(count > 0 and not misplaced,
                 f"{count} signal pins on their interface's edge"
                 + (": " + ", ".join(misplaced[:8]) if misplaced else ""))


# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            layers.add(decoder.getLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            layers.add(decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif opcode == odb.dbWireDecoder.VIA:
            layers.add(decoder.getVia().getTopLayer().getRoutingLevel())
        opcode = decoder.next()
    return layers


def check_layers(report, block, settings):
    tech = block.getDataBase().getTech()
    low = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
    high = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()

    report.check(settings.get("MIN_ROUTING_LAYER") == SIGNAL_LAYERS[0]
                 and settings.get("MAX_ROUTING_LAYER") == SIGNAL_LAYERS[1],
                 f"flow routes signals on {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}"
                 f" (plan {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]})")
    report.check(block.getMinRoutingLayer() == low and block.getMaxRoutingLayer() == high,
                 f"database routes signals on levels {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()}")

    outside = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                level = shape.getTechLayer().getRoutingLevel()
                if not low <= level <= high:
                    outside.append(f"{bterm.getName()} on {shape.getTechLayer().getName()}")
    report.check(not outside, "signal pins within the signal layers" + (": " + ", ".join(outside[:8]) if outside else ""))

    above = [net.getName() for net in block.getNets()
             if net.getSigType() not in ("POWER", "GROUND") and any(level > high for level in wire_layers(net))]
    report.check(not above, "no signal wire above " + SIGNAL_LAYERS[1] + (": " + ", ".join(above[:8]) if above else ""))

    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        layers = set() if bterm is None else {shape.getTechLayer().getName()
                                              for bpin in bterm.getBPins() for shape in bpin.getBoxes()}
        report.check(layers == {SUPPLY_LAYER}, f"{supply} block pins on {', '.join(sorted(layers)) or 'nothing'}"
                     f" (plan {SUPPLY_LAYER})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the floorplan of lce against the plan")
    parser.add_argument("--floorplan", required=True, help="database at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    args = parser.parse_args()

    settings = read_config(args.config)
    report = Report()

    print(f"Floorplan {args.floorplan}")
    check_outline(report, load(args.floorplan))

    print(f"Placement {args.placed}")
    placed = load(args.placed)
    check_frozen_outline(report, placed, settings)
    check_srams(report, placed)
    check_keepouts(report, placed, settings)
    check_pins(report, placed)
    check_layers(report, placed, settings)

    # Scan chains
    # The chain check joins here once the chains are stitched after placement.

    if report.failures:
        fail(f"{report.failures} failed")
    print("check_floorplan: all passed")


main()
