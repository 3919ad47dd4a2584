# ============================================================================
# power_breakdown.py  Sign-off power by group, unit and clock gate
# ============================================================================
#
#   openroad -python -no_splash scripts/power_breakdown.py \
#       --signoff build/signoff_full --odb DATABASE --out REPORT.rst \
#       --work FOLDER [--clock-pins TABLE]
#
# The flop clock-pin share comes from scripts/power_breakdown.tcl, which is
# run here unless --clock-pins names a table that it wrote before.

import argparse
import ast
import collections
import json
import os
import re
import subprocess
import sys
import time

from openroad import Design, Tech

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from layout_picture import UNITS  # noqa: E402

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FLOPS = ("SDF", "DFF", "ASYNC_DFF", "DHL", "DLL")
PHYSICAL = ("TAP", "FILLER", "DECAP")
PORT_BUFFER = re.compile(r"^(input\d+|output\d+|.*port_buffer.*)$")
ACTIVITY = re.compile(r'^set "::so::activity\(((?:[^\\$\[\]"]|\\.)+)\)" \{(\S+) (\S+)\}$')
FLAVOURS = [("_R", "RVT"), ("_L", "LVT"), ("_SL", "SLVT")]
SESSION_SECONDS = 600
MISMATCH = 0.001
QUIET_TOGGLES = 0.10


class Failure(Exception):
    pass


def hold_rules():
    """Definitions of count_hold_buffers.py, without its report."""
    # That script runs its report when it is imported, so only its imports,
    # constants and functions are taken from the source.
    path = os.path.join(HERE, "count_hold_buffers.py")
    tree = ast.parse(open(need(path)).read(), path)

    def kept(node):
        if isinstance(node, (ast.Import, ast.ImportFrom)):
            return True
        if isinstance(node, ast.FunctionDef):
            return node.name != "main"
        return isinstance(node, ast.Assign) and all(
            isinstance(target, ast.Name) and target.id.isupper() for target in node.targets)

    tree.body = [node for node in tree.body if kept(node)]
    space = {}
    exec(compile(tree, path, "exec"), space)
    for name in ("KINDS", "chain_loads"):
        if name not in space:
            raise Failure(f"{path} no longer defines {name}")
    return space


def plain(name):
    return name.replace("\\", "")


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


# ----------------------------------------------------------------------------
# Sign-off output
# ----------------------------------------------------------------------------

def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def read_figures(path):
    try:
        report = json.load(open(path))
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"{path} has no figures ({error})")
    wanted = ["power_mw", "macro_power_mw", "clock_power_mw",
              "sequential_power_mw", "combinational_power_mw"]
    for name in wanted:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    periods = {key[len("period_"):-len("_ns")]: value for key, value in figures.items()
               if re.fullmatch(r"period_\w+_ns", key) and key != "period_ns"}
    if not periods:
        raise Failure(f"{path} has no clock periods (period_CLOCK_ns)")
    return report, figures, periods


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [name for name in COLUMNS if name not in header]
        if missing:
            raise Failure(f"{path} lacks column {', '.join(missing)}")
        index = [header.index(name) for name in COLUMNS]
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            name, cell, *values = (fields[position] for position in index)
            try:
                values = [float(value) for value in values]
            except ValueError:
                raise Failure(f"{path} line {number} has a value that is not a number")
            if name in rows:
                raise Failure(f"{path} line {number} repeats instance {name}")
            rows[name] = (cell, *values)
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def read_activity(path):
    """Density (toggles per second) and duty by pin or port name."""
    activity = {}
    applying = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")

            # The file ends with the loop that applies the array
            if applying:
                if line.startswith('set "::so::activity('):
                    raise Failure(f"{path} line {number} sets an activity after the loop")
                continue
            if line.startswith("foreach "):
                applying = True
                continue

            match = ACTIVITY.match(line)
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except (AttributeError, ValueError):
                if line.strip():
                    raise Failure(f"{path} line {number} is not an activity line: {line[:50]}")
                continue
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (density, duty)
    if not applying:
        raise Failure(f"{path} has no closing loop that applies the activity")
    if not activity:
        raise Failure(f"{path} has no activity lines")
    return activity


def session_inputs(signoff):
    """Libraries, SDC, SPEF and activity of sign-off's TT power run."""
    script = need(os.path.join(signoff, "power", "power.tcl"))
    text = open(script).read()
    here = re.search(r'^set ::so::here "([^"]*)"$', text, re.M)
    libs = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not here or not libs:
        raise Failure(f"{script} names no ::so::here or ::so::libs")

    # The script names the folder it was written in, which may have moved
    written = os.path.dirname(here.group(1))
    paths = []
    for lib in re.findall(r'"([^"]+)"', libs.group(1)):
        if lib.startswith(written + "/"):
            lib = os.path.join(signoff, lib[len(written) + 1:])
        paths.append(need(lib))
    return {
        "POWER_LIBS": " ".join(paths),
        "POWER_SPEF": need(os.path.join(signoff, "parasitics", "TT.spef")),
        "POWER_SDC": need(os.path.join(signoff, "power", "ports.sdc")),
        "POWER_ACTIVITY": need(os.path.join(signoff, "activity", "activity.tcl")),
    }


def run_session(inputs, database, work):
    table = os.path.join(work, "clock_pins.tsv")
    log = os.path.join(work, "clock_pins.log")
    environment = dict(os.environ, POWER_ODB=database, POWER_TABLE=table, **inputs)
    if os.path.exists(table):
        os.remove(table)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
               os.path.join(HERE, "power_breakdown.tcl")]
    start = time.time()
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, env=environment, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"clock-pin session passed {SESSION_SECONDS} s, see {log}")
    if status != 0 or not os.path.isfile(table):
        lines = [line.strip().replace("power_breakdown: FAIL ", "") for line in open(log)
                 if "FAIL" in line or "Error" in line]
        reason = lines[-1] if lines else f"exit {status}"
        raise Failure(f"clock-pin session failed ({reason}), see {log}")
    return table, time.time() - start


def read_clock_pins(path, rows, flops):
    need(path)
    clock = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "internal_w", "clock_internal_w"]:
            raise Failure(f"{path} has an unexpected header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, internal, share = fields[0], float(fields[1]), float(fields[2])
            except (ValueError, IndexError):
                raise Failure(f"{path} line {number} is not parsed")
            if name not in rows:
                raise Failure(f"{path} names {name}, which instances.tsv lacks")
            signoff = rows[name][1]

            # A session that differs from sign-off's shows here first
            if abs(internal - signoff) > 1e-6 * max(signoff, 1e-12):
                raise Failure(f"{path}: {name} internal {internal:.4g} W, "
                              f"sign-off {signoff:.4g} W")
            clock[name] = share
    missing = [name for name in flops if name not in clock]
    if missing or len(clock) != len(flops):
        raise Failure(f"{path} covers {len(clock)} of {len(flops)} flops")

    # Single flops can exceed it, as some data-pin energies are negative
    if sum(clock.values()) > sum(rows[name][1] for name in clock):
        raise Failure(f"{path}: the clock pins draw more than the flops' internal power")
    return clock


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

class Netlist:
    """Cells, drivers and loads of the signal nets."""

    def __init__(self, block):
        self.names = []
        self.cells = []
        self.insts = []
        self.kind = []
        index = {}
        for inst in block.getInsts():
            master = inst.getMaster()
            cell = master.getName()
            if master.isBlock():
                kind = "macro"
            elif cell.startswith(PHYSICAL):
                kind = "physical"
            elif cell.startswith(FLOPS):
                kind = "flop"
            elif cell.startswith("ICG"):
                kind = "gate"
            else:
                kind = "logic"
            index[inst.getId()] = len(self.names)
            self.names.append(plain(inst.getName()))
            self.cells.append(cell)
            self.insts.append(inst)
            self.kind.append(kind)

        # Per cell, the nets on its inputs and outputs; per net, driver and loads
        self.inputs = [[] for _ in self.names]
        self.outputs = [[] for _ in self.names]
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.net_names = {}
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            key = net.getId()
            self.net_names[key] = plain(net.getName())
            for iterm in net.getITerms():
                cell = index[iterm.getInst().getId()]
                pin = iterm.getMTerm().getName()
                if iterm.isOutputSignal():
                    self.driver[key] = cell
                    self.outputs[cell].append((pin, key))
                elif iterm.isInputSignal():
                    self.loads[key].append((cell, pin))
                    self.inputs[cell].append((pin, key))

    def pin_net(self, cell, pin):
        for name, net in self.inputs[cell] + self.outputs[cell]:
            if name == pin:
                return net
        return None


def check_names(netlist, rows):
    cells = dict(zip(netlist.names, netlist.cells))
    for name, row in rows.items():
        if name not in cells:
            raise Failure(f"instances.tsv names {name}, which the database lacks")
        if cells[name] != row[0]:
            raise Failure(f"instances.tsv has {name} as {row[0]}, the database as {cells[name]}")
    for name, kind in zip(netlist.names, netlist.kind):
        if kind != "physical" and name not in rows:
            raise Failure(f"the database has {name}, which instances.tsv lacks")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

def trace_clocks(netlist, block, periods):
    """Tree cells, and the root and nearest clock gate of each flop and gate."""
    tree = set()
    root_of = {}
    gate_of = {}
    for root in periods:
        port = block.findBTerm(root)
        if port is None or port.getNet() is None:
            raise Failure(f"the database has no clock port {root}")
        pending = [(port.getNet().getId(), None)]
        seen = set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in netlist.loads.get(net, []):
                kind = netlist.kind[cell]
                if kind in ("flop", "macro") or (kind == "gate" and pin == "CLK"):
                    root_of[cell] = root
                    gate_of[cell] = gate
                if kind == "gate" and pin == "CLK":
                    for _, output in netlist.outputs[cell]:
                        pending.append((output, cell))
                elif kind == "logic":
                    tree.add(cell)
                    for _, output in netlist.outputs[cell]:
                        pending.append((output, gate))
    return tree, root_of, gate_of


def enable_source(netlist, net):
    """Net ahead of the buffers that copy a gate enable."""
    for _ in range(256):
        driver = netlist.driver.get(net)
        if driver is None or not netlist.cells[driver].startswith(("BUF", "HB")):
            return net
        net = netlist.inputs[driver][0][1]
    raise Failure("buffer chain longer than 256 cells on a gate enable")


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# A flop or clock gate belongs to the unit its name shows and a macro to the
# SRAM unit. Any other cell takes the unit most common among the flops, gates
# and macros that its output reaches first, going forward through other
# cells. A cell that reaches none (it drives a port or nothing, as the
# dummy loads of the clock tree do) takes the unit most common among the
# cells that drive its inputs. Ties go to the unit listed first.

def assign_units(netlist):
    names = [unit[0] for unit in UNITS]
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS if pattern]
    unit = [None] * len(netlist.names)
    ends = []
    for cell, kind in enumerate(netlist.kind):
        if kind == "macro":
            unit[cell] = "SRAM macros"
        elif kind in ("flop", "gate"):
            unit[cell] = next((name for name, pattern in patterns
                               if pattern.search(netlist.names[cell])), "other cells")
        else:
            continue
        ends.append(cell)

    # Ends are numbered unit by unit, so that each unit is one run of bits
    ends.sort(key=lambda cell: names.index(unit[cell]))
    bit = {cell: position for position, cell in enumerate(ends)}
    runs = []
    for name in names:
        members = [bit[cell] for cell in ends if unit[cell] == name]
        if members:
            runs.append((name, members[0], (1 << len(members)) - 1))

    reach = {}
    visiting = set()

    def reach_of(start):
        stack = [(start, False)]
        while stack:
            cell, expanded = stack.pop()
            if cell in reach:
                continue
            followers = [load for _, net in netlist.outputs[cell]
                         for load, _ in netlist.loads.get(net, [])]
            if not expanded:
                # A loop through logic is cut where it closes
                if cell in visiting:
                    continue
                visiting.add(cell)
                stack.append((cell, True))
                stack.extend((load, False) for load in followers
                             if netlist.kind[load] == "logic" and load not in reach
                             and load not in visiting)
                continue
            value = 0
            for load in followers:
                if load in bit:
                    value |= 1 << bit[load]
                else:
                    value |= reach.get(load, 0)
            reach[cell] = value
        return reach[start]

    def majority(bits):
        best, count = None, 0
        for name, start, mask in runs:
            found = ((bits >> start) & mask).bit_count()
            if found > count:
                best, count = name, found
        return best

    pending = []
    for cell, kind in enumerate(netlist.kind):
        if kind == "logic":
            unit[cell] = majority(reach_of(cell))
            if unit[cell] is None:
                pending.append(cell)

    def from_drivers(cell, depth=0):
        if unit[cell] is not None or depth > 256:
            return unit[cell]
        votes = collections.Counter()
        for _, net in netlist.inputs[cell]:
            driver = netlist.driver.get(net)
            if driver is not None:
                voted = from_drivers(driver, depth + 1)
                if voted:
                    votes[voted] += 1
        if votes:
            top = max(votes.values())
            unit[cell] = next(name for name in names if votes[name] == top)
        return unit[cell]

    for cell in pending:
        if from_drivers(cell) is None:
            unit[cell] = "other cells"
    return unit


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f} %" if whole else "-"


def table(header, rows):
    """reStructuredText simple table, numbers aligned right."""
    widths = [max(len(str(row[column])) for row in [header] + rows)
              for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.,]+( %)?|-|", str(row[column]))
                   for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[column]) if numeric[column] and column
                         else text.ljust(widths[column]))
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def compress(names):
    """Gate names with their clone numbers folded, as u_icg{,_1.._5}."""
    stems = collections.OrderedDict()
    for name in sorted(names, key=natural):
        match = re.fullmatch(r"(.*?)(?:_(\d+))?", name)
        stems.setdefault(match.group(1), []).append(int(match.group(2) or 0))
    parts = []
    for stem, numbers in stems.items():
        if numbers == [0]:
            parts.append(stem)
            continue
        numbers.sort()
        runs = []
        for number in numbers:
            if runs and number == runs[-1][1] + 1:
                runs[-1][1] = number
            else:
                runs.append([number, number])
        text = []
        for first, last in runs:
            if first == 0:
                text.append("")
                first = 1
            if first == last:
                text.append(f"_{first}")
            elif first + 1 == last:
                text += [f"_{first}", f"_{last}"]
            elif first < last:
                text.append(f"_{first}.._{last}")
        parts.append(stem + "{" + ",".join(text) + "}")
    return ", ".join(parts)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--clock-pins")
    args = parser.parse_args()
    start = time.time()

    # Inputs
    report, figures, periods = read_figures(need(os.path.join(args.signoff, "report.json")))
    rows = read_instances(need(os.path.join(args.signoff, "power", "instances.tsv")))
    activity = read_activity(need(os.path.join(args.signoff, "activity", "activity.tcl")))
    inputs = session_inputs(args.signoff)
    rules = hold_rules()
    need(args.odb)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    netlist = Netlist(block)
    check_names(netlist, rows)
    count = len(netlist.names)

    # Totals
    macros = [cell for cell in range(count) if netlist.kind[cell] == "macro"]
    flops = [cell for cell in range(count) if netlist.kind[cell] == "flop"]
    gates = [cell for cell in range(count) if netlist.kind[cell] == "gate"]
    power = [rows.get(name, ("", 0.0, 0.0, 0.0, 0.0))[1:] for name in netlist.names]
    signoff_mw = figures["power_mw"]
    macro_liberty = sum(power[cell][3] for cell in macros)
    macro_stated = figures["macro_power_mw"] * 1e-3 - macro_liberty
    logic_total = sum(power[cell][3] for cell in range(count) if netlist.kind[cell] != "macro")
    grand = macro_liberty + macro_stated + logic_total
    mismatch = abs(grand * 1e3 - signoff_mw) / signoff_mw
    if mismatch > MISMATCH:
        raise Failure(f"groups sum to {grand * 1e3:.3f} mW, sign-off power_mw is "
                      f"{signoff_mw:.3f} mW ({100 * mismatch:.2f} %, limit {100 * MISMATCH:.1f} %)")
    if macro_stated < -1e-9:
        raise Failure(f"macro_power_mw {figures['macro_power_mw']:.3f} is below the "
                      f"SRAMs' Liberty power {macro_liberty * 1e3:.3f} mW")

    # Clock network
    tree, root_of, gate_of = trace_clocks(netlist, block, periods)
    frequency = {root: 1e9 / period for root, period in periods.items()}

    def density(cell, pin):
        key = f"{netlist.names[cell]}.{pin}"
        if key not in activity:
            raise Failure(f"activity.tcl has no line for {key}")
        return activity[key]

    for cell in gates:
        for pin in ("CLK", "ENA", "GCLK"):
            density(cell, pin)
    for cell in flops:
        for pin, _ in netlist.outputs[cell]:
            density(cell, pin)

    if args.clock_pins:
        clock_table, session_seconds = args.clock_pins, None
    else:
        os.makedirs(args.work, exist_ok=True)
        clock_table, session_seconds = run_session(
            inputs, os.path.abspath(args.odb), os.path.abspath(args.work))
    clock_pin = read_clock_pins(clock_table, rows, [netlist.names[cell] for cell in flops])

    # Groups
    order = [key for key, _ in rules["KINDS"]]
    group = [None] * count
    for cell in range(count):
        kind = netlist.kind[cell]
        name = netlist.names[cell]
        cell_name = netlist.cells[cell]
        if kind in ("macro", "physical", "flop"):
            group[cell] = kind
        elif kind == "gate":
            group[cell] = "gate"
        elif cell in tree:
            group[cell] = "tree"
        elif name.startswith("hold"):
            kinds, _ = rules["chain_loads"](netlist.insts[cell])
            group[cell] = "hold " + next(key for key in order if key in kinds)
        elif cell_name.startswith(("BUF", "HB")) and not re.fullmatch(r"_\d+_", name):
            group[cell] = "port" if PORT_BUFFER.match(name) else "repair"
        else:
            group[cell] = "logic"

    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0])
    for cell in range(count):
        entry = sums[group[cell]]
        for position in range(4):
            entry[position] += power[cell][position]
        entry[4] += 1
    flop_clock = sum(clock_pin[netlist.names[cell]] for cell in flops)
    sums["flop"][0] -= flop_clock
    sums["flop"][3] -= flop_clock
    sums["clock pins"] = [flop_clock, 0.0, 0.0, flop_clock, len(flops)]

    titles = [
        ("macro", "SRAM macros, Liberty model"),
        ("tree", "Clock tree buffers and inverters"),
        ("gate", "Clock gates"),
        ("clock pins", "Register clock pins"),
        ("flop", "Registers, other than clock pins"),
        ("logic", "Combinational logic and tie cells"),
    ]
    titles += [("hold " + key, f"Hold buffers, {title}") for key, title in rules["KINDS"]]
    titles += [("port", "Port buffers"), ("repair", "Repair buffers"),
               ("physical", "Physical cells (tap, filler, decap)")]
    unknown = set(sums) - {key for key, _ in titles}
    if unknown:
        raise Failure(f"cells left in no group: {', '.join(sorted(unknown))}")
    group_total = sum(entry[3] for entry in sums.values()) + macro_stated
    if abs(group_total - grand) > 1e-9:
        raise Failure("the groups do not add up to the total of instances.tsv and the stated SRAM power")

    # Units
    unit = assign_units(netlist)
    unit_names = [entry[0] for entry in UNITS]

    # Clock gating
    gated = [cell for cell in flops if gate_of.get(cell) is not None]
    ungated = [cell for cell in flops if gate_of.get(cell) is None]
    unrooted = [cell for cell in flops if cell not in root_of]
    behind = collections.Counter(gate_of[cell] for cell in gated)
    behind_power = collections.Counter()
    for cell in gated:
        behind_power[gate_of[cell]] += power[cell][3]
    enables = collections.OrderedDict()
    for cell in sorted(gates, key=lambda cell: natural(netlist.names[cell])):
        net = netlist.pin_net(cell, "ENA")
        if net is None:
            raise Failure(f"clock gate {netlist.names[cell]} has no enable net")
        source = enable_source(netlist, net)
        enables.setdefault(source, []).append(cell)

    # ------------------------------------------------------------------------
    # Text
    # ------------------------------------------------------------------------

    conditions = "as sign-off's power check found it"
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", str(item.get("text")))
        if item.get("name") == "total" and found:
            conditions = (f"at corner {found.group(3)} on the workload run {found.group(1)} "
                          f"in mode {found.group(2)}")

    out = []
    emit = out.append
    title = "Power breakdown of lce"
    emit(title)
    emit("=" * len(title))
    emit("")
    emit(f"The block lce is signed off at {signoff_mw:.2f} mW (power_mw), {conditions}. "
         "This report splits that figure "
         f"over the {count - sum(1 for kind in netlist.kind if kind == 'physical')} "
         "standard cells and macros of the database. It was produced from the sign-off "
         f"folder {args.signoff} (report.json, power/instances.tsv, activity/activity.tcl) "
         f"and the database {args.odb}. As at sign-off, the activity comes from a "
         "simulation without cell delays, so glitch power is left out.")
    emit("")

    # 1 Total
    emit("1. Total")
    emit("--------")
    emit("")
    emit("The SRAM figure is sign-off's macro_power_mw. It exceeds the SRAMs' Liberty "
         f"power in instances.tsv by {mw(macro_stated)} mW, the macro power that the "
         "sign-off limits state (power.macro_mw), which has no split. Logic is every other "
         "cell, at the power that sign-off lists for it in instances.tsv.")
    emit("")
    difference = round(grand * 1e3 - signoff_mw, 3) + 0.0
    emit(table(["Part", "Power (mW)", "Share"], [
        ["SRAM macros", f"{figures['macro_power_mw']:.3f}",
         share(figures["macro_power_mw"] * 1e-3, grand)],
        ["Logic", mw(logic_total), share(logic_total, grand)],
        ["Sum of the groups", mw(grand), "100.0 %"],
        ["Sign-off power_mw", f"{signoff_mw:.3f}", ""],
        ["Difference", f"{difference:+.3f}", f"{100 * difference / signoff_mw:+.3f} %"],
    ]))
    emit("")
    emit(f"The script fails when the difference exceeds {100 * MISMATCH:.1f} % of power_mw.")
    emit("")

    # 2 Groups
    emit("2. Groups")
    emit("---------")
    emit("")
    emit("The clock tree is every cell reached from the ports "
         f"{' and '.join(periods)} through buffers and inverters, dummy loads included, "
         "and the switching power of the clock nets is booked to the cells that drive them. "
         "Hold buffers (hold*) are sorted by the first non-buffer load behind them, "
         "with the rules of count_hold_buffers.py. Port buffers are input*, output* and the "
         "scan port buffers, and repair buffers are the other buffers that placement and "
         "routing added (place*, wire*, load_slew*).")
    emit("")
    emit("The register clock pins are the flops' internal power with the clock running and "
         "every other flop pin quiet. It was found in an OpenSTA session at TT with the same "
         "libraries, SPEF, port loads and activity as sign-off's power run, which first "
         "reproduced each flop's internal power of instances.tsv. The density of D, SI, SE, "
         "QN and the reset pins was then set to zero with their duty kept, because the "
         "ASAP7 flops select the clock pin's energy by the state of D, SE, SI and QN.")
    emit("")
    emit("The groups below account for every cell of instances.tsv. Endpoint kinds "
         "that no hold buffer reaches are left out. The stated SRAM power has no split, "
         "so the internal, switching and leakage totals are those of instances.tsv alone.")
    emit("")
    group_rows = []
    for key, text in titles:
        entry = sums.get(key)
        if key == "macro":
            group_rows.append([text] + [mw(value) for value in entry[:4]] + [str(entry[4])])
            group_rows.append(["SRAM macros, stated power", "-", "-", "-", mw(macro_stated), "-"])
            continue
        if entry is None or (entry[4] == 0):
            continue
        values = [mw(value) for value in entry[:4]]
        if key == "clock pins":
            values[1] = values[2] = "-"
        group_rows.append([text] + values + [str(entry[4])])
    internal = sum(entry[0] for entry in sums.values())
    switching = sum(entry[1] for entry in sums.values())
    leakage = sum(entry[2] for entry in sums.values())
    cells = sum(entry[4] for key, entry in sums.items() if key != "clock pins")
    group_rows.append(["Total", mw(internal), mw(switching), mw(leakage), mw(grand), str(cells)])
    emit(table(["Group", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                "Cells"], group_rows))
    emit("")

    roles = [("Root buffers", re.compile(r".*root_buffer$")),
             ("SRAM clock buffers", re.compile(r"^clkbuf_sram_")),
             ("Delay buffers", re.compile(r"^delaybuf")),
             ("Dummy loads", re.compile(r"^clkload")),
             ("Other tree buffers", re.compile(""))]
    role_sums = collections.OrderedDict((role, [0.0, 0.0, 0.0, 0.0, 0]) for role, _ in roles)
    for cell in tree:
        role = next(role for role, pattern in roles if pattern.match(netlist.names[cell]))
        for position in range(4):
            role_sums[role][position] += power[cell][position]
        role_sums[role][4] += 1
    emit("The clock tree splits as follows by the role that its cell names show.")
    emit("")
    emit(table(["Tree cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                "Cells"],
               [[role] + [mw(value) for value in entry[:4]] + [str(entry[4])]
                for role, entry in role_sums.items() if entry[4]]))
    emit("")

    clock_network = sums["tree"][3] + sums["gate"][3] + flop_clock
    emit(f"The clock network (tree, gates and register clock pins) draws {mw(clock_network)} mW, "
         f"{share(clock_network, grand)} of the block and {share(clock_network, logic_total)} "
         "of the logic. Sign-off reports its own grouping of the same cells, which is set "
         "beside these groups in the next table.")
    emit("")
    sequential = sums["flop"][3] + flop_clock
    rest = logic_total - sums["tree"][3] - sums["gate"][3] - sequential
    emit(table(["Sign-off figure", "Sign-off (mW)", "Groups here", "Here (mW)"], [
        ["clock_power_mw", f"{figures['clock_power_mw']:.3f}", "tree and gates",
         mw(sums["tree"][3] + sums["gate"][3])],
        ["sequential_power_mw", f"{figures['sequential_power_mw']:.3f}", "registers",
         mw(sequential)],
        ["combinational_power_mw", f"{figures['combinational_power_mw']:.3f}",
         "all other logic", mw(rest)],
    ]))
    emit("")

    # 3 Units
    emit("3. Units")
    emit("--------")
    emit("")
    emit("A flop or clock gate belongs to the unit that its name shows. Any other cell "
         "takes the unit most common among the flops, clock gates and macros that its "
         "output reaches first going forward through logic, and a cell that reaches none "
         "(a port driver or a dummy load) takes the unit most common among its drivers. "
         "The SRAM row therefore holds the logic that feeds only or mostly the macros, "
         "such as the hold buffers on their inputs. Physical cells are left out, as they "
         "draw no power.")
    emit("")
    by_unit = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0, 0, 0])
    for cell in range(count):
        if netlist.kind[cell] == "physical":
            continue
        entry = by_unit[unit[cell]]
        for position in range(4):
            entry[position] += power[cell][position]
        entry[4] += 1
        entry[5] += netlist.kind[cell] == "flop"
    unit_rows = []
    for name in unit_names:
        entry = by_unit.get(name)
        if entry is None:
            continue
        unit_rows.append([name, mw(entry[3]), share(entry[3], grand), mw(entry[0]),
                          mw(entry[1]), mw(entry[2]), str(entry[4]), str(entry[5])])
        if name == "SRAM macros":
            unit_rows.append(["SRAM macros, stated power", mw(macro_stated),
                              share(macro_stated, grand), "-", "-", "-", "-", "-"])
    unit_rows.append(["Total", mw(grand), "100.0 %", mw(internal), mw(switching), mw(leakage),
                      str(sum(entry[4] for entry in by_unit.values())), str(len(flops))])
    emit(table(["Unit", "Total (mW)", "Share", "Internal (mW)", "Switching (mW)",
                "Leakage (mW)", "Cells", "Flops"], unit_rows))
    emit("")

    # 4 Clock gating
    emit("4. Clock gating")
    emit("---------------")
    emit("")
    emit("Each flop's clock was traced from its clock pin back through buffers and "
         "inverters to a clock gate (ICG*) or to a clock port. Flop power is the flop's "
         "whole power in instances.tsv.")
    emit("")
    flop_power = sum(power[cell][3] for cell in flops)
    gated_power = sum(power[cell][3] for cell in gated)
    coverage = [
        ["Behind a clock gate", str(len(gated)), share(len(gated), len(flops)),
         mw(gated_power), share(gated_power, flop_power)],
    ]
    for root in periods:
        members = [cell for cell in ungated if root_of.get(cell) == root]
        coverage.append([f"Straight from {root}", str(len(members)),
                         share(len(members), len(flops)),
                         mw(sum(power[cell][3] for cell in members)),
                         share(sum(power[cell][3] for cell in members), flop_power)])
    if unrooted:
        coverage.append(["Reached from no clock port", str(len(unrooted)),
                         share(len(unrooted), len(flops)),
                         mw(sum(power[cell][3] for cell in unrooted)),
                         share(sum(power[cell][3] for cell in unrooted), flop_power)])
    coverage.append(["Total", str(len(flops)), "100.0 %", mw(flop_power), "100.0 %"])
    emit(table(["Flops", "Count", "Share", "Flop power (mW)", "Power share"], coverage))
    emit("")
    nested = [cell for cell in gates if gate_of.get(cell) is not None]
    emit(f"There are {len(gates)} clock gates on {len(enables)} enables, where an enable is "
         "the net ahead of the buffers that copy it to the gates' ENA pins. "
         + (f"{len(nested)} gates sit behind another gate. " if nested
            else "No gate sits behind another gate. ")
         + "The enable duty is the share of "
         "time that ENA is high on the workload, as the mean over the gates of one "
         "enable, and the clock passed is the density of GCLK over that of CLK. "
         "The flops column counts the flops whose nearest gate is one of the enable's gates.")
    emit("")
    gate_rows = []
    for source, members in enables.items():
        duties = [density(cell, "ENA")[1] for cell in members]
        passed = [density(cell, "GCLK")[0] / density(cell, "CLK")[0]
                  if density(cell, "CLK")[0] else 0.0 for cell in members]
        source_name = netlist.net_names[source]
        units = collections.Counter(unit[cell] for cell in members)
        gate_rows.append([
            source_name,
            ", ".join(name for name in unit_names if name in units),
            str(len(members)),
            str(sum(behind[cell] for cell in members)),
            f"{sum(duties) / len(duties):.4f}",
            f"{sum(passed) / len(passed):.4f}",
            mw(sum(behind_power[cell] for cell in members)),
            compress([netlist.names[cell] for cell in members]),
        ])
    emit(table(["Enable", "Unit", "Gates", "Flops", "Enable duty", "Clock passed",
                "Flop power (mW)", "Gates"], gate_rows))
    emit("")

    # 5 Ungated registers
    emit("5. Ungated registers")
    emit("--------------------")
    emit("")
    emit("The toggle rate of a flop is the density of its Q or QN pin over its clock "
         "frequency (" + ", ".join(f"{root} {frequency[root] / 1e6:.0f} MHz" for root in periods)
         + f"). A flop that toggles in fewer than {100 * QUIET_TOGGLES:.0f} % of its cycles "
         "is a candidate for a clock gate, and its clock-pin power is what a gate could save "
         "at most.")
    emit("")
    ungated_rows = []
    totals = [0, 0.0, 0.0, 0, 0.0]
    for name in unit_names:
        members = [cell for cell in ungated if unit[cell] == name and cell in root_of]
        if not members:
            continue
        rates = []
        for cell in members:
            output = next((pin for pin, _ in netlist.outputs[cell]), None)
            if output is None:
                raise Failure(f"flop {netlist.names[cell]} has no connected output")
            rates.append(density(cell, output)[0] / frequency[root_of[cell]])
        quiet = [cell for cell, rate in zip(members, rates) if rate < QUIET_TOGGLES]
        members_power = sum(power[cell][3] for cell in members)
        quiet_clock = sum(clock_pin[netlist.names[cell]] for cell in quiet)
        ungated_rows.append([name, str(len(members)), f"{sum(rates) / len(rates):.3f}",
                             mw(members_power), str(len(quiet)), mw(quiet_clock)])
        totals[0] += len(members)
        totals[1] += sum(rates)
        totals[2] += members_power
        totals[3] += len(quiet)
        totals[4] += quiet_clock
    if totals[0]:
        ungated_rows.append(["Total", str(totals[0]), f"{totals[1] / totals[0]:.3f}",
                             mw(totals[2]), str(totals[3]), mw(totals[4])])
    emit(table(["Unit", "Ungated flops", "Toggles per cycle", "Power (mW)",
                f"Under {100 * QUIET_TOGGLES:.0f} %", "Their clock pins (mW)"], ungated_rows))
    emit("")

    # 6 Threshold voltage
    emit("6. Threshold-voltage flavours")
    emit("-----------------------------")
    emit("")
    emit("The flavour is the suffix of the cell name. Physical cells are left out, and the "
         "SRAMs' leakage is their Liberty leakage.")
    emit("")
    flavour_rows = []
    standard = [cell for cell in range(count) if netlist.kind[cell] not in ("physical", "macro")]
    all_leakage = sum(power[cell][2] for cell in range(count))
    counted = 0
    for suffix, label in FLAVOURS:
        members = [cell for cell in standard if netlist.cells[cell].endswith("_ASAP7_75t" + suffix)]
        counted += len(members)
        leak = sum(power[cell][2] for cell in members)
        flavour_rows.append([f"{label} ({suffix})", str(len(members)),
                             share(len(members), len(standard)), mw(leak),
                             share(leak, all_leakage)])
    if counted != len(standard):
        raise Failure(f"{len(standard) - counted} standard cells have no _R, _L or _SL suffix")
    macro_leak = sum(power[cell][2] for cell in macros)
    flavour_rows.append(["SRAM macros", str(len(macros)), "-", mw(macro_leak),
                         share(macro_leak, all_leakage)])
    flavour_rows.append(["Total", str(len(standard) + len(macros)), "100.0 %", mw(all_leakage),
                         "100.0 %"])
    emit(table(["Flavour", "Cells", "Share of cells", "Leakage (mW)", "Share of leakage"],
               flavour_rows))
    emit("")
    slvt = sum(1 for cell in standard if netlist.cells[cell].endswith("_SL"))
    emit(f"SLVT cells are {share(slvt, len(standard))} of the {len(standard)} standard cells.")
    emit("")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".part", "w") as text:
        text.write("\n".join(out))
    os.replace(args.out + ".part", args.out)

    timing = f", clock-pin session {session_seconds:.0f} s" if session_seconds else ""
    print(f"power_breakdown: {grand * 1e3:.3f} mW in groups against power_mw "
          f"{signoff_mw:.3f} mW, report {args.out} ({time.time() - start:.0f} s{timing})")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        # OpenROAD prints a traceback for SystemExit, so the process ends here
        print(f"power_breakdown: FAIL {failure}", flush=True)
        os._exit(1)
