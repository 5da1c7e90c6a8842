#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# routed_pictures.py : routed and supply grid pictures of a level
# -----------------------------------------------------------------------------

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay
from PIL import Image, ImageDraw, ImageFont, PngImagePlugin

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# =============================================================================
# Reading
# =============================================================================


def read_blocks(lef_files):
    """Size in um of each CLASS BLOCK macro in the LEF files."""
    sizes = {}
    for path in lef_files:
        macro, block = None, False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["MACRO"]:
                    macro, block = words[1], False
                elif words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif words[:1] == ["SIZE"] and macro and block:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def_tables(def_file):
    """Regions, pin uses and generated vias of a DEF, which the layout reader drops."""
    regions, uses, vias = [], {}, []
    region_line = re.compile(r"^\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    pin_line = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*\+\s+USE\s+(\w+)")
    section = None
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("END "):
                if section == "PINS":
                    break
                section = None
            elif line.startswith(("VIAS", "REGIONS", "PINS")):
                section = line.split()[0]
            elif section == "VIAS" and line.lstrip().startswith("- "):
                vias.append(line.split()[1])
            elif section == "REGIONS" and (match := region_line.match(line)):
                corners = [int(value) for value in match.groups()[1:]]
                regions.append((match.group(1), db.Box(*corners)))
            elif section == "PINS" and (match := pin_line.match(line)):
                uses[match.group(1)] = match.group(2)
    return regions, uses, vias


def read_layout(def_file, lef_files, supply, grid_vias=()):
    """The level with its signal wires, or with its supply wires alone."""
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.abspath(path) for path in lef_files]
    config.read_lef_with_def = False
    config.produce_routing = not supply
    config.produce_special_routing = supply
    config.produce_obstructions = False
    config.produce_fills = False
    config.produce_blockages = False
    config.produce_placement_blockages = False
    config.produce_regions = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = "instance"
    config.pin_property_name = "pin"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)

    # The reader places the vias of the supply wires even when it leaves out
    # the wires. The grid uses only the vias that its DEF defines, and the
    # signal wires none of them, so those are deleted.
    if not supply:
        for name in grid_vias:
            cell = layout.cell(config.via_cellname_prefix + name)
            if cell is not None:
                layout.delete_cell(cell.cell_index())
    return layout


def placed_blocks(layout, sizes):
    """Instance name, master and box of every block in the top cell."""
    blocks = []
    for instance in layout.top_cell().each_inst():
        master = instance.cell.name
        if master in sizes:
            width, height = sizes[master]
            outline = db.DBox(0, 0, width, height).to_itype(layout.dbu)
            blocks.append((instance.property("instance"), master, outline.transformed(instance.trans)))
    return blocks


def top_pins(layout):
    """Name and box of each pin shape of the top cell."""
    pins = []
    top = layout.top_cell()
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in top.shapes(index).each():
                pins.append((shape.property("pin"), shape.bbox()))
    return pins


# =============================================================================
# Drawing
# =============================================================================

SOLID, HOLLOW = 0, 1

# Layer styles, bottom layer first: name, fill, frame, pattern
ROUTED_LAYERS = [
    ("picture.block",        0xe2e2e2, 0x6e6e6e, SOLID),
    ("picture.block_macro",  0xcfdae6, 0x9aaec2, SOLID),
    ("picture.block_region", 0xffffff, 0x9aaec2, HOLLOW),
    ("picture.macro",        0xbcd0e6, 0x35608c, SOLID),
    ("Metal1",               0xb8b8b8, 0xb8b8b8, SOLID),
    ("Metal2",               0xe9a3a3, 0xe9a3a3, SOLID),
    ("Metal3",               0xa3d3a3, 0xa3d3a3, SOLID),
    ("Metal4",               0xe8c98a, 0xe8c98a, SOLID),
    ("Metal5",               0xc0a8dc, 0xc0a8dc, SOLID),
    ("TopMetal1",            0xc2e4e4, 0xc2e4e4, SOLID),
    ("picture.region",       0xffffff, 0x35608c, HOLLOW),
    ("picture.die",          0xffffff, 0x000000, HOLLOW),
    ("picture.pin",          0x303030, 0x303030, SOLID),
    ("picture.tap.POWER",    0xd02020, 0xd02020, SOLID),
    ("picture.tap.GROUND",   0x2040d0, 0x2040d0, SOLID),
]

GRID_LAYERS = [
    ("picture.block",        0xf2f2f2, 0x8c8c8c, SOLID),
    ("picture.block_macro",  0xffffff, 0xb0bfcf, HOLLOW),
    ("picture.macro",        0xffffff, 0x6f8fb0, HOLLOW),
    ("Metal1",               0xdadada, 0xdadada, SOLID),
    ("Metal4",               0xe8c98a, 0xe8c98a, SOLID),
    ("Metal5",               0x9a78c8, 0x9a78c8, SOLID),
    ("TopMetal1.PIN",        0x3fa0a0, 0x3fa0a0, SOLID),
    ("TopMetal1",            0x3fa0a0, 0x3fa0a0, SOLID),
    ("TopMetal2",            0xe07b2a, 0xe07b2a, SOLID),
    ("picture.die",          0xffffff, 0x000000, HOLLOW),
    ("picture.tap.POWER",    0xd02020, 0xd02020, SOLID),
    ("picture.tap.GROUND",   0x2040d0, 0x2040d0, SOLID),
]

LEGEND_NAMES = {"picture.tap.POWER": "VDD tap", "picture.tap.GROUND": "VSS tap"}

# Sizes in pixels
MARGIN  = 34
LEGEND  = 22
MARKER  = 7
SWATCH  = 9
LABEL   = 14
CAPTION = 12


class Canvas:
    """Shapes and labels that a picture adds to a level's layout."""

    def __init__(self, layout, width):
        self.layout = layout
        self.top = layout.top_cell()
        self.die = db.Region(self.top.shapes(self.layer("OUTLINE"))).bbox()
        if self.die.empty():
            raise SystemExit(f"routed_pictures: {self.top.name} has no die area")
        self.pixel = self.die.width() / (width - 2 * MARGIN)
        self.width = width
        self.target = db.Box(round(self.die.left - MARGIN * self.pixel),
                             round(self.die.bottom - (MARGIN + LEGEND) * self.pixel),
                             round(self.die.right + MARGIN * self.pixel),
                             round(self.die.top + MARGIN * self.pixel))
        self.labels = []

    def layer(self, name):
        for index in self.layout.layer_indexes():
            if self.layout.get_info(index).name == name:
                return index
        return self.layout.layer(db.LayerInfo(name))

    def shapes(self, name, cell=None):
        return (cell or self.top).shapes(self.layer("picture." + name))

    def pixels(self, point):
        return ((point.x - self.target.left) / self.pixel, (self.target.top - point.y) / self.pixel)

    def label(self, text, point, size, anchor="mm", vertical=False, fit=None):
        """Text of a size in pixels at a point of the layout, fitted to a width in DEF units."""
        font = ImageFont.load_default(size=size)
        if fit and font.getlength(text) > fit / self.pixel:
            font = ImageFont.load_default(size=max(8, int(size * fit / self.pixel / font.getlength(text))))
        self.labels.append((text, self.pixels(point), font, anchor, vertical))
        return font.getlength(text) * self.pixel

    def render(self, layers, path, source):
        view = lay.LayoutView()
        view.show_layout(self.layout, False)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("ghost-cells-visible", "false")
        view.clear_layers()
        present = {self.layout.get_info(index).name: index for index in self.layout.layer_indexes()}
        for name, fill, frame, pattern in layers:
            if name not in present:
                continue
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = present[name]
            properties.source_cellview = 0
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = pattern
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(self.width * self.target.height() / self.target.width())
        view.save_image_with_options(path, self.width, height, 0, 3, 0, self.target.to_dtype(self.layout.dbu), False)

        picture = Image.open(path).convert("RGB")
        draw = ImageDraw.Draw(picture)
        for text, (x, y), font, anchor, vertical in self.labels:
            half = font.getlength(text) / 2 + 3
            if vertical:
                y = min(max(y, half), picture.height - half)
            elif anchor == "mm":
                x = min(max(x, half), picture.width - half)
            if not vertical:
                draw.text((x, y), text, font=font, fill=(32, 32, 32), anchor=anchor,
                          stroke_width=2, stroke_fill=(255, 255, 255))
                continue
            length = int(font.getlength(text)) + 4
            strip = Image.new("L", (length, font.size + 6), 0)
            ImageDraw.Draw(strip).text((length / 2, (font.size + 6) / 2), text, font=font, fill=255, anchor="mm")
            strip = strip.rotate(90, expand=True)
            picture.paste((32, 32, 32), (round(x - strip.width / 2), round(y - strip.height / 2)), strip)
        note = PngImagePlugin.PngInfo()
        note.add_text("Software", "scripts/routed_pictures.py")
        note.add_text("Source", source)
        picture.save(path, pnginfo=note)


def edge_side(box, die, reach):
    """Die edge that a pin shape lies on, or None for a shape inside the die."""
    gaps = {"west": box.left - die.left, "east": die.right - box.right,
            "south": box.bottom - die.bottom, "north": die.top - box.top}
    side = min(gaps, key=gaps.get)
    depth = box.width() if side in ("west", "east") else box.height()
    return side if gaps[side] <= reach and depth <= reach else None


def pin_marker(box, die, side, length, thickness):
    """Box standing out from the die edge at a pin."""
    centre = box.center()
    along = max(box.height() if side in ("west", "east") else box.width(), thickness) / 2
    if side == "west":
        return db.Box(die.left - length, centre.y - along, die.left, centre.y + along)
    if side == "east":
        return db.Box(die.right, centre.y - along, die.right + length, centre.y + along)
    if side == "south":
        return db.Box(centre.x - along, die.bottom - length, centre.x + along, die.bottom)
    return db.Box(centre.x - along, die.top, centre.x + along, die.top + length)


def group_name(instance):
    """First level of an instance path, which names the macro's owner."""
    return instance.split(".")[0].replace("\\", "")


def draw(layout, sizes, tables, partition, options, supply, path):
    canvas = Canvas(layout, options.width)
    die, pixel = canvas.die, canvas.pixel
    canvas.shapes("die").insert(die)
    regions, uses, _vias = tables

    # Blocks stand as boxes, and a placed partition shows the macros and
    # regions of its own DEF.
    for name in sizes:
        cell = layout.cell(name)
        if cell is None:
            continue
        cell.clear_shapes()
        if not (partition and name == partition[0]):
            continue
        block_width, block_height = sizes[name]
        canvas.shapes("block", cell).insert(db.DBox(0, 0, block_width, block_height).to_itype(layout.dbu))
        for _instance, _master, box in partition[1]:
            canvas.shapes("block_macro", cell).insert(box)
        if not supply:
            for _region, box in partition[2]:
                canvas.shapes("block_region", cell).insert(box)

    groups = {}
    for instance, master, box in placed_blocks(layout, sizes):
        if partition and master == partition[0]:
            canvas.label(instance, box.center(), LABEL + 2)
        else:
            canvas.shapes("macro").insert(box)
            group = group_name(instance)
            groups[group] = groups.get(group, db.Box()) + box
    for group, box in groups.items():
        canvas.label(group, box.center(), LABEL, fit=box.width() * 0.9)

    if not supply:
        for region, box in regions:
            canvas.shapes("region").insert(box)
            canvas.label(region, box.center(), LABEL, fit=box.width() * 0.9)

    # Pins as markers outside the die edge, supply taps as squares
    spans = {}
    for pin, box in top_pins(layout):
        side = edge_side(box, die, 25.0 / layout.dbu)
        use = uses.get(pin, "SIGNAL")
        tap = use in ("POWER", "GROUND")
        if side is None or (tap and not options.taps) or (supply and not tap):
            continue
        if tap:
            size = max(box.width(), box.height(), 5 * pixel)
            canvas.shapes("tap." + use).insert(pin_marker(box, die, side, size, size))
        else:
            canvas.shapes("pin").insert(pin_marker(box, die, side, MARKER * pixel, 1.2 * pixel))
        along = box.center().y if side in ("west", "east") else box.center().x
        low, high = spans.get(side, (along, along))
        spans[side] = (min(low, along), max(high, along))

    captions = {} if supply else dict(item.split("=", 1) for item in options.side)
    offset = (MARKER + 4 + CAPTION / 2 + 2) * pixel
    for side, (low, high) in spans.items():
        if side in captions:
            middle = (low + high) / 2
            point = {"west": db.Point(die.left - offset, middle), "east": db.Point(die.right + offset, middle),
                     "south": db.Point(middle, die.bottom - offset), "north": db.Point(middle, die.top + offset)}
            canvas.label(captions[side], point[side], CAPTION, vertical=side in ("west", "east"))

    # Legend of the layers drawn, under the die
    layers = GRID_LAYERS if supply else ROUTED_LAYERS
    drawn = {layout.get_info(index).name for index in layout.layer_indexes()
             if not layout.top_cell().bbox_per_layer(index).empty()}
    entries = [name for name, *_ in layers if (name in METALS or name in LEGEND_NAMES) and name in drawn]
    x = die.left
    y = die.bottom - (MARGIN + LEGEND / 2) * pixel
    for name in entries:
        half = SWATCH / 2 * pixel
        layout.top_cell().shapes(canvas.layer(name)).insert(db.Box(x, y - half, x + 2 * half, y + half))
        x += 2 * half + 4 * pixel
        x += canvas.label(LEGEND_NAMES.get(name, name), db.Point(x, y), CAPTION, anchor="lm") + 14 * pixel

    canvas.render(layers, path, options.def_file)


# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="routed and supply grid pictures of a level")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and block LEF")
    parser.add_argument("--block-def", help="routed DEF of the partition placed in this level")
    parser.add_argument("--side", action="append", default=[], help="caption of a pin side, SIDE=TEXT")
    parser.add_argument("--taps", action="store_true", help="mark the supply pins on the die edge")
    parser.add_argument("--width", type=int, default=700, help="picture width, pixels")
    parser.add_argument("--routed", required=True, help="picture of the signal routing")
    parser.add_argument("--grid", required=True, help="picture of the supply grid")
    options = parser.parse_args()

    sizes = read_blocks(options.lef)
    tables = read_def_tables(options.def_file)

    # The partition's macros and regions, drawn into each placed partition
    partition = None
    if options.block_def:
        block = read_layout(options.block_def, options.lef, supply=True)
        if block.top_cell().name not in sizes:
            raise SystemExit(f"routed_pictures: no LEF gives the block {block.top_cell().name}")
        partition = (block.top_cell().name, placed_blocks(block, sizes), read_def_tables(options.block_def)[0])

    for path, supply in ((options.routed, False), (options.grid, True)):
        layout = read_layout(options.def_file, options.lef, supply, tables[2])
        draw(layout, sizes, tables, partition, options, supply, path)
        print(f"routed_pictures: {path}")


if __name__ == "__main__":
    main()
