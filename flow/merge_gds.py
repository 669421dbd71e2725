# =============================================================================
# merge_gds.py    Final GDS from the DEF and kit cell layouts
# =============================================================================

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("technology")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--abstract", nargs="*", default=[])
    args = parser.parse_args()

    # Design from the DEF
    technology = db.Technology()
    technology.load(args.technology)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell layouts from the kit
    library = db.Layout()
    for path in args.cells:
        library.read(path)
    library_cells = {cell.name: cell for cell in library.each_cell()}

    # Masters named by the LEF files; other child cells hold the DEF's vias.
    masters = set()
    for path in args.lef:
        with open(path) as lef:
            masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

    missing = []
    replaced = 0
    for index in list(top.each_child_cell()):
        cell = layout.cell(index)
        name = cell.name
        if name not in masters:
            continue
        # A macro without layout stays empty, and sign-off reads it by its
        # LEF pins.
        if name in args.abstract:
            cell.clear()
            continue
        source = library_cells.get(name)
        if source is None:
            missing.append(name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")

    # Cells that only the kit's files brought in are left out.
    layout.cleanup([top.cell_index()])

    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(args.gds_file, writer)
    print(f"merge_gds: {replaced} cells from the kit, {len(args.abstract)} abstract, "
          f"top {top.name}, written to {args.gds_file}")


if __name__ == "__main__":
    main()
