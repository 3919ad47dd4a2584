# ============================================================================
# count_hold_buffers.py  Hold buffers in front of each SRAM macro
# ============================================================================
#
#   openroad -python -no_splash scripts/count_hold_buffers.py DATABASE
#
# Hold repair names its cells hold*. A buffer counts for a macro when it
# lies on the buffer chain that ends at one of the macro's input pins.

import sys

import odb
from openroad import Design, Tech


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
        if not master.startswith(("BUF", "HB")):
            return count
        if cell.getName().startswith("hold"):
            count += 1
        net = cell.findITerm("A").getNet()
        if net is None:
            return count
    raise RuntimeError(f"buffer chain longer than 256 cells at {net.getName()}")


def main():
    if len(sys.argv) != 2:
        print("usage: count_hold_buffers.py DATABASE")
        sys.exit(2)
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    block = design.getBlock()

    total = sum(1 for inst in block.getInsts() if inst.getName().startswith("hold"))
    if total == 0:
        print("count_hold_buffers: FAIL no hold buffers found; is this a repaired database?")
        sys.exit(1)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        print("count_hold_buffers: FAIL no macros in the database")
        sys.exit(1)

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


main()
