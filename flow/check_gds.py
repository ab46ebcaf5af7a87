# A top's GDS must hold the block it places with the block's whole layout, as in the block's own GDS.
# Run as: python3 flow/check_gds.py GDS TOP BLOCK_GDS BLOCK EMPTY_CELLS
import re
import sys

import klayout.db as db


def fail(message):
    print(f"GDS FAIL: {message}")
    sys.exit(1)


def read(name):
    layout = db.Layout()
    layout.read(name)
    return layout


def contents(layout, cell):
    """Shapes by layer and instances by cell name, for the cell and every cell below it."""
    names = {index: layout.cell(index).name for index in range(layout.cells())}
    result = {}
    for index in [cell.cell_index()] + sorted(cell.called_cells()):
        below = layout.cell(index)
        shapes = {}
        for layer in layout.layer_indexes():
            count = below.shapes(layer).size()
            if count:
                shapes[str(layout.get_info(layer))] = count
        instances = {}
        for instance in below.each_inst():
            name = names[instance.cell_index]
            instances[name] = instances.get(name, 0) + instance.size()
        result[below.name] = (shapes, instances)
    return result


gds, top, block_gds, block, empty_cells = sys.argv[1:6]
allowed = re.compile(empty_cells)
layout = read(gds)
reference = read(block_gds)

# one top, placing the block once
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"{gds} has {len(tops)} top cells, such as {tops[:5]}, not {top} alone")
cell = layout.cell(block)
if cell is None:
    fail(f"{gds} has no cell {block}")
placements = [instance for instance in layout.cell(top).each_inst() if instance.cell_index == cell.cell_index()]
if sum(instance.size() for instance in placements) != 1 or list(cell.each_parent_cell()) != [layout.cell(top).cell_index()]:
    fail(f"{block} is not placed exactly once, by {top} alone")

# no cell without layout but the black boxes
empty = sorted(c.name for c in layout.each_cell() if c.is_empty() and not allowed.match(c.name))
if empty:
    fail(f"{len(empty)} cells without layout, such as {empty[:5]}")

# the block's tree, cell by cell, as in its own GDS
expected_cell = reference.cell(block)
if expected_cell is None:
    fail(f"{block_gds} has no cell {block}")
found = contents(layout, cell)
expected = contents(reference, expected_cell)
differ = sorted((name for name in set(found) | set(expected) if found.get(name) != expected.get(name)),
                key=lambda name: (name != block, name))
if differ:
    fail(f"{len(differ)} cells of {block} differ from {block_gds}, such as {differ[:5]}")
own_shapes = sum(found[block][0].values())
instances = sum(found[block][1].values())
if own_shapes == 0 or instances == 0:
    fail(f"{block} has {own_shapes} shapes and {instances} instances of its own")

placement = placements[0]
print(f"GDS PASS: {top} places {block} once at {placement.dcplx_trans.disp}, with {len(found)} cells,"
      f" {instances} instances and {own_shapes} shapes of its own, as in {block_gds}")
