# ============================================================================
# check_scan_test.py  Scan check against good and broken chains
# ============================================================================
#
# Run inside OpenROAD from the project's root, on a stitched database:
#   openroad -python -no_splash tests/scan/check_scan_test.py \
#       --db scan.odb --chains scan_chains.txt

import argparse
import contextlib
import io
import os
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan  # noqa: E402


def chain_flops(block, index):
    chain = check_scan.trace_chain(block, index, len(list(block.getInsts())))
    if chain.error:
        raise RuntimeError(chain.error)
    return [block.findInst(name) for name in chain.flops]


def output(inst):
    return inst.findITerm("QN").getNet()


def attach(term, net):
    term.disconnect()
    term.connect(net)


def port_sink(block, index):
    """Input of the scan_out port buffer, or the port itself."""
    port = block.findBTerm(f"scan_out[{index}]")
    source = check_scan.driver(port.getNet())
    if isinstance(source, odb.dbITerm) and check_scan.BUFFER.match(check_scan.master(source.getInst())):
        return source.getInst().findITerm("A")
    return port


# ----------------------------------------------------------------------------
# Broken chains
# ----------------------------------------------------------------------------

def cut_link(block):
    flops = chain_flops(block, 3)
    middle = flops[len(flops) // 2]
    attach(middle.findITerm("SI"), output(middle))


def splice_cfg_flop(block):
    cfg = chain_flops(block, 8)
    clk = chain_flops(block, 0)
    moved = cfg[len(cfg) // 2]
    attach(cfg[len(cfg) // 2 + 1].findITerm("SI"), output(cfg[len(cfg) // 2 - 1]))
    attach(moved.findITerm("SI"), output(clk[100]))
    attach(clk[101].findITerm("SI"), output(moved))


def chain_first_stage(block):
    stage = next(inst for inst in block.getInsts()
                 if inst.getName().startswith("u_regport_front.") and check_scan.FIRST_STAGE.search(inst.getName())
                 and not check_scan.SCAN_FLOP.match(check_scan.master(inst)))
    cfg = chain_flops(block, 8)
    name = stage.getName()
    clock = stage.findITerm("CLK").getNet()
    data = stage.findITerm("D").getNet()
    result = output(stage)
    flavour = check_scan.master(stage).rsplit("_", 1)[1]
    odb.dbInst_destroy(stage)
    flop = odb.dbInst_create(block, block.getDb().findMaster(f"SDFHx1_ASAP7_75t_{flavour}"), name)
    flop.findITerm("CLK").connect(clock)
    flop.findITerm("D").connect(data)
    flop.findITerm("QN").connect(result)
    flop.findITerm("SE").connect(block.findBTerm("scan_en").getNet())
    flop.findITerm("SI").connect(output(cfg[10]))
    attach(cfg[11].findITerm("SI"), result)


def unbalance(block):
    short = chain_flops(block, 1)
    long = chain_flops(block, 2)
    split = len(short) - 300
    attach(port_sink(block, 1), output(short[split - 1]))
    attach(short[split].findITerm("SI"), output(long[-1]))
    attach(port_sink(block, 2), output(short[-1]))


def free_enable(block):
    flop = chain_flops(block, 6)[500]
    flop.findITerm("SE").disconnect()


def drop_flop(block):
    flops = chain_flops(block, 5)
    middle = len(flops) // 2
    attach(flops[middle + 1].findITerm("SI"), output(flops[middle - 1]))
    attach(flops[middle].findITerm("SI"), output(flops[middle]))


def swap_neighbours(block):
    flops = chain_flops(block, 0)
    before, first, second, after = flops[199:203]
    attach(second.findITerm("SI"), output(before))
    attach(first.findITerm("SI"), output(second))
    attach(after.findITerm("SI"), output(first))


BROKEN = [
    ("a link of chain 3 cut", cut_link, "chains"),
    ("a cfg_clk flop moved onto chain 0", splice_cfg_flop, "clock"),
    ("a synchronizer first stage made a scan flop on chain 8", chain_first_stage, "first_stage"),
    ("300 flops moved from chain 1 to chain 2", unbalance, "balance"),
    ("one SE pin left open", free_enable, "scan_enable"),
    ("a flop taken off chain 5", drop_flop, "membership"),
    ("two flops of chain 0 swapped", swap_neighbours, "description"),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def judge(block, chains):
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        report = check_scan.run(block, chains)
    return report.failures, text.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Scan check against good and broken chains")
    parser.add_argument("--db", required=True, help="stitched database")
    parser.add_argument("--chains", required=True, help="chain description written by the stitching")
    args = parser.parse_args()

    passed = 0
    failed = 0

    _, block = check_scan.load(args.db)
    failures, text = judge(block, args.chains)
    if not failures:
        print("PASS  the stitched chains are accepted")
        passed += 1
    else:
        print("FAIL  the stitched chains are refused")
        print(text)
        failed += 1

    for description, breakage, expected in BROKEN:
        _, block = check_scan.load(args.db)
        breakage(block)
        failures, text = judge(block, args.chains)
        lines = [line[6:] for line in text.splitlines() if line.startswith("FAIL")]
        if expected in failures:
            print(f"PASS  {description} is refused: " + "; ".join(line[:140] for line in lines[:2]))
            passed += 1
        else:
            print(f"FAIL  {description} is not refused by the {expected} check")
            print(text)
            failed += 1

    print(f"{passed} passed, {failed} failed", flush=True)
    if failed:
        os._exit(1)


main()
