import argparse
import os
import re
import sys

import klayout.db as db


def macro_names(lef_files):
    names = set()
    for lef in lef_files:
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    names.add(words[1])
    return names


def main():
    parser = argparse.ArgumentParser(description="Merge a routed DEF with the cell layouts into one GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cell LEFs")
    parser.add_argument("--gds", nargs="*", default=[], help="layouts of the cells")
    parser.add_argument("--empty", default="", help="regular expression of cells that have no layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # LAYER MAP AND LEF FILES
    # The technology file names its LEF relative to the DEF's folder, so every
    # LEF is given here with its absolute path instead.
    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True
    options.lefdef_config = config

    # ROUTED DESIGN
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"gds: the DEF has no cell {arguments.top}")

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those drawings are cleared
    # and the cells' own layouts are read into the same names.
    cells = macro_names(arguments.lef[1:])
    for cell in layout.each_cell():
        if cell.name in cells:
            cell.clear()
    for gds in arguments.gds:
        layout.read(gds)

    # HIERARCHY UNDER THE TOP
    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(arguments.top)
    merged_top.copy_tree(top)

    empty_allowed = re.compile(arguments.empty) if arguments.empty else None
    missing = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if empty_allowed and empty_allowed.fullmatch(cell.name):
            print(f"gds: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
    for name in missing:
        print(f"gds: no layout for {name}")
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout")

    orphans = [cell.name for cell in merged.top_cells() if cell.name != arguments.top]
    if orphans:
        sys.exit(f"gds: cells outside the top: {' '.join(orphans)}")

    merged.write(arguments.output)
    print(f"gds: wrote {arguments.output} with {merged.cells()} cells")


if __name__ == "__main__":
    main()
