# Read the hand-off GDS back: top cell, die size and merged cells
import sys

import pya

layout = pya.Layout()
layout.read(gds)
failures = 0


def result(name, ok, detail):
    global failures
    print(("PASS" if ok else "FAIL") + f" gds {name}: {detail}")
    failures += 0 if ok else 1


tops = [cell.name for cell in layout.top_cells()]
result("top cell", tops == [top], f"top cells {', '.join(tops)}")

if top in tops:
    box = layout.cell(top).dbbox()
    width, height = (float(value) for value in die.split())
    result("die size", abs(box.left) < 1e-6 and abs(box.bottom) < 1e-6
           and abs(box.width() - width) < 1e-6 and abs(box.height() - height) < 1e-6,
           f"{box.width():g} x {box.height():g} um at ({box.left:g}, {box.bottom:g}), die {width:g} x {height:g} um")

# The kit ships no layout for its SRAMs, so only their cells may stay empty
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
allowed = sorted(no_layout.split())
unexpected = [name for name in empty if name not in allowed]
result("merged cells", not unexpected,
       f"{layout.cells()} cells, empty: {', '.join(empty) or 'none'}"
       + (f", of which without reason: {', '.join(unexpected)}" if unexpected else ""))

sys.exit(1 if failures else 0)
