#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

REGISTER_CELLS = re.compile(r"SDF|DFF|DHL|DLL|ICG")
STRAP_LAYERS = {"M5", "M6", "M7", "M8", "M9"}
MARGIN = 18  # pixels around the die, for the pin bands
LABEL_FONT = 2  # the view's sans stroke font
CHARACTER_WIDTH = 0.9  # of the text size, in that font
LINE_PITCH = 1.5
TEXT_SIZE = 13  # key text, in pixels
SWATCH = 12
ROW_HEIGHT = 22

# picture layers, drawn in this order (fill, frame, dither pattern, frame width)
STYLES = {
    "captions": (0x000000, 0x000000, 0, 1),
    "taps": (0xdadada, 0xc4c4c4, 0, 1),
    "logic": (0x9ecae1, 0x6a9ec4, 0, 1),
    "registers": (0xf4a261, 0xd0783a, 0, 1),
    "spares": (0xd62ad6, 0x7a0f7a, 0, 2),
    "used": (0x1a9e3a, 0x0b5c1f, 0, 2),
    "straps": (0xb4b4b4, 0xb4b4b4, 1, 1),
    "macros": (0xeeeeee, 0x000000, 0, 2),
    "labels": (0x000000, 0x000000, 0, 1),
    "die": (0xffffff, 0x000000, 1, 1),
    "pins": (0xc0162b, 0xc0162b, 0, 1),
}


def read_inputs(build):
    inputs = {"def": [], "lef": [], "gds": []}
    with open(os.path.join(build, "gds_inputs.txt")) as listing:
        for line in listing:
            if line.strip():
                kind, path = line.split(None, 1)
                inputs[kind].append(os.path.normpath(path.strip()))

    # The listing names the files under the build root it was made in. A copy of the
    # build tree elsewhere is read by moving those paths to the root given here.
    listed_root = os.path.dirname(os.path.dirname(inputs["def"][0]))
    build_root = os.path.dirname(os.path.normpath(build))

    def moved(path):
        if listed_root and path.startswith(listed_root + os.sep):
            path = os.path.join(build_root, os.path.relpath(path, listed_root))
        if not os.path.isfile(path):
            sys.exit(f"picture: no file {path}")
        return os.path.abspath(path)

    return moved(inputs["def"][0]), [moved(path) for path in inputs["lef"]]


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(word for word in words[1:] if word != ";")
                    macro = None
    return classes


def read_layout(def_path, lef_paths):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_routing = False
    config.produce_via_geometry = False
    config.produce_lef_pins = False
    config.produce_obstructions = False
    config.produce_blockages = False
    config.produce_labels = False
    config.produce_lef_labels = False
    config.instance_property_name = "instance"
    config.net_property_name = "net"
    config.pin_property_name = "pin"
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    options.warn_level = 0
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def label(text, box, max_height):
    upright = box.height() > box.width()
    along, across = (box.height(), box.width()) if upright else (box.width(), box.height())
    parts = re.findall(r"[^.]+\.?", text)
    best = None
    for count in range(1, min(3, len(parts)) + 1):
        lines = split_lines(parts, count)
        size = min(0.9 * along / (CHARACTER_WIDTH * max(map(len, lines))), 0.7 * across / (LINE_PITCH * count), max_height)
        if best is None or size > 1.2 * best[0]:
            best = (size, lines)

    size, lines = best
    rotation = db.DTrans(1 if upright else 0, False, 0, 0)
    texts = []
    for number, line in enumerate(lines):
        offset = ((len(lines) - 1) / 2 - number) * LINE_PITCH * size
        centre = box.center() + rotation * db.DVector(0, offset)
        placed = db.DText(line, db.DTrans(centre - db.DPoint()) * rotation)
        placed.size = size
        placed.font = LABEL_FONT
        placed.halign = db.HAlign.HAlignCenter
        placed.valign = db.VAlign.VAlignCenter
        texts.append(placed)
    return texts


def split_lines(parts, count):
    target = sum(map(len, parts)) / count
    lines = [""]
    for part in parts:
        if lines[-1] and len(lines[-1]) + len(part) / 2 > target and len(lines) < count:
            lines.append("")
        lines[-1] += part
    return lines


def pin_bands(layout, top, die, gap, depth, least):
    positions = {"N": [], "S": [], "E": [], "W": []}
    for index in layout.layer_indexes():
        if not layout.get_info(index).name.endswith(".PIN"):
            continue
        for shape in top.shapes(index).each():
            if shape.property("net") in ("VDD", "VSS"):
                continue
            box = shape.dbbox()
            centre = box.center()
            if box.left <= die.left + gap:
                positions["W"].append(centre.y)
            elif box.right >= die.right - gap:
                positions["E"].append(centre.y)
            elif box.bottom <= die.bottom + gap:
                positions["S"].append(centre.x)
            elif box.top >= die.top - gap:
                positions["N"].append(centre.x)

    bands = []
    for edge, values in positions.items():
        values.sort()
        segments = []
        for value in values:
            if segments and value - segments[-1][1] <= gap:
                segments[-1][1] = value
            else:
                segments.append([value, value])
        for low, high in segments:
            middle = (low + high) / 2
            half = max(high - low, least) / 2
            low, high = middle - half, middle + half
            if edge == "N":
                bands.append(db.DBox(low, die.top, high, die.top + depth))
            elif edge == "S":
                bands.append(db.DBox(low, die.bottom - depth, high, die.bottom))
            elif edge == "E":
                bands.append(db.DBox(die.right, low, die.right + depth, high))
            else:
                bands.append(db.DBox(die.left - depth, low, die.left, high))
    return bands


def legend(items, left, top, width, micron):
    shapes = []
    x, y = left, top - ROW_HEIGHT / 2 * micron
    for name, text in items:
        span = (SWATCH + 6 + CHARACTER_WIDTH * TEXT_SIZE * len(text) + 30) * micron
        if x > left and x + span > left + width:
            x, y = left, y - ROW_HEIGHT * micron
        swatch = db.DBox(x, y - SWATCH / 2 * micron, x + SWATCH * micron, y + SWATCH / 2 * micron)
        if name == "scale":
            length = float(text.split()[0])
            swatch = db.DBox(x, y - 2 * micron, x + length, y + 2 * micron)
            span += length - SWATCH * micron
            name = "labels"
        shapes.append((name, db.DEdge(swatch.left, y, swatch.right, y) if name == "straps" else swatch))
        # The view marks a text's origin with a dot, so the caption starts inside the
        # swatch, which hides it, and is pushed clear by two spaces.
        origin = db.DPoint(swatch.right - SWATCH / 2 * micron, y)
        caption = db.DText("  " + text, db.DTrans(origin - db.DPoint()))
        caption.size = TEXT_SIZE * micron
        caption.font = LABEL_FONT
        caption.valign = db.VAlign.VAlignCenter
        shapes.append(("captions", caption))
        x += span
    return shapes, top - y + ROW_HEIGHT * micron


def scale_length(micron):
    for length in (1, 2, 5, 10, 20, 50, 100, 200, 500):
        if length / micron >= 60:
            return length
    return 1000


def main():
    parser = argparse.ArgumentParser(description="Draw a level's placement, macros, straps and pins as a small PNG.")
    parser.add_argument("--build", required=True, help="the level's build folder, with final.def and gds_inputs.txt")
    parser.add_argument("--size", type=int, default=1200, help="long side of the picture in pixels")
    parser.add_argument("--used", help="a metal-only change list, whose spares are drawn as used")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    def_path, lef_paths = read_inputs(args.build)
    classes = lef_classes(lef_paths)
    layout = read_layout(def_path, lef_paths)
    top = layout.top_cell()
    die = top.dbbox()
    outline = layout.find_layer("OUTLINE")

    picture = db.Layout()
    picture.dbu = layout.dbu
    canvas = picture.create_cell(top.name)
    layers = {name: picture.layer(number, 0, name) for number, name in enumerate(STYLES, 1)}

    # POWER STRAPS
    # Only the two highest strap layers are drawn, each strap as its centre line, so the
    # grid stays one pixel wide and the lower straps do not hide the placement.
    straps = sorted(
        (layout.get_info(index).name, index) for index in layout.layer_indexes()
        if layout.get_info(index).name in STRAP_LAYERS and not top.shapes(index).is_empty()
    )[-2:]
    for _, index in straps:
        for shape in top.shapes(index).each():
            box = shape.dbbox()
            if box.width() > box.height():
                line = db.DEdge(box.left, box.center().y, box.right, box.center().y)
            else:
                line = db.DEdge(box.center().x, box.bottom, box.center().x, box.top)
            canvas.shapes(layers["straps"]).insert(line)

    # SCALE AND KEY
    # The key's height depends on the scale, and the scale on the key's height, so the
    # picture is sized twice.
    key_height = 0
    has_spares = any(str(i.property("instance")).startswith("spare_") for i in top.each_inst())
    used_names = set()
    if args.used:
        with open(args.used) as change_list:
            used_names = set(re.findall(r"^\s*metal_connect\s+(spare_c\d+_\w+)", change_list.read(), re.M))
    for _ in range(2):
        micron = max(die.width(), die.height() + key_height) / (args.size - 2 * MARGIN)
        key = [
            ("logic", "logic"),
            ("registers", "registers"),
            *([("spares", "spare cells")] if has_spares else []),
            *([("used", "spare cells in use")] if used_names else []),
            ("taps", "well taps"),
            ("macros", "macros"),
            ("straps", "straps " + ", ".join(name for name, _ in straps)),
            ("pins", "signal pins"),
            ("scale", f"{scale_length(micron)} um"),
        ]
        key_shapes, key_height = legend(key, die.left, die.bottom - MARGIN * micron, die.width(), micron)
    for name, shape in key_shapes:
        canvas.shapes(layers[name]).insert(shape)
    view_box = die.enlarged(MARGIN * micron, MARGIN * micron)
    view_box.bottom -= key_height
    width = round(view_box.width() / micron)
    height = round(view_box.height() / micron)

    # CELLS AND MACROS
    macros = []
    spares = []
    used = []
    for instance in top.each_inst():
        if instance.property("instance") is None:
            continue
        master = instance.cell.name
        kind = classes.get(master, "")
        box = instance.cell.bbox_per_layer(outline).transformed(instance.cplx_trans)
        if not kind or box.empty():
            sys.exit(f"picture: no LEF outline for {master}")
        if kind.startswith("CORE SPACER"):
            continue
        if kind.startswith("BLOCK"):
            macros.append((str(instance.property("instance")).replace("\\", ""), box.to_dtype(layout.dbu)))
            name = "macros"
        elif kind.startswith("CORE WELLTAP"):
            name = "taps"
        elif str(instance.property("instance")) in used_names:
            used.append(box)
            continue
        elif str(instance.property("instance")).startswith("spare_"):
            spares.append(box)
            continue
        elif REGISTER_CELLS.search(master):
            name = "registers"
        else:
            name = "logic"
        canvas.shapes(layers[name]).insert(box)

    # Spare cells stand over the rest, each drawn a little larger so that a cluster shows.
    for box in spares:
        pad = round(2 * micron / layout.dbu)
        canvas.shapes(layers["spares"]).insert(box.enlarged(pad, pad))
    for box in used:
        pad = round(3 * micron / layout.dbu)
        canvas.shapes(layers["used"]).insert(box.enlarged(pad, pad))

    for text, box in macros:
        for line in label(text, box, 24 * micron):
            canvas.shapes(layers["labels"]).insert(line)

    # PINS AND DIE
    for band in pin_bands(layout, top, die, 1.5 * micron, (MARGIN - 4) * micron, 2 * micron):
        canvas.shapes(layers["pins"]).insert(band)
    canvas.shapes(layers["die"]).insert(die)

    # DRAWING
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("cell-box-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for name, (fill, frame, dither, line_width) in STYLES.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{picture.get_info(layers[name]).layer}/0@1"
        node.name = name
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line_width
        view.insert_layer(view.end_layers(), node)

    view.save_image_with_options(args.output, width, height, 0, 1, 0, view_box, False)
    print(f"picture: {args.output}, {width} x {height}, {len(macros)} macros")


if __name__ == "__main__":
    main()
