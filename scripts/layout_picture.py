#!/usr/bin/env python3
"""Layout picture"""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile

DBU = 0.001

# GDS numbers of the ASAP7 routing layers
ROUTING_GDS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}

# Colours as RGB in 0 to 1
WHITE = (1.0, 1.0, 1.0)
INK = (0.13, 0.13, 0.15)
DIE = (0.965, 0.965, 0.965)
ROWS = (0.99, 0.94, 0.80)
BLOCKAGE = (0.40, 0.40, 0.44)
KEEPOUT = (0.80, 0.10, 0.10)
PIN = (0.30, 0.30, 0.34)
MACRO_STYLES = [
    ((0.55, 0.70, 0.90), (0.08, 0.25, 0.60)),
    ((0.98, 0.62, 0.25), (0.60, 0.28, 0.02)),
    ((0.70, 0.85, 0.60), (0.20, 0.45, 0.10)),
]
MODULE_COLOURS = [
    (0.17, 0.63, 0.17), (0.84, 0.15, 0.16), (0.58, 0.40, 0.74), (0.12, 0.47, 0.71),
    (0.55, 0.34, 0.29), (0.89, 0.47, 0.76), (0.09, 0.75, 0.81), (0.74, 0.74, 0.13),
    (1.00, 0.50, 0.05),
]
OTHER_COLOUR = (0.45, 0.45, 0.45)

# KLayout bitmap font sizes, and spacings in pixels
SMALL_TEXT = 0
PIN_TEXT = 1
NAME_TEXT = 2
TITLE_TEXT = 3
LEGEND_TEXT = 1
LABEL_GAP = 2
TICK = 4
LEADER = 26


# Database side, run inside OpenROAD

def dump_database(odb_path, json_path):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(odb_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    data = {"name": block.getName(), "die": box(block.getDieArea()), "rows": [], "blockages": [],
            "obstructions": [], "macros": [], "modules": [], "cells": [], "pins": []}
    for row in block.getRows():
        data["rows"].append(box(row.getBBox()))
    for blockage in block.getBlockages():
        data["blockages"].append({"box": box(blockage.getBBox()), "soft": bool(blockage.isSoft()),
                                  "density": blockage.getMaxDensity()})
    for obstruction in block.getObstructions():
        rect = obstruction.getBBox()
        data["obstructions"].append({"box": box(rect), "layer": rect.getTechLayer().getName()})

    # Group the standard cells by their first level of hierarchy
    modules = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        if master.isBlock():
            data["macros"].append({"name": inst.getName(), "master": master.getName(),
                                   "orient": inst.getOrient(), "box": box(inst.getBBox())})
            continue
        if kind in ("CORE_SPACER", "CORE_WELLTAP"):
            continue
        head, separator, _ = inst.getName().partition("/")
        module = head if separator and not head.endswith("\\") else ""
        index = modules.setdefault(module, len(modules))
        data["cells"].append(box(inst.getBBox()) + [index])
    data["modules"] = sorted(modules, key=modules.get)

    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for rect in bpin.getBoxes():
                data["pins"].append({"name": bterm.getName(), "signal": bterm.getSigType(),
                                     "layer": rect.getTechLayer().getName(), "box": box(rect)})

    with open(json_path, "w") as handle:
        json.dump(data, handle)


def read_database(odb_path):
    handle, json_path = tempfile.mkstemp(suffix=".json")
    os.close(handle)
    try:
        command = [os.environ.get("OPENROAD_EXE", "openroad"), "-no_init", "-exit", "-python",
                   os.path.abspath(__file__), "--dump", odb_path, json_path]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or os.path.getsize(json_path) == 0:
            sys.stderr.write(result.stdout + result.stderr)
            raise SystemExit(f"layout_picture: OpenROAD could not read {odb_path}")
        with open(json_path) as handle:
            return json.load(handle)
    finally:
        os.remove(json_path)


# Drawing side, in KLayout's Python module

def klayout_modules():
    global db, lay, np
    import klayout.db as db
    import klayout.lay as lay
    import numpy as np


def nm(value):
    return int(round(value / DBU))


def box_region(boxes):
    region = db.Region()
    for x0, y0, x1, y1 in boxes:
        region.insert(db.Box(nm(x0), nm(y0), nm(x1), nm(y1)))
    return region


def frame_region(box, width):
    inner = box_region([box])
    return inner.sized(nm(width / 2)) - inner.sized(-nm(width / 2))


def hatch_region(area, pitch, width, angles):
    if area.is_empty():
        return db.Region()
    bbox = area.bbox()
    span = bbox.width() + bbox.height()
    stripes = db.Region()
    for angle in angles:
        slope = 1 if angle == 45 else -1
        offset = -span
        while offset < span:
            x = bbox.left + offset
            if slope > 0:
                points = [db.Point(x, bbox.bottom), db.Point(x + span, bbox.bottom + span)]
            else:
                points = [db.Point(x, bbox.top), db.Point(x + span, bbox.top - span)]
            stripes.insert(db.Path(points, width).polygon())
            offset += pitch
    return stripes & area


def bus_label(name, indices):
    if indices is None:
        return name
    if len(indices) == 1:
        return f"{name}[{indices[0]}]"
    return f"{name}[{max(indices)}:{min(indices)}]"


# Text from KLayout's bitmap fonts, rendered once for every string
class Font:
    def __init__(self):
        self.cache = {}
        self.rows = {}

    def render(self, string, size):
        layout = db.Layout()
        layout.dbu = DBU
        cell = layout.create_cell("text")
        cell.shapes(layout.layer(1, 0)).insert(db.DText(string, 10, 20))
        # A shape on a hidden layer, so that a lone text is not drawn as a dot
        cell.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0, 1, 1))
        view = lay.LayoutView(True)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "0")
        view.set_config("default-font-size", str(size))
        view.set_config("text-color", "#000000")
        view.show_layout(layout, False)
        view.max_hier()
        view.add_missing_layers()
        for node in view.each_layer():
            node.visible = node.source_layer == 1
        width = 30 + 24 * len(string)
        height = 80
        buffer = view.get_pixels_with_options(width, height, 1, 1, 0, db.DBox(0, 0, width, height))
        raw = np.frombuffer(buffer.to_bytes()[8:], dtype="<u4").reshape(height, width)
        ink = 1.0 - ((raw >> 8) & 0xff).astype(float) / 255.0
        # Clear the marker that KLayout draws at the text origin, below the glyphs
        ink[height - 22:height - 19, 8:13] = 0
        return ink

    def line(self, string, size):
        if size not in self.rows:
            ink = self.render("Ag|[_]", size)
            rows = np.nonzero(ink.max(axis=1) > 0)[0]
            self.rows[size] = (rows.min(), rows.max() + 1)
        key = (string, size)
        if key not in self.cache:
            ink = self.render(string, size)
            columns = np.nonzero(ink.max(axis=0) > 0)[0]
            top, bottom = self.rows[size]
            if len(columns) == 0:
                self.cache[key] = np.zeros((bottom - top, 1))
            else:
                self.cache[key] = ink[top:bottom, columns.min():columns.max() + 1]
        return self.cache[key]

    def mask(self, string, size, align="left"):
        lines = [self.line(line, size) for line in string.split("\n")]
        width = max(line.shape[1] for line in lines)
        height = lines[0].shape[0]
        spacing = height + 2
        mask = np.zeros((spacing * (len(lines) - 1) + height, width))
        for number, line in enumerate(lines):
            left = {"left": 0, "centre": (width - line.shape[1]) // 2, "right": width - line.shape[1]}[align]
            mask[number * spacing:number * spacing + height, left:left + line.shape[1]] = line
        return mask

    def extent(self, string, size):
        mask = self.mask(string, size)
        return mask.shape[1], mask.shape[0]


class Picture:
    def __init__(self, origin_x, origin_y, pixel, width, height, font):
        self.origin_x = origin_x
        self.origin_y = origin_y
        self.pixel = pixel
        self.width = width
        self.height = height
        self.canvas = np.ones((height, width, 3))
        self.font = font

    def um(self, pixels):
        return pixels * self.pixel

    def column_row(self, x, y):
        return (x - self.origin_x) / self.pixel, self.height - (y - self.origin_y) / self.pixel

    def coverage(self, region):
        step = nm(self.pixel)
        origin = db.Point(nm(self.origin_x), nm(self.origin_y))
        rows = region.rasterize(origin, db.Vector(step, step), db.Vector(step, step), self.width, self.height)
        return np.array(rows)[::-1] / float(step * step)

    def paint(self, region, colour, alpha=1.0):
        if region.is_empty():
            return
        weight = np.clip(self.coverage(region), 0.0, 1.0)[:, :, None] * alpha
        self.canvas = self.canvas * (1 - weight) + np.array(colour) * weight

    def paint_density(self, region, colour, radius):
        coverage = np.clip(self.coverage(region), 0.0, 1.0)
        padded = np.pad(coverage, radius, mode="edge")
        size = 2 * radius + 1
        total = sum(np.roll(np.roll(padded, row, 0), column, 1)
                    for row in range(-radius, radius + 1) for column in range(-radius, radius + 1))
        smooth = total[radius:-radius, radius:-radius] / (size * size)
        weight = np.minimum(1.0, 1.5 * smooth)[:, :, None]
        self.canvas = self.canvas * (1 - weight) + np.array(colour) * weight

    def paint_mask(self, mask, colour, alpha, column=0, row=0):
        height, width = mask.shape
        top, left = max(row, 0), max(column, 0)
        bottom, right = min(row + height, self.height), min(column + width, self.width)
        if bottom <= top or right <= left:
            return
        part = mask[top - row:bottom - row, left - column:right - column][:, :, None] * alpha
        area = self.canvas[top:bottom, left:right]
        self.canvas[top:bottom, left:right] = area * (1 - part) + np.array(colour) * part

    def text(self, string, size, x, y, colour=INK, anchor_x="left", anchor_y="bottom", rotate=False,
             halo=0, align="left"):
        mask = self.font.mask(string, size, align)
        if rotate:
            mask = np.rot90(mask)
        height, width = mask.shape
        column, row = self.column_row(x, y)
        column -= {"left": 0, "centre": width / 2, "right": width}[anchor_x]
        row -= {"top": 0, "centre": height / 2, "bottom": height}[anchor_y]
        column, row = int(round(column)), int(round(row))
        if halo:
            grown = np.pad(mask, halo)
            spread = grown.copy()
            for shift_row in range(-halo, halo + 1):
                for shift_column in range(-halo, halo + 1):
                    spread = np.maximum(spread, np.roll(np.roll(grown, shift_row, 0), shift_column, 1))
            self.paint_mask(spread, WHITE, 0.85, column - halo, row - halo)
        self.paint_mask(mask, colour, 1.0, column, row)

    def write(self, path):
        # Round every channel to 32 levels, which halves the PNG with no visible change
        pixels = np.clip(np.round(self.canvas * 31) * 255 / 31, 0, 255).astype(np.uint32)
        argb = (0xff << 24) | (pixels[:, :, 0] << 16) | (pixels[:, :, 1] << 8) | pixels[:, :, 2]
        header = np.array([self.width, self.height], dtype="<u4").tobytes()
        buffer = lay.PixelBuffer.from_bytes(header + argb.astype("<u4").tobytes())
        buffer.write_png(path)


# Pins grouped by die edge and by runs of one bus

def pin_groups(data):
    x0, y0, x1, y1 = data["die"]
    tolerance = 0.5
    max_gap = 3.0
    edges = {"north": [], "south": [], "west": [], "east": [], "inside": []}
    supply = {}
    for pin in data["pins"]:
        bx0, by0, bx1, by1 = pin["box"]
        centre_x = (bx0 + bx1) / 2
        centre_y = (by0 + by1) / 2
        if pin["signal"] in ("POWER", "GROUND"):
            key = (pin["name"], pin["layer"])
            supply[key] = supply.get(key, 0) + 1
            continue
        distances = {"north": y1 - centre_y, "south": centre_y - y0, "west": centre_x - x0, "east": x1 - centre_x}
        edge = min(distances, key=distances.get)
        if distances[edge] > tolerance:
            edge = "inside"
        along = centre_x if edge in ("north", "south") else centre_y
        edges[edge].append((along, pin["name"], pin["layer"]))

    groups = {}
    for edge, pins in edges.items():
        pins.sort()
        runs = []
        for along, name, layer in pins:
            match = re.match(r"^(.*)\[(\d+)\]$", name)
            base, index = (match.group(1), int(match.group(2))) if match else (name, None)
            last = runs[-1] if runs else None
            if (last and index is not None and last["base"] == base and last["indices"] is not None
                    and abs(index - last["indices"][-1]) == 1 and along - last["end"] < max_gap):
                last["indices"].append(index)
                last["end"] = along
                last["layers"].add(layer)
            else:
                runs.append({"base": base, "indices": None if index is None else [index], "start": along,
                             "end": along, "layers": {layer}, "positions": []})
            runs[-1]["positions"].append(along)
        for run in runs:
            run["text"] = bus_label(run["base"], run["indices"])
        groups[edge] = runs
    return groups, supply


def spread(wanted, spacing, low, high):
    clusters = [[value, [value]] for value in wanted]
    merged = True
    while merged:
        merged = False
        for index in range(len(clusters) - 1):
            first, second = clusters[index], clusters[index + 1]
            if first[0] + len(first[1]) * spacing > second[0]:
                values = first[1] + second[1]
                start = sum(values) / len(values) - (len(values) - 1) * spacing / 2
                clusters[index] = [start, values]
                del clusters[index + 1]
                merged = True
                break
        for cluster in clusters:
            count = len(cluster[1])
            cluster[0] = min(max(cluster[0], low), high - (count - 1) * spacing)
    placed = []
    for start, values in clusters:
        placed += [start + number * spacing for number in range(len(values))]
    return placed


def module_colours(data):
    modules = data["modules"]
    family_of = [re.sub(r"_\d+$", "_*", module) if module else "" for module in modules]
    counts = {}
    for cell in data["cells"]:
        family = family_of[cell[4]]
        counts[family] = counts.get(family, 0) + 1
    coloured = [family for family in sorted(counts, key=counts.get, reverse=True)
                if family and counts[family] >= 0.01 * len(data["cells"])][:len(MODULE_COLOURS)]
    colour_of = {family: MODULE_COLOURS[number] for number, family in enumerate(coloured)}
    cell_colours = [colour_of.get(family, OTHER_COLOUR) for family in family_of]
    entries = [(f"{family} cells ({counts[family]})", colour_of[family]) for family in coloured]
    other = sum(count for family, count in counts.items() if family not in colour_of)
    entries.append((f"other cells: clock tree, buffers, small modules ({other})", OTHER_COLOUR))
    return cell_colours, entries


def macro_styles(data):
    def area(macro):
        x0, y0, x1, y1 = macro["box"]
        return -(x1 - x0) * (y1 - y0)

    styles = {}
    for macro in sorted(data["macros"], key=area):
        if macro["master"] not in styles:
            fill, edge = MACRO_STYLES[len(styles) % len(MACRO_STYLES)]
            names = [item["name"] for item in data["macros"] if item["master"] == macro["master"]]
            suffix = os.path.commonprefix([name[::-1] for name in names])[::-1] if len(names) > 1 else ""
            suffix = suffix[suffix.find("/"):] if "/" in suffix else ""
            styles[macro["master"]] = {"fill": fill, "edge": edge, "suffix": suffix, "count": len(names)}
    return styles


def split_keepouts(data):
    keepouts = []
    placement = []
    for blockage in data["blockages"]:
        layers = {item["layer"] for item in data["obstructions"] if item["box"] == blockage["box"]}
        if all(name in layers for name in ROUTING_GDS):
            keepouts.append(blockage["box"])
        else:
            placement.append(blockage["box"])
    return keepouts, placement


# GDS routing as a faint texture, the supply straps left out

def routing_texture(picture, gds_path, top_name, layers, strap_limit):
    view = lay.LayoutView(True)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    index = view.load_layout(gds_path, True)
    layout = view.cellview(index).layout()
    top = layout.cell(top_name) or layout.top_cell()
    view.select_cell(top.cell_index(), index)
    view.max_hier()

    # Erase every routing shape wider than the strap limit in both directions
    limit = strap_limit / layout.dbu
    removed = 0
    layer_indices = [layout.find_layer(ROUTING_GDS[name], 0) for name in layers]
    layer_indices = [layer for layer in layer_indices if layer is not None]
    if len(layer_indices) != len(layers):
        raise SystemExit(f"layout_picture: {gds_path} lacks some of the layers {', '.join(layers)}")
    for cell in layout.each_cell():
        for layer in layer_indices:
            shapes = cell.shapes(layer)
            wide = [shape for shape in shapes.each() if shape.bbox().width() > limit and shape.bbox().height() > limit]
            for shape in wide:
                shapes.erase(shape)
            removed += len(wide)

    view.clear_layers()
    for layer in layer_indices:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = 0x000000
        properties.frame_color = 0x000000
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)

    box = db.DBox(picture.origin_x, picture.origin_y, picture.origin_x + picture.um(picture.width),
                  picture.origin_y + picture.um(picture.height))
    buffer = view.get_pixels_with_options(picture.width, picture.height, 1, 3, 0, box)
    raw = np.frombuffer(buffer.to_bytes()[8:], dtype="<u4").reshape(picture.height, picture.width)
    grey = ((raw >> 8) & 0xff).astype(float) / 255.0
    print(f"layout_picture: routing {', '.join(layers)} from {gds_path} (cell {top.name}), "
          f"{removed} supply shapes wider than {strap_limit} um left out")
    return 1.0 - grey


def legend_rows(font, entries, width):
    rows = [[]]
    used = 0
    for entry in entries:
        entry_width = 28 + font.extent(entry[0], LEGEND_TEXT)[0] + 24
        if rows[-1] and used + entry_width > width:
            rows.append([])
            used = 0
        rows[-1].append(entry)
        used += entry_width
    return rows


def draw(args, data):
    die_x0, die_y0, die_x1, die_y1 = data["die"]
    font = Font()
    groups, supply = pin_groups(data)
    cell_colours, module_entries = module_colours(data)
    styles = macro_styles(data)
    keepouts, placement = split_keepouts(data)

    # Legend entries: text and swatch
    entries = []
    for master, style in styles.items():
        instances = f", instances *{style['suffix']}" if style["suffix"] else ""
        entries.append((f"{master} ({style['count']}{instances})", ("macro", style)))
    entries += [(text, ("fill", colour)) for text, colour in module_entries]
    entries.append(("rows with no logic cell (filler, decap and taps only)", ("fill", ROWS)))
    if placement:
        entries.append((f"placement blockage ({len(placement)})", ("hatch", None)))
    else:
        entries.append(("no placement blockage in the database", ("none", None)))
    if keepouts:
        entries.append((f"{args.keepout_name}: placement blockage and obstruction on M1 to M9", ("keepout", None)))
    entries.append((f"routing on {args.routing_names}, supply straps left out", ("fill", (0.78, 0.78, 0.80))))
    # Margins from the label lengths, then the pixel size from the largest picture
    def longest(edge):
        return max([font.extent(run["text"], PIN_TEXT)[0] for run in groups.get(edge, [])], default=0)

    margin = {edge: 14 + (LEADER + 4 + longest(edge) if groups.get(edge) else 0)
              for edge in ("north", "south", "west", "east")}
    margin["north"] += font.extent("Ag", TITLE_TEXT)[1] + 16
    south = margin["south"]
    width = args.width
    for attempt in range(4):
        legend = legend_rows(font, entries, width - 24)
        legend_height = len(legend) * 20 + 14
        margin["south"] = south + legend_height
        die_width = args.width - margin["west"] - margin["east"]
        die_height = args.height - margin["north"] - margin["south"]
        pixel = math.ceil(max((die_x1 - die_x0) / die_width, (die_y1 - die_y0) / die_height) / DBU) * DBU
        width = int(round(margin["west"] + margin["east"] + (die_x1 - die_x0) / pixel))
    height = int(round(margin["north"] + margin["south"] + (die_y1 - die_y0) / pixel))
    picture = Picture(die_x0 - margin["west"] * pixel, die_y0 - margin["south"] * pixel, pixel, width, height, font)
    print(f"layout_picture: {data['name']} die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um, "
          f"{width} x {height} px at {pixel:.3f} um per pixel")

    # Die and rows
    picture.paint(box_region([data["die"]]), DIE)
    picture.paint(box_region(data["rows"]).merged(), ROWS)
    print(f"layout_picture: {len(data['rows'])} rows")

    # Routing texture
    ink = routing_texture(picture, args.gds, data["name"], args.routing.split(","), args.strap_limit)
    picture.paint_mask(ink, (0.25, 0.25, 0.30), 0.28)

    # Standard cells by module, smoothed over a few pixels to show their density
    by_colour = {}
    for cell in data["cells"]:
        by_colour.setdefault(cell_colours[cell[4]], []).append(cell[:4])
    for colour, boxes in by_colour.items():
        picture.paint_density(box_region(boxes), colour, 1)
    for text, colour in module_entries:
        print(f"layout_picture: cells of {text}")

    # Placement blockages
    blocked = box_region(placement).merged()
    picture.paint(blocked, WHITE, 0.6)
    picture.paint(hatch_region(blocked, nm(picture.um(6)), nm(picture.um(1.3)), [45]), BLOCKAGE, 0.9)
    picture.paint(blocked.sized(nm(picture.um(0.5))) - blocked.sized(-nm(picture.um(0.5))), BLOCKAGE, 0.9)
    print(f"layout_picture: {len(placement)} placement blockages, {blocked.area() * DBU * DBU:.0f} um2")

    # Keep-outs closed to cells and to every routing layer
    for box in keepouts:
        area = box_region([box])
        picture.paint(area, WHITE, 0.7)
        picture.paint(hatch_region(area, nm(picture.um(7)), nm(picture.um(1.5)), [45, 135]), KEEPOUT, 0.7)
        picture.paint(frame_region(box, picture.um(2)), KEEPOUT)
        x0, y0, x1, y1 = box
        picture.text(f"{args.keepout_name}\nno cells\nno routing", NAME_TEXT, (x0 + x1) / 2, (y0 + y1) / 2,
                     colour=KEEPOUT, anchor_x="centre", anchor_y="centre", halo=3, align="centre")
        print(f"layout_picture: {args.keepout_name} {x0:.3f} to {x1:.3f} x {y0:.3f} to {y1:.3f} um, "
              f"placement blockage and obstructions on M1 to M9")

    # Macros
    for macro in data["macros"]:
        style = styles[macro["master"]]
        x0, y0, x1, y1 = macro["box"]
        picture.paint(box_region([macro["box"]]), style["fill"], 0.35)
        picture.paint(frame_region(macro["box"], picture.um(2)), style["edge"])
        short = macro["name"][:len(macro["name"]) - len(style["suffix"])]
        if (y1 - y0) > 1.5 * (x1 - x0):
            # Name a tall narrow macro upright, with its orientation above it
            picture.text(short, SMALL_TEXT, (x0 + x1) / 2, (y0 + y1) / 2, colour=style["edge"],
                         anchor_x="centre", anchor_y="centre", rotate=True, halo=2)
            picture.text(macro["orient"], SMALL_TEXT, (x0 + x1) / 2, y1 + picture.um(2), colour=style["edge"],
                         anchor_x="centre", anchor_y="bottom", halo=2)
        else:
            picture.text(f"{short}\n{macro['master']} {macro['orient']}", NAME_TEXT, (x0 + x1) / 2,
                         (y0 + y1) / 2, colour=style["edge"], anchor_x="centre", anchor_y="centre", halo=3,
                         align="centre")
        print(f"layout_picture: {macro['name']} ({macro['master']}, {macro['orient']}) "
              f"{x0:.3f} to {x1:.3f} x {y0:.3f} to {y1:.3f} um")

    picture.paint(frame_region(data["die"], picture.um(1.5)), INK)

    # Pins along each edge, one label for every run of a bus
    spacing = font.extent("Ag", PIN_TEXT)[1] + LABEL_GAP
    for edge in ("north", "south", "west", "east"):
        runs = groups[edge]
        if not runs:
            print(f"layout_picture: {edge} edge, no pins")
            continue
        horizontal = edge in ("north", "south")
        outward = 1 if edge in ("north", "east") else -1
        base = {"north": die_y1, "south": die_y0, "west": die_x0, "east": die_x1}[edge]
        low, high = (die_x0, die_x1) if horizontal else (die_y0, die_y1)
        wanted = [((run["start"] + run["end"]) / 2 - low) / pixel for run in runs]
        reach = margin["west"] if horizontal else margin["south"]
        placed = spread(wanted, spacing, -reach + 10, (high - low) / pixel + reach - 10)
        marks = db.Region()

        def point(along, out):
            if horizontal:
                return db.Point(nm(along), nm(base + outward * picture.um(out)))
            return db.Point(nm(base + outward * picture.um(out)), nm(along))

        line = nm(picture.um(1))
        for run, position in zip(runs, placed):
            for along in run["positions"]:
                marks.insert(db.Path([point(along, 0), point(along, TICK)], line).polygon())
            centre = (run["start"] + run["end"]) / 2
            if run["end"] - run["start"] > pixel:
                marks.insert(db.Path([point(run["start"], TICK + 1), point(run["end"], TICK + 1)], line).polygon())
            label_at = low + position * pixel
            marks.insert(db.Path([point(centre, TICK + 1), point(centre, 9), point(label_at, LEADER - 8),
                                  point(label_at, LEADER - 2)], line).polygon())
            offset = base + outward * picture.um(LEADER)
            if horizontal:
                picture.text(run["text"], PIN_TEXT, label_at, offset, anchor_x="centre",
                             anchor_y="bottom" if outward > 0 else "top", rotate=True)
            else:
                picture.text(run["text"], PIN_TEXT, offset, label_at, anchor_y="centre",
                             anchor_x="left" if outward > 0 else "right")
        picture.paint(marks, PIN)
        count = sum(len(run["positions"]) for run in runs)
        layers = sorted(set().union(*(run["layers"] for run in runs)))
        print(f"layout_picture: {edge} edge, {count} pins on {', '.join(layers)}: "
              + ", ".join(run["text"] for run in runs))
    for run in groups["inside"]:
        print(f"layout_picture: pin {run['text']} away from the die edge, not labelled")
    if supply:
        print("layout_picture: supply pins not drawn: "
              + ", ".join(f"{name} {count} shapes on {layer}" for (name, layer), count in sorted(supply.items())))

    # Title
    title = args.title or data["name"]
    picture.text(f"{title}, die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um", TITLE_TEXT,
                 picture.origin_x + picture.um(12), picture.origin_y + picture.um(height - 8), anchor_y="top")

    # Legend
    y = picture.origin_y + picture.um(legend_height - 12)
    for row in legend:
        x = picture.origin_x + picture.um(12)
        for text, (kind, value) in row:
            swatch = [x, y - picture.um(6), x + picture.um(20), y + picture.um(6)]
            area = box_region([swatch])
            if kind == "macro":
                picture.paint(area, value["fill"], 0.35)
                picture.paint(frame_region(swatch, picture.um(2)), value["edge"])
            elif kind == "fill":
                picture.paint(area, value, 0.85)
                picture.paint(frame_region(swatch, picture.um(1)), PIN)
            elif kind == "hatch":
                picture.paint(hatch_region(area, nm(picture.um(6)), nm(picture.um(1.3)), [45]), BLOCKAGE, 0.9)
                picture.paint(frame_region(swatch, picture.um(1)), BLOCKAGE)
            elif kind == "keepout":
                picture.paint(hatch_region(area, nm(picture.um(7)), nm(picture.um(1.5)), [45, 135]), KEEPOUT, 0.7)
                picture.paint(frame_region(swatch, picture.um(2)), KEEPOUT)
            left = x if kind == "none" else x + picture.um(28)
            picture.text(text, LEGEND_TEXT, left, y, anchor_y="centre")
            x = left + picture.um(font.extent(text, LEGEND_TEXT)[0] + 24)
        y -= picture.um(20)

    picture.write(args.png)
    print(f"layout_picture: wrote {args.png}, {width} x {height} px, {os.path.getsize(args.png)} bytes")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--dump":
        dump_database(sys.argv[2], sys.argv[3])
        return

    parser = argparse.ArgumentParser(description="Layout picture from a final database and its GDS")
    parser.add_argument("odb")
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200, help="largest width in pixels")
    parser.add_argument("--height", type=int, default=1000, help="largest height in pixels")
    parser.add_argument("--title")
    parser.add_argument("--routing", default="M3,M4,M5,M6,M7",
                        help="routing layers drawn as texture; M8 and M9 carry only the supply mesh")
    parser.add_argument("--strap-limit", type=float, default=0.1,
                        help="routing shapes wider than this in both directions (um) are taken as supply")
    parser.add_argument("--keepout-name", default="keep-out")
    args = parser.parse_args()
    args.routing_names = args.routing.replace(",", ", ")

    klayout_modules()
    print(f"layout_picture: reading {args.odb}")
    data = read_database(args.odb)
    draw(args, data)


if __name__ == "__main__":
    main()
