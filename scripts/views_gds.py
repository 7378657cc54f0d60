#!/usr/bin/env python3
"""GDS view of the final layout."""

import argparse
import shutil
import sys

import klayout.db as kdb

SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("target")
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"views_gds: read {args.gds}, top cells {tops}")
    failed = []
    if tops != ["mte"]:
        failed.append(f"top cells are {tops}, not mte alone")
    top = layout.cell("mte")

    # Count each SRAM's placements and its own shapes, through its hierarchy
    placed_names = set() if top is None else {layout.cell(instance.cell_index).name for instance in top.each_inst()}
    names = sorted(set(SRAMS) | {name for name in placed_names if name.startswith("RM_IHPSG13_")})
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            failed.append(f"no cell {name}")
            continue
        shapes = 0
        for index in [cell.cell_index()] + list(cell.called_cells()):
            for layer in layout.layer_indexes():
                shapes += layout.cell(index).shapes(layer).size()
        placed = 0 if top is None else sum(
            1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        print(f"views_gds: {name}, {placed} placements, {shapes} shapes, "
              f"{cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um")
        if shapes == 0:
            failed.append(f"{name} has no geometry")
        if placed == 0:
            failed.append(f"{name} is not placed in mte")

    if failed:
        for reason in failed:
            print(f"views_gds: FAIL {reason}")
        sys.exit(1)
    shutil.copyfile(args.gds, args.target)
    print(f"views_gds: wrote {args.target}")


if __name__ == "__main__":
    main()
