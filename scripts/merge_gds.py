#!/usr/bin/env python3
"""Stream a routed DEF to GDS and put the library's cell layouts in."""

import argparse
import glob
import os
import sys

import klayout.db as db


def top_cell_name(path):
    block = db.Layout()
    block.read(path)
    return block.top_cell().name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[], help="macro LEF, once a file")
    parser.add_argument("--gds", action="append", default=[], help="hardened block's layout, once a file")
    parser.add_argument("--allow-empty", action="append", default=[], help="cells that have no GDS, such as fakeram_256x128")
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # Read the DEF with the platform's layer map
    technology = db.Technology()
    technology.load(os.path.join(args.platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    lef_files = [os.path.join(args.platform, "lef", "asap7_tech_1x_201209.lef")]
    lef_files += sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_files += [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False
    print(f"merge_gds: reading {args.def_file}")
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Replace each cell's LEF view by its layout, kept as a cell of its own
    libraries = sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
    found = set()
    for path in libraries:
        library = db.Layout()
        library.read(path)
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index() or cell.name in found:
                continue
            source = library.cell(cell.name)
            if source is None:
                continue
            cell.clear()
            cell.copy_tree(source)
            found.add(cell.name)
        print(f"merge_gds: {os.path.basename(path)} read, {len(found)} cells drawn so far")

    # Stop on a cell that no library draws
    # The DEF's vias come in as cells named VIA_*, drawn by the reader itself.
    blocks = {top_cell_name(path) for path in args.gds}
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or cell.name in found or cell.name.startswith("VIA_"):
            continue
        if cell.name in blocks:
            continue
        if not any(cell.name.startswith(prefix) for prefix in args.allow_empty):
            missing.append(cell.name)
    if missing:
        print(f"merge_gds: FAIL, no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
        return 1

    # Put each hardened block's own layout in place of its abstract
    for path in args.gds:
        block = db.Layout()
        block.read(path)
        source = block.top_cell()
        targets = [cell for cell in layout.each_cell() if cell.name == source.name and cell.cell_index() != top.cell_index()]
        for cell in targets:
            cell.clear()
            cell.copy_tree(source)
            found.add(cell.name)
        print(f"merge_gds: {os.path.basename(path)} read, block {source.name}")

    # Write no time stamps, so the same layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"merge_gds: wrote {args.gds_file} with {len(found)} library cells, top cell {top.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
