#!/usr/bin/env python3
"""deliberate test bug: the top's GDS with kv_core's cells pruned and its shapes cleared, an empty cell of that
name."""
# usage: kv_core_emptied.py TOP.gds
import os
import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
block = layout.cell("kv_core")
if block is None:
    sys.exit(f"{path}: no cell kv_core")
block.prune_subcells()
block.clear_shapes()

# a new file moved into place, so that a hard link to the original keeps it
layout.write(path + ".edited.gds")
os.replace(path + ".edited.gds", path)
print(f"{path}: kv_core emptied")
