"""Picture of the routed block: macros by unit, cell density, clock trunk and pin edges."""

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

MARGIN = 30
LEGEND_HEIGHT = 122
SUBPIXEL = 64
TEXT_PX = 11
LEGEND_PX = 10
TICK = 8

INK = (0.12, 0.12, 0.14)
CORE_LINE = (0.55, 0.55, 0.58)
CELL_SHADE = (0.42, 0.44, 0.48)
SHADE_ALPHA = 0.9
DENSITY_BIN = 6
TRUNK = (0.86, 0.08, 0.10)
MARKED = (0.95, 0.55, 0.0)

# macro units, by instance name with the netlist's escapes removed
UNITS = [
    ("tile cache", re.compile(r"u_sched\.g_slice\[(\d)\]\.u_slice\.g_bank\[(\d)\]\.u_sram\.u_macro"),
     "slice {0} bank {1}", (0.72, 0.82, 0.96), (0.16, 0.36, 0.70)),
    ("header cache", re.compile(r"u_axi_rd\.u_hdr_cache\.g_sram\[(\d)\]\.u_sram\.u_macro"),
     "header {0}", (0.98, 0.83, 0.62), (0.80, 0.45, 0.05)),
    ("staging", re.compile(r"u_stage\.g_lane\[(\d)\]\.u_regfile\.u_macro"),
     "staging {0}", (0.74, 0.90, 0.70), (0.18, 0.52, 0.20)),
]
UNIT_COUNTS = {"tile cache": 20, "header cache": 2, "staging": 2}
UNIT_LEGEND = {
    "tile cache": "tile cache, 20 x 256x32",
    "header cache": "header cache, 2 x 256x34",
    "staging": "staging, 2 x 64x64 regfile",
}

# port groups, first match wins
PIN_GROUPS = [
    ("AXI write", re.compile(r"axi_(aw|w|b)"), (0.55, 0.20, 0.70)),
    ("AXI read", re.compile(r"axi_(ar|r)"), (0.10, 0.60, 0.65)),
    ("fetch", re.compile(r"fetch_"), (0.85, 0.50, 0.00)),
    ("recon", re.compile(r"recon_"), (0.20, 0.55, 0.15)),
    ("core_clk", re.compile(r"core_clk$"), TRUNK),
    ("ring", re.compile(r"ring_"), (0.20, 0.35, 0.80)),
    ("scan", re.compile(r"scan_"), (0.45, 0.45, 0.45)),
    ("reset, test", re.compile(r"(core_rst_n|test_mode)$"), (0.70, 0.25, 0.45)),
]
SUPPLY_PINS = {"VDD", "VSS"}

TRUNK_NETS = ("core_clk", "clock_trunk_net", "clock_root")
TRUNK_CELLS = {"clock_trunk_0": "trunk 0", "clock_trunk_1": "trunk 1", "clkbuf_0_clock_root": "root"}
NO_LOGIC = re.compile(r"(FILLER|DECAP|TAPCELL)")


def smooth(values):
    padded = np.pad(values, 1, mode="edge")
    rows, columns = values.shape
    return sum(padded[row:row + rows, column:column + columns] for row in range(3) for column in range(3)) / 9


def fail(message):
    sys.exit(f"layout image: {message}")


def read_layout(args):
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    # Cells take their outline from the LEF, even where the LEF names a GDS.
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.produce_special_routing = False
    config.produce_via_geometry = False
    config.produce_blockages = False
    config.produce_obstructions = False
    config.instance_property_name = "instance"
    config.net_property_name = "net"
    config.pin_property_name = "pin"
    layout = db.Layout()
    layout.read(args.def_file, options)
    return layout, config.cell_outline_layer


# Rows are not kept by the DEF reader, so we read them from the DEF's header,
# in microns. A row is as tall as the distance to the next one.
def read_rows(path):
    row = re.compile(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+")
    units = None
    rows = []
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = row.match(line)
            if match:
                x, y, count, step = map(int, match.groups())
                rows.append((x, y, x + count * step))
    if units is None or not rows:
        fail(f"no units or no rows in {path}")
    rows.sort(key=lambda row: row[1])
    pitches = {upper[1] - lower[1] for lower, upper in zip(rows, rows[1:])} - {0}
    if not pitches:
        fail(f"one row only in {path}")
    height = min(pitches)
    return [db.DBox(x0 / units, y / units, x1 / units, (y + height) / units) for x0, y, x1 in rows]


def text_width(string, size):
    generator = db.TextGenerator.default_generator()
    return len(string) * generator.dwidth() / generator.dheight() * size


class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.scale = (width - 2 * MARGIN) / die.width()
        self.width = width
        self.height = round(die.height() * self.scale) + 2 * MARGIN + LEGEND_HEIGHT
        self.pixels = np.ones((self.height, self.width, 3))

    # pixel position of a point in microns, y up from the canvas bottom
    def to_pixel(self, x, y):
        return (MARGIN + (x - self.die.left) * self.scale, LEGEND_HEIGHT + MARGIN + (y - self.die.bottom) * self.scale)

    def micron_transform(self):
        x, y = self.to_pixel(0.0, 0.0)
        return db.DCplxTrans(self.scale * SUBPIXEL, 0, False, x * SUBPIXEL, y * SUBPIXEL)

    def paint(self, region, color, alpha=1.0):
        box = region.bbox()
        if box.empty():
            return
        x0 = max(0, box.left // SUBPIXEL)
        y0 = max(0, box.bottom // SUBPIXEL)
        x1 = min(self.width, box.right // SUBPIXEL + 1)
        y1 = min(self.height, box.top // SUBPIXEL + 1)
        if x1 <= x0 or y1 <= y0:
            return
        pixel = db.Vector(SUBPIXEL, SUBPIXEL)
        cover = np.array(region.rasterize(db.Point(x0 * SUBPIXEL, y0 * SUBPIXEL), pixel, x1 - x0, y1 - y0))
        cover = np.clip(cover / SUBPIXEL ** 2 * alpha, 0.0, 1.0)[::-1, :, None]
        rows = slice(self.height - y1, self.height - y0)
        columns = slice(x0, x1)
        self.pixels[rows, columns] = self.pixels[rows, columns] * (1 - cover) + np.array(color) * cover

    def region(self, boxes):
        region = db.Region()
        transform = self.micron_transform()
        for box in boxes:
            region.insert(db.Box(transform * box))
        return region

    def frame(self, boxes, width_px):
        filled = self.region(boxes)
        return filled - filled.sized(-round(width_px * SUBPIXEL))

    # text in pixels: x, y of the anchor, which is the left, middle or right end
    def text(self, string, x, y, color=INK, size=TEXT_PX, anchor="left", vertical=False):
        generator = db.TextGenerator.default_generator()
        magnification = size / generator.dheight()
        glyphs = generator.text(string, 1.0 / SUBPIXEL, magnification)
        box = glyphs.bbox()
        shift = {"left": 0, "middle": box.width() // 2, "right": box.width()}[anchor]
        glyphs.move(-shift, -box.height() // 2)
        if vertical:
            glyphs.transform(db.Trans(db.Trans.R90))
        glyphs.move(round(x * SUBPIXEL), round(y * SUBPIXEL))
        self.paint(glyphs, color)

    def box_px(self, x0, y0, x1, y1, color, alpha=1.0):
        region = db.Region(db.Box(round(x0 * SUBPIXEL), round(y0 * SUBPIXEL), round(x1 * SUBPIXEL), round(y1 * SUBPIXEL)))
        self.paint(region, color, alpha)

    def outline_px(self, x0, y0, x1, y1, color, width):
        outer = db.Box(round(x0 * SUBPIXEL), round(y0 * SUBPIXEL), round(x1 * SUBPIXEL), round(y1 * SUBPIXEL))
        region = db.Region(outer)
        self.paint(region - region.sized(-round(width * SUBPIXEL)), color)

    def write_png(self, path):
        data = (np.clip(self.pixels, 0, 1) * 255 + 0.5).astype(np.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in data)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as output:
            output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--width", type=int, default=820, help="picture width in pixels")
    parser.add_argument("--mark", help="regular expression of instance names to draw on top, such as an ECO's cells")
    parser.add_argument("--mark-label", default="marked cells", help="legend text of the marked cells")
    parser.add_argument("--unrouted", action="store_true",
                        help="a layout before detailed routing: the trunk buffers are drawn without wires")
    parser.add_argument("def_file")
    parser.add_argument("image")
    args = parser.parse_args()

    layout, outline_name = read_layout(args)
    top = layout.top_cell()
    dbu = layout.dbu
    outline_layer = layout.find_layer(db.LayerInfo(outline_name))
    if outline_layer is None or top.shapes(outline_layer).is_empty():
        fail("no die area in the layout")
    die = top.dbbox_per_layer(outline_layer)
    core = db.Region([box.to_itype(dbu) for box in read_rows(args.def_file)]).merged()
    canvas = Canvas(die, args.width)

    # instances by kind
    outline_of = {}
    macros = []
    trunk_cells = {}
    cell_boxes = []
    marked = []
    for inst in top.each_inst():
        name = inst.property("instance")
        if name is None:
            continue
        cell = inst.cell
        if cell.cell_index() not in outline_of:
            outline_of[cell.cell_index()] = cell.dbbox_per_layer(outline_layer)
        box = outline_of[cell.cell_index()].transformed(inst.dcplx_trans)
        if box.empty():
            fail(f"cell {cell.name} has no outline")
        if cell.name.startswith("fake"):
            macros.append((name.replace("\\", ""), box))
            continue
        if name in TRUNK_CELLS:
            trunk_cells[name] = box
        if args.mark and re.fullmatch(args.mark, name.replace("\\", "")):
            marked.append(box)
        if not NO_LOGIC.match(cell.name):
            cell_boxes.append((box.left, box.bottom, box.right, box.top))
    if len(trunk_cells) != len(TRUNK_CELLS):
        fail("trunk buffers missing: " + ", ".join(sorted(set(TRUNK_CELLS) - set(trunk_cells))))
    if len(cell_boxes) < 1000:
        fail(f"only {len(cell_boxes)} standard cells placed")
    if args.mark and not marked:
        fail(f"no instance matches {args.mark}")

    # cell density
    # Cell area without fill and decaps as a share of the row area, counted
    # in bins of six pixels and averaged over three by three bins, which
    # keeps single large cells from speckling the picture.
    to_picture = db.ICplxTrans(canvas.micron_transform() * db.CplxTrans(dbu))
    core = core.transformed(to_picture)
    origin = db.Point(MARGIN * SUBPIXEL, (LEGEND_HEIGHT + MARGIN) * SUBPIXEL)
    die_columns = round(die.width() * canvas.scale)
    die_rows = round(die.height() * canvas.scale)
    columns = -(-die_columns // DENSITY_BIN)
    rows = -(-die_rows // DENSITY_BIN)
    bin_step = db.Vector(DENSITY_BIN * SUBPIXEL, DENSITY_BIN * SUBPIXEL)
    row_area = np.array(core.rasterize(origin, bin_step, columns, rows)) / SUBPIXEL ** 2
    cells = np.array(cell_boxes)
    centers_x = ((cells[:, 0] + cells[:, 2]) / 2 - die.left) * canvas.scale / DENSITY_BIN
    centers_y = ((cells[:, 1] + cells[:, 3]) / 2 - die.bottom) * canvas.scale / DENSITY_BIN
    areas = (cells[:, 2] - cells[:, 0]) * (cells[:, 3] - cells[:, 1]) * canvas.scale ** 2
    cell_area = np.zeros((rows, columns))
    np.add.at(cell_area, (centers_y.astype(int).clip(0, rows - 1), centers_x.astype(int).clip(0, columns - 1)), areas)
    share = smooth(cell_area) / np.maximum(smooth(row_area), 1e-9)
    share = np.where(row_area > 0, share, 0.0).clip(0, 1)
    in_core = np.array(core.rasterize(origin, db.Vector(SUBPIXEL, SUBPIXEL), DENSITY_BIN * columns, DENSITY_BIN * rows))
    in_core /= SUBPIXEL ** 2
    shade = np.kron(share, np.ones((DENSITY_BIN, DENSITY_BIN))) * in_core * SHADE_ALPHA
    shade = shade[:die_rows, :die_columns, None][::-1]
    window = canvas.pixels[MARGIN:MARGIN + die_rows, MARGIN:MARGIN + die_columns]
    canvas.pixels[MARGIN:MARGIN + die_rows, MARGIN:MARGIN + die_columns] = window * (1 - shade) + np.array(CELL_SHADE) * shade

    # die and core
    canvas.paint(canvas.frame([die], 1.5), INK)
    canvas.paint(core - core.sized(-SUBPIXEL), CORE_LINE)

    # macros by unit
    found = {unit: 0 for unit in UNIT_COUNTS}
    for name, box in macros:
        for unit, pattern, label, fill_color, line_color in UNITS:
            match = pattern.fullmatch(name)
            if match:
                break
        else:
            fail(f"macro {name} belongs to no unit")
        found[unit] += 1
        canvas.paint(canvas.region([box]), fill_color, 0.9)
        canvas.paint(canvas.frame([box], 1.5), line_color)
        x, y = canvas.to_pixel(box.center().x, box.center().y)
        canvas.text(label.format(*match.groups()), x, y, line_color, anchor="middle", vertical=True)
    if found != UNIT_COUNTS:
        fail(f"macros by unit {found}, expected {UNIT_COUNTS}")

    # clock trunk
    trunk = db.Region()
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.name.endswith((".PIN", ".LABEL")):
            continue
        for shape in top.shapes(layer).each():
            if shape.property("net") in TRUNK_NETS:
                trunk.insert(shape.polygon)
    if trunk.is_empty() and not args.unrouted:
        fail("no wires on the clock trunk nets")
    if not trunk.is_empty() and args.unrouted:
        fail("--unrouted given for a layout with wires on the clock trunk nets")
    trunk = trunk.transformed(to_picture)
    canvas.paint(trunk.sized(SUBPIXEL), TRUNK)
    for name, label in TRUNK_CELLS.items():
        x, y = canvas.to_pixel(trunk_cells[name].center().x, trunk_cells[name].center().y)
        canvas.box_px(x - 4, y - 4, x + 4, y + 4, INK)
        canvas.box_px(x - 3, y - 3, x + 3, y + 3, TRUNK)
        canvas.text(label, x + 6, y + 7, TRUNK)

    # marked cells, at least three pixels wide so that single cells show
    for box in marked:
        x, y = canvas.to_pixel(box.center().x, box.center().y)
        half_x = max(box.width() * canvas.scale / 2, 1.5)
        half_y = max(box.height() * canvas.scale / 2, 1.5)
        canvas.box_px(x - half_x, y - half_y, x + half_x, y + half_y, MARKED)

    # pins by edge
    spans = {}
    pin_count = 0
    for layer in layout.layer_indexes():
        if not layout.get_info(layer).name.endswith(".PIN"):
            continue
        for shape in top.shapes(layer).each():
            name = shape.property("pin")
            if name is None:
                fail(f"pin shape without a name on {layout.get_info(layer).name}")
            if name in SUPPLY_PINS:
                continue
            for group, pattern, color in PIN_GROUPS:
                if pattern.match(name):
                    break
            else:
                fail(f"pin {name} belongs to no port group")
            box = shape.dbbox()
            gaps = {"west": box.left - die.left, "east": die.right - box.right,
                    "south": box.bottom - die.bottom, "north": die.top - box.top}
            edge = min(gaps, key=gaps.get)
            if gaps[edge] > 1.0:
                fail(f"pin {name} is not on an edge")
            x, y = canvas.to_pixel(box.center().x, box.center().y)
            along = y if edge in ("west", "east") else x
            if edge == "west":
                canvas.box_px(MARGIN - TICK, y - 0.5, MARGIN, y + 0.5, color)
            elif edge == "east":
                canvas.box_px(canvas.width - MARGIN, y - 0.5, canvas.width - MARGIN + TICK, y + 0.5, color)
            elif edge == "south":
                canvas.box_px(x - 0.5, LEGEND_HEIGHT + MARGIN - TICK, x + 0.5, LEGEND_HEIGHT + MARGIN, color)
            else:
                canvas.box_px(x - 0.5, canvas.height - MARGIN, x + 0.5, canvas.height - MARGIN + TICK, color)
            spans.setdefault((edge, group), []).append(along)
            pin_count += 1
    if pin_count < 100:
        fail(f"only {pin_count} signal pins found")

    # A group's pins along one edge fall into clusters wherever they lie
    # more than 5 um apart. The largest cluster gets the group's label,
    # moved along the edge where it would run into a label already placed.
    placed = {edge: [] for edge in ("west", "east", "south", "north")}
    colors = {group: color for group, pattern, color in PIN_GROUPS}
    for (edge, group), positions in sorted(spans.items(), key=lambda item: -len(item[1])):
        positions.sort()
        clusters = [[positions[0]]]
        for position in positions[1:]:
            if position - clusters[-1][-1] > 5 * canvas.scale:
                clusters.append([])
            clusters[-1].append(position)
        cluster = max(clusters, key=len)
        length = text_width(group, TEXT_PX)
        if edge in ("west", "east"):
            low_end, high_end = LEGEND_HEIGHT + 4, canvas.height - 4
        else:
            low_end, high_end = 4, canvas.width - 4
        wanted = (cluster[0] + cluster[-1]) / 2
        half = length / 2 + 2
        candidates = [wanted] + [other[0] - half for other in placed[edge]] + [other[1] + half for other in placed[edge]]
        candidates = [min(max(value, low_end + half), high_end - half) for value in candidates]
        free = [value for value in candidates
                if not any(value - half < other[1] and other[0] < value + half for other in placed[edge])]
        if not free:
            continue
        middle = min(free, key=lambda value: abs(value - wanted))
        if abs(middle - wanted) > half + 20:
            continue
        placed[edge].append((middle - half, middle + half))
        color = colors[group]
        if edge == "west":
            canvas.text(group, MARGIN - 17, middle, color, anchor="middle", vertical=True)
        elif edge == "east":
            canvas.text(group, canvas.width - MARGIN + 17, middle, color, anchor="middle", vertical=True)
        elif edge == "south":
            canvas.text(group, middle, LEGEND_HEIGHT + MARGIN - 17, color, anchor="middle")
        else:
            canvas.text(group, middle, canvas.height - MARGIN + 17, color, anchor="middle")

    # legend
    top_line = LEGEND_HEIGHT - 16
    step = 17
    column = MARGIN
    line = top_line
    canvas.outline_px(column, line - 5, column + 18, line + 5, INK, 1.5)
    canvas.text(f"die {die.width():.1f} x {die.height():.1f} um", column + 24, line, size=LEGEND_PX)
    line -= step
    canvas.outline_px(column, line - 5, column + 18, line + 5, CORE_LINE, 1.0)
    canvas.text("core, the placement rows", column + 24, line, size=LEGEND_PX)
    line -= step
    for index in range(6):
        canvas.box_px(column + index * 3, line - 5, column + index * 3 + 3, line + 5, CELL_SHADE, SHADE_ALPHA * index / 5)
    canvas.text("cell area, 0 to 100% of rows", column + 24, line, size=LEGEND_PX)
    line -= step
    canvas.box_px(column, line - 1, column + 18, line + 1, TRUNK)
    canvas.box_px(column + 5, line - 4, column + 13, line + 4, INK)
    canvas.box_px(column + 6, line - 3, column + 12, line + 3, TRUNK)
    canvas.text("clock trunk and buffers", column + 24, line, size=LEGEND_PX)
    line -= step
    canvas.text(", ".join(TRUNK_NETS), column + 24, line, size=LEGEND_PX - 1)

    column = MARGIN + 285
    line = top_line
    for unit, pattern, label, fill_color, line_color in UNITS:
        canvas.box_px(column, line - 5, column + 18, line + 5, fill_color)
        canvas.outline_px(column, line - 5, column + 18, line + 5, line_color, 1.5)
        canvas.text(UNIT_LEGEND[unit], column + 24, line, size=LEGEND_PX)
        line -= step
    if marked:
        canvas.box_px(column + 6, line - 3, column + 12, line + 3, MARKED)
        canvas.text(f"{args.mark_label} ({len(marked)})", column + 24, line, size=LEGEND_PX)
        line -= step
    else:
        line -= step
    canvas.text(f"from {args.def_file}", column, line, CORE_LINE, size=LEGEND_PX)

    column = canvas.width - MARGIN - 225
    line = top_line
    canvas.text("pins by port group", column, line, size=LEGEND_PX)
    for index, (group, pattern, color) in enumerate(PIN_GROUPS):
        x = column + (index % 2) * 120
        y = line - step * (1 + index // 2)
        canvas.box_px(x, y - 1, x + 12, y + 1, color)
        canvas.box_px(x, y - 4, x + 2, y + 4, color)
        canvas.text(group, x + 18, y, size=LEGEND_PX)

    canvas.write_png(args.image)
    print(f"layout image: {args.image}, {canvas.width} x {canvas.height} pixels, {len(macros)} macros, "
          f"{len(cell_boxes)} cells, {pin_count} signal pins, {len(trunk_cells)} trunk buffers, {len(marked)} marked")


if __name__ == "__main__":
    main()
