# ============================================================================
# count_hold_buffers.py  Hold buffers per SRAM macro and endpoint kind
# ============================================================================
#
#   openroad -python -no_splash scripts/count_hold_buffers.py DATABASE \
#       [--max-total N] [--max-scan N]
#
# Hold repair names its cells hold*. A buffer counts for a macro when it
# lies on the buffer chain that ends at one of the macro's input pins.
#
# For the endpoint kinds, each hold buffer is followed forward through
# buffers to the first loads that are not buffers. A buffer whose loads are
# of several kinds counts once, in the first of them in the order of KINDS,
# since a register or macro pin ends a hold path and a gate input does not.

import argparse
import collections
import os
import sys

import odb
from openroad import Design, Tech

BUFFERS = ("BUF", "HB")
REGISTERS = ("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG")

KINDS = [
    ("sram", "SRAM input pin"),
    ("scan", "scan input pin (SI)"),
    ("data", "register data pin (D)"),
    ("register", "other register pin"),
    ("port", "output port"),
    ("logic", "logic gate input"),
    ("none", "no load"),
]


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def chain_buffers(net):
    """Hold buffers on the chain of buffers that drives a net."""
    count = 0
    for _ in range(256):
        driver = driver_of(net)
        if driver is None:
            return count
        cell = driver.getInst()
        master = cell.getMaster().getName()
        if not master.startswith(BUFFERS):
            return count
        if cell.getName().startswith("hold"):
            count += 1
        net = cell.findITerm("A").getNet()
        if net is None:
            return count
    raise RuntimeError(f"buffer chain longer than 256 cells at {net.getName()}")


# ----------------------------------------------------------------------------
# Endpoint kinds
# ----------------------------------------------------------------------------

def load_kind(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    name = master.getName()
    if master.isBlock():
        return "sram"
    if name.startswith("SDF") and pin == "SI":
        return "scan"
    if name.startswith(REGISTERS) and pin == "D":
        return "data"
    if name.startswith(REGISTERS):
        return "register"
    return "logic"


def chain_loads(buffer):
    """Kinds and gate masters of the first non-buffer loads behind a buffer."""
    kinds = set()
    gates = set()
    visited = {buffer.getId()}
    pending = [buffer]
    while pending:
        cell = pending.pop()
        net = cell.findITerm("Y").getNet()
        if net is None:
            continue
        if net.getBTerms():
            kinds.add("port")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if load.getMaster().getName().startswith(BUFFERS):
                if load.getId() not in visited:
                    visited.add(load.getId())
                    pending.append(load)
                continue
            kind = load_kind(iterm)
            kinds.add(kind)
            if kind == "logic":
                gates.add(load.getMaster().getName().split("_")[0])
    return kinds or {"none"}, gates


def count_kinds(holds):
    counted = collections.Counter()
    reached = collections.Counter()
    alone = collections.Counter()
    gates = collections.Counter()
    for buffer in holds:
        if buffer.findITerm("Y") is None:
            raise RuntimeError(f"hold buffer {buffer.getName()} has no Y pin")
        kinds, masters = chain_loads(buffer)
        first = next(key for key, _ in KINDS if key in kinds)
        counted[first] += 1
        reached.update(kinds)
        if len(kinds) == 1:
            alone[first] += 1
        if first == "logic":
            gates.update(masters)
    return counted, reached, alone, gates


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--max-total", type=int)
    parser.add_argument("--max-scan", type=int)
    args = parser.parse_args()
    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()

    holds = [inst for inst in block.getInsts() if inst.getName().startswith("hold")]
    total = len(holds)
    if total == 0:
        print("count_hold_buffers: FAIL no hold buffers found; is this a repaired database?")
        sys.exit(1)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        print("count_hold_buffers: FAIL no macros in the database")
        sys.exit(1)

    # Per macro
    print(f"{'macro':<24} {'master':<22} {'inputs':>6} {'hold buffers':>12} {'per input':>9}")
    on_macros = 0
    for macro in sorted(macros, key=lambda inst: inst.getName()):
        inputs = 0
        buffers = 0
        for iterm in macro.getITerms():
            if not iterm.isInputSignal() or iterm.getNet() is None:
                continue
            if iterm.getNet().getSigType() in ("CLOCK", "POWER", "GROUND"):
                continue
            inputs += 1
            buffers += chain_buffers(iterm.getNet())
        on_macros += buffers
        print(f"{macro.getName():<24} {macro.getMaster().getName():<22} {inputs:>6} "
              f"{buffers:>12} {buffers / max(inputs, 1):>9.2f}")
    print(f"hold_buffers_total    {total}")
    print(f"hold_buffers_macros   {on_macros}")

    # Per endpoint kind
    counted, reached, alone, gates = count_kinds(holds)
    if sum(counted.values()) != total:
        print(f"count_hold_buffers: FAIL {sum(counted.values())} of {total} hold buffers classified")
        sys.exit(1)
    print()
    print(f"{'endpoint kind':<24} {'buffers':>7} {'share':>7} {'only kind':>9} {'reaching':>8}")
    for key, title in KINDS:
        print(f"{title:<24} {counted[key]:>7} {100.0 * counted[key] / total:>6.1f}% "
              f"{alone[key]:>9} {reached[key]:>8}")
    print(f"{'total':<24} {total:>7} {100.0:>6.1f}%")
    if gates:
        listed = ", ".join(f"{name} {count}" for name, count in gates.most_common(8))
        print(f"logic gate inputs behind the buffers: {listed}")
    for key, _ in KINDS:
        print(f"hold_buffers_{key:<8} {counted[key]}")

    # Targets of the release, when given
    over = []
    if args.max_total is not None and total > args.max_total:
        over.append(f"{total} hold buffers in all, target {args.max_total}")
    if args.max_scan is not None and counted["scan"] > args.max_scan:
        over.append(f"{counted['scan']} on scan links, target {args.max_scan}")
    if over:
        print("count_hold_buffers: FAIL " + "; ".join(over))
        sys.stdout.flush()
        os._exit(1)
    if args.max_total is not None or args.max_scan is not None:
        print("count_hold_buffers: targets met")


main()
