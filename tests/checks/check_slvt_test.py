# ============================================================================
# check_slvt_test.py  SLVT check against good and broken databases
# ============================================================================
#
# Run inside OpenROAD from the project's root:
#   openroad -python -no_splash tests/checks/check_slvt_test.py build/flow/results/lce/3_place.odb

import os
import subprocess
import sys
import tempfile

import odb

CHECKER = "scripts/check_slvt.py"
REFUSAL = "check_slvt: FAIL "


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def standard_cells(block):
    return [inst for inst in block.getInsts()
            if inst.getMaster().getType().startswith("CORE")
            and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]


# ----------------------------------------------------------------------------
# Broken databases
# ----------------------------------------------------------------------------

# Two cells in five move to their SLVT twin, on top of those already SLVT
def swap_to_slvt(db, block):
    for number, inst in enumerate(standard_cells(block)):
        name = inst.getMaster().getName()
        if number % 5 >= 2 or name.endswith("_SL"):
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None:
            inst.swapMaster(twin)


def unplace_one(db, block):
    standard_cells(block)[0].setPlacementStatus("NONE")


def remove_cells(db, block):
    for inst in standard_cells(block):
        odb.dbInst_destroy(inst)


BROKEN = [
    ("two cells in five swapped to SLVT", swap_to_slvt),
    ("one standard cell unplaced", unplace_one),
    ("every standard cell removed", remove_cells),
]


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_checker(database):
    result = subprocess.run(["openroad", "-python", "-no_splash", CHECKER, database],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


if len(sys.argv) < 2 or not os.path.isfile(sys.argv[1]):
    print("check_slvt_test: give a placed database that exists")
    print("0 passed, 1 failed", flush=True)
    os._exit(1)
placed = sys.argv[1]

passed = 0
failed = 0

status, output = run_checker(placed)
print(("PASS  " if status == 0 else "FAIL  ") + "the given database: " + output.strip().splitlines()[-1])
passed += status == 0
failed += status != 0

with tempfile.TemporaryDirectory() as scratch:
    cases = [(description, breakage, os.path.join(scratch, f"broken_{number}.odb"))
             for number, (description, breakage) in enumerate(BROKEN)]
    cases.append(("a missing database", None, os.path.join(scratch, "missing.odb")))

    for description, breakage, broken in cases:
        if breakage is not None:
            db, block = load(placed)
            breakage(db, block)
            odb.write_db(db, broken)
        status, output = run_checker(broken)
        verdicts = [line for line in output.splitlines() if line.startswith(REFUSAL)]
        if status != 0 and verdicts:
            print(f"PASS  {description} is refused: {verdicts[0][len(REFUSAL):]}")
            passed += 1
        else:
            print(f"FAIL  {description} is accepted")
            failed += 1

print(f"{passed} passed, {failed} failed", flush=True)
if failed:
    os._exit(1)
