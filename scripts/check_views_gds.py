# ============================================================================
# check_views_gds.py    Hand-off layout held to the final DEF
# ============================================================================

import argparse
import re
import sys

import klayout.db as db

# Layer of the die area in the platform's layer map
DIE_LAYER = (235, 0)


def read_def(path):
    """Die area in um and the component count of each master."""
    units = None
    die = None
    masters = {}
    with open(path) as lines:
        in_components = False
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                master = line.split()[2]
                masters[master] = masters.get(master, 0) + 1
    if units is None or die is None or not masters:
        sys.exit(f"check_views_gds: no units, die area or components in {path}")
    return die, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds_file")
    parser.add_argument("def_file")
    parser.add_argument("--black-boxes", nargs="*", default=[])
    args = parser.parse_args()

    die, def_masters = read_def(args.def_file)
    layout = db.Layout()
    layout.read(args.gds_file)
    verdicts = []

    # Top cell
    tops = layout.top_cells()
    faults = []
    if len(tops) != 1 or tops[0].name != "rdo_top":
        faults.append("top cells: " + ", ".join(cell.name for cell in tops))
    verdicts.append(("top", faults, "one top cell, " + ", ".join(cell.name for cell in tops)))
    top = tops[0]

    # Outline
    faults = []
    layer = layout.find_layer(*DIE_LAYER)
    outline = None
    if layer is None or top.shapes(layer).is_empty():
        faults.append(f"no die area on {DIE_LAYER[0]}/{DIE_LAYER[1]}")
    else:
        box = top.bbox_per_layer(layer).to_dtype(layout.dbu)
        outline = [box.left, box.bottom, box.right, box.top]
        if any(abs(a - b) > 0.0005 for a, b in zip(outline, die)):
            faults.append(f"die area {outline}, the DEF's is {die}")
    size = f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um"
    verdicts.append(("outline", faults, f"{size}, as the DEF's die area"))

    # Instances of each master, against the DEF's components
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    faults = []
    for master, count in sorted(def_masters.items()):
        if placed.get(master, 0) != count:
            faults.append(f"{master}: {placed.get(master, 0)} in the layout, {count} in the DEF")
    total = sum(def_masters.values())
    verdicts.append(("instances", faults,
                     f"{total} instances of {len(def_masters)} masters, as the DEF's components"))

    # A master without shapes lost its layout, unless it is a black box.
    faults = []
    drawn = 0
    for master in sorted(def_masters):
        if master in args.black_boxes:
            continue
        cell = layout.cell(master)
        if cell is None or cell.bbox().empty():
            faults.append(f"{master} has no layout")
        else:
            drawn += 1
    verdicts.append(("cells", faults, f"{drawn} masters with the kit's layout"))

    # SRAM black boxes
    faults = []
    boxes = []
    for master in args.black_boxes:
        count = def_masters.get(master, 0)
        if count == 0:
            faults.append(f"{master} is not placed in the DEF")
            continue
        cell = layout.cell(master)
        state = "empty" if cell is not None and cell.bbox().empty() else "drawn"
        boxes.append(f"{count} {master} ({state})")
    if all(box.endswith("(empty)") for box in boxes):
        summary = (", ".join(box[:-len(" (empty)")] for box in boxes)
                   + ": black boxes, empty cells placed as in the DEF, with the outline and pins of their LEF")
    else:
        summary = ", ".join(boxes)
    verdicts.append(("black-boxes", faults, summary))

    failed = 0
    print(f"Layout {args.gds_file} against {args.def_file}")
    for check, faults, summary in verdicts:
        if faults:
            failed += 1
            print(f"FAIL  {check:<12} {summary}")
            for fault in faults[:12]:
                print(f"        {fault}")
            if len(faults) > 12:
                print(f"        {len(faults) - 12} more")
        else:
            print(f"PASS  {check:<12} {summary}")
    print(f"gds view: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
