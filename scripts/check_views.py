# ============================================================================
# check_views.py  Hand-off views against the final block
# ============================================================================
#
#   python3 scripts/check_views.py --views build/views --db 6_final.odb \
#       --def 6_final.def --spef 6_final.spef --netlist 6_final.v \
#       --work build/checks/views

import argparse
import ast
import hashlib
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT      = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS  = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")

CORNERS    = {"slow": "ss", "fast": "ff"}
KIT_CORNER = {"slow": "SS", "fast": "FF"}
MODES      = ("func", "shift")
SIDES      = ("early", "late")

MODELS     = tuple(f"lce_{mode}_{suffix}_{side}.lib" for mode in MODES
                   for suffix in CORNERS.values() for side in SIDES)
VIEW_FILES = ("lce.lef", "lce.v", "lce.spef", "lce.gds", "lce_func.sdc", "lce_shift.sdc") + MODELS

OUTLINE_TOL = 0.0005

# Model slack against the flat block's, in ps: never more than 2 ps
# optimistic, and at most 10 ps pessimistic
OPTIMISTIC_BOUND  = 2.0
PESSIMISTIC_BOUND = 10.0

FLAT_TIMEOUT   = 900
PARENT_TIMEOUT = 300
THREADS        = 4
SESSIONS       = 2

# Clocks and resets belong to no interface
INTERFACES = [
    ("in",   r"in_"),
    ("x2",   r"x2_"),
    ("out",  r"out_"),
    ("cfg",  r"cfg_(?!clk$|rst_n$)"),
    ("scan", r"(scan_in|scan_out|scan_en|test_mode)(\[|$)"),
]

PARENT_DRIVER = "BUFx2_ASAP7_75t_R"
PARENT_TOP    = "lce_parent"
SUPPLIES      = ("POWER", "GROUND")


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("ok    " if passed else "FAIL  ") + text, flush=True)
        if not passed:
            self.failures += 1
        return passed


class Unparsed(Exception):
    pass


def fail(text):
    print(f"check_views: FAIL {text}", flush=True)
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return path


def listed(entries, count=6):
    return f": {len(entries)}, " + " ".join(entries[:count]) if entries else ""


# ----------------------------------------------------------------------------
# Plan and settings
# ----------------------------------------------------------------------------

def read_frozen_die(path):
    settings = {}
    with open(need_file(path)) as config:
        for line in config:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    try:
        width = float(settings["LCE_CORE_WIDTH"])
        height = float(settings["LCE_CORE_HEIGHT"])
        margin = float(settings["CORE_MARGIN"])
    except (KeyError, ValueError) as error:
        fail(f"frozen outline not readable from {path} ({error})")
    return width + 2 * margin, height + 2 * margin


# The floorplan check imports odb, which plain Python lacks, so its plan is
# read from the source
def read_plan(path):
    wanted = ("INTERFACES", "SIGNAL_LAYERS", "SUPPLY_LAYER")
    with open(need_file(path)) as source:
        tree = ast.parse(source.read())
    plan = {}
    for node in tree.body:
        if (isinstance(node, ast.Assign) and len(node.targets) == 1
                and isinstance(node.targets[0], ast.Name) and node.targets[0].id in wanted):
            plan[node.targets[0].id] = ast.literal_eval(node.value)
    missing = [name for name in wanted if name not in plan]
    if missing:
        fail(f"{path} defines no {', '.join(missing)}")
    return plan


def layer_level(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    die = None
    units = None
    pins = {}
    in_pins = False
    statement = []
    with open(need_file(path)) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(words[3])
                elif line.startswith("DIEAREA"):
                    points = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(points) < 4 or len(points) % 2:
                        raise Unparsed(f"{path} line {number}: DIEAREA not parsed")
                    die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                elif line.startswith("PINS "):
                    in_pins = True
                elif line.startswith("END DESIGN"):
                    break
                continue
            if line.startswith("END PINS"):
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                name, pin = read_def_pin(statement, path, number)
                pins[name] = pin
                statement = []

    if units is None or die is None:
        raise Unparsed(f"{path}: no UNITS or DIEAREA before the pins")
    if not in_pins or not pins:
        raise Unparsed(f"{path}: no PINS section")
    if statement:
        raise Unparsed(f"{path}: PINS section ends inside a pin")
    die = tuple(v / units for v in die)
    for pin in pins.values():
        pin["shapes"] = [(layer, tuple(v / units for v in box)) for layer, box in pin["shapes"]]
    return die, pins


def read_def_pin(words, path, number):
    if len(words) < 3 or words[0] != "-":
        raise Unparsed(f"{path} line {number}: pin statement not parsed")
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": []}
    pending = []
    index = 2
    while index < len(words) - 1:
        if words[index] != "+":
            raise Unparsed(f"{path} line {number}: '{words[index]}' in pin {name} not parsed")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            pending = []
            index += 2
        elif key == "LAYER":
            layer = words[index + 2]
            points = words[index + 3:index + 11]
            if len(points) != 8 or [points[i] for i in (0, 3, 4, 7)] != ["(", ")", "(", ")"]:
                raise Unparsed(f"{path} line {number}: LAYER of pin {name} not parsed")
            pending.append((layer, [float(points[i]) for i in (1, 2, 5, 6)]))
            index += 11
        elif key in ("PLACED", "FIXED", "COVER"):
            place = words[index + 2:index + 7]
            if len(place) != 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENT:
                raise Unparsed(f"{path} line {number}: placement of pin {name} not parsed")
            x, y = float(place[1]), float(place[2])
            turn = ORIENT[place[4]]
            for layer, box in pending:
                ax, ay = turn(box[0], box[1])
                bx, by = turn(box[2], box[3])
                pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by),
                                              x + max(ax, bx), y + max(ay, by))))
            pending = []
            index += 7
        else:
            raise Unparsed(f"{path} line {number}: '+ {key}' in pin {name} not parsed")
    if pending:
        raise Unparsed(f"{path} line {number}: pin {name} has shapes but no placement")
    return name, pin


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

class LefReader:
    IGNORED_TOP   = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
    IGNORED_MACRO = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "SOURCE"}
    IGNORED_PIN   = {"SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR",
                     "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}

    def __init__(self, path):
        self.path = path
        self.tokens = []
        with open(need_file(path)) as stream:
            for number, line in enumerate(stream, 1):
                for token in line.split("#", 1)[0].replace(";", " ; ").split():
                    self.tokens.append((token, number))
        self.position = 0

    def peek(self):
        if self.position >= len(self.tokens):
            raise Unparsed(f"{self.path}: ends early")
        return self.tokens[self.position]

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def statement(self):
        words = []
        while True:
            token, _ = self.next()
            if token == ";":
                return words
            words.append(token)

    def skip_to_end(self, name):
        previous = None
        while True:
            token, _ = self.next()
            if previous == "END" and token == name:
                return
            previous = token

    def unparsed(self, token, number, where):
        raise Unparsed(f"{self.path} line {number}: '{token}' in {where} not parsed")

    def read(self):
        macros = {}
        while True:
            token, number = self.next()
            if token in self.IGNORED_TOP:
                self.statement()
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_to_end(token)
            elif token == "MACRO":
                name, _ = self.next()
                macros[name] = self.read_macro(name)
            elif token == "END":
                if self.next()[0] != "LIBRARY":
                    self.unparsed("END", number, "the library")
                return macros
            else:
                self.unparsed(token, number, "the library")

    def read_macro(self, name):
        macro = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obstructions": {}}
        while True:
            token, number = self.next()
            if token in self.IGNORED_MACRO:
                self.statement()
            elif token in ("SIZE", "ORIGIN"):
                words = self.statement()
                try:
                    values = (float(words[0]), float(words[-1]))
                except (IndexError, ValueError):
                    values = None
                if values is None or len(words) != (3 if token == "SIZE" else 2) \
                        or (token == "SIZE" and words[1] != "BY"):
                    self.unparsed(token, number, f"macro {name}")
                macro[token.lower()] = values
            elif token == "PIN":
                pin, _ = self.next()
                macro["pins"][pin] = self.read_pin(pin)
            elif token == "OBS":
                self.read_obstructions(macro["obstructions"])
            elif token == "END":
                if self.next()[0] != name:
                    self.unparsed("END", number, f"macro {name}")
                return macro
            else:
                self.unparsed(token, number, f"macro {name}")

    def read_pin(self, name):
        pin = {"direction": None, "use": None, "shapes": []}
        while True:
            token, number = self.next()
            if token in ("DIRECTION", "USE"):
                words = self.statement()
                pin[token.lower()] = words[0] if words else None
            elif token in self.IGNORED_PIN or token.startswith("ANTENNA"):
                self.statement()
            elif token == "PORT":
                self.read_port(name, pin)
            elif token == "END":
                if self.next()[0] != name:
                    self.unparsed("END", number, f"pin {name}")
                return pin
            else:
                self.unparsed(token, number, f"pin {name}")

    def read_port(self, name, pin):
        layer = None
        while True:
            token, number = self.next()
            if token == "END":
                return
            words = self.statement()
            if token == "LAYER" and words:
                layer = words[0]
            elif token == "CLASS":
                continue
            elif token == "RECT" and layer is not None:
                pin["shapes"].append((layer, self.rect(words, token, number, f"pin {name}")))
            else:
                self.unparsed(token, number, f"pin {name}")

    def read_obstructions(self, obstructions):
        layer = None
        while True:
            token, number = self.next()
            if token == "END":
                return
            words = self.statement()
            if token == "LAYER" and len(words) == 1:
                layer = words[0]
                obstructions.setdefault(layer, [])
            elif token == "RECT" and layer is not None:
                obstructions[layer].append(self.rect(words, token, number, "the obstructions"))
            else:
                self.unparsed(token, number, "the obstructions")

    def rect(self, words, token, number, where):
        if words and words[0] == "MASK":
            words = words[2:]
        try:
            box = [float(v) for v in words]
        except ValueError:
            box = []
        if len(box) != 4:
            self.unparsed(token, number, where)
        return (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))


def edge_of(outline, box):
    touched = [edge for edge, a, b in (("west",  box[0], outline[0]),
                                       ("east",  box[2], outline[2]),
                                       ("south", box[1], outline[1]),
                                       ("north", box[3], outline[3]))
               if abs(a - b) < OUTLINE_TOL]
    return touched[0] if len(touched) == 1 else ("corner" if touched else "inside")


def pin_edge(outline, shapes):
    edges = {edge_of(outline, box) for _, box in shapes}
    return edges.pop() if len(edges) == 1 else "mixed"


def same_box(a, b):
    return all(abs(x - y) < OUTLINE_TOL for x, y in zip(a, b))


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

def check_lef(report, lef_path, die, def_pins, frozen, plan):
    try:
        macros = LefReader(lef_path).read()
    except Unparsed as error:
        report.check(False, f"LEF: {error}")
        return
    if not report.check(list(macros) == ["lce"], f"LEF holds the one macro lce ({', '.join(macros) or 'none'})"):
        return
    macro = macros["lce"]
    size = macro["size"]
    if not report.check(size is not None, "LEF gives the macro SIZE"):
        return

    # Outline
    die_size = (die[2] - die[0], die[3] - die[1])
    report.check(same_box(macro["origin"], (0.0, 0.0)) and same_box(die[:2], (0.0, 0.0)),
                 f"LEF origin {macro['origin']} and DEF die origin {die[:2]} at zero")
    report.check(same_box(size, die_size),
                 f"LEF size {size[0]:.3f} x {size[1]:.3f} um (DEF die {die_size[0]:.3f} x {die_size[1]:.3f})")
    report.check(same_box(size, frozen),
                 f"LEF size {size[0]:.3f} x {size[1]:.3f} um (frozen {frozen[0]:.3f} x {frozen[1]:.3f})")

    # Pin names
    lef_pins = macro["pins"]
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    report.check(not missing, f"LEF has each of the {len(def_pins)} DEF ports" + listed(missing))
    report.check(not extra, "LEF has no pin beyond the DEF ports" + listed(extra))

    # Signal pins
    outline = (0.0, 0.0) + tuple(size)
    low, high = (layer_level(name) for name in plan["SIGNAL_LAYERS"])
    faults = {key: [] for key in ("direction", "unplaced", "edge", "plan", "layer", "shape", "range")}
    signals = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef, placed = lef_pins[name], def_pins[name]
        if placed["use"] in SUPPLIES:
            continue
        signals += 1
        if lef["direction"] != placed["direction"]:
            faults["direction"].append(f"{name} {lef['direction']}/{placed['direction']}")
        if not lef["shapes"] or not placed["shapes"]:
            faults["unplaced"].append(name)
            continue

        lef_edge = pin_edge(outline, lef["shapes"])
        def_edge = pin_edge(die, placed["shapes"])
        planned = [edge for pattern, edge in plan["INTERFACES"] if re.match(pattern, name)]
        planned = planned[0] if planned else "no interface"
        if lef_edge != def_edge:
            faults["edge"].append(f"{name} {lef_edge}/{def_edge}")
        if lef_edge != planned:
            faults["plan"].append(f"{name} {lef_edge}/{planned}")

        lef_layers = sorted({layer for layer, _ in lef["shapes"]})
        def_layers = sorted({layer for layer, _ in placed["shapes"]})
        if lef_layers != def_layers:
            faults["layer"].append(f"{name} {','.join(lef_layers)}/{','.join(def_layers)}")
        if any(layer_level(layer) is None or not low <= layer_level(layer) <= high for layer in lef_layers):
            faults["range"].append(f"{name} {','.join(lef_layers)}")

        lef_boxes = sorted(box for _, box in lef["shapes"])
        def_boxes = sorted(box for _, box in placed["shapes"])
        if len(lef_boxes) != len(def_boxes) or not all(map(same_box, lef_boxes, def_boxes)):
            faults["shape"].append(name)

    report.check(signals > 0, f"LEF and DEF share {signals} signal pins")
    report.check(not faults["direction"], "LEF pin directions as in the DEF (LEF/DEF)" + listed(faults["direction"]))
    report.check(not faults["unplaced"], "every signal pin has shapes in the LEF and the DEF" + listed(faults["unplaced"]))
    report.check(not faults["edge"], "LEF pin edges as in the DEF (LEF/DEF)" + listed(faults["edge"]))
    report.check(not faults["plan"], "LEF pin edges as planned for each interface (LEF/plan)" + listed(faults["plan"]))
    report.check(not faults["layer"], "LEF pin layers as in the DEF (LEF/DEF)" + listed(faults["layer"]))
    report.check(not faults["shape"], "LEF pin shapes where the DEF places them" + listed(faults["shape"]))
    report.check(not faults["range"], f"LEF signal pins on {plan['SIGNAL_LAYERS'][0]} to {plan['SIGNAL_LAYERS'][1]}"
                 + listed(faults["range"]))

    # Supplies
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(supply)
        if not report.check(pin is not None, f"LEF pin {supply} present"):
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        report.check(pin["use"] == use, f"LEF pin {supply} USE {pin['use']} (expected {use})")
        report.check(layers == [plan["SUPPLY_LAYER"]],
                     f"LEF pin {supply} has {len(pin['shapes'])} shapes on {', '.join(layers) or 'nothing'}"
                     f" (plan {plan['SUPPLY_LAYER']})")

    # Obstructions
    obstructions = macro["obstructions"]
    covered = sorted(name for name, pin in lef_pins.items()
                     if any(overlaps(box, blocked) for layer, box in pin["shapes"]
                            for blocked in obstructions.get(layer, [])))
    report.check(not covered, "LEF pins clear of obstructions on their own layers" + listed(covered))

    supply_layer = plan["SUPPLY_LAYER"]
    columns = [supply_column(outline, box) for pin in lef_pins.values() if pin["use"] in SUPPLIES
               for layer, box in pin["shapes"] if layer == supply_layer]
    layers = sorted(set(ROUTING_LAYERS) | {layer for pin in def_pins.values() for layer, _ in pin["shapes"]},
                    key=lambda name: (layer_level(name) is None, layer_level(name) or 0, name))
    open_layers = []
    for layer in layers:
        near = [box for pin in lef_pins.values() for shape_layer, box in pin["shapes"] if shape_layer == layer]
        if layer == supply_layer:
            near += columns
        spot = uncovered(outline, obstructions.get(layer, []) + [grown(box, OPEN_REACH) for box in near])
        if spot:
            open_layers.append(f"{layer}@{spot[0]:.3f},{spot[1]:.3f}")
    report.check(not open_layers, f"LEF obstructs {', '.join(layers)} farther than {OPEN_REACH} um"
                 f" from the pins and {supply_layer} supply columns" + listed(open_layers))


# Only what lies within OPEN_REACH of a pin shape on the same layer, or on
# the supply layer of a supply column, may be left open. A supply column is
# a supply pin shape stretched across the outline along its length, and
# distance is the larger of the x and y distances. The reach is kept above
# the 1.0 um that the technology asks between a wide M9 strap and a wide
# obstruction, the largest clearance of a cut-out.
OPEN_REACH     = 1.5
ROUTING_LAYERS = tuple(f"M{level}" for level in range(1, 10))


def overlaps(a, b):
    return (min(a[2], b[2]) - max(a[0], b[0]) > OUTLINE_TOL
            and min(a[3], b[3]) - max(a[1], b[1]) > OUTLINE_TOL)


def grown(box, reach):
    return (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)


def supply_column(outline, box):
    if box[3] - box[1] >= box[2] - box[0]:
        return (box[0], outline[1], box[2], outline[3])
    return (outline[0], box[1], outline[2], box[3])


# A point of the outline that no box covers, or None
def uncovered(outline, boxes):
    boxes = [box for box in boxes if overlaps(box, outline)]
    edges = sorted({outline[0], outline[2]}
                   | {min(max(x, outline[0]), outline[2]) for box in boxes for x in (box[0], box[2])})
    for left, right in zip(edges, edges[1:]):
        if right - left <= OUTLINE_TOL:
            continue
        spans = sorted((box[1], box[3]) for box in boxes
                       if box[0] <= left + OUTLINE_TOL and box[2] >= right - OUTLINE_TOL)
        bottom = outline[1]
        for low, high in spans + [(outline[3], outline[3])]:
            if low - bottom > OUTLINE_TOL:
                return ((left + right) / 2, (bottom + min(low, outline[3])) / 2)
            bottom = max(bottom, high)
    return None


# ----------------------------------------------------------------------------
# Copied views
# ----------------------------------------------------------------------------

def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            hasher.update(chunk)
    return hasher.hexdigest()


def check_copies(report, views, netlist, spef):
    for view, source in (("lce.v", netlist), ("lce.spef", spef)):
        report.check(digest(os.path.join(views, view)) == digest(source),
                     f"{view} is the same file as {source}")


# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

def liberty_header(path):
    with open(need_file(path)) as stream:
        text = stream.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-\d.]+)\s*;", text, re.M)
        nominal[key] = float(match.group(1)) if match else None
    return text, (library.group(1) if library else None), nominal


def check_model(report, path, mode, corner, side, def_pins):
    name = os.path.basename(path)
    expected = f"lce_{mode}_{CORNERS[corner]}_{side}"
    text, library, nominal = liberty_header(path)
    report.check(library == expected, f"{name} holds library {library} (expected {expected})")

    kit = os.path.join(KIT_LIBS, f"asap7sc7p5t_SEQ_RVT_{KIT_CORNER[corner]}_nldm_220123.lib")
    _, _, kit_nominal = liberty_header(kit)
    report.check(nominal == kit_nominal and None not in nominal.values(),
                 f"{name} at {nominal['nom_voltage']} V, {nominal['nom_temperature']} C"
                 f" (kit {KIT_CORNER[corner]} at {kit_nominal['nom_voltage']} V, {kit_nominal['nom_temperature']} C)")

    # Supplies are pg_pin groups, which the pattern below does not match
    cell = re.search(r"^\s*cell\s*\(\s*\"?lce\"?\s*\)\s*\{", text, re.M)
    pins = {}
    if cell:
        for match in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;",
                                 text[cell.end():]):
            pins[match.group(1)] = match.group(2).upper()
    ports = {port: pin["direction"] for port, pin in def_pins.items() if pin["use"] not in SUPPLIES}
    differ = sorted(port for port in set(ports) | set(pins) if ports.get(port) != pins.get(port))
    report.check(cell is not None and pins and not differ,
                 f"{name} cell lce has {len(pins)} pins, as the DEF has signal ports" + listed(differ))


def interface_of(name):
    for interface, pattern in INTERFACES:
        if re.match(pattern, name):
            return interface
    return None


def write_groups(path, def_pins):
    groups = {}
    for name, pin in sorted(def_pins.items()):
        interface = interface_of(name)
        if interface is not None and pin["use"] not in SUPPLIES:
            groups.setdefault((interface, pin["direction"].lower()), []).append(name)
    with open(path, "w") as stream:
        stream.write("set port_groups {\n")
        for (interface, direction), names in sorted(groups.items()):
            stream.write(f"    {interface} {direction} {{{' '.join(names)}}}\n")
        stream.write("}\n")


# ----------------------------------------------------------------------------
# Parent netlist
# ----------------------------------------------------------------------------

def bus_split(name):
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def buffered_net(name):
    base, bit = bus_split(name)
    return f"{base}_buffered" + (f"[{bit}]" if bit is not None else "")


# Every input, the two clocks included, reaches the block through its own
# port buffer, as in a parent that places the block
def write_parent(path, def_pins):
    ports = {}
    for name, pin in def_pins.items():
        if pin["use"] in SUPPLIES:
            continue
        base, bit = bus_split(name)
        entry = ports.setdefault(base, {"direction": pin["direction"].lower(), "bits": []})
        if bit is not None:
            entry["bits"].append(bit)

    declarations, drivers, connections = [], [], []
    for base, entry in sorted(ports.items()):
        width = f"[{max(entry['bits'])}:{min(entry['bits'])}] " if entry["bits"] else ""
        declarations.append(f"  {entry['direction']} {width}{base};")
        if entry["direction"] != "input":
            connections.append(f"    .{base}({base})")
            continue
        declarations.append(f"  wire {width}{buffered_net(base)};")
        connections.append(f"    .{base}({buffered_net(base)})")
        for bit in sorted(entry["bits"]) or [None]:
            index = "" if bit is None else f"[{bit}]"
            label = base if bit is None else f"{base}_{bit}"
            drivers.append(f"  {PARENT_DRIVER} drive_{label} (.A({base}{index}), .Y({buffered_net(base)}{index}));")

    # Port buffer into no load
    declarations.append("  wire unloaded_in, unloaded_out;")
    drivers.append(f"  {PARENT_DRIVER} drive_unloaded (.A(unloaded_in), .Y(unloaded_out));")

    lines = [f"module {PARENT_TOP} (", ",\n".join(f"  {base}" for base in sorted(ports)), ");"]
    lines += declarations + [""] + drivers + ["", "  lce u_lce ("]
    lines += [",\n".join(connections), "  );", "endmodule", ""]
    with open(path, "w") as stream:
        stream.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Parent constraints
# ----------------------------------------------------------------------------

DELAY        = re.compile(r"(set_input_delay|set_output_delay) (-?[\d.]+) -clock \[get_clocks \{(\w+)\}\]"
                          r"(?: -(min|max))? -add_delay(?: -reference_pin \[get_pins \{(.+?)\}\])?"
                          r" \[get_ports \{([^}]+)\}\]$")
CLOCK        = re.compile(r"create_clock -name (\w+) -period [\d.]+ \[get_ports \{([^}]+)\}\]$")
DRIVER       = re.compile(rf"set_driving_cell -lib_cell {PARENT_DRIVER} -pin \{{Y\}}"
                          r" -input_transition_rise 0\.0+ -input_transition_fall 0\.0+"
                          r" \[get_ports \{([^}]+)\}\]$")
LOAD         = re.compile(r"set_load -pin_load ([\d.]+) \[get_ports \{([^}]+)\}\]$")
DERATE       = re.compile(r"set_timing_derate -(early|late) ([\d.]+)$")
MACRO_DERATE = re.compile(r"set_timing_derate -cell_delay -(early|late) [\d.]+"
                          r" \[get_lib_cells \{(fake\w+)/\2\}\]$")
KEPT         = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_max_delay",
                "set_false_path", "set_case_analysis")

SIDE  = {"early": "min", "late": "max"}
OTHER = {"min": "max", "max": "min"}


def sdc_commands(path):
    commands, current = [], ""
    with open(need_file(path)) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if not current and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                current += line[:-1]
                continue
            commands.append(re.sub(r"\s+", " ", (current + line).strip()))
            current = ""
    if current:
        raise Unparsed(f"{path} ends inside a command")
    return commands


def clock_ports(flat_sdc):
    return {match.group(2) for match in map(CLOCK.match, sdc_commands(flat_sdc)) if match}


# The parent's constraints are derived from those that the flat session
# writes, which spell out every port budget with its reference register
def write_parent_sdc(path, flat_sdc, references, def_pins):
    inputs = {name for name, pin in def_pins.items() if pin["direction"] == "INPUT"}
    clocks = clock_ports(flat_sdc)
    driven, derates, delays, lines = set(), {}, [], []
    for command in sdc_commands(flat_sdc):
        word = command.split()[0]
        if word == "current_design" or MACRO_DERATE.match(command):
            continue
        if word == "set_case_analysis" and "get_pins" in command:
            # Held pins inside the block, which the models already carry
            continue
        if word in KEPT:
            lines.append(command)
        elif match := DRIVER.match(command):
            driven.add(match.group(1))
        elif match := LOAD.match(command):
            value, port = match.groups()
            if port in inputs:
                lines.append(f"set_load {value} [get_nets {{{buffered_net(port)}}}]")
            else:
                lines.append(command)
        elif match := DERATE.match(command):
            derates[SIDE[match.group(1)]] = float(match.group(2))
        elif match := DELAY.match(command):
            delays.append(match.groups())
        else:
            raise Unparsed(f"{flat_sdc}: command not parsed: {command[:100]}")

    undriven = sorted(inputs - driven)
    if undriven:
        raise Unparsed(f"{flat_sdc}: no {PARENT_DRIVER} driving cell on {len(undriven)} inputs"
                       f" such as {undriven[0]}")
    if sorted(derates) != ["max", "min"]:
        raise Unparsed(f"{flat_sdc}: no early and late derate for all cells")

    # The block's derates go on the parent's cells and nets. The models
    # already hold the block's derated delays, so the block instance is
    # left at 1.
    for side, early_late in (("min", "early"), ("max", "late")):
        for kind in ("cell_delay", "net_delay"):
            lines.append(f"set_timing_derate -{early_late} {derates[side]} -{kind}")
        lines.append(f"set_timing_derate -{early_late} 1.0 -cell_delay [get_cells u_lce]")

    # Each budget moves by the flat latency of its reference register, input
    # budgets later and output budgets earlier. OpenSTA leaves a driving
    # cell's delay into no load out of the flat timing, at the clock ports
    # as at the data ports, while the parent's port buffers carry it. An
    # input budget therefore drops its own buffer's share and adds the clock
    # buffer's share at the derate of the capturing edge. An output budget
    # drops the clock buffer's share at the derate of the launching edge.
    for word, value, clock, side, reference, port in delays:
        if port in clocks:
            raise Unparsed(f"{flat_sdc}: port budget on the clock port {port}")
        if reference is None:
            raise Unparsed(f"{flat_sdc}: port budget without a reference register on {port}")
        for side in [side] if side else ["min", "max"]:
            latency = references.get((clock, reference), {}).get(side)
            if latency is None:
                raise Unparsed(f"{flat_sdc}: no {side} latency measured for {clock} at {reference}")
            target = f"-clock [get_clocks {{{clock}}}] -{side} -add_delay [get_ports {{{port}}}]"
            if word == "set_output_delay":
                lines.append(f"{word} [expr {{{float(value) - latency:.4f}"
                             f" - {derates[side]} * $::unloaded_delay(rise)}}] {target}")
                continue
            for edge in ("rise", "fall"):
                lines.append(f"{word} [expr {{{float(value) + latency:.4f}"
                             f" + {derates[OTHER[side]]} * $::unloaded_delay(rise)"
                             f" - {derates[side]} * $::unloaded_delay({edge})}}] -{edge} {target}")

    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Timing sessions
# ----------------------------------------------------------------------------

def session_command(step, mode, corner, work, extra):
    log = os.path.join(work, f"{step}_{mode}_{corner}.log")
    env = dict(os.environ, LCE_STEP=step, LCE_MODE=mode, LCE_CORNER=corner, LCE_ROOT=ROOT,
               LCE_GROUPS=os.path.join(work, "groups.tcl"),
               PLATFORM_DIR=os.path.join(FLOW_HOME, "platforms/asap7"), **extra)
    tool = "openroad" if step == "flat" else "sta"
    command = [tool, "-no_init", "-no_splash", "-threads", str(THREADS), "-exit",
               os.path.join(ROOT, "scripts/check_views.tcl")]
    return command, env, log


# Sessions run side by side, SESSIONS at a time. Each entry of jobs is
# (key, step, mode, corner, timeout, extra); the result maps key to the
# parsed session or None.
def run_sessions(report, jobs, work):
    results, running, waiting = {}, [], list(jobs)
    while waiting or running:
        while waiting and len(running) < SESSIONS:
            key, step, mode, corner, timeout, extra = waiting.pop(0)
            command, env, log = session_command(step, mode, corner, work, extra)
            stream = open(log, "w")
            process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env=env,
                                       start_new_session=True)
            running.append((key, step, mode, corner, timeout, log, stream, process, time.monotonic()))
        time.sleep(1)
        for entry in list(running):
            key, step, mode, corner, timeout, log, stream, process, started = entry
            status = process.poll()
            if status is None and time.monotonic() - started < timeout:
                continue
            running.remove(entry)
            if status is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                stream.close()
                report.check(False, f"{step} {mode} {corner} timed out after {timeout} s, see {log}")
                results[key] = None
                continue
            stream.close()
            results[key] = read_session(report, step, mode, corner, status, log)
    return results


def read_session(report, step, mode, corner, status, log):
    label = f"{step} {mode} {corner}"
    with open(log) as stream:
        lines = stream.read().splitlines()
    ours = [line[len("check_views: "):] for line in lines if line.startswith("check_views: ")]
    problems = [line for line in ours if line.startswith("FAIL")]
    problems += [line for line in lines if re.match(r"(\[ERROR|Error|error:)", line)]
    if status != 0 or f"done {step} {mode} {corner}" not in ours or problems:
        report.check(False, f"{label} ended with exit {status}, "
                     + (problems[0] if problems else "without its end line") + f", see {log}")
        return None

    result = {"references": {}, "unloaded": {}, "slack": {}}
    for line in ours:
        words = line.split()
        if words[0] == "reference" and len(words) == 5:
            clock, side, pin = words[1], words[2], words[4]
            result["references"].setdefault((clock, pin), {})[side] = float(words[3])
        elif words[0] == "unloaded" and len(words) == 3:
            result["unloaded"][words[1]] = float(words[2])
        elif words[0] == "slack" and len(words) in (5, 7):
            value = None if words[4] == "none" else float(words[4])
            result["slack"][tuple(words[1:4])] = value
        elif words[0] != "done":
            report.check(False, f"{label}: line not parsed: {line}")
            return None
    return result


# Flat results of an earlier run of this check serve again only when their
# inputs are the same files
def flat_inputs(args, mode):
    files = [args.db, args.spef, os.path.join(ROOT, f"constraints/lce_{mode}.sdc"),
             os.path.join(ROOT, "scripts/check_views.tcl")]
    return " ".join(digest(path) for path in files)


def reuse_flat(report, args, mode, corner, work):
    names = [f"flat_{mode}_{corner}.{kind}" for kind in ("log", "sdc", "inputs")]
    source = [os.path.join(args.reuse_flat, name) for name in names]
    if not all(os.path.isfile(path) for path in source):
        report.check(False, f"flat {mode} {corner}: no results in {args.reuse_flat} to reuse")
        return False
    with open(source[2]) as stream:
        if stream.read().strip() != flat_inputs(args, mode):
            report.check(False, f"flat {mode} {corner}: results in {args.reuse_flat} come from other inputs")
            return False
    for path, name in zip(source, names):
        shutil.copyfile(path, os.path.join(work, name))
    print(f"Flat timing in {mode} mode at {corner} reused from {args.reuse_flat}", flush=True)
    return True


def check_timing(report, args, def_pins):
    work = args.work
    write_groups(os.path.join(work, "groups.tcl"), def_pins)
    left_out = sorted(name for name, pin in def_pins.items()
                      if interface_of(name) is None and pin["use"] not in SUPPLIES)
    print(f"Ports in no interface: {' '.join(left_out)}", flush=True)

    cases = [(mode, corner) for mode in args.modes for corner in args.corners]
    for mode, corner in cases:
        for side in SIDES:
            check_model(report, os.path.join(args.views, f"lce_{mode}_{CORNERS[corner]}_{side}.lib"),
                        mode, corner, side, def_pins)

    jobs = []
    for mode, corner in cases:
        if args.reuse_flat and reuse_flat(report, args, mode, corner, work):
            jobs.append(((mode, corner), "flat", mode, corner, None, None))
            continue
        jobs.append(((mode, corner), "flat", mode, corner, FLAT_TIMEOUT,
                     {"LCE_DB": os.path.abspath(args.db), "LCE_SPEF": os.path.abspath(args.spef),
                      "LCE_SDC_OUT": os.path.join(work, f"flat_{mode}_{corner}.sdc")}))
    reused = {job[0]: read_session(report, "flat", job[2], job[3], 0,
                                   os.path.join(work, f"flat_{job[2]}_{job[3]}.log"))
              for job in jobs if job[4] is None}
    flats = run_sessions(report, [job for job in jobs if job[4] is not None], work)
    flats.update(reused)
    for mode, corner in cases:
        if flats.get((mode, corner)) is not None and (mode, corner) not in reused:
            with open(os.path.join(work, f"flat_{mode}_{corner}.inputs"), "w") as stream:
                stream.write(flat_inputs(args, mode) + "\n")

    jobs = []
    for mode, corner in cases:
        flat = flats.get((mode, corner))
        if flat is None:
            continue
        for (clock, pin), latency in sorted(flat["references"].items()):
            print(f"Reference of {clock} in {mode} mode at {corner}: {pin}" + "".join(
                f", {side} {latency[side]:.1f} ps" for side in ("min", "max") if side in latency), flush=True)
        parent_v = os.path.join(work, "parent.v")
        parent_sdc = os.path.join(work, f"parent_{mode}_{corner}.sdc")
        try:
            write_parent(parent_v, def_pins)
            write_parent_sdc(parent_sdc, os.path.join(work, f"flat_{mode}_{corner}.sdc"),
                             flat["references"], def_pins)
        except Unparsed as error:
            report.check(False, f"parent constraints in {mode} mode at {corner}: {error}")
            continue
        models = {f"LCE_MODEL_{side.upper()}":
                  os.path.abspath(os.path.join(args.views, f"lce_{mode}_{CORNERS[corner]}_{side}.lib"))
                  for side in SIDES}
        jobs.append(((mode, corner), "parent", mode, corner, PARENT_TIMEOUT,
                     dict(models, LCE_PARENT_V=parent_v, LCE_PARENT_SDC=parent_sdc)))
    parents = run_sessions(report, jobs, work)

    results = {}
    for mode, corner in cases:
        parent = parents.get((mode, corner))
        if parent is None or flats.get((mode, corner)) is None:
            continue
        print(f"Port buffer into no load in {mode} mode at {corner}: "
              + ", ".join(f"{edge} {delay:.1f} ps" for edge, delay in sorted(parent["unloaded"].items())),
              flush=True)
        results[(mode, corner)] = (flats[(mode, corner)]["slack"], parent["slack"])
    return results


def verdict(flat, model):
    if flat is None and model is None:
        return "unconstrained in both"
    if flat is None or model is None:
        return "FAIL"
    difference = model - flat
    if -PESSIMISTIC_BOUND <= difference <= OPTIMISTIC_BOUND:
        return "within bound"
    return "FAIL"


def compare(report, cases, results):
    order = [(interface, direction, check) for interface, _ in INTERFACES
             for direction in ("input", "output") for check in ("setup", "hold")]
    rows = []
    for mode, corner in cases:
        if (mode, corner) not in results:
            continue
        flat, parent = results[(mode, corner)]
        extra = sorted((set(flat) | set(parent)) - set(order))
        for key in order + extra:
            rows.append((mode, corner) + key + (flat.get(key), parent.get(key)))

    print()
    print("Worst slack of port paths (ps), flat block and models in a parent")
    print(f"{'Mode':<7}{'Corner':<8}{'Interface':<11}{'Ports':<8}{'Check':<7}{'Flat':>9}{'Model':>9}{'Diff':>8}  Verdict")
    failures = []
    for mode, corner, interface, direction, check, flat, model in rows:
        figures = [f"{value:>9.1f}" if value is not None else f"{'none':>9}" for value in (flat, model)]
        diff = f"{model - flat:>8.1f}" if None not in (flat, model) else f"{'':>8}"
        outcome = verdict(flat, model)
        print(f"{mode:<7}{corner:<8}{interface:<11}{direction:<8}{check:<7}{figures[0]}{figures[1]}{diff}  {outcome}")
        if outcome == "FAIL":
            failures.append((mode, corner, interface, direction, check, flat, model))
    print(f"Bound: the model's slack at most {OPTIMISTIC_BOUND:.0f} ps above the flat block's"
          f" and at most {PESSIMISTIC_BOUND:.0f} ps below it")
    print()

    for mode, corner, interface, direction, check, flat, model in failures:
        label = f"{interface} {direction}s in {mode} mode at {corner}, {check}:"
        if flat is None or model is None:
            report.check(False, f"{label} constrained on one side only (flat {flat}, model {model})")
        else:
            report.check(False, f"{label} flat {flat:.1f} ps, model {model:.1f} ps, model {model - flat:+.1f} ps"
                         f" (bound +{OPTIMISTIC_BOUND:.0f}/-{PESSIMISTIC_BOUND:.0f} ps)")
    expected = len(cases) * len(order)
    report.check(len(rows) == expected, f"{len(rows)} slack pairs compared (expected {expected})")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of lce against the final block")
    parser.add_argument("--views", required=True, help="folder written by make views")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--spef", required=True, help="final SPEF")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--work", required=True, help="folder for logs and generated files")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow/config.mk"))
    parser.add_argument("--plan", default=os.path.join(ROOT, "scripts/check_floorplan.py"))
    parser.add_argument("--parts", choices=("all", "lef", "liberty"), default="all")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--reuse-flat", help="work folder of an earlier run whose flat timing serves again")
    args = parser.parse_args()

    for path in [args.db, args.def_file, args.spef, args.netlist] + \
            [os.path.join(args.views, name) for name in VIEW_FILES]:
        need_file(path)
    os.makedirs(args.work, exist_ok=True)

    frozen = read_frozen_die(args.config)
    plan = read_plan(args.plan)
    try:
        die, def_pins = read_def(args.def_file)
    except Unparsed as error:
        fail(str(error))
    print(f"DEF {args.def_file}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {len(def_pins)} ports",
          flush=True)

    report = Report()
    parts = ["lef", "liberty"] if args.parts == "all" else [args.parts]
    if "lef" in parts:
        check_lef(report, os.path.join(args.views, "lce.lef"), die, def_pins, frozen, plan)
        check_copies(report, args.views, args.netlist, args.spef)
    if "liberty" in parts:
        cases = [(mode, corner) for mode in args.modes for corner in args.corners]
        compare(report, cases, check_timing(report, args, def_pins))

    checked = " and ".join(parts) + (f" in {' and '.join(args.modes)} at {' and '.join(args.corners)}"
                                     if "liberty" in parts else "")
    if report.failures:
        fail(f"{report.failures} failed, {checked} checked")
    print(f"check_views: PASS {checked} checked")


# A crash must still leave a FAIL line
try:
    main()
except Exception as error:
    fail(f"crashed: {error!r}")
