import sys

import klayout.db as db

# Run by KLayout with -rd top=GDS -rd macro=GDS -rd name=CELL. The top's GDS
# must hold the macro's own layout, the same shapes layer by layer, under
# every instance of it.
top = db.Layout()
top.read(top_gds)
macro = db.Layout()
macro.read(macro_gds)


def own_shapes(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


problems = []
merged = top.cell(name)
if merged is None:
    problems.append(f"{top_gds} has no cell {name}")
else:
    placed = sum(1 for parent in top.each_cell() for instance in parent.each_inst() if instance.cell_index == merged.cell_index())
    expected = own_shapes(macro, macro.top_cell())
    found = own_shapes(top, merged)
    if not found:
        problems.append(f"{name} in {top_gds} is empty: the macro's layout was not merged")
    elif found != expected:
        layers = sorted(set(found) ^ set(expected) | {key for key in found if found.get(key) != expected.get(key)})
        problems.append(f"{name} in {top_gds} differs from {macro_gds} on layers {layers[:8]}")
    if placed == 0:
        problems.append(f"{top_gds} places no {name}")

if problems:
    for problem in problems:
        print(f"GDS FAIL: {problem}")
    sys.exit(1)
print(f"GDS PASS: {name} merged into {top_gds}, {placed} instances, {sum(found.values())} shapes of its own on {len(found)} layers")
