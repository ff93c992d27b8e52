import sys

import pya

# Opens a streamed layout and checks that it has the design's top cell with
# every instance resolved to a cell that has geometry, or one allowed empty.
path, top_name, allow_empty = sys.argv[1:4] if len(sys.argv) > 3 else (gds, top, allow)  # noqa: F821
layout = pya.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{path}: no cell {top_name}")
if [cell.name for cell in layout.top_cells()] != [top_name]:
    sys.exit(f"{path}: top cells {[cell.name for cell in layout.top_cells()]}, expected only {top_name}")
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith(allow_empty)]
if empty:
    sys.exit(f"{path}: {len(empty)} empty cells, such as {empty[:5]}")
instances = sum(1 for _ in top.each_inst())
print(f"{path}: top cell {top_name}, {instances} instances, {layout.cells()} cells")
