# ============================================================================
# check_floorplan_test.py  Floorplan check against good and broken layouts
# ============================================================================
#
# Run inside OpenROAD from the project's root, after make place:
#   openroad -python -no_splash tests/floorplan/check_floorplan_test.py [RESULTS]

import os
import subprocess
import sys
import tempfile

import odb

RESULTS = sys.argv[1] if len(sys.argv) > 1 else "build/flow/results/lce"
CONFIG  = "flow/config.mk"
CHECKER = "scripts/check_floorplan.py"


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def find_sram(block, instance):
    return next(inst for inst in block.getInsts()
                if inst.getMaster().isBlock() and inst.getName().split(".")[-2:] == [instance, "u_macro"])


# ----------------------------------------------------------------------------
# Broken layouts
# ----------------------------------------------------------------------------

def rotate_bank(block):
    bank = find_sram(block, "u_bank2")
    bank.setPlacementStatus("PLACED")
    bank.setOrient("MY")
    bank.setPlacementStatus("LOCKED")


def move_frame_store(block):
    frame = find_sram(block, "u_frame_store")
    x, y = frame.getLocation()
    frame.setPlacementStatus("PLACED")
    frame.setLocation(x + 30 * block.getDbUnitsPerMicron(), y)
    frame.setPlacementStatus("LOCKED")


def drop_buffer_room(block):
    for blockage in list(block.getBlockages()):
        if blockage.isSoft():
            odb.dbBlockage_destroy(blockage)


def move_input_pin(block):
    bterm = block.findBTerm("in_tdata[0]")
    bpin = bterm.getBPins()[0]
    shape = bpin.getBoxes()[0]
    layer = shape.getTechLayer()
    width = shape.xMax() - shape.xMin()
    height = shape.yMax() - shape.yMin()
    right = block.getDieArea().xMax()
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, right - width, shape.yMin(), right, shape.yMin() + height)
    bpin.setPlacementStatus("PLACED")


def widen_die(block):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + 2160, die.yMax()))


BROKEN = [
    ("the die widened by 2.16 um past the frozen outline", widen_die),
    ("a bank rotated so its pins face away from the band", rotate_bank),
    ("the frame store moved off its corner", move_frame_store),
    ("the buffer room at the pin faces removed", drop_buffer_room),
    ("an input-stream pin moved to the east edge", move_input_pin),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checker(floorplan, placed):
    command = ["openroad", "-python", "-no_splash", CHECKER,
               "--floorplan", floorplan, "--placed", placed, "--config", CONFIG]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


floorplan = os.path.join(RESULTS, "2_floorplan.odb")
placed = os.path.join(RESULTS, "3_place.odb")
for path in (floorplan, placed):
    if not os.path.isfile(path):
        print(f"check_floorplan_test: {path} does not exist, run make place first")
        print("0 passed, 1 failed", flush=True)
        os._exit(1)

passed = 0
failed = 0

status, output = run_checker(floorplan, placed)
if status == 0:
    print("PASS  the flow's own layout is accepted")
    passed += 1
else:
    print("FAIL  the flow's own layout is refused")
    print(output)
    failed += 1

with tempfile.TemporaryDirectory() as scratch:
    for number, (description, breakage) in enumerate(BROKEN):
        db, block = load(placed)
        breakage(block)
        broken = os.path.join(scratch, f"broken_{number}.odb")
        odb.write_db(db, broken)
        status, output = run_checker(floorplan, broken)
        refused = [line for line in output.splitlines() if line.startswith("FAIL")]
        if status != 0 and refused:
            print(f"PASS  {description} is refused: " + "; ".join(line[6:] for line in refused[:3]))
            passed += 1
        else:
            print(f"FAIL  {description} is accepted")
            failed += 1

print(f"{passed} passed, {failed} failed", flush=True)
if failed:
    os._exit(1)
