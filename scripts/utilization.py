import os
import re
import sys
from pathlib import Path

import odb

FILL = re.compile(r"sg13g2_(fill|decap)_")

path = Path(os.environ.get("ODB", "build/fowey/4_gpl.odb"))
if not path.is_file():
    print(f"utilization FAIL: no database {path}")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, str(path))
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    print(f"utilization FAIL: {path} holds no design")
    sys.exit(1)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() / dbu * core.dy() / dbu

# Standard cells are the CORE masters less fillers and decaps, macros the BLOCK masters.
cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() / dbu * master.getHeight() / dbu
    if master.isBlock():
        macro_area += area
        macros += 1
    elif master.isCore() and not FILL.match(master.getName()):
        cell_area += area
        cells += 1
if core_area <= 0 or cells == 0:
    print(f"utilization FAIL: {path} has no core area or no standard cells")
    sys.exit(1)

print(f"database          {path}")
print(f"cells             {cells}")
print(f"cell_area_um2     {cell_area:.0f}")
print(f"macros            {macros}")
print(f"macro_area_um2    {macro_area:.0f}")
print(f"core_area_um2     {core_area:.0f}")
print(f"utilization_pct   {100.0 * (cell_area + macro_area) / core_area:.1f}")
