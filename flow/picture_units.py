# Picture of the routed block with the standard cells coloured by unit
# usage: python3 flow/picture_units.py ROUTED.def OUTPUT.png

import os
import re
import struct
import sys
import zlib

import numpy as np
import klayout.db as db
import klayout.lay as lay

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
LEF_FILES = [
    os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(KIT, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"

BLACK = (0, 0, 0)
MACRO_FILL = (222, 222, 222)
MACRO_EDGE = (70, 70, 70)


def fail(message):
    sys.exit(os.path.basename(sys.argv[0]) + ": " + message)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif len(words) >= 4 and words[0] == "SIZE" and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro sizes in " + ", ".join(paths))
    return sizes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets=False):
    """Die, components and (optionally) net connections of a DEF, in microns."""
    die = None
    units = None
    components = []
    nets = []
    section = None
    pins = None
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    die = numbers
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS") and with_nets:
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    if pins is not None:
                        nets.append(pins)
                    break
                section = None
                continue
            if section == "components":
                if not line.startswith("    - "):
                    continue
                words = line.split()
                try:
                    where = words.index("(")
                    x, y = float(words[where + 1]), float(words[where + 2])
                    orient = words[where + 4]
                except (ValueError, IndexError):
                    fail("unplaced or unparsed component: " + line.strip())
                components.append((unescape(words[1]), words[2], x, y, orient))
            elif section == "nets":
                if line.startswith("    - "):
                    if pins is not None:
                        nets.append(pins)
                    name = unescape(line.split()[1])
                    pins = [name]
                    head = line.split("+", 1)[0]
                    pins.extend((unescape(c), p) for c, p in connection.findall(head))
                elif line.startswith("      ("):
                    head = line.split("+", 1)[0]
                    pins.extend((unescape(c), p) for c, p in connection.findall(head))
    if die is None or units is None or not components:
        fail("no die area, units or components in " + path)
    if with_nets and not nets:
        fail("no nets in " + path)
    scale = 1.0 / units
    die = [value * scale for value in die]
    components = [(n, m, x * scale, y * scale, o) for n, m, x, y, o in components]
    return die, components, nets


def placed_box(sizes, master, x, y, orient):
    if master not in sizes:
        fail("no LEF size for " + master)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


# Drawing on an RGB canvas (rows from the top)

class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def fill(self, x0, y0, x1, y1, colour):
        self.pixels[y0:y1, x0:x1] = colour

    def frame(self, x0, y0, x1, y1, colour, thickness=1):
        t = thickness
        self.pixels[y0:y0 + t, x0:x1] = colour
        self.pixels[y1 - t:y1, x0:x1] = colour
        self.pixels[y0:y1, x0:x0 + t] = colour
        self.pixels[y0:y1, x1 - t:x1] = colour

    def text(self, x, y, string, size, colour=BLACK, anchor="left"):
        """Text in one of the viewer's bitmap fonts (size 0 to 2); (x, y) is the start or centre of the baseline."""
        coverage = text_coverage(string, size)
        if anchor == "centre":
            x -= coverage.shape[1] // 2
        self.blend(x, y - TEXT_ASCENT, coverage, colour)

    def blend(self, x, y, coverage, colour):
        rows, columns = coverage.shape
        region = self.pixels[y:y + rows, x:x + columns].astype(float)
        alpha = coverage[:region.shape[0], :region.shape[1], None]
        region = region * (1 - alpha) + np.array(colour, dtype=float) * alpha
        self.pixels[y:y + rows, x:x + columns] = np.round(region).astype(np.uint8)


TEXT_ASCENT = 24
TEXT_DESCENT = 8


def text_coverage(string, size):
    """Ink of a string as the layout viewer draws it, one micron to the pixel, baseline at TEXT_ASCENT."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("TEXT")
    label = db.Text(string, db.Trans(db.Point(0, 0)))
    label.halign = db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignBottom
    # Texts the viewer thinks small are drawn as a mark, not as letters
    label.size = 20000
    cell.shapes(layout.layer(1, 0)).insert(label)
    view = lay.LayoutView()
    for key, value in (("background-color", "#ffffff"), ("text-color", "#000000"),
                       ("default-font-size", str(size)), ("text-lazy-rendering", "false"),
                       ("grid-visible", "false"), ("grid-show-ruler", "false")):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.add_missing_layers()
    view.max_hier()
    width = 12 * len(string) + 16
    height = TEXT_ASCENT + TEXT_DESCENT
    box = db.DBox(0, -TEXT_DESCENT, width, TEXT_ASCENT)
    pixels = view.get_pixels_with_options(width, height, 0, 1, 0, box)
    ink = np.array([[pixels.pixel(x, y) & 0xFFFFFF == 0 for x in range(width)] for y in range(height)])
    used = np.nonzero(ink.any(axis=0))[0]
    if len(used) == 0:
        fail("the viewer drew no text for " + repr(string))
    return ink[:, :used.max() + 1].astype(float)


def write_png(path, rgb, comment):
    """Palette PNG of an RGB array with at most 256 colours, with a tEXt comment."""
    height, width, _ = rgb.shape
    packed = (rgb[:, :, 0].astype(np.uint32) << 16) | (rgb[:, :, 1].astype(np.uint32) << 8) | rgb[:, :, 2]
    palette, index = np.unique(packed, return_inverse=True)
    if len(palette) > 256:
        fail("%d colours, more than a palette holds" % len(palette))
    index = index.reshape(height, width).astype(np.uint8)
    raw = np.zeros((height, width + 1), dtype=np.uint8)
    raw[:, 1:] = index
    colours = np.stack([(palette >> 16) & 255, (palette >> 8) & 255, palette & 255], axis=1).astype(np.uint8)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", colours.tobytes()))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("ascii")))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


def scale_bar(canvas, x, y, scale, length_um):
    length = int(round(length_um * scale))
    canvas.fill(x, y - 2, x + length, y, BLACK)
    canvas.fill(x, y - 6, x + 1, y, BLACK)
    canvas.fill(x + length - 1, y - 6, x + length, y, BLACK)
    canvas.text(x + length + 6, y, "%d um" % length_um, 1)


def short_macro_name(name):
    # u_cand_accum.u_table_a0.u_macro reads as u_table_a0
    parts = name.split(".")
    return parts[-2] if len(parts) >= 2 else name


# Units, in legend order, with the instance prefixes that belong to them

UNITS = [
    ("u_seg_in", (31, 119, 180), ("u_seg_in",)),
    ("u_seg_fit", (23, 190, 207), ("u_seg_fit",)),
    ("u_map_link", (44, 160, 44), ("u_map_link",)),
    ("u_cand_accum", (214, 39, 40), ("u_cand_accum",)),
    ("u_refit_drain", (255, 127, 14), ("u_refit_drain",)),
    ("gen_engine[0]", (148, 103, 189), ("gen_engine[0]",)),
    ("gen_engine[1]", (227, 119, 194), ("gen_engine[1]",)),
    ("gen_engine[2]", (140, 86, 75), ("gen_engine[2]",)),
    ("gen_engine[3]", (160, 170, 20), ("gen_engine[3]",)),
    ("gen_engine[4]", (90, 40, 140), ("gen_engine[4]",)),
    ("u_trk_out", (0, 95, 95), ("u_trk_out",)),
    ("registers, crossings", (230, 180, 0), ("u_ahb_regs", "u_cdc_cfg", "u_cdc_stat", "u_core_reset_sync")),
]
CLOCK_TREE = ("clock tree", (50, 50, 50))
REPAIR = ("added by the flow", (165, 165, 165))
SPARE = ("spare clusters", (0, 0, 0))
NO_UNIT = ("no unit found", (120, 200, 255))

# Names the flow gives to the cells it adds
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkinv_|sram_clock_balance\d+$)")
REPAIR_NAMES = re.compile(r"^((rebuffer|hold|load_slew|fanout|max_cap|max_length|input|output|wire)\d+|ANTENNA_\d+|reset_tree_\w+|tie_group_\d+)$")
# Spare cells and their tie cells (flow/spares.tcl): spare_<cluster>_<kind>_<n>
SPARE_NAMES = re.compile(r"^spare_(c\d+)_[a-z0-9]+_\d+$")
# Synthesis and restructuring names carry no hierarchy
ANONYMOUS_NAMES = re.compile(r"^(_\d+_|remap\d+)$")
FILL_MASTERS = re.compile(r"^sg13g2_(fill|decap)_")


def classify(components):
    """Class index per component: a unit, clock tree, repair, -1 to find, or None to leave out."""
    prefix_unit = {}
    for index, (_, _, prefixes) in enumerate(UNITS):
        for prefix in prefixes:
            prefix_unit[prefix] = index
    clock = len(UNITS)
    repair = clock + 1
    classes = []
    for name, master, _, _, _ in components:
        if master == SRAM_MASTER or FILL_MASTERS.match(master) or SPARE_NAMES.match(name):
            classes.append(None)
        elif "." in name:
            prefix = name.split(".", 1)[0]
            if prefix not in prefix_unit:
                fail("no unit for instance " + name)
            classes.append(prefix_unit[prefix])
        elif CLOCK_NAMES.match(name):
            classes.append(clock)
        elif REPAIR_NAMES.match(name):
            classes.append(repair)
        elif ANONYMOUS_NAMES.match(name):
            classes.append(-1)
        else:
            fail("instance name of no known kind: " + name)
    return classes


def spread_units(classes, nets, names):
    """Give each cell without a hierarchical name the unit most of its neighbours have.

    Clock nets, scan pins and nets of more than 24 pins (resets, scan enable, broadcast
    configuration) are left out, since they join every unit. Repair buffers carry a unit
    through the spreading but keep their own class in the picture.
    """
    position = {name: index for index, name in enumerate(names)}
    unit_count = len(UNITS)
    label = np.full(len(names), -1, dtype=np.int64)
    known = np.zeros(len(names), dtype=bool)
    for index, value in enumerate(classes):
        if value is not None and 0 <= value < unit_count:
            label[index] = value
            known[index] = True
    repair = unit_count + 1
    movable = np.array([value == -1 or value == repair for value in classes])

    net_ids, cell_ids = [], []
    for net_index, net in enumerate(nets):
        name, pins = net[0], net[1:]
        if name.startswith("clknet_") or name in ("core_clk", "fabric_clk"):
            continue
        cells = [position[c] for c, p in pins if c != "PIN" and p not in ("SCD", "SCE", "CLK")]
        if len(cells) > 24:
            continue
        for cell in cells:
            net_ids.append(net_index)
            cell_ids.append(cell)
    net_ids = np.array(net_ids)
    cell_ids = np.array(cell_ids)

    for _ in range(200):
        labelled = label[cell_ids] >= 0
        votes_on_net = np.zeros((len(nets), unit_count))
        np.add.at(votes_on_net, (net_ids[labelled], label[cell_ids[labelled]]), 1)
        open_pins = (label[cell_ids] < 0) & movable[cell_ids]
        votes = np.zeros((len(names), unit_count))
        np.add.at(votes, cell_ids[open_pins], votes_on_net[net_ids[open_pins]])
        found = (votes.sum(axis=1) > 0) & (label < 0) & movable
        if not found.any():
            break
        label[found] = votes[found].argmax(axis=1)
    return label


def main():
    if len(sys.argv) != 3:
        fail("usage: picture_units.py ROUTED.def OUTPUT.png")
    def_path, png_path = sys.argv[1], sys.argv[2]
    sizes = read_macro_sizes(LEF_FILES)
    die, components, nets = read_def(def_path, with_nets=True)
    names = [c[0] for c in components]
    classes = classify(components)
    label = spread_units(classes, nets, names)

    clock = len(UNITS)
    repair = clock + 1
    no_unit = clock + 2
    palette = [colour for _, colour, _ in UNITS] + [CLOCK_TREE[1], REPAIR[1], NO_UNIT[1]]
    legend = [name for name, _, _ in UNITS] + [CLOCK_TREE[0], REPAIR[0], NO_UNIT[0]]

    final = np.full(len(components), -1, dtype=np.int64)
    for index, value in enumerate(classes):
        if value is None:
            continue
        if value in (clock, repair):
            final[index] = value
        elif label[index] >= 0:
            final[index] = label[index]
        else:
            final[index] = no_unit

    # Layout of the picture: the die on the left, the legend on the right
    width = 1200
    margin = 12
    legend_width = 210
    die_x0, die_y0, die_x1, die_y1 = die
    scale = (width - 3 * margin - legend_width) / (die_x1 - die_x0)
    die_columns = int(round((die_x1 - die_x0) * scale))
    die_rows = int(round((die_y1 - die_y0) * scale))
    height = die_rows + 2 * margin + 24

    # Cell area per class and pixel, each cell spread over the pixels it covers
    boxes = []
    for index, (name, master, x, y, orient) in enumerate(components):
        if final[index] >= 0:
            boxes.append(placed_box(sizes, master, x, y, orient) + (final[index],))
    boxes = np.array(boxes)
    area = np.zeros((len(palette), die_rows + 1, die_columns + 1))
    left = (boxes[:, 0] - die_x0) * scale
    right = (boxes[:, 2] - die_x0) * scale
    bottom = (boxes[:, 1] - die_y0) * scale
    top = (boxes[:, 3] - die_y0) * scale
    kind = boxes[:, 4].astype(np.int64)
    widest = int(np.ceil((right - left).max())) + 1
    tallest = int(np.ceil((top - bottom).max())) + 1
    for dx in range(widest + 1):
        column = np.floor(left).astype(np.int64) + dx
        overlap_x = np.clip(np.minimum(right, column + 1) - np.maximum(left, column), 0, None)
        for dy in range(tallest + 1):
            row = np.floor(bottom).astype(np.int64) + dy
            overlap_y = np.clip(np.minimum(top, row + 1) - np.maximum(bottom, row), 0, None)
            weight = overlap_x * overlap_y
            used = weight > 0
            np.add.at(area, (kind[used], np.minimum(row[used], die_rows), np.minimum(column[used], die_columns)), weight[used])
    area = area[:, :die_rows, :die_columns][:, ::-1, :]

    # Rows are 3.78 um apart, so single pixels beat against them: judge each pixel with its neighbours
    padded = np.pad(area, ((0, 0), (1, 1), (1, 1)), mode="edge")
    area = sum(padded[:, 1 + dy:1 + dy + die_rows, 1 + dx:1 + dx + die_columns]
               for dy in (-1, 0, 1) for dx in (-1, 0, 1)) / 9.0

    # Strongest class per pixel, shaded in four steps of cell density
    covered = area.sum(axis=0)
    strongest = area.argmax(axis=0)
    steps = np.array([0.0, 0.45, 0.7, 0.9, 1.0])
    level = np.digitize(covered, [0.08, 0.3, 0.55, 0.8])
    alpha = steps[level]
    colours = np.array(palette, dtype=float)[strongest]
    die_image = 255 * (1 - alpha[:, :, None]) + colours * alpha[:, :, None]

    canvas = Canvas(width, height)
    canvas.pixels[margin:margin + die_rows, margin:margin + die_columns] = np.round(die_image).astype(np.uint8)
    canvas.frame(margin - 1, margin - 1, margin + die_columns + 1, margin + die_rows + 1, BLACK)

    # SRAM macros with their wrapper's name
    for name, master, x, y, orient in components:
        if master != SRAM_MASTER:
            continue
        x0, y0, x1, y1 = placed_box(sizes, master, x, y, orient)
        left_px = margin + int(round((x0 - die_x0) * scale))
        right_px = margin + int(round((x1 - die_x0) * scale))
        top_px = margin + die_rows - int(round((y1 - die_y0) * scale))
        bottom_px = margin + die_rows - int(round((y0 - die_y0) * scale))
        canvas.fill(left_px, top_px, right_px, bottom_px, MACRO_FILL)
        canvas.frame(left_px, top_px, right_px, bottom_px, MACRO_EDGE)
        label_text = short_macro_name(name)
        canvas.text((left_px + right_px) // 2, (top_px + bottom_px) // 2 + 6, label_text, 2, anchor="centre")

    # Spare-cell clusters, too small to see at this scale, as a marker at each cluster's centre
    clusters = {}
    for name, master, x, y, orient in components:
        match = SPARE_NAMES.match(name)
        if match:
            x0, y0, x1, y1 = placed_box(sizes, master, x, y, orient)
            clusters.setdefault(match.group(1), []).append(((x0 + x1) / 2, (y0 + y1) / 2))
    for places in clusters.values():
        cx = sum(p[0] for p in places) / len(places)
        cy = sum(p[1] for p in places) / len(places)
        px = margin + int(round((cx - die_x0) * scale))
        py = margin + die_rows - int(round((cy - die_y0) * scale))
        canvas.fill(px - 4, py - 4, px + 5, py + 5, (255, 255, 255))
        canvas.fill(px - 3, py - 3, px + 4, py + 4, SPARE[1])

    scale_bar(canvas, margin, height - 8, scale, 500)

    # Legend
    legend_x = 2 * margin + die_columns + 6
    row_y = margin + 16
    canvas.text(legend_x, row_y, "Standard cells by unit", 1)
    row_y += 24
    counts = np.bincount(final[final >= 0], minlength=len(palette))
    for index, (name, colour) in enumerate(zip(legend, palette)):
        if index == no_unit and counts[index] == 0:
            continue
        canvas.fill(legend_x, row_y - 12, legend_x + 16, row_y + 2, colour)
        canvas.text(legend_x + 24, row_y, name, 1)
        row_y += 22
    row_y += 6
    canvas.fill(legend_x, row_y - 12, legend_x + 16, row_y + 2, MACRO_FILL)
    canvas.frame(legend_x, row_y - 12, legend_x + 16, row_y + 2, MACRO_EDGE)
    canvas.text(legend_x + 24, row_y, "SRAM 512x64", 1)
    if clusters:
        row_y += 22
        canvas.fill(legend_x + 4, row_y - 9, legend_x + 11, row_y - 2, SPARE[1])
        canvas.text(legend_x + 24, row_y, "%s (%d)" % (SPARE[0], len(clusters)), 1)
    row_y += 30
    canvas.text(legend_x, row_y, "paler: lower density", 0)
    row_y += 18
    canvas.text(legend_x, row_y, "fill, power grid and", 0)
    row_y += 16
    canvas.text(legend_x, row_y, "signal wires not shown", 0)

    comment = "Generated by flow/picture_units.py from " + os.path.basename(def_path)
    write_png(png_path, canvas.pixels, comment)

    spread = sum(1 for index, value in enumerate(classes) if value == -1 and label[index] >= 0)
    print("spare-cell clusters %d, spare and tie cells %d" % (len(clusters), sum(len(p) for p in clusters.values())))
    print("cells drawn %d, unit by name %d, unit by connection %d, clock tree %d, repair and ports %d, no unit %d"
          % ((final >= 0).sum(), sum(1 for v in classes if v is not None and 0 <= v < clock), spread,
             counts[clock], counts[repair], counts[no_unit]))
    for index, name in enumerate(legend):
        print("  %-22s %7d" % (name, counts[index]))


if __name__ == "__main__":
    main()
