# ============================================================================
# check_scan.py  Scan chains of lce traced through the database
# ============================================================================
#
# Run inside OpenROAD, which provides the odb module:
#   openroad -python -no_splash scripts/check_scan.py --db 3_place.odb \
#       [--chains scan_chains.txt]
# OpenROAD turns even sys.exit(0) into exit 1, so a pass simply ends and a
# failure leaves through os._exit.

import argparse
import os
import re

import odb

# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

CHAIN_CLOCKS  = ["clk"] * 8 + ["cfg_clk"]
BALANCE_CLOCK = "clk"
BALANCE_TOL   = 0.10
SCAN_ENABLE   = "scan_en"

SCAN_FLOP     = re.compile(r"^SDFH")
BUFFER        = re.compile(r"^(BUF|HB)")
INVERTER      = re.compile(r"^INV")
CLOCK_GATE    = re.compile(r"^ICG")
SEQUENTIAL    = re.compile(r"^(SDF|DFF)")
FIRST_STAGE   = re.compile(r"\.first_stage\b")
SCAN_IN       = re.compile(r"scan_in\[\d+\]")
SCAN_OUT      = re.compile(r"scan_out\[\d+\]")


class Report:
    def __init__(self):
        self.failures = []

    def check(self, name, passed, text):
        print(("ok    " if passed else "FAIL  ") + f"{name}: {text}")
        if not passed:
            self.failures.append(name)


def fail(text):
    print(f"check_scan: {text}", flush=True)
    os._exit(1)


def load(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{path} holds no design")
    return db, db.getChip().getBlock()


def master(inst):
    return inst.getMaster().getName()


def driver(net):
    """Output pin or input port that drives a net, or None."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

def trace_back(net, through_gates):
    """Port or output pin behind buffers and inverters, with the inversion count."""
    inversions = 0
    for _ in range(64):
        if net is None:
            return None, inversions
        source = driver(net)
        if source is None or isinstance(source, odb.dbBTerm):
            return source, inversions
        inst = source.getInst()
        if BUFFER.match(master(inst)):
            net = inst.findITerm("A").getNet()
        elif INVERTER.match(master(inst)):
            net = inst.findITerm("A").getNet()
            inversions += 1
        elif through_gates and CLOCK_GATE.match(master(inst)):
            net = inst.findITerm("CLK").getNet()
        else:
            return source, inversions
    return None, inversions


class Clocks:
    """Clock port and edge of each register, cached by clock net."""

    def __init__(self):
        self.cache = {}

    def domain(self, inst):
        clock = inst.findITerm("CLK")
        net = clock.getNet() if clock else None
        if net is None:
            return None
        key = net.getName()
        if key not in self.cache:
            source, inversions = trace_back(net, True)
            if not isinstance(source, odb.dbBTerm):
                self.cache[key] = None
            elif inversions % 2:
                self.cache[key] = source.getName() + " falling"
            else:
                self.cache[key] = source.getName()
        return self.cache[key]


def forward(net):
    """Scan inputs and output ports that a net reaches through buffers and inverters."""
    targets = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and SCAN_OUT.fullmatch(bterm.getName()):
                targets.append((bterm, inversions))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if SCAN_FLOP.match(master(inst)) and pin == "SI":
                targets.append((inst, inversions))
            elif BUFFER.match(master(inst)) or INVERTER.match(master(inst)):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    step = 1 if INVERTER.match(master(inst)) else 0
                    pending.append((output, inversions + step))
    return targets


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.error = None
        self.length_um = 0.0


def centre(block, inst):
    box = inst.getBBox()
    scale = block.getDbUnitsPerMicron()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def port_centre(block, bterm):
    scale = block.getDbUnitsPerMicron()
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        if bpin.getPlacementStatus() != "NONE":
            return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)
    return None


def trace_chain(block, index, limit):
    """Follow scan_in[index] from flop to flop until a port is reached."""
    chain = Chain(index)
    port = block.findBTerm(f"scan_in[{index}]")
    if port is None or port.getNet() is None:
        chain.error = f"scan_in[{index}] is missing or unconnected"
        return chain

    net = port.getNet()
    place = port_centre(block, port)
    members = set()
    while True:
        targets = forward(net)
        where = f"after {chain.flops[-1]}" if chain.flops else f"at scan_in[{index}]"
        if not targets:
            chain.error = f"chain {index} ends {where} without reaching a port"
            return chain
        if len(targets) > 1:
            names = ", ".join(t.getName() for t, _ in targets[:3])
            chain.error = f"chain {index} forks {where} into {names}"
            return chain

        target, inversions = targets[0]
        chain.inversions += inversions
        if isinstance(target, odb.dbBTerm):
            if target.getName() != f"scan_out[{index}]":
                chain.error = f"chain {index} ends on {target.getName()}"
            end = port_centre(block, target)
            if place and end:
                chain.length_um += abs(place[0] - end[0]) + abs(place[1] - end[1])
            return chain

        name = target.getName()
        if name in members or len(chain.flops) > limit:
            chain.error = f"chain {index} loops back to {name}"
            return chain
        members.add(name)
        chain.flops.append(name)
        chain.inversions += 1
        here = centre(block, target)
        if place:
            chain.length_um += abs(place[0] - here[0]) + abs(place[1] - here[1])
        place = here
        net = target.findITerm("QN").getNet()
        if net is None:
            chain.error = f"chain {index} ends at {name}, whose QN is open"
            return chain


def read_chain_file(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    described = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 7:
                described[int(fields[1])] = {"clock": fields[2], "length": int(fields[3]),
                                             "inverted": int(fields[4]), "flops": []}
            elif len(fields) == 3 and fields[0].isdigit() and int(fields[0]) in described:
                described[int(fields[0])]["flops"].append(fields[2])
            else:
                fail(f"{path} line {number} is not understood: {line.strip()}")
    return described


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def first_stage(inst, clocks, domain):
    """A register named as a first stage, or fed by a register of another clock."""
    if FIRST_STAGE.search(inst.getName()):
        return True
    data = inst.findITerm("D")
    source, _ = trace_back(data.getNet() if data else None, False)
    if isinstance(source, odb.dbITerm) and SEQUENTIAL.match(master(source.getInst())):
        return clocks.domain(source.getInst()) != domain
    return False


def run(block, chain_file=None):
    report = Report()
    clocks = Clocks()
    scan_flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(master(inst))]

    # Chains and their ports
    inputs = sorted(b.getName() for b in block.getBTerms() if SCAN_IN.fullmatch(b.getName()))
    outputs = sorted(b.getName() for b in block.getBTerms() if SCAN_OUT.fullmatch(b.getName()))
    report.check("chains", len(inputs) == len(CHAIN_CLOCKS) and len(outputs) == len(CHAIN_CLOCKS),
                 f"{len(inputs)} scan inputs and {len(outputs)} scan outputs (plan {len(CHAIN_CLOCKS)})")

    chains = [trace_chain(block, index, len(scan_flops)) for index in range(len(CHAIN_CLOCKS))]
    broken = [chain.error for chain in chains if chain.error]
    report.check("chains", not broken,
                 "every chain runs from scan_in to its scan_out" if not broken else "; ".join(broken))

    # One clock each
    for chain in chains:
        domains = {}
        for name in chain.flops:
            domain = clocks.domain(block.findInst(name))
            domains.setdefault(domain, name)
        wanted = CHAIN_CLOCKS[chain.index]
        if list(domains) == [wanted]:
            report.check("clock", True, f"chain {chain.index} on {wanted}")
        else:
            found = ", ".join(f"{d or 'no clock port'} ({n})" for d, n in domains.items())
            report.check("clock", False, f"chain {chain.index} on {found or 'nothing'} (plan {wanted})")

    # Synchronizer first stages
    staged = []
    for chain in chains:
        for name in chain.flops:
            inst = block.findInst(name)
            if first_stage(inst, clocks, clocks.domain(inst)):
                staged.append(name)
    report.check("first_stage", not staged,
                 "no synchronizer first stage on a chain" if not staged
                 else f"{len(staged)} first stages on chains: {', '.join(staged[:3])}")

    # Every scan flop once
    placed = {}
    for chain in chains:
        for name in chain.flops:
            placed.setdefault(name, []).append(chain.index)
    twice = [name for name, where in placed.items() if len(where) > 1]
    missing = [inst.getName() for inst in scan_flops
               if inst.getName() not in placed and not first_stage(inst, clocks, clocks.domain(inst))]
    report.check("membership", not twice and not missing,
                 f"{len(placed)} of {len(scan_flops)} scan flops on chains, "
                 f"{len(missing)} off a chain, {len(twice)} on two"
                 + (f": {', '.join((missing + twice)[:3])}" if missing or twice else ""))

    # Scan enable
    loose = []
    sources = {}
    for name in placed:
        net = block.findInst(name).findITerm("SE").getNet()
        key = net.getId() if net else None
        if key not in sources:
            source, inversions = trace_back(net, False)
            sources[key] = (isinstance(source, odb.dbBTerm) and source.getName() == SCAN_ENABLE
                            and inversions % 2 == 0)
        if not sources[key]:
            loose.append(name)
    report.check("scan_enable", not loose,
                 f"every chain flop's SE on {SCAN_ENABLE}" if not loose
                 else f"{len(loose)} flops with SE off {SCAN_ENABLE}: {', '.join(loose[:3])}")

    # Balance
    lengths = [len(c.flops) for c in chains if CHAIN_CLOCKS[c.index] == BALANCE_CLOCK]
    spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
    report.check("balance", spread <= BALANCE_TOL,
                 f"{BALANCE_CLOCK} chains {min(lengths, default=0)} to {max(lengths, default=0)} flops, "
                 f"spread {100 * spread:.1f}% (limit {100 * BALANCE_TOL:.0f}%)")

    # Description written by the stitching
    if chain_file:
        described = read_chain_file(chain_file)
        for chain in chains:
            entry = described.get(chain.index)
            same = (entry is not None and entry["flops"] == chain.flops
                    and entry["length"] == len(chain.flops) and entry["length"] == len(entry["flops"])
                    and entry["inverted"] == chain.inversions % 2
                    and entry["clock"] == CHAIN_CLOCKS[chain.index])
            report.check("description", same,
                         f"chain {chain.index} matches {os.path.basename(chain_file)}" if same
                         else f"chain {chain.index} differs from {os.path.basename(chain_file)}")
        extra = sorted(set(described) - {chain.index for chain in chains})
        report.check("description", not extra, f"no chain beyond the plan in the description"
                     if not extra else f"chains {extra} described but not planned")

    for chain in chains:
        print(f"chain {chain.index}  {CHAIN_CLOCKS[chain.index]:8s} {len(chain.flops):5d} flops  "
              f"{'inverted' if chain.inversions % 2 else 'true    '}  {chain.length_um:8.0f} um")
    return report


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of lce")
    parser.add_argument("--db", required=True, help="stitched database")
    parser.add_argument("--chains", help="chain description written by the stitching")
    args = parser.parse_args()

    print(f"Scan chains {args.db}")
    _, block = load(args.db)
    report = run(block, args.chains)
    if report.failures:
        fail(f"{len(report.failures)} failed")
    print("check_scan: all passed", flush=True)


if __name__ == "__main__":
    main()
