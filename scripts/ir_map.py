import os
import re
import sys

import numpy

from layout_image import fill, frame, put_text, text_mask, write_png

TILE_UM = 2.0
TILE_PX = 4
LINE_PX = 22
RAILS = (("VDD", "VDD drop"), ("VSS", "VSS rise"))


def fail(message):
    sys.exit(f"ir_map: {message}")


if len(sys.argv) < 6:
    fail("usage: ir_map.py IR_DIR DEF IMAGE CAPTION LEF...")
ir_dir, def_path, image, caption, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]

# SUPPLY
try:
    supply = [line for line in open(os.path.join(ir_dir, "VDD.log")) if line.startswith("Supply voltage")]
except OSError as error:
    fail(f"cannot read the VDD report: {error.strerror}")
if len(supply) != 1:
    fail("no supply voltage in the VDD report")
nominal = float(supply[0].split(":")[1].split()[0])

# MACROS AND DIE
blocks, sizes = set(), {}
for path in lef_paths:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macro = None
    for line in lines:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            blocks.add(macro)
if not blocks:
    fail("no block macro in the LEF files")

try:
    with open(def_path, "rb") as handle:
        handle.seek(0, os.SEEK_END)
        handle.seek(max(0, handle.tell() - 200))
        complete = handle.read().split()[-2:] == [b"END", b"DESIGN"]
    source = open(def_path)
except OSError as error:
    fail(f"cannot read {def_path}: {error.strerror}")
if not complete:
    fail(f"{def_path} does not end with END DESIGN (cut off?)")
dbu = die = None
components = None
macros = []
for line in source:
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        dbu = 1.0 / int(words[3])
    elif words[:1] == ["DIEAREA"]:
        die = [int(word) * dbu for word in words if word.lstrip("-").isdigit()]
    elif words[:1] == ["COMPONENTS"]:
        components = int(words[1])
    elif words[:2] == ["END", "COMPONENTS"]:
        break
    elif components is not None and len(words) > 2 and words[0] == "-" and words[2] in blocks:
        at = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
        width, height = sizes[words[2]]
        if words[at + 5] in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((float(words[at + 2]) * dbu, float(words[at + 3]) * dbu, width, height))
if die is None or len(die) != 4 or components is None:
    fail(f"{def_path} has no DIEAREA or COMPONENTS")

# VOLTAGE TABLES
# Each tile shows the worst pin inside it. A table is refused when a line does not parse or when it has far fewer
# rows than the DEF has components, since the reports hold a row for each of them. A macro has one row only, at its
# centre, so the whole macro takes the colour of that row.
tiles = {}
worst = {}
macro_drop = {}
for net, _ in RAILS:
    path = os.path.join(ir_dir, f"{net}.voltage.csv")
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("Instance,"):
        fail(f"{path} has no header line")
    values = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            if len(fields) != 6:
                raise ValueError
            values.append((float(fields[3]), float(fields[4]), float(fields[5])))
        except ValueError:
            fail(f"{path} line {number} does not parse: {line[:60]!r}")
    if len(values) < 0.98 * components:
        fail(f"{path} has {len(values)} rows for {components} components, so it is not a full voltage table")
    rows = numpy.array(values)
    drop = nominal - rows[:, 2] if net == "VDD" else rows[:, 2]
    columns = ((rows[:, 0] - die[0]) // TILE_UM).astype(int)
    lines = ((rows[:, 1] - die[1]) // TILE_UM).astype(int)
    tiles[net] = (columns, lines, drop)
    worst[net] = drop.max()
    for index, (x, y, macro_width, macro_height) in enumerate(macros):
        inside = ((rows[:, 0] >= x) & (rows[:, 0] <= x + macro_width)
                  & (rows[:, 1] >= y) & (rows[:, 1] <= y + macro_height))
        macro_drop.setdefault(net, {})[index] = drop[inside].max() if inside.any() else None
height = int(numpy.ceil((die[3] - die[1]) / TILE_UM))
width = int(numpy.ceil((die[2] - die[0]) / TILE_UM))
grids = {}
for net, (columns, lines, drop) in tiles.items():
    if columns.min() < 0 or lines.min() < 0 or columns.max() >= width or lines.max() >= height:
        fail(f"{net} table has pins outside the die")
    grid = numpy.full((height, width), -1.0)
    numpy.maximum.at(grid, (lines, columns), drop)
    grids[net] = grid
top = max(worst.values())
for net, title in RAILS:
    print(f"ir_map: {title} worst {worst[net] * 1000:.1f} mV ({100 * worst[net] / nominal:.2f}% of {nominal:.2f} V)")

# COLOURS
# Blue at no drop, through cyan, green and yellow, to red at the scale's top. Tiles without a cell pin are grey.
step = next(step for step in (0.5, 1, 2, 2.5, 5, 10, 20, 50) if top * 1000 / step <= 8)
scale_top = numpy.ceil(top * 1000 / step) * step / 1000
stops = numpy.array([[0, 0, 160], [0, 160, 220], [0, 190, 60], [240, 220, 0], [220, 0, 0]], dtype=float)


def colour(values):
    level = numpy.clip(values / scale_top, 0, 1) * (len(stops) - 1)
    low = numpy.floor(level).astype(int).clip(0, len(stops) - 2)
    part = (level - low)[..., None]
    return stops[low] * (1 - part) + stops[low + 1] * part


# PICTURE
# Titles and note are broken between sentences where they can be, else between words, so that each is drawn whole
# at any width. A word wider than the picture stops the run rather than being cut.
def wrap(text, limit):
    lines = []
    for sentence in re.split(r"(?<=\.) ", text):
        fits = text_mask(sentence, 2).shape[1] <= limit
        for piece in [sentence] if fits else sentence.split():
            joined = f"{lines[-1]} {piece}" if lines else piece
            if lines and text_mask(joined, 2).shape[1] <= limit:
                lines[-1] = joined
            elif text_mask(piece, 2).shape[1] <= limit:
                lines.append(piece)
            else:
                fail(f"cannot fit {piece[:40]!r} into the picture's width of {limit} pixels")
    return lines


INK = (30, 30, 30)
LEFT, GAP = 20, 40
panel_width, panel_height = width * TILE_PX, height * TILE_PX
bar_x = LEFT + 2 * panel_width + GAP + 30
canvas_width = bar_x + 110
title_lines = wrap(f"diorite_mld static IR drop, {caption}, supply {nominal:.2f} V", canvas_width - 2 * LEFT)
note_lines = wrap(f"Worst cell pin per {TILE_UM:g} um tile, grey where a tile holds none. "
                  "Each SRAM macro (white outline) shows its one supply point.", canvas_width - 2 * LEFT)
panel_titles = [wrap(f"{title}, worst {worst[net] * 1000:.1f} mV ({100 * worst[net] / nominal:.2f}%)",
                     panel_width + GAP - 10) for net, title in RAILS]
TOP = 80 + LINE_PX * (len(title_lines) + max(map(len, panel_titles)) - 2)
canvas_height = TOP + panel_height + 90 + LINE_PX * (len(note_lines) - 1)
canvas = numpy.full((canvas_height, canvas_width, 3), 255, dtype=numpy.uint8)
for number, line in enumerate(title_lines):
    put_text(canvas, line, LEFT, 14 + LINE_PX * number, INK)
for side, (net, _) in enumerate(RAILS):
    x0 = LEFT + side * (panel_width + GAP)
    rgb = colour(grids[net])
    rgb[grids[net] < 0] = (150, 150, 150)
    rgb = numpy.repeat(numpy.repeat(rgb[::-1], TILE_PX, axis=0), TILE_PX, axis=1)
    canvas[TOP:TOP + panel_height, x0:x0 + panel_width] = rgb.round().astype(numpy.uint8)
    frame(canvas, x0 - 1, TOP - 1, x0 + panel_width + 1, TOP + panel_height + 1, INK)
    for index, (x, y, macro_width, macro_height) in enumerate(macros):
        left = x0 + (x - die[0]) / TILE_UM * TILE_PX
        top_edge = TOP + (die[3] - y - macro_height) / TILE_UM * TILE_PX
        right, bottom = left + macro_width / TILE_UM * TILE_PX, top_edge + macro_height / TILE_UM * TILE_PX
        value = macro_drop[net][index]
        fill(canvas, left, top_edge, right, bottom, (150, 150, 150) if value is None else colour(value).round())
        frame(canvas, left, top_edge, right, bottom, (255, 255, 255))
    for number, line in enumerate(panel_titles[side]):
        put_text(canvas, line, x0, TOP - 26 - LINE_PX * (len(panel_titles[side]) - 1 - number), INK)

# Colour bar in mV
bar_levels = numpy.linspace(scale_top, 0, panel_height)[:, None]
canvas[TOP:TOP + panel_height, bar_x:bar_x + 20] = numpy.repeat(colour(bar_levels), 20, axis=1).round()
frame(canvas, bar_x - 1, TOP - 1, bar_x + 21, TOP + panel_height + 1, INK)
put_text(canvas, "mV", bar_x, TOP - 26, INK)
for tick in numpy.arange(0, scale_top * 1000 + step / 2, step):
    y = TOP + panel_height - tick / (scale_top * 1000) * (panel_height - 1)
    fill(canvas, bar_x + 20, y - 1, bar_x + 27, y + 1, INK)
    put_text(canvas, f"{tick:g}", bar_x + 31, y - 7, INK)

# Scale bar and notes
bar_um = 50
fill(canvas, LEFT, TOP + panel_height + 24, LEFT + bar_um / TILE_UM * TILE_PX, TOP + panel_height + 28, INK)
put_text(canvas, f"{bar_um} um", LEFT + bar_um / TILE_UM * TILE_PX + 10, TOP + panel_height + 19, INK)
for number, line in enumerate(note_lines):
    put_text(canvas, line, LEFT, TOP + panel_height + 48 + LINE_PX * number, (100, 100, 100))
write_png(image, canvas, "scripts/ir_map.py")
print(f"ir_map: wrote {image}, {canvas.shape[1]} x {canvas.shape[0]}, {os.path.getsize(image)} bytes")
