#!/usr/bin/env python3
# Routed strip picture

import argparse
import os
import re
import struct
import sys
import time
import zlib

import klayout.db as db
import numpy as np

START = time.time()

BACKGROUND = (255, 255, 255)
CELL_FILL = ((233, 229, 220), 1.0)
SIGNAL = ((96, 128, 176), 0.2)
MACRO = ((96, 116, 138), 1.0)
MACRO_EDGE = ((52, 64, 78), 1.0)
BLOCK_EDGE = ((30, 30, 30), 1.0)
DIE_EDGE = ((0, 0, 0), 1.0)
# The M9 straps cover two thirds of the die, so they are drawn see-through over the bands
STRAPS = [((192, 57, 43), 0.35), ((31, 95, 168), 0.35)]


def report(message):
    print(f"strip_picture: {time.time() - START:5.1f} s  {message}", flush=True)


def fail(message):
    print(f"strip_picture: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def need_file(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{what} {path} is missing or empty")


def technology_layers(lyt_path):
    # Name every GDS layer from the DEF reader's layer map in the platform's .lyt
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    layers = {}
    for line in layer_map.to_string().splitlines():
        match = re.match(r"\s*([\w.]+)\s*:\s*(\d+)/(\d+)", line)
        if match:
            layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not layers:
        fail(f"no layer map found in {lyt_path}")
    return layers


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        need_file(path, "macro LEF")
        text = open(path).read()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            origin = re.search(r"\bORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", macro.group(2))
            if size:
                x0, y0 = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
                sizes[macro.group(1)] = db.DBox(x0, y0, x0 + float(size.group(1)), y0 + float(size.group(2)))
    return sizes


def power_stripes(def_path, layer_names):
    # Read only the SPECIALNETS section, which ends long before the signal nets
    stripes = {}
    use = {}
    units = 1000.0
    net = None
    in_section = False
    wire = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+\(\s*(\S+)\s+(\S+)")
    with open(def_path) as lines:
        for line in lines:
            if not in_section:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("SPECIALNETS"):
                    in_section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            stripped = line.lstrip()
            if stripped.startswith("- "):
                net = stripped.split()[1]
            if "+ USE " in line:
                use[net] = line.split("+ USE ")[1].split()[0]
            match = wire.search(line)
            if not match or match.group(1) not in layer_names:
                continue
            layer, half = match.group(1), int(match.group(2)) / 2
            x1, y1 = int(match.group(3)), int(match.group(4))
            x2 = x1 if match.group(5) == "*" else int(match.group(5))
            y2 = y1 if match.group(6) == "*" else int(match.group(6))
            if x1 == x2:
                box = db.DBox(x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = db.DBox(min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            stripes.setdefault((net, layer), []).append(box * (1.0 / units))
    if not in_section:
        fail(f"{def_path} has no SPECIALNETS section")
    return stripes, use


def ring(shapes, width):
    # Frame each shape on its own, so abutting macros keep the edge between them
    outer = db.Region()
    outer.insert(shapes)
    frames = db.Region()
    for polygon in outer.each():
        shape = db.Region(polygon)
        frames.insert(shape - shape.sized(-width))
    frames.merged_semantics = False
    return frames


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), pixels.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a macro that has no layout in the GDS")
    parser.add_argument("--def", dest="def_file", help="routed DEF, to tell the power straps apart by net")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--straps", default="M8,M9")
    parser.add_argument("--signals", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("gds_file")
    parser.add_argument("png_file")
    args = parser.parse_args()

    lyt_path = os.path.join(args.platform, "KLayout", "asap7.lyt")
    need_file(lyt_path, "layer map")
    need_file(args.gds_file, "layout")
    if args.def_file:
        need_file(args.def_file, "DEF")
    layers = technology_layers(lyt_path)
    strap_names = args.straps.split(",")
    signal_names = args.signals.split(",")
    for name in strap_names + signal_names + ["BOUNDARY", "DIEAREA"]:
        if name not in layers:
            fail(f"layer {name} is not in the layer map of {lyt_path}")
    sizes = macro_sizes(args.lef)

    # Load the layout
    report(f"reading {args.gds_file}")
    layout = db.Layout()
    try:
        layout.read(args.gds_file)
    except RuntimeError as error:
        fail(f"cannot read {args.gds_file}: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds_file} has {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    report(f"top cell {top.name}, {layout.cells()} cells")

    def layer(name):
        number, datatype = layers[name]
        return layout.layer(number, datatype)

    boundary = layer("BOUNDARY")
    die_area = layer("DIEAREA")
    die = db.Region(top.shapes(die_area)).bbox()
    if die.empty():
        fail(f"{top.name} has no die area on layer DIEAREA")
    report(f"die {die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um")

    # Sort the cells into standard cells, blocks and macros
    macro_layer = layout.layer(db.LayerInfo("macro"))
    standard_cells = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if not cell.shapes(boundary).is_empty():
            standard_cells += 1
        elif not cell.shapes(die_area).is_empty():
            report(f"block {cell.name}, {cell.dbbox().width():.3f} x {cell.dbbox().height():.3f} um")
        elif cell.bbox().empty():
            if cell.name not in sizes:
                fail(f"cell {cell.name} has no layout and no size in the LEFs given")
            cell.shapes(macro_layer).insert(sizes[cell.name])
            report(f"macro {cell.name}, {sizes[cell.name].width():.3f} x {sizes[cell.name].height():.3f} um from its LEF")

    # Walk the iterator by hand, because a region made from it drops its minimum depth
    below_top = top.begin_shapes_rec(die_area)
    below_top.min_depth = 1
    block_outlines = db.Region()
    while not below_top.at_end():
        block_outlines.insert(below_top.shape().polygon.transformed(below_top.trans()))
        below_top.next()
    if block_outlines.is_empty():
        fail(f"no block with its own die area is placed in {top.name}")
    report(f"{block_outlines.count()} blocks placed, {standard_cells} kinds of standard cell")

    # Split the top's straps by net, or by layer without a DEF
    straps = []
    top_straps = {name: db.Region(top.shapes(layer(name))) for name in strap_names}
    if args.def_file:
        report(f"reading the power nets of {args.def_file}")
        stripes, use = power_stripes(args.def_file, strap_names)
        nets = sorted({net for net, _ in stripes}, key=lambda net: (use.get(net) != "POWER", net))
        for net in nets:
            drawn = db.Region()
            for name in strap_names:
                stripe_region = db.Region([box.to_itype(layout.dbu) for box in stripes.get((net, name), [])])
                drawn += top_straps[name].interacting(stripe_region)
            straps.append((net, drawn))
            report(f"net {net} ({use.get(net, 'no use given')}): {drawn.count()} strap shapes on {'/'.join(strap_names)}")
        if not straps:
            fail(f"{args.def_file} has no stripes on {'/'.join(strap_names)}")
    else:
        report("no DEF given, so the straps are told apart by layer")
        straps = list(top_straps.items())

    # Set the pixel grid over the die with a margin for its outline
    pixel = -(-die.width() // args.width)
    margin = 4
    width = -(-die.width() // pixel) + 2 * margin
    height = -(-die.height() // pixel) + 2 * margin
    origin = db.Point(die.left - margin * pixel, die.bottom - margin * pixel)
    report(f"drawing {width} x {height} px at {pixel * layout.dbu:.3f} um a pixel")
    picture = np.empty((height, width, 3), np.float32)
    picture[:] = BACKGROUND

    # Clip the cover at one, because overlapping shapes add up in the raster
    def paint(region, style, what):
        colour, alpha = style
        area = np.array(region.rasterize(origin, db.Vector(pixel, pixel), width, height), np.float32)
        cover = np.clip(area[::-1] / (pixel * pixel), 0.0, 1.0)[:, :, None] * alpha
        picture[:] = picture * (1.0 - cover) + np.array(colour, np.float32) * cover
        report(f"{what} drawn")

    paint(db.Region(top.begin_shapes_rec(boundary)), CELL_FILL, "standard cells")
    for name in signal_names:
        paint(db.Region(top.begin_shapes_rec(layer(name))), SIGNAL, f"{name} routing")
    macros = db.Region(top.begin_shapes_rec(macro_layer))
    paint(macros, MACRO, "macros")
    paint(ring(macros, pixel), MACRO_EDGE, "macro outlines")
    paint(ring(block_outlines, 2 * pixel), BLOCK_EDGE, "block outlines")
    for number, (name, region) in enumerate(straps):
        paint(region, STRAPS[number % len(STRAPS)], f"{name} straps")
    paint(ring(die, pixel), DIE_EDGE, "die outline")

    os.makedirs(os.path.dirname(os.path.abspath(args.png_file)), exist_ok=True)
    write_png(args.png_file, np.round(picture).astype(np.uint8))
    report(f"wrote {args.png_file}")


if __name__ == "__main__":
    main()
