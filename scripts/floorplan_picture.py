#!/usr/bin/env python3
# Floorplan picture of a placed or routed DEF, with the cells coloured by unit

import argparse
import os
import re
import sys
import time

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_capture", 0x4477AA),
    ("u_ifft", 0xEE7733),
    ("u_envelope", 0xCC3311),
    ("u_history", 0x009988),
    ("u_upper_queue", 0x66CCEE),
    ("u_correlator", 0xE8C547),
    ("u_lag_accum", 0x9467BD),
    ("u_peak", 0x228833),
    ("u_sweep_ctrl", 0x8C564B),
    ("u_regs", 0xEE3377),
    ("u_cfg_port", 0x332288),
]
OTHER_COLOUR = 0xBBBBBB
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ROTATED = {"E", "W", "FE", "FW"}

# The view draws texts in a bitmap font sized by the resolution, so 0.2
# gives characters of about 19 by 22 pixels. Lengths below are in pixels.
FONT_RESOLUTION = 0.2
CHAR_WIDTH = 19
ROW_PITCH = 30
SWATCH = 20
MARGIN = 28
TICK_LENGTH = 12
TICK_WIDTH = 2

# Gaps of up to twice this (the fillers between cells) are closed, so that
# a unit reads as an area rather than as a comb of rows.
CLOSING = 2


def fail(message):
    sys.exit("floorplan_picture: " + message)


def read_lefs(paths):
    sizes = {}
    classes = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            fail("LEF %s not found" % path)
        block = None
        kind = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("MACRO", "SITE") and len(words) == 2:
                        block, kind = words[1], words[0]
                    continue
                if words[0] == "END" and len(words) == 2 and words[1] == block:
                    block = None
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    size = (float(words[1]), float(words[3]))
                    (sites if kind == "SITE" else sizes)[block] = size
                elif words[0] == "CLASS" and kind == "MACRO":
                    classes[block] = words[1].rstrip(";")
    return sizes, classes, sites


def statements(lines):
    # DEF statements run from "-" to ";" and may span lines
    words = []
    for line in lines:
        for word in line.split():
            words.append(word)
            if word == ";":
                yield words
                words = []
    if words:
        yield words


def placements(words):
    found = []
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            place = words[index + 1:index + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                return []
            found.append((float(place[1]), float(place[2]), place[4]))
    return found


def read_def(path):
    if not os.path.isfile(path):
        fail("DEF %s not found" % path)
    design = {"design": "", "units": None, "die": None, "rows": [], "components": [], "pins": []}
    section = None
    declared = {}
    body = []
    done = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and len(words) == 2 and words[1] == section:
                    design[section.lower()] = list(statements(body))
                    done.add(section)
                    section = None
                    body = []
                    if done == {"COMPONENTS", "PINS"}:
                        break
                else:
                    body.append(line)
                continue
            if words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                declared[section] = int(words[1])
            elif words[0] == "DESIGN":
                design["design"] = words[1]
            elif words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                design["die"] = [(int(x), int(y)) for x, y in points]
            elif words[0] == "ROW":
                design["rows"].append(words)
    for section in ("COMPONENTS", "PINS"):
        if section not in done:
            fail("%s has no complete %s section" % (path, section))
        found = len(design[section.lower()])
        if found != declared[section]:
            fail("%s declares %d %s but %d were read" % (path, declared[section], section, found))
    if design["units"] is None or not design["die"]:
        fail("%s has no UNITS or DIEAREA" % path)
    return design


def unit_of(name):
    first = re.split(r"[./]", name, maxsplit=1)[0]
    for index, (unit, _) in enumerate(UNITS):
        if first == unit:
            return index
    return None


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def wrap(path, width):
    lines = [""]
    for part in re.findall(r"[^.]+\.?", path):
        if lines[-1] and len(lines[-1]) + len(part) > width:
            lines.append("")
        lines[-1] += part
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default=None)
    parser.add_argument("--size", type=int, default=1250, help="long side of the picture in pixels")
    args = parser.parse_args()
    start = time.time()

    if os.path.exists(args.out):
        os.remove(args.out)
    sizes, classes, sites = read_lefs(args.lef)
    design = read_def(args.def_file)
    to_um = 1.0 / design["units"]

    # die and core
    die_points = [db.DPoint(x * to_um, y * to_um) for x, y in design["die"]]
    die = db.DBox(die_points[0], die_points[1]) if len(die_points) == 2 else db.DPolygon(die_points).bbox()
    die_shape = db.DPolygon(die) if len(die_points) == 2 else db.DPolygon(die_points)
    core = db.DBox()
    for row in design["rows"]:
        if len(row) < 13 or row[6] != "DO" or row[8] != "BY" or row[10] != "STEP":
            fail("unparsed row: %s" % " ".join(row))
        site = row[2]
        if site not in sites:
            fail("site %s of %s has no size in the LEFs" % (site, row[1]))
        x, y = float(row[3]) * to_um, float(row[4]) * to_um
        count_x, count_y = int(row[7]), int(row[9])
        step_x, step_y = float(row[11]) * to_um, float(row[12]) * to_um
        width = (count_x - 1) * step_x + sites[site][0]
        height = (count_y - 1) * step_y + sites[site][1]
        core += db.DBox(x, y, x + width, y + height)
    if core.empty():
        fail("%s has no rows, so the core is unknown" % args.def_file)

    # cells and macros
    unit_boxes = [[] for _ in range(len(UNITS) + 1)]
    macros = []
    skipped = 0
    for words in design["components"]:
        if len(words) < 3 or words[0] != "-":
            fail("unparsed component: %s" % " ".join(words))
        name, master = words[1], words[2]
        if master not in sizes:
            fail("%s of %s has no size in the LEFs" % (master, name))
        if PHYSICAL_ONLY.match(master):
            skipped += 1
            continue
        place = placements(words)
        if len(place) != 1:
            fail("%s is not placed" % name)
        place = place[0]
        width, height = sizes[master]
        if place[2] in ROTATED:
            width, height = height, width
        x, y = place[0] * to_um, place[1] * to_um
        box = db.DBox(x, y, x + width, y + height)
        unit = unit_of(name)
        if classes.get(master) == "BLOCK":
            macros.append((unit, name.replace("\\", ""), box))
        else:
            unit_boxes[len(UNITS) if unit is None else unit].append(box)
    for index, (unit, _) in enumerate(UNITS):
        if not unit_boxes[index]:
            fail("no cell of %s was found in %s" % (unit, args.def_file))
    macros.sort(key=lambda macro: (len(UNITS) if macro[0] is None else macro[0], natural_key(macro[1])))

    # pins
    pins = []
    for words in design["pins"]:
        if "SPECIAL" in words or "POWER" in words or "GROUND" in words:
            continue
        place = placements(words)
        if not place:
            fail("pin %s is not placed" % words[1])
        pins += [db.DPoint(x * to_um, y * to_um) for x, y, _ in place]

    # legend rows, as (marker, text)
    title = args.title or "%s %s" % (design["design"], os.path.basename(os.path.dirname(os.path.abspath(args.def_file))))
    legend = [(None, title), (None, "%.1f x %.1f um" % (die.width(), die.height())), (None, "")]
    legend += [(("cells", index), unit) for index, (unit, _) in enumerate(UNITS)]
    legend += [(("cells", len(UNITS)), "other cells"), (("tick",), "pin"), (("core",), "core"), (None, ""), (None, "SRAM macros")]
    wrap_width = max(16, max(len(unit) for unit, _ in UNITS))
    group = -1
    for tag, (unit, name, _) in enumerate(macros):
        parts = re.split(r"[./]", name)
        if unit is not None:
            parts = parts[1:-1] if len(parts) > 2 else parts[1:]
        if unit != group:
            group = unit
            legend.append((("macro", len(UNITS) if unit is None else unit), "other" if unit is None else UNITS[unit][0]))
        for line, text in enumerate(wrap(".".join(parts), wrap_width)):
            legend.append((("tag", str(tag + 1)) if line == 0 else ("tag", ""), text))

    # scale
    indent = max(SWATCH, len(str(len(macros))) * CHAR_WIDTH) + 12
    legend_width = max((indent if marker else 0) + len(text) * CHAR_WIDTH for marker, text in legend) + MARGIN
    scale = min((args.size - 2 * MARGIN) / die.height(), (args.size - 2 * MARGIN - legend_width) / die.width())
    view_box = db.DBox(die.left - MARGIN / scale, die.bottom - MARGIN / scale,
                       die.right + (MARGIN + legend_width) / scale, die.top + MARGIN / scale)
    legend_bottom = die.top - (len(legend) * ROW_PITCH + MARGIN) / scale
    if legend_bottom < view_box.bottom:
        view_box.bottom = legend_bottom

    # layout
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("FLOORPLAN")
    layer_props = []

    def layer(fill, frame, pattern=0, width=1, style=None):
        index = layout.layer(len(layer_props) + 1, 0)
        node = lay.LayerPropertiesNode()
        node.source_layer = len(layer_props) + 1
        node.source_datatype = 0
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = pattern
        node.width = width
        if style is not None:
            node.line_style = style
        layer_props.append(node)
        return top.shapes(index)

    def tint(colour, share):
        channels = [(colour >> shift) & 0xFF for shift in (16, 8, 0)]
        mixed = [round(channel * share + 255 * (1 - share)) for channel in channels]
        return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]

    colours = [colour for _, colour in UNITS] + [OTHER_COLOUR]
    cell_shapes = [layer(colour, colour) for colour in colours]
    macro_shapes = [layer(tint(colour, 0.35), tint(colour, 0.35)) for colour in colours]
    core_shapes = layer(0x555555, 0x555555, pattern=1, width=2, style=2)
    die_shapes = layer(0x000000, 0x000000, pattern=1, width=2)
    macro_frames = layer(0x000000, 0x000000, pattern=1, width=2)
    tick_shapes = layer(0x000000, 0x000000)
    text_shapes = layer(0x000000, 0x000000)

    die_shapes.insert(die_shape.to_itype(layout.dbu))
    core_shapes.insert(core.to_itype(layout.dbu))

    for index, boxes in enumerate(unit_boxes):
        region = db.Region()
        for box in boxes:
            region.insert(box.to_itype(layout.dbu))
        closing = round(CLOSING / scale / layout.dbu)
        cell_shapes[index].insert(region.sized(closing).sized(-closing))

    for tag, (unit, name, box) in enumerate(macros):
        macro_shapes[len(UNITS) if unit is None else unit].insert(box.to_itype(layout.dbu))
        macro_frames.insert(box.to_itype(layout.dbu))
        label = db.DText(str(tag + 1), box.center().x, box.center().y)
        label.halign = db.Text.HAlignCenter
        label.valign = db.Text.VAlignCenter
        text_shapes.insert(label)

    # Ticks point outwards from the nearest die edge to stay clear of the cells.
    tick_length = TICK_LENGTH / scale
    tick_half = TICK_WIDTH / scale / 2
    ticks = db.Region()
    for point in pins:
        edges = {
            "left": point.x - die.left, "right": die.right - point.x,
            "bottom": point.y - die.bottom, "top": die.top - point.y,
        }
        edge = min(edges, key=edges.get)
        if edge == "left":
            tick = db.DBox(die.left - tick_length, point.y - tick_half, die.left, point.y + tick_half)
        elif edge == "right":
            tick = db.DBox(die.right, point.y - tick_half, die.right + tick_length, point.y + tick_half)
        elif edge == "bottom":
            tick = db.DBox(point.x - tick_half, die.bottom - tick_length, point.x + tick_half, die.bottom)
        else:
            tick = db.DBox(point.x - tick_half, die.top, point.x + tick_half, die.top + tick_length)
        ticks.insert(tick.to_itype(layout.dbu))
    ticks.merge()
    tick_shapes.insert(ticks)

    # legend
    pixel = 1 / scale
    half = SWATCH * pixel / 2
    left = die.right + MARGIN * pixel
    y = die.top - ROW_PITCH * pixel / 2
    for marker, string in legend:
        swatch = db.DBox(left, y - half, left + 2 * half, y + half).to_itype(layout.dbu)
        kind = marker[0] if marker else None
        if kind == "cells":
            cell_shapes[marker[1]].insert(swatch)
        elif kind == "macro":
            macro_shapes[marker[1]].insert(swatch)
            macro_frames.insert(swatch)
        elif kind == "core":
            core_shapes.insert(swatch)
        elif kind == "tick":
            tick_shapes.insert(db.DBox(left, y - tick_half, left + 2 * half, y + tick_half).to_itype(layout.dbu))
        elif kind == "tag":
            label = db.DText(marker[1], left + (indent - 12) * pixel / 2, y)
            label.halign = db.Text.HAlignCenter
            label.valign = db.Text.VAlignCenter
            text_shapes.insert(label)
        if string:
            label = db.DText(string, left + (indent * pixel if marker else 0), y)
            label.valign = db.Text.VAlignCenter
            text_shapes.insert(label)
        y -= ROW_PITCH * pixel

    # render
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "false")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for node in layer_props:
        view.insert_layer(view.end_layers(), node)
    width = round(view_box.width() * scale)
    height = round(view_box.height() * scale)
    view.save_image_with_options(args.out, width, height, 2, 2, FONT_RESOLUTION, view_box, False)
    if not os.path.isfile(args.out):
        fail("no picture was written to %s" % args.out)

    counts = ", ".join("%s %d" % (unit, len(unit_boxes[index])) for index, (unit, _) in enumerate(UNITS))
    print("floorplan_picture: %s, %d x %d pixels" % (args.out, width, height))
    print("floorplan_picture: cells %s, other %d, physical-only %d left out" % (counts, len(unit_boxes[-1]), skipped))
    print("floorplan_picture: %d macros, %d pins, %.1f s" % (len(macros), len(pins), time.time() - start))


if __name__ == "__main__":
    main()
