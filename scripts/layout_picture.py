#!/usr/bin/env python3
# ==============================================================================
# layout_picture.py: PNG picture of a placed or routed database
# ==============================================================================

# Usage: $PYTHON_EXE scripts/layout_picture.py DATABASE PNG [SIZE]
# Reads the .odb through openroad -python and draws the die, the macros, the
# standard cells coloured by unit and the pins, with a legend. SIZE is the
# longer side of the picture in pixels (default 800). Wiring is not drawn.

import json
import os
import subprocess
import sys
import tempfile

UNITS = ["fit", "hit_search", "extrapolator", "duplicate_filter", "chi_square"]
OTHER = "other"

# Fillers, decaps, taps, end caps and antenna diodes carry no logic, and
# fillers would cover a routed core, so they are left out.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP")


# ==============================================================================
# Database reading, run inside openroad -python
# ==============================================================================

def read_database(database, output):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"layout_picture: {database} holds no block")
    block = chip.getBlock()
    micron = float(block.getDbUnitsPerMicron())

    def box(rect):
        return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]

    cells = {unit: [] for unit in UNITS + [OTHER]}
    macros = []
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith(PHYSICAL_ONLY):
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        name = inst.getName()
        prefix = name.split("/")[0] if "/" in name else ""
        unit = prefix[2:] if prefix.startswith("u_") and prefix[2:] in UNITS else OTHER
        if master.isBlock():
            macros.append({"name": name, "master": master.getName(), "unit": unit, "box": box(inst.getBBox())})
        else:
            cells[unit].append(box(inst.getBBox()))

    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            for rect in bpin.getBoxes():
                pins.append(box(rect))

    with open(output, "w") as stream:
        json.dump({"design": block.getName(), "die": box(block.getDieArea()), "cells": cells,
                   "macros": macros, "pins": pins, "unplaced": unplaced}, stream)


# ==============================================================================
# Picture
# ==============================================================================

COLOURS = {
    "fit":              0x1f77b4,
    "hit_search":       0xff7f0e,
    "extrapolator":     0x2ca02c,
    "duplicate_filter": 0x9467bd,
    "chi_square":       0xd62728,
    OTHER:              0xb4b4b4,
}
INK        = 0x202020
MARGIN_PX  = 12
LEGEND_PX  = 64
PIN_PX     = 5
# Width of a character in the viewer's default font
CHARACTER_PX = 7


# The wrapper's instance name, one word a line to fit a narrow macro
def short_label(name):
    parts = name.split("/")
    label = parts[-2] if len(parts) > 1 and parts[-1] == "u_macro" else parts[-1]
    label = label[2:] if label.startswith("u_") else label
    return label.replace("_", "\n")


def draw(shapes, picture, size):
    import klayout.db as db
    import klayout.lay as lay

    die = db.DBox(*shapes["die"])
    if die.width() <= 0 or die.height() <= 0:
        sys.exit("layout_picture: the database has no die area")

    # Scale in micrometres per pixel, so that the die and the legend below it fit
    scale = max(die.width() / (size - 2 * MARGIN_PX), die.height() / (size - LEGEND_PX - 2 * MARGIN_PX))
    width = int(round(die.width() / scale)) + 2 * MARGIN_PX
    height = int(round(die.height() / scale)) + LEGEND_PX + 2 * MARGIN_PX
    frame = db.DBox(die.left - MARGIN_PX * scale, die.top - (height - MARGIN_PX) * scale,
                    die.left + (width - MARGIN_PX) * scale, die.top + MARGIN_PX * scale)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(shapes["design"])
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0, key)
        return top.shapes(layers[key])

    def to_box(values):
        return db.DBox(*values).to_itype(layout.dbu)

    # Cells by unit
    for unit in UNITS + [OTHER]:
        region = db.Region()
        for values in shapes["cells"][unit]:
            region.insert(to_box(values))
        region.merge()
        layer(unit).insert(region)

    # Die, macros and their labels
    layer("die").insert(db.DBox(die))
    for macro in shapes["macros"]:
        outline = db.DBox(*macro["box"])
        layer("macro").insert(outline)
        text = db.DText(short_label(macro["name"]), outline.center().x, outline.center().y)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        layer("label").insert(text)

    # Pins as ticks across the die edge, pointing to the nearest side
    reach = PIN_PX * scale
    for values in shapes["pins"]:
        pin = db.DBox(*values)
        centre = pin.center()
        sides = {"left": centre.x - die.left, "right": die.right - centre.x,
                 "bottom": centre.y - die.bottom, "top": die.top - centre.y}
        side = min(sides, key=sides.get)
        half = max(pin.width(), pin.height(), scale) / 2
        if side == "left":
            tick = db.DBox(die.left - reach, centre.y - half, die.left + reach / 2, centre.y + half)
        elif side == "right":
            tick = db.DBox(die.right - reach / 2, centre.y - half, die.right + reach, centre.y + half)
        elif side == "bottom":
            tick = db.DBox(centre.x - half, die.bottom - reach, centre.x + half, die.bottom + reach / 2)
        else:
            tick = db.DBox(centre.x - half, die.top - reach / 2, centre.x + half, die.top + reach)
        layer("pin").insert(tick)

    # Legend, two entries a column, then the die size
    entries = [(unit, unit) for unit in UNITS] + [(OTHER, "other cells"), ("macro", "macro"), ("pin", "pin")]
    left = die.left
    top_row = die.bottom - (PIN_PX + 16) * scale
    for first in range(0, len(entries), 2):
        pair = entries[first:first + 2]
        for number, (key, title) in enumerate(pair):
            row = top_row - number * 18 * scale
            layer(key).insert(db.DBox(left, row - 5 * scale, left + 10 * scale, row + 5 * scale))
            text = db.DText(title, left + 16 * scale, row)
            text.valign = db.VAlign.VAlignCenter
            layer("label").insert(text)
        left += (16 + CHARACTER_PX * max(len(title) for _, title in pair) + 24) * scale
    caption = db.DText(f"{shapes['design']}\n{die.width():.1f} x {die.height():.1f} um", left, top_row + 6 * scale)
    caption.valign = db.VAlign.VAlignTop
    layer("label").insert(caption)

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = shapes["design"]
    view.add_missing_layers()
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#202020")
    view.set_config("default-text-size", "0")

    styles = {unit: (COLOURS[unit], 0, 1) for unit in UNITS + [OTHER]}
    # Labels take the text colour. Their frame colour marks each text origin
    # with a dot, which is drawn in the background colour.
    styles.update({"die": (INK, 1, 1), "macro": (INK, 1, 2), "pin": (INK, 0, 1), "label": (0xffffff, 1, 1)})
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        colour, pattern, line = styles[properties.source_name]
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = line
        view.set_layer_properties(iterator, properties)
        iterator.next()

    view.save_image_with_options(picture, width, height, 0, 1, 0, frame, False)
    del index


# ==============================================================================
# Main
# ==============================================================================

def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--read":
        read_database(sys.argv[2], sys.argv[3])
        return

    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_picture.py DATABASE PNG [SIZE]")
    database, picture = sys.argv[1], sys.argv[2]
    size = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    if size < 300:
        sys.exit("layout_picture: SIZE must be at least 300 pixels")
    if not os.path.isfile(database):
        sys.exit(f"layout_picture: {database} not found")
    if not database.endswith(".odb"):
        sys.exit(f"layout_picture: {database} is not an .odb database")

    with tempfile.TemporaryDirectory() as scratch:
        dump = os.path.join(scratch, "shapes.json")
        command = ["openroad", "-python", "-exit", "-no_splash", "-threads", "1",
                   os.path.abspath(__file__), "--read", os.path.abspath(database), dump]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"layout_picture: openroad did not run: {error}")
        if result.returncode != 0 or not os.path.isfile(dump):
            sys.stderr.write(result.stdout[-1500:] + result.stderr[:1500])
            sys.exit(f"layout_picture: openroad exited with {result.returncode} reading {database}")
        with open(dump) as stream:
            shapes = json.load(stream)

    placed = sum(len(boxes) for boxes in shapes["cells"].values())
    if placed == 0:
        sys.exit(f"layout_picture: {database} has no placed standard cells "
                 f"({shapes['unplaced']} unplaced)")
    if shapes["unplaced"]:
        print(f"layout_picture: {shapes['unplaced']} unplaced cells left out")

    draw(shapes, picture, size)
    counts = ", ".join(f"{unit} {len(shapes['cells'][unit])}" for unit in UNITS + [OTHER])
    print(f"layout_picture: {len(shapes['macros'])} macros, {len(shapes['pins'])} pins, cells: {counts}")
    print(f"layout_picture: wrote {picture}")


if __name__ == "__main__":
    main()
