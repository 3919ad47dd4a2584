# ============================================================================
# check_network_length.py  Transpose-network routed length against Steiner
# ============================================================================
#
# Run inside OpenROAD, which provides the odb and stt modules:
#   openroad -python -no_splash scripts/check_network_length.py DATABASE [--estimate]
# OpenROAD turns even sys.exit(0) into exit 1, so a pass simply ends and a
# failure leaves through os._exit.

import argparse
import os
import re
import statistics

import odb
import stt

LIMIT = 1.25
FLUTE_ACCURACY = 3

# The network is every net with a pin on a bank's address, data or mask
# pins, and every net into the D pin of a lane's input data register
# (lanes[l].u_lane.input_data, fed by the read rotation). A net whose pins
# all lie on one point has no Steiner length and is left out.
BANK = re.compile(r"^u_bank[0-3]\.u_macro$")
BANK_PINS = re.compile(r"^(rdata_out|raddr_in|waddr_in|wdata_in|wmask_in)\[\d+\]$")
LANE_INPUT = re.compile(r"^lanes\[(\d+)\]\.u_lane\.input_data\[\d+\]")
LANE_WIDTH = 32


def fail(text):
    print(f"check_network_length: FAIL {text}", flush=True)
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def network_nets(block):
    nets = {}
    banks = [inst for inst in block.getInsts() if BANK.match(plain(inst.getName()))]
    if len(banks) != 4:
        fail(f"{len(banks)} bank macros named u_bank0..3.u_macro, expected 4")
    for bank in banks:
        for iterm in bank.getITerms():
            if BANK_PINS.match(iterm.getMTerm().getName()) and iterm.getNet() is not None:
                nets[iterm.getNet().getName()] = iterm.getNet()

    lanes = {}
    for inst in block.getInsts():
        match = LANE_INPUT.match(plain(inst.getName()))
        if not match:
            continue
        lanes[match.group(1)] = lanes.get(match.group(1), 0) + 1
        data = inst.findITerm("D")
        if data is None or data.getNet() is None:
            fail(f"lane input register {plain(inst.getName())} has no connected D pin")
        nets[data.getNet().getName()] = data.getNet()
    if not lanes or any(count != LANE_WIDTH for count in lanes.values()):
        fail(f"lane input registers per lane {lanes or 'none'}, expected {LANE_WIDTH} in each")

    return list(nets.values()), len(lanes)


def pin_points(net):
    points = []
    for iterm in net.getITerms():
        found, x, y = iterm.getAvgXY()
        if not found:
            box = iterm.getBBox()
            x, y = box.xCenter(), box.yCenter()
        points.append((x, y))
    for bterm in net.getBTerms():
        box = bterm.getBBox()
        points.append((box.xCenter(), box.yCenter()))
    return points


# ----------------------------------------------------------------------------
# Lengths
# ----------------------------------------------------------------------------

def steiner(flute, points):
    if len(points) < 2:
        return 0
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return flute.flute(xs, ys, FLUTE_ACCURACY).length


def hpwl(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def main():
    parser = argparse.ArgumentParser(description="Median routed length over Steiner of the transpose network")
    parser.add_argument("database", help="routed or final database")
    parser.add_argument("--estimate", action="store_true",
                        help="on a database without wires, report Steiner against HPWL instead of failing")
    args = parser.parse_args()

    if not os.path.isfile(args.database):
        fail(f"{args.database} does not exist")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    if db.getChip() is None or db.getChip().getBlock() is None:
        fail(f"{args.database} holds no design")
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()

    flute = stt.Flute()
    nets, lanes = network_nets(block)
    trees = {net.getName(): steiner(flute, pin_points(net)) for net in nets}
    nets = [net for net in nets if trees[net.getName()] > 0]
    if not nets:
        fail("no transpose-network net has a Steiner length above zero")

    routed = [net for net in nets if net.getWire() is not None]
    print(f"network_lanes          {lanes}")
    print(f"network_nets           {len(nets)}")
    print(f"network_routed_nets    {len(routed)}")

    # Placed database
    if not routed:
        if not args.estimate:
            fail("no network net has routed wires, so routed length cannot be judged")
        lengths = [(trees[net.getName()], hpwl(pin_points(net))) for net in nets]
        ratios = [tree / box for tree, box in lengths if box > 0]
        print(f"estimate_steiner_um    {sum(tree for tree, _ in lengths) / micron:.1f}")
        print(f"estimate_hpwl_um       {sum(box for _, box in lengths) / micron:.1f}")
        print(f"estimate_median_um     {statistics.median(tree for tree, _ in lengths) / micron:.1f}")
        print(f"estimate_steiner_hpwl  {statistics.median(ratios):.3f}")
        print("check_network_length: ESTIMATE from pin positions only, the limit is not judged", flush=True)
        return

    # Routed database
    if len(routed) != len(nets):
        fail(f"{len(nets) - len(routed)} of {len(nets)} network nets have no wires")
    ratios = sorted((net.getWire().getLength() / trees[net.getName()], net.getName()) for net in nets)
    median = statistics.median(ratio for ratio, _ in ratios)
    routed_um = sum(net.getWire().getLength() for net in nets) / micron
    print(f"network_routed_um      {routed_um:.1f}")
    print(f"network_worst_ratio    {ratios[-1][0]:.3f} {plain(ratios[-1][1])}")
    print(f"network_median_ratio   {median:.3f}")

    if median > LIMIT:
        fail(f"median routed length is {median:.3f} times Steiner, above {LIMIT}")
    print(f"check_network_length: PASS median routed length {median:.3f} times Steiner, within {LIMIT}",
          flush=True)


main()
