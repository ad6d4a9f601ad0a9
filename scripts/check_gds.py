# =============================================================================
# check_gds.py : read a hand-off GDS in KLayout
# =============================================================================

import sys

import klayout.db as db

gds, level, outline = sys.argv[1:4]
failed = 0


def verdict(name, ok, value, limit):
    global failed
    print(f"{'PASS' if ok else 'FAIL'} {name:<28} {value:<10} {limit}")
    failed += 0 if ok else 1


layout = db.Layout()
try:
    layout.read(gds)
except Exception as error:
    verdict(f"{level}_gds_read", False, "error", "readable")
    print(f"  {error}")
    sys.exit(1)
verdict(f"{level}_gds_read", True, "read", "readable")

# One top cell, named as the level
tops = [cell.name for cell in layout.top_cells()]
verdict(f"{level}_gds_top_cell", tops == [level], ",".join(tops) or "none", level)

# The SRAM model has no layout of its own, so only its cell may be empty
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "fakeregfile_64x64"]
verdict(f"{level}_gds_empty_cells", not empty, len(empty), 0)
for name in empty[:10]:
    print(f"  {name}")

top = layout.cell(level)
if top is not None:
    box = top.dbbox()
    size = f"{box.width():.3f}x{box.height():.3f}"
    try:
        expected = [float(value) for value in outline.split("x")]
    except ValueError:
        expected = []
    matches = len(expected) == 2 and abs(box.width() - expected[0]) < 0.001 and abs(box.height() - expected[1]) < 0.001
    verdict(f"{level}_gds_extent", matches, size, f"{outline} (abstract)")

# Each partition copy must carry the partition's own layout
if level == "mrs_top" and top is not None:
    rank = layout.cell("mrs_rank")
    copies = 0 if rank is None else sum(1 for inst in top.each_inst() if inst.cell_index == rank.cell_index())
    verdict("mrs_top_gds_partitions", copies == 4, copies, 4)

sys.exit(1 if failed else 0)
