# Top GDS check

import sys

import pya

ALLOWED_EMPTY = ("fakeram7_256x32", "fakeram_256x128")

failures = []
layout = pya.Layout()
layout.read(gds)
print(f"Checking {gds}")

# One top cell, the design
tops = [cell.name for cell in layout.top_cells()]
if tops != ["hru"]:
    failures.append(f"top cells are {tops}, not ['hru']")
top = layout.cell("hru")

# No empty cell but the memories, which the kit ships without layout
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
for name in empty:
    if name not in ALLOWED_EMPTY:
        failures.append(f"cell {name} is empty")
print(f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}")

# Every partition in place, the west column mirrored about the y axis
partition = layout.cell("hru_layer")
if partition is None or partition.is_empty() or not list(partition.each_child_cell()):
    failures.append("the partition cell is missing or holds no layout")
elif top is not None:
    axis = top.dbbox().center().x
    placed = []
    for inst in top.each_inst():
        if inst.cell.name != "hru_layer":
            continue
        box = inst.dbbox()
        west = box.center().x < axis
        mirrored = inst.dcplx_trans.is_mirror() and abs(inst.dcplx_trans.angle - 180) < 1e-6
        upright = not inst.dcplx_trans.is_mirror() and abs(inst.dcplx_trans.angle) < 1e-6
        if (west and not mirrored) or (not west and not upright):
            failures.append(f"partition at {box} is placed {inst.dcplx_trans}")
        placed.append(box)
        print(f"Partition at {box}, {inst.dcplx_trans}")
    if len(placed) != 8:
        failures.append(f"found {len(placed)} partitions, not 8")

# Signal vias present in the top cell, which a stream with lost LEF paths lacks
vias = 0 if top is None else sum(1 for inst in top.each_inst() if inst.cell.name.upper().startswith("VIA"))
print(f"{vias} via instances in the top cell")
if vias == 0:
    failures.append("the top cell has no vias")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"GDS check FAILED with {len(failures)} problems")
    sys.exit(1)
print("GDS check passed")
