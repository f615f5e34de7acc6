import os
import re
import struct
import sys
import zlib

import numpy


def fail(message):
    sys.exit(f"layout_image: {message}")


# UNITS AND PINS
# Classes are matched on the top-level instance name, with bus indices removed (u_lane[3].u_unit.x gives u_lane).
# Tie cells carry the name of the pin they drive, so they are sorted by master before the name is looked at.
UNITS = [
    ("whitening", "u_whiten", r"u_whiten", (31, 119, 180)),
    ("lanes", "u_lane, u_lane_input", r"u_lane|u_lane_input", (255, 127, 14)),
    ("log-sum tree", "u_tree", r"u_tree", (44, 160, 44)),
    ("posterior", "u_posterior", r"u_posterior", (214, 39, 40)),
    ("combiner", "u_combiner", r"u_combiner", (148, 103, 189)),
    ("sequencer", "u_sequencer", r"u_sequencer", (140, 86, 75)),
    ("registers, TAP, BIST", "u_regs u_tap u_mbist resets", r"u_regs|u_tap|u_mbist|u_\w*reset\w*|u_trst_core",
     (227, 80, 180)),
    ("stream buffers", "u_re/wm/llr_buffer", r"u_(re|wm|llr)_buffer", (170, 170, 20)),
    ("SRAM test registers", "u_*_bank*.test_word", r"(?!)", (255, 200, 0)),
    ("top-level glue", "SRAM wrappers, gates", r"_\d+_|u_\w+_bank\d|u_cg_\w+|tone_select\S*", (23, 190, 207)),
    ("spare cells", "spare_*, tied inputs", r"spare_\w+", (0, 0, 0)),
    ("tool-inserted", "clock, repair, hold, tie, scan",
     r"(hold|rebuffer|remap|input|output|load_slew|split|wire|max_length|repeater|ANTENNA)\d+|clkbuf_\w+|clkload\d+"
     r"|scan_out_gate_\d+|scan_lockup_\d+", (150, 150, 150)),
]
UNKNOWN = len(UNITS)
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"TIE(HI|LO)")
TOOL = len(UNITS) - 1
TEST_REGISTER = next(index for index, unit in enumerate(UNITS) if unit[0] == "SRAM test registers")
TEST_WORD = re.compile(r"u_\w+_bank\d\.test_word\[")
SPARE = re.compile(r"spare_")
SPARE_UNIT = next(index for index, unit in enumerate(UNITS) if unit[0] == "spare cells")

PINS = [
    ("re_*", "input samples", r"re_", (0, 90, 200)),
    ("wm_*", "whitening matrix", r"wm_", (0, 170, 170)),
    ("llr_*", "LLR output", r"llr_", (200, 40, 40)),
    ("reg_*", "register port", r"reg_", (120, 60, 180)),
    ("scan_*", "scan_in, scan_out", r"scan_(in|out)\[", (230, 130, 0)),
    ("test", "TAP, test_mode, scan_en", r"(tck|tms|tdi|tdo|trst_n|test_mode|scan_en)$", (0, 140, 60)),
    ("core_*", "core_clk, core_rst_n", r"core_", (0, 0, 0)),
]
unit_patterns = [re.compile(f"({pattern})$") for _, _, pattern, _ in UNITS]
pin_patterns = [re.compile(pattern) for _, _, pattern, _ in PINS]

# FONT
# A 5 x 7 bitmap font, one number per row with the leftmost column in bit 4. Glyphs with nine rows reach below
# the baseline.
GLYPHS = {
    " ": "0000000", "0": "ehjlphe", "1": "4c4444e", "2": "eh1248v", "3": "v2421he", "4": "26aiv22",
    "5": "vgu11he", "6": "68guhhe", "7": "v124888", "8": "ehhehhe", "9": "ehhf12c", "A": "ehhvhhh",
    "B": "uhhuhhu", "C": "ehggghe", "D": "sihhhis", "E": "vgguggv", "F": "vgguggg", "G": "ehgnhhf",
    "H": "hhhvhhh", "I": "e44444e", "J": "72222ic", "K": "hikokih", "L": "ggggggv", "M": "hrllhhh",
    "N": "hhpljhh", "O": "ehhhhhe", "P": "uhhuggg", "Q": "ehhhlid", "R": "uhhukih", "S": "fgge11u",
    "T": "v444444", "U": "hhhhhhe", "V": "hhhhha4", "W": "hhhllla", "X": "hha4ahh", "Y": "hha4444",
    "Z": "v1248gv", "a": "00e1fhf", "b": "ggmphhu", "c": "00egghe", "d": "11djhhf", "e": "00ehvge",
    "f": "698s888", "g": "00fhhhf1e", "h": "ggmphhh", "i": "40c444e", "j": "2062222ic", "k": "ggikoki",
    "l": "c44444e", "m": "00qllhh", "n": "00mphhh", "o": "00ehhhe", "p": "00uhhhugg", "q": "00fhhhf11",
    "r": "00mpggg", "s": "00fge1u", "t": "88s8896", "u": "00hhhjd", "v": "00hhha4", "w": "00hhlla",
    "x": "00ha4ah", "y": "00hhhhf1e", "z": "00v248v", "_": "0000000v", "*": "04lel40", "-": "000v000",
    ".": "00000cc", ",": "0000c48", "(": "2488842", ")": "8422248", "/": "01248g0", "+": "044v440",
    ":": "0cc0cc0", "%": "op248j3", "=": "00v0v00", "[": "e88888e", "]": "e22222e", "?": "eh12404",
    "'": "4480000", "!": "4444404", "#": "aavavaa", "<": "248g842", ">": "8421248", "|": "4444444",
}
GLYPHS = {char: [int(digit, 32) for digit in code] for char, code in GLYPHS.items()}


def text_mask(string, scale):
    columns = []
    for char in string:
        rows = GLYPHS.get(char, GLYPHS["?"])
        rows = rows + [0] * (9 - len(rows))
        bits = numpy.array([[(row >> (4 - column)) & 1 for column in range(5)] for row in rows], dtype=bool)
        used = numpy.flatnonzero(bits.any(axis=0))
        bits = bits[:, used[0]:used[-1] + 1] if len(used) else numpy.zeros((9, 2), dtype=bool)
        columns += [bits, numpy.zeros((9, 1), dtype=bool)]
    mask = numpy.concatenate(columns[:-1] or [numpy.zeros((9, 1), dtype=bool)], axis=1)
    return numpy.kron(mask, numpy.ones((scale, scale), dtype=bool))


def put_text(canvas, string, x, y, colour, scale=2, anchor="left", upright=False):
    mask = text_mask(string, scale)
    if upright:
        mask = numpy.rot90(mask)
        anchor = "centre"
    height, width = mask.shape
    x = int(round(x - {"left": 0, "centre": width / 2, "right": width}[anchor]))
    y = int(round(y - height / 2 if upright else y))
    region = canvas[y:y + height, x:x + width]
    region[mask[:region.shape[0], :region.shape[1]]] = colour
    return width


def fill(canvas, x0, y0, x1, y1, colour):
    canvas[int(round(y0)):int(round(y1)), int(round(x0)):int(round(x1))] = colour


def frame(canvas, x0, y0, x1, y1, colour, width=1):
    fill(canvas, x0, y0, x1, y0 + width, colour)
    fill(canvas, x0, y1 - width, x1, y1, colour)
    fill(canvas, x0, y0, x0 + width, y1, colour)
    fill(canvas, x1 - width, y0, x1, y1, colour)


# Rows are stored with the Sub filter, which keeps the flat areas of a picture small.
def write_png(path, canvas, generator):
    height, width, _ = canvas.shape
    rows = canvas.astype(numpy.int16)
    rows[:, 1:] -= canvas[:, :-1]
    raw = b"".join(b"\x01" + line.tobytes() for line in (rows % 256).astype(numpy.uint8))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Software\x00" + generator.encode()))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        fail("usage: layout_image.py DEF IMAGE CAPTION LEF...")
    def_path, image, caption, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]

    # LEF
    # Sizes come from every MACRO and SITE. For a block the mean of its signal pin shapes gives the pin edge.
    sizes, blocks, pin_edges = {}, set(), {}
    for path in lef_paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        macro = pin = None
        power = False
        centres = []
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) > 1:
                macro, pin, centres = words[1], None, []
            elif words[0] == "SIZE" and macro and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                blocks.add(macro)
            elif words[0] == "PIN" and macro:
                pin, power = words[1], False
            elif words[0] == "USE" and pin:
                power = words[1] in ("POWER", "GROUND")
            elif words[0] == "RECT" and pin and macro in blocks and not power:
                x1, y1, x2, y2 = (float(value) for value in words[-5:-1])
                centres.append(((x1 + x2) / 2, (y1 + y2) / 2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    if macro in blocks and centres:
                        width, height = sizes[macro]
                        x, y = numpy.mean(centres, axis=0)
                        gaps = {"W": x, "E": width - x, "S": y, "N": height - y}
                        pin_edges[macro] = min(gaps, key=gaps.get)
                    macro = None
    if not sizes:
        fail("no MACRO sizes in the LEF files")

    # DEF
    # Only the header, COMPONENTS and PINS are read. A file cut off anywhere is refused, because its last line must be
    # END DESIGN.
    try:
        with open(def_path, "rb") as handle:
            handle.seek(0, os.SEEK_END)
            handle.seek(max(0, handle.tell() - 200))
            tail = handle.read().decode(errors="replace").split()
        source = open(def_path)
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    if tail[-2:] != ["END", "DESIGN"]:
        fail(f"{def_path} does not end with END DESIGN (cut off?)")

    dbu = die = None
    rows = []
    sections = {"COMPONENTS": [], "PINS": []}
    declared = {}
    section = None
    statement = []
    for line in source:
        words = line.split()
        if not words:
            continue
        if section:
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                if "COMPONENTS" in declared and "PINS" in declared and all(
                        name in declared and len(found) == declared[name] for name, found in sections.items()):
                    break
                continue
            statement.extend(words)
            if words[-1] == ";":
                sections[section].append(statement)
                statement = []
        elif words[0] in sections:
            section = words[0]
            declared[section] = int(words[1])
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            dbu = 1.0 / int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] == "ROW":
            rows.append(words)
    if dbu is None or die is None or len(die) != 4:
        fail(f"{def_path} has no UNITS or rectangular DIEAREA")
    for name, found in sections.items():
        if name not in declared or len(found) != declared[name]:
            fail(f"{def_path}: {name} declares {declared.get(name)} entries, {len(found)} read")
    die = [value * dbu for value in die]


    def placement(words):
        for keyword in ("PLACED", "FIXED"):
            if keyword in words:
                at = words.index(keyword)
                return float(words[at + 2]) * dbu, float(words[at + 3]) * dbu, words[at + 5]
        return None


    # Core outline from the rows
    site_heights = []
    core = [float("inf"), float("inf"), float("-inf"), float("-inf")]
    for words in rows:
        site, x, y = words[2], float(words[3]) * dbu, float(words[4]) * dbu
        if site not in sizes:
            fail(f"site {site} of {words[1]} is in no LEF")
        columns, lines = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]) * dbu, float(words[12]) * dbu
        core = [min(core[0], x), min(core[1], y), max(core[2], x + (columns - 1) * step_x + sizes[site][0]),
                max(core[3], y + (lines - 1) * step_y + sizes[site][1])]
    if not rows:
        fail(f"{def_path} has no ROW")

    # Components by class
    counts = numpy.zeros(len(UNITS) + 1, dtype=int)
    areas = numpy.zeros(len(UNITS) + 1)
    unknown = {}
    boxes = []
    macros = []
    physical = 0
    for words in sections["COMPONENTS"]:
        name, master = words[1], words[2]
        if master not in sizes:
            fail(f"master {master} of {name} is in no LEF")
        placed = placement(words)
        if placed is None:
            fail(f"component {name} is not placed")
        x, y, orient = placed
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master in blocks:
            macros.append((name, master, orient, x, y, width, height))
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        top = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[0]
        top = re.sub(r"\[\d+\]$", "", top)
        if SPARE.match(name):
            unit = SPARE_UNIT
        elif TIE.match(master):
            unit = TOOL
        elif TEST_WORD.match(name.replace("\\", "")):
            unit = TEST_REGISTER
        else:
            unit = next((index for index, pattern in enumerate(unit_patterns) if pattern.match(top)), UNKNOWN)
        if unit == UNKNOWN:
            prefix = re.sub(r"\d+", "N", top)
            unknown[prefix] = unknown.get(prefix, 0) + 1
        counts[unit] += 1
        areas[unit] += width * height
        boxes.append((unit, x, y, width, height))

    logic = counts.sum()
    print(f"layout_image: {logic} logic cells, {len(macros)} macros, {physical} fill, tap and decap cells left out")
    for index, (label, names, _, _) in enumerate(UNITS + [("unclassified", "", "", None)]):
        if index < UNKNOWN or counts[index]:
            print(f"  {label:22s} {names:32s} {counts[index]:7d} cells {100 * counts[index] / logic:5.1f}%  "
                  f"area {100 * areas[index] / areas.sum():5.1f}%")
    for prefix, number in sorted(unknown.items(), key=lambda item: -item[1])[:10]:
        print(f"  unclassified prefix {prefix}: {number}")
    if counts[UNKNOWN] > 0.01 * logic:
        fail(f"{100 * counts[UNKNOWN] / logic:.1f}% of the logic cells match no unit")
    if not macros:
        fail("no macro in the DEF")

    # Pins by group and edge
    pins = []
    pin_counts = {}
    for words in sections["PINS"]:
        name = words[1]
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        placed = placement(words)
        if placed is None:
            fail(f"pin {name} is not placed")
        x, y, _ = placed
        gaps = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
        edge = min(gaps, key=gaps.get)
        group = next((index for index, pattern in enumerate(pin_patterns) if pattern.match(name)), len(PINS))
        pins.append((group, edge, x, y))
        pin_counts[group, edge] = pin_counts.get((group, edge), 0) + 1
    for (group, edge), number in sorted(pin_counts.items()):
        print(f"  pins {(PINS[group][0] if group < len(PINS) else 'other'):8s} {edge} {number}")

    # PICTURE
    WIDTH, HEIGHT = 1240, 900
    LEFT, TOP = 70, 60
    LEGEND = 930
    SUPERSAMPLE = 3
    INK = (30, 30, 30)
    canvas = numpy.full((HEIGHT, WIDTH, 3), 255, dtype=numpy.uint8)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = min((LEGEND - LEFT - 80) / die_width, 600 / die_height)


    def px(x, y):
        return LEFT + (x - die[0]) * scale, TOP + (die[3] - y) * scale


    # Cells on a finer grid, then averaged down so that single cells still show
    fine = scale * SUPERSAMPLE
    grid_height, grid_width = (int(numpy.ceil(value * fine / SUPERSAMPLE)) * SUPERSAMPLE
                               for value in (die_height, die_width))
    labels = numpy.full((grid_height, grid_width), 255, dtype=numpy.uint8)
    labels[int((die[3] - core[3]) * fine):int((die[3] - core[1]) * fine),
           int((core[0] - die[0]) * fine):int((core[2] - die[0]) * fine)] = 254
    for unit, x, y, width, height in boxes:
        column, row = int((x - die[0]) * fine), int((die[3] - y - height) * fine)
        bottom, right = max(row + 1, int((die[3] - y) * fine)), max(column + 1, int((x + width - die[0]) * fine))
        labels[row:bottom, column:right] = unit
    palette = numpy.zeros((256, 3))
    palette[255] = (228, 228, 228)
    palette[254] = (250, 250, 246)
    for index, (_, _, _, colour) in enumerate(UNITS):
        palette[index] = colour
    picture = palette[labels].reshape(grid_height // SUPERSAMPLE, SUPERSAMPLE, grid_width // SUPERSAMPLE,
                                      SUPERSAMPLE, 3)
    picture = picture.mean(axis=(1, 3)).round().astype(numpy.uint8)
    canvas[TOP:TOP + picture.shape[0], LEFT:LEFT + picture.shape[1]] = picture

    # Outlines
    x0, y1 = px(die[0], die[1])
    x1, y0 = px(die[2], die[3])
    frame(canvas, x0 - 1, y0 - 1, x1 + 1, y1 + 1, INK, 2)
    cx0, cy1 = px(core[0], core[1])
    cx1, cy0 = px(core[2], core[3])
    frame(canvas, cx0, cy0, cx1, cy1, (120, 120, 120))

    # Macros with their pin edge
    ORIENT_NAMES = {"N": "R0", "S": "R180", "E": "R90", "W": "R270", "FN": "MY", "FS": "MX", "FE": "MX90", "FW": "MY90"}
    EDGE_TURNS = {"N": {}, "S": {"W": "E", "E": "W", "N": "S", "S": "N"}, "FN": {"W": "E", "E": "W"},
                  "FS": {"N": "S", "S": "N"}, "E": {"W": "S", "S": "E", "E": "N", "N": "W"},
                  "W": {"W": "N", "N": "E", "E": "S", "S": "W"}, "FE": {"W": "S", "S": "W", "E": "N", "N": "E"},
                  "FW": {"W": "N", "N": "W", "E": "S", "S": "E"}}
    MACRO_FILL, MACRO_LINE, PIN_EDGE = (206, 212, 224), (40, 50, 75), (20, 90, 230)
    for name, master, orient, x, y, width, height in macros:
        left, bottom = px(x, y)
        right, top = px(x + width, y + height)
        fill(canvas, left, top, right, bottom, MACRO_FILL)
        frame(canvas, left, top, right, bottom, MACRO_LINE, 2)
        edge = pin_edges.get(master)
        if edge:
            edge = EDGE_TURNS[orient].get(edge, edge)
            band = {"W": (left, top, left + 4, bottom), "E": (right - 4, top, right, bottom),
                    "S": (left, bottom - 4, right, bottom), "N": (left, top, right, top + 4)}[edge]
            fill(canvas, *band, PIN_EDGE)
        name = re.split(r"[./]", name.replace("\\", ""))[0]
        detail = f"{master.replace('fakeram_', '')} {ORIENT_NAMES.get(orient, orient)}"
        upright = bottom - top > right - left
        if upright:
            put_text(canvas, name, (left + right) / 2 - 9, (top + bottom) / 2, INK, 2, "centre", True)
            put_text(canvas, detail, (left + right) / 2 + 11, (top + bottom) / 2, INK, 2, "centre", True)
        else:
            put_text(canvas, name, (left + right) / 2, (top + bottom) / 2 - 19, INK, 2, "centre")
            put_text(canvas, detail, (left + right) / 2, (top + bottom) / 2 + 3, INK, 2, "centre")

    # Pins
    # Groups whose spans overlap on one edge get lanes of their own, further out, so that interleaved ports stay apart.
    TICK, LANE = 10, 18
    pin_colours = [colour for _, _, _, colour in PINS] + [(0, 0, 0)]
    pin_names = [label for label, _, _, _ in PINS] + ["other"]
    lane_of = {}
    for edge in "WESN":
        spans = {}
        for group, pin_edge, x, y in pins:
            if pin_edge == edge:
                place = y if edge in "WE" else x
                low, high = spans.get(group, (place, place))
                spans[group] = (min(low, place), max(high, place))
        lanes = []
        for group, (low, high) in sorted(spans.items(), key=lambda item: item[1]):
            free = [index for index, lane in enumerate(lanes) if all(high + 2 < other_low or other_high + 2 < low
                                                                      for other_low, other_high in lane)]
            lane = free[0] if free else len(lanes)
            if not free:
                lanes.append([])
            lanes[lane].append((low, high))
            lane_of[group, edge] = lane
        for group, (low, high) in spans.items():
            lane = lane_of[group, edge]
            offset = lane * LANE
            colour = pin_colours[group]
            if edge in "WE":
                u, v = px(die[0] if edge == "W" else die[2], (low + high) / 2)
                u = u - offset - TICK - 4 if edge == "W" else u + offset + TICK + 4
                put_text(canvas, pin_names[group], u, v - 7, colour, 2, "right" if edge == "W" else "left")
            elif len(lanes) == 1:
                u, v = px((low + high) / 2, die[1] if edge == "S" else die[3])
                v = v + TICK + 4 if edge == "S" else v - TICK - 18
                put_text(canvas, pin_names[group], u, v, colour, 2, "centre")
            else:
                u, v = px(die[2], die[1] if edge == "S" else die[3])
                v = v + offset + 2 if edge == "S" else v - offset - 16
                put_text(canvas, pin_names[group], u + 6, v, colour, 2, "left")
    for group, edge, x, y in pins:
        u, v = px(x, y)
        near, far = lane_of[group, edge] * LANE + 2, lane_of[group, edge] * LANE + TICK + 2
        shape = {"W": (u - far, v - 1, u - near, v + 1), "E": (u + near, v - 1, u + far, v + 1),
                 "S": (u - 1, v + near, u + 1, v + far), "N": (u - 1, v - far, u + 1, v - near)}[edge]
        fill(canvas, *shape, pin_colours[group])

    # Scale bar
    bar = 10 ** numpy.floor(numpy.log10(die_width / 3))
    bar = next(step * bar for step in (5, 2, 1) if step * bar * scale <= 260)
    bar_x, bar_y = LEFT, HEIGHT - 90
    fill(canvas, bar_x, bar_y, bar_x + bar * scale, bar_y + 4, INK)
    for tick in (0, bar / 2, bar):
        fill(canvas, bar_x + tick * scale - 1, bar_y - 6, bar_x + tick * scale + 1, bar_y + 4, INK)
    put_text(canvas, f"{bar:g} um", bar_x + bar * scale + 10, bar_y - 7, INK)
    outline = f"die {die_width:.1f} x {die_height:.1f} um, core {core[2] - core[0]:.1f} x {core[3] - core[1]:.1f} um"
    put_text(canvas, outline, bar_x, bar_y + 16, INK)
    put_text(canvas, "Fill, tap and decap cells and the power grid are not drawn.", bar_x, bar_y + 38, (110, 110, 110))

    # Title and legend
    put_text(canvas, f"diorite_mld placement by unit, {caption}", 10, 16, INK, 2)
    row = 70
    put_text(canvas, "Standard cells", LEGEND, row, INK)
    row += 24
    for index, (label, names, _, colour) in enumerate(UNITS + [("unclassified", "", "", (0, 0, 0))]):
        if index == UNKNOWN and not counts[index]:
            continue
        fill(canvas, LEGEND, row, LEGEND + 16, row + 16, colour)
        put_text(canvas, label, LEGEND + 24, row, INK)
        put_text(canvas, f"{100 * counts[index] / logic:.1f}%", WIDTH - 12, row, INK, 2, "right")
        put_text(canvas, f"{names}  {counts[index]:,}", LEGEND + 24, row + 20, (100, 100, 100), 1)
        row += 34
    row += 6
    put_text(canvas, "Macros and outlines", LEGEND, row, INK)
    row += 24
    fill(canvas, LEGEND, row, LEGEND + 16, row + 16, MACRO_FILL)
    frame(canvas, LEGEND, row, LEGEND + 16, row + 16, MACRO_LINE, 2)
    put_text(canvas, f"SRAM macro ({len(macros)})", LEGEND + 24, row, INK)
    row += 24
    fill(canvas, LEGEND, row, LEGEND + 16, row + 16, MACRO_FILL)
    fill(canvas, LEGEND + 12, row, LEGEND + 16, row + 16, PIN_EDGE)
    put_text(canvas, "macro pin edge", LEGEND + 24, row, INK)
    row += 24
    frame(canvas, LEGEND, row, LEGEND + 16, row + 16, (120, 120, 120))
    put_text(canvas, "core (rows)", LEGEND + 24, row, INK)
    row += 24
    fill(canvas, LEGEND, row, LEGEND + 16, row + 16, palette[255])
    frame(canvas, LEGEND, row, LEGEND + 16, row + 16, INK, 2)
    put_text(canvas, "die", LEGEND + 24, row, INK)
    row += 34
    put_text(canvas, "I/O pins", LEGEND, row, INK)
    row += 24
    for group in range(len(PINS) + 1):
        found = {edge: number for (g, edge), number in pin_counts.items() if g == group}
        if not found:
            continue
        fill(canvas, LEGEND, row + 6, LEGEND + 16, row + 10, pin_colours[group])
        put_text(canvas, pin_names[group], LEGEND + 24, row, INK)
        sides = ", ".join(f"{edge} {number}" for edge, number in sorted(found.items()))
        put_text(canvas, sides, WIDTH - 12, row, INK, 2, "right")
        if group < len(PINS):
            put_text(canvas, PINS[group][1], LEGEND + 24, row + 20, (100, 100, 100), 1)
        row += 34

    write_png(image, canvas, "scripts/layout_image.py")
    print(f"layout_image: wrote {image}, {WIDTH} x {HEIGHT}, {os.path.getsize(image)} bytes")


if __name__ == "__main__":
    main()
