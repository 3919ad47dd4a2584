# ============================================================================
# check_insertion_test.py  Insertion delay check on broken clock trees
# ============================================================================
#
# Run inside OpenROAD from the project's root:
#   openroad -python -no_splash tests/checks/check_insertion_test.py PLACED.odb CTS.odb
# The tree as built is reported but not judged here. Each broken copy must
# be refused for its own reason.

import os
import subprocess
import sys
import tempfile

import odb

CHECKER = "scripts/check_insertion.sh"
REFUSAL = "check_insertion: FAIL "

# Thirty buffers at the clock port add far more than the limit at both corners
DELAY_BUFFER = "BUFx2_ASAP7_75t_R"
DELAY_STAGES = 30


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


# ----------------------------------------------------------------------------
# Broken trees
# ----------------------------------------------------------------------------

def delay_root(db, block):
    port = block.findBTerm("clk")
    root = port.getNet()
    master = db.findMaster(DELAY_BUFFER)
    box = port.getBBox()
    port.disconnect()
    net = odb.dbNet_create(block, "clk_delay_0")
    port.connect(net)
    for stage in range(DELAY_STAGES):
        buffer = odb.dbInst_create(block, master, f"clk_delay_buffer_{stage}")
        buffer.setLocation(box.xMin(), box.yMax())
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(net)
        net = root if stage == DELAY_STAGES - 1 else odb.dbNet_create(block, f"clk_delay_{stage + 1}")
        buffer.findITerm("Y").connect(net)


def detach_register(db, block):
    for inst in block.getInsts():
        clock = inst.findITerm("CLK")
        if clock is not None and clock.getNet() is not None and inst.getMaster().getName().startswith("SDF"):
            clock.disconnect()
            return
    raise RuntimeError("no scan flop with a connected CLK pin")


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checker(database):
    result = subprocess.run(["bash", CHECKER, database], capture_output=True, text=True)
    return result.returncode, result.stdout


if len(sys.argv) < 3 or not all(os.path.isfile(path) for path in sys.argv[1:3]):
    print("check_insertion_test: give a placed database and one after clock tree synthesis")
    print("0 passed, 1 failed", flush=True)
    os._exit(1)
placed, tree = sys.argv[1:3]

passed = 0
failed = 0


def expect_refusal(description, reason, status, output):
    global passed, failed
    refusals = [line[len(REFUSAL):] for line in output.splitlines() if line.startswith(REFUSAL)]
    if status != 0 and refusals and all(reason in line for line in refusals):
        print(f"PASS  {description} is refused: {refusals[0]}")
        passed += 1
    else:
        print(f"FAIL  {description}: exit {status}, " + ("; ".join(refusals) or "no refusal"))
        failed += 1


status, output = run_checker(tree)
verdicts = [line for line in output.splitlines() if line.startswith("check_insertion: ")]
print("NOTE  the tree as built: " + ("; ".join(verdicts) or f"no verdict, exit {status}"))

status, output = run_checker(placed)
expect_refusal("the placed database", "no clock tree", status, output)

with tempfile.TemporaryDirectory() as scratch:
    cases = [
        (f"{DELAY_STAGES} buffers ahead of the clock root", "pins above", delay_root),
        ("a scan flop with its clock pin detached", "no clock reaches", detach_register),
    ]
    for number, (description, reason, breakage) in enumerate(cases):
        db, block = load(tree)
        breakage(db, block)
        path = os.path.join(scratch, f"broken_{number}.odb")
        odb.write_db(db, path)
        status, output = run_checker(path)
        expect_refusal(description, reason, status, output)

    status, output = run_checker(os.path.join(scratch, "missing.odb"))
    expect_refusal("a missing database", "does not exist", status, output)

print(f"{passed} passed, {failed} failed", flush=True)
if failed:
    os._exit(1)
