# ============================================================================
# spare_picture.py: spare clusters over a level's placement
# ============================================================================

# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r spare_picture.py
#         -rd lefs="A.lef B.lef" -rd def_file=X.def -rd title="LINE|LINE"
#         -rd height=1200 -rd out=X.png
# The text needs the application's fonts: under -zz, drawing it crashes
# KLayout.
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_layout as layout  # noqa: E402

FONT = "DejaVu Sans"
LOGIC = pya.QColor(200, 200, 200)
REGISTER = pya.QColor(70, 110, 190)
BLOCK = pya.QColor(235, 225, 200)
SPARE = pya.QColor(220, 30, 30)

sizes, classes = layout.read_sizes(lefs.split())
cells = layout.read_cells(def_file, sizes, classes)
x0, y0, x1, y1 = [value / 1000.0 for value in layout.die_area(def_file)]
height_px = int(height)
scale = height_px / (y1 - y0)
die_px = int((x1 - x0) * scale)
legend_px = 300
image = pya.QImage(die_px + legend_px, height_px + 2, pya.QImage.Format_RGB32)
image.fill(pya.QColor(255, 255, 255))
painter = pya.QPainter(image)


def box(cell, colour, least=1):
    left = (cell.x - x0) * scale
    top = height_px - (cell.y + cell.height - y0) * scale
    width = max(least, cell.width * scale)
    height_cell = max(least, cell.height * scale)
    painter.fillRect(int(left), int(top), int(round(width)), int(round(height_cell)), colour)


spares = [cell for cell in cells if cell.name.startswith("spare_")]
registers = 0
for cell in cells:
    if cell.kind == "block":
        box(cell, BLOCK)
    elif cell.kind == "core" and not cell.name.startswith("spare_"):
        if layout.is_register(cell):
            registers += 1
            box(cell, REGISTER)
        else:
            box(cell, LOGIC)
for cell in spares:
    box(cell, SPARE, 3)

clusters = layout.clusters_of(spares)
painter.setPen(pya.QPen(pya.QBrush(SPARE), 2))
painter.setFont(pya.QFont(FONT, 9, pya.QFont.Bold))
for name, members in sorted(clusters.items()):
    cx, cy = layout.cluster_centre(members)
    px = int((cx - x0) * scale)
    py = int(height_px - (cy - y0) * scale)
    painter.drawEllipse(px - 9, py - 9, 18, 18)
    painter.drawText(px + 11, py - 6, name)
painter.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 1))
painter.drawRect(0, 0, die_px, height_px)

x = die_px + 14
y = 28
painter.setFont(pya.QFont(FONT, 12, pya.QFont.Bold))
for line in title.split("|"):
    painter.drawText(x, y, line.strip())
    y += 22
y += 10
painter.setFont(pya.QFont(FONT, 10))
legend = [(SPARE, f"spare cells, {len(spares)} in {len(clusters)} clusters"),
          (REGISTER, f"registers, {registers}"),
          (LOGIC, "other logic cells")]
if any(cell.kind == "block" for cell in cells):
    legend.append((BLOCK, "macros"))
for colour, label in legend:
    painter.fillRect(x, y - 12, 14, 14, colour)
    painter.drawText(x + 22, y, label)
    y += 20
painter.end()
if not image.save(out, "PNG"):
    print(f"spare_picture: {out} was not written", file=sys.stderr)
    sys.exit(1)
print(f"spare_picture: wrote {out}, {image.width()} x {image.height()} px, {len(clusters)} clusters")
