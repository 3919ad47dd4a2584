# ============================================================================
# check_slvt.py  Share of SLVT cells in a placed database
# ============================================================================
#
# Run inside OpenROAD, which provides the odb module:
#   openroad -python -no_splash scripts/check_slvt.py build/flow/results/lce/3_place.odb
# OpenROAD turns even sys.exit(0) into exit 1, so a pass simply ends and a
# failure leaves through os._exit.

import argparse
import os

import odb

LIMIT_PCT = 35.0

# Every instance of a standard cell counts, tie cells and clock buffers
# included. Taps (CORE WELLTAP) and fill or decap (CORE SPACER) are
# physical only and are left out, and macros are no standard cells.
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER")


def fail(text):
    print(f"check_slvt: FAIL {text}", flush=True)
    os._exit(1)


parser = argparse.ArgumentParser(description="Share of SLVT cells among the placed standard cells")
parser.add_argument("database", help="placed, routed or final database")
args = parser.parse_args()

if not os.path.isfile(args.database):
    fail(f"{args.database} does not exist")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
if db.getChip() is None or db.getChip().getBlock() is None:
    fail(f"{args.database} holds no design")
block = db.getChip().getBlock()

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

cells = 0
slvt = 0
unplaced = []
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if not kind.startswith("CORE") or kind in PHYSICAL_ONLY:
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    cells += 1
    if master.getName().endswith("_SL"):
        slvt += 1

if unplaced:
    fail(f"{len(unplaced)} standard cells are not placed, for example {unplaced[0]}")
if cells == 0:
    fail(f"{args.database} holds no placed standard cell")

share = 100.0 * slvt / cells
print(f"slvt_cells      {slvt}")
print(f"standard_cells  {cells}")
print(f"slvt_pct        {share:.2f}")

if share > LIMIT_PCT:
    fail(f"SLVT share {share:.2f}% is above {LIMIT_PCT:.0f}%")
print(f"check_slvt: PASS SLVT share {share:.2f}% is within {LIMIT_PCT:.0f}%", flush=True)
