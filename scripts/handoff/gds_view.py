# ==================================================================
# gds_view.py  Checked copy of a level's GDS
# ==================================================================

import shutil
import sys

import klayout.db as db


def fail(message):
    sys.exit(f"gds_view: {message}")


def shape_count(layout, cell, known=None):
    known = {} if known is None else known
    if cell.cell_index() not in known:
        total = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        for instance in cell.each_inst():
            total += instance.cell_inst.size() * shape_count(layout, instance.cell, known)
        known[cell.cell_index()] = total
    return known[cell.cell_index()]


if len(sys.argv) not in (4, 5):
    fail("usage: gds_view.py DESIGN SOURCE DESTINATION [BLOCK_GDS]")
design, source, destination = sys.argv[1:4]
block_gds = sys.argv[4] if len(sys.argv) == 5 else None

layout = db.Layout()
try:
    layout.read(source)
except Exception as error:
    fail(f"cannot read {source}: {error}")

# ------------------------------------------------------------------
# Top cell and empty cells
# ------------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{source} has the top cells {tops}, expected {design} alone")
top = layout.cell(design)

# The fakeram models ship without layout, so only their cells may be
# empty.
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and not cell.name.startswith("fakeram7_"))
if empty:
    fail(f"{source} has cells without layout: {' '.join(empty[:20])}")

# ------------------------------------------------------------------
# Merged block
# ------------------------------------------------------------------

# The block's cell in this stream must hold exactly the shapes of the
# block's own GDS, which catches a stale or missing merge.
if block_gds:
    block = db.Layout()
    try:
        block.read(block_gds)
    except Exception as error:
        fail(f"cannot read {block_gds}: {error}")
    block_tops = block.top_cells()
    if len(block_tops) != 1:
        fail(f"{block_gds} has {len(block_tops)} top cells")
    name = block_tops[0].name
    merged = layout.cell(name)
    if merged is None:
        fail(f"{source} has no cell {name}")
    instances = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    expected = shape_count(block, block_tops[0])
    found = shape_count(layout, merged)
    if instances == 0:
        fail(f"{design} places no {name}")
    if found != expected:
        fail(f"{name} holds {found} shapes in {source} and {expected} in {block_gds}")
    print(f"gds_view: {name} placed {instances} times with its {found} shapes")

box = top.dbbox()
shutil.copyfile(source, destination)
print(f"gds_view: {design} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, "
      f"written to {destination}")
