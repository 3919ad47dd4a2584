# ============================================================================
# check_network_length_test.py  Network length check on drawn and broken wires
# ============================================================================
#
# Run inside OpenROAD from the project's root, on a placed database:
#   openroad -python -no_splash tests/checks/check_network_length_test.py build/flow/results/lce/3_place.odb
# The wires are drawn here as L-shaped paths from each driver to its sinks,
# which is exactly Steiner on a two-pin net, so the check must pass them and
# refuse the same wires with a detour.

import os
import re
import subprocess
import sys
import tempfile

import odb

CHECKER = "scripts/check_network_length.py"
REFUSAL = "check_network_length: FAIL "

BANK_PINS = re.compile(r"^(rdata_out|raddr_in|waddr_in|wdata_in|wmask_in)\[\d+\]$")
LANE_INPUT = re.compile(r"^lanes\[\d+\]\.u_lane\.input_data\[\d+\]")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def network(block):
    nets = {}
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        if re.match(r"^u_bank[0-3]\.u_macro$", name):
            for iterm in inst.getITerms():
                if BANK_PINS.match(iterm.getMTerm().getName()) and iterm.getNet() is not None:
                    nets[iterm.getNet().getName()] = iterm.getNet()
        elif LANE_INPUT.match(name):
            nets[inst.findITerm("D").getNet().getName()] = inst.findITerm("D").getNet()
    return list(nets.values())


def centre(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        x, y = iterm.getBBox().xCenter(), iterm.getBBox().yCenter()
    return x, y


# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Detour is the extra length of a U-shaped excursion, as a share of each leg
def draw_wires(db, block, detour=0.0, skip=0):
    layer = db.getTech().findLayer("M3")
    for number, net in enumerate(network(block)):
        if number < skip:
            continue
        iterms = list(net.getITerms())
        drivers = [iterm for iterm in iterms if iterm.isOutputSignal()] or iterms[:1]
        start = centre(drivers[0])
        sinks = [centre(iterm) for iterm in iterms if iterm is not drivers[0]]
        if not sinks:
            continue
        wire = odb.dbWire_create(net)
        encoder = odb.dbWireEncoder()
        encoder.begin(wire)
        for x, y in sinks:
            excursion = int(detour * (abs(x - start[0]) + abs(y - start[1])) / 2)
            path = [start, (start[0], start[1] + excursion), (x, start[1] + excursion), (x, y)]
            encoder.newPath(layer, "ROUTED")
            encoder.addPoint(*path[0])
            for previous, point in zip(path, path[1:]):
                if point != previous:
                    encoder.addPoint(*point)
        encoder.end()


def routed(db, block):
    draw_wires(db, block)


def detoured(db, block):
    draw_wires(db, block, detour=0.6)


def partly_routed(db, block):
    draw_wires(db, block, skip=1)


def bank_renamed(db, block):
    draw_wires(db, block)
    block.findInst("u_bank3.u_macro").rename("u_bank9.u_macro")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checker(database, *options):
    result = subprocess.run(["openroad", "-python", "-no_splash", CHECKER, database, *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
    print("check_network_length_test: give a placed database that exists")
    print("0 passed, 1 failed", flush=True)
    os._exit(1)
placed = sys.argv[1]

passed = 0
failed = 0


def expect(accepted, description, status, output):
    global passed, failed
    last = output.strip().splitlines()[-1] if output.strip() else "no output"
    refusals = [line[len(REFUSAL):] for line in output.splitlines() if line.startswith(REFUSAL)]
    if accepted and status == 0 and "PASS" in last:
        print(f"PASS  {description} is accepted: {last}")
        passed += 1
    elif not accepted and status != 0 and refusals:
        print(f"PASS  {description} is refused: {refusals[0]}")
        passed += 1
    else:
        print(f"FAIL  {description}: exit {status}, {last}")
        failed += 1


status, output = run_checker(placed)
expect(False, "the placed database without --estimate", status, output)

with tempfile.TemporaryDirectory() as scratch:
    cases = [
        (True,  "L-shaped wires on every network net", routed),
        (False, "the same wires with a detour of 60%", detoured),
        (False, "one network net left without wires", partly_routed),
        (False, "a bank macro under another name", bank_renamed),
    ]
    for number, (accepted, description, change) in enumerate(cases):
        db, block = load(placed)
        change(db, block)
        path = os.path.join(scratch, f"case_{number}.odb")
        odb.write_db(db, path)
        status, output = run_checker(path)
        expect(accepted, description, status, output)

    status, output = run_checker(os.path.join(scratch, "missing.odb"))
    expect(False, "a missing database", status, output)

print(f"{passed} passed, {failed} failed", flush=True)
if failed:
    os._exit(1)
